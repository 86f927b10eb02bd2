// LK pixel lane

module fte_lk_lane (
    input  wire               clk_i,
    input  wire               rst_n_i,
    input  wire               test_enable_i,
    input  wire               valid_i,
    input  wire               setup_i,
    input  wire [31:0]        pixels_i,
    input  wire [7:0]         template_i,
    input  wire signed [8:0]  grad_x_i,
    input  wire signed [8:0]  grad_y_i,
    input  wire [3:0]         frac_x_i,
    input  wire [3:0]         frac_y_i,
    output wire               valid_o,
    output wire signed [21:0] prod_x_o,
    output wire signed [21:0] prod_y_o,
    output wire [15:0]        magnitude_o
);

    // Radix-4 Booth product of a 9-bit and a 13-bit signed operand. The
    // partial products are complemented rather than negated, with the
    // carry-in bits in a row of their own, and summed in a carry-save tree.
    function signed [21:0] booth_9x13;
        input signed [8:0]  a;
        input signed [12:0] b;
        reg   [10:0]        code;
        reg   [2:0]         digit;
        reg   [21:0]        single;
        reg   [21:0]        double;
        reg   [21:0]        pick;
        reg   [109:0]       part;
        reg   [21:0]        fix;
        reg   [21:0]        s1;
        reg   [21:0]        c1;
        reg   [21:0]        s2;
        reg   [21:0]        c2;
        reg   [21:0]        s3;
        reg   [21:0]        c3;
        reg   [21:0]        s4;
        reg   [21:0]        c4;
        integer             k;
        begin
            code = {a[8], a, 1'b0};
            single = {{9{b[12]}}, b};
            double = {single[20:0], 1'b0};
            fix = 22'd0;

            // select and complement the partial products
            for (k = 0; k < 5; k = k + 1) begin
                digit = code[2*k +: 3];
                case (digit)
                    3'b001, 3'b010, 3'b101, 3'b110: pick = single;
                    3'b011, 3'b100: pick = double;
                    default: pick = 22'd0;
                endcase
                part[22*k +: 22] = (pick ^ {22{digit[2]}}) << (2 * k);
                fix[2*k] = digit[2];
            end

            // compress six rows to two
            s1 = part[0 +: 22] ^ part[22 +: 22] ^ part[44 +: 22];
            c1 = ((part[0 +: 22] & part[22 +: 22]) | (part[0 +: 22] & part[44 +: 22]) | (part[22 +: 22] & part[44 +: 22])) << 1;
            s2 = part[66 +: 22] ^ part[88 +: 22] ^ fix;
            c2 = ((part[66 +: 22] & part[88 +: 22]) | (part[66 +: 22] & fix) | (part[88 +: 22] & fix)) << 1;
            s3 = s1 ^ c1 ^ s2;
            c3 = ((s1 & c1) | (s1 & s2) | (c1 & s2)) << 1;
            s4 = s3 ^ c3 ^ c2;
            c4 = ((s3 & c3) | (s3 & c2) | (c3 & c2)) << 1;
            booth_9x13 = s4 + c4;
        end
    endfunction

    wire        gclk;
    reg  [2:0]  valid_q;
    reg         valid_out_q;

    reg  [31:0] pixels_q;
    reg  [7:0]  template_q;
    reg  signed [8:0] grad_x_q;
    reg  signed [8:0] grad_y_q;
    reg  [3:0]  frac_x_q;
    reg  [3:0]  frac_y_q;
    reg         setup_q;

    reg  [11:0] top_q;
    reg  [11:0] bottom_q;
    reg  [7:0]  template_1_q;
    reg  signed [8:0] grad_x_1_q;
    reg  signed [8:0] grad_y_1_q;
    reg  [3:0]  frac_y_1_q;
    reg         setup_1_q;

    reg  signed [12:0] operand_q;
    reg  signed [8:0]  grad_x_2_q;
    reg  signed [8:0]  grad_y_2_q;
    reg         setup_2_q;

    reg  signed [21:0] prod_x_q;
    reg  signed [21:0] prod_y_q;
    reg  [15:0] magnitude_q;

    // valid pipeline
    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            valid_q <= 3'b000;
            valid_out_q <= 1'b0;
        end else begin
            valid_q <= {valid_q[1:0], valid_i};
            valid_out_q <= valid_q[2];
        end
    end

    // Data stages run only while some stage holds a pixel.
    fte_clock_gate u_gate (
        .clk_i         (clk_i),
        .enable_i      (valid_i | (|valid_q)),
        .test_enable_i (test_enable_i),
        .gclk_o        (gclk)
    );

    // capture inputs
    always @(posedge gclk) begin
        pixels_q <= pixels_i;
        template_q <= template_i;
        grad_x_q <= grad_x_i;
        grad_y_q <= grad_y_i;
        frac_x_q <= frac_x_i;
        frac_y_q <= frac_y_i;
        setup_q <= setup_i;
    end

    // interpolate rows
    wire signed [8:0]  top_diff = $signed({1'b0, pixels_q[15:8]}) - $signed({1'b0, pixels_q[7:0]});
    wire signed [8:0]  bottom_diff = $signed({1'b0, pixels_q[31:24]}) - $signed({1'b0, pixels_q[23:16]});
    wire signed [13:0] top_step = $signed({1'b0, frac_x_q}) * top_diff;
    wire signed [13:0] bottom_step = $signed({1'b0, frac_x_q}) * bottom_diff;
    wire signed [13:0] top_sum = $signed({2'b00, pixels_q[7:0], 4'b0000}) + top_step;
    wire signed [13:0] bottom_sum = $signed({2'b00, pixels_q[23:16], 4'b0000}) + bottom_step;

    always @(posedge gclk) begin
        top_q <= top_sum[11:0];
        bottom_q <= bottom_sum[11:0];
        template_1_q <= template_q;
        grad_x_1_q <= grad_x_q;
        grad_y_1_q <= grad_y_q;
        frac_y_1_q <= frac_y_q;
        setup_1_q <= setup_q;
    end

    // interpolate columns and subtract the template
    wire signed [12:0] column_diff = $signed({1'b0, bottom_q}) - $signed({1'b0, top_q});
    wire signed [17:0] column_step = $signed({1'b0, frac_y_1_q}) * column_diff;
    wire signed [17:0] image_sum = $signed({2'b00, top_q, 4'b0000}) + column_step + 18'sd8 - $signed({2'b00, template_1_q, 8'h00});

    // Set-up passes use the same multipliers for the Hessian: gx*gx and
    // gy*gx, with gy*gy from the magnitude path. The multiplier operand
    // is chosen here to keep the select off the product path.
    always @(posedge gclk) begin
        operand_q <= setup_1_q ? {{4{grad_x_1_q[8]}}, grad_x_1_q} : image_sum[16:4];
        grad_x_2_q <= grad_x_1_q;
        grad_y_2_q <= grad_y_1_q;
        setup_2_q <= setup_1_q;
    end

    wire [7:0]  grad_y_abs = grad_y_2_q[8] ? -grad_y_2_q[7:0] : grad_y_2_q[7:0];
    wire [12:0] error_abs = operand_q[12] ? -operand_q : operand_q;

    always @(posedge gclk) begin
        prod_x_q <= booth_9x13(grad_x_2_q, operand_q);
        prod_y_q <= booth_9x13(grad_y_2_q, operand_q);
        magnitude_q <= setup_2_q ? grad_y_abs * grad_y_abs : {3'b000, error_abs};
    end

    assign valid_o = valid_out_q;
    assign prod_x_o = prod_x_q;
    assign prod_y_o = prod_y_q;
    assign magnitude_o = magnitude_q;

endmodule
