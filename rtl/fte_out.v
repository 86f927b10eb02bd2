// stub

module fte_out (
    input  wire          clk_i,
    input  wire          rst_n_i,
    input  wire          test_enable_i,
    input  wire          res_valid_i,
    output wire          res_ready_o,
    input  wire [63:0]   res_data_i,
    input  wire          res_last_i,
    output wire [63:0]   m_axis_tdata_o,
    output wire          m_axis_tvalid_o,
    output wire          m_axis_tlast_o,
    input  wire          m_axis_tready_i
);

    assign res_ready_o = 0;
    assign m_axis_tdata_o = 0;
    assign m_axis_tvalid_o = 0;
    assign m_axis_tlast_o = 0;

endmodule
