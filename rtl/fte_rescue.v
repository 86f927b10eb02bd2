// stub

module fte_rescue (
    input  wire          clk_i,
    input  wire [3:0]    slice_clk_i,
    input  wire          rst_n_i,
    input  wire          test_enable_i,
    input  wire [7:0]    cfg_radius_i,
    input  wire [8:0]    cfg_max_dist_i,
    input  wire [3:0]    cfg_ratio_i,
    input  wire [9:0]    keypoints_i,
    input  wire          issue_valid_i,
    output wire          issue_ready_o,
    input  wire [7:0]    issue_track_i,
    input  wire [11:0]   issue_x_i,
    input  wire [11:0]   issue_y_i,
    output wire          done_valid_o,
    output wire [7:0]    done_track_o,
    output wire          done_found_o,
    output wire [8:0]    done_index_o,
    output wire [8:0]    done_distance_o,
    output wire [15:0]   done_x_o,
    output wire [15:0]   done_y_o,
    input  wire [4:0]    kp_we_i,
    input  wire [8:0]    kp_addr_i,
    input  wire [63:0]   kp_wdata_i,
    input  wire [3:0]    td_we_i,
    input  wire [7:0]    td_addr_i,
    input  wire [63:0]   td_wdata_i,
    output wire [3:0]    kdesc_en_o,
    output wire [3:0]    kdesc_we_o,
    output wire [35:0]   kdesc_addr_o,
    output wire [255:0]  kdesc_wdata_o,
    input  wire [255:0]  kdesc_rdata_i,
    output wire          kpos_en_o,
    output wire          kpos_we_o,
    output wire [8:0]    kpos_addr_o,
    output wire [31:0]   kpos_wdata_o,
    input  wire [31:0]   kpos_rdata_i,
    output wire [3:0]    tdesc_en_o,
    output wire [3:0]    tdesc_we_o,
    output wire [31:0]   tdesc_addr_o,
    output wire [255:0]  tdesc_wdata_o,
    input  wire [255:0]  tdesc_rdata_i
);

    assign issue_ready_o = 0;
    assign done_valid_o = 0;
    assign done_track_o = 0;
    assign done_found_o = 0;
    assign done_index_o = 0;
    assign done_distance_o = 0;
    assign done_x_o = 0;
    assign done_y_o = 0;
    assign kdesc_en_o = 0;
    assign kdesc_we_o = 0;
    assign kdesc_addr_o = 0;
    assign kdesc_wdata_o = 0;
    assign kpos_en_o = 0;
    assign kpos_we_o = 0;
    assign kpos_addr_o = 0;
    assign kpos_wdata_o = 0;
    assign tdesc_en_o = 0;
    assign tdesc_we_o = 0;
    assign tdesc_addr_o = 0;
    assign tdesc_wdata_o = 0;

endmodule
