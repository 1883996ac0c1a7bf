// ---------------------------------------------------------------------------
// auction_model.sv: transaction-level reference model of the scheduler
// ---------------------------------------------------------------------------

package auction_model_pkg;

  // ---------------------------------------------------------------------------
  // Message codes
  // ---------------------------------------------------------------------------

  localparam bit [1:0] EVENT_QUOTE    = 2'd1;
  localparam bit [1:0] EVENT_RESPONSE = 2'd2;

  localparam bit [1:0] CLOSE_QUOTE    = 2'd0;
  localparam bit [1:0] CLOSE_FILLED   = 2'd1;
  localparam bit [1:0] CLOSE_EXPIRED  = 2'd2;
  localparam bit [1:0] CLOSE_SWEPT    = 2'd3;

  localparam bit [1:0] RESULT_ADMITTED = 2'd0;
  localparam bit [1:0] RESULT_REFUSED  = 2'd1;
  localparam bit [1:0] RESULT_CLOSED   = 2'd2;

  localparam bit [2:0] REFUSE_FIELD       = 3'd0;
  localparam bit [2:0] REFUSE_SERIES_FULL = 3'd1;
  localparam bit [2:0] REFUSE_SET_FULL    = 3'd2;
  localparam bit [2:0] REFUSE_NO_ROW      = 3'd3;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  localparam bit [9:0] REG_ID          = 10'h000;
  localparam bit [9:0] REG_CONTROL     = 10'h004;
  localparam bit [9:0] REG_STATUS      = 10'h008;
  localparam bit [9:0] REG_RETIRE      = 10'h00C;
  localparam bit [9:0] REG_OPEN        = 10'h010;
  localparam bit [9:0] REG_WALKER      = 10'h014;
  localparam bit [9:0] REG_COUNTER0    = 10'h020;

  localparam int CNT_EVENTS_ACCEPTED = 0;
  localparam int CNT_EVENTS_REFUSED  = 1;
  localparam int CNT_STARTS_ADMITTED = 2;
  localparam int CNT_STARTS_REFUSED  = 3;
  localparam int CNT_CLOSES_EARLY    = 4;
  localparam int CNT_CLOSES_EXPIRED  = 5;
  localparam int CNT_CLOSES_SWEPT    = 6;
  localparam int CNT_FENCES_IGNORED  = 7;
  localparam int CNT_FENCE_TIMEOUTS  = 8;
  localparam int CNT_RETIRES_IGNORED = 9;
  localparam int COUNTERS            = 10;

  localparam bit [31:0] ID_VALUE      = 32'h4155_0001;
  localparam bit [15:0] CONTROL_RESET = 16'h0400;

  // ---------------------------------------------------------------------------
  // Row states and margins
  // ---------------------------------------------------------------------------

  localparam int ROW_FREE     = 0;
  localparam int ROW_BUSY     = 1;
  localparam int ROW_RELEASED = 2;

  // A row is free again once its close is acknowledged and its wheel unlink
  // is done. The unlink is internal and can wait behind others for a time
  // that the interface specification does not bound, so a released row
  // counts as maybe free until a start takes it. Directed scenarios wait
  // this many cycles before they rely on a freed row.
  localparam int ROW_MARGIN = 160;

  // The fence timeout fires when the cycle count reaches CONTROL; closes
  // acknowledged within this many cycles of it may or may not time out.
  localparam int TIMEOUT_MARGIN = 4;

  // A start takes its bank from the view of its series when it is issued,
  // which may still list members that an event accepted shortly before has
  // closed; such banks may count as used.
  localparam int STALE_VIEW_CYCLES = 16;

  localparam int LATENCY_CYCLES = 6;
  localparam int EXPIRY_DELAY   = 4;

  // close queue entries, the parameter's default (interface specification,
  // section 8)
  localparam int CLOSE_QUEUE_ENTRIES = 48;

  // wheel engine's unlink queue, one closed auction an entry
  localparam int UNLINK_QUEUE_ENTRIES = 64;

  // The close sequencer loads no close while this many loaded closes await
  // their wheel unlink, so an event's first close can be held.
  localparam int UNLINK_AHEAD = UNLINK_QUEUE_ENTRIES - CLOSE_QUEUE_ENTRIES;

  // The unlinks are internal, so an event counts for the latency check only
  // when no close was sent in the UNLINK_QUIET_CYCLES before it, or fewer
  // than UNLINK_AHEAD in the UNLINK_DRAIN_CYCLES before it. After its last
  // load the lag is at most UNLINK_AHEAD, and with nothing due the engine
  // completes a queued unlink within 32 cycles. A close loaded over 1,024
  // cycles ago has had its unlink done, because the queue holds at most 64
  // unlinks of at most 15 cycles each with nothing due.
  localparam int UNLINK_QUIET_CYCLES = 32;
  localparam int UNLINK_DRAIN_CYCLES = 1024;

  // The earliest edge, counted from its timebase sample, at which an expiry
  // can act. An event taken before it always acts first.
  localparam int EXPIRY_ISSUE   = EXPIRY_DELAY;

  // An expiry is issued at edge 5 after its timebase sample at the earliest,
  // and its close transfers after the issue, so no expiry close leaves within
  // this many edges of the sample that reached its tick.
  localparam int EXPIRY_CLOSE_MIN = 6;

  // ---------------------------------------------------------------------------
  // Message builders
  // ---------------------------------------------------------------------------

  function automatic bit [7:0] series_set(bit [27:0] series);
    return series[7:0] ^ series[15:8] ^ series[23:16] ^ {4'b0, series[27:24]};
  endfunction

  function automatic bit [27:0] series_in_set(bit [7:0] set, bit [19:0] tag);
    bit [7:0] low;
    low = set ^ tag[7:0] ^ tag[15:8] ^ {4'b0, tag[19:16]};
    return {tag, low};
  endfunction

  function automatic bit [127:0] make_quote(bit [27:0] series, bit [23:0] bid, bit [23:0] ask);
    bit [127:0] data;
    data = '0;
    data[1:0] = EVENT_QUOTE;
    data[29:2] = series;
    data[53:30] = bid;
    data[77:54] = ask;
    return data;
  endfunction

  function automatic bit [127:0] make_response(bit [27:0] series, bit side, bit [23:0] price, bit [19:0] size);
    bit [127:0] data;
    data = '0;
    data[1:0] = EVENT_RESPONSE;
    data[29:2] = series;
    data[53:30] = price;
    data[97:78] = size;
    data[98] = side;
    return data;
  endfunction

  function automatic bit [95:0] make_start(bit [27:0] series, bit side, bit [23:0] limit, bit [19:0] size,
                                            bit [7:0] window);
    bit [95:0] data;
    data = '0;
    data[27:0] = series;
    data[28] = side;
    data[52:29] = limit;
    data[72:53] = size;
    data[80:73] = window;
    return data;
  endfunction

  function automatic bit event_refused(bit [127:0] data);
    bit [1:0] kind;
    kind = data[1:0];
    if (kind == 2'd0 || kind == 2'd3)
      return 1;
    if (data[127:99] != 0)
      return 1;
    if (kind == EVENT_QUOTE && data[98:78] != 0)
      return 1;
    if (kind == EVENT_RESPONSE && data[77:54] != 0)
      return 1;
    return 0;
  endfunction

  function automatic bit start_field_error(bit [95:0] data);
    return data[95:81] != 0 || data[72:53] == 0 || data[80:73] == 0;
  endfunction

  function automatic string reason_name(bit [1:0] reason);
    case (reason)
      CLOSE_QUOTE:   return "quote";
      CLOSE_FILLED:  return "filled";
      CLOSE_EXPIRED: return "expired";
      default:       return "swept";
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Auction, close and start records
  // ---------------------------------------------------------------------------

  class auction_info;
    int unsigned serial;
    bit [27:0]   series;
    bit [1:0]    bank;
    bit [7:0]    row;
    bit          side;
    bit [23:0]   limit;
    bit [19:0]   size;
    bit [19:0]   remaining;
    longint      tick_lo;
    longint      tick_hi;
    longint      due_edge;
    bit          expiry_scheduled;
    bit          open;
    longint      admit_edge;

    function string name();
      return $sformatf("auction %0d.%0d (series 0x%07h, serial %0d)", bank, row, series, serial);
    endfunction
  endclass

  class close_item;
    auction_info auction;
    bit [1:0]    reason;
    bit [1:0]    alt_reason;
    bit          has_alt;
    bit [19:0]   remaining;
    bit          from_event;
    longint      op_edge;
    bit          first;
    bit          idle;
    bit [7:0]    tag;
    longint      sent_edge;
    int          timeout_state;
    longint      timeout_edge;

    function string describe();
      return $sformatf("%s reason %s remaining %0d", auction.name(), reason_name(reason), remaining);
    endfunction
  endclass

  class start_item;
    bit [95:0] data;
    longint    edge_taken;
    longint    time_min;
    longint    time_max;
  endclass

  class series_info;
    bit [27:0]   series;
    auction_info members[$];
    close_item   expiry_closes[$];
    int          event_closes;
    int          pending_starts;
    int          offered;
    longint      last_op_edge;
    bit          race_hold;
    int          closed_bank[$];
    longint      closed_edge[$];

    function new(bit [27:0] number);
      series = number;
      race_hold = 0;
      event_closes = 0;
      pending_starts = 0;
      offered = 0;
      last_op_edge = -1000;
    endfunction

    function longint newest_tick();
      longint newest;
      newest = -1;
      foreach (members[i])
        if (members[i].tick_hi > newest)
          newest = members[i].tick_hi;
      return newest;
    endfunction

    function bit uses_bank(int bank);
      foreach (members[i])
        if (members[i].bank == bank)
          return 1;
      return 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  class auction_model;

    // failures
    int          failures;
    int          printed;
    longint      now;

    // auctions
    series_info  series_map[bit [27:0]];
    auction_info open_map[int unsigned];
    int          row_state[4][256];
    longint      row_release_lo[4][256];
    int unsigned next_serial;

    // closes and results
    close_item   event_queue[$];
    int          expiry_outstanding;
    close_item   in_flight;
    bit          in_flight_valid;
    close_item   acknowledged[$];
    start_item   starts[$];
    bit [7:0]    next_tag;
    longint      last_close_edge;
    longint      recent_close_edge[$];

    // scheduled expiries (auction, edge)
    auction_info expiry_pending[$];
    longint      expiry_pending_edge[$];

    // timebase, unwrapped from the 32-bit samples
    longint      walker;
    longint      last_sample;
    bit [31:0]   last_value;
    bit          have_sample;
    longint      walker_seen[64];

    // registers
    longint      count_lo[COUNTERS];
    longint      count_hi[COUNTERS];
    bit [15:0]   control;
    bit          timeout_must;
    bit          timeout_may;
    bit          time_backward;
    bit          time_backward_may;

    // link conditions given by the bench
    bit          results_flowing;
    bit          close_ready_ring[4096];

    // figures and statistics
    int          latency_max;
    int          latency_samples;
    int          stat_unlink_hold;
    int          stat_closes[4];
    int          stat_admitted;
    int          stat_refused[4];
    int          stat_events;
    int          stat_events_refused;
    int          stat_race_alt;
    longint      stat_expiry_lag_sum;
    longint      stat_expiry_lag_count;
    longint      stat_expiry_lag_max;
    bit          waiting_after_fence;
    longint      fence_edge;
    longint      stat_turn_sum;
    longint      stat_turn_count;
    longint      stat_turn_min;

    function new();
      failures = 0;
      printed = 0;
      now = 0;
      latency_max = 0;
      latency_samples = 0;
      stat_unlink_hold = 0;
      stat_admitted = 0;
      stat_events = 0;
      stat_events_refused = 0;
      stat_race_alt = 0;
      stat_expiry_lag_sum = 0;
      stat_expiry_lag_count = 0;
      stat_expiry_lag_max = 0;
      waiting_after_fence = 0;
      fence_edge = 0;
      stat_turn_sum = 0;
      stat_turn_count = 0;
      stat_turn_min = -1;
      foreach (stat_closes[i])
        stat_closes[i] = 0;
      foreach (stat_refused[i])
        stat_refused[i] = 0;
      foreach (close_ready_ring[i])
        close_ready_ring[i] = 0;
      results_flowing = 0;
      walker = 0;
      reset(0);
    endfunction

    function void fail(string what);
      failures++;
      if (printed < 40) begin
        printed++;
        $display("BENCH FAIL: at %0.2f ns, cycle %0d: %s", $realtime, now, what);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Core reset: everything is lost
    // -------------------------------------------------------------------------

    function void reset(longint timebase);
      series_map.delete();
      open_map.delete();
      foreach (row_state[b, r]) begin
        row_state[b][r] = ROW_FREE;
        row_release_lo[b][r] = 0;
      end
      event_queue.delete();
      expiry_outstanding = 0;
      in_flight = null;
      in_flight_valid = 0;
      acknowledged.delete();
      starts.delete();
      next_tag = 0;
      last_close_edge = -1000;
      recent_close_edge.delete();
      expiry_pending.delete();
      expiry_pending_edge.delete();
      walker = timebase;
      last_sample = timebase;
      last_value = timebase[31:0];
      have_sample = 1;
      foreach (walker_seen[i])
        walker_seen[i] = walker;
      foreach (count_lo[i]) begin
        count_lo[i] = 0;
        count_hi[i] = 0;
      end
      control = CONTROL_RESET;
      timeout_must = 0;
      timeout_may = 0;
      time_backward = 0;
      time_backward_may = 0;
    endfunction

    function void count(int index);
      count_lo[index]++;
      count_hi[index]++;
    endfunction

    function series_info get_series(bit [27:0] series);
      if (!series_map.exists(series))
        series_map[series] = new(series);
      return series_map[series];
    endfunction

    function int open_count();
      return open_map.num();
    endfunction

    function bit quiet();
      if (event_queue.size() != 0 || expiry_outstanding != 0 || in_flight_valid || acknowledged.size() != 0)
        return 0;
      if (starts.size() != 0)
        return 0;
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Timebase and walker
    // -------------------------------------------------------------------------

    // The timebase as a count that does not wrap: a sample is read as a step
    // from the previous one, forward when the 32-bit difference is positive
    // as a signed number, and back otherwise.
    function longint timeline(bit [31:0] value);
      bit signed [31:0] step;
      step = value - last_value;
      return last_sample + longint'(step);
    endfunction

    // Takes the timebase sampled at this edge. The walker moves only while
    // the timebase is ahead of it, so after a backward step it holds until
    // the timebase passes it again. The wrap from 0xFFFFFFFF to 0 is a step
    // of one tick for the walker, and a backward step for time_backward,
    // which compares the 32-bit samples.
    function void sample_timebase(bit [31:0] value);
      longint sampled;
      sampled = timeline(value);
      if (have_sample && value < last_value)
        time_backward = 1;
      last_sample = sampled;
      last_value = value;
      have_sample = 1;
      if (sampled > walker) begin
        walker = sampled;
        foreach (open_map[key]) begin
          auction_info a;
          a = open_map[key];
          if (a.due_edge < 0 && a.tick_lo <= walker)
            a.due_edge = now;
          if (!a.expiry_scheduled && a.tick_hi <= walker) begin
            a.expiry_scheduled = 1;
            expiry_pending.push_back(a);
            expiry_pending_edge.push_back(now + EXPIRY_ISSUE);
          end
        end
      end
      walker_seen[now % 64] = walker;
    endfunction

    // the walker's tick as of an edge of the last 64
    function longint walker_at(longint edge_seen);
      if (edge_seen > now || edge_seen + 64 <= now)
        return walker;
      return walker_seen[edge_seen % 64];
    endfunction

    // Expiries the model is sure of, in tick order, four cycles after the
    // timebase that makes them due was sampled.
    function void run_expiries();
      auction_info due[$];
      for (int i = expiry_pending.size() - 1; i >= 0; i--)
        if (expiry_pending_edge[i] <= now && !series_map[expiry_pending[i].series].race_hold) begin
          due.push_back(expiry_pending[i]);
          expiry_pending.delete(i);
          expiry_pending_edge.delete(i);
        end
      if (due.size() == 0)
        return;

      // equal ticks expire in start order
      due.sort() with (item.tick_hi * 64'h10_0000 + item.serial);
      foreach (due[i])
        if (due[i].open)
          expire(due[i]);
    endfunction

    function bit possibly_due_open();
      foreach (open_map[key])
        if (open_map[key].tick_lo <= walker)
          return 1;
      return 0;
    endfunction

    // An expiry closes its auction and every older open member.
    function void expire(auction_info a);
      series_info s;
      int index;
      s = series_map[a.series];
      index = -1;
      foreach (s.members[i])
        if (s.members[i] == a)
          index = i;
      if (index < 0)
        return;
      for (int i = 0; i <= index; i++) begin
        close_item c;
        bit        younger_due;
        younger_due = 0;
        for (int j = i + 1; j < s.members.size(); j++)
          if (s.members[j].tick_lo <= walker)
            younger_due = 1;
        c = new();
        c.auction = s.members[i];
        c.reason = (i == index) ? CLOSE_EXPIRED : CLOSE_SWEPT;

        // The order in which the walker takes members due in one slot is
        // not specified, so a member due with a younger one may be swept.
        c.has_alt = (i == index) ? younger_due : s.members[i].tick_lo <= walker;
        c.alt_reason = (i == index) ? CLOSE_SWEPT : CLOSE_EXPIRED;
        c.remaining = s.members[i].remaining;
        c.from_event = 0;
        c.op_edge = now;
        c.first = 0;
        c.idle = 0;
        s.expiry_closes.push_back(c);
        expiry_outstanding++;
        close_auction(s.members[i]);
        s.closed_bank.push_back(s.members[i].bank);
        s.closed_edge.push_back(now);
      end
      while (s.closed_edge.size() > 8) begin
        void'(s.closed_bank.pop_front());
        void'(s.closed_edge.pop_front());
      end
      for (int i = 0; i <= index; i++)
        void'(s.members.pop_front());
    endfunction

    function void close_auction(auction_info a);
      a.open = 0;
      if (open_map.exists(a.serial))
        open_map.delete(a.serial);
    endfunction

    // -------------------------------------------------------------------------
    // Book events
    // -------------------------------------------------------------------------

    function bit link_idle();
      if (event_queue.size() != 0 || expiry_outstanding != 0 || in_flight_valid)
        return 0;
      if (!results_flowing)
        return 0;
      if (expiry_pending.size() != 0)
        return 0;
      if (possibly_due_open())
        return 0;
      if (!unlink_hold_clear()) begin
        stat_unlink_hold++;
        return 0;
      end
      return 1;
    endfunction

    // no close load can be held for the unlink lag in this cycle
    function bit unlink_hold_clear();
      while (recent_close_edge.size() != 0 && recent_close_edge[0] < now - UNLINK_DRAIN_CYCLES)
        void'(recent_close_edge.pop_front());
      return now - last_close_edge > UNLINK_QUIET_CYCLES || recent_close_edge.size() < UNLINK_AHEAD;
    endfunction

    // Evaluates an accepted event and queues its closes. With race set, a
    // close of an auction that may also be expiring at this time can carry
    // either reason, because either operation may come first.
    function void book_event(bit [127:0] data, longint edge_taken, bit race);
      bit [1:0]    kind;
      bit [27:0]   number;
      series_info  s;
      bit          crossing[$];
      int          last_end;
      bit [1:0]    reasons[$];
      bit          ends[$];
      bit          idle;
      close_item   items[$];

      if (event_refused(data)) begin
        count(CNT_EVENTS_REFUSED);
        stat_events_refused++;
        return;
      end
      count(CNT_EVENTS_ACCEPTED);
      stat_events++;
      kind = data[1:0];
      number = data[29:2];
      if (!series_map.exists(number))
        return;
      s = series_map[number];
      if (s.members.size() == 0)
        return;

      // crossing members
      last_end = -1;
      foreach (s.members[i]) begin
        ends.push_back(0);
        reasons.push_back(CLOSE_SWEPT);
      end
      if (kind == EVENT_QUOTE) begin
        bit [23:0] bid;
        bit [23:0] ask;
        bid = data[53:30];
        ask = data[77:54];
        foreach (s.members[i]) begin
          auction_info m;
          bit crosses;
          m = s.members[i];
          if (m.side == 0)
            crosses = ask != 0 && ask <= m.limit;
          else
            crosses = bid != 0 && bid >= m.limit;
          if (crosses) begin
            ends[i] = 1;
            reasons[i] = CLOSE_QUOTE;
            last_end = i;
          end
        end
      end else begin
        bit        side;
        bit [23:0] price;
        bit [19:0] size;
        int        oldest;
        side = data[98];
        price = data[53:30];
        size = data[97:78];
        oldest = -1;
        foreach (s.members[i]) begin
          auction_info m;
          bit crosses;
          m = s.members[i];
          crosses = m.side != side && (m.side == 0 ? price <= m.limit : price >= m.limit);
          if (crosses && oldest < 0)
            oldest = i;
        end
        if (oldest >= 0) begin
          auction_info m;
          m = s.members[oldest];
          if (size >= m.remaining)
            m.remaining = 0;
          else
            m.remaining = m.remaining - size;
          if (m.remaining == 0) begin
            ends[oldest] = 1;
            reasons[oldest] = CLOSE_FILLED;
            last_end = oldest;
          end
        end
      end
      if (last_end < 0)
        return;

      // closes in start order: own ends, sweep of older members
      idle = link_idle();
      for (int i = 0; i <= last_end; i++) begin
        close_item c;
        c = new();
        c.auction = s.members[i];
        c.reason = reasons[i];
        c.remaining = s.members[i].remaining;
        c.has_alt = race && s.members[i].due_edge >= 0 && s.members[i].due_edge + EXPIRY_DELAY <= edge_taken;
        c.alt_reason = CLOSE_EXPIRED;
        c.from_event = 1;
        c.op_edge = edge_taken;
        c.first = (i == 0);
        c.idle = idle && !race;
        items.push_back(c);
      end
      foreach (items[i]) begin
        event_queue.push_back(items[i]);
        s.event_closes++;
        close_auction(items[i].auction);
        s.closed_bank.push_back(items[i].auction.bank);
        s.closed_edge.push_back(edge_taken);
      end
      while (s.closed_edge.size() > 8) begin
        void'(s.closed_bank.pop_front());
        void'(s.closed_edge.pop_front());
      end
      for (int i = 0; i <= last_end; i++)
        void'(s.members.pop_front());
    endfunction

    // -------------------------------------------------------------------------
    // Starts
    // -------------------------------------------------------------------------

    function void start_taken(bit [95:0] data, longint edge_taken, bit [31:0] timebase);
      start_item st;
      series_info s;
      st = new();
      st.data = data;
      st.edge_taken = edge_taken;
      st.time_min = timeline(timebase);
      st.time_max = st.time_min;
      starts.push_back(st);
      s = get_series(data[27:0]);
      s.pending_starts++;
    endfunction

    // The admission may take place at any edge until its result appears.
    function void track_starts(bit [31:0] timebase);
      longint value;
      value = timeline(timebase);
      foreach (starts[i]) begin
        if (value < starts[i].time_min)
          starts[i].time_min = value;
        if (value > starts[i].time_max)
          starts[i].time_max = value;
      end
    endfunction

    // Called with the links quiet and nothing due for UNLINK_DRAIN_CYCLES
    // since the last close, when every unlink is done and every released row
    // is free.
    function void settle_rows();
      foreach (row_state[b, r])
        if (row_state[b][r] == ROW_RELEASED)
          row_state[b][r] = ROW_FREE;
    endfunction

    function bit row_surely_free(int bank, int row);
      return row_state[bank][row] == ROW_FREE;
    endfunction

    function bit row_maybe_free(int bank, int row, longint edge_result);
      if (row_state[bank][row] == ROW_FREE)
        return 1;
      return row_state[bank][row] == ROW_RELEASED && row_release_lo[bank][row] <= edge_result - 2;
    endfunction

    function int sets_taken(bit [27:0] number);
      int taken;
      bit [7:0] set;
      set = series_set(number);
      taken = 0;
      foreach (series_map[key])
        if (key != number && series_map[key].members.size() != 0 && series_set(key) == set)
          taken++;
      return taken;
    endfunction

    function void start_result(bit [63:0] result, longint edge_result);
      start_item   st;
      series_info  s;
      bit [27:0]   number;
      bit [2:0]    expected_code;
      bit          refuse;
      bit          no_row_allowed;
      bit          permitted[4];
      bit          sure_bank[4];
      int          sure_row[4];
      string       text;

      if (starts.size() == 0) begin
        fail($sformatf("start result 0x%016h with no start outstanding", result));
        return;
      end
      st = starts.pop_front();
      number = st.data[27:0];
      s = get_series(number);
      s.pending_starts--;

      // fields common to every start result
      if (result[42:15] != number)
        fail($sformatf("start result series 0x%07h, expected 0x%07h", result[42:15], number));
      if (result[62:43] != st.data[72:53])
        fail($sformatf("start result size %0d, expected %0d (series 0x%07h)", result[62:43], st.data[72:53],
                       number));
      if (result[63] != st.data[28])
        fail($sformatf("start result side %0d, expected %0d (series 0x%07h)", result[63], st.data[28], number));
      if (edge_result < st.edge_taken + 3)
        fail($sformatf("start result at cycle %0d, start taken at %0d", edge_result, st.edge_taken));

      // refusal in order of the codes
      refuse = 1;
      no_row_allowed = 0;
      expected_code = 0;
      if (start_field_error(st.data))
        expected_code = REFUSE_FIELD;
      else if (s.members.size() >= 4)
        expected_code = REFUSE_SERIES_FULL;
      else if (s.members.size() == 0 && sets_taken(number) >= 2)
        expected_code = REFUSE_SET_FULL;
      else begin
        bit any_sure;
        bit any_maybe;
        any_sure = 0;
        any_maybe = 0;
        for (int b = 0; b < 4; b++) begin
          permitted[b] = !s.uses_bank(b);
          sure_bank[b] = 0;
          sure_row[b] = 256;
          if (permitted[b])
            for (int r = 0; r < 256; r++) begin
              if (!sure_bank[b] && row_surely_free(b, r)) begin
                sure_bank[b] = 1;
                sure_row[b] = r;
              end
              if (row_maybe_free(b, r, edge_result))
                any_maybe = 1;
            end
          if (sure_bank[b])
            any_sure = 1;
        end
        if (any_maybe)
          refuse = 0;
        else
          expected_code = REFUSE_NO_ROW;
        no_row_allowed = !any_sure;
      end

      if (result[1:0] == RESULT_REFUSED) begin
        stat_refused[result[4:2]]++;
        count(CNT_STARTS_REFUSED);
        if (result[14:5] != 0)
          fail($sformatf("refused start result carries auction %0d (series 0x%07h)", result[14:5], number));
        if (refuse && result[4:2] != expected_code)
          fail($sformatf("start on series 0x%07h refused with code %0d, expected code %0d", number, result[4:2],
                         expected_code));
        else if (!refuse && !(no_row_allowed && result[4:2] == REFUSE_NO_ROW))
          fail($sformatf("start on series 0x%07h refused with code %0d, expected admission", number, result[4:2]));
        return;
      end

      if (result[1:0] != RESULT_ADMITTED) begin
        fail($sformatf("start result of kind %0d (series 0x%07h)", result[1:0], number));
        return;
      end
      count(CNT_STARTS_ADMITTED);
      stat_admitted++;
      begin
        int bank;
        int row;
        bit ok;
        bank = result[14:13];
        row = result[12:5];
        ok = 1;
        text = "";
        if (refuse) begin
          ok = 0;
          text = $sformatf("expected refusal code %0d", expected_code);
        end else if (!permitted[bank]) begin
          ok = 0;
          text = "bank already used by the series";
        end else if (!row_maybe_free(bank, row, edge_result)) begin
          ok = 0;
          text = "row not free";
        end else begin
          for (int b = 0; b < bank; b++)
            if (permitted[b] && sure_bank[b] && !stale_bank(s, b, st.edge_taken)) begin
              ok = 0;
              text = $sformatf("bank %0d has free row %0d", b, sure_row[b]);
            end
          if (ok && sure_bank[bank] && sure_row[bank] < row) begin
            ok = 0;
            text = $sformatf("row %0d is free", sure_row[bank]);
          end
        end
        if (!ok)
          fail($sformatf("start on series 0x%07h admitted as auction %0d.%0d: %s", number, bank, row, text));
        if (s.members.size() < 4 && !s.uses_bank(bank) && row_state[bank][row] != ROW_BUSY)
          admit(st, s, bank, row, edge_result);
      end
    endfunction

    function bit stale_bank(series_info s, int bank, longint edge_start);
      foreach (s.closed_bank[i])
        if (s.closed_bank[i] == bank && s.closed_edge[i] + STALE_VIEW_CYCLES >= edge_start)
          return 1;
      return 0;
    endfunction

    function void admit(start_item st, series_info s, int bank, int row, longint edge_result);
      auction_info a;
      a = new();
      a.serial = next_serial++;
      a.series = s.series;
      a.bank = bank;
      a.row = row;
      a.side = st.data[28];
      a.limit = st.data[52:29];
      a.size = st.data[72:53];
      a.remaining = st.data[72:53];
      a.tick_lo = st.time_min + st.data[80:73];
      a.tick_hi = st.time_max + st.data[80:73];
      a.due_edge = -1;
      a.expiry_scheduled = 0;
      a.open = 1;
      a.admit_edge = edge_result;
      if (a.tick_lo <= walker)
        a.due_edge = edge_result;
      if (a.tick_hi <= walker) begin
        a.expiry_scheduled = 1;
        expiry_pending.push_back(a);
        expiry_pending_edge.push_back(edge_result + EXPIRY_ISSUE);
      end
      row_state[bank][row] = ROW_BUSY;
      s.members.push_back(a);
      open_map[a.serial] = a;
    endfunction

    // -------------------------------------------------------------------------
    // Closes, fences and results
    // -------------------------------------------------------------------------

    function bit item_matches(close_item c, bit [27:0] number, int bank, int row, bit [1:0] reason, bit side);
      if (c.auction.series != number || c.auction.bank != bank || c.auction.row != row || c.auction.side != side)
        return 0;
      return c.reason == reason || (c.has_alt && c.alt_reason == reason);
    endfunction

    function bit same_auction(close_item c, bit [27:0] number, int bank, int row);
      return c.auction.series == number && c.auction.bank == bank && c.auction.row == row;
    endfunction

    // The expiry that the walker may take first: the due open auction of the
    // series with the lowest tick.
    function auction_info lazy_expiry(series_info s, int bank, int row, longint edge_close);
      auction_info best;
      best = null;
      foreach (s.members[i]) begin
        auction_info m;
        m = s.members[i];
        if (m.due_edge >= 0 && m.due_edge + EXPIRY_DELAY <= edge_close)
          if (best == null || m.tick_lo < best.tick_lo)
            best = m;
      end
      return best;
    endfunction

    function void close_sent(bit [63:0] data, longint edge_close);
      bit [27:0]   number;
      int          bank;
      int          row;
      bit [1:0]    reason;
      bit          side;
      close_item   found;
      series_info  s;

      number = data[48:21];
      bank = data[17:16];
      row = data[15:8];
      reason = data[19:18];
      side = data[20];

      if (data[7:0] != next_tag)
        fail($sformatf("close tag %0d, expected %0d", data[7:0], next_tag));
      next_tag = data[7:0] + 8'd1;
      if (data[63:49] != 0)
        fail($sformatf("close bits [63:49] are 0x%04h", data[63:49]));
      if (in_flight_valid)
        fail($sformatf("close tag %0d sent while close tag %0d awaits its fence", data[7:0], in_flight.tag));
      last_close_edge = edge_close;
      recent_close_edge.push_back(edge_close);
      if (waiting_after_fence) begin
        stat_turn_sum += edge_close - fence_edge;
        stat_turn_count++;
        if (stat_turn_min < 0 || edge_close - fence_edge < stat_turn_min)
          stat_turn_min = edge_close - fence_edge;
      end
      waiting_after_fence = 0;

      found = null;
      s = series_map.exists(number) ? series_map[number] : null;

      // event closes leave in operation order
      if (event_queue.size() != 0 && item_matches(event_queue[0], number, bank, row, reason, side)) begin
        found = event_queue.pop_front();
        series_map[number].event_closes--;
      end else if (s != null && s.expiry_closes.size() != 0 &&
                   item_matches(s.expiry_closes[0], number, bank, row, reason, side)) begin
        if (s.event_closes != 0)
          fail($sformatf("expiry close of auction %0d.%0d passed an earlier event close of its series", bank, row));
        found = s.expiry_closes.pop_front();
        expiry_outstanding--;
        stat_expiry_lag_sum += edge_close - found.op_edge;
        stat_expiry_lag_count++;
        if (edge_close - found.op_edge > stat_expiry_lag_max)
          stat_expiry_lag_max = edge_close - found.op_edge;
      end else if (s != null && s.expiry_closes.size() == 0) begin
        auction_info due;
        due = lazy_expiry(s, bank, row, edge_close);
        if (due != null) begin
          if (s.event_closes != 0)
            fail($sformatf("expiry of auction %0d.%0d passed an earlier event close of its series", bank, row));
          expire(due);
          if (item_matches(s.expiry_closes[0], number, bank, row, reason, side)) begin
            found = s.expiry_closes.pop_front();
            expiry_outstanding--;
          end
        end
      end

      if (found == null) begin
        string expected;
        expected = "";
        if (event_queue.size() != 0)
          expected = {expected, " next event close: ", event_queue[0].describe(), ";"};
        if (s != null && s.expiry_closes.size() != 0)
          expected = {expected, " next expiry close of the series: ", s.expiry_closes[0].describe(), ";"};
        if (s != null)
          foreach (s.members[i])
            if (s.members[i].bank == bank && s.members[i].row == row)
              expected = {expected, $sformatf(" the auction is open, expiry tick %0d..%0d, walker %0d;",
                                              s.members[i].tick_lo, s.members[i].tick_hi, walker)};
        fail($sformatf("unexpected close tag %0d: auction %0d.%0d series 0x%07h reason %s side %0d;%s", data[7:0],
                       bank, row, number, reason_name(reason), side, expected == "" ? " nothing expected" : expected));
        found = drop_expected(number, bank, row);
        if (found == null) begin
          auction_info a;
          a = new();
          a.series = number;
          a.bank = bank;
          a.row = row;
          a.side = side;
          a.remaining = 0;
          found = new();
          found.auction = a;
          found.from_event = 0;
          found.first = 0;
          found.remaining = 0;
        end
      end else if (found.has_alt && reason == found.alt_reason && reason != found.reason) begin
        // the expiry of the race acted first, so the close is not the event's
        stat_race_alt++;
        found.from_event = 0;
      end

      if (reason == CLOSE_EXPIRED && found.auction.tick_lo > walker_at(edge_close - EXPIRY_CLOSE_MIN))
        fail($sformatf("close tag %0d expires %s before its tick 0x%08h (timebase 0x%08h at cycle %0d)",
                       data[7:0], found.auction.name(), 32'(found.auction.tick_lo),
                       32'(walker_at(edge_close - EXPIRY_CLOSE_MIN)), edge_close - EXPIRY_CLOSE_MIN));

      found.reason = reason;
      found.tag = data[7:0];
      found.sent_edge = edge_close;
      found.timeout_state = 0;
      found.timeout_edge = -1;
      in_flight = found;
      in_flight_valid = 1;
      stat_closes[reason]++;
      if (reason == CLOSE_QUOTE || reason == CLOSE_FILLED)
        count(CNT_CLOSES_EARLY);
      else if (reason == CLOSE_EXPIRED)
        count(CNT_CLOSES_EXPIRED);
      else
        count(CNT_CLOSES_SWEPT);

      // decision latency
      if (found.from_event && found.first) begin
        longint latency;
        latency = edge_close - found.op_edge;
        if (latency < LATENCY_CYCLES)
          fail($sformatf("first close of the event at cycle %0d left after %0d cycles", found.op_edge, latency));
        if (found.idle && close_ready_ring[(found.op_edge + LATENCY_CYCLES) % 4096]) begin
          if (latency != LATENCY_CYCLES)
            fail($sformatf("decision latency %0d cycles on an idle close link (event at cycle %0d), expected %0d",
                           latency, found.op_edge, LATENCY_CYCLES));
          latency_samples++;
          if (latency > latency_max)
            latency_max = latency;
        end
      end
    endfunction

    // After a mismatch, takes the close out of the expectations so that
    // later checks do not repeat the same failure.
    function close_item drop_expected(bit [27:0] number, int bank, int row);
      close_item c;
      foreach (event_queue[i])
        if (same_auction(event_queue[i], number, bank, row)) begin
          c = event_queue[i];
          event_queue.delete(i);
          series_map[number].event_closes--;
          return c;
        end
      if (series_map.exists(number)) begin
        series_info s;
        s = series_map[number];
        foreach (s.expiry_closes[i])
          if (same_auction(s.expiry_closes[i], number, bank, row)) begin
            c = s.expiry_closes[i];
            s.expiry_closes.delete(i);
            expiry_outstanding--;
            return c;
          end
        foreach (s.members[i])
          if (s.members[i].bank == bank && s.members[i].row == row) begin
            c = new();
            c.auction = s.members[i];
            c.remaining = s.members[i].remaining;
            c.from_event = 0;
            c.first = 0;
            close_auction(s.members[i]);
            s.members.delete(i);
            return c;
          end
      end
      return null;
    endfunction

    function void acknowledge(longint edge_lo, longint edge_hi);
      close_item c;
      waiting_after_fence = event_queue.size() != 0 || expiry_outstanding != 0;
      fence_edge = edge_hi;
      c = in_flight;
      in_flight = null;
      in_flight_valid = 0;
      acknowledged.push_back(c);
      if (row_state[c.auction.bank][c.auction.row] == ROW_BUSY && !c.auction.open) begin
        row_state[c.auction.bank][c.auction.row] = ROW_RELEASED;
        row_release_lo[c.auction.bank][c.auction.row] = edge_lo;
      end
    endfunction

    // A fence is compared with the close already in flight; a close that
    // transfers on the same edge is not yet in flight.
    function void fence(bit [7:0] tag, longint edge_fence);
      if (!in_flight_valid || tag != in_flight.tag) begin
        count(CNT_FENCES_IGNORED);
        return;
      end
      acknowledge(edge_fence, edge_fence);
    endfunction

    // Returns 1 when the retire acts, 0 when it is ignored.
    function bit retire(bit [7:0] tag, longint edge_lo, longint edge_hi);
      if (in_flight_valid && tag == in_flight.tag && in_flight.timeout_state == 1)
        fail("bench: retire issued within the margin of the fence timeout");
      if (in_flight_valid && tag == in_flight.tag && in_flight.timeout_state == 2) begin
        acknowledge(edge_lo, edge_hi);
        return 1;
      end
      count(CNT_RETIRES_IGNORED);
      return 0;
    endfunction

    function void update_timeout();
      longint waited;
      if (!in_flight_valid || control == 0)
        return;
      waited = now - in_flight.sent_edge;
      if (in_flight.timeout_state < 2 && waited >= longint'(control) + TIMEOUT_MARGIN) begin
        if (in_flight.timeout_state == 0) begin
          count_hi[CNT_FENCE_TIMEOUTS]++;
          in_flight.timeout_edge = now;
        end
        count_lo[CNT_FENCE_TIMEOUTS]++;
        in_flight.timeout_state = 2;
        timeout_must = 1;
        timeout_may = 1;
      end else if (in_flight.timeout_state == 0 && waited >= longint'(control) - TIMEOUT_MARGIN) begin
        count_hi[CNT_FENCE_TIMEOUTS]++;
        in_flight.timeout_state = 1;
        in_flight.timeout_edge = now;
        timeout_may = 1;
      end
    endfunction

    function void result(bit [63:0] data, longint edge_result);
      if (data[1:0] == RESULT_CLOSED) begin
        close_item c;
        if (acknowledged.size() == 0) begin
          fail($sformatf("close result 0x%016h before any fence of its close", data));
          return;
        end
        c = acknowledged.pop_front();
        if (data[4:2] != {1'b0, c.reason} || data[14:13] != c.auction.bank || data[12:5] != c.auction.row ||
            data[42:15] != c.auction.series || data[62:43] != c.remaining || data[63] != c.auction.side)
          fail($sformatf("close result 0x%016h (code %0d auction %0d.%0d series 0x%07h size %0d side %0d), expected %s",
                         data, data[4:2], data[14:13], data[12:5], data[42:15], data[62:43], data[63],
                         $sformatf("code %0d auction %0d.%0d series 0x%07h size %0d side %0d", c.reason,
                                   c.auction.bank, c.auction.row, c.auction.series, c.remaining, c.auction.side)));
      end else if (data[1:0] == 2'd3)
        fail($sformatf("result of kind 3: 0x%016h", data));
      else
        start_result(data, edge_result);
    endfunction

    // -------------------------------------------------------------------------
    // Register reads
    // -------------------------------------------------------------------------

    function bit counter_fits(int index, bit [31:0] value);
      longint lo;
      longint hi;
      lo = count_lo[index];
      hi = count_hi[index];
      for (longint v = lo; v <= hi; v++)
        if (value == v[31:0])
          return 1;
      return 0;
    endfunction

    // Compares a register read at a quiet point with the model. A read
    // issued at a known edge may see a timeout that fired after it as not yet
    // fired.
    function void check_register(bit [9:0] address, bit [31:0] value, bit clear_busy, longint issued = -1);
      bit recent;
      recent = issued >= 0 && in_flight_valid && in_flight.sent_edge + longint'(control) + TIMEOUT_MARGIN > issued;
      case (address)
        REG_ID:
          if (value != ID_VALUE)
            fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
        REG_CONTROL:
          if (value[15:0] != control)
            fail($sformatf("CONTROL reads 0x%08h, expected timeout 0x%04h", value, control));
        REG_STATUS: begin
          if (value[0] && !timeout_may)
            fail($sformatf("STATUS 0x%08h: fence_timeout set, expected clear", value));
          if (!value[0] && timeout_must && !recent)
            fail($sformatf("STATUS 0x%08h: fence_timeout clear, expected set", value));
          if (value[1] != time_backward && !(time_backward_may && value[1]))
            fail($sformatf("STATUS 0x%08h: time_backward %0d, expected %0d", value, value[1], time_backward));
          if (value[2] != clear_busy)
            fail($sformatf("STATUS 0x%08h: clear_busy %0d, expected %0d", value, value[2], clear_busy));
          if (value[3] != in_flight_valid)
            fail($sformatf("STATUS 0x%08h: fence_waiting %0d, expected %0d", value, value[3], in_flight_valid));
          if (value[4] && !(in_flight_valid && in_flight.timeout_state != 0))
            fail($sformatf("STATUS 0x%08h: timed_out set, expected clear", value));
          if (!value[4] && in_flight_valid && in_flight.timeout_state == 2 && !recent)
            fail($sformatf("STATUS 0x%08h: timed_out clear with the close of tag %0d in flight for %0d cycles",
                           value, in_flight.tag, now - in_flight.sent_edge));
          if (in_flight_valid && value[15:8] != in_flight.tag)
            fail($sformatf("STATUS 0x%08h: awaited tag %0d, expected %0d", value, value[15:8], in_flight.tag));
        end
        REG_RETIRE: ;
        REG_OPEN:
          if (value[10:0] != open_count())
            fail($sformatf("OPEN_AUCTIONS reads %0d, expected %0d", value[10:0], open_count()));
        REG_WALKER:
          if (value[15:0] != walker[15:0])
            fail($sformatf("WALKER_TICK reads 0x%04h, expected 0x%04h", value[15:0], walker[15:0]));
        default:
          if (address >= REG_COUNTER0 && address < REG_COUNTER0 + 4 * COUNTERS && address[1:0] == 0) begin
            int index;
            index = (address - REG_COUNTER0) / 4;
            if (!counter_fits(index, value))
              fail($sformatf("counter at 0x%03h reads %0d, expected %0d..%0d", address, value, count_lo[index],
                             count_hi[index]));
          end else if (value != 0)
            fail($sformatf("unmapped address 0x%03h reads 0x%08h", address, value));
      endcase
    endfunction

    // Applies a completed register write. A timeout of the close in flight
    // that fired while the write was crossing may land after the clear.
    function void register_write(bit [9:0] address, bit [31:0] value, longint issued = -1);
      if (address == REG_CONTROL)
        control = value[15:0];
      else if (address == REG_STATUS) begin
        if (value[0]) begin
          timeout_must = 0;
          timeout_may = issued >= 0 && in_flight_valid && in_flight.timeout_state != 0 &&
                        in_flight.timeout_edge + 2 * TIMEOUT_MARGIN >= issued;
        end
        if (value[1]) begin
          time_backward = 0;
          time_backward_may = 0;
        end
      end else if (address >= REG_COUNTER0 && address < REG_COUNTER0 + 4 * COUNTERS && address[1:0] == 0) begin
        count_lo[(address - REG_COUNTER0) / 4] = 0;
        count_hi[(address - REG_COUNTER0) / 4] = 0;
      end
    endfunction

  endclass

endpackage
