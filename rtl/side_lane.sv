// ---------------------------------------------------------------------------
// side_lane.sv: start and expiry issue, row allocation, free map
// ---------------------------------------------------------------------------

module side_lane (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic [1:0]      phase,
  input  logic            clear_busy,

  // oldest start from the start input
  input  logic            start_valid,
  input  logic            start_field_ok,
  input  logic [27:0]     start_series,
  input  logic [7:0]      start_set,
  input  logic [19:0]     start_tag,
  input  logic            start_side,
  input  logic [23:0]     start_limit,
  input  logic [19:0]     start_size,
  input  logic [7:0]      start_window,
  output logic            start_taken,

  // due auction from the wheel walker
  input  logic            expiry_valid,
  input  logic [9:0]      expiry_auction,
  input  logic [27:0]     expiry_series,
  input  logic [7:0]      expiry_set,
  input  logic [19:0]     expiry_tag,
  output logic            expiry_taken,

  // room and reservations
  input  logic            book_evt_ready,
  input  logic            room_start,
  output logic            reserve_start,
  input  logic            room_event,
  input  logic            room_both,
  output logic            reserve_expiry,
  input  logic            wheel_room,
  output logic            wheel_reserve,
  input  logic            index_room,

  // side read of the index (phase 0)
  output logic            side_read,
  output logic [7:0]      side_set,
  output logic [19:0]     side_tag,

  // lookup result (phase 1)
  input  logic [3:0]      look_bank_used,

  // operation in flight, issued in cycle 0
  output logic            side_stage1,
  output logic            side_stage2,
  output logic            side_stage3,
  output logic            side_is_start,
  output logic [27:0]     side_series,
  output logic [7:0]      side_op_set,
  output logic [19:0]     side_op_tag,
  output logic [9:0]      side_target,
  output logic            side_field_ok,
  output logic            side_start_side,
  output logic [23:0]     side_start_limit,
  output logic [19:0]     side_start_size,
  output logic [7:0]      side_start_window,

  // bank and row of a start (cycle 1, then held)
  output logic [3:0]      allocation_select,
  output logic [3:0][7:0] bank_lowest_row,
  output logic            allocated,
  output logic [1:0]      allocated_bank,
  output logic [7:0]      allocated_row,
  output logic [3:0]      bank_has_free,

  // outcome of a start, in the cycle after its computation
  input  logic            start_done,
  input  logic            start_reissue,
  input  logic            admit_valid,
  input  logic [9:0]      admit_auction,

  // row release
  input  logic            acknowledged_valid,
  input  logic [9:0]      acknowledged_auction,
  input  logic            unlink_done,
  input  logic [9:0]      unlink_auction
);

  logic              can_issue;
  logic              reissue_ready;
  logic              new_ready;
  logic              expiry_ready;
  logic              pick_start;
  logic              issue_start;
  logic              issue_new;
  logic              issue_expiry;
  logic              last_was_start;
  logic              start_busy;
  logic              reissue_pending;
  logic              op_start;
  logic [27:0]       held_series;
  logic [7:0]        held_set;
  logic [19:0]       held_tag;
  logic [3:0]        permitted;
  logic [1:0]        chosen_bank;
  logic              allocate;
  logic [3:0][7:0]   lowest_row;
  logic [3:0]        has_free;
  logic [3:0]        fresh_free;
  logic [3:0]        map_clk;
  logic [3:0]        map_enable;
  logic              held_release;
  logic [9:0]        held_auction;
  logic              map_write;
  logic              map_value;
  logic [9:0]        map_auction;
  logic [255:0]      map_row_select;
  logic [11:0]       acknowledged_count;
  logic [11:0]       unlinked_count;
  logic [11:0]       unlink_lead;
  logic [11:0]       acknowledge_lead;
  logic              release_acknowledged;
  logic              release_unlinked;
  logic              release_valid;
  logic [9:0]        release_auction;

  // ---------------------------------------------------------------------------
  // Issue, one side operation a round
  // ---------------------------------------------------------------------------

  assign can_issue     = (phase == 2'd0) && !clear_busy && index_room && wheel_room;
  assign reissue_ready = start_busy && reissue_pending;
  assign new_ready     = !start_busy && start_valid && room_start;
  assign expiry_ready  = expiry_valid && (book_evt_ready ? room_both : room_event);

  // a start issued again keeps its place ahead of expiries
  assign pick_start   = reissue_ready || (new_ready && (!expiry_ready || !last_was_start));
  assign issue_start  = can_issue && pick_start;
  assign issue_new    = issue_start && !reissue_ready;
  assign issue_expiry = can_issue && expiry_ready && !pick_start;

  assign start_taken    = issue_new;
  assign reserve_start  = issue_new;
  assign expiry_taken   = issue_expiry;
  assign reserve_expiry = issue_expiry;
  assign wheel_reserve  = issue_start;

  assign side_read = issue_start || issue_expiry;
  assign side_set  = issue_expiry ? expiry_set : (reissue_ready ? held_set : start_set);
  assign side_tag  = issue_expiry ? expiry_tag : (reissue_ready ? held_tag : start_tag);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_was_start  <= 1'b0;
      start_busy      <= 1'b0;
      reissue_pending <= 1'b0;
      side_stage1     <= 1'b0;
      side_stage2     <= 1'b0;
      side_stage3     <= 1'b0;
    end else begin
      if (issue_start || issue_expiry)
        last_was_start <= issue_start;
      if (issue_new)
        start_busy <= 1'b1;
      else if (start_done)
        start_busy <= 1'b0;
      if (start_reissue)
        reissue_pending <= 1'b1;
      else if (issue_start)
        reissue_pending <= 1'b0;
      side_stage1 <= issue_start || issue_expiry;
      side_stage2 <= side_stage1;
      side_stage3 <= side_stage2;
    end
  end

  // operation registers; a start stays here until admitted or refused
  always_ff @(posedge clk) begin
    if (issue_new) begin
      held_series       <= start_series;
      held_set          <= start_set;
      held_tag          <= start_tag;
      side_field_ok     <= start_field_ok;
      side_start_side   <= start_side;
      side_start_limit  <= start_limit;
      side_start_size   <= start_size;
      side_start_window <= start_window;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start || issue_expiry) begin
      op_start    <= issue_start;
      side_target <= expiry_auction;
      side_series <= issue_expiry ? expiry_series : (reissue_ready ? held_series : start_series);
      side_op_set <= side_set;
      side_op_tag <= side_tag;
    end
  end

  assign side_is_start = op_start;

  // ---------------------------------------------------------------------------
  // Bank and row of a start (cycle 1)
  // ---------------------------------------------------------------------------

  assign permitted = ~look_bank_used & has_free;

  always_comb begin
    chosen_bank = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (permitted[b])
        chosen_bank = 2'(b);
    end
  end

  // the terms write uses each bank's own lowest row, not the encoded choice
  assign allocate          = side_stage1 && op_start && side_field_ok;
  assign allocation_select = allocate ? (permitted & ~(permitted - 4'd1)) : 4'd0;
  assign bank_lowest_row   = lowest_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= 1'b0;
    end else if (side_stage1) begin
      allocated <= allocate && (permitted != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (side_stage1) begin
      allocated_bank <= chosen_bank;
      allocated_row  <= lowest_row[chosen_bank];
    end
  end

  // ---------------------------------------------------------------------------
  // Row release: close acknowledged and unlink done, both in close order
  // ---------------------------------------------------------------------------

  assign unlink_lead      = unlinked_count + 12'(unlink_done) - acknowledged_count;
  assign acknowledge_lead = acknowledged_count - unlinked_count;

  assign release_acknowledged = acknowledged_valid && !unlink_lead[11] && (unlink_lead != 12'd0);
  assign release_unlinked     = unlink_done && !acknowledge_lead[11] && (acknowledge_lead != 12'd0);
  assign release_valid        = release_acknowledged || release_unlinked;
  assign release_auction      = release_acknowledged ? acknowledged_auction : unlink_auction;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledged_count <= 12'd0;
      unlinked_count     <= 12'd0;
    end else begin
      acknowledged_count <= acknowledged_count + 12'(acknowledged_valid);
      unlinked_count     <= unlinked_count + 12'(unlink_done);
    end
  end

  // one release a cycle
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(release_acknowledged && release_unlinked));
  end

  // ---------------------------------------------------------------------------
  // Free-row map, one bit a row, one update a cycle
  // ---------------------------------------------------------------------------

  // releases come at most one a fence and admissions one a start, so a
  // release that meets an admission waits one cycle in a holding register
  always_ff @(posedge clk) begin
    if (reset) begin
      held_release <= 1'b0;
    end else begin
      if (admit_valid && release_valid)
        held_release <= 1'b1;
      else if (!admit_valid)
        held_release <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit_valid && release_valid)
      held_auction <= release_auction;
  end

  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(held_release && release_valid));
  end

  always_comb begin
    map_write   = 1'b1;
    map_value   = 1'b0;
    map_auction = admit_auction;
    if (admit_valid) begin
      map_value   = 1'b0;
    end else if (held_release) begin
      map_value   = 1'b1;
      map_auction = held_auction;
    end else if (release_valid) begin
      map_value   = 1'b1;
      map_auction = release_auction;
    end else begin
      map_write   = 1'b0;
    end
  end

  always_comb begin
    map_row_select = '0;
    map_row_select[map_auction[7:0]] = 1'b1;
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    logic [255:0] map_q;
    logic [15:0]  group_free;
    logic [3:0]   group;
    logic [15:0]  group_bits;
    logic [3:0]   row_in_group;

    assign map_enable[b] = map_write && (map_auction[9:8] == 2'(b));

    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_enable[b] || reset),
      .test_enable (scan_en),
      .gated_clk   (map_clk[b])
    );

    // only the bank being written gets a clock edge
    always_ff @(posedge map_clk[b]) begin
      for (int r = 0; r < 256; r++) begin
        if (reset)
          map_q[r] <= 1'b1;
        else if (map_row_select[r])
          map_q[r] <= map_value;
      end
    end


    // released rows are never free already, admitted rows always are
    always_ff @(posedge clk) begin
      if (!reset && map_enable[b])
        assert (map_q[map_auction[7:0]] != map_value);
    end

    // lowest free row, in two levels of sixteen
    always_comb begin
      for (int g = 0; g < 16; g++)
        group_free[g] = (map_q[16*g +: 16] != 16'd0);
      group = 4'd0;
      for (int g = 15; g >= 0; g--) begin
        if (group_free[g])
          group = 4'(g);
      end
      group_bits = map_q[16*group +: 16];
      row_in_group = 4'd0;
      for (int r = 15; r >= 0; r--) begin
        if (group_bits[r])
          row_in_group = 4'(r);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lowest_row[b] <= 8'd0;
        has_free[b]   <= 1'b1;
        fresh_free[b] <= 1'b0;
      end else begin
        lowest_row[b] <= {group, row_in_group};
        has_free[b]   <= (group_free != 16'd0);
        fresh_free[b] <= map_enable[b] && map_value;
      end
    end
  end

  // A row released at the last edge is in the map but not yet in has_free.
  // The start's computation counts it, so that a start whose row came free
  // after its allocation is issued again rather than refused.
  assign bank_has_free = has_free | fresh_free;

endmodule
