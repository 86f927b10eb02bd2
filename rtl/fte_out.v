// Result stream output

module fte_out (
    input  wire          clk_i,
    input  wire          rst_n_i,
    input  wire          test_enable_i,
    input  wire          res_valid_i,
    output wire          res_ready_o,
    input  wire [63:0]   res_data_i,
    input  wire          res_last_i,
    output wire [63:0]   m_axis_tdata_o,
    output wire          m_axis_tvalid_o,
    output wire          m_axis_tlast_o,
    input  wire          m_axis_tready_i
);

    wire        accept;
    wire        out_free;
    wire        out_load;
    wire        skid_load;
    wire        out_clk;
    wire        skid_clk;
    reg         out_valid_q;
    reg  [63:0] out_data_q;
    reg         out_last_q;
    reg         skid_valid_q;
    reg  [63:0] skid_data_q;
    reg         skid_last_q;

    // The ready towards the merger comes from a flop. A beat that arrives
    // while the output is stalled waits in the skid register.
    assign res_ready_o = ~skid_valid_q;
    assign accept      = res_valid_i & ~skid_valid_q;
    assign out_free    = ~out_valid_q | m_axis_tready_i;
    assign out_load    = out_free & (skid_valid_q | res_valid_i);
    assign skid_load   = ~out_free & accept;

    // valid flags
    always @(posedge clk_i or negedge rst_n_i) begin
        if (!rst_n_i) begin
            out_valid_q  <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            if (out_free) begin
                out_valid_q <= skid_valid_q | accept;
            end
            if (out_free) begin
                skid_valid_q <= 1'b0;
            end else if (accept) begin
                skid_valid_q <= 1'b1;
            end
        end
    end

    // output register
    fte_clock_gate u_out_gate (
        .clk_i         (clk_i),
        .enable_i      (out_load),
        .test_enable_i (test_enable_i),
        .gclk_o        (out_clk)
    );

    always @(posedge out_clk or negedge rst_n_i) begin
        if (!rst_n_i) begin
            out_data_q <= 64'd0;
            out_last_q <= 1'b0;
        end else if (skid_valid_q) begin
            out_data_q <= skid_data_q;
            out_last_q <= skid_last_q;
        end else begin
            out_data_q <= res_data_i;
            out_last_q <= res_last_i;
        end
    end

    // skid register
    fte_clock_gate u_skid_gate (
        .clk_i         (clk_i),
        .enable_i      (skid_load),
        .test_enable_i (test_enable_i),
        .gclk_o        (skid_clk)
    );

    always @(posedge skid_clk or negedge rst_n_i) begin
        if (!rst_n_i) begin
            skid_data_q <= 64'd0;
            skid_last_q <= 1'b0;
        end else begin
            skid_data_q <= res_data_i;
            skid_last_q <= res_last_i;
        end
    end

    assign m_axis_tdata_o  = out_data_q;
    assign m_axis_tvalid_o = out_valid_q;
    assign m_axis_tlast_o  = out_last_q;

endmodule
