// Two restoring division steps: each shifts the next numerator bit into
// the partial remainder, subtracts the divisor once, and keeps the
// difference where it does not borrow. A module of its own, so that
// synthesis maps it for delay apart from the rest of the LK unit; mapped
// with the unit, its compare and subtract came out as two ripple chains
// of about 2 ns each.

module fte_divide_step (
    input  wire [22:0] remainder_i,
    input  wire [21:0] divisor_i,
    input  wire [1:0]  numerator_i,   // [1] for the first step, [0] for the second
    output wire [22:0] remainder_o,
    output wire [1:0]  quotient_o     // [1] from the first step, [0] from the second
);

    // The remainder is below the divisor, so the shifted remainder has at
    // most 24 significant bits, and one 25-bit difference gives both the
    // compare (its borrow) and the new remainder.
    wire [23:0] trial_1 = {remainder_i, numerator_i[1]};
    wire [24:0] diff_1 = {1'b0, trial_1} - {3'b000, divisor_i};
    wire [22:0] remainder_1 = diff_1[24] ? trial_1[22:0] : diff_1[22:0];

    wire [23:0] trial_0 = {remainder_1, numerator_i[0]};
    wire [24:0] diff_0 = {1'b0, trial_0} - {3'b000, divisor_i};

    assign remainder_o = diff_0[24] ? trial_0[22:0] : diff_0[22:0];
    assign quotient_o = {~diff_1[24], ~diff_0[24]};

endmodule
