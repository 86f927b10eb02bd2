// Clock mux wrapper

module fte_clock_mux (
    input  wire clk0_i,
    input  wire clk1_i,
    input  wire select_i,
    output wire clk_o
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk0_i),
        .A1 (clk1_i),
        .S  (select_i),
        .X  (clk_o)
    );

endmodule
