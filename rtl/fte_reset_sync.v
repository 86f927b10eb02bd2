// Reset synchronizer

module fte_reset_sync (
    input  wire clk_i,
    input  wire rst_n_i,
    input  wire scan_mode_i,
    output wire rst_n_o
);

    reg stage1_q;
    reg stage2_q;

    // assert at once, release after two edges
    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // In scan mode the pin drives the reset tree directly, so the
    // tester controls it and the synchronizer flops stay on the chains.
    assign rst_n_o = scan_mode_i ? rst_n_i : stage2_q;

endmodule
