// =============================================================================
// lane_invariant.sv
// Peak list invariant of a lane, with its lemmas
// =============================================================================

module lane_invariant (
  input  logic             rst_n_sync,

  input  logic [2:0]       ctrl_state,
  input  logic             ctrl_block,
  input  logic             peak_clear,
  input  logic             engine_start,

  input  logic [2:0]       engine_state,
  input  logic [3:0]       bit_index,
  input  logic [8:0]       c,
  input  logic             pass_block,
  input  logic [17:0]      item_access,
  input  logic [17:0]      item_read,
  input  logic [17:0]      item_operand,
  input  logic [17:0]      item_product,
  input  logic [17:0]      item_sum,
  input  logic [17:0]      item_result,

  input  logic             square_valid,
  input  logic             square_block,
  input  logic             sum_valid,

  input  logic [5:0]       list_valid,
  input  logic [5:0][16:0] list_power,
  input  logic [5:0][10:0] list_phase,

  output logic             holds,
  output logic             broken_shape,
  output logic             broken_order,
  output logic             broken_handshake,
  output logic             broken_send,
  output logic             broken_items,
  output logic             broken_stages,
  output logic             broken_sums
);

  // States of lane_ctrl and fft_engine
  localparam logic [2:0] CTRL_LOAD      = 3'd1;
  localparam logic [2:0] CTRL_TRANSFORM = 3'd2;
  localparam logic [2:0] CTRL_FINISH    = 3'd3;
  localparam logic [2:0] CTRL_SEND      = 3'd4;
  localparam logic [2:0] CTRL_RELEASE   = 3'd5;
  localparam logic [2:0] ENGINE_IDLE    = 3'd0;
  localparam logic [2:0] ENGINE_INVERSE = 3'd4;

  // ---------------------------------------------------------------------------
  // Peak list
  // ---------------------------------------------------------------------------
  // A clear empties the list and each sum adds four entries, so the list only
  // ever holds none, four or all six. Valid entries stay in merge order.
  logic full;
  logic shape;
  logic ordered;

  assign full  = (list_valid == 6'b111111);
  assign shape = (list_valid == 6'b000000) || (list_valid == 6'b001111) || full;

  always_comb begin
    ordered = 1'b1;
    for (int j = 0; j < 5; j++) begin
      if (list_valid[j + 1] && !((list_power[j] > list_power[j + 1])
                                 || ((list_power[j] == list_power[j + 1])
                                     && (list_phase[j][10:9] <= list_phase[j + 1][10:9])))) begin
        ordered = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Controller and engine
  // ---------------------------------------------------------------------------
  logic transform;
  logic engine_idle;
  logic handshake;

  assign transform   = (ctrl_state == CTRL_TRANSFORM);
  assign engine_idle = (engine_state == ENGINE_IDLE);
  assign handshake   = (ctrl_state <= CTRL_RELEASE) && (engine_state <= ENGINE_INVERSE)
                    && (!peak_clear || ctrl_state == CTRL_LOAD)
                    && (!engine_start || (transform && engine_idle))
                    && (transform || engine_idle)
                    && (!transform || !engine_idle || engine_start)
                    && (!transform || engine_idle || pass_block == ctrl_block);

  // ---------------------------------------------------------------------------
  // Item pipeline
  // ---------------------------------------------------------------------------
  // An invalid item is all zero. Stage a = 10 of the inverse pass issues
  // phase c in cycle c, so the first c stages hold its items, and once the
  // engine is idle every valid item left is one of that stage.
  logic [5:0][17:0] items;
  logic [5:0]       zeroed;
  logic [5:0]       staged;
  logic [5:0]       final_left;
  logic             final_stage;

  assign items       = {item_result, item_sum, item_product, item_operand, item_read, item_access};
  assign final_stage = (engine_state == ENGINE_INVERSE) && (bit_index == 4'd10);

  function automatic logic final_item(input logic [17:0] item);
    return item[17] && item[14] && (item[12:9] == 4'd10);
  endfunction

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      zeroed[k]     = items[k][17] || (items[k] == 18'd0);
      staged[k]     = (c < 9'(k + 1)) || (final_item(items[k]) && items[k][13] == pass_block);
      final_left[k] = !items[k][17] || final_item(items[k]);
    end
  end

  // The power unit's control registers stop only behind the last valid item
  logic engine_busy;
  logic power_busy;
  logic power_settled;

  assign engine_busy   = !engine_idle || items[0][17] || items[1][17] || items[2][17] || items[3][17]
                      || items[4][17] || items[5][17];
  assign power_busy    = final_item(item_result) || square_valid || sum_valid;
  assign power_settled = engine_busy || power_busy || !square_block;

  // ---------------------------------------------------------------------------
  // Last stage of block 1
  // ---------------------------------------------------------------------------
  // The first item of stage a = 10 gives a valid sum after 8 cycles, and the
  // list is full from cycle 10 on.
  logic last_stage;
  logic drained;

  assign last_stage = transform && ctrl_block && final_stage;

  assign drained = ((c < 9'd7) || (square_valid && square_block))
                && ((c < 9'd8) || sum_valid)
                && ((c < 9'd9) || list_valid != 6'b000000)
                && ((c < 9'd10) || full);

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  // Reset is free to return in any cycle, so every lemma holds only while it
  // is released. In reset all registers it names load their reset values.
  logic send_full;

  assign send_full = !(ctrl_state == CTRL_SEND || ctrl_state == CTRL_FINISH) || full;

  assign broken_shape     = rst_n_sync && !shape;
  assign broken_order     = rst_n_sync && !ordered;
  assign broken_handshake = rst_n_sync && !handshake;
  assign broken_send      = rst_n_sync && !send_full;
  assign broken_items     = rst_n_sync && !((&zeroed) && (!engine_idle || (&final_left)) && power_settled);
  assign broken_stages    = rst_n_sync && final_stage && !(&staged);
  assign broken_sums      = rst_n_sync && last_stage && !drained;

  assign holds = !(broken_shape || broken_order || broken_handshake || broken_send || broken_items
                   || broken_stages || broken_sums);

endmodule

bind search_lane lane_invariant u_lane_invariant (
  .rst_n_sync   (rst_n_sync),
  .ctrl_state   (u_lane_ctrl.state),
  .ctrl_block   (u_lane_ctrl.block),
  .peak_clear   (u_lane_ctrl.peak_clear),
  .engine_start (u_lane_ctrl.engine_start),
  .engine_state (u_fft_engine.state),
  .bit_index    (u_fft_engine.bit_index),
  .c            (u_fft_engine.c),
  .pass_block   (u_fft_engine.pass_block),
  .item_access  (u_fft_engine.item_access),
  .item_read    (u_fft_engine.item_read),
  .item_operand (u_fft_engine.item_operand),
  .item_product (u_fft_engine.item_product),
  .item_sum     (u_fft_engine.item_sum),
  .item_result  (u_fft_engine.item_result),
  .square_valid (u_power_unit.square_valid),
  .square_block (u_power_unit.square_block),
  .sum_valid    (u_power_unit.sum_valid),
  .list_valid   (u_peak_tracker.list_valid),
  .list_power   (u_peak_tracker.list_power),
  .list_phase   (u_peak_tracker.list_phase),
  .holds            (),
  .broken_shape     (),
  .broken_order     (),
  .broken_handshake (),
  .broken_send      (),
  .broken_items     (),
  .broken_stages    (),
  .broken_sums      ()
);
