// stub

module fte_bus_stage (
    input  wire          clk_i,
    input  wire          rst_n_i,
    input  wire          test_enable_i,
    input  wire [127:0]  in_data_i,
    input  wire [15:0]   in_strb_i,
    input  wire          in_valid_i,
    output wire [127:0]  out_data_o,
    output wire [15:0]   out_strb_o,
    output wire          out_valid_o
);

    assign out_data_o = 0;
    assign out_strb_o = 0;
    assign out_valid_o = 0;

endmodule
