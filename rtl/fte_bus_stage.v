// Pass-through bus stages

module fte_bus_stage (
    input  wire          clk_i,
    input  wire          rst_n_i,
    input  wire          test_enable_i,
    input  wire [127:0]  in_data_i,
    input  wire [15:0]   in_strb_i,
    input  wire          in_valid_i,
    output wire [127:0]  out_data_o,
    output wire [15:0]   out_strb_o,
    output wire          out_valid_o
);

    wire         first_load;
    wire         second_load;
    wire         first_clk;
    wire         second_clk;
    reg          first_valid_q;
    reg  [127:0] first_data_q;
    reg  [15:0]  first_strb_q;
    reg          second_valid_q;
    reg  [127:0] second_data_q;
    reg  [15:0]  second_strb_q;

    // Clear the valid flags synchronously. The beat presented in the
    // first cycle after release must be carried, and the bus has no ready.
    always @(posedge clk_i) begin
        if (!rst_n_i) begin
            first_valid_q  <= 1'b0;
            second_valid_q <= 1'b0;
        end else begin
            first_valid_q  <= in_valid_i;
            second_valid_q <= first_valid_q;
        end
    end

    // Load data only with a beat that is carried. A beat dropped by the
    // reset must not reach the outputs, which hold the last valid beat.
    assign first_load  = in_valid_i & rst_n_i;
    assign second_load = first_valid_q & rst_n_i;

    fte_clock_gate u_first_gate (
        .clk_i         (clk_i),
        .enable_i      (first_load),
        .test_enable_i (test_enable_i),
        .gclk_o        (first_clk)
    );

    fte_clock_gate u_second_gate (
        .clk_i         (clk_i),
        .enable_i      (second_load),
        .test_enable_i (test_enable_i),
        .gclk_o        (second_clk)
    );

    // first stage
    always @(posedge first_clk) begin
        first_data_q <= in_data_i;
        first_strb_q <= in_strb_i;
    end

    // second stage
    always @(posedge second_clk) begin
        second_data_q <= first_data_q;
        second_strb_q <= first_strb_q;
    end

    assign out_data_o  = second_data_q;
    assign out_strb_o  = second_strb_q;
    assign out_valid_o = second_valid_q;

endmodule
