// =============================================================================
// phase_probe.sv
// Prints the cycle and time of each phase boundary of the block
// =============================================================================
// Bound into picabo_acq beside the testbench; it drives nothing. Lines start
// with PHASE and give the name, the time in ns and the clock cycle since the
// release of rst_n, for the power windows of the workload run.

`timescale 1ns / 1ps

module phase_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       phase_capture,
  input logic       phase_transform,
  input logic       phase_ready,
  input logic       phase_search,
  input logic       capture_start,
  input logic [3:0] hyp_valid,
  input logic [3:0] pk_valid,
  input logic       res_tvalid,
  input logic       res_tready,
  input logic       res_tlast,
  input logic       lane0_idle
);

  int  cycle = 0;
  logic started = 1'b0;
  logic last_capture = 1'b0, last_transform = 1'b0, last_ready = 1'b0, last_search = 1'b0;
  logic last_lane0_idle = 1'b1;

  function automatic void mark(string name);
    $display("PHASE %-18s %12.3f ns  cycle %0d", name, $realtime, cycle);
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (!started) begin
        started = 1'b1;
        mark("reset_released");
      end
      cycle++;
      if (phase_capture && !last_capture)     mark("capture_begin");
      if (!phase_capture && last_capture)     mark("capture_end");
      if (phase_transform && !last_transform) mark("transform_begin");
      if (!phase_transform && last_transform) mark("transform_end");
      if (phase_ready && !last_ready)         mark("ready_begin");
      if (!phase_ready && last_ready)         mark("ready_end");
      if (phase_search && !last_search)       mark("search_begin");
      if (!phase_search && last_search)       mark("search_end");
      if (hyp_valid != 4'd0)                  mark($sformatf("hyp_valid_%b", hyp_valid));
      if (pk_valid != 4'd0)                   mark($sformatf("pk_valid_%b", pk_valid));
      if (res_tvalid && res_tready && res_tlast) mark("result_last_beat");
      if (lane0_idle != last_lane0_idle)      mark(lane0_idle ? "lane0_idle" : "lane0_busy");
      last_capture    = phase_capture;
      last_transform  = phase_transform;
      last_ready      = phase_ready;
      last_search     = phase_search;
      last_lane0_idle = lane0_idle;
    end
  end

  final mark("end_of_run");

endmodule

bind picabo_acq phase_probe u_phase_probe (
  .clk             (clk),
  .rst_n           (rst_n),
  .phase_capture   (phase_capture),
  .phase_transform (phase_transform),
  .phase_ready     (phase_ready),
  .phase_search    (phase_search),
  .capture_start   (1'b0),
  .hyp_valid       (hyp_valid),
  .pk_valid        (pk_valid),
  .res_tvalid      (res_tvalid),
  .res_tready      (res_tready),
  .res_tlast       (res_tlast),
  .lane0_idle      (u_lane0.u_lane_ctrl.state == 3'd0)
);
