// ---------------------------------------------------------------------------
// wheel_engine.sv: timer wheel lists and walker
// ---------------------------------------------------------------------------

module wheel_engine #(
  parameter int APPEND_DEPTH = 4,
  parameter int UNLINK_DEPTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             clear_busy,
  input  logic [7:0]       clear_address,

  // timebase
  input  logic [31:0]      tbase_time,
  output logic [15:0]      tbase_tick,
  output logic [15:0]      walker_tick,
  output logic             time_backward_pulse,

  // wheel work from the group stage
  input  logic             start_finished,
  input  logic             push_valid,
  input  logic             push_append,
  input  logic [2:0]       push_count,
  input  logic [3:0][9:0]  push_auction,
  input  logic [27:0]      push_series,
  input  logic [15:0]      push_expiry,

  // queue room; a start reserves its append when it is issued
  input  logic             reserve_start,
  output logic             room_side,

  // due auction, offered to the side lane
  output logic             expiry_valid,
  output logic [9:0]       expiry_auction,
  output logic [27:0]      expiry_series,
  output logic [7:0]       expiry_set,
  output logic [19:0]      expiry_tag,
  input  logic             expiry_taken,

  // an auction is out of its list
  output logic             unlink_done,
  output logic [9:0]       unlink_auction,

  // slot memory
  output logic             wheel_enable,
  output logic             wheel_write,
  output logic [7:0]       wheel_address,
  output logic [31:0]      wheel_write_data,
  input  logic [31:0]      wheel_read_data,

  // link halves
  output logic [3:0]       link_enable,
  output logic [3:0]       link_write,
  output logic [3:0][7:0]  link_address,
  output logic [3:0][63:0] link_write_data,
  input  logic [3:0][63:0] link_read_data
);

  localparam int AW  = $clog2(APPEND_DEPTH);
  localparam int ACW = $clog2(APPEND_DEPTH + 1);
  localparam int UW  = $clog2(UNLINK_DEPTH);
  localparam int UCW = $clog2(UNLINK_DEPTH + 1);

  localparam logic [3:0] IDLE     = 4'd0;
  localparam logic [3:0] UNLINK_2 = 4'd1;
  localparam logic [3:0] UNLINK_3 = 4'd2;
  localparam logic [3:0] UNLINK_4 = 4'd3;
  localparam logic [3:0] UNLINK_5 = 4'd4;
  localparam logic [3:0] APPEND_2 = 4'd5;
  localparam logic [3:0] APPEND_3 = 4'd6;
  localparam logic [3:0] APPEND_4 = 4'd7;
  localparam logic [3:0] WALK_2   = 4'd8;

  // timebase
  logic [31:0]                     tbase_q;
  logic [31:0]                     tbase_previous;

  // append queue
  logic [APPEND_DEPTH-1:0][53:0]   append_entry;
  logic [APPEND_DEPTH-1:0]         append_clk;
  logic [AW-1:0]                   append_head;
  logic [AW-1:0]                   append_tail;
  logic [ACW-1:0]                  append_count;
  logic [ACW-1:0]                  append_used;
  logic [ACW-1:0]                  append_held;
  logic                            append_push;
  logic                            append_pop;
  logic [53:0]                     append_first;

  // unlink queue
  logic [UNLINK_DEPTH-1:0][9:0]    unlink_entry;
  logic [UNLINK_DEPTH-1:0]         unlink_clk;
  logic [UNLINK_DEPTH-1:0]         unlink_write;
  logic [3:0][9:0]                 unlink_lane;
  logic [UW-1:0]                   unlink_head;
  logic [UW-1:0]                   unlink_tail;
  logic [UCW-1:0]                  unlink_count;
  logic                            unlink_push;
  logic                            unlink_pop;
  logic [9:0]                      head_auction;
  logic                            take_append;
  logic                            work_waiting;

  // engine
  logic [3:0]                      state;
  logic [3:0]                      state_next;
  logic [9:0]                      op_auction;
  logic [27:0]                     op_series;
  logic [15:0]                     op_expiry;
  logic [7:0]                      op_slot;
  logic [9:0]                      op_prev;
  logic [9:0]                      op_next;
  logic [9:0]                      op_tail;
  logic                            op_same_bank;
  logic                            last_step;
  logic                            wheel_busy;
  logic [3:0]                      link_busy;
  logic                            start_queue;
  logic                            start_walk;
  logic                            start_follow;
  logic                            unlink_finish;

  // step values
  logic [63:0]                     own_word;
  logic [9:0]                      slot_head;
  logic [9:0]                      slot_tail;
  logic [10:0]                     slot_count;
  logic                            is_head;
  logic                            is_tail;
  logic [63:0]                     prev_word;
  logic [63:0]                     next_word;
  logic [63:0]                     tail_word;
  logic [63:0]                     append_word;

  // walker
  logic [31:0]                     tick;
  logic                            slot_pending;
  logic                            walker_ready;
  logic                            check_valid;
  logic [9:0]                      check_head;
  logic [63:0]                     check_word;
  logic                            check_abort;
  logic                            head_abort;
  logic                            slot_done;
  logic [1:0]                      candidate_valid;
  logic [1:0][9:0]                 candidate_auction;
  logic [1:0][27:0]                candidate_series;
  logic [1:0]                      candidate_cancel;
  logic [1:0]                      candidate_keep;
  logic                            walker_turn;
  logic                            walker_advance;
  logic                            due;
  logic                            more;
  logic                            follow_valid;
  logic [9:0]                      follow_next;
  logic [9:0]                      pass_tail;
  logic [10:0]                     pass_remaining;
  logic                            pass_stale;
  logic                            pass_hazard;
  logic [31:0]                     tick_lead;

  // ---------------------------------------------------------------------------
  // Timebase
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    tbase_q        <= tbase_time;
    tbase_previous <= tbase_q;
  end

  always_ff @(posedge clk) begin
    if (reset)
      time_backward_pulse <= 1'b0;
    else
      time_backward_pulse <= (tbase_q < tbase_previous);
  end

  assign tbase_tick  = tbase_q[15:0];
  assign walker_tick = tick[15:0];

  // ---------------------------------------------------------------------------
  // Append queue: one admitted auction an entry
  // ---------------------------------------------------------------------------

  assign append_push = push_valid && push_append;
  assign append_pop  = start_queue && take_append;

  for (genvar i = 0; i < APPEND_DEPTH; i++) begin : gen_append
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((append_push && (append_tail == AW'(i))) || reset),
      .test_enable (scan_en),
      .gated_clk   (append_clk[i])
    );

    logic [53:0] entry_q;

    always_ff @(posedge append_clk[i]) begin
      entry_q <= {push_auction[0], push_series, push_expiry};
    end

    assign append_entry[i] = entry_q;
  end

  assign append_first = append_entry[append_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      append_head  <= '0;
      append_tail  <= '0;
      append_count <= '0;
      append_used  <= '0;
    end else begin
      if (append_push)
        append_tail <= append_tail + 1'b1;
      if (append_pop)
        append_head <= append_head + 1'b1;
      append_count <= append_count + ACW'(append_push) - ACW'(append_pop);
      append_used  <= append_held - ACW'(append_pop);
    end
  end

  // a refused start, or one issued again, gives its entry back
  assign append_held = append_used + ACW'(reserve_start) - ACW'(start_finished && !append_push);

  // ---------------------------------------------------------------------------
  // Unlink queue: one closed auction an entry, in close order
  // ---------------------------------------------------------------------------

  // the closes of one decision land in consecutive entries, so entry i takes
  // lane i mod 4 of the decision turned by the tail
  assign unlink_push = push_valid && !push_append;
  assign unlink_pop  = start_queue && !take_append;

  for (genvar j = 0; j < 4; j++) begin : gen_lane
    assign unlink_lane[j] = push_auction[2'(j) - unlink_tail[1:0]];
  end

  for (genvar i = 0; i < UNLINK_DEPTH; i++) begin : gen_unlink
    assign unlink_write[i] = unlink_push && ((UW'(i) - unlink_tail) < UW'(push_count));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (unlink_write[i] || reset),
      .test_enable (scan_en),
      .gated_clk   (unlink_clk[i])
    );

    logic [9:0] entry_q;

    always_ff @(posedge unlink_clk[i]) begin
      entry_q <= unlink_lane[i % 4];
    end

    assign unlink_entry[i] = entry_q;
  end

  // appends go first, so an auction is always in its list before its unlink
  assign take_append  = (append_count != '0);
  assign work_waiting = take_append || (unlink_count != '0);
  assign head_auction = take_append ? append_first[53:44] : unlink_entry[unlink_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      unlink_head  <= '0;
      unlink_tail  <= '0;
      unlink_count <= '0;
    end else begin
      if (unlink_push)
        unlink_tail <= unlink_tail + UW'(push_count);
      if (unlink_pop)
        unlink_head <= unlink_head + 1'b1;
      unlink_count <= unlink_count + (unlink_push ? UCW'(push_count) : '0) - UCW'(unlink_pop);
    end
  end

  // The unlink queue needs no room check. Its closes hold close-queue entries
  // until they are loaded, and the close sequencer loads no close while
  // UNLINK_DEPTH - CLOSE_QUEUE_DEPTH loaded closes still wait for their unlink.
  assign room_side = (32'(append_used) + 1 <= APPEND_DEPTH);

  // every push had room
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(append_push && (append_count == ACW'(APPEND_DEPTH))));
      assert (32'(append_used) <= APPEND_DEPTH);
      assert (!(unlink_push && (32'(unlink_count) + 32'(push_count) > UNLINK_DEPTH)));
    end
  end

  // ---------------------------------------------------------------------------
  // Engine: one list operation at a time; the first access of the next one
  // may share the last cycle of the current one on a free memory
  // ---------------------------------------------------------------------------

  assign own_word   = link_read_data[op_auction[9:8]];
  assign slot_head  = wheel_read_data[9:0];
  assign slot_tail  = wheel_read_data[19:10];
  assign slot_count = wheel_read_data[30:20];
  assign is_head    = (slot_head == op_auction);
  assign is_tail    = (slot_tail == op_auction);
  assign prev_word  = link_read_data[op_prev[9:8]];
  assign next_word  = link_read_data[op_next[9:8]];
  assign tail_word  = link_read_data[op_tail[9:8]];

  always_comb begin
    wheel_enable     = 1'b0;
    wheel_write      = 1'b0;
    wheel_address    = op_slot;
    wheel_write_data = '0;
    link_enable      = '0;
    link_write       = '0;
    link_address     = '0;
    link_write_data  = '0;
    append_word      = {op_auction, slot_tail, op_expiry, op_series};
    state_next       = state;
    last_step        = 1'b0;
    unlink_finish    = 1'b0;
    head_abort       = 1'b0;
    slot_done        = 1'b0;

    case (state)
      UNLINK_2: begin
        // own word gives the slot and both neighbours
        wheel_enable  = 1'b1;
        wheel_address = own_word[35:28];
        link_enable[own_word[53:52]]  = 1'b1;
        link_address[own_word[53:52]] = own_word[51:44];
        if (own_word[63:62] != own_word[53:52]) begin
          link_enable[own_word[63:62]]  = 1'b1;
          link_address[own_word[63:62]] = own_word[61:54];
        end
        state_next = UNLINK_3;
      end

      UNLINK_3: begin
        wheel_enable     = 1'b1;
        wheel_write      = 1'b1;
        wheel_write_data = {1'b0, slot_count - 11'd1, is_tail ? op_prev : slot_tail, is_head ? op_next : slot_head};
        if (!is_head) begin
          link_enable[op_prev[9:8]]     = 1'b1;
          link_write[op_prev[9:8]]      = 1'b1;
          link_address[op_prev[9:8]]    = op_prev[7:0];
          link_write_data[op_prev[9:8]] = {op_next, prev_word[53:0]};
        end
        if (!is_tail && !op_same_bank) begin
          link_enable[op_next[9:8]]     = 1'b1;
          link_write[op_next[9:8]]      = 1'b1;
          link_address[op_next[9:8]]    = op_next[7:0];
          link_write_data[op_next[9:8]] = {next_word[63:54], op_prev, next_word[43:0]};
        end
        if (!is_tail && op_same_bank) begin
          state_next = UNLINK_4;
        end else begin
          last_step     = 1'b1;
          unlink_finish = 1'b1;
        end
      end

      UNLINK_4: begin
        link_enable[op_next[9:8]]  = 1'b1;
        link_address[op_next[9:8]] = op_next[7:0];
        state_next = UNLINK_5;
      end

      UNLINK_5: begin
        link_enable[op_next[9:8]]     = 1'b1;
        link_write[op_next[9:8]]      = 1'b1;
        link_address[op_next[9:8]]    = op_next[7:0];
        link_write_data[op_next[9:8]] = {next_word[63:54], op_prev, next_word[43:0]};
        last_step     = 1'b1;
        unlink_finish = 1'b1;
      end

      APPEND_2: begin
        wheel_enable = 1'b1;
        wheel_write  = 1'b1;
        if (slot_count == 11'd0) begin
          // first in the slot: links point to itself
          wheel_write_data = {1'b0, 11'd1, op_auction, op_auction};
          append_word      = {op_auction, op_auction, op_expiry, op_series};
          link_enable[op_auction[9:8]]     = 1'b1;
          link_write[op_auction[9:8]]      = 1'b1;
          link_address[op_auction[9:8]]    = op_auction[7:0];
          link_write_data[op_auction[9:8]] = append_word;
          state_next = IDLE;
        end else begin
          wheel_write_data = {1'b0, slot_count + 11'd1, op_auction, slot_head};
          link_enable[slot_tail[9:8]]  = 1'b1;
          link_address[slot_tail[9:8]] = slot_tail[7:0];
          if (slot_tail[9:8] != op_auction[9:8]) begin
            link_enable[op_auction[9:8]]     = 1'b1;
            link_write[op_auction[9:8]]      = 1'b1;
            link_address[op_auction[9:8]]    = op_auction[7:0];
            link_write_data[op_auction[9:8]] = append_word;
          end
          state_next = APPEND_3;
        end
      end

      APPEND_3: begin
        link_enable[op_tail[9:8]]     = 1'b1;
        link_write[op_tail[9:8]]      = 1'b1;
        link_address[op_tail[9:8]]    = op_tail[7:0];
        link_write_data[op_tail[9:8]] = {op_auction, tail_word[53:0]};
        if (op_tail[9:8] == op_auction[9:8])
          state_next = APPEND_4;
        else
          last_step = 1'b1;
      end

      APPEND_4: begin
        link_enable[op_auction[9:8]]     = 1'b1;
        link_write[op_auction[9:8]]      = 1'b1;
        link_address[op_auction[9:8]]    = op_auction[7:0];
        link_write_data[op_auction[9:8]] = {op_auction, op_tail, op_expiry, op_series};
        last_step = 1'b1;
      end

      WALK_2: begin
        // read the head of the slot unless a decision just closed it
        head_abort = push_valid && !push_append
                  && (((push_count > 3'd0) && (push_auction[0] == slot_head))
                   || ((push_count > 3'd1) && (push_auction[1] == slot_head))
                   || ((push_count > 3'd2) && (push_auction[2] == slot_head))
                   || ((push_count > 3'd3) && (push_auction[3] == slot_head)));
        if (slot_count != 11'd0) begin
          link_enable[slot_head[9:8]]  = 1'b1;
          link_address[slot_head[9:8]] = slot_head[7:0];
        end else begin
          slot_done = 1'b1;
        end
        last_step = 1'b1;
      end

      default: begin
        last_step = 1'b1;
      end
    endcase

    // Memories in use in a last step. The slot count arrives late from the
    // slot memory, so no last step depends on it and the walker's head read
    // counts as busy whatever the count.
    wheel_busy = 1'b0;
    link_busy  = '0;
    case (state)
      UNLINK_3: begin
        wheel_busy = 1'b1;
        if (!is_head)
          link_busy[op_prev[9:8]] = 1'b1;
        if (!is_tail)
          link_busy[op_next[9:8]] = 1'b1;
      end
      UNLINK_5: link_busy[op_next[9:8]] = 1'b1;
      APPEND_3: link_busy[op_tail[9:8]] = 1'b1;
      APPEND_4: link_busy[op_auction[9:8]] = 1'b1;
      WALK_2:   link_busy[slot_head[9:8]] = 1'b1;
      default:  link_busy = '0;
    endcase

    // next operation; the walker's next list member goes first
    start_queue  = 1'b0;
    start_walk   = 1'b0;
    start_follow = 1'b0;
    if (last_step && !clear_busy) begin
      if (follow_valid && !candidate_valid[1] && !check_valid && !link_busy[follow_next[9:8]]) begin
        start_follow = 1'b1;
      end else if (walker_ready && !wheel_busy && (!work_waiting || walker_turn)) begin
        start_walk = 1'b1;
      end else if (work_waiting) begin
        if (take_append ? !wheel_busy : !link_busy[head_auction[9:8]])
          start_queue = 1'b1;
      end
    end

    if (start_queue && take_append) begin
      wheel_enable  = 1'b1;
      wheel_write   = 1'b0;
      wheel_address = append_first[7:0];
      state_next    = APPEND_2;
    end else if (start_queue) begin
      link_enable[head_auction[9:8]]  = 1'b1;
      link_write[head_auction[9:8]]   = 1'b0;
      link_address[head_auction[9:8]] = head_auction[7:0];
      state_next = UNLINK_2;
    end else if (start_walk) begin
      wheel_enable  = 1'b1;
      wheel_write   = 1'b0;
      wheel_address = tick[7:0];
      state_next    = WALK_2;
    end else if (start_follow) begin
      link_enable[follow_next[9:8]]  = 1'b1;
      link_write[follow_next[9:8]]   = 1'b0;
      link_address[follow_next[9:8]] = follow_next[7:0];
      state_next = IDLE;
    end else if (last_step) begin
      state_next = IDLE;
    end

    // the slot memory is cleared after reset
    if (clear_busy) begin
      wheel_enable     = 1'b1;
      wheel_write      = 1'b1;
      wheel_address    = clear_address;
      wheel_write_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      state <= IDLE;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (start_queue) begin
      op_auction <= head_auction;
      op_series  <= append_first[43:16];
      op_expiry  <= append_first[15:0];
    end
    if (state == UNLINK_2) begin
      op_slot      <= own_word[35:28];
      op_prev      <= own_word[53:44];
      op_next      <= own_word[63:54];
      op_same_bank <= (own_word[63:62] == own_word[53:52]);
    end
    if (start_queue && take_append)
      op_slot <= append_first[7:0];
    if (state == APPEND_2)
      op_tail <= slot_tail;
  end

  always_ff @(posedge clk) begin
    if (reset)
      unlink_done <= 1'b0;
    else
      unlink_done <= unlink_finish;
  end

  always_ff @(posedge clk) begin
    if (unlink_finish)
      unlink_auction <= op_auction;
  end

  // ---------------------------------------------------------------------------
  // Walker: one slot a tick while the timebase is ahead. A pass reads the
  // slot and follows its list from the head while the members are due, one
  // expiry at a time; the lists are in start order, so their expiry ticks
  // never fall along a list.
  // ---------------------------------------------------------------------------

  // A list can still hold an auction whose unlink is queued. Its expiry then
  // finds it closed and does nothing, and the offer is withdrawn once the
  // unlink completes, so the row is never taken again under it. An auction
  // must be in its slot before the walker can reach its expiry tick, so no
  // slot is read while an append is queued.
  assign walker_ready = slot_pending && !candidate_valid[1] && !check_valid && !follow_valid
                     && (state != WALK_2) && (append_count == '0) && !(push_valid && push_append);

  // head reads of the walker and list operations take turns
  always_ff @(posedge clk) begin
    if (reset)
      walker_turn <= 1'b0;
    else if (start_walk || start_queue)
      walker_turn <= start_queue;
  end

  assign check_word  = link_read_data[check_head[9:8]];
  assign check_abort = push_valid && !push_append
                    && (((push_count > 3'd0) && (push_auction[0] == check_head))
                     || ((push_count > 3'd1) && (push_auction[1] == check_head))
                     || ((push_count > 3'd2) && (push_auction[2] == check_head))
                     || ((push_count > 3'd3) && (push_auction[3] == check_head)));

  // Due auctions wait in a two-entry queue, so that the walker can go on to
  // the next slot while one is offered. An entry is withdrawn when its auction
  // closes, or when its unlink completes, which it must before the row can be
  // taken again.
  for (genvar c = 0; c < 2; c++) begin : gen_candidate
    assign candidate_cancel[c] = (push_valid && !push_append
                               && (((push_count > 3'd0) && (push_auction[0] == candidate_auction[c]))
                                || ((push_count > 3'd1) && (push_auction[1] == candidate_auction[c]))
                                || ((push_count > 3'd2) && (push_auction[2] == candidate_auction[c]))
                                || ((push_count > 3'd3) && (push_auction[3] == candidate_auction[c]))))
                              || (unlink_done && (unlink_auction == candidate_auction[c]));
  end

  assign candidate_keep[0] = candidate_valid[0] && !candidate_cancel[0] && !expiry_taken;
  assign candidate_keep[1] = candidate_valid[1] && !candidate_cancel[1];

  always_ff @(posedge clk) begin
    if (reset || clear_busy) begin
      candidate_valid <= 2'b00;
    end else begin
      // the older entry moves to the front, a due auction goes behind it
      if (candidate_keep[0]) begin
        candidate_valid <= {candidate_keep[1] || due, 1'b1};
      end else if (candidate_keep[1]) begin
        candidate_valid <= {due, 1'b1};
      end else begin
        candidate_valid <= {1'b0, due};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!candidate_keep[0] && candidate_keep[1]) begin
      candidate_auction[0] <= candidate_auction[1];
      candidate_series[0]  <= candidate_series[1];
    end
    if (due && (candidate_keep[0] || candidate_keep[1])) begin
      candidate_auction[1] <= check_head;
      candidate_series[1]  <= check_word[27:0];
    end else if (due) begin
      candidate_auction[0] <= check_head;
      candidate_series[0]  <= check_word[27:0];
    end
  end

  // a due auction always finds a free entry
  always_ff @(posedge clk) begin
    if (!reset)
      assert (!(due && candidate_keep[0] && candidate_keep[1]));
  end

  // The timebase is ahead while its lead over the tick, read as a signed
  // number, is positive. The wrap of the timebase is then one more tick.
  assign tick_lead      = tbase_q - tick;
  assign walker_advance = !tick_lead[31] && (tick_lead != 32'd0);

  // A link that the pass read before an unlink can point to the released
  // row: the next member to follow, once unlinked, and the old tail, which
  // its predecessor still links to. The pass is then dropped and the slot
  // read again.
  assign due = check_valid && !check_abort && !pass_stale && (check_word[43:28] == tick[15:0]);

  assign pass_hazard = unlink_finish
                    && ((op_auction == pass_tail)
                     || (follow_valid && (op_auction == follow_next))
                     || (due && (op_auction == check_word[63:54])));

  always_ff @(posedge clk) begin
    if (reset || clear_busy)
      pass_stale <= 1'b0;
    else if (start_walk)
      pass_stale <= 1'b0;
    else if (pass_hazard)
      pass_stale <= 1'b1;
  end

  assign more           = (check_head != pass_tail) && (pass_remaining > 11'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      tick            <= 32'd0;
      slot_pending    <= 1'b0;
      check_valid     <= 1'b0;
      follow_valid    <= 1'b0;
    end else if (clear_busy) begin
      tick            <= tbase_q;
      slot_pending    <= 1'b0;
      check_valid     <= 1'b0;
      follow_valid    <= 1'b0;
    end else begin
      check_valid <= ((state == WALK_2) && (slot_count != 11'd0) && !head_abort) || start_follow;

      // a stale pass follows no further
      if (due) begin
        follow_valid <= more;
      end else if (check_valid) begin
        follow_valid <= 1'b0;
      end else if (follow_valid && pass_stale) begin
        follow_valid <= 1'b0;
      end
      if (start_follow)
        follow_valid <= 1'b0;

      // a pass ends at a member not due or at the end of the list; an aborted
      // or stale pass leaves the slot pending
      if (slot_done || (check_valid && !check_abort && !pass_stale && (!due || !more)) || !slot_pending) begin
        if (walker_advance) begin
          tick         <= tick + 32'd1;
          slot_pending <= 1'b1;
        end else begin
          slot_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK_2) begin
      check_head     <= slot_head;
      pass_tail      <= slot_tail;
      pass_remaining <= slot_count;
    end
    if (start_follow)
      check_head <= follow_next;
    if (due) begin
      follow_next    <= check_word[63:54];
      pass_remaining <= pass_remaining - 11'd1;
    end
  end

  assign expiry_valid   = candidate_valid[0] && !candidate_cancel[0];
  assign expiry_auction = candidate_auction[0];
  assign expiry_series  = candidate_series[0];
  assign expiry_set   = expiry_series[7:0] ^ expiry_series[15:8] ^ expiry_series[23:16] ^ {4'd0, expiry_series[27:24]};
  assign expiry_tag   = expiry_series[27:8];

endmodule
