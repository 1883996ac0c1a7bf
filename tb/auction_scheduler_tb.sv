// ---------------------------------------------------------------------------
// auction_scheduler_tb.sv: self-checking testbench of the auction scheduler
// ---------------------------------------------------------------------------

module auction_scheduler_tb;

  import auction_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real   period_ns;
  real   hclk_half_ns;
  real   hclk_offset_ns;
  logic  clk;
  logic  hclk;
  string test;

  initial begin
    period_ns = 1.25;
    hclk_half_ns = 1.25;
    hclk_offset_ns = 0.301;
    clk = 0;
    hclk = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
  end

  always begin
    #(period_ns / 2.0);
    clk = ~clk;
  end

  initial begin
    #(hclk_offset_ns);
    forever begin
      #(hclk_half_ns);
      hclk = ~hclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         rst_n;
  logic         book_evt_valid;
  logic         book_evt_ready;
  logic [127:0] book_evt_data;
  logic         book_cls_valid;
  logic         book_cls_ready;
  logic [63:0]  book_cls_data;
  logic         book_fence_valid;
  logic [7:0]   book_fence_tag;
  logic         gw_start_valid;
  logic         gw_start_ready;
  logic [95:0]  gw_start_data;
  logic         pub_res_valid;
  logic         pub_res_ready;
  logic [63:0]  pub_res_data;
  logic [31:0]  tbase_time;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [9:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  auction_scheduler dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .book_evt_valid   (book_evt_valid),
    .book_evt_ready   (book_evt_ready),
    .book_evt_data    (book_evt_data),
    .book_cls_valid   (book_cls_valid),
    .book_cls_ready   (book_cls_ready),
    .book_cls_data    (book_cls_data),
    .book_fence_valid (book_fence_valid),
    .book_fence_tag   (book_fence_tag),
    .gw_start_valid   (gw_start_valid),
    .gw_start_ready   (gw_start_ready),
    .gw_start_data    (gw_start_data),
    .pub_res_valid    (pub_res_valid),
    .pub_res_ready    (pub_res_ready),
    .pub_res_data     (pub_res_data),
    .tbase_time       (tbase_time),
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // single subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_MANUAL = 3;

  localparam int FENCE_AUTO   = 0;
  localparam int FENCE_HOLD   = 1;
  localparam int FENCE_MANUAL = 2;

  localparam int MIX_WORKLOAD = 0;
  localparam int MIX_NO_CLOSE = 1;
  localparam int MIX_HEAVY    = 2;

  // event flags: a race lets either the event or the expiry close the
  // auction, a hold only keeps the model from expiring it first
  localparam int EVENT_PLAIN = 0;
  localparam int EVENT_RACE  = 1;
  localparam int EVENT_HOLD  = 2;

  // minimum lengths of ahb_hresetn in rising edges of hclk: low, and high
  // before it falls again (interface specification, section 9.2)
  localparam int FABRIC_LOW_EDGES  = 4;
  localparam int FABRIC_HIGH_EDGES = 2;

  typedef struct {
    bit [127:0] data;
    longint     offer_edge;
    int         race;
    int         id;
  } event_request_t;

  typedef struct {
    bit [95:0] data;
    longint    offer_edge;
    int        id;
  } start_request_t;

  typedef struct {
    longint   due;
    bit [7:0] tag;
  } fence_t;

  auction_model   model;
  longint         cycle;

  // offered items
  bit             event_busy;
  bit [127:0]     event_data;
  int             event_race;
  int             event_id;
  longint         event_since;
  bit             start_busy;
  bit [95:0]      start_data;
  int             start_id;
  longint         start_since;
  event_request_t event_requests[$];
  start_request_t start_requests[$];
  int             next_request_id;
  longint         event_taken_edge[int];
  longint         start_taken_edge[int];

  // random traffic
  bit             random_events;
  bit             random_starts;
  int             event_mix;
  int             start_gap;
  longint         next_start_edge;
  int             window_min;
  int             window_max;
  int             refused_start_pct;
  int             full_start_pct;
  bit [27:0]      pool[$];

  // link behaviour
  int             close_ready_mode;
  int             close_ready_pct;
  int             result_ready_mode;
  int             result_ready_pct;
  int             fence_mode;
  int             fence_delay_min;
  int             fence_delay_max;
  fence_t         fences[$];
  bit [7:0]       held_fences[$];
  fence_t         injected_fences[$];
  longint         result_low_edge;
  int             drop_fences;

  // late duplicates: the fence of one close is sent again as later closes go
  longint         echo_source;
  int             echo_offsets[$];
  longint         echo_close[$];
  bit [7:0]       echo_tag[$];
  int             echoes_sent;

  // timebase
  bit             tbase_auto;
  int             tbase_period;
  int             tbase_step;
  longint         next_advance_edge;
  bit [31:0]      tbase_value;

  // core reset tracking
  bit             core_in_reset;
  longint         reset_fall_edge;
  longint         reset_rise_edge;
  bit             reset_applied;
  bit             checks_on;
  bit             watch_first;
  longint         first_start_ready;
  longint         first_event_ready;
  longint         phase_ref;
  bit             phase_known;
  int             resets_seen;

  // output stability
  bit             last_close_waiting;
  bit [63:0]      last_close_data;
  bit             last_result_waiting;
  bit [63:0]      last_result_data;

  // rate figures
  bit             measuring;
  longint         measure_first_event;
  longint         measure_last_event;
  longint         measure_events;
  longint         measure_first_start;
  longint         measure_last_start;
  longint         measure_starts;
  longint         measure_cycles;
  longint         measure_link_busy;
  longint         measure_closes;
  longint         measure_queue_max;
  longint         event_unexplained;

  // book link rounds checked against the close queue's credits
  bit             credit_watch;
  longint         credit_event_edge[$];
  int             credit_event_closes[$];
  longint         credit_close_edge[$];
  int             credit_skips;
  longint         credit_first_skip;
  int             credit_first_queued;
  int             credit_first_reserved;

  // per-run counters of the bench
  longint         events_taken;
  longint         starts_taken;
  longint         closes_taken;
  longint         results_taken;
  longint         event_ready_low_run;
  longint         event_starved;
  longint         start_starved;
  longint         event_stalled;
  longint         start_stalled;
  longint         start_ready_low_run;

  function automatic void bench_fail(string what);
    model.fail(what);
  endfunction

  // ---------------------------------------------------------------------------
  // Helpers on the model's view
  // ---------------------------------------------------------------------------

  function automatic longint tbase_planned();
    longint planned;
    planned = model.timeline(tbase_value);
    if (tbase_auto && cycle + 16 >= next_advance_edge)
      planned += tbase_step;
    return planned;
  endfunction

  // A series is left alone while an expiry of it may be decided or its
  // closes are still out, so that the order of its operations is known.
  function automatic bit series_frozen(series_info s);
    longint planned;
    planned = tbase_planned();
    if (s.expiry_closes.size() != 0 || s.race_hold)
      return 1;
    foreach (s.members[i])
      if (s.members[i].tick_lo <= planned)
        return 1;
    return 0;
  endfunction

  function automatic bit event_allowed(bit [27:0] number);
    series_info s;
    if (start_busy && start_data[27:0] == number)
      return 0;
    if (!model.series_map.exists(number))
      return 1;
    s = model.series_map[number];
    return s.pending_starts == 0 && !series_frozen(s);
  endfunction

  function automatic bit start_allowed(bit [27:0] number);
    series_info s;
    if (event_busy && event_data[29:2] == number)
      return 0;
    if (!model.series_map.exists(number))
      return 1;
    s = model.series_map[number];
    return s.pending_starts == 0 && s.offered == 0 && !series_frozen(s);
  endfunction

  function automatic void note_offer(bit [27:0] number);
    series_info s;
    s = model.get_series(number);
    s.offered++;
  endfunction

  function automatic void note_taken(bit [27:0] number);
    series_info s;
    s = model.get_series(number);
    if (s.offered > 0)
      s.offered--;
    s.last_op_edge = cycle;
  endfunction

  function automatic int urange(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Random book events
  // ---------------------------------------------------------------------------

  function automatic bit [127:0] quiet_quote(series_info s);
    longint min_sell;
    longint max_buy;
    longint bid;
    longint ask;
    min_sell = 24'hFFFFFF + 1;
    max_buy = 0;
    foreach (s.members[i])
      if (s.members[i].side)
        min_sell = s.members[i].limit < min_sell ? s.members[i].limit : min_sell;
      else
        max_buy = s.members[i].limit > max_buy ? s.members[i].limit : max_buy;
    bid = min_sell - 1 - urange(0, 30);
    if (bid < 0 || urange(0, 9) == 0)
      bid = 0;
    ask = max_buy + 1 + urange(0, 30);
    if (ask > 24'hFFFFFF || urange(0, 9) == 0)
      ask = 0;
    return make_quote(s.series, bid[23:0], ask[23:0]);
  endfunction

  // oldest member that a response of the given side and price crosses
  function automatic int response_taker(series_info s, bit side, bit [23:0] price);
    foreach (s.members[i]) begin
      auction_info m;
      m = s.members[i];
      if (m.side != side && (m.side == 0 ? price <= m.limit : price >= m.limit))
        return i;
    end
    return -1;
  endfunction

  function automatic bit [127:0] random_event(bit [27:0] number);
    series_info  s;
    auction_info m;
    int          pick;
    int          taker;
    bit          side;
    bit [23:0]   price;
    longint      size;
    bit [127:0]  data;

    s = model.get_series(number);
    pick = urange(0, 99);
    if (event_mix != MIX_NO_CLOSE && pick < 1) begin
      data = quiet_quote(s);
      case (urange(0, 3))
        0: data[1:0] = 2'd0;
        1: data[1:0] = 2'd3;
        2: data[127:99] = 29'd1 << urange(0, 28);
        default: data[98:78] = 21'd1 << urange(0, 20);
      endcase
      return data;
    end
    if (s.members.size() == 0)
      return quiet_quote(s);
    m = s.members[urange(0, s.members.size() - 1)];
    side = !m.side;
    price = m.limit;

    if (event_mix == MIX_NO_CLOSE) begin
      // responses that leave every auction open
      if (pick < 55)
        return quiet_quote(s);
      taker = response_taker(s, side, price);
      if (taker < 0 || s.members[taker].remaining < 2)
        return quiet_quote(s);
      size = urange(1, s.members[taker].remaining / 3 + 1);
      if (size >= s.members[taker].remaining)
        size = s.members[taker].remaining - 1;
      return make_response(number, side, price, size[19:0]);
    end

    if (event_mix == MIX_HEAVY && pick < 60)
      pick = 90;
    if (pick < 60)
      return quiet_quote(s);
    taker = response_taker(s, side, price);
    if (pick < 80 && taker >= 0) begin
      size = urange(1, s.members[taker].remaining);
      if (size >= s.members[taker].remaining && s.members[taker].remaining > 1)
        size = s.members[taker].remaining - 1;
      return make_response(number, side, price, size[19:0]);
    end
    if (pick < 90 && taker >= 0)
      return make_response(number, side, price, s.members[taker].remaining + urange(0, 3));

    // a quote that crosses the picked member
    data = quiet_quote(s);
    if (m.side == 0)
      data[77:54] = m.limit - urange(0, m.limit > 3 ? 3 : 0);
    else
      data[53:30] = m.limit + urange(0, 3);
    return data;
  endfunction

  function automatic bit pick_random_event(output bit [127:0] data);
    for (int attempt = 0; attempt < 12; attempt++) begin
      bit [27:0] number;
      number = pool[urange(0, pool.size() - 1)];
      if (event_allowed(number)) begin
        if (attempt < 6 && model.series_map.exists(number) && model.series_map[number].members.size() == 0 &&
            urange(0, 3) != 0)
          continue;
        data = random_event(number);
        return 1;
      end
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Random starts
  // ---------------------------------------------------------------------------

  function automatic bit pick_random_start(output bit [95:0] data);
    if (model.last_sample < model.walker)
      return 0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      bit [27:0]  number;
      series_info s;
      longint     floor;
      longint     window;
      number = pool[urange(0, pool.size() - 1)];
      if (!start_allowed(number))
        continue;
      s = model.get_series(number);
      if (s.members.size() >= 4 && urange(0, 99) >= full_start_pct)
        continue;

      // a younger auction of a series always expires after the older ones
      floor = tbase_planned();
      if (s.newest_tick() > floor)
        floor = s.newest_tick();
      window = urange(window_min, window_max);
      if (model.timeline(tbase_value) + window <= floor + 1)
        window = floor + 2 - model.timeline(tbase_value);
      if (window > 255)
        continue;
      data = make_start(number, urange(0, 1), 24'd1000 + urange(0, 200), urange(1, 999), window[7:0]);
      if (urange(0, 999) < refused_start_pct * 10)
        case (urange(0, 2))
          0: data[72:53] = 0;
          1: data[80:73] = 0;
          default: data[95:81] = 15'd1 << urange(0, 14);
        endcase
      return 1;
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock: monitors, scoreboard and drivers
  // ---------------------------------------------------------------------------

  function automatic void clear_after_reset();
    model.reset(tbase_time);
    event_busy = 0;
    start_busy = 0;
    fences.delete();
    held_fences.delete();
    injected_fences.delete();
    echo_close.delete();
    echo_tag.delete();
    last_close_waiting = 0;
    last_result_waiting = 0;
    phase_known = 0;
    drop_fences = 0;
  endfunction

  function automatic longint next_phase0(longint from);
    longint offset;
    if (!phase_known)
      return from;
    offset = (phase_ref - from) % 3;
    if (offset < 0)
      offset += 3;
    return from + offset;
  endfunction

  always @(posedge clk) begin : core_side
    bit         s_rst;
    bit         acting;
    bit         event_xfer;
    bit         start_xfer;
    bit         close_xfer;
    bit         result_xfer;
    bit         fence_discarded;

    cycle++;
    model.now = cycle;
    s_rst = rst_n;

    // core reset as the bench sees it
    if (!s_rst) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        reset_fall_edge = cycle;
        if (trace)
          $display("core %0.2f ns: rst_n low, cycle %0d", $realtime, cycle);
        reset_applied = 0;
      end
    end else if (core_in_reset) begin
      core_in_reset = 0;
      reset_rise_edge = cycle;
      if (trace)
        $display("core %0.2f ns: rst_n released, cycle %0d", $realtime, cycle);
      watch_first = 1;
      first_start_ready = -1;
      first_event_ready = -1;
    end
    acting = core_in_reset && cycle >= reset_fall_edge + 4;
    if (acting)
      checks_on = 1;

    // readies and valids while the core is in reset or clearing
    if (checks_on && (acting || (watch_first && !core_in_reset))) begin
      if (book_cls_valid && acting)
        bench_fail("book_cls_valid high during the core reset");
      if (pub_res_valid && acting)
        bench_fail("pub_res_valid high during the core reset");
      if (book_evt_ready && (acting || cycle < reset_rise_edge + 260))
        bench_fail($sformatf("book_evt_ready high during the core reset or clear (%0d cycles after release)",
                             cycle - reset_rise_edge));
      if (gw_start_ready && (acting || cycle < reset_rise_edge + 258))
        bench_fail($sformatf("gw_start_ready high during the core reset or clear (%0d cycles after release)",
                             cycle - reset_rise_edge));
    end
    if (watch_first && !core_in_reset) begin
      if (gw_start_ready && first_start_ready < 0)
        first_start_ready = cycle;
      if (book_evt_ready && first_event_ready < 0) begin
        first_event_ready = cycle;
        phase_ref = cycle;
        phase_known = 1;
      end
      if (cycle == reset_rise_edge + 259 && gw_start_valid && first_start_ready < 0)
        bench_fail("gw_start_ready low in the first cycle after the clear with a start offered");
      if (cycle == reset_rise_edge + 261 && book_evt_valid && first_event_ready < 0)
        bench_fail("book_evt_ready low in the first phase-0 cycle after the clear with an event offered");
      if (cycle == reset_rise_edge + 262) begin
        watch_first = 0;
        if (first_event_ready >= 0 && first_start_ready >= 0 && first_event_ready - first_start_ready != 2)
          bench_fail($sformatf("first phase-0 cycle %0d cycles after the first start cycle, expected 2",
                               first_event_ready - first_start_ready));
      end
    end

    if (core_in_reset && !reset_applied && cycle >= reset_fall_edge + 3) begin
      reset_applied = 1;
      resets_seen++;
      clear_after_reset();
    end

    event_xfer = checks_on && !acting && book_evt_valid && book_evt_ready;
    start_xfer = checks_on && !acting && gw_start_valid && gw_start_ready;
    close_xfer = checks_on && !acting && book_cls_valid && book_cls_ready;
    result_xfer = checks_on && !acting && pub_res_valid && pub_res_ready;

    // The core discards every fence that it samples from its reset until the
    // cycle after rst_n rises, and the model is reset within that span.
    fence_discarded = core_in_reset ? reset_applied : cycle <= reset_rise_edge + 1;

    if (checks_on && !core_in_reset) begin
      // rounds: book_evt_ready only in phase 0
      if (book_evt_ready) begin
        if (phase_known && (cycle - phase_ref) % 3 != 0)
          bench_fail($sformatf("book_evt_ready high outside phase 0 (%0d cycles after a phase-0 cycle)",
                               (cycle - phase_ref) % 3));
        if (!phase_known) begin
          phase_ref = cycle;
          phase_known = 1;
        end
      end

      // outputs hold while waiting for ready
      if (last_close_waiting && (!book_cls_valid || book_cls_data != last_close_data))
        bench_fail($sformatf("close 0x%016h withdrawn or changed before its transfer", last_close_data));
      if (last_result_waiting && (!pub_res_valid || pub_res_data != last_result_data))
        bench_fail($sformatf("result 0x%016h withdrawn or changed before its transfer", last_result_data));
    end
    last_close_waiting = checks_on && !core_in_reset && book_cls_valid && !book_cls_ready;
    last_close_data = book_cls_data;
    last_result_waiting = checks_on && !core_in_reset && pub_res_valid && !pub_res_ready;
    last_result_data = pub_res_data;

    // scoreboard, in the order in which operations take effect
    if (checks_on && !acting) begin
      model.run_expiries();
      model.sample_timebase(tbase_time);
      model.close_ready_ring[cycle % 4096] = book_cls_ready;
      if (!pub_res_ready)
        result_low_edge = cycle;
      model.results_flowing = cycle - result_low_edge > 16;
      if (book_fence_valid && !fence_discarded)
        model.fence(book_fence_tag, cycle);
      if (close_xfer) begin
        closes_taken++;
        model.close_sent(book_cls_data, cycle);
        if (credit_watch)
          credit_close_edge.push_back(cycle);
        if (closes_taken == echo_source)
          foreach (echo_offsets[i]) begin
            echo_close.push_back(closes_taken + echo_offsets[i]);
            echo_tag.push_back(book_cls_data[7:0]);
          end
        for (int i = echo_close.size() - 1; i >= 0; i--)
          if (echo_close[i] == closes_taken) begin
            injected_fences.push_front('{due: cycle + 1, tag: echo_tag[i]});
            echo_close.delete(i);
            echo_tag.delete(i);
            echoes_sent++;
          end
        if (fence_mode == FENCE_AUTO) begin
          if (drop_fences > 0)
            drop_fences--;
          else
            fences.push_back('{due: cycle + urange(fence_delay_min, fence_delay_max) + 1, tag: book_cls_data[7:0]});
        end else if (fence_mode == FENCE_HOLD)
          held_fences.push_back(book_cls_data[7:0]);
      end
      if (result_xfer) begin
        results_taken++;
        model.result(pub_res_data, cycle);
      end
      if (event_xfer) begin
        events_taken++;
        note_taken(event_data[29:2]);
        begin
          int queued;
          queued = model.event_queue.size();
          model.book_event(event_data, cycle, event_race == EVENT_RACE);
          if (trace)
            $display("trace cycle %0d: event kind %0d series 0x%07h taken, %0d closes", cycle, event_data[1:0],
                     event_data[29:2], model.event_queue.size() - queued);
          if (credit_watch) begin
            credit_event_edge.push_back(cycle);
            credit_event_closes.push_back(model.event_queue.size() - queued);
          end
        end
        if (event_race != EVENT_PLAIN)
          model.series_map[event_data[29:2]].race_hold = 0;
        if (event_id >= 0)
          event_taken_edge[event_id] = cycle;
        event_busy = 0;
        if (measuring) begin
          if (measure_events == 0)
            measure_first_event = cycle;
          measure_last_event = cycle;
          measure_events++;
        end
      end
      if (start_xfer) begin
        starts_taken++;
        note_taken(start_data[27:0]);
        model.start_taken(start_data, cycle, tbase_time);
        if (start_id >= 0)
          start_taken_edge[start_id] = cycle;
        start_busy = 0;
        if (random_starts)
          next_start_edge = cycle + start_gap;
        if (measuring) begin
          if (measure_starts == 0)
            measure_first_start = cycle;
          measure_last_start = cycle;
          measure_starts++;
        end
      end
      model.track_starts(tbase_time);
      model.update_timeout();
    end
    if (measuring) begin
      measure_cycles++;
      if (book_cls_valid || model.in_flight_valid)
        measure_link_busy++;
      if (close_xfer)
        measure_closes++;
      if (model.event_queue.size() + model.expiry_outstanding > measure_queue_max)
        measure_queue_max = model.event_queue.size() + model.expiry_outstanding;
    end
    if (measuring && gw_start_valid && !gw_start_ready)
      start_stalled++;
    if (measuring && book_evt_valid && !book_evt_ready && phase_known && (cycle - phase_ref) % 3 == 0) begin
      int waiting;
      event_stalled++;

      // Closes decided but not sent bound the queue's entries from above;
      // add the reservations of two events and two expiries.
      waiting = model.event_queue.size() + model.expiry_outstanding;
      if (waiting + 16 <= CLOSE_QUEUE_ENTRIES - 4)
        event_unexplained++;
      if (trace)
        $display("trace cycle %0d: event refused with %0d closes waiting, close in flight %0d, %0d expiries pending",
                 cycle, waiting, model.in_flight_valid, model.expiry_pending.size());
    end

    // A round with an event offered and book_evt_ready low, while the close
    // queue had four free entries in the phase-2 cycle before it. Occupied
    // entries are at most the closes decided less those transferred. An event
    // holds four entries from its transfer until its closes load five cycles
    // later, so two events hold reservations in a phase-2 cycle.
    if (credit_watch && book_evt_valid && !book_evt_ready && phase_known && (cycle - phase_ref) % 3 == 0) begin
      int queued;
      int reserved;
      queued = 0;
      reserved = 0;
      foreach (credit_event_edge[i])
        if (credit_event_edge[i] <= cycle - 2) begin
          if (credit_event_edge[i] >= cycle - 6)
            reserved += 4;
          else
            queued += credit_event_closes[i];
        end
      foreach (credit_close_edge[i])
        if (credit_close_edge[i] <= cycle - 2)
          queued--;
      if (CLOSE_QUEUE_ENTRIES - queued - reserved >= 4) begin
        if (credit_skips == 0) begin
          credit_first_skip = cycle;
          credit_first_queued = queued;
          credit_first_reserved = reserved;
        end
        credit_skips++;
      end
    end

    if (trace_ports && cycle >= trace_from && cycle <= trace_to)
      $display("ports %0d ph%0d: evt %0d%0d %032h | start %0d%0d %024h | cls %0d%0d %016h | fence %0d %02h | res %0d%0d %016h | tb %0d",
               cycle, phase_known ? (cycle - phase_ref) % 3 : 9, book_evt_valid, book_evt_ready, book_evt_data,
               gw_start_valid, gw_start_ready, gw_start_data, book_cls_valid, book_cls_ready, book_cls_data,
               book_fence_valid, book_fence_tag, pub_res_valid, pub_res_ready, pub_res_data, tbase_time);
    event_ready_low_run = book_evt_ready ? 0 : event_ready_low_run + 1;
    start_ready_low_run = gw_start_ready ? 0 : start_ready_low_run + 1;

    // next book event
    if (!event_busy && !acting) begin
      if (event_requests.size() != 0 && event_requests[0].offer_edge <= cycle + 1) begin
        event_request_t request;
        request = event_requests.pop_front();
        event_busy = 1;
        event_data = request.data;
        event_race = request.race;
        event_id = request.id;
      end else if (random_events && event_requests.size() == 0 && checks_on && !core_in_reset && pool.size() != 0) begin
        bit [127:0] data;
        if (pick_random_event(data)) begin
          event_busy = 1;
          event_data = data;
          event_race = EVENT_PLAIN;
          event_id = -1;
        end else if (measuring)
          event_starved++;
      end
      if (event_busy) begin
        note_offer(event_data[29:2]);
        event_since = cycle + 1;
      end
    end
    book_evt_valid <= event_busy;
    book_evt_data <= event_busy ? event_data : 128'(0);

    // next start
    if (!start_busy && !acting) begin
      if (start_requests.size() != 0 && start_requests[0].offer_edge <= cycle + 1) begin
        start_request_t request;
        request = start_requests.pop_front();
        start_busy = 1;
        start_data = request.data;
        start_id = request.id;
      end else if (random_starts && start_requests.size() == 0 && checks_on && !core_in_reset &&
                   cycle + 1 >= next_start_edge && pool.size() != 0) begin
        bit [95:0] data;
        if (pick_random_start(data)) begin
          start_busy = 1;
          start_data = data;
          start_id = -1;
        end else if (measuring)
          start_starved++;
      end
      if (start_busy) begin
        note_offer(start_data[27:0]);
        start_since = cycle + 1;
      end
    end
    gw_start_valid <= start_busy;
    gw_start_data <= start_busy ? start_data : 96'(0);

    // close link
    case (close_ready_mode)
      READY_ALWAYS: book_cls_ready <= 1;
      READY_RANDOM: book_cls_ready <= urange(0, 99) < close_ready_pct;
      READY_LOW:    book_cls_ready <= 0;
      default: ;
    endcase
    case (result_ready_mode)
      READY_ALWAYS: pub_res_ready <= 1;
      READY_RANDOM: pub_res_ready <= urange(0, 99) < result_ready_pct;
      READY_LOW:    pub_res_ready <= 0;
      default: ;
    endcase

    // fences: injected ones first, then the acknowledgments that are due
    if (fence_mode != FENCE_MANUAL) begin
      if (injected_fences.size() != 0 && injected_fences[0].due <= cycle + 1) begin
        fence_t f;
        f = injected_fences.pop_front();
        book_fence_valid <= 1;
        book_fence_tag <= f.tag;
      end else if (fences.size() != 0 && fences[0].due <= cycle + 1) begin
        fence_t f;
        f = fences.pop_front();
        book_fence_valid <= 1;
        book_fence_tag <= f.tag;
      end else begin
        book_fence_valid <= 0;
        book_fence_tag <= 8'(urange(0, 255));
      end
    end

    // timebase
    if (tbase_auto && cycle >= next_advance_edge && !core_in_reset) begin
      longint target;
      bit     blocked;
      target = model.timeline(tbase_value) + tbase_step;
      blocked = 0;
      foreach (model.open_map[key]) begin
        auction_info a;
        a = model.open_map[key];
        if (a.tick_lo <= target) begin
          series_info s;
          s = model.series_map[a.series];
          if (s.offered != 0 || s.pending_starts != 0 || cycle - s.last_op_edge < 10)
            blocked = 1;
        end
      end
      if (!blocked) begin
        tbase_value += 32'(tbase_step);
        next_advance_edge = cycle + tbase_period;
      end
    end
    if (tbase_auto)
      tbase_time <= tbase_value;
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite manager on hclk
  // ---------------------------------------------------------------------------

  typedef struct {
    bit        write;
    bit [9:0]  address;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit [1:0]  trans;
    int        ticket;
  } ahb_request_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    bit        aborted;
    int        waits;
    longint    address_cycle;
    longint    done_cycle;
  } ahb_response_t;

  ahb_request_t  ahb_requests[$];
  ahb_response_t ahb_responses[int];
  int            ahb_next_ticket;
  longint        hcycle;
  bit            ahb_pipelined;
  bit            ahb_checks;
  bit            address_active;
  ahb_request_t  address_request;
  longint        address_cycle;
  realtime       address_time;
  bit            data_active;
  ahb_request_t  data_request;
  longint        data_address_cycle;
  int            data_waits;
  bit            previous_ready;
  bit            previous_resp;
  bit            fabric_low_1;
  bit            fabric_low_2;
  int            fabric_low_left;
  int            fabric_reset_request;
  int            fabric_reset_at_wait;
  bit            trace;
  bit            trace_ports;
  longint        trace_from;
  longint        trace_to;

  function automatic void ahb_respond(ahb_request_t request, bit error, bit aborted, bit [31:0] rdata, int waits,
                                      longint address_at);
    ahb_response_t response;
    response.rdata = rdata;
    response.error = error;
    response.aborted = aborted;
    response.waits = waits;
    response.address_cycle = address_at;
    response.done_cycle = cycle;
    ahb_responses[request.ticket] = response;
    if (trace)
      $display("ahb %0.2f ns: %s 0x%03h size %0d trans %0d wdata 0x%08h -> %s%s rdata 0x%08h after %0d waits",
               $realtime, request.write ? "write" : "read ", request.address, request.size, request.trans,
               request.wdata, error ? "ERROR" : "OKAY ", aborted ? " aborted" : "", rdata, waits);
  endfunction

  always @(posedge hclk) begin : fabric_side
    bit in_reset;
    bit releasing;

    hcycle++;
    in_reset = !ahb_hresetn;

    // the AHB side is idle while its reset is held
    if (ahb_checks && fabric_low_1 && fabric_low_2 && (!ahb_hreadyout || ahb_hresp))
      bench_fail($sformatf("fabric reset held: ahb_hreadyout %0d ahb_hresp %0d, expected 1 and OKAY", ahb_hreadyout,
                           ahb_hresp));
    fabric_low_2 = fabric_low_1;
    fabric_low_1 = in_reset;

    if (in_reset) begin
      if (address_active)
        ahb_respond(address_request, 0, 1, 0, 0, address_cycle);
      if (data_active)
        ahb_respond(data_request, 0, 1, 0, data_waits, data_address_cycle);
      address_active = 0;
      data_active = 0;
    end else if (ahb_hreadyout) begin
      if (data_active) begin
        if (ahb_hresp && !(previous_resp && !previous_ready))
          bench_fail("ERROR response without its first cycle with ahb_hreadyout low");
        ahb_respond(data_request, ahb_hresp, 0, ahb_hrdata, data_waits, data_address_cycle);
        data_active = 0;

        // a reset meant for this data phase comes too late
        if (fabric_reset_at_wait >= 0)
          fabric_reset_request = 0;
      end
      if (address_active) begin
        data_active = 1;
        data_request = address_request;
        data_address_cycle = cycle;
        data_waits = 0;
        address_active = 0;
        ahb_hwdata <= address_request.write ? address_request.wdata : $urandom;
      end
    end else begin
      if (address_active && !data_active) begin
        data_waits++;
        if (data_waits > 600) begin
          bench_fail($sformatf("AHB address phase at 0x%03h never taken", address_request.address));
          ahb_respond(address_request, 1, 1, 0, data_waits, address_cycle);
          address_active = 0;
          data_waits = 0;
        end
      end
      if (data_active) begin
        data_waits++;
        if (data_waits > 600) begin
          bench_fail($sformatf("AHB transfer at 0x%03h does not end", data_request.address));
          ahb_respond(data_request, 1, 1, 0, data_waits, data_address_cycle);
          data_active = 0;
        end
      end
    end
    previous_ready = ahb_hreadyout;
    previous_resp = ahb_hresp;

    // fabric reset: asserted on request, released with the next address phase
    releasing = 0;
    if (fabric_low_left > 0) begin
      fabric_low_left--;
      if (fabric_low_left == 0) begin
        ahb_hresetn <= 1;
        releasing = 1;
      end
    end else if (fabric_reset_request > 0 &&
                 (fabric_reset_at_wait < 0 || (data_active && data_waits >= fabric_reset_at_wait))) begin
      ahb_hresetn <= 0;
      if (trace)
        $display("ahb %0.2f ns: ahb_hresetn low for %0d cycles", $realtime, fabric_reset_request);
      fabric_low_left = fabric_reset_request;
      fabric_reset_request = 0;
    end

    // next address phase
    if (!address_active && ahb_requests.size() != 0 && (!in_reset || releasing) && fabric_low_left == 0 &&
        (!data_active || ahb_pipelined)) begin
      address_request = ahb_requests.pop_front();
      address_active = 1;
      address_cycle = cycle;
      address_time = $realtime;
      ahb_hsel <= 1;
      ahb_htrans <= address_request.trans;
      ahb_haddr <= address_request.address;
      ahb_hwrite <= address_request.write;
      ahb_hsize <= address_request.size;
    end else if (!address_active) begin
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 10'($urandom);
      ahb_hwrite <= 0;
      ahb_hsize <= 3'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Director helpers
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_edge(longint target);
    while (cycle < target)
      @(negedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(negedge hclk);
  endtask

  function automatic int ahb_issue(bit write, bit [9:0] address, bit [31:0] wdata, bit [2:0] size, bit [1:0] trans);
    ahb_request_t request;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.size = size;
    request.trans = trans;
    request.ticket = ahb_next_ticket++;
    ahb_requests.push_back(request);
    return request.ticket;
  endfunction

  task automatic ahb_wait(int ticket, output ahb_response_t response);
    while (!ahb_responses.exists(ticket))
      @(negedge hclk);
    response = ahb_responses[ticket];
    ahb_responses.delete(ticket);
  endtask

  task automatic ahb_transfer(bit write, bit [9:0] address, bit [31:0] wdata, bit [2:0] size, bit [1:0] trans,
                              output ahb_response_t response);
    int ticket;
    ticket = ahb_issue(write, address, wdata, size, trans);
    ahb_wait(ticket, response);
  endtask

  task automatic reg_read(bit [9:0] address, output bit [31:0] value);
    ahb_response_t response;
    ahb_transfer(0, address, 0, 3'd2, 2'b10, response);
    if (response.error || response.aborted)
      bench_fail($sformatf("read of 0x%03h ended with %s", address, string'(response.aborted ? "an abort" : "ERROR")));
    value = response.rdata;
  endtask

  task automatic reg_write(bit [9:0] address, bit [31:0] value);
    ahb_response_t response;
    ahb_transfer(1, address, value, 3'd2, 2'b10, response);
    if (response.error || response.aborted)
      bench_fail($sformatf("write of 0x%03h ended with %s", address, string'(response.aborted ? "an abort" : "ERROR")));
    else
      model.register_write(address, value);
  endtask

  task automatic reg_check(bit [9:0] address);
    bit [31:0] value;
    reg_read(address, value);
    model.check_register(address, value, 0);
  endtask

  // Retires a tag. Results and closes are held back meanwhile, so that the
  // model learns of the retire before the retired close's result or the next
  // close can appear.
  task automatic retire(bit [7:0] tag, output bit acted);
    ahb_response_t response;
    int            saved_results;
    int            saved_closes;
    longint        issued;
    saved_results = result_ready_mode;
    saved_closes = close_ready_mode;
    result_ready_mode = READY_LOW;
    close_ready_mode = READY_LOW;
    wait_cycles(2);
    issued = cycle;
    ahb_transfer(1, REG_RETIRE, {24'h0, tag}, 3'd2, 2'b10, response);
    if (response.error || response.aborted)
      bench_fail("RETIRE write ended with ERROR");
    acted = model.retire(tag, issued, cycle);
    result_ready_mode = saved_results;
    close_ready_mode = saved_closes;
  endtask

  // Sets the timebase and waits until the walker has reached it, so that a
  // later step of one tick is found due without delay.
  task automatic walker_to(bit [31:0] value);
    bit [31:0] tick;
    set_tbase(value);
    for (int attempt = 0; attempt < 60; attempt++) begin
      reg_read(REG_WALKER, tick);
      if (tick[15:0] == value[15:0])
        break;
    end
    if (tick[15:0] != value[15:0])
      bench_fail($sformatf("WALKER_TICK 0x%04h does not reach the timebase 0x%04h", tick[15:0], value[15:0]));
  endtask

  // the walker walks toward the timebase at its own pace
  task automatic check_walker();
    bit [31:0] value;
    for (int attempt = 0; attempt < 40; attempt++) begin
      reg_read(REG_WALKER, value);
      if (value[15:0] == model.walker[15:0])
        break;
      wait_cycles(100);
    end
    model.check_register(REG_WALKER, value, 0);
  endtask

  task automatic check_registers(string where);
    bit [31:0] value;
    reg_check(REG_ID);
    reg_check(REG_CONTROL);
    reg_check(REG_STATUS);
    reg_check(REG_OPEN);
    for (int i = 0; i < COUNTERS; i++)
      reg_check(REG_COUNTER0 + 10'(4 * i));

    check_walker();
  endtask

  function automatic int offer_event(bit [127:0] data, longint offer_edge = 0, int race = EVENT_PLAIN);
    event_request_t request;
    request.data = data;
    request.offer_edge = offer_edge;
    request.race = race;
    request.id = next_request_id++;
    event_requests.push_back(request);
    return request.id;
  endfunction

  function automatic int offer_start(bit [95:0] data, longint offer_edge = 0);
    start_request_t request;
    request.data = data;
    request.offer_edge = offer_edge;
    request.id = next_request_id++;
    start_requests.push_back(request);
    return request.id;
  endfunction

  task automatic wait_event(int id, output longint taken);
    int waited;
    waited = 0;
    while (!event_taken_edge.exists(id) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (!event_taken_edge.exists(id)) begin
      bench_fail("book event never taken");
      taken = -1;
    end else
      taken = event_taken_edge[id];
  endtask

  task automatic wait_start(int id, output longint taken);
    int waited;
    waited = 0;
    while (!start_taken_edge.exists(id) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    if (!start_taken_edge.exists(id)) begin
      bench_fail("start never taken");
      taken = -1;
    end else
      taken = start_taken_edge[id];
  endtask

  task automatic send_event(bit [127:0] data, output longint taken);
    wait_event(offer_event(data), taken);
  endtask

  task automatic send_start(bit [95:0] data, output longint taken);
    wait_start(offer_start(data), taken);
  endtask

  task automatic wait_starts_done();
    int waited;
    waited = 0;
    while ((start_busy || start_requests.size() != 0 || model.starts.size() != 0) && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 50000)
      bench_fail("start results missing");
  endtask

  function automatic bit bench_quiet();
    if (event_busy || start_busy || event_requests.size() != 0 || start_requests.size() != 0)
      return 0;
    if (fences.size() != 0 || injected_fences.size() != 0 || held_fences.size() != 0)
      return 0;
    if (model.expiry_pending.size() != 0)
      return 0;
    return model.quiet();
  endfunction

  // Waits until nothing is offered or outstanding on any link.
  task automatic drain(string where, int limit = 40000);
    int waited;
    int calm;
    waited = 0;
    calm = 0;
    while (calm < 24 && waited < limit) begin
      @(negedge clk);
      waited++;
      calm = bench_quiet() ? calm + 1 : 0;
    end
    if (calm < 24)
      bench_fail($sformatf("%s: links do not drain (%0d event closes, %0d expiry closes, %0d starts, in flight %0d, %0d results, %0d fences held)",
                           where, model.event_queue.size(), model.expiry_outstanding, model.starts.size(),
                           model.in_flight_valid, model.acknowledged.size(), held_fences.size()));
  endtask

  task automatic set_tbase(bit [31:0] value);
    @(negedge clk);
    tbase_auto = 0;
    tbase_value = value;
    tbase_time = value;
  endtask

  // Advances the timebase past every open auction's expiry tick.
  task automatic expire_everything(string where, int limit = 40000);
    longint target;
    longint reached;
    reached = model.timeline(tbase_value);
    target = reached;
    foreach (model.open_map[key])
      if (model.open_map[key].tick_hi + 1 > target)
        target = model.open_map[key].tick_hi + 1;
    while (target > reached) begin
      longint step;
      step = target - reached;
      if (step > 20000)
        step = 20000;
      set_tbase(tbase_value + step[31:0]);
      reached += step;
      wait_cycles(8);
    end
    drain(where, limit);
    if (model.open_count() != 0)
      bench_fail($sformatf("%s: %0d auctions still open after their expiry", where, model.open_count()));
  endtask

  function automatic void stop_traffic();
    random_events = 0;
    random_starts = 0;
  endfunction

  function automatic bit [27:0] fresh_series(bit [7:0] set);
    bit [27:0] number;
    do
      number = series_in_set(set, 20'($urandom));
    while (model.series_map.exists(number) && model.series_map[number].members.size() != 0);
    return number;
  endfunction

  // A series of its own for a directed scenario: its set holds fewer than
  // two other series that have auctions, closes or starts under way, so that
  // its first start is never refused for a full set.
  longint claimed[bit [27:0]];

  function automatic bit [27:0] pick_series();
    bit [27:0] number;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int busy;
      number = fresh_series(8'($urandom));
      if (claimed.exists(number) && cycle - claimed[number] < 3000)
        continue;
      busy = 0;
      foreach (model.series_map[key])
        if (key != number && series_set(key) == series_set(number)) begin
          series_info s;
          s = model.series_map[key];
          if (s.members.size() != 0 || s.expiry_closes.size() != 0 || s.pending_starts != 0 ||
              (s.closed_edge.size() != 0 && cycle - s.closed_edge[s.closed_edge.size() - 1] < 400))
            busy++;
        end
      foreach (claimed[key])
        if (key != number && series_set(key) == series_set(number) && cycle - claimed[key] < 3000 &&
            !(model.series_map.exists(key) && model.series_map[key].members.size() != 0))
          busy++;
      if (busy < 2) begin
        claimed[number] = cycle;
        return number;
      end
    end
    bench_fail("bench: no index set with a free way");
    return number;
  endfunction

  // Series of the pool: about half share their index set with another
  // series of the pool, so that both ways of a set are in use, and no set
  // holds more than two.
  task automatic make_pool(int size);
    int used[256];
    pool.delete();
    foreach (used[i])
      used[i] = 0;
    while (pool.size() < size) begin
      bit [7:0] set;
      set = 8'($urandom);

      // sets that the collision scenarios fill themselves
      if (set == 8'h5A || set == 8'hA5 || set == 8'h33 || set == 8'h44 || set == 8'h45)
        continue;
      if (used[set] == 0 || (used[set] == 1 && urange(0, 1) == 0)) begin
        bit [27:0] number;
        number = series_in_set(set, 20'($urandom));
        if (pool.size() != 0 && number == pool[pool.size() - 1])
          continue;
        used[set]++;
        pool.push_back(number);
        if (pool.size() < size && used[set] == 1 && urange(0, 1) == 0) begin
          used[set]++;
          pool.push_back(series_in_set(set, 20'($urandom)));
        end
      end
    end
  endtask

  function automatic void start_measure();
    measuring = 1;
    measure_events = 0;
    measure_starts = 0;
    measure_cycles = 0;
    measure_link_busy = 0;
    measure_closes = 0;
    measure_queue_max = 0;
    event_unexplained = 0;
    event_stalled = 0;
    event_starved = 0;
    start_stalled = 0;
    start_starved = 0;
  endfunction

  function automatic real event_interval();
    if (measure_events < 2)
      return 0.0;
    return real'(measure_last_event - measure_first_event) / real'(measure_events - 1);
  endfunction

  function automatic real start_interval();
    if (measure_starts < 2)
      return 0.0;
    return real'(measure_last_start - measure_first_start) / real'(measure_starts - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Offers a book event and a start during the clear, so that the core
  // driver can check that they transfer in the first cycles allowed.
  task automatic offer_during_clear();
    void'(offer_event(make_quote(fresh_series(8'($urandom)), 24'd5, 24'd9000)));
    if (pool.size() != 0)
      void'(offer_start(make_start(pool[urange(0, pool.size() - 1)], 0, 24'd1000, 20'd10, 8'd250)));
  endtask

  // rst_n low for the given time; returns after the clear.
  task automatic core_reset_pulse(real low_ns, bit offer);
    rst_n = 0;
    #(low_ns);
    rst_n = 1;
    wait_cycles(4);
    if (offer)
      offer_during_clear();
    wait_edge(reset_rise_edge + 264);
  endtask

  task automatic first_reset();
    rst_n = 0;
    fabric_low_left = FABRIC_LOW_EDGES;
    ahb_hresetn = 0;
    wait_cycles(24);
    @(negedge clk);
    rst_n = 1;
    wait_cycles(20);
    ahb_checks = 1;
    if (!checks_on)
      bench_fail("core reset never acted");
    wait_edge(reset_rise_edge + 264);
  endtask

  // ---------------------------------------------------------------------------
  // Scenario helpers
  // ---------------------------------------------------------------------------

  function automatic void traffic_defaults();
    event_mix = MIX_WORKLOAD;
    start_gap = 8;
    window_min = 20;
    window_max = 120;
    refused_start_pct = 1;
    full_start_pct = 3;
    close_ready_mode = READY_ALWAYS;
    result_ready_mode = READY_ALWAYS;
    fence_mode = FENCE_AUTO;
    fence_delay_min = 0;
    fence_delay_max = 2;
    tbase_auto = 1;
    tbase_period = 16;
    tbase_step = 1;
    next_advance_edge = cycle + 16;
    next_start_edge = cycle + 8;
  endfunction

  function automatic void quiet_links();
    stop_traffic();
    close_ready_mode = READY_ALWAYS;
    result_ready_mode = READY_ALWAYS;
    fence_mode = FENCE_AUTO;
    fence_delay_min = 0;
    fence_delay_max = 1;
    tbase_auto = 0;
  endfunction

  function automatic int members_of(bit [27:0] number);
    if (!model.series_map.exists(number))
      return 0;
    return model.series_map[number].members.size();
  endfunction

  function automatic auction_info member(bit [27:0] number, int index);
    return model.series_map[number].members[index];
  endfunction

  // Opens one auction and waits for its admission.
  task automatic open_auction(bit [27:0] number, bit side, int limit, int size, int window);
    longint taken;
    int     count_before;
    count_before = members_of(number);
    send_start(make_start(number, side, 24'(limit), 20'(size), 8'(window)), taken);
    wait_starts_done();
    if (members_of(number) != count_before + 1)
      bench_fail($sformatf("setup: start on series 0x%07h not admitted", number));
  endtask

  task automatic expect_latency_samples(int count_before, int wanted, string what);
    if (model.latency_samples - count_before < wanted)
      bench_fail($sformatf("%s: %0d decision latencies measured on an idle link, expected %0d", what,
                           model.latency_samples - count_before, wanted));
  endtask

  // Waits until no close load can be held for the unlink lag, so that the
  // next event on an idle close link is a latency sample.
  task automatic settle_unlink_hold();
    while (!model.unlink_hold_clear())
      @(negedge clk);
  endtask

  task automatic expect_closes(int count_before, int wanted, string what);
    if (closes_taken - count_before != wanted)
      bench_fail($sformatf("%s: %0d closes, expected %0d", what, closes_taken - count_before, wanted));
  endtask

  // An event offered so that it is sampled first at a given phase-0 edge.
  task automatic event_at(bit [127:0] data, longint at, output longint taken);
    int id;
    id = offer_event(data, at);
    wait_event(id, taken);
    if (taken != at)
      bench_fail($sformatf("scenario: event taken at cycle %0d, expected the phase-0 cycle %0d", taken, at));
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  real figure_event_interval;
  real figure_start_interval;
  bit  print_event_interval;
  bit  print_start_interval;
  bit  print_latency;

  // A sustained mix: an event offered in every round, a start every eight
  // cycles, and a book engine that returns each fence one or two cycles
  // after its close, so that the close link carries all the closes that the
  // events and expiries decide. The event figure is the mean interval
  // between accepted events over the whole window.
  task automatic run_workload();
    make_pool(64);
    traffic_defaults();
    tbase_period = 24;
    window_min = 8;
    window_max = 80;
    fence_delay_min = 0;
    fence_delay_max = 1;
    random_events = 1;
    random_starts = 1;
    wait_cycles(1600);
    start_measure();
    wait_cycles(22000);
    measuring = 0;
    stop_traffic();
    if (event_starved != 0)
      bench_fail($sformatf("workload: no event offered in %0d phase-0 cycles of the window", event_starved));
    if (measure_queue_max > CLOSE_QUEUE_ENTRIES / 2)
      bench_fail($sformatf("workload: %0d closes waiting at once, more than the close link was meant to carry",
                           measure_queue_max));
    figure_event_interval = event_interval();
    figure_start_interval = start_interval();
    print_event_interval = 1;
    print_start_interval = 1;
    print_latency = 1;
    if (model.latency_samples == 0)
      bench_fail("workload: no event met an idle close link");
    if (model.stat_closes[CLOSE_EXPIRED] == 0 || model.stat_closes[CLOSE_QUOTE] == 0 ||
        model.stat_closes[CLOSE_FILLED] == 0 || model.stat_closes[CLOSE_SWEPT] == 0)
      bench_fail("workload: some close reason never occurred");
  endtask

  // ---------------------------------------------------------------------------
  // Run: expiry_load
  // ---------------------------------------------------------------------------

  task automatic run_expiry_load();
    make_pool(64);
    traffic_defaults();
    event_mix = MIX_NO_CLOSE;
    window_min = 1;
    window_max = 8;
    tbase_period = 64;
    refused_start_pct = 0;
    full_start_pct = 0;
    random_events = 1;
    random_starts = 1;
    wait_cycles(800);
    start_measure();
    // The side lane has five of every eight slots left for expiries, about
    // twice the rate at which auctions fall due here, so the auctions still
    // open after their expiry tick must not pile up.
    for (int i = 0; i < 12; i++) begin
      bit [31:0] open_value;
      bit [31:0] walker_value;
      wait_cycles(600);
      reg_read(REG_OPEN, open_value);
      reg_read(REG_WALKER, walker_value);
      if (trace)
        $display("trace cycle %0d: OPEN_AUCTIONS %0d (model %0d), WALKER_TICK %0d (tbase %0d), expiry closes out %0d",
                 cycle, open_value, model.open_count(), walker_value, tbase_value[15:0], model.expiry_outstanding);
      if (i >= 4 && open_value[10:0] > model.open_count() + 64)
        bench_fail($sformatf("expiry load: %0d auctions open against %0d not yet due; WALKER_TICK %0d is %0d ticks behind the timebase",
                             open_value[10:0], model.open_count(), walker_value[15:0], 16'(tbase_value - walker_value)));
    end
    measuring = 0;
    stop_traffic();
    figure_event_interval = event_interval();
    figure_start_interval = start_interval();
    print_start_interval = 1;
    print_event_interval = 1;
    drain("expiry load");
    if (model.stat_closes[CLOSE_QUOTE] + model.stat_closes[CLOSE_FILLED] + model.stat_closes[CLOSE_SWEPT] != 0)
      bench_fail("expiry load: an auction ended other than by its own expiry");
    if (model.stat_closes[CLOSE_EXPIRED] < 600)
      bench_fail($sformatf("expiry load: only %0d expiries", model.stat_closes[CLOSE_EXPIRED]));
    three_bank_list();
    released_row_directed();
    released_row_random(30);
  endtask

  // One slot lists 140 series of three auctions, in banks 0 to 2 and up to
  // their high rows. Auctions are unlinked from the head, the tail and the
  // middle of the list, among them ones whose two neighbours lie in one bank
  // at a high row, more are appended, and the walker then takes the list.
  task automatic three_bank_list();
    bit [27:0] chain[140];
    bit [27:0] extra[$];
    int        used[256];
    longint    t0;
    int        closes;

    quiet_links();
    expire_everything("before the three-bank list");
    wait_cycles(ROW_MARGIN + 40);
    t0 = tbase_value;
    foreach (used[i])
      used[i] = 0;
    for (int k = 0; k < 140; k++) begin
      do chain[k] = fresh_series(8'($urandom)); while (used[series_set(chain[k])] != 0);
      used[series_set(chain[k])]++;
      for (int j = 0; j < 3; j++)
        void'(offer_start(make_start(chain[k], 0, j == 2 ? 24'd900 : 24'd1000, 20'(1 + 3 * k + j), 8'd200)));
    end
    wait_starts_done();
    drain("three-bank list");
    for (int k = 0; k < 140; k++)
      for (int j = 0; j < 3; j++)
        if (members_of(chain[k]) != 3 || member(chain[k], j).bank != j || member(chain[k], j).row != k)
          bench_fail($sformatf("three-bank list: series %0d member %0d not in row %0d.%0d", k, j, j, k));

    // the two older members of a series close, so that the youngest member
    // of the series before becomes the neighbour of the youngest of this one
    closes = closes_taken;
    foreach (chain[k])
      if (k == 0 || k == 60 || k == 129 || k == 131 || k == 133 || k == 137)
        void'(offer_event(make_quote(chain[k], 24'd0, 24'd950)));
      else if (k == 100 || k == 139)
        void'(offer_event(make_quote(chain[k], 24'd0, 24'd1)));
      else if (k == 110 || k == 135)
        void'(offer_event(make_response(chain[k], 1, 24'd950, 20'd1000)));
    drain("three-bank unlinks");
    if (closes_taken - closes != 6 * 2 + 2 * 3 + 2)
      bench_fail($sformatf("three-bank list: %0d closes from the unlinks, expected 20", closes_taken - closes));

    // appends behind the tail and into rows freed in the middle
    wait_cycles(ROW_MARGIN + 10);
    for (int i = 0; i < 12; i++) begin
      bit [27:0] number;
      do number = fresh_series(8'($urandom)); while (used[series_set(number)] != 0);
      used[series_set(number)]++;
      extra.push_back(number);
      void'(offer_start(make_start(number, 0, 24'd1000, 20'(600 + i), 8'd200)));
    end
    wait_starts_done();
    drain("three-bank appends");

    // the walker takes the whole list
    set_tbase(t0 + 200);
    drain("three-bank expiries", 6000);
    foreach (chain[k])
      if (members_of(chain[k]) != 0)
        bench_fail($sformatf("three-bank list: series %0d not expired", k));
    foreach (extra[i])
      if (members_of(extra[i]) != 0)
        bench_fail($sformatf("three-bank list: appended auction %0d not expired", i));
    if (closes_taken - closes != 432)
      bench_fail($sformatf("three-bank list: %0d closes, expected 432", closes_taken - closes));
  endtask

  // Auction A of series X is listed behind other auctions due at the same
  // tick. While the walker works down the list, an event closes A, or closes
  // a younger member of X and sweeps A, just before A's expiry could act. The
  // fence comes back at once and a start of X takes A's row again. No expiry
  // may close the new auction before its own tick (interface specification,
  // section 6.6), which the model checks on every close. The event's offset
  // counts from the sample that reaches A's tick, the start's from the fence
  // of A's close, and hold is the number of cycles before the next tick.
  task automatic reuse_before_tick(int others, int after, int event_offset, int fence_delay, int start_offset,
                                   int window, bit sweep, int hold, output bit reused, input bit spread = 0);
    bit [27:0] listed[$];
    bit [27:0] filler[$];
    bit [27:0] x;
    bit [31:0] v;
    longint    at;
    longint    sampled;
    longint    taken;
    int        id;
    int        bank;
    int        row;
    string     where;

    where = $sformatf("reuse before the tick (%0d+%0d listed, event %0d, fence %0d, start %0d, window %0d, %s, step %0d)",
                      others, after, event_offset, fence_delay, start_offset, window,
                      sweep ? string'("swept") : string'("crossed"), hold);
    quiet_links();
    wait_cycles(ROW_MARGIN + 10);
    v = tbase_value;

    // the slot: others due at v + 12, then A, then more due at the same tick
    if (spread) begin
      // The three others lie in rows 0.0, 1.1 and 1.3 and A in row 0.1. The
      // second and third are the younger members of series whose older
      // members in bank 0 then close, and fillers take rows 0.2, 1.0, 0.3 and
      // 1.2 meanwhile.
      for (int i = 0; i < 3; i++)
        listed.push_back(pick_series());
      filler.push_back(pick_series());
      filler.push_back(pick_series());
      open_auction(listed[0], 0, 1000, 5, 12);
      open_auction(listed[1], 0, 1000, 6, 200);
      open_auction(filler[0], 1, 9000, 7, 200);
      open_auction(filler[0], 1, 9000, 8, 201);
      open_auction(listed[1], 0, 500, 9, 12);
      open_auction(filler[1], 1, 9000, 10, 200);
      open_auction(filler[1], 1, 9000, 11, 201);
      open_auction(listed[2], 0, 1000, 12, 200);
      open_auction(listed[2], 0, 500, 13, 12);
      void'(offer_event(make_quote(listed[1], 24'd0, 24'd800)));
      void'(offer_event(make_quote(listed[2], 24'd0, 24'd800)));
      drain(where);
      if (member(listed[0], 0).bank != 0 || member(listed[0], 0).row != 0 || member(listed[1], 0).bank != 1 ||
          member(listed[1], 0).row != 1 || member(listed[2], 0).bank != 1 || member(listed[2], 0).row != 3)
        bench_fail($sformatf("%s: auctions of the slot not in rows 0.0, 1.1 and 1.3", where));
      wait_cycles(ROW_MARGIN + 10);
    end else
      for (int i = 0; i < others; i++) begin
        listed.push_back(pick_series());
        open_auction(listed[i], 0, 1000, 5 + i, 12);
      end
    walker_to(v + 11);
    x = pick_series();
    open_auction(x, sweep, sweep ? 5000 : 1000, 20, 1);
    bank = member(x, 0).bank;
    row = member(x, 0).row;
    if (sweep)
      open_auction(x, 0, 1000, 21, 2);
    for (int i = 0; i < after; i++) begin
      listed.push_back(pick_series());
      open_auction(listed[others + i], 1, 1000, 30 + i, 1);
    end
    drain(where);
    wait_cycles(30);

    // event, start and timebase steps at their edges
    fence_delay_min = fence_delay;
    fence_delay_max = fence_delay;
    at = next_phase0(cycle + 14);
    sampled = at - event_offset;
    model.series_map[x].race_hold = 1;
    id = offer_event(make_quote(x, 24'd0, 24'd1000), at, EVENT_HOLD);
    void'(offer_start(make_start(x, 1, 24'd2000, 20'd40, 8'(window)), at + LATENCY_CYCLES + 1 + fence_delay + start_offset));
    fork
      begin
        wait_edge(sampled - 1);
        tbase_value = v + 12;
        tbase_time = tbase_value;
        wait_edge(sampled + hold - 1);
        tbase_value = v + 13;
        tbase_time = tbase_value;
      end
      begin
        wait_event(id, taken);
        if (taken != at)
          bench_fail($sformatf("%s: event taken at cycle %0d, expected %0d", where, taken, at));
        wait_starts_done();
        reused = members_of(x) != 0 && member(x, members_of(x) - 1).bank == bank &&
                 member(x, members_of(x) - 1).row == row;
      end
    join

    // one tick every 20 cycles until the new auction is due
    for (int k = 2; k <= 6; k++) begin
      wait_cycles(20);
      set_tbase(v + 11 + k);
    end
    drain(where);
    if (members_of(x) != 0)
      bench_fail($sformatf("%s: series still open after every tick passed", where));
    foreach (filler[i])
      close_series(filler[i]);
    if (trace)
      $display("trace cycle %0d: %s: A in row %0d.%0d, new auction %0s, %0d failures so far", cycle, where, bank, row,
               reused ? "in the same row" : "elsewhere", model.failures);
  endtask

  // The case of the interface specification, section 6.6: auctions in rows
  // 0.0, 1.1 and 1.3 ahead of A in row 0.1, the event two edges after the
  // sample, the fence on the edge after A's close, the start one edge after
  // the fence, and the next tick 32 edges after the sample.
  task automatic released_row_directed();
    bit reused;
    reuse_before_tick(3, 0, 2, 0, 1, 1, 0, 32, reused, 1);
    if (!reused)
      bench_fail("released row: the start did not take the row that A freed");
  endtask

  // The same pattern with random lengths of list, offsets, fence delays,
  // windows and sweeps
  task automatic released_row_random(int trials);
    int reused_count;
    reused_count = 0;
    for (int trial = 0; trial < trials; trial++) begin
      bit reused;
      bit spread;
      spread = urange(0, 3) == 0;
      reuse_before_tick(spread ? 3 : urange(1, 4), !spread && urange(0, 3) == 0, urange(-4, 4), urange(0, 1),
                        urange(-1, 3), urange(1, 3), urange(0, 2) == 0, urange(16, 40), reused, spread);
      reused_count += reused;
    end
    if (reused_count < trials / 4)
      bench_fail($sformatf("released row: the start took A's row in only %0d of %0d trials", reused_count, trials));
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency
  // ---------------------------------------------------------------------------

  // A start of a series issued in the phase-0 cycle at whose end an event of
  // the series transfers: the event sees the new auction (interface
  // specification, sections 6.1 and 6.2). Every auction of the series is on
  // the response's own side, so nothing crosses, whether the event sees the
  // new auction or not. A sell response at price 0 and a buy response at the
  // highest price cross any auction of the other side, so a lane that held
  // terms other than the new auction's would take the response and close the
  // auction or change its size. The start is offered at several edges before
  // the event, so that it is issued in the same round, the round before, or
  // the round after.
  task automatic start_beside_event();
    for (int side = 0; side < 2; side++)
      for (int offset = -8; offset <= 0; offset++) begin
        bit [27:0] v;
        longint    at;
        longint    taken;
        int        closes;
        int        id;
        v = pick_series();
        open_auction(v, side, side ? 5000 : 500, 10, 200);
        drain("start beside an event setup");
        closes = closes_taken;
        at = next_phase0(cycle + 15);
        void'(offer_start(make_start(v, side, side ? 24'd500 : 24'd5000, 20'd9, 8'd200), at + offset));
        id = offer_event(make_response(v, side, side ? 24'd0 : 24'hFFFFFF, 20'd5), at);
        wait_event(id, taken);
        if (taken != at)
          bench_fail($sformatf("start beside an event: event taken at cycle %0d, expected %0d", taken, at));
        wait_starts_done();
        drain("start beside an event");
        expect_closes(closes, 0, $sformatf("start %0d cycles before a response of its own side", -offset));
        if (members_of(v) != 2 || member(v, 1).limit != (side ? 500 : 5000))
          bench_fail($sformatf("start beside an event: the new auction is not open (offset %0d)", offset));
        close_series(v);
      end
  endtask

  task automatic run_latency();
    longint taken;
    longint edges[4];
    int     samples;
    int     closes;
    bit [27:0] x;

    make_pool(40);
    quiet_links();
    samples = model.latency_samples;

    // quotes crossing one auction, both sides, and at the limit
    for (int i = 0; i < 4; i++) begin
      x = pool[i];
      open_auction(x, i % 2, 1000 + i, 10 + i, 200);
      drain("latency setup");
      if (i % 2 == 0)
        send_event(make_quote(x, 24'd0, 24'(1000 + i - (i / 2))), taken);
      else
        send_event(make_quote(x, 24'(1000 + i + (i / 2)), 24'd0), taken);
      drain("quote");
    end
    expect_latency_samples(samples, 4, "quotes");

    // responses that fill, with the response size equal to and above the remainder
    samples = model.latency_samples;
    for (int i = 4; i < 8; i++) begin
      x = pool[i];
      open_auction(x, i % 2, 1000, 50, 200);
      drain("latency setup");
      send_event(make_response(x, !(i % 2), i % 2 ? 24'd1000 : 24'd999, i < 6 ? 20'd50 : 20'd77), taken);
      drain("response");
    end
    expect_latency_samples(samples, 4, "responses");

    // sweeps: the youngest crossing member ends, older ones are swept or end themselves
    samples = model.latency_samples;
    x = pool[8];
    open_auction(x, 0, 1000, 5, 200);
    open_auction(x, 1, 1200, 6, 201);
    open_auction(x, 0, 900, 7, 202);
    open_auction(x, 0, 1100, 8, 203);
    drain("sweep setup");
    closes = closes_taken;
    send_event(make_quote(x, 24'd0, 24'd1050), taken);
    drain("sweep");
    expect_closes(closes, 4, "sweep of four members");
    x = pool[9];
    open_auction(x, 0, 1100, 5, 200);
    open_auction(x, 0, 900, 6, 201);
    open_auction(x, 0, 1050, 7, 202);
    open_auction(x, 1, 2000, 8, 203);
    drain("sweep setup");
    closes = closes_taken;
    send_event(make_quote(x, 24'd0, 24'd1000), taken);
    drain("mixed sweep");
    expect_closes(closes, 3, "mixed sweep");
    x = pool[10];
    open_auction(x, 1, 1300, 5, 200);
    open_auction(x, 1, 1000, 6, 201);
    open_auction(x, 0, 800, 7, 202);
    drain("sweep setup");
    closes = closes_taken;
    send_event(make_response(x, 0, 24'd1100, 20'd9), taken);
    drain("response sweep");
    expect_closes(closes, 2, "response sweep");
    expect_latency_samples(samples, 3, "sweeps");

    // only the oldest crossing member takes a response
    x = pool[11];
    open_auction(x, 1, 1000, 5, 200);
    open_auction(x, 1, 900, 5, 201);
    drain("taker setup");
    closes = closes_taken;
    send_event(make_response(x, 0, 24'd1000, 20'd3), taken);
    drain("partial");
    expect_closes(closes, 0, "partial response");
    samples = model.latency_samples;
    send_event(make_response(x, 0, 24'd1000, 20'd2), taken);
    drain("fill of the oldest");
    expect_closes(closes, 1, "fill of the oldest");
    expect_latency_samples(samples, 1, "fill of the oldest");

    // empty book sides and responses of the auction's own side cross nothing
    x = pool[12];
    open_auction(x, 1, 0, 5, 200);
    open_auction(pool[18], 0, 24'hFFFFFF, 5, 201);
    drain("edge setup");
    closes = closes_taken;
    send_event(make_quote(x, 24'd0, 24'd0), taken);
    send_event(make_response(x, 1, 24'd0, 20'd100), taken);
    send_event(make_quote(pool[18], 24'd0, 24'd0), taken);
    send_event(make_response(pool[18], 0, 24'hFFFFFF, 20'd100), taken);
    drain("no cross");
    expect_closes(closes, 0, "empty book sides and same-side responses");
    samples = model.latency_samples;
    send_event(make_quote(x, 24'd1, 24'd0), taken);
    drain("lowest bid");
    settle_unlink_hold();
    send_event(make_quote(pool[18], 24'd0, 24'hFFFFFF), taken);
    drain("highest ask");
    expect_closes(closes, 2, "lowest bid and highest ask against extreme limits");
    expect_latency_samples(samples, 2, "extreme limits");

    // back-to-back events on one series: the terms written by one event feed the next
    for (int i = 0; i < 3; i++) begin
      int ids[4];
      x = pool[13 + i];
      open_auction(x, 0, 1000, 100, 200);
      drain("forwarding setup");
      samples = model.latency_samples;
      closes = closes_taken;
      ids[0] = offer_event(make_response(x, 1, 24'd990, 20'd30));
      ids[1] = offer_event(make_response(x, 1, 24'd1000, 20'd30));
      ids[2] = offer_event(make_response(x, 1, 24'd700, 20'd30));
      ids[3] = offer_event(make_response(x, 1, 24'd1000, i == 0 ? 20'd10 : 20'd11));
      for (int j = 0; j < 4; j++)
        wait_event(ids[j], edges[j]);
      for (int j = 1; j < 4; j++)
        if (edges[j] != edges[j - 1] + 3)
          bench_fail($sformatf("forwarding: events taken at cycles %0d and %0d, expected consecutive rounds",
                               edges[j - 1], edges[j]));
      drain("forwarding");
      expect_closes(closes, 1, "forwarded fill");
      expect_latency_samples(samples, 1, "forwarded fill");
    end

    // a fill in one round, then the next member of the series in the next two
    x = pool[16];
    open_auction(x, 0, 1000, 10, 200);
    open_auction(x, 0, 1000, 20, 201);
    drain("chain setup");
    samples = model.latency_samples;
    closes = closes_taken;
    begin
      int ids[3];
      ids[0] = offer_event(make_response(x, 1, 24'd1000, 20'd10));
      ids[1] = offer_event(make_response(x, 1, 24'd1000, 20'd5));
      ids[2] = offer_event(make_response(x, 1, 24'd1000, 20'd15));
      for (int j = 0; j < 3; j++)
        wait_event(ids[j], edges[j]);
      if (edges[1] != edges[0] + 3 || edges[2] != edges[1] + 3)
        bench_fail("chain: events not taken in consecutive rounds");
    end
    drain("chain");
    expect_closes(closes, 2, "chain of fills");
    expect_latency_samples(samples, 1, "chain of fills");

    // a quote that empties the series, then a quote on the emptied series
    x = pool[17];
    open_auction(x, 1, 1000, 10, 200);
    open_auction(x, 1, 1100, 10, 201);
    drain("empty setup");
    closes = closes_taken;
    begin
      int ids[2];
      ids[0] = offer_event(make_quote(x, 24'd1100, 24'd0));
      ids[1] = offer_event(make_quote(x, 24'd2000, 24'd0));
      wait_event(ids[0], edges[0]);
      wait_event(ids[1], edges[1]);
    end
    drain("empty series");
    expect_closes(closes, 2, "emptied series");

    // quotes and responses on several series in consecutive rounds
    for (int i = 0; i < 6; i++)
      open_auction(pool[20 + i], i % 2, 1000, 10, 200);
    drain("burst setup");
    closes = closes_taken;
    for (int i = 0; i < 6; i++)
      void'(offer_event(i % 3 == 0 ? make_response(pool[20 + i], !(i % 2), 24'd1000, 20'd10) :
                        (i % 2 ? make_quote(pool[20 + i], 24'd1000, 24'd0) : make_quote(pool[20 + i], 24'd0, 24'd1000))));
    drain("burst");
    expect_closes(closes, 6, "burst on six series");

    // events of different prices in consecutive rounds on different series:
    // each event would cross its auction at the price of the event before it
    begin
      bit [27:0] buyers[4];
      bit [27:0] sellers[4];
      for (int i = 0; i < 4; i++) begin
        buyers[i] = pool[26 + i];
        sellers[i] = pool[30 + i];
        open_auction(buyers[i], 0, 1000, 100, 200);
        open_auction(sellers[i], 1, 1000, 100, 200);
      end
      drain("price setup");
      closes = closes_taken;
      for (int i = 0; i < 32; i++) begin
        bit [127:0] data;
        int         n;
        n = (i / 2) % 4;
        case (i % 4)
          0: data = make_response(buyers[n], 1, 24'd1001, 20'd200);
          1: data = make_response(sellers[n], 0, 24'd999, 20'd200);
          2: data = make_quote(buyers[n], 24'd999, 24'd1001);
          default: data = make_quote(sellers[n], 24'd999, 24'd1001);
        endcase
        void'(offer_event(data, i % 7 == 6 ? cycle + 3 * urange(1, 3) : 0));
      end
      drain("prices that cross nothing");
      expect_closes(closes, 0, "events that cross nothing at their own prices");

      // each crosses at its own price, and would not at the one before
      for (int i = 0; i < 8; i++)
        void'(offer_event(i % 2 == 0 ? make_response(buyers[i / 2], 1, 24'd1000, 20'd200) :
                                       make_quote(sellers[i / 2], 24'd1000, 24'd1001)));
      drain("prices that cross");
      expect_closes(closes, 8, "events that cross at their own prices");
    end
    start_beside_event();
    print_latency = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Run: series_mix
  // ---------------------------------------------------------------------------

  // Closes every open member of a series with a quote whose ask crosses any
  // buy auction and whose bid crosses any sell auction.
  task automatic close_series(bit [27:0] number);
    longint taken;
    if (members_of(number) != 0) begin
      send_event(make_quote(number, 24'hFFFFFF, 24'd1), taken);
      drain("series closed");
    end
  endtask

  // A response fills one member of a series partly, and the expiry of a
  // member is issued in the next round or the one after: the expiry's closes
  // carry the sizes that the response left. The timebase that makes the
  // member due is sampled at the given offset from the event's edge, late
  // enough that the expiry cannot act before the event. Spacer
  // auctions in bank 0 put the members of the series in different rows.
  task automatic fill_then_expiry(bit [27:0] v, int count, int filled, int target, int offset, int spacers = 0);
    bit [27:0] spacer[$];
    longint    t0;
    longint    at;
    longint    taken;
    int        closes;
    int        id;
    t0 = tbase_value;
    for (int i = 0; i < spacers; i++) begin
      bit [27:0] number;
      number = pick_series();
      spacer.push_back(number);
      open_auction(number, 1, 5000, 3, 60);
    end
    for (int i = 0; i < count; i++)
      open_auction(v, 0, i < filled ? 900 : 1000, 60 - 10 * i, i == target ? 40 : 44 + i);
    walker_to(t0 + 39);
    drain("fill and expiry setup");
    closes = closes_taken;
    at = next_phase0(cycle + 12);
    id = offer_event(make_response(v, 1, 24'd950, 20'd7), at);
    wait_edge(at + offset - 1);
    tbase_value = t0 + 40;
    tbase_time = tbase_value;
    wait_event(id, taken);
    if (taken != at)
      bench_fail($sformatf("fill and expiry: event taken at cycle %0d, expected %0d", taken, at));
    drain("fill and expiry");
    if (trace)
      $display("trace cycle %0d: fill and expiry %0d/%0d/%0d offset %0d: event at %0d, last expiry close at %0d", cycle,
               count, filled, target, offset, taken, model.last_close_edge);
    expect_closes(closes, target + 1, "expiry after a partial fill");
    close_series(v);
    foreach (spacer[i])
      close_series(spacer[i]);
  endtask

  // Opens spacer series: spacer i takes ((layout >> 3i) & 7) auctions, one a
  // bank from bank 0, so that later series land in different rows.
  task automatic open_spacers(int layout, ref bit [27:0] spacer[$]);
    for (int i = 0; i < 3; i++) begin
      bit [27:0] number;
      number = pick_series();
      spacer.push_back(number);
      for (int j = 0; j < ((layout >> (3 * i)) & 7); j++)
        open_auction(number, 1, 5000, 3, 250);
    end
  endtask

  // As the fill and expiry above, with four members whose rows differ from
  // bank to bank. With reorder, the two oldest of four first close and two
  // more are opened, so that the members lie in banks 2, 3, 0 and 1.
  task automatic layout_fill_expiry(int layout, bit reorder, int filled, int offset);
    bit [27:0] spacer[$];
    bit [27:0] v;
    longint    t0;
    longint    at;
    longint    taken;
    int        closes;
    int        id;
    wait_cycles(ROW_MARGIN + 10);
    t0 = tbase_value;
    open_spacers(layout, spacer);
    v = pick_series();
    if (reorder) begin
      for (int i = 0; i < 4; i++)
        open_auction(v, 0, i < 2 ? 1000 : 900, 70 + i, i < 2 ? 200 : 50 + i);
      send_event(make_quote(v, 24'd0, 24'd950), taken);
      drain("reorder");
      for (int i = 2; i < 4; i++)
        open_auction(v, 0, i == filled ? 1000 : 900, 60 - 10 * i, i == 3 ? 40 : 46);
    end else
      for (int i = 0; i < 4; i++)
        open_auction(v, 0, i == filled ? 1000 : 900, 60 - 10 * i, i == 3 ? 40 : 44 + i);
    walker_to(t0 + 39);
    drain("layout setup");
    if (trace)
      $display("trace cycle %0d: layout 0x%03h: members in rows %0d.%0d %0d.%0d %0d.%0d %0d.%0d", cycle, layout,
               member(v, 0).bank, member(v, 0).row, member(v, 1).bank, member(v, 1).row, member(v, 2).bank,
               member(v, 2).row, member(v, 3).bank, member(v, 3).row);
    closes = closes_taken;
    at = next_phase0(cycle + 12);
    id = offer_event(make_response(v, 1, 24'd950, 20'd7), at);
    wait_edge(at + offset - 1);
    tbase_value = t0 + 40;
    tbase_time = tbase_value;
    wait_event(id, taken);
    drain("layout fill and expiry");
    expect_closes(closes, 4, "expiry of the youngest after a partial fill");
    foreach (spacer[i])
      close_series(spacer[i]);
  endtask

  // An expiry of the one remaining member of a series, in bank 3 at row 1,
  // issued in the round after a response fills the member of another series
  // at row 0 of bank 3 partly: the expiry must carry its own terms, not the
  // ones that the response has just written.
  task automatic lone_member_expiry(int offset);
    bit [27:0] x;
    bit [27:0] y;
    longint    t0;
    longint    at;
    longint    taken;
    int        id;

    if (offset == -5)
      expire_everything("before the lone member");
    wait_cycles(ROW_MARGIN + 10);
    t0 = tbase_value;
    y = pick_series();
    x = pick_series();
    for (int i = 0; i < 4; i++)
      open_auction(y, 0, i == 3 ? 1000 : 900, 50 + i, 200);
    for (int i = 0; i < 4; i++)
      open_auction(x, 1, i == 2 ? 1000 : 3000, 70 + i, i == 3 ? 40 : 200);
    if (member(y, 3).bank != 3 || member(y, 3).row != 0 || member(x, 3).bank != 3 || member(x, 3).row != 1)
      bench_fail("lone member: auctions not in rows 3.0 and 3.1");

    // the three older members of one series close, by a quote on the third
    send_event(make_quote(x, 24'd1500, 24'd0), taken);
    walker_to(t0 + 39);
    drain("lone member setup");
    at = next_phase0(cycle + 12);
    id = offer_event(make_response(y, 1, 24'd950, 20'd9), at);
    wait_edge(at + offset - 1);
    tbase_value = t0 + 40;
    tbase_time = tbase_value;
    wait_event(id, taken);
    drain("lone member");
    if (trace)
      $display("trace cycle %0d: lone member offset %0d: event at %0d, expiry close at %0d", cycle, offset, taken,
               model.last_close_edge);
    if (members_of(x) != 0)
      bench_fail("lone member: the expiry did not close the auction");
    close_series(y);
  endtask

  // The members of a series expire one after another in consecutive side
  // slots, each right after the expiry of the one before it. Spacer series
  // put the members in different rows of their banks first.
  task automatic consecutive_expiries(int layout);
    bit [27:0] spacer[$];
    bit [27:0] x;
    longint    t0;
    int        closes;

    wait_cycles(ROW_MARGIN + 10);
    t0 = tbase_value;
    open_spacers(layout, spacer);
    x = pick_series();
    for (int i = 0; i < 4; i++)
      open_auction(x, i % 2, 1000 + i, 10 + 7 * i, 30 + i);
    set_tbase(t0 + 29);
    drain("consecutive expiries setup");
    closes = closes_taken;
    set_tbase(t0 + 40);
    drain("consecutive expiries");
    expect_closes(closes, 4, "consecutive expiries");
    foreach (spacer[i])
      close_series(spacer[i]);
  endtask

  // A start issued in the round after another operation on its series,
  // whose members lie in several banks: a partial fill, a close by a quote,
  // a start, or an expiry issued right after it.
  task automatic start_after(bit [27:0] v, int kind, int offset);
    longint t0;
    longint at;
    int     members;
    t0 = tbase_value;
    members = kind == 2 ? 2 : 3;
    for (int i = 0; i < members; i++)
      open_auction(v, 0, i == 2 ? 900 : 1000, 30 + i, kind == 3 && i == 1 ? 40 : 200 + i);
    if (kind == 3)
      walker_to(t0 + 39);
    drain("start after setup");
    at = next_phase0(cycle + 12);
    case (kind)
      0: void'(offer_event(make_response(v, 1, 24'd950, 20'd3), at));
      1: void'(offer_event(make_quote(v, 24'd0, 24'd950), at));
      2: void'(offer_start(make_start(v, 1, 24'd1500, 20'd8, 8'd220), at - 2));
      default: begin
        void'(offer_start(make_start(v, 1, 24'd1500, 20'd8, 8'd220), at - 2));
        wait_edge(at - 4);
        tbase_value = t0 + 40;
        tbase_time = tbase_value;
      end
    endcase
    if (kind < 3)
      void'(offer_start(make_start(v, 0, 24'd1000, 20'd9, 8'd210), at + offset));
    wait_starts_done();
    drain("start after");
    close_series(v);
  endtask

  // Two starts back to back whose only permitted row is released around
  // them, by a fence delivered at a chosen edge: the first keeps its place
  // and takes the row whenever its final view has it (interface
  // specification, section 6.5).
  task automatic start_reissue_order();
    bit [27:0] single[256];
    int        first_got;
    int        early_got;

    quiet_links();
    expire_everything("before the reissue");
    wait_cycles(ROW_MARGIN + 40);

    // bank 0 full: a series of one auction in every set
    for (int set = 0; set < 256; set++) begin
      do single[set] = series_in_set(8'(set), 20'($urandom));
      while (model.series_map.exists(single[set]) && model.series_map[single[set]].members.size() != 0);
      void'(offer_start(make_start(single[set], 0, 24'd1000, 20'(1 + set), 8'd250)));
    end
    wait_starts_done();
    drain("bank 0 full");
    for (int set = 0; set < 256; set++)
      if (members_of(single[set]) != 1 || member(single[set], 0).bank != 0)
        bench_fail("reissue: bank 0 not filled by one-auction series");

    first_got = 0;
    early_got = 0;
    for (int trial = 0; trial < 12; trial++) begin
      bit [27:0] x;
      bit [27:0] y;
      bit [7:0]  tag;
      int        row;
      int        offset;
      longint    fence_edge;
      longint    taken;
      offset = trial - 8;

      // two series of three auctions in banks 1 to 3
      x = pick_series();
      for (int i = 0; i < 3; i++)
        open_auction(x, 1, 1500, 20 + i, 240 + i);
      y = pick_series();
      for (int i = 0; i < 3; i++)
        open_auction(y, 1, 1500, 30 + i, 240 + i);
      drain("reissue setup");

      // one auction of bank 0 closes with its fence held
      row = member(single[7 + 19 * trial], 0).row;
      fence_mode = FENCE_HOLD;
      send_event(make_quote(single[7 + 19 * trial], 24'd0, 24'd1000), taken);
      wait_in_flight(tag);
      wait_cycles(30);
      void'(held_fences.pop_front());
      fence_mode = FENCE_AUTO;
      fence_edge = cycle + 12;
      injected_fences.push_back('{due: fence_edge, tag: tag});
      void'(offer_start(make_start(x, 0, 24'd1000, 20'd77, 8'd200), fence_edge + offset));
      void'(offer_start(make_start(y, 0, 24'd1000, 20'd88, 8'd200)));
      wait_starts_done();
      drain("reissue");
      if (members_of(x) == 4 && member(x, 3).bank == 0 && member(x, 3).row == row) begin
        first_got++;
        if (offset < 0)
          early_got++;
      end
      if (trace)
        $display("trace cycle %0d: reissue offset %0d: first start %0s, second %0s", cycle, offset,
                 members_of(x) == 4 ? "admitted" : "refused", members_of(y) == 4 ? "admitted" : "refused");

      // the row is filled again when neither start took it
      if (members_of(x) == 3 && members_of(y) == 3) begin
        bit [27:0] z;
        z = pick_series();
        wait_cycles(ROW_MARGIN);
        open_auction(z, 0, 1000, 5, 250);
      end
    end
    if (first_got == 0 || early_got == 0)
      bench_fail($sformatf("reissue: the first start took the released row in %0d trials, %0d of them offered before the fence",
                           first_got, early_got));
    expire_everything("reissue");
  endtask

  task automatic run_series_mix();
    bit [27:0] x;
    bit [27:0] y;
    bit [27:0] z;
    bit [27:0] w;
    longint    taken;
    longint    at;
    longint    t0;
    int        ids[8];
    int        closes;

    make_pool(24);
    quiet_links();
    t0 = tbase_value + 32'h100;
    set_tbase(t0);
    wait_cycles(8);
    x = pool[0];
    y = pool[1];
    z = pool[2];
    w = pool[3];

    // four starts back to back fold into one index way, a fifth finds the series full
    ids[0] = offer_start(make_start(x, 1, 24'd2000, 20'd11, 8'd100));
    ids[1] = offer_start(make_start(x, 0, 24'd1000, 20'd12, 8'd110));
    ids[2] = offer_start(make_start(x, 0, 24'd900, 20'd13, 8'd120));
    ids[3] = offer_start(make_start(x, 1, 24'd3000, 20'd14, 8'd130));
    ids[4] = offer_start(make_start(x, 0, 24'd500, 20'd15, 8'd135));
    wait_starts_done();
    drain("four starts");
    if (members_of(x) != 4)
      bench_fail("series_mix: four back-to-back starts did not all open");

    // an event and a start of one series on the same edge: the start sees the
    // event's closes (two members end), and must be issued again if its first
    // view still lists them; the younger start waits behind it
    closes = closes_taken;
    at = next_phase0(cycle + 6);
    ids[0] = offer_event(make_quote(x, 24'd0, 24'd1000), at);
    ids[1] = offer_start(make_start(x, 0, 24'd500, 20'd21, 8'd140), at);
    ids[2] = offer_start(make_start(x, 0, 24'd500, 20'd22, 8'd150));
    ids[3] = offer_start(make_start(x, 0, 24'd500, 20'd23, 8'd160));
    wait_event(ids[0], taken);
    if (taken != at)
      bench_fail($sformatf("series_mix: event taken at cycle %0d, expected %0d", taken, at));
    wait_starts_done();
    drain("event and start on one edge");
    expect_closes(closes, 2, "event before start");
    if (members_of(x) != 4)
      bench_fail($sformatf("series_mix: %0d members after the event and two starts, expected 4", members_of(x)));

    // an event in the round of the sample that makes a member due: the event
    // acts first, and the expiry sees the size it left
    closes = closes_taken;
    at = next_phase0(cycle + 6);
    void'(offer_event(make_response(x, 1, 24'd900, 20'd5), at));
    wait_edge(at - 1);
    tbase_value = t0 + 120;
    tbase_time = t0 + 120;
    drain("event then expiry");
    expect_closes(closes, 1, "expiry after a partial fill");

    // an event that closes a member in the round of its expiry sample
    closes = closes_taken;
    at = next_phase0(cycle + 6);
    void'(offer_event(make_quote(x, 24'd3000, 24'd0), at + 3));
    wait_edge(at - 1);
    tbase_value = t0 + 130;
    tbase_time = t0 + 130;
    drain("event closes before expiry");
    expect_closes(closes, 1, "close by event, expiry finds it closed");

    set_tbase(t0 + 160);
    drain("remaining members of the first series");

    // a start and an expiry of one series in the same round: the start takes
    // bank 0 whichever comes first, and the expiry sweeps the older member
    open_auction(y, 0, 2000, 10, 200);
    open_auction(y, 0, 1000, 10, 210);
    open_auction(y, 0, 1000, 10, 150);
    send_event(make_quote(y, 24'd0, 24'd1500), taken);
    drain("start and expiry setup");
    closes = closes_taken;
    at = cycle + 4;
    void'(offer_start(make_start(y, 1, 24'd4000, 20'd31, 8'd250), at));
    wait_edge(at - 1);
    tbase_value = tbase_value + 150;
    tbase_time = tbase_value;
    wait_starts_done();
    drain("start and expiry");
    expect_closes(closes, 2, "expiry with sweep beside a start");
    if (members_of(y) != 1 || member(y, 0).bank != 0)
      bench_fail("series_mix: start beside an expiry did not take bank 0");

    // expiries of one series in consecutive slots, and a younger member that
    // expires first and sweeps an older one
    t0 = tbase_value;
    open_auction(z, 0, 1000, 41, 10);
    open_auction(z, 1, 1000, 42, 11);
    open_auction(z, 0, 1000, 43, 12);
    open_auction(w, 0, 1000, 44, 50);
    open_auction(w, 1, 1000, 45, 40);
    drain("expiry setup");
    closes = closes_taken;
    set_tbase(t0 + 12);
    drain("consecutive expiries");
    expect_closes(closes, 3, "consecutive expiries");
    set_tbase(t0 + 45);
    drain("younger expiry");
    expect_closes(closes, 5, "younger expiry sweeps the older member");
    set_tbase(t0 + 60);
    drain("older slot");
    expect_closes(closes, 5, "slot of a swept auction");

    // back-to-back events on one series alternating with its starts
    for (int round = 0; round < 6; round++) begin
      bit [27:0] v;
      v = pool[4 + round];
      for (int i = 0; i < 3; i++)
        open_auction(v, i % 2, 1000 + 10 * i, 20, 100 + i);
      drain("alternation setup");
      at = next_phase0(cycle + 6);
      void'(offer_event(make_response(v, 1, 24'd1000, 20'(5 + round)), at));
      void'(offer_event(make_quote(v, 24'd0, 24'(1005 + round)), at + 3));
      void'(offer_event(make_response(v, 0, 24'd1010, 20'd30), at + 6));
      void'(offer_start(make_start(v, 0, 24'd1000, 20'd9, 8'd200), at + 6 + round % 3));
      void'(offer_start(make_start(v, 1, 24'd1000, 20'd9, 8'd210)));
      wait_starts_done();
      drain("alternation");
    end

    // expiries issued right after a partial fill of their series
    set_tbase(tbase_value + 300);
    drain("before the fills");
    begin
      int combos[7][4] = '{'{3, 0, 0, 0}, '{3, 0, 2, 0}, '{3, 1, 1, 0}, '{3, 1, 2, 0}, '{3, 2, 2, 0},
                           '{4, 1, 3, 0}, '{4, 3, 3, 0}};
      int trial;
      trial = 0;
      foreach (combos[c])
        for (int offset = -3; offset <= 0; offset++) begin
          fill_then_expiry(pool[16 + trial % 8], combos[c][0], combos[c][1], combos[c][2], offset, combos[c][3]);
          trial++;
        end
    end

    // the same with the members of the series in different rows, and in
    // banks 2, 3, 0 and 1
    for (int offset = -3; offset <= -2; offset++) begin
      layout_fill_expiry('o24, 0, 1, offset);
      layout_fill_expiry('o24, 0, 3, offset);
      layout_fill_expiry('o241, 0, 1, offset);
      layout_fill_expiry('o12, 1, 3, offset);
      layout_fill_expiry('o4, 1, 3, offset);
      layout_fill_expiry('o4, 1, 2, offset);
    end

    // members of one series expiring one after another from different rows
    begin
      int layouts[7] = '{'o1, 'o11, 'o111, 'o3, 'o24, 'o222, 'o333};
      foreach (layouts[i])
        consecutive_expiries(layouts[i]);
    end

    // an expiry of a series' one member right after a fill elsewhere in its bank
    for (int offset = -5; offset <= 0; offset++)
      lone_member_expiry(offset);

    // starts and expiries right after another operation on their series
    for (int kind = 0; kind < 4; kind++)
      for (int offset = -1; offset <= (kind < 2 ? 3 : -1); offset++)
        start_after(pool[16 + (kind * 5 + offset + 1) % 8], kind, offset);

    // a start issued again keeps its place
    start_reissue_order();

    // random traffic on a few series, with starts and events as close as the
    // ordering rules make their outcome certain
    pool = pool[10:15];
    traffic_defaults();
    event_mix = MIX_HEAVY;
    start_gap = 4;
    window_min = 4;
    window_max = 30;
    tbase_period = 6;
    full_start_pct = 30;
    random_events = 1;
    random_starts = 1;
    wait_cycles(6000);
    stop_traffic();
    drain("series traffic");
    print_latency = model.latency_samples != 0;
  endtask

  // ---------------------------------------------------------------------------
  // Run: timebase
  // ---------------------------------------------------------------------------

  // An expiry that must wait for close queue room while an event closes its
  // auction (interface specification, section 6.6). The queue is filled with
  // the fences held, one fence lets exactly one close go, and the room that
  // this frees is taken by the event that closes the auction, just as the
  // auction falls due. The expiry then waits with the fences held, and after
  // them a new auction takes the freed row and must stay open.
  task automatic cancel_waiting_expiry(int offset);
    bit [27:0] a;
    bit [27:0] b;
    bit [27:0] pressure[$];
    bit [7:0]  tag;
    longint    t0;
    longint    taken;
    longint    began;
    int        id;

    quiet_links();
    expire_everything("before the cancel");
    wait_cycles(ROW_MARGIN + 40);
    t0 = tbase_value;
    a = pick_series();
    open_auction(a, 0, 1000, 10, 20);
    if (member(a, 0).bank != 0 || member(a, 0).row != 0)
      bench_fail("cancel: first auction not in row 0.0");
    for (int i = 0; i < 56; i++) begin
      bit [27:0] p;
      p = pick_series();
      pressure.push_back(p);
      void'(offer_start(make_start(p, 0, 24'd1000, 20'(10 + i), 8'd250)));
      wait_starts_done();
    end
    walker_to(t0 + 19);
    drain("cancel setup");

    // the close queue fills with the fences held
    fence_mode = FENCE_HOLD;
    foreach (pressure[i])
      void'(offer_event(make_quote(pressure[i], 24'd0, 24'd1000)));
    while (event_ready_low_run < 60)
      @(negedge clk);

    // one close goes and the event offered takes its room, so that the event
    // that closes the auction is offered next
    model.series_map[a].race_hold = 1;
    id = next_request_id++;
    event_requests.push_front('{data: make_quote(a, 24'd0, 24'd1000), offer_edge: 0, race: EVENT_HOLD, id: id});
    taken = events_taken;
    tag = held_fences.pop_front();
    injected_fences.push_back('{due: cycle + 1, tag: tag});
    while (events_taken == taken)
      @(negedge clk);
    wait_cycles(20);

    // one more close goes; its room takes the event, and the auction falls due
    if (!event_busy || event_id != id)
      bench_fail("cancel: the event of the auction is not offered");
    tag = held_fences.pop_front();
    injected_fences.push_back('{due: cycle + 1, tag: tag});
    wait_cycles(1 + offset);
    tbase_value = t0 + 20;
    tbase_time = tbase_value;
    wait_event(id, taken);
    wait_cycles(300);
    if (members_of(a) != 0)
      bench_fail("cancel: the event did not close the auction");

    // fences return, the row comes back and a new auction takes it
    release_fences();
    began = cycle;
    while (model.row_state[0][0] != ROW_RELEASED && cycle < began + 4000)
      @(negedge clk);
    wait_cycles(ROW_MARGIN + 10);
    b = pick_series();
    open_auction(b, 1, 2000, 33, 200);
    if (member(b, 0).bank != 0 || member(b, 0).row != 0)
      bench_fail($sformatf("cancel: new auction in row %0d.%0d, expected the freed row 0.0", member(b, 0).bank,
                           member(b, 0).row));
    drain("cancel");
    wait_cycles(200);
    if (members_of(b) != 1)
      bench_fail("cancel: the new auction in the freed row was closed");
  endtask

  // Lets one held fence go, so that exactly one close leaves the queue. With
  // a phase, the fence is sampled in a cycle of that phase.
  task automatic release_one_fence(int settle, int phase = -1);
    longint   due;
    int       waited;
    bit [7:0] tag;
    waited = 0;
    while (held_fences.size() == 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (held_fences.size() == 0) begin
      bench_fail("no close waits for its fence");
      return;
    end
    tag = held_fences.pop_front();
    due = phase < 0 ? cycle + 1 : next_phase0(cycle + 3) + phase;
    injected_fences.push_back('{due: due, tag: tag});
    wait_cycles(settle);
  endtask

  // Series of one auction each in bank 0, for events that fill the close queue
  task automatic open_pressure(int count, ref bit [27:0] pressure[$]);
    for (int i = 0; i < count; i++) begin
      bit [27:0] p;
      p = pick_series();
      pressure.push_back(p);
      void'(offer_start(make_start(p, 0, 24'd1000, 20'(10 + i), 8'd250)));
      wait_starts_done();
    end
  endtask

  // Fills the close queue with the fences held, then lets fences go one at a
  // time until every pressure event is in and four entries are free. Events
  // are then accepted, and an expiry, which needs four entries besides those
  // held for book_evt_ready, waits.
  task automatic leave_four_free(ref bit [27:0] pressure[$], input int count);
    int waited;
    fence_mode = FENCE_HOLD;
    for (int i = 0; i < count; i++)
      void'(offer_event(make_quote(pressure[i], 24'd0, 24'd1000)));
    waited = 0;
    while (event_ready_low_run < 60 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (event_ready_low_run < 60)
      bench_fail("pressure events did not fill the close queue");
    while (event_busy || event_requests.size() != 0)
      release_one_fence(30);
    release_one_fence(30);
  endtask

  // Three auctions of different series share one wheel slot. The first two
  // fall due and wait for close queue room, so the walker cannot follow the
  // list to the third, which an event then closes. The walker must drop the
  // third and read the slot again, and the two expiries act once the fences
  // return.
  task automatic follow_withdrawn();
    bit [27:0] listed[3];
    bit [27:0] pressure[$];
    longint    t0;
    longint    taken;
    int        id;

    quiet_links();
    expire_everything("before the withdrawn follow");
    t0 = tbase_value;
    for (int i = 0; i < 3; i++) begin
      listed[i] = pick_series();
      open_auction(listed[i], 0, 1000, 10 + i, 20);
    end
    open_pressure(50, pressure);
    walker_to(t0 + 19);
    drain("withdrawn follow setup");
    leave_four_free(pressure, 50);

    model.series_map[listed[2]].race_hold = 1;
    tbase_value = t0 + 20;
    tbase_time = tbase_value;
    wait_cycles(40);
    id = next_request_id++;
    event_requests.push_back('{data: make_quote(listed[2], 24'd0, 24'd1000), offer_edge: 0, race: EVENT_HOLD, id: id});
    wait_event(id, taken);
    wait_cycles(40);
    release_fences();
    drain("withdrawn follow");
    foreach (listed[i])
      if (members_of(listed[i]) != 0)
        bench_fail($sformatf("withdrawn follow: auction %0d of the slot still open", i));
  endtask

  // An expiry waits for close queue room when an event closes its auction
  // (interface specification, section 6.6). The queue is then kept full, one
  // pressure event for every fence, until the auction's own close has been
  // acknowledged and a new auction of the same series has taken the freed
  // row. Only then does room come back. An expiry that was not cancelled
  // would now find the new auction in its row and close it. Room that comes
  // back at the end of a phase-2 cycle goes to an expiry, not to the waiting
  // event (interface specification, section 5.3), so an uncancelled expiry
  // could issue early and find nothing. The fences are therefore sampled in
  // cycles of one phase, and each of the three phases is run.
  task automatic cancel_before_reuse(int phase);
    bit [27:0] x;
    bit [27:0] pressure[$];
    longint    t0;
    longint    taken;
    longint    began;
    int        id;

    quiet_links();
    expire_everything("before the cancel and reuse");
    wait_cycles(ROW_MARGIN + 40);
    t0 = tbase_value;
    x = pick_series();
    open_auction(x, 0, 1000, 10, 20);
    if (member(x, 0).bank != 0 || member(x, 0).row != 0)
      bench_fail("cancel and reuse: first auction not in row 0.0");
    open_pressure(110, pressure);
    walker_to(t0 + 19);
    drain("cancel and reuse setup");
    leave_four_free(pressure, 50);

    // the auction falls due; its expiry waits for room
    model.series_map[x].race_hold = 1;
    tbase_value = t0 + 20;
    tbase_time = tbase_value;
    wait_cycles(40);

    // an event closes it meanwhile
    id = next_request_id++;
    event_requests.push_back('{data: make_quote(x, 24'd0, 24'd1000), offer_edge: 0, race: EVENT_HOLD, id: id});
    wait_event(id, taken);

    // Every fence, the auction's own too, lets one more pressure event in. The
    // first waits until the event's unused entries are back, or they would
    // meet its room at the end of a phase-2 cycle and go to the expiry.
    wait_cycles(10);
    for (int i = 50; i < pressure.size(); i++)
      void'(offer_event(make_quote(pressure[i], 24'd0, 24'd1000)));
    began = cycle;
    while (!(model.in_flight_valid && model.in_flight.auction.series == x) && cycle < began + 20000)
      release_one_fence(30, phase);
    if (!(model.in_flight_valid && model.in_flight.auction.series == x))
      bench_fail("cancel and reuse: the close of the auction never sent");
    if (!event_busy)
      bench_fail("cancel and reuse: pressure events ran out before the close of the auction");
    release_one_fence(30, phase);

    // the row comes back and the series takes it again, with the queue still full
    began = cycle;
    while (model.row_state[0][0] != ROW_RELEASED && cycle < began + 2000)
      @(negedge clk);
    wait_cycles(ROW_MARGIN + 10);
    open_auction(x, 1, 2000, 33, 200);
    if (member(x, 0).bank != 0 || member(x, 0).row != 0)
      bench_fail($sformatf("cancel and reuse: new auction in row %0d.%0d, expected the freed row 0.0",
                           member(x, 0).bank, member(x, 0).row));
    if (event_ready_low_run < ROW_MARGIN)
      bench_fail("cancel and reuse: the close queue had room before the row was taken again");

    // room comes back
    release_fences();
    drain("cancel and reuse");
    wait_cycles(200);
    if (members_of(x) != 1 || member(x, 0).limit != 2000)
      bench_fail("cancel and reuse: the new auction in the freed row was closed");
    close_series(x);
  endtask

  // An expiry and a book event both wait for the last four free close queue
  // entries (interface specification, sections 5.3 and 6.2). Auction A is
  // due, the walker has passed its slot, and the event that crosses A is
  // offered. One fence then brings the fourth entry back, sampled at the end
  // of a cycle of the given phase. Room that comes back at the end of a
  // phase-2 cycle goes to the expiry, which closes A as expired. Otherwise
  // the event takes it and closes A, and the expiry, although found due
  // earlier, is cancelled, since an expiry is decided only when it issues.
  // In that case the queue is then kept full, one pressure event for every
  // fence, until A's row has been freed and taken by a new start, so that an
  // expiry left waiting would find the new auction in the row.
  task automatic room_contest(int phase);
    bit [27:0] a;
    bit [27:0] pressure[$];
    bit [31:0] expired;
    bit [31:0] value;
    bit [7:0]  tag;
    bit        expiry_first;
    longint    t0;
    longint    taken;
    longint    due;
    longint    began;
    int        id;
    string     where;

    expiry_first = phase == 1;
    where = $sformatf("room contest, fence at the end of a phase-%0d cycle", phase);
    quiet_links();
    expire_everything("before the room contest");
    wait_cycles(ROW_MARGIN + 40);
    t0 = tbase_value;
    a = pick_series();
    open_auction(a, 0, 1000, 10, 20);
    if (member(a, 0).bank != 0 || member(a, 0).row != 0)
      bench_fail($sformatf("%s: first auction not in row 0.0", where));
    open_pressure(110, pressure);
    walker_to(t0 + 19);
    drain("room contest setup");
    leave_four_free(pressure, 50);

    // one more event takes the four free entries and gives three back
    send_event(make_quote(pressure[50], 24'd0, 24'd1000), taken);
    wait_cycles(30);

    // A falls due and the walker passes its slot, so its expiry waits for room
    reg_read(REG_COUNTER0 + 4 * CNT_CLOSES_EXPIRED, expired);
    model.series_map[a].race_hold = 1;
    walker_to(t0 + 21);

    // the event that crosses A waits as well
    id = next_request_id++;
    event_requests.push_back('{data: make_quote(a, 24'd0, 24'd1000), offer_edge: 0, race: EVENT_HOLD, id: id});
    wait_cycles(30);
    if (event_taken_edge.exists(id))
      bench_fail($sformatf("%s: the event was taken with three entries free", where));

    // one fence, and the close behind it frees the fourth entry
    tag = held_fences.pop_front();
    due = next_phase0(cycle + 3) + phase;
    injected_fences.push_back('{due: due, tag: tag});
    if (expiry_first) begin
      wait_edge(due + 30);
      if (event_taken_edge.exists(id))
        bench_fail($sformatf("%s: the event took the entries, expected the waiting expiry", where));
      model.series_map[a].race_hold = 0;
      wait_cycles(2);
      release_fences();
      wait_event(id, taken);
      drain(where);
    end else begin
      wait_event(id, taken);
      if (taken < 0 || taken > due + 4)
        bench_fail($sformatf("%s: the event taken %0d cycles after the fence, expected at most 4", where,
                             taken - due));

      // Every fence, A's own too, is sampled in that phase and lets one more
      // pressure event in, so that no room goes to an expiry left waiting.
      // The entries that the event returns come back at the end of a phase-2
      // cycle, so the first fence waits until they are back.
      wait_cycles(10);
      for (int i = 51; i < pressure.size(); i++)
        void'(offer_event(make_quote(pressure[i], 24'd0, 24'd1000)));
      began = cycle;
      while (!(model.in_flight_valid && model.in_flight.auction.series == a) && cycle < began + 20000)
        release_one_fence(30, phase);
      if (!(model.in_flight_valid && model.in_flight.auction.series == a))
        bench_fail($sformatf("%s: the close of A never sent", where));
      if (!event_busy)
        bench_fail($sformatf("%s: pressure events ran out before the close of A", where));
      release_one_fence(30, phase);

      // the row comes back and a new start takes it, with the queue still full
      began = cycle;
      while (model.row_state[0][0] != ROW_RELEASED && cycle < began + 2000)
        @(negedge clk);
      wait_cycles(ROW_MARGIN + 10);
      open_auction(a, 1, 2000, 33, 200);
      if (member(a, 0).bank != 0 || member(a, 0).row != 0)
        bench_fail($sformatf("%s: new auction in row %0d.%0d, expected the freed row 0.0", where, member(a, 0).bank,
                             member(a, 0).row));
      if (event_ready_low_run < ROW_MARGIN)
        bench_fail($sformatf("%s: the close queue had room before the row was taken again", where));
      release_fences();
      drain(where);
      wait_cycles(200);
      if (members_of(a) != 1 || member(a, 0).limit != 2000)
        bench_fail($sformatf("%s: the new auction in the freed row was closed", where));
    end

    // A closed exactly once, as expired only when the expiry won the room
    reg_read(REG_COUNTER0 + 4 * CNT_CLOSES_EXPIRED, value);
    if (value - expired != 32'(expiry_first))
      bench_fail($sformatf("%s: %0d closes sent as expired, expected %0d", where, value - expired, expiry_first));
    close_series(a);
  endtask

  // Starts with a window of one tick while the timebase jumps right after
  // each is taken, with appends and unlinks queued around them: the walker
  // must not pass an auction that is admitted but not yet listed.
  task automatic window_one_jumps();
    bit [27:0] fodder[12];
    bit [27:0] quick[$];
    longint    taken;

    quiet_links();
    for (int i = 0; i < 12; i++) begin
      fodder[i] = pick_series();
      void'(offer_start(make_start(fodder[i], i % 2, 24'd1000, 20'(40 + i), 8'd240)));
      wait_starts_done();
    end
    drain("window one setup");
    for (int i = 0; i < 24; i++) begin
      bit [27:0] q;
      int        id;
      q = pick_series();
      quick.push_back(q);
      id = offer_start(make_start(q, i % 2, 24'd1000, 20'(60 + i), 8'd1));
      if (i % 2 == 0)
        void'(offer_event((i / 2) % 2 ? make_quote(fodder[i / 2], 24'd1000, 24'd0) :
                                        make_quote(fodder[i / 2], 24'd0, 24'd1000)));
      if (i % 3 == 0)
        void'(offer_start(make_start(pick_series(), 0, 24'd1000, 20'd5, 8'(100 + i))));
      wait_start(id, taken);
      wait_cycles(i % 7);
      set_tbase(tbase_value + 1 + i % 4);
    end
    wait_starts_done();
    set_tbase(tbase_value + 2);
    wait_cycles(600);
    if (model.expiry_pending.size() != 0 || model.expiry_outstanding != 0)
      bench_fail($sformatf("window one: %0d expiries not made 600 cycles after they fell due",
                           model.expiry_pending.size() + model.expiry_outstanding));
    foreach (quick[i])
      if (members_of(quick[i]) != 0)
        bench_fail($sformatf("window one: auction %0d.%0d of series 0x%07h (expiry tick %0d..%0d) passed over by the walker, timebase %0d",
                             member(quick[i], 0).bank, member(quick[i], 0).row, quick[i], member(quick[i], 0).tick_lo,
                             member(quick[i], 0).tick_hi, tbase_value));
    drain("window one");
  endtask

  // The core reset and its clear end with the timebase at 0xFFFFFFD7, and
  // the timebase then steps one tick every 20 cycles through 0xFFFFFFFF to
  // 0 and on (interface specification, sections 2.3 and 6.3). The wrap sets
  // time_backward, and the walker steps on from 0xFFFF to 0x0000 and expires
  // every auction at its tick, before the wrap and after it. Each expiry close
  // must have left within two ticks of its tick.
  task automatic walker_wrap();
    int        windows[6] = '{10, 30, 40, 41, 60, 200};
    bit [27:0] wrapped[6];
    longint    ticks[6];
    bit        checked[6];
    longint    reached;

    quiet_links();
    expire_everything("before the wrap");
    set_tbase(32'hFFFF_FFD7);
    core_reset_pulse(20.0, 0);
    foreach (windows[i]) begin
      wrapped[i] = pick_series();
      void'(offer_start(make_start(wrapped[i], i % 2, 24'd1000, 20'(10 + i), 8'(windows[i]))));
    end
    wait_starts_done();
    drain("wrap setup");
    foreach (wrapped[i]) begin
      checked[i] = 0;
      ticks[i] = -1;
      if (members_of(wrapped[i]) != 1)
        bench_fail($sformatf("wrap: start with a window of %0d not admitted", windows[i]));
      else
        ticks[i] = member(wrapped[i], 0).tick_hi;
    end
    check_walker();

    reached = model.timeline(tbase_value);
    for (int step = 1; step <= 205; step++) begin
      set_tbase(tbase_value + 1);
      reached++;
      wait_cycles(19);
      foreach (wrapped[i])
        if (!checked[i] && ticks[i] >= 0 && ticks[i] + 2 <= reached) begin
          checked[i] = 1;
          if (members_of(wrapped[i]) != 0 || model.series_map[wrapped[i]].expiry_closes.size() != 0)
            bench_fail($sformatf("wrap: auction of window %0d (expiry tick 0x%04h) not expired at timebase 0x%08h",
                                 windows[i], 16'(ticks[i]), tbase_value));
        end

      // the walker's tick just after the wrap and later on
      if (tbase_value == 32'h0000_0003 || tbase_value == 32'h0000_0040) begin
        reg_check(REG_STATUS);
        check_walker();
      end
    end
    drain("wrap", 2000);
    check_walker();
    reg_write(REG_STATUS, 32'h2);

    // a walker held at the wrap leaves auctions open; the reset clears them
    if (model.open_count() != 0 || !model.quiet()) begin
      bench_fail($sformatf("wrap: %0d auctions open and %0d expiry closes missing after the timebase passed every tick",
                           model.open_count(), model.expiry_outstanding));
      core_reset_pulse(20.0, 0);
    end
  endtask

  task automatic run_timebase();
    longint    v;
    longint    at;
    longint    taken;
    bit [31:0] value;
    bit [15:0] previous;
    int        closes;

    make_pool(40);
    quiet_links();

    // a jump of more than 256 ticks: everything due expires, nothing early;
    // odd series have a younger member that expires first and sweeps
    v = tbase_value;
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 2; j++)
        open_auction(pool[i], j, 1000, 11 + 7 * i + j, 30 + 35 * i + (i % 2 == 0 ? 5 * j : 5 * (1 - j)));
    open_auction(pool[6], 0, 1000, 10, 255);
    drain("jump setup");
    closes = closes_taken;
    set_tbase(v + 300);
    drain("jump");
    expect_closes(closes, 13, "jump of 300 ticks");
    check_walker();

    // a walker far behind the timebase passes the slots of new auctions a lap
    // early and must leave them listed
    v = tbase_value + 1000;
    set_tbase(v);
    wait_cycles(2);
    closes = closes_taken;
    for (int i = 0; i < 6; i++)
      open_auction(pool[10 + i], i % 2, 1000, 20 + i, 5 + 11 * i);
    previous = 16'(v - 1000);
    for (int i = 0; i < 4; i++) begin
      reg_read(REG_WALKER, value);
      if (16'(v - value[15:0]) > 16'd1000 || 16'(value[15:0] - previous) > 16'd1000)
        bench_fail($sformatf("WALKER_TICK 0x%04h outside 0x%04h..0x%04h", value[15:0], previous, 16'(v)));
      previous = value[15:0];
    end
    for (int i = 0; i < 60; i++) begin
      reg_read(REG_WALKER, value);
      if (value[15:0] == 16'(v))
        break;
      wait_cycles(100);
    end
    expect_closes(closes, 0, "auctions a lap ahead of the walker");
    for (int step = 0; step < 10; step++) begin
      set_tbase(tbase_value + 7);
      wait_cycles(16);
    end
    drain("lap ahead");
    expect_closes(closes, 6, "auctions a lap ahead, at their own ticks");

    // a backward step is flagged and the walker holds
    v = tbase_value;
    open_auction(pool[16], 0, 1000, 10, 10);
    open_auction(pool[17], 1, 1000, 10, 20);
    drain("backward setup");
    closes = closes_taken;
    set_tbase(v - 20);
    wait_cycles(10);
    reg_check(REG_STATUS);
    set_tbase(v - 5);
    wait_cycles(10);
    set_tbase(v + 9);
    wait_cycles(60);
    expect_closes(closes, 0, "timebase back and forward again");
    set_tbase(v + 10);
    drain("after the backward step");
    expect_closes(closes, 1, "first tick past the held walker");
    set_tbase(v + 25);
    drain("after the backward step");
    expect_closes(closes, 2, "second tick past the held walker");
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h2);
    reg_check(REG_STATUS);

    // an auction closed early whose slot then comes due
    v = tbase_value;
    open_auction(pool[18], 0, 1000, 10, 30);
    closes = closes_taken;
    send_event(make_quote(pool[18], 24'd0, 24'd900), taken);
    drain("early close");
    set_tbase(v + 40);
    drain("slot of a closed auction");
    expect_closes(closes, 1, "slot of an auction closed early");

    // an auction found due around the cycle in which an event closes it,
    // with or without starts ahead of its expiry in the side lane; either may
    // act first, and a new auction of the series then takes the row back
    // with fast fences and must not be expired by the old expiry
    for (int trial = 0; trial < 24; trial++) begin
      bit [27:0] x;
      int        k;
      int        id;
      longint    event_edge;
      k = trial / 2 - 4;
      x = pick_series();
      v = tbase_value;
      open_auction(x, 0, 1000, 10, 20);
      walker_to(v + 19);
      drain("race setup");
      if (trial % 2 == 0)
        for (int j = 0; j < 6; j++)
          void'(offer_start(make_start(pick_series(), 1, 24'd1000, 20'd5, 8'(200 + j))));
      model.series_map[x].race_hold = 1;
      closes = closes_taken;
      at = cycle + 10;
      id = offer_event(make_quote(x, 24'd0, 24'd1000), at + 1 + k, EVENT_RACE);
      wait_edge(at - 1);
      tbase_value = v + 20;
      tbase_time = tbase_value;
      wait_event(id, event_edge);
      void'(offer_start(make_start(x, 0, 24'd900, 20'd7, 8'd150)));
      wait_starts_done();
      drain("race");
      if (trace)
        $display("trace cycle %0d: race %0d: event at %0d, timebase sampled at %0d, %0d expiries won so far", cycle,
                 trial, event_edge, at, model.stat_race_alt);
      if (members_of(x) != 1)
        bench_fail($sformatf("race: %0d auctions of the series open after the race and a new start, expected 1",
                             members_of(x)));
      else if (member(x, 0).limit != 900)
        bench_fail("race: the new auction was closed");
    end
    if (model.stat_race_alt == 0)
      bench_fail("race: the expiry never acted first");
    for (int offset = 0; offset < 4; offset++)
      cancel_waiting_expiry(offset);
    follow_withdrawn();
    for (int phase = 0; phase < 3; phase++)
      cancel_before_reuse(phase);
    for (int phase = 0; phase < 3; phase++)
      room_contest(phase);
    window_one_jumps();

    // a step of bits [31:16] alone back is flagged too
    expire_everything("timebase");
    reg_write(REG_STATUS, 32'h3);
    reg_check(REG_STATUS);
    if (tbase_value >= 32'h0001_0000) begin
      set_tbase(tbase_value - 32'h0001_0000);
      wait_cycles(10);
      reg_check(REG_STATUS);
    end else
      bench_fail("timebase: the run did not cross 2^16 ticks");
    walker_wrap();
  endtask

  // ---------------------------------------------------------------------------
  // Run: collide
  // ---------------------------------------------------------------------------

  task automatic expect_remaining(bit [27:0] number, int index, bit [19:0] wanted, string what);
    if (members_of(number) <= index)
      bench_fail($sformatf("full-width fields: %s: series has %0d open auctions", what, members_of(number)));
    else if (member(number, index).remaining != wanted)
      bench_fail($sformatf("full-width fields: %s: remaining size 0x%05h, expected 0x%05h", what,
                           member(number, index).remaining, wanted));
  endtask

  // Limits, sizes and prices at the top bits of their fields (interface
  // specification, sections 3.1, 3.2 and 4.3 to 4.6), with one member of a
  // series in each bank. Each fill, remaining size and price compare below
  // turns on the highest bit of its field, and the results of the closes
  // carry remaining sizes of 2^19 and more, which the model checks bit by bit.
  task automatic full_width_fields(bit [27:0] f, bit [27:0] g);
    longint taken;
    int     closes;
    bit [3:0] banks;

    open_auction(f, 0, 24'hFFFFFF, 20'hFFFFF, 200);
    open_auction(f, 1, 24'h800000, 20'h80000, 201);
    open_auction(f, 0, 24'h800001, 20'h80001, 202);
    open_auction(f, 1, 24'h000001, 20'h7FFFF, 203);
    banks = '0;
    for (int i = 0; i < 4; i++)
      banks[member(f, i).bank] = 1;
    if (banks != 4'hF)
      bench_fail("full-width fields: the four auctions of the series are not one in each bank");
    drain("full-width fields: starts");
    closes = closes_taken;

    // a sell response of 2^19 against 2^20 - 1: the oldest buy keeps 2^19 - 1
    send_event(make_response(f, 1, 24'h800000, 20'h80000), taken);
    drain("full-width fields: response of 2^19");
    expect_closes(closes, 0, "full-width fields: response of 2^19");
    expect_remaining(f, 0, 20'h7FFFF, "response of 2^19");

    // a buy response of 1 at the top price: the oldest sell (2^19) keeps 2^19 - 1
    send_event(make_response(f, 0, 24'hFFFFFF, 20'h00001), taken);
    drain("full-width fields: response of 1");
    expect_closes(closes, 0, "full-width fields: response of 1");
    expect_remaining(f, 1, 20'h7FFFF, "response of 1 at the top price");

    // a buy response at 2^23 - 1 is below the sell limit of 2^23 and goes to
    // the youngest sell (limit 1)
    send_event(make_response(f, 0, 24'h7FFFFF, 20'h00002), taken);
    drain("full-width fields: response below 2^23");
    expect_closes(closes, 0, "full-width fields: response below 2^23");
    expect_remaining(f, 1, 20'h7FFFF, "response below the sell limit of 2^23");
    expect_remaining(f, 3, 20'h7FFFD, "response below the sell limit of 2^23");

    // a sell response of 2^20 - 1 at 2^23 + 1 fills the oldest buy
    send_event(make_response(f, 1, 24'h800001, 20'hFFFFF), taken);
    drain("full-width fields: filling response");
    expect_closes(closes, 1, "full-width fields: filling response");

    // a quote with ask 2^23 + 1 ends the buy of that limit (2^19 + 1 left) and
    // sweeps the older sell (2^19 - 1 left); the younger sell stays open
    send_event(make_quote(f, 24'd0, 24'h800001), taken);
    drain("full-width fields: quote at 2^23 + 1");
    expect_closes(closes, 3, "full-width fields: quote at 2^23 + 1");
    expect_remaining(f, 0, 20'h7FFFD, "quote at 2^23 + 1");

    // expiries: the last sell (2^19 - 3 left) and a lone buy of 2^19
    open_auction(g, 0, 24'h000001, 20'h80000, 1);
    expire_everything("full-width fields: expiries");
    drain("full-width fields: expiries");
    if (members_of(f) != 0 || members_of(g) != 0)
      bench_fail("full-width fields: auctions left open after their expiry");
  endtask

  task automatic run_collide();
    bit [27:0] y;
    bit [27:0] x;
    bit [27:0] z;
    bit [27:0] abc[3];
    bit [27:0] fill[256];
    longint    at;
    longint    taken;
    int        closes;
    int        id;

    make_pool(12);
    quiet_links();

    // two new series of one set back to back with one way left
    y = fresh_series(8'h5A);
    open_auction(y, 0, 1000, 10, 200);
    do x = fresh_series(8'h5A); while (x == y);
    do z = fresh_series(8'h5A); while (z == y || z == x);
    void'(offer_start(make_start(x, 0, 24'd1000, 20'd11, 8'd200)));
    void'(offer_start(make_start(z, 1, 24'd1000, 20'd12, 8'd201)));
    wait_starts_done();
    if (members_of(x) != 1 || members_of(z) != 0)
      bench_fail("collide: second new series of a set with one way left was not refused");

    // the way comes back when the last auction of a series closes: an event
    // and a start on one edge, the start sees the close
    at = next_phase0(cycle + 6);
    void'(offer_event(make_quote(y, 24'd0, 24'd1000), at));
    void'(offer_start(make_start(z, 1, 24'd1000, 20'd13, 8'd202), at));
    wait_starts_done();
    drain("way freed");
    if (members_of(z) != 1)
      bench_fail("collide: start after the last close of a series did not take the freed way");

    // both ways free: three new series back to back, and a field error first
    abc[0] = series_in_set(8'hA5, 20'h33333);
    abc[1] = series_in_set(8'hA5, 20'h11111);
    abc[2] = series_in_set(8'hA5, 20'h22222);
    for (int i = 0; i < 3; i++)
      void'(offer_start(make_start(abc[i], 0, 24'd1000, 20'(20 + i), 8'd200)));
    void'(offer_start(make_start(series_in_set(8'hA5, 20'h44444), 0, 24'd1000, 20'd0, 8'd200)));
    wait_starts_done();
    if (members_of(abc[0]) != 1 || members_of(abc[1]) != 1 || members_of(abc[2]) != 0)
      bench_fail("collide: three new series of a free set");

    // a full series, and the field error that comes before it
    for (int j = 0; j < 6; j++)
      void'(offer_start(make_start(pool[0], j % 2, 24'd1000, 20'(30 + j), j == 5 ? 8'd0 : 8'(200 + j))));
    wait_starts_done();
    if (members_of(pool[0]) != 4)
      bench_fail("collide: series full");

    // field errors
    void'(offer_start(make_start(pool[1], 0, 24'd1000, 20'd10, 8'd0)));
    void'(offer_start(make_start(pool[1], 0, 24'd1000, 20'd0, 8'd10)));
    for (int b = 81; b < 96; b++) begin
      bit [95:0] data;
      data = make_start(pool[1], b % 2, 24'd1000, 20'(b), 8'd100);
      data[b] = 1;
      void'(offer_start(data));
    end
    wait_starts_done();
    if (members_of(pool[1]) != 0)
      bench_fail("collide: start with a field error admitted");

    // refused book events would each cross the open auction
    open_auction(pool[2], 0, 1000, 10, 200);
    drain("refusal setup");
    closes = closes_taken;
    begin
      bit [127:0] data;
      data = make_quote(pool[2], 24'd0, 24'd1000);
      data[1:0] = 2'd0;
      void'(offer_event(data));
      data[1:0] = 2'd3;
      void'(offer_event(data));
      for (int b = 78; b < 128; b += 7) begin
        data = make_quote(pool[2], 24'd0, 24'd1000);
        data[b] = 1;
        void'(offer_event(data));
      end
      data = make_response(pool[2], 1, 24'd1000, 20'd10);
      data[60] = 1;
      void'(offer_event(data));
      data = make_response(pool[2], 1, 24'd1000, 20'd10);
      data[127] = 1;
      void'(offer_event(data));
    end
    drain("refused events");
    expect_closes(closes, 0, "refused book events");
    send_event(make_quote(pool[2], 24'd0, 24'd1000), taken);
    drain("accepted event");
    expect_closes(closes, 1, "accepted book event");
    check_registers("collide counters");

    full_width_fields(pool[3], pool[4]);

    // every row of every bank taken: 256 series of four, one in each set
    expire_everything("before the fill");
    wait_cycles(ROW_MARGIN + 40);
    for (int s = 0; s < 256; s++) begin
      fill[s] = series_in_set(8'(s), 20'($urandom) | 20'h80000);
      for (int j = 0; j < 4; j++)
        void'(offer_start(make_start(fill[s], 0, j == 0 ? 24'd2000 : 24'd1000, 20'(10 + j + 4 * s), 8'd250)));
    end
    wait_starts_done();
    drain("fill");
    if (model.open_count() != 1024)
      bench_fail($sformatf("collide: %0d auctions open after the fill, expected 1024", model.open_count()));
    reg_check(REG_OPEN);

    // no row left; series full and field errors still come first
    void'(offer_start(make_start(fresh_series(8'h33), 0, 24'd1000, 20'd5, 8'd100)));
    void'(offer_start(make_start(fill[0], 0, 24'd1000, 20'd5, 8'd100)));
    void'(offer_start(make_start(fill[1], 0, 24'd1000, 20'd5, 8'd0)));
    wait_starts_done();

    // one row comes back: only the oldest member of one series crosses
    closes = closes_taken;
    send_event(make_quote(fill[7], 24'd0, 24'd1500), taken);
    drain("one row");
    expect_closes(closes, 1, "close of one member");
    wait_cycles(ROW_MARGIN + 40);
    id = offer_start(make_start(fresh_series(8'h44), 1, 24'd1000, 20'd6, 8'd250));
    void'(offer_start(make_start(fresh_series(8'h45), 1, 24'd1000, 20'd7, 8'd101)));
    void'(offer_start(make_start(fill[7], 1, 24'd1000, 20'd8, 8'd102)));
    wait_starts_done();
    if (model.open_count() != 1024)
      bench_fail("collide: the freed row was not taken by the next start");

    // every auction lies in one wheel slot, whose count now reads 1,024
    begin
      longint tick;
      int     closes_before;
      tick = -1;
      foreach (model.open_map[key]) begin
        if (tick >= 0 && model.open_map[key].tick_hi[7:0] != tick[7:0])
          bench_fail("collide: the full set of auctions is not in one wheel slot");
        tick = model.open_map[key].tick_hi;
      end
      closes_before = closes_taken;
      expire_everything("one full slot", 15000);
      if (closes_taken - closes_before != 1024)
        bench_fail($sformatf("collide: %0d closes from the full slot, expected 1024", closes_taken - closes_before));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run: fences
  // ---------------------------------------------------------------------------

  task automatic wait_in_flight(output bit [7:0] tag);
    int waited;
    waited = 0;
    while (!model.in_flight_valid && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!model.in_flight_valid)
      bench_fail("close never sent");
    tag = model.in_flight_valid ? model.in_flight.tag : 8'd0;
  endtask

  task automatic inject_fence(bit [7:0] tag, output longint sampled);
    sampled = cycle + 2;
    injected_fences.push_back('{due: sampled, tag: tag});
    wait_cycles(4);
  endtask

  task automatic release_fences();
    fence_mode = FENCE_AUTO;
    foreach (held_fences[i])
      fences.push_back('{due: cycle + 2 + 2 * i, tag: held_fences[i]});
    held_fences.delete();
  endtask

  int live_timeouts_only;

  task automatic wait_tag_in_flight(bit [7:0] tag);
    int waited;
    waited = 0;
    while (!(model.in_flight_valid && model.in_flight.tag == tag) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000)
      bench_fail($sformatf("close of tag %0d never sent", tag));
  endtask

  // STATUS read, checked against the model and for the live timeout bit
  task automatic expect_timed_out(bit wanted, string where);
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    model.check_register(REG_STATUS, value, 0);
    if (value[4] != wanted)
      bench_fail($sformatf("%s: STATUS 0x%08h, timed_out expected %0d", where, value, wanted));
  endtask

  task automatic two_member_series(bit [27:0] number);
    open_auction(number, 0, 1000, 10, 200);
    open_auction(number, 0, 1000, 11, 201);
    drain("two members");
  endtask

  // A RETIRE write on a stale STATUS read (model checking of the protocol,
  // section 2.4, C1): the awaited fence arrives first and the next close goes.
  task automatic retire_after_late_fence(bit [27:0] number, bit write_first);
    ahb_response_t response;
    bit [7:0]      tag;
    bit            acted;
    longint        taken;
    longint        issued;
    reg_write(REG_CONTROL, write_first ? 32'd3 : 32'd30);
    two_member_series(number);
    fence_mode = FENCE_HOLD;
    send_event(make_quote(number, 24'd0, 24'd1000), taken);
    wait_in_flight(tag);
    wait_cycles(60);
    expect_timed_out(1, "C1 first close");
    void'(held_fences.pop_front());
    if (!write_first) begin
      // the fence lands and the next close times out before the write
      injected_fences.push_back('{due: cycle + 2, tag: tag});
      wait_tag_in_flight(tag + 8'd1);
      wait_cycles(50);
      expect_timed_out(1, "C1 next close");
      retire(tag, acted);
    end else begin
      // the fence is sampled before the write can reach the core, and the
      // next close goes and times out while the write crosses
      injected_fences.push_back('{due: cycle + 1, tag: tag});
      issued = cycle;
      ahb_transfer(1, REG_RETIRE, {24'h0, tag}, 3'd2, 2'b10, response);
      if (response.error || response.aborted)
        bench_fail("RETIRE write ended with ERROR");
      acted = model.retire(tag, issued, cycle);
    end
    if (acted)
      bench_fail("C1: RETIRE of an acknowledged close released the next close");
    wait_tag_in_flight(tag + 8'd1);
    wait_cycles(40);
    expect_timed_out(1, "C1 next close after the ignored RETIRE");
    reg_check(REG_COUNTER0 + 4 * CNT_RETIRES_IGNORED);
    if (model.acknowledged.size() != 0)
      bench_fail("C1: bench expected no result outstanding");
    release_fences();
    drain("C1");
    expect_timed_out(0, "C1 after the fence");
  endtask

  // The host clears fence_timeout right behind a RETIRE write while the
  // next close times out and loses its fence (model checking of the
  // protocol, section 2.4, C4). The host then acts on timed_out and the
  // awaited tag alone.
  task automatic retire_and_clear(bit [27:0] number, int timeout);
    ahb_response_t response;
    bit [31:0]     value;
    bit [7:0]      tag;
    bit            acted;
    bit            seen;
    longint        taken;
    longint        issued;
    int            tickets[2];
    reg_write(REG_CONTROL, 32'(timeout));
    two_member_series(number);
    drop_fences = 2;
    send_event(make_quote(number, 24'd0, 24'd1000), taken);
    wait_in_flight(tag);
    wait_cycles(timeout + 30);
    expect_timed_out(1, "C4 first close");

    // both writes back to back; the next close may go once the model knows
    result_ready_mode = READY_LOW;
    close_ready_mode = READY_LOW;
    wait_cycles(2);
    issued = cycle;
    tickets[0] = ahb_issue(1, REG_RETIRE, {24'h0, tag}, 3'd2, 2'b10);
    tickets[1] = ahb_issue(1, REG_STATUS, 32'h1, 3'd2, 2'b10);
    ahb_wait(tickets[0], response);
    acted = model.retire(tag, issued, cycle);
    if (!acted || response.error)
      bench_fail("C4: RETIRE of the timed-out close did not act");
    issued = cycle;
    close_ready_mode = READY_ALWAYS;
    ahb_wait(tickets[1], response);
    model.register_write(REG_STATUS, 32'h1, issued);
    result_ready_mode = READY_ALWAYS;

    // the host polls and retires what it sees timed out
    wait_tag_in_flight(tag + 8'd1);
    seen = 0;
    for (int poll = 0; poll < 30 && !seen; poll++) begin
      issued = cycle;
      reg_read(REG_STATUS, value);
      model.check_register(REG_STATUS, value, 0, issued);
      if (value[3] && value[4]) begin
        seen = 1;
        if (!value[0])
          live_timeouts_only++;
        if (value[15:8] != tag + 8'd1)
          bench_fail($sformatf("C4: STATUS 0x%08h names tag %0d, expected %0d", value, value[15:8], tag + 8'd1));
        retire(value[15:8], acted);
        if (!acted)
          bench_fail("C4: RETIRE of the tag that STATUS shows timed out did not act");
      end
    end
    if (!seen)
      bench_fail($sformatf("C4: the timed-out close in flight never shown to the host (CONTROL %0d)", timeout));
    drain("C4");
    expect_timed_out(0, "C4 after the retire");
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS);
  endtask

  task automatic run_fences();
    bit [7:0] tag;
    bit [7:0] second;
    bit       acted;
    longint   taken;
    longint   sampled;
    int       closes;

    make_pool(16);
    quiet_links();
    fence_delay_min = 1;
    fence_delay_max = 3;
    reg_write(REG_CONTROL, 32'd300);
    for (int i = 0; i < 8; i++)
      open_auction(pool[i], 0, 1000, 10, 200);
    open_auction(pool[8], 0, 1000, 10, 200);
    open_auction(pool[8], 0, 1000, 11, 201);
    drain("fence setup");

    // a lost fence: the close stays in flight, times out once, and is retired
    drop_fences = 1;
    send_event(make_quote(pool[0], 24'd0, 24'd1000), taken);
    wait_in_flight(tag);
    wait_cycles(30);
    reg_check(REG_STATUS);
    retire(tag, acted);
    if (acted)
      bench_fail("bench: retire before the timeout expected to act");
    wait_edge((model.in_flight_valid ? model.in_flight.sent_edge : cycle) + 330);
    reg_check(REG_STATUS);
    reg_check(REG_COUNTER0 + 4 * CNT_FENCE_TIMEOUTS);
    retire(tag + 8'd1, acted);
    reg_check(REG_COUNTER0 + 4 * CNT_RETIRES_IGNORED);
    retire(tag, acted);
    if (!acted)
      bench_fail("bench: retire of the timed-out tag expected to act");
    drain("retire");
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS);

    // a late fence arrives before the retire, which is then ignored
    drop_fences = 1;
    send_event(make_quote(pool[1], 24'd0, 24'd1000), taken);
    wait_in_flight(tag);
    wait_edge((model.in_flight_valid ? model.in_flight.sent_edge : cycle) + 330);
    inject_fence(tag, sampled);
    wait_cycles(30);
    retire(tag, acted);
    drain("late fence");
    reg_check(REG_COUNTER0 + 4 * CNT_RETIRES_IGNORED);
    reg_check(REG_COUNTER0 + 4 * CNT_FENCE_TIMEOUTS);

    // fences with a wrong tag, an old tag, duplicated, and with nothing in flight
    fence_mode = FENCE_HOLD;
    send_event(make_quote(pool[2], 24'd0, 24'd1000), taken);
    wait_in_flight(tag);
    inject_fence(tag + 8'd7, sampled);
    inject_fence(tag - 8'd1, sampled);
    wait_cycles(10);
    reg_check(REG_STATUS);
    release_fences();
    wait_cycles(20);
    inject_fence(tag, sampled);
    inject_fence(8'($urandom), sampled);
    drain("ignored fences");
    reg_check(REG_COUNTER0 + 4 * CNT_FENCES_IGNORED);

    // a fence on the edge where its close transfers is not for that close
    close_ready_mode = READY_MANUAL;
    fence_mode = FENCE_MANUAL;
    @(negedge clk);
    book_cls_ready = 0;
    book_fence_valid = 0;
    closes = closes_taken;
    send_event(make_quote(pool[8], 24'd0, 24'd1000), taken);
    while (!book_cls_valid)
      @(negedge clk);
    tag = book_cls_data[7:0];
    book_cls_ready = 1;
    book_fence_valid = 1;
    book_fence_tag = tag;
    @(negedge clk);
    book_fence_valid = 0;
    wait_cycles(40);
    expect_closes(closes, 1, "fence on the edge of its own close");
    book_fence_valid = 1;
    book_fence_tag = tag;
    @(negedge clk);
    book_fence_valid = 0;
    while (closes_taken - closes < 2 && cycle < taken + 400)
      @(negedge clk);
    expect_closes(closes, 2, "second close after the fence");
    second = tag + 8'd1;
    wait_cycles(3);
    book_fence_valid = 1;
    book_fence_tag = second;
    @(negedge clk);
    book_fence_valid = 0;
    close_ready_mode = READY_ALWAYS;
    fence_mode = FENCE_AUTO;
    drain("same-edge fence");
    reg_check(REG_COUNTER0 + 4 * CNT_FENCES_IGNORED);

    // timeout disabled
    reg_write(REG_CONTROL, 32'd0);
    fence_mode = FENCE_HOLD;
    send_event(make_quote(pool[3], 24'd0, 24'd1000), taken);
    wait_in_flight(tag);
    wait_cycles(1500);
    reg_check(REG_STATUS);
    reg_check(REG_COUNTER0 + 4 * CNT_FENCE_TIMEOUTS);
    release_fences();
    drain("timeout disabled");

    // a long wait counts one timeout
    reg_write(REG_CONTROL, 32'd40);
    fence_mode = FENCE_HOLD;
    send_event(make_quote(pool[4], 24'd0, 24'd1000), taken);
    wait_in_flight(tag);
    wait_cycles(400);
    reg_check(REG_STATUS);
    reg_check(REG_COUNTER0 + 4 * CNT_FENCE_TIMEOUTS);
    release_fences();
    drain("long wait");
    expect_timed_out(0, "long wait acknowledged");
    reg_write(REG_STATUS, 32'h1);

    // the book engine answers a retired close late, while the next close is
    // in flight (model checking of the protocol, C3): the late fence is ignored
    reg_write(REG_CONTROL, 32'd40);
    two_member_series(pool[9]);
    fence_mode = FENCE_HOLD;
    send_event(make_quote(pool[9], 24'd0, 24'd1000), taken);
    wait_in_flight(tag);
    wait_cycles(80);
    expect_timed_out(1, "C3 first close");
    retire(tag, acted);
    if (!acted)
      bench_fail("C3: RETIRE of the timed-out close did not act");
    wait_tag_in_flight(tag + 8'd1);
    expect_timed_out(0, "C3 next close");
    inject_fence(tag, sampled);
    wait_cycles(10);
    reg_check(REG_STATUS);
    reg_check(REG_COUNTER0 + 4 * CNT_FENCES_IGNORED);
    void'(held_fences.pop_front());
    release_fences();
    drain("C3");
    reg_write(REG_STATUS, 32'h1);

    // RETIRE on a stale read, the fence landing before the write or
    // while it crosses (C1)
    retire_after_late_fence(pool[10], 0);
    retire_after_late_fence(pool[11], 1);
    reg_write(REG_STATUS, 32'h1);

    // RETIRE and a clear of fence_timeout back to back, next fence lost
    live_timeouts_only = 0;
    retire_and_clear(pool[12], 2);
    retire_and_clear(pool[13], 6);
    retire_and_clear(pool[14], 12);
    retire_and_clear(pool[15], 24);
    if (live_timeouts_only == 0)
      bench_fail("C4: the clear of fence_timeout never met the next close's timeout");

    // a close in flight for more than 2^16 cycles with the timeout off; the
    // largest timeout is then already reached
    reg_write(REG_CONTROL, 32'd0);
    fence_mode = FENCE_HOLD;
    send_event(make_quote(pool[5], 24'd0, 24'd1000), taken);
    wait_in_flight(tag);
    wait_cycles(66000);
    expect_timed_out(0, "close in flight 66,000 cycles with the timeout off");
    reg_write(REG_CONTROL, 32'hFFFF);
    wait_cycles(20);
    expect_timed_out(1, "timeout of 0xFFFF set after 66,000 cycles in flight");
    reg_check(REG_COUNTER0 + 4 * CNT_FENCE_TIMEOUTS);
    release_fences();
    drain("long wait with the timeout off");
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS);

    // duplicate fences 1, 100 and 255 closes late (C2)
    reg_write(REG_CONTROL, 32'h400);
    begin
      longint ignored_before;
      ignored_before = model.count_lo[CNT_FENCES_IGNORED];
      traffic_defaults();
      event_mix = MIX_HEAVY;
      start_gap = 4;
      window_min = 4;
      window_max = 40;
      echo_offsets = '{1, 100, 255};
      echo_source = closes_taken + 1;
      echoes_sent = 0;
      random_events = 1;
      random_starts = 1;
      for (int waited = 0; waited < 200 && echoes_sent < 3; waited++)
        wait_cycles(100);
      stop_traffic();
      drain("late duplicates");
      if (echoes_sent != 3)
        bench_fail($sformatf("C2: only %0d of 3 late duplicate fences sent", echoes_sent));
      if (model.count_lo[CNT_FENCES_IGNORED] - ignored_before < 3)
        bench_fail("C2: late duplicate fences not counted as ignored");
      reg_check(REG_COUNTER0 + 4 * CNT_FENCES_IGNORED);
      echo_source = -1;
      quiet_links();
    end

    reg_write(REG_STATUS, 32'h1);
    reg_write(REG_CONTROL, 32'h400);
    check_registers("fences");
  endtask

  // ---------------------------------------------------------------------------
  // Run: backpressure
  // ---------------------------------------------------------------------------

  // A start result and a close result pushed in one cycle while the
  // publisher stalls, at every place in the result buffer. Each trial puts a
  // refused start's result in the publisher register, then offers a second
  // refused start and lets the fence of the close in flight arrive at a
  // chosen lag. Each trial queues exactly two results, and seven trials at
  // one lag move through all the buffer's places.
  task automatic result_pairs();
    bit [27:0] closing[$];
    bit [27:0] other;
    int        next;

    quiet_links();
    drain("before the result pairs");
    for (int i = 0; i < 28; i++) begin
      bit [27:0] number;
      number = pick_series();
      closing.push_back(number);
      for (int j = 0; j < 4; j++)
        void'(offer_start(make_start(number, 0, 24'd1000, 20'(20 + j), 8'd250)));
      wait_starts_done();
    end
    other = pick_series();
    drain("result pairs setup");

    fence_mode = FENCE_HOLD;
    next = 0;
    for (int lag = -2; lag <= 12; lag++)
      for (int trial = 0; trial < 7; trial++) begin
        bit [7:0] tag;
        longint   at;
        int       waited;
        if (held_fences.size() == 0 && model.event_queue.size() == 0)
          void'(offer_event(make_quote(closing[next++], 24'd0, 24'd1000)));
        waited = 0;
        while (held_fences.size() == 0 && waited < 400) begin
          @(negedge clk);
          waited++;
        end
        if (held_fences.size() == 0) begin
          bench_fail("result pairs: no close in flight");
          break;
        end
        tag = held_fences.pop_front();
        result_ready_mode = READY_LOW;
        void'(offer_start(make_start(other, 0, 24'd1000, 20'd5, 8'd0)));
        wait_cycles(12);
        at = next_phase0(cycle + 3);
        void'(offer_start(make_start(other, 1, 24'd1000, 20'd6, 8'd0), at));
        injected_fences.push_back('{due: at + lag, tag: tag});
        wait_cycles(lag + 30);
        result_ready_mode = READY_ALWAYS;
        wait_cycles(12);
      end
    release_fences();
    drain("result pairs");
    for (int i = next; i < closing.size(); i++)
      close_series(closing[i]);
  endtask

  // Waits until every unlink is done, so that the model can count every
  // released row as free and check the row that each start takes.
  task automatic settle_rows(string where);
    drain(where);
    if (model.possibly_due_open() || model.expiry_pending.size() != 0)
      bench_fail($sformatf("%s: an auction is due, so the rows cannot settle", where));
    wait_edge(model.last_close_edge + UNLINK_DRAIN_CYCLES + 1);
    if (!bench_quiet())
      bench_fail($sformatf("%s: links busy while the rows settle", where));
    model.settle_rows();
  endtask

  // Starts the credit check of the book link. Closes already queued count as
  // decided long ago.
  function automatic void credit_begin();
    credit_event_edge.delete();
    credit_event_closes.delete();
    credit_close_edge.delete();
    if (model.event_queue.size() != 0) begin
      credit_event_edge.push_back(cycle - 100);
      credit_event_closes.push_back(model.event_queue.size());
    end
    credit_skips = 0;
    credit_watch = 1;
  endfunction

  function automatic void credit_end(string where, real interval);
    credit_watch = 0;
    if (credit_skips != 0)
      bench_fail($sformatf("%s: %0d rounds passed without their event while the close queue had room, first at cycle %0d with at most %0d closes queued and %0d entries reserved%s",
                           where, credit_skips, credit_first_skip, credit_first_queued, credit_first_reserved,
                           interval > 0.0 ? $sformatf(" (%0.2f cycles an event)", interval) : ""));
  endfunction

  // Sell auctions of limit 100, one to four in each of many series, then a
  // quote per series that crosses all of them, offered in every round with
  // the close link and the publisher always ready (specification, section
  // 5). Fences come back one edge after their closes, or are held. No round
  // may pass without its event while the credits give the close queue room
  // for it. With several closes an event the wheel engine's unlinks fall
  // behind the close link, which must not stop the book link while the
  // close queue has room.
  task automatic book_link_rounds(int count, bit hold, int members = 1);
    bit [27:0] crossed[$];
    longint    closes;
    longint    results;
    longint    ignored;
    longint    began;
    int        events;
    real       interval;
    string     where;

    where = $sformatf("book link with %0d events of %0d close%s and fences %s", count, members,
                      members == 1 ? string'("") : string'("s"), hold ? string'("held") : string'("returned at once"));
    quiet_links();
    expire_everything(where);
    settle_rows(where);
    fence_delay_min = 0;
    fence_delay_max = 0;
    for (int i = 0; i < count; i++) begin
      crossed.push_back(pick_series());
      for (int j = 0; j < members; j++)
        void'(offer_start(make_start(crossed[i], 1, 24'd100, 20'(10 + i), 8'(200 + j))));
    end
    wait_starts_done();
    drain(where);
    foreach (crossed[i])
      if (members_of(crossed[i]) != members)
        bench_fail($sformatf("%s: setup series %0d has %0d auctions open", where, i, members_of(crossed[i])));
    wait_cycles(100);
    if (model.possibly_due_open() || model.expiry_pending.size() != 0)
      bench_fail($sformatf("%s: an auction is due, so expiries could take close queue entries", where));

    // an event offered in every round
    if (hold)
      fence_mode = FENCE_HOLD;
    closes = closes_taken;
    results = results_taken;
    ignored = model.count_lo[CNT_FENCES_IGNORED];
    events = events_taken;
    credit_begin();
    foreach (crossed[i])
      void'(offer_event(make_quote(crossed[i], 24'd100, 24'd0)));
    began = cycle;
    while ((event_busy || event_requests.size() != 0) && cycle < began + 6 * members * count + 600)
      @(negedge clk);
    interval = credit_event_edge.size() < 2 ? 0.0 :
               real'(credit_event_edge[credit_event_edge.size() - 1] - credit_event_edge[0]) /
               real'(credit_event_edge.size() - 1);
    credit_end(where, interval);
    if (events_taken - events != count)
      bench_fail($sformatf("%s: %0d of %0d events taken", where, events_taken - events, count));
    if (trace)
      $display("trace cycle %0d: %s: %0d events, %0.2f cycles an event, %0d rounds skipped with room", cycle, where,
               credit_event_edge.size(), interval, credit_skips);

    // every close sent and acknowledged, and its result published
    release_fences();
    drain(where);
    expect_closes(closes, count * members, where);
    if (results_taken - results != count * members)
      bench_fail($sformatf("%s: %0d close results, expected %0d", where, results_taken - results, count * members));
    if (model.count_lo[CNT_FENCES_IGNORED] != ignored)
      bench_fail($sformatf("%s: %0d fences found no close in flight", where,
                           model.count_lo[CNT_FENCES_IGNORED] - ignored));
    foreach (crossed[i])
      if (members_of(crossed[i]) != 0)
        bench_fail($sformatf("%s: series %0d keeps %0d auctions open", where, i, members_of(crossed[i])));
    reg_check(REG_COUNTER0 + 10'(4 * CNT_FENCES_IGNORED));
    reg_check(REG_COUNTER0 + 10'(4 * CNT_CLOSES_EARLY));
    reg_check(REG_OPEN);
  endtask

  // An expiry that waits for close queue room is cancelled when an event
  // closes its auction, and takes no room afterwards (specification, section
  // 4.4). The auction's unlink waits behind those of 44 closes just decided,
  // so the cancel cannot come from the unlink. With the fences held, 43
  // closes queue and leave five entries free, which a ready book link keeps
  // from the expiry. Events that close nothing follow the one that closes
  // the auction in every round, first with the fences held and then with
  // prompt fences, and no round may pass without its event while the
  // credits give the close queue room.
  task automatic cancelled_expiry_room();
    bit [27:0] x;
    bit [27:0] crossed[$];
    longint    t0;
    longint    taken;
    longint    closes;
    longint    began;
    int        expired;
    int        events;
    int        id;
    string     where;

    where = "expiry cancelled while it waits for room";
    quiet_links();
    expire_everything(where);
    settle_rows(where);
    t0 = tbase_value;
    x = pick_series();
    open_auction(x, 0, 1000, 10, 20);
    for (int i = 0; i < 11; i++) begin
      crossed.push_back(pick_series());
      for (int j = 0; j < 4; j++)
        void'(offer_start(make_start(crossed[i], 1, 24'd100, 20'(10 + i), 8'(200 + j))));
    end
    wait_starts_done();
    walker_to(t0 + 19);
    drain(where);

    // 44 closes with the fences held
    fence_mode = FENCE_HOLD;
    fence_delay_min = 0;
    fence_delay_max = 0;
    closes = closes_taken;
    expired = model.stat_closes[CLOSE_EXPIRED];
    events = events_taken;
    foreach (crossed[i])
      void'(offer_event(make_quote(crossed[i], 24'd100, 24'd0)));
    began = cycle;
    while (events_taken - events < 11 && cycle < began + 400)
      @(negedge clk);
    wait_cycles(12);
    if (model.event_queue.size() != 43)
      bench_fail($sformatf("%s: %0d closes queued, expected 43", where, model.event_queue.size()));

    // the auction falls due and its expiry waits; then the event closes it,
    // and events that close nothing follow in every round
    model.series_map[x].race_hold = 1;
    set_tbase(t0 + 20);
    wait_cycles(30);
    credit_begin();
    id = offer_event(make_quote(x, 24'd0, 24'd1000), 0, EVENT_HOLD);
    for (int i = 0; i < 60; i++)
      void'(offer_event(make_quote(fresh_series(8'($urandom)), 24'd5, 24'd9000)));
    wait_event(id, taken);
    wait_cycles(30);
    if (members_of(x) != 0)
      bench_fail($sformatf("%s: the event did not close the auction", where));

    // the queue drains
    release_fences();
    began = cycle;
    while ((event_busy || event_requests.size() != 0) && cycle < began + 2000)
      @(negedge clk);
    credit_end(where, 0.0);
    if (event_busy || event_requests.size() != 0)
      bench_fail($sformatf("%s: events not taken", where));
    drain(where);
    expect_closes(closes, 45, where);
    if (model.stat_closes[CLOSE_EXPIRED] != expired)
      bench_fail($sformatf("%s: %0d auctions expired", where, model.stat_closes[CLOSE_EXPIRED] - expired));
  endtask

  task automatic run_backpressure();
    longint v;
    longint closes;
    longint events;
    longint starts;

    make_pool(48);
    quiet_links();
    fence_delay_max = 2;
    v = tbase_value;

    // sixteen series of four members; the last four run to their expiry
    for (int i = 0; i < 16; i++)
      for (int j = 0; j < 4; j++)
        void'(offer_start(make_start(pool[i], 0, 24'(1000 + 10 * j), 20'(10 + j + 4 * i), 8'((i < 12 ? 200 : 40) + j))));
    wait_starts_done();
    drain("backpressure setup");
    for (int i = 0; i < 16; i++)
      if (members_of(pool[i]) != 4)
        bench_fail("backpressure: setup series not full");

    // fences held while events and expiries close four members each
    fence_mode = FENCE_HOLD;
    closes = closes_taken;
    events = events_taken;
    for (int i = 0; i < 12; i++)
      void'(offer_event(make_quote(pool[i], 24'd0, 24'd1030)));
    for (int i = 0; i < 16; i++)
      void'(offer_event(make_quote(pool[20 + i], 24'd5, 24'd9000)));
    wait_cycles(40);
    set_tbase(v + 45);
    wait_cycles(600);
    if (closes_taken - closes != 1)
      bench_fail($sformatf("backpressure: %0d closes sent with the first fence held", closes_taken - closes));
    if (event_ready_low_run < 300)
      bench_fail($sformatf("backpressure: book_evt_ready high %0d cycles ago with the close queue full",
                           event_ready_low_run));
    if (event_requests.size() == 0 && !event_busy)
      bench_fail("backpressure: every event was taken with the fences held");

    // fences return while the event link is stalled
    release_fences();
    drain("held fences");
    expect_closes(closes, 64, "closes after the held fences");
    if (events_taken - events != 28)
      bench_fail("backpressure: events lost");

    // a publisher that stops: the result queue fills and stops starts and closes
    make_pool(48);
    traffic_defaults();
    start_gap = 4;
    random_events = 1;
    random_starts = 1;
    wait_cycles(1200);
    result_ready_mode = READY_LOW;
    wait_cycles(300);
    closes = closes_taken;
    starts = starts_taken;
    wait_cycles(400);
    if (closes_taken != closes || starts_taken != starts)
      bench_fail($sformatf("backpressure: %0d closes and %0d starts taken with the result queue full",
                           closes_taken - closes, starts_taken - starts));
    if (!start_busy)
      bench_fail("backpressure: bench offered no start during the publisher stall");
    result_ready_mode = READY_ALWAYS;
    wait_cycles(1000);
    if (starts_taken - starts < 20)
      bench_fail("backpressure: starts did not resume after the publisher stall");

    // sustained traffic with fences slower than the close demand: the close
    // queue fills and the event link stalls, and nothing is lost
    result_ready_mode = READY_ALWAYS;
    event_mix = MIX_HEAVY;
    fence_delay_min = 6;
    fence_delay_max = 10;
    start_measure();
    wait_cycles(3000);
    measuring = 0;
    if (event_stalled == 0 || measure_queue_max < CLOSE_QUEUE_ENTRIES / 2)
      bench_fail($sformatf("backpressure: slow fences left %0d closes waiting at most and stalled %0d events",
                           measure_queue_max, event_stalled));
    event_mix = MIX_WORKLOAD;
    fence_delay_min = 0;
    fence_delay_max = 2;

    // random stalls on every link
    close_ready_mode = READY_RANDOM;
    close_ready_pct = 40;
    result_ready_mode = READY_RANDOM;
    result_ready_pct = 30;
    fence_delay_max = 30;
    wait_cycles(4000);
    stop_traffic();
    drain("random stalls");
    result_pairs();
    book_link_rounds(120, 0);
    book_link_rounds(43, 1);
    book_link_rounds(100, 0, 2);
    book_link_rounds(100, 0, 3);
    book_link_rounds(60, 0, 4);
    cancelled_expiry_room();
  endtask

  // ---------------------------------------------------------------------------
  // Run: core_reset
  // ---------------------------------------------------------------------------

  task automatic run_core_reset();
    ahb_response_t response;
    bit [31:0]     value;
    int            ticket;
    longint        at;

    make_pool(40);
    traffic_defaults();
    random_events = 1;
    random_starts = 1;
    wait_cycles(600);
    reg_write(REG_CONTROL, 32'h0123);
    wait_cycles(urange(600, 900));

    // rst_n alone in mid-traffic at its minimum length, with accesses during
    // the reset and in the first fabric cycle after it
    @(negedge hclk);
    rst_n = 0;
    fork
      begin
        #(20.0);
        rst_n = 1;
        ticket = ahb_issue(0, REG_ID, 0, 3'd2, 2'b10);
      end
      begin
        wait_hclk(1);
        ahb_transfer(0, REG_ID, 0, 3'd2, 2'b10, response);
        if (!response.error)
          bench_fail("AHB read during the core reset ended OKAY");
      end
    join
    ahb_wait(ticket, response);
    if (!response.error && response.rdata != ID_VALUE)
      bench_fail($sformatf("AHB read in the first cycle after the core reset: OKAY with 0x%08h", response.rdata));
    wait_cycles(4);
    offer_during_clear();
    wait_hclk(10);
    reg_read(REG_STATUS, value);
    model.check_register(REG_STATUS, value, 1);
    wait_edge(reset_rise_edge + 264);
    stop_traffic();
    drain("after the core reset");
    check_registers("after the core reset");

    // rst_n in each cycle around an event transfer
    quiet_links();
    for (int k = -3; k <= 5; k++) begin
      bit [27:0] x;
      x = pool[k + 3];
      open_auction(x, 0, 1000, 10, 200);
      drain("reset setup");
      at = next_phase0(cycle + 9);
      void'(offer_event(make_quote(x, 24'd0, 24'd1000), at));
      wait_edge(at + k - 1);
      core_reset_pulse(20.0, 1);
      drain("reset around an event");
      reg_check(REG_OPEN);
      reg_check(REG_COUNTER0 + 4 * CNT_CLOSES_EARLY);
      reg_check(REG_COUNTER0 + 4 * CNT_EVENTS_ACCEPTED);
    end

    // rst_n in each cycle around a start transfer
    for (int k = -3; k <= 5; k++) begin
      at = cycle + 9;
      void'(offer_start(make_start(pool[20 + k], 0, 24'd1000, 20'd10, 8'd200), at));
      wait_edge(at + k - 1);
      core_reset_pulse(20.0, 1);
      drain("reset around a start");
      reg_check(REG_OPEN);
      reg_check(REG_COUNTER0 + 4 * CNT_STARTS_ADMITTED);
    end

    // the core reset longer than its minimum, with traffic before it
    traffic_defaults();
    random_events = 1;
    random_starts = 1;
    wait_cycles(500);
    core_reset_pulse(57.3, 1);
    wait_cycles(400);
    stop_traffic();
  endtask

  // ---------------------------------------------------------------------------
  // Run: fabric_reset
  // ---------------------------------------------------------------------------

  // Drops ahb_hresetn now, between two hclk edges. The manager goes idle at
  // once, as AHB-Lite asks of a manager in reset, and keeps HWDATA. It
  // releases the reset at the edge that makes FABRIC_LOW_EDGES edges low, and
  // a read of ID queued here has its address phase in the cycle after that
  // edge. Returns just after the release.
  task automatic fabric_drop(output int ticket);
    bit [31:0] held;

    held = ahb_hrdata;
    ahb_hresetn = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    fabric_low_left = FABRIC_LOW_EDGES;
    ticket = ahb_issue(0, REG_ID, 0, 3'd2, 2'b10);
    #(0.01);
    for (int step = 1; step <= FABRIC_LOW_EDGES; step++) begin
      if (!ahb_hreadyout || ahb_hresp)
        bench_fail($sformatf("ahb_hresetn low: ahb_hreadyout %0d ahb_hresp %0d, expected 1 and OKAY", ahb_hreadyout,
                             ahb_hresp));
      @(posedge hclk);
      #(0.01);

      // the synchronizer holds the reset back for two edges
      if (step < 3 && held != 0 && ahb_hrdata == 0)
        bench_fail($sformatf("ahb_hrdata cleared at rising edge %0d after ahb_hresetn fell, expected edge 3 or later",
                             step));
    end
    if (!ahb_hresetn)
      bench_fail("bench: ahb_hresetn not released at its minimum length");

    // the reset has acted on the AHB side: idle, and the read data cleared
    if (ahb_hrdata != 0 || !ahb_hreadyout || ahb_hresp)
      bench_fail($sformatf("reset of %0d edges did not act: ahb_hrdata 0x%08h ahb_hreadyout %0d ahb_hresp %0d",
                           FABRIC_LOW_EDGES, ahb_hrdata, ahb_hreadyout, ahb_hresp));
  endtask

  // ahb_hresetn falls between two hclk edges in each cycle of a read or a
  // write of CONTROL, early, midway and late in the cycle. The access before
  // it is a RETIRE write, which is ignored and counted, so a stale access
  // would count it twice. In the midway cases ahb_hresetn falls a second time
  // as early as its high minimum allows, cutting the read behind the first
  // release.
  task automatic fabric_drop_sweep(bit write);
    real period;
    real part[3];

    period = 2.0 * hclk_half_ns;
    part = '{0.1, 0.5, 0.9};
    for (int k = 0; k < 12; k++)
      for (int p = 0; p < 3; p++) begin
        ahb_response_t response;
        ahb_response_t first;
        ahb_response_t last;
        bit [31:0]     retired;
        bit [31:0]     value;
        bit [15:0]     previous;
        bit [15:0]     wanted;
        bit [7:0]      tag;
        int            ticket;
        int            after_first;
        int            after_last;
        longint        issued;
        realtime       launched;
        string         where;

        where = $sformatf("ahb_hresetn falling %0.1f cycles into a %s of CONTROL", real'(k) + part[p],
                          write ? string'("write") : string'("read"));
        previous = model.control;
        wanted = 16'h1000 + 16'(64 * (3 * k + p)) + (write ? 16'h0800 : 16'h0);
        reg_read(REG_COUNTER0 + 4 * CNT_RETIRES_IGNORED, retired);
        model.check_register(REG_COUNTER0 + 4 * CNT_RETIRES_IGNORED, retired, 0);
        reg_read(REG_ID, value);
        tag = 8'($urandom);
        issued = cycle;
        ahb_transfer(1, REG_RETIRE, {24'h0, tag}, 3'd2, 2'b10, response);
        if (response.error || response.aborted)
          bench_fail("RETIRE write ended with ERROR");
        if (!model.retire(tag, issued, cycle))
          retired++;

        // the access under test starts at the next edge
        ticket = ahb_issue(write, REG_CONTROL, {16'h0, wanted}, 3'd2, 2'b10);
        @(posedge hclk);
        launched = $realtime;
        #((real'(k) + part[p]) * period);
        if (address_time != launched)
          bench_fail($sformatf("bench: %s, the access did not start at the expected edge", where));
        fabric_drop(after_first);
        after_last = after_first;
        if (p == 1) begin
          #((real'(FABRIC_HIGH_EDGES) + 0.5) * period - 0.01);
          fabric_drop(after_last);
          ahb_wait(after_first, first);
          if (!first.aborted && (first.error || first.rdata != ID_VALUE))
            bench_fail($sformatf("%s: read cut by the second fall ended %s with 0x%08h", where,
                                 first.error ? string'("ERROR") : string'("OKAY"), first.rdata));
        end
        ahb_wait(ticket, response);
        ahb_wait(after_last, last);

        // nothing or exactly the access asked for, and the bus serves again
        if (last.error || last.aborted || last.rdata != ID_VALUE)
          bench_fail($sformatf("%s: read of ID right after the release ended %s with 0x%08h", where,
                               last.error ? string'("ERROR") : string'("OKAY"), last.rdata));
        reg_read(REG_COUNTER0 + 4 * CNT_RETIRES_IGNORED, value);
        if (value != retired)
          bench_fail($sformatf("%s: RETIRES_IGNORED %0d, expected %0d, so the core made a stale access", where,
                               value, retired));
        reg_read(REG_CONTROL, value);
        if (write) begin
          if (!response.aborted && (response.error || value[15:0] != wanted))
            bench_fail($sformatf("%s: write ended %s but CONTROL reads 0x%04h, expected 0x%04h", where,
                                 response.error ? string'("ERROR") : string'("OKAY"), value[15:0], wanted));
          if (value[15:0] != previous && value[15:0] != wanted)
            bench_fail($sformatf("%s: CONTROL reads 0x%04h, expected 0x%04h or 0x%04h", where, value[15:0], previous,
                                 wanted));
          model.control = value[15:0];
        end else begin
          if (!response.aborted && (response.error || response.rdata != {16'h0, previous}))
            bench_fail($sformatf("%s: read ended %s with 0x%08h, expected 0x%04h", where,
                                 response.error ? string'("ERROR") : string'("OKAY"), response.rdata, previous));
          if (value[15:0] != previous)
            bench_fail($sformatf("%s: CONTROL reads 0x%04h after a read, expected 0x%04h", where, value[15:0],
                                 previous));
        end
      end
  endtask

  task automatic run_fabric_reset();
    ahb_response_t first;
    ahb_response_t next;
    bit [31:0]     value;
    bit [31:0]     again;
    bit [15:0]     previous;
    int            tickets[2];
    longint        closes;
    longint        results;

    make_pool(40);
    traffic_defaults();
    random_events = 1;
    random_starts = 1;
    wait_cycles(500);
    closes = closes_taken;
    results = results_taken;

    // a long fabric reset while idle, then the first transfer after it
    fabric_reset_at_wait = -1;
    fabric_reset_request = 5;
    tickets[0] = ahb_issue(0, REG_ID, 0, 3'd2, 2'b10);
    ahb_wait(tickets[0], first);
    if (first.error || first.aborted || first.rdata != ID_VALUE)
      bench_fail("first transfer after a fabric reset of five cycles");

    // a write of CONTROL cut by the fabric reset at its minimum length in each
    // cycle of its data phase; the read behind it has its address phase in
    // the first cycle after the reset
    for (int k = 0; k < 12; k++) begin
      previous = model.control;
      value = 32'h200 + 32'(16 * k);
      fabric_reset_at_wait = k;
      fabric_reset_request = FABRIC_LOW_EDGES;
      tickets[0] = ahb_issue(1, REG_CONTROL, value, 3'd2, 2'b10);
      tickets[1] = ahb_issue(0, REG_ID, 0, 3'd2, 2'b10);
      ahb_wait(tickets[0], first);
      ahb_wait(tickets[1], next);
      if (!first.aborted && first.error)
        bench_fail("write cut by the fabric reset ended with ERROR");
      if (next.error || next.aborted || next.rdata != ID_VALUE)
        bench_fail($sformatf("read after a fabric reset: %s 0x%08h", next.error ? "ERROR" : "OKAY", next.rdata));
      reg_read(REG_CONTROL, again);
      reg_read(REG_CONTROL, value);
      if (again != value)
        bench_fail("CONTROL changed between two reads after a cut write");
      if (!first.aborted && value[15:0] != 16'(32'h200 + 16 * k))
        bench_fail($sformatf("completed write of CONTROL not taken: 0x%08h", value));
      if (first.aborted && value[15:0] != previous && value[15:0] != 16'(32'h200 + 16 * k))
        bench_fail($sformatf("CONTROL 0x%08h after a cut write, expected 0x%04h or 0x%04h", value, previous,
                             16'(32'h200 + 16 * k)));
      model.control = value[15:0];
    end

    // reads and counter clears cut by the fabric reset
    for (int k = 0; k < 6; k++) begin
      fabric_reset_at_wait = k;
      fabric_reset_request = FABRIC_LOW_EDGES;
      tickets[0] = ahb_issue(k % 2, REG_COUNTER0 + 4 * CNT_EVENTS_REFUSED, 0, 3'd2, 2'b10);
      tickets[1] = ahb_issue(0, REG_ID, 0, 3'd2, 2'b10);
      ahb_wait(tickets[0], first);
      ahb_wait(tickets[1], next);
      if (next.error || next.rdata != ID_VALUE)
        bench_fail("read after a fabric reset");
      if (k % 2 == 1) begin
        if (first.aborted)
          model.count_lo[CNT_EVENTS_REFUSED] = 0;
        else if (!first.error) begin
          model.count_lo[CNT_EVENTS_REFUSED] = 0;
          model.count_hi[CNT_EVENTS_REFUSED] = 0;
        end
      end
    end
    fabric_reset_request = 0;

    // asserted between edges in each cycle of a write and of a read
    fabric_drop_sweep(1);
    fabric_drop_sweep(0);
    if (closes_taken - closes < 20 || results_taken - results < 40)
      bench_fail($sformatf("fabric resets: only %0d closes and %0d results meanwhile", closes_taken - closes,
                           results_taken - results));
    wait_cycles(500);
    stop_traffic();
  endtask

  // ---------------------------------------------------------------------------
  // Run: both_resets
  // ---------------------------------------------------------------------------

  task automatic run_both_resets();
    ahb_response_t response;
    int            ticket;
    realtime       released;

    make_pool(40);
    traffic_defaults();
    random_events = 1;
    random_starts = 1;
    wait_cycles(urange(800, 1200));

    // both resets at their minimum lengths, from mid-traffic, several phases
    for (int round = 0; round < 3; round++) begin
      bit okay_seen;
      wait_cycles(urange(50, 250));
      @(negedge hclk);
      #(real'(urange(0, 240)) / 100.0);
      rst_n = 0;
      fabric_reset_at_wait = -1;
      fabric_reset_request = FABRIC_LOW_EDGES;
      ticket = ahb_issue(0, REG_ID, 0, 3'd2, 2'b10);
      #(20.0);
      rst_n = 1;
      released = $realtime;
      ahb_wait(ticket, response);
      if (!response.error && !response.aborted)
        bench_fail("AHB read during the core reset ended OKAY");
      okay_seen = 0;
      while (!okay_seen) begin
        realtime issued;
        issued = $realtime;
        ahb_transfer(0, REG_ID, 0, 3'd2, 2'b10, response);
        if (!response.error && response.rdata != ID_VALUE)
          bench_fail($sformatf("read after both resets: 0x%08h", response.rdata));
        if (response.error && issued - released > 15.0)
          bench_fail($sformatf("read %0.1f ns after the core reset ended with ERROR", issued - released));
        okay_seen = !response.error;
      end
      wait_edge(reset_rise_edge + 264);
    end

    // the core reset in each fabric cycle of a transfer that crosses clocks
    for (int k = 0; k < 14; k++) begin
      ticket = ahb_issue(k % 2, k % 2 ? REG_CONTROL : REG_STATUS, 32'h0777, 3'd2, 2'b10);
      while (!(data_active && data_request.ticket == ticket && data_waits >= k) && !ahb_responses.exists(ticket))
        @(negedge hclk);
      rst_n = 0;
      #(20.0);
      rst_n = 1;
      ahb_wait(ticket, response);
      wait_cycles(4);
      wait_edge(reset_rise_edge + 264);
      reg_check(REG_CONTROL);
      reg_check(REG_ID);
    end

    // a write whose address phase follows the fall of rst_n by zero to five
    // fabric cycles meets the core reset and ends with ERROR
    for (int lead = 0; lead < 5; lead++)
      for (int part = 0; part < 4; part++) begin
        @(negedge hclk);
        #(0.2 + 0.3 * real'(part));
        rst_n = 0;
        fork
          begin
            #(20.0);
            rst_n = 1;
          end
        join_none
        repeat (lead) @(negedge hclk);
        ticket = ahb_issue(1, REG_CONTROL, 32'h0555, 3'd2, 2'b10);
        ahb_wait(ticket, response);
        if (!response.error)
          bench_fail($sformatf("write %0d fabric cycles after the fall of rst_n ended OKAY", lead));
        wait (rst_n == 1);
        wait_cycles(4);
        wait_edge(reset_rise_edge + 264);
        reg_check(REG_CONTROL);
      end
    stop_traffic();
  endtask

  // ---------------------------------------------------------------------------
  // Run: host
  // ---------------------------------------------------------------------------

  task automatic clear_meets_increment(int index, int delay, bit by_fence);
    ahb_response_t response;
    int            ticket;
    longint        sampled;
    longint        taken;
    longint        done;

    reg_write(REG_COUNTER0 + 10'(4 * index), 32'h0);
    ticket = ahb_issue(1, REG_COUNTER0 + 10'(4 * index), 32'hFFFF_FFFF, 3'd2, 2'b10);
    wait_cycles(delay);
    if (by_fence)
      inject_fence(8'hA5, sampled);
    else begin
      bit [127:0] data;
      data = make_quote(pool[5], 24'd0, 24'd0);
      data[127] = 1;
      send_event(data, taken);
      sampled = taken;
    end
    ahb_wait(ticket, response);
    done = response.done_cycle;
    wait_cycles(4);
    if (response.error)
      bench_fail("counter clear ended with ERROR");
    model.count_lo[index] = sampled > done ? 1 : 0;
    model.count_hi[index] = 1;
    reg_check(REG_COUNTER0 + 10'(4 * index));
  endtask

  task automatic run_host();
    ahb_response_t response;
    bit [31:0]     value;
    longint        taken;
    longint        sampled;
    bit [7:0]      tag;
    bit            acted;
    bit [9:0]      unmapped[8];
    int            tickets[8];

    make_pool(16);
    quiet_links();
    unmapped = '{10'h018, 10'h01C, 10'h048, 10'h04C, 10'h080, 10'h100, 10'h200, 10'h3FC};

    // reset values and unmapped addresses
    check_registers("reset values");
    foreach (unmapped[i])
      reg_check(unmapped[i]);

    // STATUS.clear_busy during the clear
    rst_n = 0;
    #(20.0);
    rst_n = 1;
    wait_hclk(12);
    reg_read(REG_STATUS, value);
    model.check_register(REG_STATUS, value, 1);
    wait_edge(reset_rise_edge + 264);
    reg_check(REG_STATUS);

    // CONTROL is read and write
    reg_write(REG_CONTROL, 32'hFFFF_ABCD);
    reg_check(REG_CONTROL);
    reg_write(REG_CONTROL, 32'h0000_0001);
    reg_check(REG_CONTROL);
    reg_write(REG_CONTROL, 32'h0000_0400);
    reg_check(REG_CONTROL);

    // read-only registers and unmapped addresses ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_OPEN, 32'h7FF);
    reg_write(REG_WALKER, 32'h1234);
    reg_check(REG_ID);
    reg_check(REG_OPEN);
    reg_check(REG_WALKER);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
    end
    check_registers("after writes to read-only and unmapped addresses");

    // transfers other than words get ERROR and have no effect
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_transfer(1, REG_CONTROL, 32'h5555, 3'(size), 2'b10, response);
        if (!response.error)
          bench_fail($sformatf("write with HSIZE %0d ended OKAY", size));
        ahb_transfer(0, REG_CONTROL, 0, 3'(size), 2'b10, response);
        if (!response.error)
          bench_fail($sformatf("read with HSIZE %0d ended OKAY", size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_transfer(1, REG_CONTROL + 10'(offset), 32'h5555, 3'd2, 2'b10, response);
      if (!response.error)
        bench_fail($sformatf("unaligned write at 0x%03h ended OKAY", REG_CONTROL + offset));
      ahb_transfer(0, REG_COUNTER0 + 10'(offset), 0, 3'd2, 2'b10, response);
      if (!response.error)
        bench_fail($sformatf("unaligned read at 0x%03h ended OKAY", REG_COUNTER0 + offset));
    end
    reg_check(REG_CONTROL);

    // IDLE gets a zero-wait OKAY
    for (int write = 0; write < 2; write++) begin
      ahb_transfer(write, REG_CONTROL, 32'h1111, 3'd2, 2'b00, response);
      if (response.error || response.waits != 0)
        bench_fail($sformatf("IDLE transfer: %0d wait cycles, %s", response.waits, response.error ? "ERROR" : "OKAY"));
    end
    reg_check(REG_CONTROL);

    // a pipelined burst with a BUSY cycle, then single transfers back to back
    ahb_pipelined = 1;
    tickets[0] = ahb_issue(0, REG_COUNTER0, 0, 3'd2, 2'b10);
    tickets[1] = ahb_issue(0, REG_COUNTER0 + 10'h4, 0, 3'd2, 2'b01);
    tickets[2] = ahb_issue(0, REG_COUNTER0 + 10'h4, 0, 3'd2, 2'b11);
    tickets[3] = ahb_issue(0, REG_COUNTER0 + 10'h8, 0, 3'd2, 2'b11);
    tickets[4] = ahb_issue(1, REG_CONTROL, 32'h0000_0222, 3'd2, 2'b10);
    tickets[5] = ahb_issue(0, REG_CONTROL, 0, 3'd2, 2'b10);
    tickets[6] = ahb_issue(0, 10'h018, 0, 3'd2, 2'b00);
    tickets[7] = ahb_issue(0, REG_ID, 0, 3'd2, 2'b10);
    for (int i = 0; i < 8; i++) begin
      ahb_wait(tickets[i], response);
      if (response.error || response.aborted)
        bench_fail($sformatf("pipelined transfer %0d ended with ERROR", i));
      case (i)
        0, 2, 3: model.check_register(REG_COUNTER0 + 10'(4 * (i == 0 ? 0 : i - 1)), response.rdata, 0);
        1, 6: if (response.waits != 0) bench_fail($sformatf("%s in a pipeline with wait cycles", i == 1 ? "BUSY" : "IDLE"));
        4: model.register_write(REG_CONTROL, 32'h0000_0222);
        5: if (response.rdata[15:0] != 16'h0222) bench_fail("pipelined read after write of CONTROL");
        7: if (response.rdata != ID_VALUE) bench_fail("pipelined read of ID");
        default: ;
      endcase
    end
    ahb_pipelined = 0;
    reg_write(REG_CONTROL, 32'h0000_0400);

    // every counter moves
    for (int i = 0; i < 3; i++)
      send_event(make_quote(pool[8 + i], 24'd5, 24'd9000), taken);
    send_event({126'h0, 2'd0}, taken);
    send_event({126'h0, 2'd3}, taken);
    open_auction(pool[0], 0, 1000, 10, 100);
    open_auction(pool[0], 0, 1010, 10, 101);
    open_auction(pool[0], 0, 1005, 10, 102);
    send_start(make_start(pool[1], 0, 24'd1000, 20'd10, 8'd0), taken);
    wait_starts_done();
    send_event(make_quote(pool[0], 24'd0, 24'd1010), taken);
    drain("host closes");
    set_tbase(tbase_value + 110);
    drain("host expiry");
    inject_fence(8'h33, sampled);
    inject_fence(8'h34, sampled);
    reg_write(REG_CONTROL, 32'd60);
    open_auction(pool[2], 1, 1000, 10, 100);
    drop_fences = 1;
    send_event(make_quote(pool[2], 24'd1000, 24'd0), taken);
    wait_in_flight(tag);
    wait_cycles(120);
    reg_check(REG_STATUS);
    retire(tag, acted);
    retire(8'h55, acted);
    drain("host retire");
    reg_write(REG_CONTROL, 32'h400);
    check_registers("counters");

    // STATUS bits: sticky, write 1 to clear, and live
    set_tbase(tbase_value - 3);
    wait_cycles(10);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'hFFFF_FFF0);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS);
    reg_write(REG_STATUS, 32'h2);
    reg_check(REG_STATUS);
    set_tbase(tbase_value + 3);
    open_auction(pool[3], 0, 1000, 10, 100);
    fence_mode = FENCE_HOLD;
    send_event(make_quote(pool[3], 24'd0, 24'd900), taken);
    wait_in_flight(tag);
    reg_check(REG_STATUS);
    release_fences();
    drain("live status");
    reg_check(REG_STATUS);

    // each counter clears on a write of any value
    for (int i = 0; i < COUNTERS; i++) begin
      reg_write(REG_COUNTER0 + 10'(4 * i), $urandom);
      reg_check(REG_COUNTER0 + 10'(4 * i));
    end

    // a clear that meets an increment reads 0 or 1, and 1 when they share a cycle
    for (int delay = 0; delay < 24; delay++) begin
      clear_meets_increment(CNT_FENCES_IGNORED, delay, 1);
      if (delay % 3 == 0)
        clear_meets_increment(CNT_EVENTS_REFUSED, delay, 0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    real latency;
    stop_traffic();
    close_ready_mode = READY_ALWAYS;
    result_ready_mode = READY_ALWAYS;
    if (fence_mode != FENCE_AUTO)
      release_fences();
    fence_mode = FENCE_AUTO;
    fence_delay_max = fence_delay_max > 3 ? 3 : fence_delay_max;
    tbase_auto = 0;
    drain("end of traffic");
    expire_everything("end of the run");
    if (model.open_count() != 0)
      bench_fail("auctions left open at the end of the run");
    check_registers("end of the run");

    $display("bench: %0d events (%0d refused), %0d starts admitted, refused by code %0d/%0d/%0d/%0d",
             model.stat_events + model.stat_events_refused, model.stat_events_refused, model.stat_admitted,
             model.stat_refused[0], model.stat_refused[1], model.stat_refused[2], model.stat_refused[3]);
    $display("bench: closes quote %0d, filled %0d, expired %0d, swept %0d; %0d latencies measured, %0d left out for the unlink hold; %0d races to expiry",
             model.stat_closes[0], model.stat_closes[1], model.stat_closes[2], model.stat_closes[3],
             model.latency_samples, model.stat_unlink_hold, model.stat_race_alt);
    $display("bench: %0d cycles, %0d core resets; expiry closes %0d cycles after their tick on average, %0d at most",
             cycle, resets_seen, model.stat_expiry_lag_count == 0 ? 0 : model.stat_expiry_lag_sum / model.stat_expiry_lag_count,
             model.stat_expiry_lag_max);
    if (model.stat_turn_count != 0)
      $display("bench: next close %0d cycles after the fence at least, %0.2f on average, with closes waiting",
               model.stat_turn_min, real'(model.stat_turn_sum) / real'(model.stat_turn_count));
    if (print_event_interval || print_start_interval) begin
      $display("bench: measured %0d events and %0d starts; phase-0 cycles with an event refused %0d, with none offered %0d; cycles with a start refused %0d, with none offered %0d",
               measure_events, measure_starts, event_stalled, event_starved, start_stalled, start_starved);
      $display("bench: measured window %0d cycles, %0d closes, close link busy %0.1f%% of cycles, at most %0d closes waiting; %0d events refused with at least four close queue entries free",
               measure_cycles, measure_closes, 100.0 * real'(measure_link_busy) / real'(measure_cycles > 0 ? measure_cycles : 1),
               measure_queue_max, event_unexplained);
    end
    if (print_event_interval)
      $display("FIGURE event_interval_cycles %0.3f", figure_event_interval);
    if (print_start_interval)
      $display("FIGURE start_interval_cycles %0.3f", figure_start_interval);
    if (print_latency)
      $display("FIGURE decision_latency_cycles %0d", model.latency_max);
    if (model.failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", model.failures);
    $finish;
  endtask

  initial begin : director
    real limit_ns;

    model = new();
    cycle = 0;
    hcycle = 0;
    rst_n = 0;
    ahb_hresetn = 0;
    book_evt_valid = 0;
    book_evt_data = '0;
    book_cls_ready = 1;
    book_fence_valid = 0;
    book_fence_tag = 0;
    gw_start_valid = 0;
    gw_start_data = '0;
    pub_res_ready = 1;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 0;
    scan_en = 0;
    scan_in = 0;
    event_busy = 0;
    start_busy = 0;
    event_race = EVENT_PLAIN;
    event_id = -1;
    start_id = -1;
    event_since = 0;
    start_since = 0;
    next_request_id = 0;
    random_events = 0;
    random_starts = 0;
    event_mix = MIX_WORKLOAD;
    start_gap = 8;
    next_start_edge = 0;
    window_min = 20;
    window_max = 120;
    refused_start_pct = 0;
    full_start_pct = 0;
    close_ready_mode = READY_ALWAYS;
    close_ready_pct = 100;
    result_ready_mode = READY_ALWAYS;
    result_ready_pct = 100;
    fence_mode = FENCE_AUTO;
    fence_delay_min = 0;
    fence_delay_max = 2;
    result_low_edge = 0;
    drop_fences = 0;
    echo_source = -1;
    echoes_sent = 0;
    tbase_auto = 0;
    tbase_period = 16;
    tbase_step = 1;
    next_advance_edge = 0;
    core_in_reset = 0;
    reset_fall_edge = 0;
    reset_rise_edge = 0;
    reset_applied = 0;
    checks_on = 0;
    watch_first = 0;
    first_start_ready = -1;
    first_event_ready = -1;
    phase_ref = 0;
    phase_known = 0;
    resets_seen = 0;
    last_close_waiting = 0;
    last_close_data = 0;
    last_result_waiting = 0;
    last_result_data = 0;
    measuring = 0;
    credit_watch = 0;
    credit_skips = 0;
    measure_first_event = 0;
    measure_last_event = 0;
    measure_events = 0;
    measure_first_start = 0;
    measure_last_start = 0;
    measure_starts = 0;
    measure_cycles = 0;
    measure_link_busy = 0;
    measure_closes = 0;
    measure_queue_max = 0;
    event_unexplained = 0;
    events_taken = 0;
    starts_taken = 0;
    closes_taken = 0;
    results_taken = 0;
    event_ready_low_run = 0;
    start_ready_low_run = 0;
    event_starved = 0;
    start_starved = 0;
    event_stalled = 0;
    start_stalled = 0;
    ahb_next_ticket = 0;
    ahb_pipelined = 0;
    ahb_checks = 0;
    address_active = 0;
    address_time = 0.0;
    data_active = 0;
    data_waits = 0;
    previous_ready = 1;
    previous_resp = 0;
    fabric_low_1 = 0;
    fabric_low_2 = 0;
    fabric_low_left = 0;
    fabric_reset_request = 0;
    fabric_reset_at_wait = -1;
    trace = $test$plusargs("trace");
    trace_ports = $value$plusargs("ports_from=%d", trace_from);
    if (!$value$plusargs("ports_to=%d", trace_to))
      trace_to = trace_from + 100;
    figure_event_interval = 0.0;
    figure_start_interval = 0.0;
    print_event_interval = 0;
    print_start_interval = 0;
    print_latency = 0;

    // per-run timebase origin and fabric clock phase
    tbase_value = test == "timebase" ? 32'h0000_FE00 : 32'h0000_0100 + 32'($urandom % 4096);
    tbase_time = tbase_value;
    if (test == "both_resets" || test == "fabric_reset")
      hclk_half_ns = 1.245;
    hclk_offset_ns = 0.301 + 0.005 * real'($urandom % 50) * 5.0;
    while (hclk_offset_ns >= 2.4)
      hclk_offset_ns -= 2.0;

    // watchdog
    case (test)
      "workload", "series_mix":                  limit_ns = 60000.0;
      "timebase", "expiry_load", "backpressure": limit_ns = 100000.0;
      "fences":                                  limit_ns = 140000.0;
      default:                                   limit_ns = 40000.0;
    endcase
    fork
      begin
        #(limit_ns);
        model.fail($sformatf("watchdog: run %s still going after %0.0f ns (%0d events and %0d starts queued, offered %0d/%0d, %0d event closes, %0d expiry closes, %0d starts and %0d results out, close in flight %0d, %0d fences held, AHB %0d queued)",
                             test, limit_ns, event_requests.size(), start_requests.size(), event_busy, start_busy,
                             model.event_queue.size(), model.expiry_outstanding, model.starts.size(),
                             model.acknowledged.size(), model.in_flight_valid, held_fences.size(), ahb_requests.size()));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    first_reset();
    case (test)
      "workload":     run_workload();
      "latency":      run_latency();
      "series_mix":   run_series_mix();
      "collide":      run_collide();
      "backpressure": run_backpressure();
      "fences":       run_fences();
      "timebase":     run_timebase();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets":  run_both_resets();
      "host":         run_host();
      "expiry_load":  run_expiry_load();
      default:        bench_fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
