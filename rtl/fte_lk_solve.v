// LK solver

module fte_lk_solve #(
    parameter integer EARLY_REPORT = 0
) (
    input  wire               clk_i,
    input  wire               rst_n_i,
    input  wire               test_enable_i,
    input  wire [2:0]         cfg_max_iter_i,
    input  wire [3:0]         cfg_eps_i,
    input  wire [7:0]         cfg_sad_i,
    input  wire               init_i,
    input  wire               init_context_i,
    input  wire [11:0]        init_x_i,
    input  wire [11:0]        init_y_i,
    input  wire               start_i,
    input  wire               start_context_i,
    input  wire               start_setup_i,
    input  wire signed [26:0] sum_x_i,
    input  wire signed [26:0] sum_y_i,
    input  wire [21:0]        sum_magnitude_i,
    output wire [3:0]         level_o,
    output wire [1:0]         last_o,
    output wire [23:0]        delta_x_o,
    output wire [23:0]        delta_y_o,
    output wire [23:0]        position_x_o,
    output wire [23:0]        position_y_o,
    output reg                event_o,
    output reg                event_context_o,
    output reg  [2:0]         event_kind_o,
    output reg  [15:0]        result_x_o,
    output reg  [15:0]        result_y_o
);

    localparam [2:0] EVENT_SETUP_OK = 3'd0;
    localparam [2:0] EVENT_SETUP_LOST = 3'd1;
    localparam [2:0] EVENT_CONTINUE = 3'd2;
    localparam [2:0] EVENT_LEVEL = 3'd3;
    localparam [2:0] EVENT_TRACKED = 3'd4;
    localparam [2:0] EVENT_SAD_LOST = 3'd5;

    // number of significant bits, as a binary search for the top one
    function [4:0] bit_length;
        input [22:0] value;
        reg   [31:0] word;
        reg   [15:0] half;
        reg   [7:0]  quarter;
        reg   [3:0]  eighth;
        reg   [1:0]  pair;
        reg   [4:0]  top;
        begin
            word = {9'd0, value};
            top[4] = |word[31:16];
            half = top[4] ? word[31:16] : word[15:0];
            top[3] = |half[15:8];
            quarter = top[3] ? half[15:8] : half[7:0];
            top[2] = |quarter[7:4];
            eighth = top[2] ? quarter[7:4] : quarter[3:0];
            top[1] = |eighth[3:2];
            pair = top[1] ? eighth[3:2] : eighth[1:0];
            top[0] = pair[1];
            bit_length = (value == 23'd0) ? 5'd0 : top + 5'd1;
        end
    endfunction

    // clamp to +-32 from the sign, the bits above bit 5 all zero or all
    // one, and bits 5 to 0
    function signed [6:0] clamp32;
        input [8:0] bound;
        begin
            if (!bound[8] && (!bound[7] || (bound[5] && (|bound[4:0])))) begin
                clamp32 = 7'sd32;
            end else if (bound[8] && !(bound[6] && bound[5])) begin
                clamp32 = -7'sd32;
            end else begin
                clamp32 = {bound[8], bound[5:0]};
            end
        end
    endfunction

    // per-track state, two contexts side by side
    reg  [3:0]  level_q;
    reg  [5:0]  count_q;
    reg  [23:0] delta_x_q;
    reg  [23:0] delta_y_q;
    reg  [23:0] position_x_q;
    reg  [23:0] position_y_q;

    // per-level set-up values
    reg  [7:0]  shift_k_q;
    reg  [21:0] coef_a_q;
    reg  [23:0] coef_b_q;
    reg  [21:0] coef_c_q;
    reg  [33:0] recip_q;
    reg  [11:0] shift_h_q;

    // step control, one flag a step
    reg  [6:0]  step_q;
    reg         take_sums_q;
    reg         context_q;
    reg         setup_q;

    // shared datapath
    reg  signed [27:0] operand_ax_q;
    reg  signed [13:0] operand_bx_q;
    reg  signed [27:0] operand_ay_q;
    reg  signed [13:0] operand_by_q;
    reg  [5:0]  shift_h_sel_q;
    reg  signed [41:0] acc_x_q;
    reg  signed [41:0] acc_y_q;
    reg  [17:0] residual_q;
    reg  signed [39:0] high_x_q;
    reg  signed [39:0] high_y_q;
    reg  [25:0] low_x_q;
    reg  [25:0] low_y_q;
    reg  [8:0]  bound_x_q;
    reg  [8:0]  bound_y_q;

    // divider
    reg         divide_q;
    reg  [3:0]  divide_step_q;
    reg         divide_context_q;
    reg  [21:0] divisor_q;
    reg  [4:0]  divide_s_q;
    reg  [3:0]  divide_k_q;
    reg  [22:0] remainder_q;
    reg  [15:0] quotient_q;

    // start_i comes one cycle ahead of step 0, so the context and the
    // first operands are registered before the sums are final.
    wire        running = |step_q;
    wire        in_setup = setup_q;
    wire        ctx = context_q;
    wire        setup_done = in_setup & step_q[2];
    wire        update_now = ~in_setup & step_q[6];
    wire [2:0]  max_iter = (cfg_max_iter_i == 3'd0 || cfg_max_iter_i > 3'd5) ? 3'd5 : cfg_max_iter_i;

    // selected context
    wire [10:0] coef_a = ctx ? coef_a_q[21:11] : coef_a_q[10:0];
    wire signed [11:0] coef_b = ctx ? coef_b_q[23:12] : coef_b_q[11:0];
    wire [16:0] recip = ctx ? recip_q[33:17] : recip_q[16:0];
    wire [3:0]  shift_k_ctx = ctx ? shift_k_q[7:4] : shift_k_q[3:0];
    wire [1:0]  level = ctx ? level_q[3:2] : level_q[1:0];
    wire [2:0]  count = ctx ? count_q[5:3] : count_q[2:0];
    wire signed [11:0] delta_x = ctx ? delta_x_q[23:12] : delta_x_q[11:0];
    wire signed [11:0] delta_y = ctx ? delta_y_q[23:12] : delta_y_q[11:0];
    wire [11:0] position_x = ctx ? position_x_q[23:12] : position_x_q[11:0];
    wire [11:0] position_y = ctx ? position_y_q[23:12] : position_y_q[11:0];
    wire [10:0] start_coef_a = start_context_i ? coef_a_q[21:11] : coef_a_q[10:0];
    wire [10:0] start_coef_c = start_context_i ? coef_c_q[21:11] : coef_c_q[10:0];
    wire [5:0]  start_shift_h = start_context_i ? shift_h_q[11:6] : shift_h_q[5:0];

    // start and step
    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            step_q <= 7'd0;
            context_q <= 1'b0;
            setup_q <= 1'b0;
        end else begin
            step_q <= {step_q[5:3], step_q[2] & ~setup_q, step_q[1:0], start_i};
            if (start_i) begin
                context_q <= start_context_i;
                setup_q <= start_setup_i;
            end
        end
    end

    // set-up scale; max(Hxx, Hyy) and Hxx | Hyy have the same length
    wire [21:0] hessian_xx = sum_x_i[21:0];
    wire signed [22:0] hessian_xy = sum_y_i[22:0];
    wire [21:0] hessian_yy = sum_magnitude_i;
    wire [4:0]  hessian_bits = bit_length({1'b0, hessian_xx | hessian_yy});
    wire [4:0]  shift_k_wide = (hessian_bits > 5'd11) ? hessian_bits - 5'd11 : 5'd0;
    wire [3:0]  shift_k = shift_k_wide[3:0];
    wire [21:0] scaled_a = hessian_xx >> shift_k;
    wire [21:0] scaled_c = hessian_yy >> shift_k;
    wire signed [22:0] scaled_b = hessian_xy >>> shift_k;

    // Step 1 subtracts b by and b bx, so it multiplies by -b.
    wire signed [13:0] minus_coef_b = -{{2{coef_b[11]}}, coef_b};

    // multiply-accumulate: step 0 takes the sums straight from the
    // accumulators, later steps the operand registers
    wire signed [27:0] multiplicand_x = take_sums_q ? {sum_x_i[26], sum_x_i} : operand_ax_q;
    wire signed [27:0] multiplicand_y = take_sums_q ? {sum_y_i[26], sum_y_i} : operand_ay_q;
    wire        subtract = step_q[1] & ~in_setup;

    // n r in three slices of n, with 2^(h-1) added to the lowest. The
    // rounding term waits in the slice registers, which are free in step 1.
    wire [47:0] round_term = 48'd1 << (shift_h_sel_q - 6'd1);
    wire [47:0] addend_x = subtract ? {{6{acc_x_q[41]}}, acc_x_q} : step_q[2] ? {high_x_q[34:0], low_x_q[12:0]} : (step_q[3] | step_q[4]) ? {{8{high_x_q[39]}}, high_x_q} : 48'd0;
    wire [47:0] addend_y = subtract ? {{6{acc_y_q[41]}}, acc_y_q} : step_q[2] ? {high_y_q[34:0], low_y_q[12:0]} : (step_q[3] | step_q[4]) ? {{8{high_y_q[39]}}, high_y_q} : 48'd0;
    wire [47:0] mac_x;
    wire [47:0] mac_y;

    fte_booth_mac u_mac_x (
        .a_i      (multiplicand_x),
        .b_i      (operand_bx_q),
        .addend_i (addend_x),
        .mac_o    (mac_x)
    );

    fte_booth_mac u_mac_y (
        .a_i      (multiplicand_y),
        .b_i      (operand_by_q),
        .addend_i (addend_y),
        .mac_o    (mac_y)
    );

    // shift by h, then keep what the clamp needs
    wire signed [55:0] full_x = {high_x_q[29:0], low_x_q};
    wire signed [55:0] full_y = {high_y_q[29:0], low_y_q};
    wire signed [55:0] shifted_x = full_x >>> shift_h_sel_q;
    wire signed [55:0] shifted_y = full_y >>> shift_h_sel_q;
    wire signed [6:0] update_x = clamp32(bound_x_q);
    wire signed [6:0] update_y = clamp32(bound_y_q);

    // determinant
    wire signed [24:0] determinant = acc_x_q[24:0] - acc_y_q[24:0];
    wire [4:0]  determinant_bits = bit_length(determinant[22:0]);
    wire        determinant_bad = determinant[24] | (determinant == 25'sd0);

    // shared datapath registers
    wire        datapath_clk;

    fte_clock_gate u_datapath_gate (
        .clk_i         (clk_i),
        .enable_i      (start_i | running),
        .test_enable_i (test_enable_i),
        .gclk_o        (datapath_clk)
    );

    // The multiplicands' select, a copy of step_q[0] that drives only the
    // two multiplicand selects, on the datapath clock so that synthesis
    // keeps it apart. The gate passes every edge that follows start_i or
    // a running step, and an edge that it stops has start_i low, so the
    // copy equals step_q[0] at every edge; the check below holds it.
    always @(posedge datapath_clk or negedge rst_n_i) begin
        if (!rst_n_i) begin
            take_sums_q <= 1'b0;
        end else begin
            take_sums_q <= start_i;
        end
    end

    always @(posedge clk_i) begin
        if (rst_n_i) begin
            assert (take_sums_q == step_q[0]);
        end
    end

    // operands of the next step
    always @(posedge datapath_clk) begin
        if (start_i) begin
            operand_bx_q <= {3'b000, start_coef_c};
            operand_by_q <= {3'b000, start_coef_a};
            shift_h_sel_q <= start_shift_h;
        end else if (step_q[0] && in_setup) begin
            operand_ax_q <= {17'd0, scaled_a[10:0]};
            operand_bx_q <= {3'b000, scaled_c[10:0]};
            operand_ay_q <= {{16{scaled_b[11]}}, scaled_b[11:0]};
            operand_by_q <= {{2{scaled_b[11]}}, scaled_b[11:0]};
        end else if (step_q[0]) begin
            operand_ax_q <= {sum_y_i[26], sum_y_i};
            operand_bx_q <= minus_coef_b;
            operand_ay_q <= {sum_x_i[26], sum_x_i};
            operand_by_q <= minus_coef_b;
        end else if (step_q[1]) begin
            operand_ax_q <= {11'd0, recip};
            operand_bx_q <= {1'b0, mac_x[12:0]};
            operand_ay_q <= {11'd0, recip};
            operand_by_q <= {1'b0, mac_y[12:0]};
        end else if (step_q[2]) begin
            operand_bx_q <= {1'b0, acc_x_q[25:13]};
            operand_by_q <= {1'b0, acc_y_q[25:13]};
        end else if (step_q[3]) begin
            operand_bx_q <= {acc_x_q[38], acc_x_q[38:26]};
            operand_by_q <= {acc_y_q[38], acc_y_q[38:26]};
        end
    end

    always @(posedge datapath_clk) begin
        if (step_q[0]) begin
            residual_q <= sum_magnitude_i[17:0];
        end
        if (step_q[0] || step_q[1]) begin
            acc_x_q <= mac_x[41:0];
            acc_y_q <= mac_y[41:0];
        end

        if (step_q[1]) begin
            low_x_q[12:0] <= round_term[12:0];
            low_y_q[12:0] <= round_term[12:0];
            high_x_q <= {5'd0, round_term[47:13]};
            high_y_q <= {5'd0, round_term[47:13]};
        end else if (step_q[2]) begin
            low_x_q[12:0] <= mac_x[12:0];
            low_y_q[12:0] <= mac_y[12:0];
            high_x_q <= {5'd0, mac_x[47:13]};
            high_y_q <= {5'd0, mac_y[47:13]};
        end else if (step_q[3]) begin
            low_x_q[25:13] <= mac_x[12:0];
            low_y_q[25:13] <= mac_y[12:0];
            high_x_q <= {11'd0, mac_x[41:13]};
            high_y_q <= {11'd0, mac_y[41:13]};
        end else if (step_q[4]) begin
            high_x_q <= mac_x[39:0];
            high_y_q <= mac_y[39:0];
        end

        if (step_q[5]) begin
            bound_x_q <= {shifted_x[55], ~(|shifted_x[54:6]), &shifted_x[54:6], shifted_x[5:0]};
            bound_y_q <= {shifted_y[55], ~(|shifted_y[54:6]), &shifted_y[54:6], shifted_y[5:0]};
        end
    end

    // iteration update
    wire signed [11:0] new_dx = delta_x - {{5{update_x[6]}}, update_x};
    wire signed [11:0] new_dy = delta_y - {{5{update_y[6]}}, update_y};
    wire [6:0]  abs_ux = update_x[6] ? -update_x : update_x;
    wire [6:0]  abs_uy = update_y[6] ? -update_y : update_y;
    wire        converged = (abs_ux <= {3'b000, cfg_eps_i}) && (abs_uy <= {3'b000, cfg_eps_i});
    wire [2:0]  new_count = count + 3'd1;
    wire        level_end = converged || (new_count >= max_iter);
    wire signed [11:0] next_level_dx = new_dx <<< 1;
    wire signed [11:0] next_level_dy = new_dy <<< 1;

    // divider, two quotient bits a cycle from bit 17 down
    wire        divide_start = setup_done & ~determinant_bad;
    wire [5:0]  divide_index = 6'd17 - {1'b0, divide_step_q, 1'b0};
    // the numerator has its one bit at s + 15
    wire [5:0]  numerator_index = {1'b0, divide_s_q} + 6'd15;
    wire [1:0]  numerator_bits = {divide_index == numerator_index,
                                  divide_index - 6'd1 == numerator_index};
    wire [22:0] divide_remainder;
    wire [1:0]  divide_bits;

    fte_divide_step u_divide (
        .remainder_i (remainder_q),
        .divisor_i   (divisor_q),
        .numerator_i (numerator_bits),
        .remainder_o (divide_remainder),
        .quotient_o  (divide_bits)
    );

    wire        divide_last = divide_q & (divide_step_q == 4'd8);
    wire [16:0] quotient = {quotient_q[14:0], divide_bits};

    // Track state has a clock-gated bank per context, written for a new
    // track and at each update; set-up values are written once a level.
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_context
            wire state_clk;
            wire coef_clk;
            wire recip_clk;
            wire init_here = init_i & (init_context_i == c);
            wire state_write = init_here | (update_now & (ctx == c));
            wire coef_write = in_setup & step_q[0] & (ctx == c);
            wire recip_write = divide_last & (divide_context_q == c);

            fte_clock_gate u_state_gate (
                .clk_i         (clk_i),
                .enable_i      (state_write),
                .test_enable_i (test_enable_i),
                .gclk_o        (state_clk)
            );

            fte_clock_gate u_coef_gate (
                .clk_i         (clk_i),
                .enable_i      (coef_write),
                .test_enable_i (test_enable_i),
                .gclk_o        (coef_clk)
            );

            fte_clock_gate u_recip_gate (
                .clk_i         (clk_i),
                .enable_i      (recip_write),
                .test_enable_i (test_enable_i),
                .gclk_o        (recip_clk)
            );

            // track state
            always @(posedge state_clk) begin
                if (init_here) begin
                    level_q[2*c +: 2] <= 2'd2;
                    count_q[3*c +: 3] <= 3'd0;
                    delta_x_q[12*c +: 12] <= 12'd0;
                    delta_y_q[12*c +: 12] <= 12'd0;
                    position_x_q[12*c +: 12] <= init_x_i;
                    position_y_q[12*c +: 12] <= init_y_i;
                end else if (level_end && level != 2'd0) begin
                    level_q[2*c +: 2] <= level - 2'd1;
                    count_q[3*c +: 3] <= 3'd0;
                    delta_x_q[12*c +: 12] <= next_level_dx;
                    delta_y_q[12*c +: 12] <= next_level_dy;
                end else begin
                    count_q[3*c +: 3] <= new_count;
                    delta_x_q[12*c +: 12] <= new_dx;
                    delta_y_q[12*c +: 12] <= new_dy;
                end
            end

            // scaled Hessian
            always @(posedge coef_clk) begin
                shift_k_q[4*c +: 4] <= shift_k;
                coef_a_q[11*c +: 11] <= scaled_a[10:0];
                coef_b_q[12*c +: 12] <= scaled_b[11:0];
                coef_c_q[11*c +: 11] <= scaled_c[10:0];
            end

            // reciprocal and final shift
            always @(posedge recip_clk) begin
                recip_q[17*c +: 17] <= quotient;
                shift_h_q[6*c +: 6] <= {1'b0, divide_s_q} + 6'd14 + {2'b00, divide_k_q};
            end
        end
    endgenerate

    // divider control
    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            divide_q <= 1'b0;
            divide_step_q <= 4'd0;
            divide_context_q <= 1'b0;
        end else if (divide_start) begin
            divide_q <= 1'b1;
            divide_step_q <= 4'd0;
            divide_context_q <= ctx;
        end else if (divide_q) begin
            divide_step_q <= divide_step_q + 4'd1;
            if (divide_last) begin
                divide_q <= 1'b0;
            end
        end
    end

    wire divide_clk;

    fte_clock_gate u_divide_gate (
        .clk_i         (clk_i),
        .enable_i      (divide_start | divide_q),
        .test_enable_i (test_enable_i),
        .gclk_o        (divide_clk)
    );

    // The remainder starts at 2^(s-3), the numerator's part above bit 17.
    always @(posedge divide_clk) begin
        if (divide_start) begin
            divisor_q <= determinant[21:0];
            divide_s_q <= determinant_bits;
            divide_k_q <= shift_k_ctx;
            remainder_q <= (determinant_bits >= 5'd3) ? (23'd1 << (determinant_bits - 5'd3)) : 23'd0;
            quotient_q <= 16'd0;
        end else begin
            remainder_q <= divide_remainder;
            quotient_q <= {quotient_q[13:0], divide_bits};
        end
    end

    // events and results
    wire [15:0] tracked_x = {position_x, 4'd0} + {{4{new_dx[11]}}, new_dx};
    wire [15:0] tracked_y = {position_y, 4'd0} + {{4{new_dy[11]}}, new_dy};
    wire        sad_lost = residual_q > {2'b00, cfg_sad_i, 8'h00};

    // An early report leaves in the cycle that forms it, and the level,
    // count and delta views then show that cycle's update.
    generate
        if (EARLY_REPORT != 0) begin : g_report_early
            wire       level_down = level_end && level != 2'd0;
            wire [1:0] updated_level = level_down ? level - 2'd1 : level;
            wire [2:0] updated_count = level_down ? 3'd0 : new_count;
            wire [11:0] updated_dx = level_down ? next_level_dx : new_dx;
            wire [11:0] updated_dy = level_down ? next_level_dy : new_dy;

            always @* begin
                event_o = setup_done | update_now;
                event_context_o = ctx;
                result_x_o = {position_x, 4'd0};
                result_y_o = {position_y, 4'd0};
                if (in_setup) begin
                    event_kind_o = determinant_bad ? EVENT_SETUP_LOST : EVENT_SETUP_OK;
                end else if (!level_end) begin
                    event_kind_o = EVENT_CONTINUE;
                end else if (level != 2'd0) begin
                    event_kind_o = EVENT_LEVEL;
                end else if (sad_lost) begin
                    event_kind_o = EVENT_SAD_LOST;
                end else begin
                    event_kind_o = EVENT_TRACKED;
                    result_x_o = tracked_x;
                    result_y_o = tracked_y;
                end
            end

            for (c = 0; c < 2; c = c + 1) begin : g_view
                wire       update = update_now & (ctx == c);
                wire [2:0] count_view = update ? updated_count : count_q[3*c +: 3];

                assign level_o[2*c +: 2] = update ? updated_level : level_q[2*c +: 2];
                assign last_o[c] = (count_view + 3'd1) >= max_iter;
                assign delta_x_o[12*c +: 12] = update ? updated_dx : delta_x_q[12*c +: 12];
                assign delta_y_o[12*c +: 12] = update ? updated_dy : delta_y_q[12*c +: 12];
            end
        end else begin : g_report_registered
            always @(posedge clk_i or negedge rst_n_i) begin
                if (!rst_n_i) begin
                    event_o <= 1'b0;
                    event_context_o <= 1'b0;
                    event_kind_o <= EVENT_SETUP_OK;
                    result_x_o <= 16'd0;
                    result_y_o <= 16'd0;
                end else begin
                    event_o <= setup_done | update_now;
                    event_context_o <= ctx;
                    result_x_o <= {position_x, 4'd0};
                    result_y_o <= {position_y, 4'd0};
                    if (in_setup) begin
                        event_kind_o <= determinant_bad ? EVENT_SETUP_LOST : EVENT_SETUP_OK;
                    end else if (!level_end) begin
                        event_kind_o <= EVENT_CONTINUE;
                    end else if (level != 2'd0) begin
                        event_kind_o <= EVENT_LEVEL;
                    end else if (sad_lost) begin
                        event_kind_o <= EVENT_SAD_LOST;
                    end else begin
                        event_kind_o <= EVENT_TRACKED;
                        result_x_o <= tracked_x;
                        result_y_o <= tracked_y;
                    end
                end
            end

            // per-context views
            assign level_o = level_q;
            assign last_o[0] = (count_q[2:0] + 3'd1) >= max_iter;
            assign last_o[1] = (count_q[5:3] + 3'd1) >= max_iter;
            assign delta_x_o = delta_x_q;
            assign delta_y_o = delta_y_q;
        end
    endgenerate

    assign position_x_o = position_x_q;
    assign position_y_o = position_y_q;

endmodule
