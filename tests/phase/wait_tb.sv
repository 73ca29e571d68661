// =============================================================================
// wait_tb.sv
// Block waiting in capture between beats
// =============================================================================
// The block is reset, takes one beat with tuser to enter CAPTURE, and then
// waits with its clock running and no traffic, as it does for most of a live
// 2 ms capture. It runs on the RTL or, with NETLIST defined, on the final
// netlists, where activity_window below dumps the power window.

`timescale 1ns / 1ps

module wait_tb;

  localparam int WAIT_CYCLES = 8000;

  real         period_ns = 7.8125;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] smp_tdata = '0;
  logic        smp_tvalid = 1'b0;
  logic        smp_tuser = 1'b0;
  logic        smp_tready;
  logic [31:0] cmd_tdata = '0;
  logic        cmd_tvalid = 1'b0;
  logic        cmd_tlast = 1'b0;
  logic        cmd_tready;
  logic [31:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic [19:0] scan_out;

  picabo_acq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tuser  (smp_tuser),
    .smp_tready (smp_tready),
    .cmd_tdata  (cmd_tdata),
    .cmd_tvalid (cmd_tvalid),
    .cmd_tlast  (cmd_tlast),
    .cmd_tready (cmd_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (1'b1)
  );

  // state of the sequencer
  logic in_capture;
`ifdef NETLIST
  assign in_capture = dut.\u_sequencer.phase_capture ;
`else
  assign in_capture = dut.u_sequencer.phase_capture;
`endif

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (16) @(posedge clk);

    // first beat of a snapshot
    smp_tdata  <= 32'h1234_5678;
    smp_tuser  <= 1'b1;
    smp_tvalid <= 1'b1;
    do @(posedge clk); while (!smp_tready);
    smp_tvalid <= 1'b0;
    smp_tuser  <= 1'b0;

    // Every cycle of the wait is checked, since the activity window may end
    // the run early. Sampling on the falling edge keeps clear of the netlist's
    // zero-delay updates at the rising one.
    @(posedge clk);
    repeat (WAIT_CYCLES) begin
      @(negedge clk);
      if (!in_capture) begin
        $error("block left CAPTURE while waiting for beats");
      end
      if (res_tvalid) begin
        $error("result stream active while waiting");
      end
    end
    $display("FIGURE wait_cycles %0d", WAIT_CYCLES);
    $display("BENCH PASS");
    $finish;
  end

endmodule

// =============================================================================
// Activity window
// =============================================================================
// A second top beside wait_tb or picabo_tb. With +activity_vcd it dumps the
// cell pins of the block (scope top), of its first lane (lane) or of both
// between +activity_from_ns and +activity_to_ns, and ends the run there. The
// power read takes the window from the dump's first and last time, so the run
// must stop at the window's end instead of calling $dumpoff, which writes X.

`ifndef ACTIVITY_DUT
`define ACTIVITY_DUT wait_tb.dut
`endif

module activity_window;

  string vcd_file;
  string scope = "both";
  real   from_ns = 0.0;
  real   to_ns = 0.0;

  initial begin
    if ($value$plusargs("activity_vcd=%s", vcd_file)) begin
      void'($value$plusargs("activity_scope=%s", scope));
      void'($value$plusargs("activity_from_ns=%f", from_ns));
      if (!$value$plusargs("activity_to_ns=%f", to_ns) || to_ns <= from_ns) begin
        $fatal(1, "activity window needs +activity_to_ns after +activity_from_ns");
      end
      if (scope != "top" && scope != "lane" && scope != "both") begin
        $fatal(1, "unknown activity scope %s", scope);
      end

      $dumpfile(vcd_file);
      #(from_ns);
      if (scope != "lane") $dumpvars(2, `ACTIVITY_DUT);
      if (scope != "top") $dumpvars(2, `ACTIVITY_DUT.u_lane0);
      #(to_ns - from_ns);
      $display("ACTIVITY window %.3f %.3f ns scope %s", from_ns, $realtime, scope);
      $finish;
    end
  end

endmodule
