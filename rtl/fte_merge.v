// stub

module fte_merge (
    input  wire          clk_i,
    input  wire [3:0]    state_clk_i,
    input  wire          rst_n_i,
    input  wire          test_enable_i,
    input  wire          frame_start_i,
    input  wire [15:0]   frame_id_i,
    input  wire [8:0]    frame_tracks_i,
    input  wire          frame_end_i,
    input  wire [7:0]    frame_errors_i,
    output wire          frame_idle_o,
    input  wire          tt_we_i,
    input  wire [7:0]    tt_addr_i,
    input  wire [63:0]   tt_wdata_i,
    input  wire          win_done_i,
    input  wire [7:0]    win_done_track_i,
    output wire          lk_issue_valid_o,
    input  wire          lk_issue_ready_i,
    output wire [7:0]    lk_issue_track_o,
    output wire [11:0]   lk_issue_x_o,
    output wire [11:0]   lk_issue_y_o,
    input  wire          lk_done_valid_i,
    input  wire [7:0]    lk_done_track_i,
    input  wire          lk_done_lost_i,
    input  wire [15:0]   lk_done_x_i,
    input  wire [15:0]   lk_done_y_i,
    output wire          rs_issue_valid_o,
    input  wire          rs_issue_ready_i,
    output wire [7:0]    rs_issue_track_o,
    output wire [11:0]   rs_issue_x_o,
    output wire [11:0]   rs_issue_y_o,
    input  wire          rs_done_valid_i,
    input  wire [7:0]    rs_done_track_i,
    input  wire          rs_done_found_i,
    input  wire [8:0]    rs_done_index_i,
    input  wire [8:0]    rs_done_distance_i,
    input  wire [15:0]   rs_done_x_i,
    input  wire [15:0]   rs_done_y_i,
    output wire          ttab_en_o,
    output wire          ttab_we_o,
    output wire [7:0]    ttab_addr_o,
    output wire [63:0]   ttab_wdata_o,
    input  wire [63:0]   ttab_rdata_i,
    output wire          res_valid_o,
    input  wire          res_ready_i,
    output wire [63:0]   res_data_o,
    output wire          res_last_o
);

    assign frame_idle_o = 0;
    assign lk_issue_valid_o = 0;
    assign lk_issue_track_o = 0;
    assign lk_issue_x_o = 0;
    assign lk_issue_y_o = 0;
    assign rs_issue_valid_o = 0;
    assign rs_issue_track_o = 0;
    assign rs_issue_x_o = 0;
    assign rs_issue_y_o = 0;
    assign ttab_en_o = 0;
    assign ttab_we_o = 0;
    assign ttab_addr_o = 0;
    assign ttab_wdata_o = 0;
    assign res_valid_o = 0;
    assign res_data_o = 0;
    assign res_last_o = 0;

endmodule
