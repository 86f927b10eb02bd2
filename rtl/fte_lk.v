// stub

module fte_lk #(
    parameter integer PIXEL_LANES = 4
) (
    input  wire          clk_i,
    input  wire [PIXEL_LANES-1:0] lane_clk_i,
    input  wire          rst_n_i,
    input  wire          test_enable_i,
    input  wire [2:0]    cfg_max_iter_i,
    input  wire [3:0]    cfg_eps_i,
    input  wire [7:0]    cfg_sad_i,
    input  wire          issue_valid_i,
    output wire          issue_ready_o,
    input  wire [7:0]    issue_track_i,
    input  wire [11:0]   issue_x_i,
    input  wire [11:0]   issue_y_i,
    output wire          done_valid_o,
    output wire [7:0]    done_track_o,
    output wire          done_lost_o,
    output wire [15:0]   done_x_o,
    output wire [15:0]   done_y_o,
    output wire [7:0]    slot_busy_o,
    input  wire          slot_claim_i,
    input  wire [2:0]    slot_claim_index_i,
    input  wire          wr_valid_i,
    input  wire          wr_pair_i,
    input  wire [8:0]    wr_addr_i,
    input  wire [63:0]   wr_data_i,
    output wire          wr_ready_o,
    output wire [3:0]    win_en_o,
    output wire [3:0]    win_we_o,
    output wire [35:0]   win_addr_o,
    output wire [127:0]  win_wdata_o,
    input  wire [127:0]  win_rdata_i
);

    assign issue_ready_o = 0;
    assign done_valid_o = 0;
    assign done_track_o = 0;
    assign done_lost_o = 0;
    assign done_x_o = 0;
    assign done_y_o = 0;
    assign slot_busy_o = 0;
    assign wr_ready_o = 0;
    assign win_en_o = 0;
    assign win_we_o = 0;
    assign win_addr_o = 0;
    assign win_wdata_o = 0;

endmodule
