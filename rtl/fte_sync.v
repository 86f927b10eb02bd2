// Two-flop synchronizer

module fte_sync (
    input  wire clk_i,
    input  wire rst_n_i,
    input  wire d_i,
    output wire q_o
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= d_i;
            stage2_q <= stage1_q;
        end
    end

    assign q_o = stage2_q;

endmodule
