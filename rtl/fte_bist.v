// stub

module fte_bist (
    input  wire          clk_i,
    input  wire          rst_n_i,
    input  wire          test_enable_i,
    input  wire          bist_start_i,
    output wire          bist_done_o,
    output wire          bist_fail_o,
    output wire          bist_req_o,
    input  wire          loader_stopped_i,
    input  wire          frame_idle_i,
    output wire          bist_active_o,
    output wire [13:0]   bist_en_o,
    output wire          bist_we_o,
    output wire [8:0]    bist_addr_o,
    output wire [63:0]   bist_wdata_o,
    input  wire [127:0]  win_rdata_i,
    input  wire [255:0]  kdesc_rdata_i,
    input  wire [31:0]   kpos_rdata_i,
    input  wire [255:0]  tdesc_rdata_i,
    input  wire [63:0]   ttab_rdata_i
);

    assign bist_done_o = 0;
    assign bist_fail_o = 0;
    assign bist_req_o = 0;
    assign bist_active_o = 0;
    assign bist_en_o = 0;
    assign bist_we_o = 0;
    assign bist_addr_o = 0;
    assign bist_wdata_o = 0;

endmodule
