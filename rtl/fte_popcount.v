// Descriptor slice distance

module fte_popcount (
    input  wire          clk_i,
    input  wire          rst_n_i,
    input  wire          test_enable_i,
    input  wire          enable_i,
    input  wire [63:0]   track_i,
    input  wire [63:0]   keypoint_i,
    output reg  [6:0]    count_o
);

    wire [63:0]  differ;
    wire [6:0]   count;
    wire         count_clk;
    genvar       level;
    genvar       node;
    genvar       b;

    assign differ = track_i ^ keypoint_i;

    // Count the differing bits in a tree of ripple adders. Each adder
    // takes one more differing bit as its carry in, so level l adds pairs
    // of l-bit counts and the 64 bits need 57 full adders in all.
    generate
        for (level = 0; level < 6; level = level + 1) begin : tree
            localparam integer NODES = 32 >> level;
            localparam integer WIDTH = level + 1;
            localparam integer CARRY_IN = 64 - 2 * NODES;

            wire [NODES*WIDTH-1:0] sum;

            if (level == 0) begin : leaves
                assign sum = differ[31:0];
            end else begin : adders
                for (node = 0; node < NODES; node = node + 1) begin : adder
                    wire [WIDTH-2:0] left;
                    wire [WIDTH-2:0] right;
                    wire [WIDTH-1:0] carry;

                    assign left = tree[level-1].sum[2*node*(WIDTH-1) +: WIDTH-1];
                    assign right = tree[level-1].sum[(2*node+1)*(WIDTH-1) +: WIDTH-1];
                    assign carry[0] = differ[CARRY_IN+node];

                    for (b = 0; b < WIDTH - 1; b = b + 1) begin : full_adder
                        assign sum[node*WIDTH+b] = left[b] ^ right[b] ^ carry[b];
                        assign carry[b+1] = (left[b] & right[b]) | (carry[b] & (left[b] ^ right[b]));
                    end

                    assign sum[node*WIDTH+WIDTH-1] = carry[WIDTH-1];
                end
            end
        end
    endgenerate

    // add the last bit
    assign count = {1'b0, tree[5].sum} + {6'd0, differ[63]};

    // register the count while a keypoint is captured
    fte_clock_gate u_count_gate (
        .clk_i         (clk_i),
        .enable_i      (enable_i),
        .test_enable_i (test_enable_i),
        .gclk_o        (count_clk)
    );

    always @(posedge count_clk or negedge rst_n_i) begin
        if (!rst_n_i) begin
            count_o <= 7'd0;
        end else begin
            count_o <= count;
        end
    end

endmodule
