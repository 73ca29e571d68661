// =============================================================================
// reset_xcheck_tb.sv
// Four-state check of the outputs around reset
// =============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real PERIOD_NS     = 7.8125;
  localparam int  BEFORE_CYCLES = 3;
  localparam int  RESET_CYCLES  = 4;
  localparam int  AFTER_CYCLES  = 400;

  logic clk;
  logic rst_n;

  // ---------------------------------------------------------------------------
  // Device under test, inputs idle
  // ---------------------------------------------------------------------------

`ifdef LEVEL_PICABO_ACQ
  localparam int CONTROLS = 4;
  localparam int DATA     = 2;

  wire [19:0] scan_out;
  wire        smp_tready;
  wire        cmd_tready;
  wire [31:0] res_tdata;
  wire        res_tvalid;
  wire        res_tlast;

  picabo_acq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out),
    .smp_tdata  (32'd0),
    .smp_tvalid (1'b0),
    .smp_tuser  (1'b0),
    .smp_tready (smp_tready),
    .cmd_tdata  (32'd0),
    .cmd_tvalid (1'b0),
    .cmd_tlast  (1'b0),
    .cmd_tready (cmd_tready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tlast  (res_tlast),
    .res_tready (1'b1)
  );

  // The port accepts and offers nothing in reset. res_tlast has no value
  // there, so it only has to be known.
  string      control_name  [CONTROLS] = '{"smp_tready", "cmd_tready", "res_tvalid", "res_tlast"};
  logic       control_reset [CONTROLS] = '{1'b0, 1'b0, 1'b0, 1'bx};
  string      data_name     [DATA]     = '{"res_tdata", "scan_out"};

  function automatic logic [CONTROLS-1:0] controls();
    return {res_tlast, res_tvalid, cmd_tready, smp_tready};
  endfunction

  function automatic int unknown_data(int index);
    case (index)
      0:       return $countbits(res_tdata, 'x, 'z);
      default: return $countbits(scan_out, 'x, 'z);
    endcase
  endfunction
`else
  localparam int CONTROLS = 4;
  localparam int DATA     = 6;

  wire [3:0]  scan_out;
  wire        hyp_credit;
  wire        code_credit;
  wire        rd_valid;
  wire [10:0] rd_addr;
  wire        pk_valid;
  wire [7:0]  pk_tag;
  wire [10:0] pk_phase;
  wire [16:0] pk_peak;
  wire [16:0] pk_second;

  search_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .hyp_valid     (1'b0),
    .hyp_doppler   (11'd0),
    .hyp_tag       (8'd0),
    .hyp_credit    (hyp_credit),
    .code_valid    (1'b0),
    .code_chips    (32'd0),
    .code_credit   (code_credit),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data_valid (1'b0),
    .rd_data       (64'd0),
    .pk_valid      (pk_valid),
    .pk_tag        (pk_tag),
    .pk_phase      (pk_phase),
    .pk_peak       (pk_peak),
    .pk_second     (pk_second),
    .pk_credit     (1'b0)
  );

  string      control_name  [CONTROLS] = '{"hyp_credit", "code_credit", "rd_valid", "pk_valid"};
  logic       control_reset [CONTROLS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  string      data_name     [DATA]     = '{"rd_addr", "pk_tag", "pk_phase", "pk_peak", "pk_second", "scan_out"};

  function automatic logic [CONTROLS-1:0] controls();
    return {pk_valid, rd_valid, code_credit, hyp_credit};
  endfunction

  function automatic int unknown_data(int index);
    case (index)
      0:       return $countbits(rd_addr, 'x, 'z);
      1:       return $countbits(pk_tag, 'x, 'z);
      2:       return $countbits(pk_phase, 'x, 'z);
      3:       return $countbits(pk_peak, 'x, 'z);
      4:       return $countbits(pk_second, 'x, 'z);
      default: return $countbits(scan_out, 'x, 'z);
    endcase
  endfunction
`endif

  // ---------------------------------------------------------------------------
  // Sampling
  // ---------------------------------------------------------------------------

  // First cycle of each fault per output, -1 while none
  int reset_fault [CONTROLS];
  int after_fault [CONTROLS];
  int ones_after  [CONTROLS];
  int cycle;

  // Outputs are read on the falling edge. In reset every control output must
  // hold its reset value from the first falling edge after rst_n falls,
  // because the reset is asserted asynchronously.
  task automatic sample(input bit in_reset);
    logic [CONTROLS-1:0] value;
    value = controls();
    for (int i = 0; i < CONTROLS; i++) begin
      if (in_reset) begin
        if ($isunknown(value[i]) || (!$isunknown(control_reset[i]) && value[i] !== control_reset[i])) begin
          if (reset_fault[i] < 0) begin
            reset_fault[i] = cycle;
            $display("cycle %0d: %s is %b in reset", cycle, control_name[i], value[i]);
          end
        end
      end else begin
        if ($isunknown(value[i]) && after_fault[i] < 0) begin
          after_fault[i] = cycle;
          $display("cycle %0d: %s is %b after reset", cycle, control_name[i], value[i]);
        end
        if (value[i] === 1'b1) begin
          ones_after[i]++;
        end
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int failed;
    int unknown;

    for (int i = 0; i < CONTROLS; i++) begin
      reset_fault[i] = -1;
      after_fault[i] = -1;
      ones_after[i] = 0;
    end

    // Power-up with the clock running and every register unknown
    rst_n = 1'b1;
    cycle = 0;
    repeat (BEFORE_CYCLES) begin
      @(posedge clk);
      cycle++;
    end

    #(PERIOD_NS / 4.0);
    rst_n = 1'b0;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      @(negedge clk);
      sample(1'b1);
      @(posedge clk);
      cycle++;
    end

    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    for (int i = 0; i < AFTER_CYCLES; i++) begin
      @(negedge clk);
      sample(1'b0);
      @(posedge clk);
      cycle++;
    end

    // Verdict per output
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (reset_fault[i] < 0 && after_fault[i] < 0) begin
        $display("control %s pass (high in %0d of %0d cycles after reset)", control_name[i], ones_after[i],
                 AFTER_CYCLES);
      end else begin
        failed++;
        $display("control %s FAIL (first fault in reset at cycle %0d, after reset at cycle %0d)",
                 control_name[i], reset_fault[i], after_fault[i]);
      end
    end
    for (int i = 0; i < DATA; i++) begin
      unknown = unknown_data(i);
      $display("data    %s %0d unknown bits at the end", data_name[i], unknown);
    end

    if (failed == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d of %0d control outputs", failed, CONTROLS);
      $error("reset_xcheck_tb: %0d control outputs unknown or active around reset", failed);
    end
    $finish;
  end

endmodule
