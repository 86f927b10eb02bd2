// Radix-4 Booth product of a 28-bit and a 14-bit signed operand added to
// a 48-bit value, as a carry-save tree with one carry-propagate adder at
// the end. A module of its own, so that synthesis maps it for delay apart
// from the rest of the LK unit.

module fte_booth_mac (
    input  wire signed [27:0] a_i,
    input  wire signed [13:0] b_i,
    input  wire [47:0]        addend_i,
    output reg  [47:0]        mac_o
);

    reg   [14:0]        code;
    reg   [2:0]         digit;
    reg   [47:0]        single;
    reg   [47:0]        double;
    reg   [47:0]        pick;
    reg   [335:0]       part;
    reg   [47:0]        fix;
    reg   [47:0]        s1;
    reg   [47:0]        c1;
    reg   [47:0]        s2;
    reg   [47:0]        c2;
    reg   [47:0]        s3;
    reg   [47:0]        c3;
    reg   [47:0]        s4;
    reg   [47:0]        c4;
    reg   [47:0]        s5;
    reg   [47:0]        c5;
    reg   [47:0]        s6;
    reg   [47:0]        c6;
    reg   [47:0]        s7;
    reg   [47:0]        c7;
    integer             k;

    always @* begin
        code = {b_i, 1'b0};
        single = {{20{a_i[27]}}, a_i};
        double = {single[46:0], 1'b0};
        fix = 48'd0;

        // select and complement the partial products
        for (k = 0; k < 7; k = k + 1) begin
            digit = code[2*k +: 3];
            case (digit)
                3'b001, 3'b010, 3'b101, 3'b110: pick = single;
                3'b011, 3'b100: pick = double;
                default: pick = 48'd0;
            endcase
            part[48*k +: 48] = (pick ^ {48{digit[2]}}) << (2 * k);
            fix[2*k] = digit[2];
        end

        // compress nine rows to two
        s1 = part[0 +: 48] ^ part[48 +: 48] ^ part[96 +: 48];
        c1 = ((part[0 +: 48] & part[48 +: 48]) | (part[0 +: 48] & part[96 +: 48]) | (part[48 +: 48] & part[96 +: 48])) << 1;
        s2 = part[144 +: 48] ^ part[192 +: 48] ^ part[240 +: 48];
        c2 = ((part[144 +: 48] & part[192 +: 48]) | (part[144 +: 48] & part[240 +: 48]) | (part[192 +: 48] & part[240 +: 48])) << 1;
        s3 = part[288 +: 48] ^ fix ^ addend_i;
        c3 = ((part[288 +: 48] & fix) | (part[288 +: 48] & addend_i) | (fix & addend_i)) << 1;
        s4 = s1 ^ c1 ^ s2;
        c4 = ((s1 & c1) | (s1 & s2) | (c1 & s2)) << 1;
        s5 = c2 ^ s3 ^ c3;
        c5 = ((c2 & s3) | (c2 & c3) | (s3 & c3)) << 1;
        s6 = s4 ^ c4 ^ s5;
        c6 = ((s4 & c4) | (s4 & s5) | (c4 & s5)) << 1;
        s7 = s6 ^ c6 ^ c5;
        c7 = ((s6 & c6) | (s6 & c5) | (c6 & c5)) << 1;
        mac_o = s7 + c7;
    end

endmodule
