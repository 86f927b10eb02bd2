// stub

module fte_loader (
    input  wire          clk_i,
    input  wire          rst_n_i,
    input  wire          test_enable_i,
    input  wire [63:0]   s_axis_tdata_i,
    input  wire          s_axis_tvalid_i,
    input  wire          s_axis_tlast_i,
    output wire          s_axis_tready_o,
    output wire [2:0]    cfg_max_iter_o,
    output wire [3:0]    cfg_eps_o,
    output wire [7:0]    cfg_sad_o,
    output wire [7:0]    cfg_radius_o,
    output wire [8:0]    cfg_max_dist_o,
    output wire [3:0]    cfg_ratio_o,
    input  wire          frame_idle_i,
    output wire          frame_start_o,
    output wire [15:0]   frame_id_o,
    output wire [8:0]    frame_tracks_o,
    output wire [9:0]    frame_keypoints_o,
    output wire          frame_end_o,
    output wire [7:0]    frame_errors_o,
    output wire [4:0]    kp_we_o,
    output wire [8:0]    kp_addr_o,
    output wire [63:0]   kp_wdata_o,
    output wire [3:0]    td_we_o,
    output wire [7:0]    td_addr_o,
    output wire [63:0]   td_wdata_o,
    output wire          tt_we_o,
    output wire [7:0]    tt_addr_o,
    output wire [63:0]   tt_wdata_o,
    output wire          win_wr_valid_o,
    output wire          win_wr_pair_o,
    output wire [8:0]    win_wr_addr_o,
    output wire [63:0]   win_wr_data_o,
    input  wire          win_wr_ready_i,
    input  wire [7:0]    slot_busy_i,
    output wire          slot_claim_o,
    output wire [2:0]    slot_claim_index_o,
    output wire          win_done_o,
    output wire [7:0]    win_done_track_o,
    input  wire          bist_req_i,
    input  wire          bist_active_i,
    output wire          stopped_o
);

    assign s_axis_tready_o = 0;
    assign cfg_max_iter_o = 0;
    assign cfg_eps_o = 0;
    assign cfg_sad_o = 0;
    assign cfg_radius_o = 0;
    assign cfg_max_dist_o = 0;
    assign cfg_ratio_o = 0;
    assign frame_start_o = 0;
    assign frame_id_o = 0;
    assign frame_tracks_o = 0;
    assign frame_keypoints_o = 0;
    assign frame_end_o = 0;
    assign frame_errors_o = 0;
    assign kp_we_o = 0;
    assign kp_addr_o = 0;
    assign kp_wdata_o = 0;
    assign td_we_o = 0;
    assign td_addr_o = 0;
    assign td_wdata_o = 0;
    assign tt_we_o = 0;
    assign tt_addr_o = 0;
    assign tt_wdata_o = 0;
    assign win_wr_valid_o = 0;
    assign win_wr_pair_o = 0;
    assign win_wr_addr_o = 0;
    assign win_wr_data_o = 0;
    assign slot_claim_o = 0;
    assign slot_claim_index_o = 0;
    assign win_done_o = 0;
    assign win_done_track_o = 0;
    assign stopped_o = 0;

endmodule
