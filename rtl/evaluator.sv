// ---------------------------------------------------------------------------
// evaluator.sv: group stage, four lanes of auction terms
// ---------------------------------------------------------------------------

module evaluator (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [1:0]       phase,

  // event in the port register (cycle 1 when event_valid is high)
  input  logic             event_valid,
  input  logic             event_ok,
  input  logic             event_response,
  input  logic [27:0]      event_series,
  input  logic [7:0]       event_set,
  input  logic [19:0]      event_tag,
  input  logic [23:0]      event_price,
  input  logic [23:0]      event_ask,
  input  logic [19:0]      event_size,
  input  logic             event_side,

  // index lookup in the select cycle, and registered views
  input  logic [3:0]       look_bank_used,
  input  logic [3:0][7:0]  look_bank_row,
  input  logic             side_view_hit,
  input  logic             side_view_way,
  input  logic [1:0]       side_view_way_valid,
  input  logic [2:0]       side_view_count,
  input  logic [3:0][9:0]  side_view_list,
  input  logic             event_view_hit,
  input  logic             event_view_way,
  input  logic [1:0]       event_view_way_valid,
  input  logic [2:0]       event_view_count,
  input  logic [3:0][9:0]  event_view_list,

  // side operation
  input  logic             side_stage1,
  input  logic             side_stage2,
  input  logic             side_stage3,
  input  logic             side_is_start,
  input  logic [27:0]      side_series,
  input  logic [7:0]       side_op_set,
  input  logic [19:0]      side_op_tag,
  input  logic [9:0]       side_target,
  input  logic             side_field_ok,
  input  logic             side_start_side,
  input  logic [23:0]      side_start_limit,
  input  logic [19:0]      side_start_size,
  input  logic [7:0]       side_start_window,
  input  logic [3:0]       allocation_select,
  input  logic [3:0][7:0]  bank_lowest_row,
  input  logic             allocated,
  input  logic [1:0]       allocated_bank,
  input  logic [7:0]       allocated_row,
  input  logic [3:0]       bank_has_free,
  input  logic [15:0]      tbase_tick,

  // terms halves
  output logic [3:0]       terms_enable,
  output logic [3:0]       terms_write,
  output logic [3:0][7:0]  terms_address,
  output logic [3:0][63:0] terms_write_data,
  input  logic [3:0][63:0] terms_read_data,

  // index write, in the cycle after the computation
  output logic             write_valid,
  output logic [7:0]       write_set,
  output logic             write_way,
  output logic [63:0]      write_entry,

  // closes of one decision, oldest in lane 0
  output logic             load_valid,
  output logic [2:0]       load_count,
  output logic [3:0][60:0] load_entry,

  // start result and outcome
  output logic             start_result_valid,
  output logic [63:0]      start_result_data,
  output logic             start_admitted_pulse,
  output logic             start_refused_pulse,
  output logic             start_done,
  output logic             start_reissue,
  output logic             admit_valid,
  output logic [9:0]       admit_auction,

  // wheel work
  output logic             push_valid,
  output logic             push_append,
  output logic [2:0]       push_count,
  output logic [3:0][9:0]  push_auction,
  output logic [27:0]      push_series,
  output logic [15:0]      push_expiry,

  output logic [10:0]      open_auctions
);

  // event stages
  logic             event_stage2;
  logic             event_stage3;
  logic             event_stage4;
  logic             event_ok_q;
  logic             event_response_q;
  logic [27:0]      event_series_q;
  logic [7:0]       event_set_q;
  logic [19:0]      event_tag_q;
  logic [23:0]      event_price_q;
  logic [23:0]      event_ask_q;
  logic [19:0]      event_size_q;
  logic             event_side_q;

  // lane terms
  logic             lane_clk;
  logic             lane_load_event;
  logic             lane_load_side;
  logic [3:0][23:0] lane_limit;
  logic [3:0][19:0] lane_size;
  logic [3:0]       lane_side;
  logic [3:0][7:0]  event_view_row;
  logic [3:0][7:0]  side_view_row;
  logic [9:0]       event_member;
  logic [9:0]       side_member;
  logic [9:0]       final_member;
  logic             start_forward;
  logic [63:0]      start_word;

  // write-back
  logic             writeback_clk;
  logic             writeback_pending;
  logic [3:0]       writeback_write;
  logic [3:0][7:0]  writeback_row;
  logic [3:0][63:0] writeback_word;

  // computation
  logic             compute_side;
  logic             compute_event;
  logic             compute;
  logic [27:0]      op_series;
  logic [7:0]       op_set;
  logic [19:0]      op_tag;
  logic             view_hit;
  logic             view_way;
  logic [1:0]       view_way_valid;
  logic [2:0]       view_count;
  logic [3:0][9:0]  view_list;
  logic             same_series;
  logic [2:0]       final_count;
  logic [3:0][9:0]  final_list;
  logic             final_present;
  logic             final_way;
  logic [1:0]       final_way_valid;
  logic             free_way;
  logic             any_free_way;
  logic [3:0]       position_member;
  logic [3:0][1:0]  position_bank;
  logic [3:0]       lane_member;
  logic [3:0][1:0]  lane_rank;
  logic [3:0][7:0]  lane_row;
  logic [3:0]       quote_cross;
  logic [3:0]       response_cross;
  logic [3:0]       lane_fill;
  logic [3:0][19:0] lane_rest;
  logic             series_valid;
  logic             is_quote;
  logic             is_response;
  logic             is_expiry;
  logic             is_start;
  logic [3:0]       position_cross;
  logic [3:0]       position_taker;
  logic [3:0]       position_end;
  logic [2:0]       close_count;
  logic [1:0]       end_reason;
  logic [3:0]       lane_closed;
  logic [3:0]       lane_taker;
  logic [2:0]       kept_count;
  logic [3:0][9:0]  kept_list;
  logic [3:0][9:0]  admitted_list;
  logic [3:0]       permitted_final;
  logic             refuse_field;
  logic             refuse_series;
  logic             refuse_set;
  logic             admit;
  logic             reissue;
  logic [2:0]       refuse_code;

  // result register
  logic             result_clk;
  logic             result_fresh;
  logic             result_series_valid;
  logic             result_way_valid;
  logic             result_way;
  logic [27:0]      result_series;
  logic [7:0]       result_set;
  logic [19:0]      result_tag;
  logic [2:0]       result_count;
  logic [3:0][9:0]  result_list;
  logic             result_write;
  logic             result_load;
  logic [2:0]       result_close_count;
  logic [3:0][9:0]  result_close_auction;
  logic [3:0][1:0]  result_close_reason;
  logic [3:0]       result_close_side;
  logic [3:0][19:0] result_close_size;
  logic             result_start;
  logic             result_admit;
  logic             result_reissue;
  logic [2:0]       result_code;
  logic [9:0]       result_auction;
  logic             result_start_side;
  logic [19:0]      result_start_size;
  logic [15:0]      result_expiry;

  // ---------------------------------------------------------------------------
  // Event stages
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      event_stage2 <= 1'b0;
      event_stage3 <= 1'b0;
      event_stage4 <= 1'b0;
    end else begin
      event_stage2 <= event_valid;
      event_stage3 <= event_stage2;
      event_stage4 <= event_stage3;
    end
  end

  // the port register takes the next event at the end of cycle 3
  always_ff @(posedge clk) begin
    if (event_stage3) begin
      event_ok_q       <= event_ok;
      event_response_q <= event_response;
      event_series_q   <= event_series;
      event_set_q      <= event_set;
      event_tag_q      <= event_tag;
      event_price_q    <= event_price;
      event_ask_q      <= event_ask;
      event_size_q     <= event_size;
      event_side_q     <= event_side;
    end
  end

  // ---------------------------------------------------------------------------
  // Terms port by phase: write-back, side access, event read
  // ---------------------------------------------------------------------------

  assign start_word = {18'd0, 1'b1, side_start_side, side_start_size, side_start_limit};

  for (genvar b = 0; b < 4; b++) begin : gen_port
    always_comb begin
      terms_enable[b]     = 1'b0;
      terms_write[b]      = 1'b0;
      terms_address[b]    = look_bank_row[b];
      terms_write_data[b] = writeback_word[b];
      if (phase == 2'd0) begin
        terms_enable[b]  = writeback_pending && writeback_write[b];
        terms_write[b]   = 1'b1;
        terms_address[b] = writeback_row[b];
      end else if (phase == 2'd1) begin
        if (allocation_select[b]) begin
          terms_enable[b]     = 1'b1;
          terms_write[b]      = 1'b1;
          terms_address[b]    = bank_lowest_row[b];
          terms_write_data[b] = start_word;
        end else begin
          terms_enable[b] = side_stage1 && !side_is_start && look_bank_used[b];
        end
      end else begin
        terms_enable[b] = event_stage2 && event_ok && look_bank_used[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane terms, with the newest values of older operations
  // ---------------------------------------------------------------------------

  always_comb begin
    event_view_row = '0;
    side_view_row  = '0;
    for (int k = 0; k < 4; k++) begin
      event_member = event_view_list[k];
      side_member  = side_view_list[k];
      for (int b = 0; b < 4; b++) begin
        if ((3'(k) < event_view_count) && (event_member[9:8] == 2'(b)))
          event_view_row[b] = event_view_row[b] | event_member[7:0];
        if ((3'(k) < side_view_count) && (side_member[9:8] == 2'(b)))
          side_view_row[b] = side_view_row[b] | side_member[7:0];
      end
    end
  end

  // a start of the same series computing in cycle 3 is not yet in the view
  assign start_forward   = side_stage3 && side_is_start && allocated && (side_series == event_series);
  assign lane_load_event = (phase == 2'd0) && event_stage3 && event_ok;
  assign lane_load_side  = (phase == 2'd2) && side_stage2 && !side_is_start;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load_event || lane_load_side || reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  for (genvar b = 0; b < 4; b++) begin : gen_lane
    logic [63:0] word;
    logic [7:0]  row;

    assign row = lane_load_event ? event_view_row[b] : side_view_row[b];

    always_comb begin
      word = terms_read_data[b];
      if (lane_load_event && start_forward && (allocated_bank == 2'(b)))
        word = start_word;
      else if (writeback_pending && writeback_write[b] && (writeback_row[b] == row))
        word = writeback_word[b];
    end

    always_ff @(posedge lane_clk) begin
      lane_limit[b] <= word[23:0];
      lane_size[b]  <= word[43:24];
      lane_side[b]  <= word[44];
    end
  end

  // ---------------------------------------------------------------------------
  // Final group: the view, or the result of the operation just before
  // ---------------------------------------------------------------------------

  assign compute_side  = (phase == 2'd0) && side_stage3;
  assign compute_event = (phase == 2'd1) && event_stage4;
  assign compute       = compute_side || compute_event;

  always_comb begin
    if (phase == 2'd1) begin
      op_series      = event_series_q;
      op_set         = event_set_q;
      op_tag         = event_tag_q;
      view_hit       = event_view_hit;
      view_way       = event_view_way;
      view_way_valid = event_view_way_valid;
      view_count     = event_view_count;
      view_list      = event_view_list;
    end else begin
      op_series      = side_series;
      op_set         = side_op_set;
      op_tag         = side_op_tag;
      view_hit       = side_view_hit;
      view_way       = side_view_way;
      view_way_valid = side_view_way_valid;
      view_count     = side_view_count;
      view_list      = side_view_list;
    end
  end

  assign same_series   = result_series_valid && (result_series == op_series);
  assign final_count   = same_series ? result_count : view_count;
  assign final_list    = same_series ? result_list : view_list;
  assign final_present = same_series ? (result_count != 3'd0) : view_hit;
  assign final_way     = same_series ? result_way : view_way;

  // ways of the set after the operation just before, for a new series
  for (genvar w = 0; w < 2; w++) begin : gen_way
    assign final_way_valid[w] = (result_way_valid && (result_set == op_set) && (result_way == 1'(w)))
                              ? (result_count != 3'd0) : view_way_valid[w];
  end

  assign any_free_way = !final_way_valid[0] || !final_way_valid[1];
  assign free_way     = final_way_valid[0];

  // ---------------------------------------------------------------------------
  // Lanes and positions
  // ---------------------------------------------------------------------------

  always_comb begin
    lane_member = '0;
    lane_rank   = '0;
    lane_row    = '0;
    for (int k = 0; k < 4; k++) begin
      final_member       = final_list[k];
      position_bank[k]   = final_member[9:8];
      position_member[k] = (3'(k) < final_count);
      for (int b = 0; b < 4; b++) begin
        if (position_member[k] && (final_member[9:8] == 2'(b))) begin
          lane_member[b] = 1'b1;
          lane_rank[b]   = 2'(k);
          lane_row[b]    = final_member[7:0];
        end
      end
    end
  end

  // price checks in every lane
  for (genvar b = 0; b < 4; b++) begin : gen_check
    assign quote_cross[b]    = lane_side[b] ? ((event_price_q != 24'd0) && (event_price_q >= lane_limit[b]))
                                            : ((event_ask_q != 24'd0) && (event_ask_q <= lane_limit[b]));
    assign response_cross[b] = (lane_side[b] != event_side_q)
                            && (lane_side[b] ? (event_price_q >= lane_limit[b]) : (event_price_q <= lane_limit[b]));
    assign lane_fill[b]      = (event_size_q >= lane_size[b]);
    assign lane_rest[b]      = lane_size[b] - event_size_q;
  end

  // a refused event or start carries no group
  assign series_valid = (compute_event && event_ok_q) || is_expiry || (is_start && side_field_ok);

  assign is_quote    = compute_event && event_ok_q && !event_response_q;
  assign is_response = compute_event && event_ok_q && event_response_q;
  assign is_expiry   = compute_side && !side_is_start;
  assign is_start    = compute_side && side_is_start;

  // oldest crossing member takes a response; the last ending member sweeps
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      position_cross[k] = position_member[k]
                       && ((is_quote && quote_cross[position_bank[k]])
                        || (is_response && response_cross[position_bank[k]]));
    end
    position_taker[0] = is_response && position_cross[0];
    position_taker[1] = is_response && position_cross[1] && !position_cross[0];
    position_taker[2] = is_response && position_cross[2] && (position_cross[1:0] == 2'd0);
    position_taker[3] = is_response && position_cross[3] && (position_cross[2:0] == 3'd0);
    for (int k = 0; k < 4; k++) begin
      position_end[k] = (is_quote && position_cross[k])
                     || (position_taker[k] && lane_fill[position_bank[k]])
                     || (is_expiry && position_member[k] && (final_list[k] == side_target));
    end
    if (position_end[3])
      close_count = 3'd4;
    else if (position_end[2])
      close_count = 3'd3;
    else if (position_end[1])
      close_count = 3'd2;
    else if (position_end[0])
      close_count = 3'd1;
    else
      close_count = 3'd0;
  end

  assign end_reason = is_expiry ? 2'd2 : (is_response ? 2'd1 : 2'd0);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_closed[b] = lane_member[b] && ({1'b0, lane_rank[b]} < close_count);
      lane_taker[b]  = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (position_taker[k] && (position_bank[k] == 2'(b)))
          lane_taker[b] = 1'b1;
      end
    end
  end

  // members left after the closes
  assign kept_count = final_count - close_count;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      kept_list[i] = '0;
      for (int n = 0; n <= 4; n++) begin
        if ((close_count == 3'(n)) && (i + n < 4))
          kept_list[i] = final_list[i + n];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Start: admit, refuse, or issue again
  // ---------------------------------------------------------------------------

  assign permitted_final = ~lane_member & bank_has_free;
  assign refuse_field    = !side_field_ok;
  assign refuse_series   = (final_count == 3'd4);
  assign refuse_set      = !final_present && !any_free_way;
  assign admit           = is_start && allocated && !refuse_field && !refuse_series && !refuse_set;
  assign reissue         = is_start && !allocated && !refuse_field && !refuse_series && !refuse_set
                        && (permitted_final != 4'd0);

  always_comb begin
    if (refuse_field)
      refuse_code = 3'd0;
    else if (refuse_series)
      refuse_code = 3'd1;
    else if (refuse_set)
      refuse_code = 3'd2;
    else
      refuse_code = 3'd3;
  end

  always_comb begin
    admitted_list = final_list;
    for (int k = 0; k < 4; k++) begin
      if (final_count == 3'(k))
        admitted_list[k] = {allocated_bank, allocated_row};
    end
  end

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compute || reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      result_fresh <= 1'b0;
    else
      result_fresh <= compute;
  end

  always_ff @(posedge result_clk) begin
    if (reset) begin
      result_series_valid <= 1'b0;
      result_way_valid    <= 1'b0;
      result_write        <= 1'b0;
      result_load         <= 1'b0;
      result_start        <= 1'b0;
      result_admit        <= 1'b0;
      result_reissue      <= 1'b0;
      result_close_count  <= 3'd0;
      result_count        <= 3'd0;
    end else begin
      result_series_valid <= series_valid;
      result_way_valid    <= series_valid && (final_present || admit);
      result_way          <= (admit && !final_present) ? free_way : final_way;
      result_count        <= admit ? final_count + 3'd1 : kept_count;
      result_list         <= admit ? admitted_list : kept_list;
      result_write        <= admit || (close_count != 3'd0);
      result_load         <= compute_event || is_expiry;
      result_close_count  <= close_count;
      result_start        <= is_start && !reissue;
      result_admit        <= admit;
      result_reissue      <= reissue;
      result_code         <= admit ? 3'd0 : refuse_code;
    end
    result_series        <= op_series;
    result_set           <= op_set;
    result_tag           <= op_tag;
    result_close_auction <= final_list;
    for (int j = 0; j < 4; j++) begin
      result_close_reason[j] <= position_end[j] ? end_reason : 2'd3;
      result_close_side[j]   <= lane_side[position_bank[j]];
      result_close_size[j]   <= position_taker[j] ? 20'd0 : lane_size[position_bank[j]];
    end
    result_auction    <= {allocated_bank, allocated_row};
    result_start_side <= side_start_side;
    result_start_size <= side_start_size;
    result_expiry     <= tbase_tick + {8'd0, side_start_window};
  end

  // index write
  assign write_valid = result_fresh && result_write;
  assign write_set   = result_set;
  assign write_way   = result_way;

  always_comb begin
    write_entry       = '0;
    write_entry[0]    = (result_count != 3'd0);
    write_entry[20:1] = result_tag;
    write_entry[23:21] = result_count;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < result_count)
        write_entry[24 + 10*k +: 10] = result_list[k];
    end
  end

  // closes
  assign load_valid = result_fresh && result_load;
  assign load_count = result_close_count;

  for (genvar j = 0; j < 4; j++) begin : gen_close
    assign load_entry[j] = {result_close_size[j], result_series, result_close_side[j],
                            result_close_reason[j], result_close_auction[j]};
  end

  // start result
  assign start_result_valid   = result_fresh && result_start;
  assign start_result_data    = {result_start_side, result_start_size, result_series,
                                 result_admit ? result_auction : 10'd0, result_code,
                                 result_admit ? 2'd0 : 2'd1};
  assign start_admitted_pulse = result_fresh && result_admit;
  assign start_refused_pulse  = result_fresh && result_start && !result_admit;
  assign start_done           = result_fresh && result_start;
  assign start_reissue        = result_fresh && result_reissue;
  assign admit_valid          = result_fresh && result_admit;
  assign admit_auction        = result_auction;

  // wheel work: an append, or the unlinks of the closes
  assign push_valid     = result_fresh && (result_admit || (result_close_count != 3'd0));
  assign push_append    = result_admit;
  assign push_count     = result_admit ? 3'd1 : result_close_count;
  assign push_auction   = result_admit ? {30'd0, result_auction} : result_close_auction;
  assign push_series    = result_series;
  assign push_expiry    = result_expiry;

  // ---------------------------------------------------------------------------
  // Terms write-back of an event (phase 0, two cycles after the computation)
  // ---------------------------------------------------------------------------

  clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (compute_event || reset),
    .test_enable (scan_en),
    .gated_clk   (writeback_clk)
  );

  always_ff @(posedge clk) begin
    if (reset)
      writeback_pending <= 1'b0;
    else if (compute_event)
      writeback_pending <= 1'b1;
    else if (phase == 2'd0)
      writeback_pending <= 1'b0;
  end

  always_ff @(posedge writeback_clk) begin
    for (int b = 0; b < 4; b++) begin
      writeback_write[b] <= event_ok_q && lane_member[b] && (lane_closed[b] || lane_taker[b]);
      writeback_row[b]   <= lane_row[b];
      writeback_word[b]  <= {18'd0, !lane_closed[b], lane_side[b],
                             lane_taker[b] ? (lane_fill[b] ? 20'd0 : lane_rest[b]) : lane_size[b],
                             lane_limit[b]};
    end
  end

  // ---------------------------------------------------------------------------
  // Open auctions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset)
      open_auctions <= 11'd0;
    else if (result_fresh)
      open_auctions <= open_auctions + 11'(result_admit) - 11'(result_close_count);
  end

endmodule
