// Lucas-Kanade unit

module fte_lk #(
    parameter integer PIXEL_LANES = 2
) (
    input  wire          clk_i,
    input  wire [3:0]    group_clk_i,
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
    output wire [1:0]    wr_ready_o,
    output wire [3:0]    win_en_o,
    output wire [3:0]    win_we_o,
    output wire [35:0]   win_addr_o,
    output wire [127:0]  win_wdata_o,
    input  wire [127:0]  win_rdata_i
);

    // Four single-port window memories deliver at most one 2x2 block a
    // cycle, so more than four lanes would gain nothing.
    generate
        if (PIXEL_LANES < 2 || PIXEL_LANES > 4) begin : g_lanes_check
            $error("PIXEL_LANES must be 2, 3 or 4");
        end
    endgenerate

    localparam integer LANES = PIXEL_LANES;
    localparam integer SLOT = (64 + LANES - 1) / LANES;

    // A template is preloaded far enough ahead that the block four rows
    // down (five at three lanes, which also use the next block) is in
    // the last stage while a block is in the lanes.
    localparam integer PRELOAD = (LANES == 3) ? 6 : 5;
    localparam integer OWN = 16 - PRELOAD;

    // decision cycles within a slot
    localparam integer SETUP_DECIDE = SLOT - PRELOAD - 4;
    localparam integer PARAM_CYCLE = SLOT - 5;
    localparam integer ITER_DECIDE = SLOT - 4;
    localparam integer NEXT_ROWS = SLOT - 3;

    // The solver works on a slot during the next one, starting in cycle
    // SOLVE_START, and reports a set-up in SETUP_REPORT and an iteration in
    // ITER_REPORT. Its reports are registered unless a decision would fall
    // in the cycle of a registered iteration report. They then leave in
    // the cycle that forms them.
    localparam integer SOLVE_START = 4;
    localparam integer EARLY_REPORT = (SETUP_DECIDE == SOLVE_START + 8 || ITER_DECIDE == SOLVE_START + 8) ? 1 : 0;
    localparam integer SETUP_REPORT = SOLVE_START + 4 - EARLY_REPORT;
    localparam integer ITER_REPORT = SOLVE_START + 8 - EARLY_REPORT;

    generate
        if (SETUP_DECIDE < SETUP_REPORT || PARAM_CYCLE < ITER_REPORT || ITER_DECIDE <= ITER_REPORT) begin : g_schedule_check
            $error("a slot decision comes before the solver's report");
        end
    endgenerate

    localparam [1:0] MODE_IDLE = 2'd0;
    localparam [1:0] MODE_SETUP = 2'd1;
    localparam [1:0] MODE_ITER = 2'd2;

    localparam [1:0] NEED_WAIT = 2'd0;
    localparam [1:0] NEED_ITER = 2'd1;
    localparam [1:0] NEED_SETUP = 2'd2;
    localparam [1:0] NEED_FINISH = 2'd3;

    localparam [2:0] EVENT_SETUP_OK = 3'd0;
    localparam [2:0] EVENT_SETUP_LOST = 3'd1;
    localparam [2:0] EVENT_CONTINUE = 3'd2;
    localparam [2:0] EVENT_LEVEL = 3'd3;
    localparam [2:0] EVENT_TRACKED = 3'd4;
    localparam [2:0] EVENT_SAD_LOST = 3'd5;

    // true when the lanes move to the next block after cycle c of a slot
    function advance;
        input [5:0] c;
        reg   [7:0] now;
        reg   [7:0] later;
        begin
            now = c * LANES;
            later = (c + 8'd1) * LANES;
            advance = (later[7:2] != now[7:2]);
        end
    endfunction

    // window region of a level: word offset, words a tile-row pair, origin, last patch position
    function [5:0] window_offset;
        input [1:0] level;
        begin
            window_offset = (level == 2'd2) ? 6'd4 : (level == 2'd1) ? 6'd17 : 6'd37;
        end
    endfunction

    function [2:0] window_words;
        input [1:0] level;
        begin
            window_words = (level == 2'd2) ? 3'd3 : (level == 2'd1) ? 3'd4 : 3'd5;
        end
    endfunction

    function [5:0] template_offset;
        input [1:0] level;
        begin
            template_offset = (level == 2'd2) ? 6'd0 : (level == 2'd1) ? 6'd13 : 6'd33;
        end
    endfunction

    function signed [8:0] patch_origin;
        input [1:0]         level;
        input signed [11:0] delta;
        reg   signed [8:0]  origin;
        begin
            origin = (level == 2'd2) ? 9'sd2 : (level == 2'd1) ? 9'sd3 : 9'sd6;
            patch_origin = origin + $signed(delta[11:4]);
        end
    endfunction

    function in_window;
        input [1:0]        level;
        input signed [8:0] position;
        reg   signed [8:0] limit;
        begin
            limit = (level == 2'd2) ? 9'sd3 : (level == 2'd1) ? 9'sd5 : 9'sd11;
            in_window = (position >= 9'sd0) && (position <= limit);
        end
    endfunction

    // 3x3 pixels from two tile rows, starting at tile column c
    function [71:0] window_pixels;
        input [159:0] upper;
        input [159:0] lower;
        input [1:0]   column;
        input         offset_x;
        input         offset_y;
        reg   [63:0]  upper_pair;
        reg   [63:0]  lower_pair;
        reg   [2:0]   x;
        reg   [2:0]   y;
        integer       r;
        integer       k;
        begin
            upper_pair = upper[32*column +: 64];
            lower_pair = lower[32*column +: 64];
            window_pixels = 72'd0;
            for (r = 0; r < 3; r = r + 1) begin
                for (k = 0; k < 3; k = k + 1) begin
                    x = k + offset_x;
                    y = r + offset_y;
                    if (y < 3'd2) begin
                        window_pixels[8*(3*r+k) +: 8] = upper_pair[32*x[1] + 8*(x[0] + 2*y[0]) +: 8];
                    end else begin
                        window_pixels[8*(3*r+k) +: 8] = lower_pair[32*x[1] + 8*(x[0] + 2*y[0]) +: 8];
                    end
                end
            end
        end
    endfunction

    // 2x2 neighbourhood of pixel (i, j) of a 3x3 window
    function [31:0] neighbourhood;
        input [71:0] window;
        input        i;
        input        j;
        begin
            neighbourhood[7:0] = window[8*(3*j+i) +: 8];
            neighbourhood[15:8] = window[8*(3*j+i+1) +: 8];
            neighbourhood[23:16] = window[8*(3*(j+1)+i) +: 8];
            neighbourhood[31:24] = window[8*(3*(j+1)+i+1) +: 8];
        end
    endfunction

    // template pixel and gradients, neighbours clamped to the patch
    function [25:0] gradients;
        input [31:0] own;
        input [31:0] left;
        input [31:0] right;
        input [31:0] up;
        input [31:0] down;
        input [1:0]  column;
        input [1:0]  row;
        input        i;
        input        j;
        reg   [7:0]  centre;
        reg   [7:0]  east;
        reg   [7:0]  west;
        reg   [7:0]  south;
        reg   [7:0]  north;
        begin
            centre = own[8*(i+2*j) +: 8];
            if (i == 1'b0 || column == 2'd3) begin
                east = own[8*(1+2*j) +: 8];
            end else begin
                east = right[8*(2*j) +: 8];
            end
            if (i == 1'b1 || column == 2'd0) begin
                west = own[8*(2*j) +: 8];
            end else begin
                west = left[8*(1+2*j) +: 8];
            end
            if (j == 1'b0 || row == 2'd3) begin
                south = own[8*(i+2) +: 8];
            end else begin
                south = down[8*i +: 8];
            end
            if (j == 1'b1 || row == 2'd0) begin
                north = own[8*i +: 8];
            end else begin
                north = up[8*(i+2) +: 8];
            end
            gradients = {centre, {1'b0, east} - {1'b0, west}, {1'b0, south} - {1'b0, north}};
        end
    endfunction

    // ------------------------------------------------------------------
    // slot timing

    reg  [5:0]  cycle_q;
    reg         owner_q;
    reg  [1:0]  mode_q;
    reg  [1:0]  prev_mode_q;
    reg         prev_owner_q;

    wire        slot_end = (cycle_q == SLOT - 1);
    wire [5:0]  cycle_next = slot_end ? 6'd0 : cycle_q + 6'd1;
    wire        owner_next = slot_end ? ~owner_q : owner_q;
    wire        other = ~owner_q;
    wire        lanes_on = (mode_q != MODE_IDLE);

    // per-context scheduling state
    reg  [1:0]  run_q;
    reg  [3:0]  need_q;
    reg  [3:0]  plan_q;
    reg  [1:0]  plan_new_q;
    reg  [15:0] track_q;
    reg  [3:0]  template_level_q;

    // track taken from the issue port, started at its set-up slot
    reg  [7:0]  incoming_track_q;
    reg  [11:0] incoming_x_q;
    reg  [11:0] incoming_y_q;

    // solver views
    wire [3:0]  level_all;
    wire [1:0]  last_all;
    wire [23:0] delta_x_all;
    wire [23:0] delta_y_all;
    wire [23:0] position_x_all;
    wire [23:0] position_y_all;
    wire        event_valid;
    wire        event_context;
    wire [2:0]  event_kind;
    wire [15:0] result_x;
    wire [15:0] result_y;

    wire [1:0]  other_need = other ? need_q[3:2] : need_q[1:0];
    wire [1:0]  other_plan = other ? plan_q[3:2] : plan_q[1:0];
    wire        other_run = other ? run_q[1] : run_q[0];
    wire [7:0]  other_track = other ? track_q[15:8] : track_q[7:0];
    wire [1:0]  other_level = other ? level_all[3:2] : level_all[1:0];
    wire signed [11:0] other_dx = other ? delta_x_all[23:12] : delta_x_all[11:0];
    wire signed [11:0] other_dy = other ? delta_y_all[23:12] : delta_y_all[11:0];
    wire [11:0] other_px = other ? position_x_all[23:12] : position_x_all[11:0];
    wire [11:0] other_py = other ? position_y_all[23:12] : position_y_all[11:0];
    wire [1:0]  other_template_level = other ? template_level_q[3:2] : template_level_q[1:0];

    wire signed [8:0] other_ix = patch_origin(other_level, other_dx);
    wire signed [8:0] other_iy = patch_origin(other_level, other_dy);
    wire        other_inside = in_window(other_level, other_ix) & in_window(other_level, other_iy);

    // ------------------------------------------------------------------
    // decisions for the context whose slot comes next

    wire        setup_cycle = (cycle_q == SETUP_DECIDE);
    wire        iter_cycle = (cycle_q == ITER_DECIDE);
    wire        left_window;
    wire        available;

    // A set-up decision in the cycle of a set-up report applies the report
    // itself. At four lanes it comes before an iteration's report, so a
    // context whose level ends early or whose patch leaves its window idles
    // for one slot.
    generate
        if (SETUP_DECIDE == SETUP_REPORT) begin : g_setup_report
            wire report = event_valid & (event_context == other);
            wire report_lost = report & (event_kind == EVENT_SETUP_LOST);
            wire report_iter = report & (event_kind == EVENT_SETUP_OK);
            wire run = other_run & ~report_lost;

            assign left_window = run & ((other_need == NEED_ITER) | report_iter) & ~other_inside;
            assign available = ~run | (other_need == NEED_FINISH) | left_window;
        end else begin : g_setup_state
            assign left_window = other_run & (other_need == NEED_ITER) & ~other_inside;
            assign available = ~other_run | (other_need == NEED_FINISH) | left_window;
        end
    endgenerate

    wire        accept = setup_cycle & available & issue_valid_i;
    wire        level_setup = setup_cycle & ~accept & other_run & (other_need == NEED_SETUP);
    wire        setup_lost = setup_cycle & left_window;

    // next slot parameters, registered one cycle before the iteration decision
    reg         next_inside_q;
    reg         next_offset_x_q;
    reg         next_offset_y_q;
    reg         next_parity_q;
    reg  [2:0]  next_column_even_q;
    reg  [2:0]  next_column_odd_q;
    reg  [3:0]  next_row_q;
    reg  [3:0]  next_frac_x_q;
    reg  [3:0]  next_frac_y_q;

    wire        iter_go = iter_cycle & (other_plan == MODE_IDLE) & other_run & (other_need == NEED_ITER) & next_inside_q;
    wire        iter_lost = iter_cycle & (other_plan == MODE_IDLE) & other_run & (other_need == NEED_ITER) & ~next_inside_q;

    assign issue_ready_o = setup_cycle & available;

    // Row base addresses are formed here, a slot ahead, to keep the
    // multiply off the read address path.
    reg  [26:0] next_own_base_q;
    reg  [17:0] next_pair_base_q;
    wire [8:0]  next_base = {other_track[2:0], 6'd0} + {3'd0, window_offset(other_level)};
    wire [2:0]  next_words = window_words(other_level);
    wire [3:0]  next_tile_row_1 = other_iy[4:1] + 4'd1;
    wire [3:0]  next_tile_row_2 = other_iy[4:1] + 4'd2;
    wire [3:0]  next_tile_row_3 = other_iy[4:1] + 4'd3;
    wire [3:0]  next_tile_row_4 = other_iy[4:1] + 4'd4;

    always @(posedge clk_i) begin
        if (cycle_q == PARAM_CYCLE) begin
            next_inside_q <= other_inside;
            next_offset_x_q <= other_ix[0];
            next_offset_y_q <= other_iy[0];
            next_parity_q <= other_ix[1];
            next_column_even_q <= other_ix[4:2];
            next_column_odd_q <= other_ix[4:2] + {2'b00, other_ix[1]};
            next_row_q <= other_iy[4:1];
            next_own_base_q[8:0] <= next_base + next_tile_row_2[3:1] * next_words;
            next_own_base_q[17:9] <= next_base + next_tile_row_3[3:1] * next_words;
            next_own_base_q[26:18] <= next_base + next_tile_row_4[3:1] * next_words;
            next_pair_base_q[8:0] <= next_base + other_iy[4:2] * next_words;
            next_pair_base_q[17:9] <= next_base + next_tile_row_1[3:1] * next_words;
            next_frac_x_q <= other_dx[3:0];
            next_frac_y_q <= other_dy[3:0];
        end
    end

    // parameters of the slot in the lanes
    reg         cur_offset_x_q;
    reg         cur_offset_y_q;
    reg         cur_parity_q;
    reg  [2:0]  cur_column_even_q;
    reg  [2:0]  cur_column_odd_q;
    reg  [3:0]  cur_row_q;
    reg  [3:0]  cur_frac_x_q;
    reg  [3:0]  cur_frac_y_q;
    reg  [26:0] cur_own_base_q;

    always @(posedge clk_i) begin
        if (slot_end) begin
            cur_own_base_q <= next_own_base_q;
            cur_offset_x_q <= next_offset_x_q;
            cur_offset_y_q <= next_offset_y_q;
            cur_parity_q <= next_parity_q;
            cur_column_even_q <= next_column_even_q;
            cur_column_odd_q <= next_column_odd_q;
            cur_row_q <= next_row_q;
            cur_frac_x_q <= next_frac_x_q;
            cur_frac_y_q <= next_frac_y_q;
        end
    end

    // ------------------------------------------------------------------
    // done reports

    wire        event_done = event_valid & ((event_kind == EVENT_SETUP_LOST) | (event_kind == EVENT_TRACKED) | (event_kind == EVENT_SAD_LOST));
    wire        window_lost = setup_lost | iter_lost;
    wire        done_now = event_done | window_lost;
    wire [7:0]  done_track = event_done ? (event_context ? track_q[15:8] : track_q[7:0]) : other_track;

    reg         done_valid_q;
    reg  [7:0]  done_track_q;
    reg         done_lost_q;
    reg  [15:0] done_x_q;
    reg  [15:0] done_y_q;
    reg  [7:0]  slot_busy_q;

    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            done_valid_q <= 1'b0;
            done_track_q <= 8'd0;
            done_lost_q <= 1'b0;
            done_x_q <= 16'd0;
            done_y_q <= 16'd0;
        end else begin
            done_valid_q <= done_now;
            if (done_now) begin
                done_track_q <= done_track;
                done_lost_q <= ~(event_done & (event_kind == EVENT_TRACKED));
                done_x_q <= event_done ? result_x : {other_px, 4'd0};
                done_y_q <= event_done ? result_y : {other_py, 4'd0};
            end
        end
    end

    // slot ownership
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_slot
            always @(posedge clk_i or negedge rst_n_i) begin
                if (!rst_n_i) begin
                    slot_busy_q[g] <= 1'b0;
                end else if (slot_claim_i && slot_claim_index_i == g) begin
                    slot_busy_q[g] <= 1'b1;
                end else if (done_now && done_track[2:0] == g) begin
                    slot_busy_q[g] <= 1'b0;
                end
            end
        end
    endgenerate

    assign done_valid_o = done_valid_q;
    assign done_track_o = done_track_q;
    assign done_lost_o = done_lost_q;
    assign done_x_o = done_x_q;
    assign done_y_o = done_y_q;
    assign slot_busy_o = slot_busy_q;

    // ------------------------------------------------------------------
    // scheduler state
    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            cycle_q <= 6'd0;
            owner_q <= 1'b0;
            mode_q <= MODE_IDLE;
            prev_mode_q <= MODE_IDLE;
            prev_owner_q <= 1'b1;
            incoming_track_q <= 8'd0;
        end else begin
            cycle_q <= cycle_next;
            owner_q <= owner_next;

            if (accept) begin
                incoming_track_q <= issue_track_i;
            end

            if (slot_end) begin
                mode_q <= owner_next ? plan_q[3:2] : plan_q[1:0];
                prev_mode_q <= mode_q;
                prev_owner_q <= owner_q;
            end
        end
    end

    // The incoming position goes only to the solver, so it is clocked
    // with the solver in group 2.
    always @(posedge group_clk_i[2] or negedge rst_n_i) begin
        if (!rst_n_i) begin
            incoming_x_q <= 12'd0;
            incoming_y_q <= 12'd0;
        end else if (accept) begin
            incoming_x_q <= issue_x_i;
            incoming_y_q <= issue_y_i;
        end
    end

    // per-context state: solver outcomes, decisions, slot start
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_context
            wire [1:0] plan = plan_q[2*g +: 2];
            wire [1:0] need = need_q[2*g +: 2];
            wire [1:0] level = level_all[2*g +: 2];
            wire       event_here = event_valid & (event_context == g);
            wire       decide_here = (other == g);
            wire       start_here = slot_end & (owner_next == g);

            always @(posedge clk_i or negedge rst_n_i) begin
                if (!rst_n_i) begin
                    run_q[g] <= 1'b0;
                    need_q[2*g +: 2] <= NEED_WAIT;
                    plan_q[2*g +: 2] <= MODE_IDLE;
                    plan_new_q[g] <= 1'b0;
                    track_q[8*g +: 8] <= 8'd0;
                    template_level_q[2*g +: 2] <= 2'd0;
                end else begin
                    // solver outcomes
                    if (event_here) begin
                        case (event_kind)
                            EVENT_SETUP_OK, EVENT_CONTINUE: begin
                                need_q[2*g +: 2] <= NEED_ITER;
                            end
                            EVENT_LEVEL: begin
                                if (need == NEED_WAIT) begin
                                    need_q[2*g +: 2] <= NEED_SETUP;
                                    template_level_q[2*g +: 2] <= level;
                                end
                            end
                            default: begin
                                run_q[g] <= 1'b0;
                            end
                        endcase
                    end

                    // decisions for the next slot
                    if (decide_here && window_lost) begin
                        run_q[g] <= 1'b0;
                    end
                    if (decide_here && (accept || level_setup)) begin
                        plan_q[2*g +: 2] <= MODE_SETUP;
                        plan_new_q[g] <= accept;
                    end
                    if (decide_here && iter_go) begin
                        plan_q[2*g +: 2] <= MODE_ITER;
                    end

                    // slot start
                    if (start_here) begin
                        plan_q[2*g +: 2] <= MODE_IDLE;
                        plan_new_q[g] <= 1'b0;
                        if (plan_new_q[g]) begin
                            run_q[g] <= 1'b1;
                            track_q[8*g +: 8] <= incoming_track_q;
                        end
                        if (plan == MODE_SETUP) begin
                            need_q[2*g +: 2] <= NEED_WAIT;
                        end
                        if (plan == MODE_ITER) begin
                            if (!last_all[g]) begin
                                need_q[2*g +: 2] <= NEED_WAIT;
                            end else if (level == 2'd0) begin
                                need_q[2*g +: 2] <= NEED_FINISH;
                            end else begin
                                need_q[2*g +: 2] <= NEED_SETUP;
                                template_level_q[2*g +: 2] <= level - 2'd1;
                            end
                        end
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // window memory reads

    // Template loader: PRELOAD words on consecutive cycles before the
    // set-up slot, then one word two cycles ahead of each lane advance.
    reg         load_q;
    reg         load_context_q;
    reg  [8:0]  load_base_q;
    reg  [4:0]  load_block_q;

    wire [5:0]  level_template_offset = template_offset(other_template_level);
    wire [8:0]  level_template_base = {other_track[2:0], 6'd0} + {3'd0, level_template_offset};

    wire [6:0]  ahead = {1'b0, cycle_next} + 7'd2;
    wire [5:0]  ahead_cycle = (ahead >= SLOT) ? ahead - SLOT : ahead[5:0];
    wire        load_read = load_q & ((load_block_q < PRELOAD) | advance(ahead_cycle));
    wire [3:0]  load_index = load_block_q[3:0];
    wire [1:0]  load_memory = {load_index[2], load_index[0]};
    wire [8:0]  load_address = load_base_q + {7'd0, load_index[3], load_index[1]};

    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            load_q <= 1'b0;
            load_context_q <= 1'b0;
            load_base_q <= 9'd0;
            load_block_q <= 5'd0;
        end else if (accept || level_setup) begin
            load_q <= 1'b1;
            load_context_q <= other;
            load_block_q <= 5'd0;
            load_base_q <= accept ? {issue_track_i[2:0], 6'd0} : level_template_base;
        end else if (load_read) begin
            load_block_q <= load_block_q + 5'd1;
            if (load_block_q == 5'd15) begin
                load_q <= 1'b0;
            end
        end
    end

    // Tile rows: rows 2 to 4 of the slot's own patch early in the slot,
    // rows 0 and 1 of the next slot's patch, one on each pair, at its end.
    reg  [1:0]  toggle_q;
    reg  [9:0]  row_position_q;
    reg  [3:0]  next_position_q;

    // The first read of rows 2 to 4 is issued in the last cycle of the
    // previous slot, so it takes that slot's plan and parameters.
    wire        own_iter = slot_end ? (other_plan == MODE_ITER) : (mode_q == MODE_ITER);
    wire        own_rows = own_iter & (cycle_next <= 6'd8);
    wire [3:0]  own_step = cycle_next[3:0];
    wire [2:0]  own_row = (own_step >= 4'd6) ? 3'd4 : (own_step >= 4'd3) ? 3'd3 : 3'd2;
    wire [1:0]  own_q = own_step[1:0] - ((own_step >= 4'd6) ? 2'd2 : (own_step >= 4'd3) ? 2'd3 : 2'd0);
    wire        next_rows = (cycle_next >= NEXT_ROWS) & (iter_go | (cycle_q != ITER_DECIDE && other_plan == MODE_ITER));
    wire [1:0]  next_q = cycle_next[1:0] - NEXT_ROWS[1:0];

    wire [3:0]  row_first = slot_end ? next_row_q : cur_row_q;
    wire        own_parity = slot_end ? next_parity_q : cur_parity_q;
    wire [2:0]  own_column_even = slot_end ? next_column_even_q : cur_column_even_q;
    wire [2:0]  own_column_odd = slot_end ? next_column_odd_q : cur_column_odd_q;
    wire [3:0]  own_tile_row = row_first + {1'b0, own_row};
    wire        own_pair = own_tile_row[0];
    wire [26:0] own_bases = slot_end ? next_own_base_q : cur_own_base_q;
    wire [8:0]  own_row_base = (own_row == 3'd4) ? own_bases[26:18] : (own_row == 3'd3) ? own_bases[17:9] : own_bases[8:0];
    wire [1:0]  own_position = (own_q == 2'd0) ? {toggle_q[own_pair], own_pair} : row_position_q[2*own_row +: 2];

    wire [8:0]  next_row_base_0 = next_pair_base_q[8:0];
    wire [8:0]  next_row_base_1 = next_pair_base_q[17:9];
    wire        next_pair_0 = next_row_q[0];
    wire [1:0]  next_position_0 = (next_q == 2'd0) ? {toggle_q[next_pair_0], next_pair_0} : next_position_q[1:0];
    wire [1:0]  next_position_1 = (next_q == 2'd0) ? {toggle_q[~next_pair_0], ~next_pair_0} : next_position_q[3:2];

    // requests per pair
    reg  [1:0]  row_read;
    reg  [1:0]  row_q [0:1];
    reg  [1:0]  row_position [0:1];
    reg  [8:0]  row_base [0:1];
    reg  [1:0]  row_parity;
    reg  [2:0]  row_even [0:1];
    reg  [2:0]  row_odd [0:1];
    integer p;

    always @* begin
        for (p = 0; p < 2; p = p + 1) begin
            row_read[p] = 1'b0;
            row_q[p] = own_q;
            row_position[p] = own_position;
            row_base[p] = own_row_base;
            row_parity[p] = own_parity;
            row_even[p] = own_column_even;
            row_odd[p] = own_column_odd;
            if (own_rows && own_pair == p) begin
                row_read[p] = 1'b1;
            end
            if (next_rows) begin
                row_read[p] = 1'b1;
                row_q[p] = next_q;
                row_parity[p] = next_parity_q;
                row_even[p] = next_column_even_q;
                row_odd[p] = next_column_odd_q;
                if (next_pair_0 == p) begin
                    row_position[p] = next_position_0;
                    row_base[p] = next_row_base_0;
                end else begin
                    row_position[p] = next_position_1;
                    row_base[p] = next_row_base_1;
                end
            end
        end
    end

    // per-memory requests
    reg  [3:0]  read_enable;
    reg  [35:0] read_address;
    integer m;

    always @* begin
        read_enable = 4'd0;
        read_address = 36'd0;
        for (m = 0; m < 4; m = m + 1) begin
            if (row_read[m/2] && row_parity[m/2] == m[0]) begin
                read_enable[m] = 1'b1;
                read_address[9*m +: 9] = row_base[m/2] + {6'd0, row_even[m/2]} + {7'd0, row_q[m/2]};
            end
            if (row_read[m/2] && row_parity[m/2] != m[0] && row_q[m/2] != 2'd2) begin
                read_enable[m] = 1'b1;
                read_address[9*m +: 9] = row_base[m/2] + {6'd0, row_odd[m/2]} + {7'd0, row_q[m/2]};
            end
            if (load_read && load_memory == m) begin
                read_enable[m] = 1'b1;
                read_address[9*m +: 9] = load_address;
            end
        end
    end

    // Loader writes take a pair that no read uses in the next cycle.
    wire [1:0]  pair_busy = {read_enable[3] | read_enable[2], read_enable[1] | read_enable[0]};

    // The ready of each pair is registered, so that the loader's take
    // stays within the loader. It is worked out a cycle ahead from the
    // read schedule of the next cycle, and it may only err towards busy:
    // the iteration decision waits on the solver, so both pairs are held
    // in the cycle after it whenever the next context may iterate.
    wire        coming_slot_end = (cycle_next == SLOT - 1);
    wire [5:0]  coming_cycle_next = coming_slot_end ? 6'd0 : cycle_next + 6'd1;
    wire [1:0]  coming_mode = slot_end ? (owner_next ? plan_q[3:2] : plan_q[1:0]) : mode_q;
    wire        coming_own_iter = coming_slot_end ? (other_plan == MODE_ITER) : (coming_mode == MODE_ITER);
    wire        coming_own_rows = coming_own_iter & (coming_cycle_next <= 6'd8);
    wire [3:0]  coming_own_step = coming_cycle_next[3:0];
    wire [2:0]  coming_own_row = (coming_own_step >= 4'd6) ? 3'd4 : (coming_own_step >= 4'd3) ? 3'd3 : 3'd2;
    wire [3:0]  coming_row_first = (coming_slot_end | slot_end) ? next_row_q : cur_row_q;
    wire        coming_own_pair = coming_row_first[0] ^ coming_own_row[0];
    wire        coming_iter_go = (cycle_next == ITER_DECIDE) & (other_plan == MODE_IDLE) & other_run;
    wire        coming_next_rows = (coming_cycle_next >= NEXT_ROWS) & (coming_iter_go | iter_go | (other_plan == MODE_ITER));

    // A template load that may start reads block 0 on pair 0. The start
    // itself is not waited for, because the window test behind it is deep.
    wire        coming_load_start = setup_cycle & (issue_valid_i | (other_run & (other_need == NEED_SETUP)));
    wire        coming_load = load_q & ~(load_read & (load_block_q == 5'd15));
    wire [4:0]  coming_load_block = load_block_q + {4'd0, load_read};
    wire [6:0]  coming_load_ahead = {1'b0, coming_cycle_next} + 7'd2;
    wire [5:0]  coming_load_cycle = (coming_load_ahead >= SLOT) ? coming_load_ahead - SLOT : coming_load_ahead[5:0];
    wire        coming_load_read = coming_load & ((coming_load_block < PRELOAD) | advance(coming_load_cycle));
    wire [1:0]  coming_busy;
    reg  [1:0]  write_ready_q;

    assign coming_busy[0] = coming_next_rows | (coming_own_rows & ~coming_own_pair) | coming_load_start | (coming_load_read & ~coming_load_block[2]);
    assign coming_busy[1] = coming_next_rows | (coming_own_rows & coming_own_pair) | (coming_load_read & coming_load_block[2]);

    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            write_ready_q <= 2'b00;
        end else begin
            write_ready_q <= ~coming_busy;
        end
    end

    wire        write = wr_valid_i & write_ready_q[wr_pair_i];

    assign wr_ready_o = write_ready_q;

    // memory port registers
    reg  [3:0]  port_enable_q;
    reg  [3:0]  port_write_q;
    reg  [35:0] port_address_q;
    reg  [127:0] port_data_q;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_port
            wire take_write = write & (wr_pair_i == g[1]);
            wire data_clk;

            always @(posedge group_clk_i[g] or negedge rst_n_i) begin
                if (!rst_n_i) begin
                    port_enable_q[g] <= 1'b0;
                    port_write_q[g] <= 1'b0;
                    port_address_q[9*g +: 9] <= 9'd0;
                end else begin
                    port_enable_q[g] <= read_enable[g] | take_write;
                    port_write_q[g] <= take_write;
                    port_address_q[9*g +: 9] <= take_write ? wr_addr_i : read_address[9*g +: 9];
                end
            end

            fte_clock_gate u_data_gate (
                .clk_i         (group_clk_i[g]),
                .enable_i      (take_write),
                .test_enable_i (test_enable_i),
                .gclk_o        (data_clk)
            );

            always @(posedge data_clk) begin
                port_data_q[32*g +: 32] <= wr_data_i[32*g[0] +: 32];
            end
        end
    endgenerate

    assign win_en_o = port_enable_q;
    assign win_we_o = port_write_q;
    assign win_addr_o = port_address_q;
    assign win_wdata_o = port_data_q;

    // Reads return two cycles after they are presented; these stages
    // follow each read to its destination.
    reg  [5:0]  row_valid_q;
    reg  [11:0] row_q_q;
    reg  [11:0] row_target_q;
    reg  [5:0]  row_parity_q;
    reg  [2:0]  load_valid_q;
    reg  [2:0]  load_context_d_q;
    reg  [5:0]  load_memory_q;

    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            row_valid_q <= 6'd0;
            load_valid_q <= 3'd0;
        end else begin
            row_valid_q <= {row_valid_q[4:3], row_read[1], row_valid_q[1:0], row_read[0]};
            load_valid_q <= {load_valid_q[1:0], load_read};
        end
    end

    always @(posedge clk_i) begin
        row_q_q <= {row_q_q[9:6], row_q[1], row_q_q[3:0], row_q[0]};
        row_target_q <= {row_target_q[9:6], row_position[1], row_target_q[3:0], row_position[0]};
        row_parity_q <= {row_parity_q[4:3], row_parity[1], row_parity_q[1:0], row_parity[0]};
        load_context_d_q <= {load_context_d_q[1:0], load_context_q};
        load_memory_q <= {load_memory_q[3:0], load_memory};
    end

    // row position bookkeeping
    reg  [9:0]  row_position_next;

    always @* begin
        row_position_next = row_position_q;
        if (own_rows && own_q == 2'd0 && own_row == 3'd2) begin
            row_position_next[5:4] = own_position;
        end
        if (own_rows && own_q == 2'd0 && own_row == 3'd3) begin
            row_position_next[7:6] = own_position;
        end
        if (own_rows && own_q == 2'd0 && own_row == 3'd4) begin
            row_position_next[9:8] = own_position;
        end
        if (slot_end) begin
            row_position_next[3:0] = next_position_q;
        end
    end

    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            toggle_q <= 2'b00;
            row_position_q <= 10'd0;
            next_position_q <= 4'd0;
        end else begin
            // Each field has its own constant select: Yosys's reader drops an
            // indexed part-select write in this process.
            if (own_rows && own_q == 2'd0 && !own_pair) begin
                toggle_q[0] <= ~toggle_q[0];
            end
            if (own_rows && own_q == 2'd0 && own_pair) begin
                toggle_q[1] <= ~toggle_q[1];
            end
            row_position_q <= row_position_next;
            if (next_rows && next_q == 2'd0) begin
                toggle_q <= ~toggle_q;
                next_position_q <= {next_position_1, next_position_0};
            end
        end
    end

    // ------------------------------------------------------------------
    // tile-row buffer: four rows of five tiles

    reg  [639:0] ring_q;

    // Clock group of ring row r, word group q. At four lanes row 0 is in
    // group 0 and rows 1 to 3 in group 1. At two lanes groups 2 and 3 have
    // no lane, so they take word group 0 of row 0 and the fifth tile of
    // every row, which balances the scan groups.
    function integer ring_group;
        input integer row;
        input integer word_group;
        begin
            if (LANES != 2) begin
                ring_group = (row == 0) ? 0 : 1;
            end else if (word_group == 2) begin
                ring_group = (row == 1) ? 2 : 3;
            end else if (row == 0) begin
                ring_group = (word_group == 0) ? 2 : 0;
            end else begin
                ring_group = 1;
            end
        end
    endfunction

    genvar r;
    genvar q;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_ring_row
            for (q = 0; q < 3; q = q + 1) begin : g_ring_group
                wire ring_clk;
                wire pair_valid = row_valid_q[3*(r%2)+2];
                wire hit = pair_valid & (row_target_q[6*(r%2)+4 +: 2] == r) & (row_q_q[6*(r%2)+4 +: 2] == q);
                wire swap = row_parity_q[3*(r%2)+2];
                wire [31:0] even_word = swap ? win_rdata_i[64*(r%2)+32 +: 32] : win_rdata_i[64*(r%2) +: 32];
                wire [31:0] odd_word = swap ? win_rdata_i[64*(r%2) +: 32] : win_rdata_i[64*(r%2)+32 +: 32];

                fte_clock_gate u_ring_gate (
                    .clk_i         (group_clk_i[ring_group(r, q)]),
                    .enable_i      (hit),
                    .test_enable_i (test_enable_i),
                    .gclk_o        (ring_clk)
                );

                always @(posedge ring_clk) begin
                    ring_q[32*(5*r+2*q) +: 32] <= even_word;
                end

                if (q < 2) begin : g_odd
                    always @(posedge ring_clk) begin
                        ring_q[32*(5*r+2*q+1) +: 32] <= odd_word;
                    end
                end
            end
        end
    endgenerate

    wire [159:0] ring_row [0:3];

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_ring_view
            assign ring_row[r] = ring_q[160*r +: 160];
        end
    endgenerate

    // ------------------------------------------------------------------
    // templates, one rotating register per context

    // Pixel b of every template tile (byte b of the word) is clocked in
    // group b, with lane b, which balances the scan groups.
    wire [31:0] template_tap [0:1][0:15];
    wire [31:0] load_word = win_rdata_i[32*load_memory_q[5:4] +: 32];

    genvar b;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_template
            wire [511:0] stage;
            wire arrive = load_valid_q[2] & (load_context_d_q[2] == g);
            wire rotate = (owner_q == g) & lanes_on & advance(cycle_q);
            wire shift = arrive | rotate;

            for (b = 0; b < 4; b = b + 1) begin : g_pixel
                reg  [127:0] stage_q;
                wire template_clk;

                fte_clock_gate u_template_gate (
                    .clk_i         (group_clk_i[b]),
                    .enable_i      (shift),
                    .test_enable_i (test_enable_i),
                    .gclk_o        (template_clk)
                );

                // shift towards stage 0, a loaded pixel entering at stage 15
                always @(posedge template_clk) begin
                    stage_q <= {arrive ? load_word[8*b +: 8] : stage_q[7:0], stage_q[127:8]};
                end

                for (r = 0; r < 16; r = r + 1) begin : g_stage
                    assign stage[32*r+8*b +: 8] = stage_q[8*r +: 8];
                end
            end

            for (r = 0; r < 16; r = r + 1) begin : g_tap
                assign template_tap[g][r] = stage[32*r +: 32];
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // block extraction for the lanes

    wire [7:0]  pixel_base = cycle_q * LANES;
    wire [3:0]  head = pixel_base[5:2];
    wire [7:0]  pixel_base_next = cycle_next * LANES;
    wire [3:0]  head_next = pixel_base_next[5:2];
    wire        setup_mode = (mode_q == MODE_SETUP);

    // per block in use: head, and head + 1 at three lanes
    localparam integer BLOCKS = (LANES == 3) ? 2 : 1;

    wire [71:0] block_window [0:BLOCKS-1];
    wire [31:0] block_own [0:BLOCKS-1];
    wire [31:0] block_left [0:BLOCKS-1];
    wire [31:0] block_right [0:BLOCKS-1];
    wire [31:0] block_up [0:BLOCKS-1];
    wire [31:0] block_down [0:BLOCKS-1];
    wire [3:0]  block_index [0:BLOCKS-1];

    generate
        for (g = 0; g < BLOCKS; g = g + 1) begin : g_block
            wire [3:0] index = head + g;
            wire [3:0] index_next = head_next + g;
            wire [1:0] band = index_next[3:2];
            wire [2:0] band_below = {1'b0, band} + 3'd1;
            wire [1:0] upper_position = row_position_next[2*band +: 2];
            wire [1:0] lower_position = row_position_next[2*band_below +: 2];
            reg  [3:0] upper_select_q;
            reg  [3:0] lower_select_q;
            reg  [159:0] upper_row;
            reg  [159:0] lower_row;
            integer    t;

            // Register the ring rows of the next cycle's block one-hot, so
            // that the wide row mux takes its selects straight from flops.
            always @(posedge clk_i or negedge rst_n_i) begin
                if (!rst_n_i) begin
                    upper_select_q <= 4'd0;
                    lower_select_q <= 4'd0;
                end else begin
                    upper_select_q <= 4'd1 << upper_position;
                    lower_select_q <= 4'd1 << lower_position;
                end
            end

            always @* begin
                upper_row = 160'd0;
                lower_row = 160'd0;
                for (t = 0; t < 4; t = t + 1) begin
                    upper_row = upper_row | ({160{upper_select_q[t]}} & ring_row[t]);
                    lower_row = lower_row | ({160{lower_select_q[t]}} & ring_row[t]);
                end
            end

            assign block_index[g] = index;
            assign block_window[g] = window_pixels(upper_row, lower_row, index[1:0], cur_offset_x_q, cur_offset_y_q);
            assign block_own[g] = template_tap[owner_q][OWN+g];
            assign block_left[g] = template_tap[owner_q][OWN+g-1];
            assign block_right[g] = template_tap[owner_q][OWN+g+1];
            assign block_up[g] = template_tap[owner_q][OWN+g-4];
            assign block_down[g] = template_tap[owner_q][OWN+g+4];
        end
    endgenerate

    // ------------------------------------------------------------------
    // lanes

    wire [LANES-1:0] lane_valid;
    wire signed [21:0] lane_prod_x [0:LANES-1];
    wire signed [21:0] lane_prod_y [0:LANES-1];
    wire [15:0] lane_magnitude [0:LANES-1];

    generate
        for (g = 0; g < LANES; g = g + 1) begin : g_lane
            wire [7:0]  pixel = pixel_base + g;
            wire        pick = (pixel[5:2] != head);
            wire        i = pixel[0];
            wire        j = pixel[1];
            wire [3:0]  index = block_index[pick];
            wire [25:0] grad = gradients(block_own[pick], block_left[pick], block_right[pick], block_up[pick], block_down[pick], index[1:0], index[3:2], i, j);

            fte_lk_lane u_lane (
                .clk_i         (group_clk_i[g]),
                .rst_n_i       (rst_n_i),
                .test_enable_i (test_enable_i),
                .valid_i       (lanes_on & (pixel < 8'd64)),
                .setup_i       (setup_mode),
                .pixels_i      (neighbourhood(block_window[pick], i, j)),
                .template_i    (grad[25:18]),
                .grad_x_i      (grad[17:9]),
                .grad_y_i      (grad[8:0]),
                .frac_x_i      (cur_frac_x_q),
                .frac_y_i      (cur_frac_y_q),
                .valid_o       (lane_valid[g]),
                .prod_x_o      (lane_prod_x[g]),
                .prod_y_o      (lane_prod_y[g]),
                .magnitude_o   (lane_magnitude[g])
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // accumulators

    reg  signed [26:0] lane_sum_x;
    reg  signed [26:0] lane_sum_y;
    reg  [21:0] lane_sum_magnitude;
    integer n;

    always @* begin
        lane_sum_x = 27'sd0;
        lane_sum_y = 27'sd0;
        lane_sum_magnitude = 22'd0;
        for (n = 0; n < LANES; n = n + 1) begin
            if (lane_valid[n]) begin
                lane_sum_x = lane_sum_x + lane_prod_x[n];
                lane_sum_y = lane_sum_y + lane_prod_y[n];
                lane_sum_magnitude = lane_sum_magnitude + lane_magnitude[n];
            end
        end
    end

    // Register the lanes' sum once before the accumulators. The lanes sit
    // with their memories, and adding their products and the running sum
    // in one cycle did not fit, so the sums are final a cycle later. The
    // three sums are clocked in groups 3, 2 and 0 to balance the scan
    // groups.
    reg         lane_sum_valid_q;
    reg  signed [26:0] lane_sum_x_q;
    reg  signed [26:0] lane_sum_y_q;
    reg  [21:0] lane_sum_magnitude_q;
    wire        lane_sum_x_clk;
    wire        lane_sum_y_clk;
    wire        lane_sum_magnitude_clk;

    always @(posedge group_clk_i[3] or negedge rst_n_i) begin
        if (!rst_n_i) begin
            lane_sum_valid_q <= 1'b0;
        end else begin
            lane_sum_valid_q <= |lane_valid;
        end
    end

    fte_clock_gate u_lane_sum_x_gate (
        .clk_i         (group_clk_i[3]),
        .enable_i      (|lane_valid),
        .test_enable_i (test_enable_i),
        .gclk_o        (lane_sum_x_clk)
    );

    fte_clock_gate u_lane_sum_y_gate (
        .clk_i         (group_clk_i[2]),
        .enable_i      (|lane_valid),
        .test_enable_i (test_enable_i),
        .gclk_o        (lane_sum_y_clk)
    );

    fte_clock_gate u_lane_sum_magnitude_gate (
        .clk_i         (group_clk_i[0]),
        .enable_i      (|lane_valid),
        .test_enable_i (test_enable_i),
        .gclk_o        (lane_sum_magnitude_clk)
    );

    always @(posedge lane_sum_x_clk) begin
        lane_sum_x_q <= lane_sum_x;
    end

    always @(posedge lane_sum_y_clk) begin
        lane_sum_y_q <= lane_sum_y;
    end

    always @(posedge lane_sum_magnitude_clk) begin
        lane_sum_magnitude_q <= lane_sum_magnitude;
    end

    reg  signed [26:0] sum_x_q;
    reg  signed [26:0] sum_y_q;
    reg  [21:0] sum_magnitude_q;
    wire        sum_clk;
    wire        first = (cycle_q == 6'd5);

    fte_clock_gate u_sum_gate (
        .clk_i         (clk_i),
        .enable_i      (lane_sum_valid_q),
        .test_enable_i (test_enable_i),
        .gclk_o        (sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_x_q <= first ? lane_sum_x_q : sum_x_q + lane_sum_x_q;
        sum_y_q <= first ? lane_sum_y_q : sum_y_q + lane_sum_y_q;
        sum_magnitude_q <= first ? lane_sum_magnitude_q : sum_magnitude_q + lane_sum_magnitude_q;
    end

    // ------------------------------------------------------------------
    // solver

    // The solver takes its start a cycle before the sums are final.
    wire        start = (cycle_q == SOLVE_START) & (prev_mode_q != MODE_IDLE);
    wire        init = slot_end & plan_new_q[owner_next];

    // The solver is clocked in group 2 to balance the scan groups.
    fte_lk_solve #(
        .EARLY_REPORT (EARLY_REPORT)
    ) u_solve (
        .clk_i           (group_clk_i[2]),
        .rst_n_i         (rst_n_i),
        .test_enable_i   (test_enable_i),
        .cfg_max_iter_i  (cfg_max_iter_i),
        .cfg_eps_i       (cfg_eps_i),
        .cfg_sad_i       (cfg_sad_i),
        .init_i          (init),
        .init_context_i  (owner_next),
        .init_x_i        (incoming_x_q),
        .init_y_i        (incoming_y_q),
        .start_i         (start),
        .start_context_i (prev_owner_q),
        .start_setup_i   (prev_mode_q == MODE_SETUP),
        .sum_x_i         (sum_x_q),
        .sum_y_i         (sum_y_q),
        .sum_magnitude_i (sum_magnitude_q),
        .level_o         (level_all),
        .last_o          (last_all),
        .delta_x_o       (delta_x_all),
        .delta_y_o       (delta_y_all),
        .position_x_o    (position_x_all),
        .position_y_o    (position_y_all),
        .event_o         (event_valid),
        .event_context_o (event_context),
        .event_kind_o    (event_kind),
        .result_x_o      (result_x),
        .result_y_o      (result_y)
    );

    // ------------------------------------------------------------------
    // port schedule check: a ready pair is never read
    always @(posedge clk_i) begin
        if (rst_n_i) begin
            assert ((write_ready_q & pair_busy) == 2'b00);
        end
    end

    // port schedule check: at most 10 reads of a memory in a slot
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_read_check
            reg  [4:0] count_q;
            wire [4:0] count = ((cycle_q == 6'd0) ? 5'd0 : count_q) + {4'd0, port_enable_q[g] & ~port_write_q[g]};

            always @(posedge clk_i) begin
                count_q <= count;
                if (rst_n_i) begin
                    assert (count <= 5'd10);
                end
            end
        end
    endgenerate

endmodule
