// Four-state check of the control outputs

`timescale 1ns/10ps

module fte_xcheck_tb;

  // ports
  reg          core_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg  [63:0]  s_axis_tdata = 64'd0;
  reg          s_axis_tvalid = 1'b0;
  reg          s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire [63:0]  m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  reg          m_axis_tready = 1'b1;
  reg          bus_clk = 1'b0;
  reg          bus_rst_n = 1'b0;
  reg  [127:0] bus_in_data = 128'd0;
  reg  [15:0]  bus_in_strb = 16'd0;
  reg          bus_in_valid = 1'b0;
  wire [127:0] bus_out_data;
  wire [15:0]  bus_out_strb;
  wire         bus_out_valid;
  reg          test_clk = 1'b0;
  reg          scan_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [15:0]  scan_in = 16'd0;
  wire [15:0]  scan_out;
  wire [1:0]   scan_phase;
  reg          bist_start = 1'b0;
  wire         bist_done;
  wire         bist_fail;

  fte_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .bus_clk       (bus_clk),
    .bus_rst_n     (bus_rst_n),
    .bus_in_data   (bus_in_data),
    .bus_in_strb   (bus_in_strb),
    .bus_in_valid  (bus_in_valid),
    .bus_out_data  (bus_out_data),
    .bus_out_strb  (bus_out_strb),
    .bus_out_valid (bus_out_valid),
    .test_clk      (test_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // group clock enables and gated clocks at the clock control's gates
  wire [4:0] group_enable = {
    dut.\u_clock_ctrl.u_bus_gate.u_cell .GATE,
    dut.\u_clock_ctrl.u_group3_gate.u_cell .GATE,
    dut.\u_clock_ctrl.u_group2_gate.u_cell .GATE,
    dut.\u_clock_ctrl.u_group1_gate.u_cell .GATE,
    dut.\u_clock_ctrl.u_group0_gate.u_cell .GATE
  };
  wire [4:0] group_clock = {
    dut.\u_clock_ctrl.u_bus_gate.u_cell .GCLK,
    dut.\u_clock_ctrl.u_group3_gate.u_cell .GCLK,
    dut.\u_clock_ctrl.u_group2_gate.u_cell .GCLK,
    dut.\u_clock_ctrl.u_group1_gate.u_cell .GCLK,
    dut.\u_clock_ctrl.u_group0_gate.u_cell .GCLK
  };

  integer samples = 0;
  integer unknown = 0;
  reg [11:0] seen_unknown = 12'd0;

  // Names in the order of the bits that check_outputs tests.
  function [8*16-1:0] signal_name(input integer index);
    case (index)
      0: signal_name = "s_axis_tready";
      1: signal_name = "m_axis_tvalid";
      2: signal_name = "m_axis_tlast";
      3: signal_name = "bist_done";
      4: signal_name = "bist_fail";
      5: signal_name = "scan_phase";
      6: signal_name = "bus_out_valid";
      7: signal_name = "group 0 enable";
      8: signal_name = "group 1 enable";
      9: signal_name = "group 2 enable";
      10: signal_name = "group 3 enable";
      11: signal_name = "bus gate enable";
      default: signal_name = "";
    endcase
  endfunction

  // Check the control outputs in functional mode, and in scan mode the
  // phase and every group enable. Scan data that has not been loaded can
  // be unknown, and the functional outputs show it while chains shift.
  task check_outputs;
    input [8*24-1:0] when;
    reg [11:0] bad;
    integer index;
    begin
      bad[0] = !scan_mode && s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1;
      bad[1] = !scan_mode && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1;
      bad[2] = !scan_mode && m_axis_tlast !== 1'b0 && m_axis_tlast !== 1'b1;
      bad[3] = !scan_mode && bist_done !== 1'b0 && bist_done !== 1'b1;
      bad[4] = !scan_mode && bist_fail !== 1'b0 && bist_fail !== 1'b1;
      bad[5] = ^scan_phase === 1'bx;
      bad[6] = !scan_mode && bus_out_valid !== 1'b0 && bus_out_valid !== 1'b1;
      for (index = 0; index < 5; index = index + 1)
        bad[7 + index] = scan_mode && (^{group_enable[index], group_clock[index]} === 1'bx);
      samples = samples + 1;
      if (bad != 12'd0) begin
        unknown = unknown + 1;
        for (index = 0; index < 12; index = index + 1)
          if (bad[index] && !seen_unknown[index])
            $display("  %0s unknown %0s, at %0.1f ns", signal_name(index), when, $realtime);
        seen_unknown = seen_unknown | bad;
      end
    end
  endtask

  always #(8.695 / 2.0) if (!scan_mode) core_clk = ~core_clk;
  always #(10.0 / 2.0) if (!scan_mode) bus_clk = ~bus_clk;

  integer cycle;
  integer index;

  initial begin
    // resets from an unknown state, clocks running
    $display("core and bus resets for four cycles from an unknown state");
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge bus_clk);
    bus_rst_n = 1'b1;

    $display("checking the control outputs for 20 core cycles after reset");
    for (cycle = 0; cycle < 20; cycle = cycle + 1) begin
      @(negedge core_clk);
      check_outputs("after reset");
    end

    // enter scan mode with the clocks stopped low
    $display("entering scan mode and shifting for eight test_clk edges");
    wait (!core_clk && !bus_clk);
    scan_mode = 1'b1;
    #20;
    check_outputs("at scan entry");
    scan_en = 1'b1;
    #20;
    check_outputs("after scan_en rises");
    for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
      #6.25 test_clk = 1'b1;
      #1 check_outputs("in shift");
      #5.25 test_clk = 1'b0;
      #1 check_outputs("in shift");
    end

    $display("capture, two test_clk pulses");
    scan_en = 1'b0;
    for (cycle = 0; cycle < 2; cycle = cycle + 1) begin
      #6.25 test_clk = 1'b1;
      #1 check_outputs("in capture");
      #5.25 test_clk = 1'b0;
      #1 check_outputs("in capture");
    end

    $display("%0d samples, %0d with an unknown signal", samples, unknown);
    if (unknown == 0) begin
      $display("PASS four-state check: 7 control outputs known in functional mode, scan_phase and 5 group enables in scan mode, %0d samples after reset",
               samples);
    end else begin
      $write("FAIL four-state check: %0d of %0d samples with an unknown signal:", unknown, samples);
      for (index = 0; index < 12; index = index + 1)
        if (seen_unknown[index]) $write(" %0s", signal_name(index));
      $write("\n");
    end
    $finish;
  end

endmodule
