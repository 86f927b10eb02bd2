// Cell models that Liberty leaves out

// Integrated clock gate with test enable. The latch is open while CLK is
// low, so GATE and SCE are taken at the rising edge.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
