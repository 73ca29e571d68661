// =============================================================================
// picabo_acq.sv
// Snapshot re-acquisition engine, top level
// =============================================================================

module picabo_acq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic [31:0] smp_tdata,
  input  logic        smp_tvalid,
  input  logic        smp_tuser,
  output logic        smp_tready,

  input  logic [31:0] cmd_tdata,
  input  logic        cmd_tvalid,
  input  logic        cmd_tlast,
  output logic        cmd_tready,

  output logic [31:0] res_tdata,
  output logic        res_tvalid,
  output logic        res_tlast,
  input  logic        res_tready
);

  logic rst_n_sync;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // ---------------------------------------------------------------------------
  // Lane interface
  // ---------------------------------------------------------------------------

  logic [3:0]       hyp_valid;
  logic [3:0][10:0] hyp_doppler;
  logic [3:0][7:0]  hyp_tag;
  logic [3:0]       hyp_credit;
  logic [3:0]       code_valid;
  logic [3:0][31:0] code_chips;
  logic [3:0]       code_credit;
  logic [3:0]       rd_valid;
  logic [3:0][10:0] rd_addr;
  logic [3:0]       rd_data_valid;
  logic [3:0][63:0] rd_data;
  logic [3:0]       pk_valid;
  logic [3:0][7:0]  pk_tag;
  logic [3:0][10:0] pk_phase;
  logic [3:0][16:0] pk_peak;
  logic [3:0][16:0] pk_second;
  logic [3:0]       pk_credit;

  // Chains 0 to 3 belong to the top and are stitched after placement
  assign scan_out[3:0] = 4'b0000;

  search_lane u_lane0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .hyp_valid     (hyp_valid[0]),
    .hyp_doppler   (hyp_doppler[0]),
    .hyp_tag       (hyp_tag[0]),
    .hyp_credit    (hyp_credit[0]),
    .code_valid    (code_valid[0]),
    .code_chips    (code_chips[0]),
    .code_credit   (code_credit[0]),
    .rd_valid      (rd_valid[0]),
    .rd_addr       (rd_addr[0]),
    .rd_data_valid (rd_data_valid[0]),
    .rd_data       (rd_data[0]),
    .pk_valid      (pk_valid[0]),
    .pk_tag        (pk_tag[0]),
    .pk_phase      (pk_phase[0]),
    .pk_peak       (pk_peak[0]),
    .pk_second     (pk_second[0]),
    .pk_credit     (pk_credit[0])
  );

  search_lane u_lane1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .hyp_valid     (hyp_valid[1]),
    .hyp_doppler   (hyp_doppler[1]),
    .hyp_tag       (hyp_tag[1]),
    .hyp_credit    (hyp_credit[1]),
    .code_valid    (code_valid[1]),
    .code_chips    (code_chips[1]),
    .code_credit   (code_credit[1]),
    .rd_valid      (rd_valid[1]),
    .rd_addr       (rd_addr[1]),
    .rd_data_valid (rd_data_valid[1]),
    .rd_data       (rd_data[1]),
    .pk_valid      (pk_valid[1]),
    .pk_tag        (pk_tag[1]),
    .pk_phase      (pk_phase[1]),
    .pk_peak       (pk_peak[1]),
    .pk_second     (pk_second[1]),
    .pk_credit     (pk_credit[1])
  );

  search_lane u_lane2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .hyp_valid     (hyp_valid[2]),
    .hyp_doppler   (hyp_doppler[2]),
    .hyp_tag       (hyp_tag[2]),
    .hyp_credit    (hyp_credit[2]),
    .code_valid    (code_valid[2]),
    .code_chips    (code_chips[2]),
    .code_credit   (code_credit[2]),
    .rd_valid      (rd_valid[2]),
    .rd_addr       (rd_addr[2]),
    .rd_data_valid (rd_data_valid[2]),
    .rd_data       (rd_data[2]),
    .pk_valid      (pk_valid[2]),
    .pk_tag        (pk_tag[2]),
    .pk_phase      (pk_phase[2]),
    .pk_peak       (pk_peak[2]),
    .pk_second     (pk_second[2]),
    .pk_credit     (pk_credit[2])
  );

  search_lane u_lane3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .hyp_valid     (hyp_valid[3]),
    .hyp_doppler   (hyp_doppler[3]),
    .hyp_tag       (hyp_tag[3]),
    .hyp_credit    (hyp_credit[3]),
    .code_valid    (code_valid[3]),
    .code_chips    (code_chips[3]),
    .code_credit   (code_credit[3]),
    .rd_valid      (rd_valid[3]),
    .rd_addr       (rd_addr[3]),
    .rd_data_valid (rd_data_valid[3]),
    .rd_data       (rd_data[3]),
    .pk_valid      (pk_valid[3]),
    .pk_tag        (pk_tag[3]),
    .pk_phase      (pk_phase[3]),
    .pk_peak       (pk_peak[3]),
    .pk_second     (pk_second[3]),
    .pk_credit     (pk_credit[3])
  );

  // ---------------------------------------------------------------------------
  // Snapshot banks
  // ---------------------------------------------------------------------------

  logic [3:0]       bank_en;
  logic [3:0]       bank_we;
  logic [3:0][8:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_wmask;
  logic [3:0][63:0] bank_rdata;

  sram_1p_512x64 u_bank0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .wmask (bank_wmask[0]),
    .rdata (bank_rdata[0])
  );

  sram_1p_512x64 u_bank1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .wmask (bank_wmask[1]),
    .rdata (bank_rdata[1])
  );

  sram_1p_512x64 u_bank2 (
    .clk   (clk),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .wmask (bank_wmask[2]),
    .rdata (bank_rdata[2])
  );

  sram_1p_512x64 u_bank3 (
    .clk   (clk),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .wmask (bank_wmask[3]),
    .rdata (bank_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Capture and shared transform
  // ---------------------------------------------------------------------------

  logic             phase_idle_next;
  logic             phase_capture;
  logic             phase_transform;
  logic             phase_ready;
  logic             phase_search;
  logic             capture_start;
  logic             capture_done;
  logic             cw_we;
  logic [10:0]      cw_addr;
  logic [2:0]       cw_byte;
  logic [7:0]       cw_data;
  logic             fft_start;
  logic             fft_done;
  logic [3:0]       fft_en;
  logic [3:0]       fft_we;
  logic [3:0][8:0]  fft_addr;
  logic [3:0][63:0] fft_wdata;
  logic [3:0][63:0] fft_rdata;
  logic [3:0]       grant_valid;
  logic [3:0][1:0]  grant_lane;
  logic [3:0]       bank_read;
  logic [3:0]       lane_busy;

  capture_writer u_capture_writer (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .smp_tdata       (smp_tdata),
    .smp_tvalid      (smp_tvalid),
    .smp_tuser       (smp_tuser),
    .smp_tready      (smp_tready),
    .phase_idle_next (phase_idle_next),
    .capture_start   (capture_start),
    .capture_done    (capture_done),
    .cw_we           (cw_we),
    .cw_addr         (cw_addr),
    .cw_byte         (cw_byte),
    .cw_data         (cw_data)
  );

  snapshot_fft u_snapshot_fft (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .scan_en   (scan_en),
    .start     (fft_start),
    .done      (fft_done),
    .fft_en    (fft_en),
    .fft_we    (fft_we),
    .fft_addr  (fft_addr),
    .fft_wdata (fft_wdata),
    .fft_rdata (fft_rdata)
  );

  bank_arbiter u_bank_arbiter (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .phase_capture   (phase_capture),
    .phase_transform (phase_transform),
    .phase_search    (phase_search),
    .cw_we           (cw_we),
    .cw_addr         (cw_addr),
    .cw_byte         (cw_byte),
    .cw_data         (cw_data),
    .fft_en          (fft_en),
    .fft_we          (fft_we),
    .fft_addr        (fft_addr),
    .fft_wdata       (fft_wdata),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .bank_en         (bank_en),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_wmask      (bank_wmask),
    .grant_valid     (grant_valid),
    .grant_lane      (grant_lane)
  );

  assign bank_read = bank_en & ~bank_we;

  read_xbar u_read_xbar (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .bank_rdata    (bank_rdata),
    .bank_read     (bank_read),
    .grant_valid   (grant_valid),
    .grant_lane    (grant_lane),
    .fft_rdata     (fft_rdata),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // ---------------------------------------------------------------------------
  // Commands, dispatch and keyed code
  // ---------------------------------------------------------------------------

  logic             key_write;
  logic [1:0]       key_word;
  logic [31:0]      key_data;
  logic             key_commit;
  logic [1:0]       key_slot;
  logic [5:0]       key_sat;
  logic [3:0]       slot_valid;
  logic [3:0][5:0]  slot_sat;
  logic             list_write;
  logic [1:0]       list_field;
  logic [31:0]      list_data;
  logic             list_commit;
  logic [4:0]       list_length;
  logic             list_abort;
  logic             start_search;
  logic             start_release;
  logic             release_snapshot;
  logic             status_valid;
  logic [7:0]       status_reason;
  logic [7:0]       status_type;
  logic             status_ready;
  logic             request;
  logic [1:0]       request_lane;
  logic [5:0]       request_sat;
  logic [1:0]       request_slot;
  logic [31:0]      request_epoch;
  logic [31:0]      request_start;
  logic             absent_valid;
  logic [7:0]       absent_tag;
  logic             absent_ready;
  logic [3:0]       result_taken;

  cmd_parser u_cmd_parser (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .cmd_tdata        (cmd_tdata),
    .cmd_tvalid       (cmd_tvalid),
    .cmd_tlast        (cmd_tlast),
    .cmd_tready       (cmd_tready),
    .phase_ready      (phase_ready),
    .phase_search     (phase_search),
    .key_write        (key_write),
    .key_word         (key_word),
    .key_data         (key_data),
    .key_commit       (key_commit),
    .key_slot         (key_slot),
    .key_sat          (key_sat),
    .list_write       (list_write),
    .list_field       (list_field),
    .list_data        (list_data),
    .list_commit      (list_commit),
    .list_length      (list_length),
    .list_abort       (list_abort),
    .start_search     (start_search),
    .start_release    (start_release),
    .release_snapshot (release_snapshot),
    .status_valid     (status_valid),
    .status_reason    (status_reason),
    .status_type      (status_type),
    .status_ready     (status_ready)
  );

  acq_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .capture_start    (capture_start),
    .capture_done     (capture_done),
    .fft_start        (fft_start),
    .fft_done         (fft_done),
    .phase_idle_next  (phase_idle_next),
    .phase_capture    (phase_capture),
    .phase_transform  (phase_transform),
    .phase_ready      (phase_ready),
    .phase_search     (phase_search),
    .start_search     (start_search),
    .start_release    (start_release),
    .release_snapshot (release_snapshot),
    .list_write       (list_write),
    .list_field       (list_field),
    .list_data        (list_data),
    .list_commit      (list_commit),
    .list_length      (list_length),
    .list_abort       (list_abort),
    .slot_valid       (slot_valid),
    .slot_sat         (slot_sat),
    .hyp_valid        (hyp_valid),
    .hyp_doppler      (hyp_doppler),
    .hyp_tag          (hyp_tag),
    .hyp_credit       (hyp_credit),
    .lane_busy        (lane_busy),
    .request          (request),
    .request_lane     (request_lane),
    .request_sat      (request_sat),
    .request_slot     (request_slot),
    .request_epoch    (request_epoch),
    .request_start    (request_start),
    .absent_valid     (absent_valid),
    .absent_tag       (absent_tag),
    .absent_ready     (absent_ready),
    .result_taken     (result_taken)
  );

  code_gen u_code_gen (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .key_write     (key_write),
    .key_word      (key_word),
    .key_data      (key_data),
    .key_commit    (key_commit),
    .key_slot      (key_slot),
    .key_sat       (key_sat),
    .slot_valid    (slot_valid),
    .slot_sat      (slot_sat),
    .request       (request),
    .request_lane  (request_lane),
    .request_sat   (request_sat),
    .request_slot  (request_slot),
    .request_epoch (request_epoch),
    .request_start (request_start),
    .code_credit   (code_credit),
    .code_valid    (code_valid),
    .code_chips    (code_chips)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  result_writer u_result_writer (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .scan_en       (scan_en),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .pk_valid      (pk_valid),
    .pk_tag        (pk_tag),
    .pk_phase      (pk_phase),
    .pk_peak       (pk_peak),
    .pk_second     (pk_second),
    .pk_credit     (pk_credit),
    .result_taken  (result_taken),
    .lane_busy     (lane_busy),
    .status_valid  (status_valid),
    .status_reason (status_reason),
    .status_type   (status_type),
    .status_ready  (status_ready),
    .absent_valid  (absent_valid),
    .absent_tag    (absent_tag),
    .absent_ready  (absent_ready)
  );

endmodule
