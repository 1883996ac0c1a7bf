// ---------------------------------------------------------------------------
// auction_scheduler.sv: multi-auction window scheduler, top level
// ---------------------------------------------------------------------------

module auction_scheduler #(
  parameter int CLOSE_QUEUE_DEPTH = 48
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // book events in
  input  logic         book_evt_valid,
  output logic         book_evt_ready,
  input  logic [127:0] book_evt_data,

  // closes out
  output logic         book_cls_valid,
  input  logic         book_cls_ready,
  output logic [63:0]  book_cls_data,

  // fence acknowledgment in
  input  logic         book_fence_valid,
  input  logic [7:0]   book_fence_tag,

  // auction starts in
  input  logic         gw_start_valid,
  output logic         gw_start_ready,
  input  logic [95:0]  gw_start_data,

  // results out
  output logic         pub_res_valid,
  input  logic         pub_res_ready,
  output logic [63:0]  pub_res_data,

  // timebase
  input  logic [31:0]  tbase_time,

  // AHB-Lite subordinate on the fabric clock
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [9:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Reset, phase and clear
  // ---------------------------------------------------------------------------

  logic        reset_sync_n;
  logic        reset;
  logic [1:0]  phase;
  logic        clear_busy;
  logic [7:0]  clear_address;

  sync_2ff #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_sync_n)
  );

  assign reset = !reset_sync_n;

  always_ff @(posedge clk) begin
    if (reset)
      phase <= 2'd0;
    else
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
  end

  // both index ways and the slot memory are written in 256 cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy    <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_busy    <= (clear_address != 8'd255);
      clear_address <= clear_address + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  // event input
  logic             event_valid;
  logic             event_ok;
  logic             event_response;
  logic [27:0]      event_series;
  logic [7:0]       event_set;
  logic [19:0]      event_tag;
  logic [23:0]      event_price;
  logic [23:0]      event_ask;
  logic [19:0]      event_size;
  logic             event_side;
  logic             reserve_event;
  logic             event_accepted_pulse;
  logic             event_refused_pulse;

  // start input
  logic             start_valid;
  logic             start_field_ok;
  logic [27:0]      start_series;
  logic [7:0]       start_set;
  logic [19:0]      start_tag;
  logic             start_side;
  logic [23:0]      start_limit;
  logic [19:0]      start_size;
  logic [7:0]       start_window;
  logic             start_taken;

  // side lane
  logic             reserve_start;
  logic             reserve_expiry;
  logic             wheel_reserve;
  logic             side_read;
  logic [7:0]       side_set;
  logic [19:0]      side_tag;
  logic             side_stage1;
  logic             side_stage2;
  logic             side_stage3;
  logic             side_is_start;
  logic [27:0]      side_series;
  logic [7:0]       side_op_set;
  logic [19:0]      side_op_tag;
  logic [9:0]       side_target;
  logic             side_field_ok;
  logic             side_start_side;
  logic [23:0]      side_start_limit;
  logic [19:0]      side_start_size;
  logic [7:0]       side_start_window;
  logic [3:0]       allocation_select;
  logic [3:0][7:0]  bank_lowest_row;
  logic             allocated;
  logic [1:0]       allocated_bank;
  logic [7:0]       allocated_row;
  logic [3:0]       bank_has_free;

  // index lookup
  logic             index_room;
  logic [3:0]       look_bank_used;
  logic [3:0][7:0]  look_bank_row;
  logic             side_view_hit;
  logic             side_view_way;
  logic [1:0]       side_view_way_valid;
  logic [2:0]       side_view_count;
  logic [3:0][9:0]  side_view_list;
  logic             event_view_hit;
  logic             event_view_way;
  logic [1:0]       event_view_way_valid;
  logic [2:0]       event_view_count;
  logic [3:0][9:0]  event_view_list;
  logic [1:0]       way_enable;
  logic [1:0]       way_write;
  logic [1:0][7:0]  way_address;
  logic [1:0][63:0] way_write_data;
  logic [1:0][63:0] way_read_data;

  // evaluator
  logic [3:0]       terms_enable;
  logic [3:0]       terms_write;
  logic [3:0][7:0]  terms_address;
  logic [3:0][63:0] terms_write_data;
  logic [3:0][63:0] terms_read_data;
  logic             write_valid;
  logic [7:0]       write_set;
  logic             write_way;
  logic [63:0]      write_entry;
  logic             load_valid;
  logic [2:0]       load_count;
  logic [3:0][60:0] load_entry;
  logic             start_result_valid;
  logic [63:0]      start_result_data;
  logic             start_admitted_pulse;
  logic             start_refused_pulse;
  logic             start_done;
  logic             start_reissue;
  logic             admit_valid;
  logic [9:0]       admit_auction;
  logic             push_valid;
  logic             push_append;
  logic [2:0]       push_count;
  logic [3:0][9:0]  push_auction;
  logic [27:0]      push_series;
  logic [15:0]      push_expiry;
  logic [10:0]      open_auctions;

  // wheel engine
  logic [15:0]      tbase_tick;
  logic [15:0]      walker_tick;
  logic             time_backward_pulse;
  logic             wheel_room_side;
  logic             expiry_valid;
  logic [9:0]       expiry_auction;
  logic [27:0]      expiry_series;
  logic [7:0]       expiry_set;
  logic [19:0]      expiry_tag;
  logic             expiry_taken;
  logic             unlink_done;
  logic [9:0]       unlink_auction;
  logic             wheel_enable;
  logic             wheel_write;
  logic [7:0]       wheel_address;
  logic [31:0]      wheel_write_data;
  logic [31:0]      wheel_read_data;
  logic [3:0]       link_enable;
  logic [3:0]       link_write;
  logic [3:0][7:0]  link_address;
  logic [3:0][63:0] link_write_data;
  logic [3:0][63:0] link_read_data;

  // periphery
  logic             room_event;
  logic             room_both;
  logic             head_valid;
  logic [60:0]      head_entry;
  logic             head_pop;
  logic             room_start;
  logic             room_close;
  logic             result_reserve;
  logic             close_result_valid;
  logic [63:0]      close_result_data;
  logic             acknowledged_valid;
  logic [9:0]       acknowledged_auction;
  logic [15:0]      fence_timeout_cycles;
  logic             retire_valid;
  logic [7:0]       retire_tag;
  logic             fence_waiting;
  logic             fence_timed_out;
  logic [7:0]       awaited_tag;
  logic             fence_timeout_pulse;
  logic             fence_ignored_pulse;
  logic             retire_ignored_pulse;
  logic             close_sent_pulse;
  logic [1:0]       close_sent_reason;

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------

  event_input u_event_input (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .phase                (phase),
    .clear_busy           (clear_busy),
    .room_event           (room_event),
    .book_evt_valid       (book_evt_valid),
    .book_evt_ready       (book_evt_ready),
    .book_evt_data        (book_evt_data),
    .event_valid          (event_valid),
    .event_ok             (event_ok),
    .event_response       (event_response),
    .event_series         (event_series),
    .event_set            (event_set),
    .event_tag            (event_tag),
    .event_price          (event_price),
    .event_ask            (event_ask),
    .event_size           (event_size),
    .event_side           (event_side),
    .reserve_event        (reserve_event),
    .event_accepted_pulse (event_accepted_pulse),
    .event_refused_pulse  (event_refused_pulse)
  );

  start_input u_start_input (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .accept_next    (!clear_busy || (clear_address == 8'd255)),
    .room_start     (room_start),
    .gw_start_valid (gw_start_valid),
    .gw_start_ready (gw_start_ready),
    .gw_start_data  (gw_start_data),
    .start_valid    (start_valid),
    .start_field_ok (start_field_ok),
    .start_series   (start_series),
    .start_set      (start_set),
    .start_tag      (start_tag),
    .start_side     (start_side),
    .start_limit    (start_limit),
    .start_size     (start_size),
    .start_window   (start_window),
    .start_taken    (start_taken)
  );

  // ---------------------------------------------------------------------------
  // Group stage
  // ---------------------------------------------------------------------------

  side_lane u_side_lane (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .phase                (phase),
    .clear_busy           (clear_busy),
    .start_valid          (start_valid),
    .start_field_ok       (start_field_ok),
    .start_series         (start_series),
    .start_set            (start_set),
    .start_tag            (start_tag),
    .start_side           (start_side),
    .start_limit          (start_limit),
    .start_size           (start_size),
    .start_window         (start_window),
    .start_taken          (start_taken),
    .expiry_valid         (expiry_valid),
    .expiry_auction       (expiry_auction),
    .expiry_series        (expiry_series),
    .expiry_set           (expiry_set),
    .expiry_tag           (expiry_tag),
    .expiry_taken         (expiry_taken),
    .book_evt_ready       (book_evt_ready),
    .room_start           (room_start),
    .reserve_start        (reserve_start),
    .room_event           (room_event),
    .room_both            (room_both),
    .reserve_expiry       (reserve_expiry),
    .wheel_room           (wheel_room_side),
    .wheel_reserve        (wheel_reserve),
    .index_room           (index_room),
    .side_read            (side_read),
    .side_set             (side_set),
    .side_tag             (side_tag),
    .look_bank_used       (look_bank_used),
    .side_stage1          (side_stage1),
    .side_stage2          (side_stage2),
    .side_stage3          (side_stage3),
    .side_is_start        (side_is_start),
    .side_series          (side_series),
    .side_op_set          (side_op_set),
    .side_op_tag          (side_op_tag),
    .side_target          (side_target),
    .side_field_ok        (side_field_ok),
    .side_start_side      (side_start_side),
    .side_start_limit     (side_start_limit),
    .side_start_size      (side_start_size),
    .side_start_window    (side_start_window),
    .allocation_select    (allocation_select),
    .bank_lowest_row      (bank_lowest_row),
    .allocated            (allocated),
    .allocated_bank       (allocated_bank),
    .allocated_row        (allocated_row),
    .bank_has_free        (bank_has_free),
    .start_done           (start_done),
    .start_reissue        (start_reissue),
    .admit_valid          (admit_valid),
    .admit_auction        (admit_auction),
    .acknowledged_valid   (acknowledged_valid),
    .acknowledged_auction (acknowledged_auction),
    .unlink_done          (unlink_done),
    .unlink_auction       (unlink_auction)
  );

  index_lookup u_index_lookup (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .phase                (phase),
    .clear_busy           (clear_busy),
    .clear_address        (clear_address),
    .side_read            (side_read),
    .side_set             (side_set),
    .side_tag             (side_tag),
    .event_read           (event_valid && event_ok),
    .event_set            (event_set),
    .event_tag            (event_tag),
    .write_valid          (write_valid),
    .write_set            (write_set),
    .write_way            (write_way),
    .write_entry          (write_entry),
    .side_room            (index_room),
    .look_bank_used       (look_bank_used),
    .look_bank_row        (look_bank_row),
    .side_view_hit        (side_view_hit),
    .side_view_way        (side_view_way),
    .side_view_way_valid  (side_view_way_valid),
    .side_view_count      (side_view_count),
    .side_view_list       (side_view_list),
    .event_view_hit       (event_view_hit),
    .event_view_way       (event_view_way),
    .event_view_way_valid (event_view_way_valid),
    .event_view_count     (event_view_count),
    .event_view_list      (event_view_list),
    .way_enable           (way_enable),
    .way_write            (way_write),
    .way_address          (way_address),
    .way_write_data       (way_write_data),
    .way_read_data        (way_read_data)
  );

  evaluator u_evaluator (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .phase                (phase),
    .event_valid          (event_valid),
    .event_ok             (event_ok),
    .event_response       (event_response),
    .event_series         (event_series),
    .event_set            (event_set),
    .event_tag            (event_tag),
    .event_price          (event_price),
    .event_ask            (event_ask),
    .event_size           (event_size),
    .event_side           (event_side),
    .look_bank_used       (look_bank_used),
    .look_bank_row        (look_bank_row),
    .side_view_hit        (side_view_hit),
    .side_view_way        (side_view_way),
    .side_view_way_valid  (side_view_way_valid),
    .side_view_count      (side_view_count),
    .side_view_list       (side_view_list),
    .event_view_hit       (event_view_hit),
    .event_view_way       (event_view_way),
    .event_view_way_valid (event_view_way_valid),
    .event_view_count     (event_view_count),
    .event_view_list      (event_view_list),
    .side_stage1          (side_stage1),
    .side_stage2          (side_stage2),
    .side_stage3          (side_stage3),
    .side_is_start        (side_is_start),
    .side_series          (side_series),
    .side_op_set          (side_op_set),
    .side_op_tag          (side_op_tag),
    .side_target          (side_target),
    .side_field_ok        (side_field_ok),
    .side_start_side      (side_start_side),
    .side_start_limit     (side_start_limit),
    .side_start_size      (side_start_size),
    .side_start_window    (side_start_window),
    .allocation_select    (allocation_select),
    .bank_lowest_row      (bank_lowest_row),
    .allocated            (allocated),
    .allocated_bank       (allocated_bank),
    .allocated_row        (allocated_row),
    .bank_has_free        (bank_has_free),
    .tbase_tick           (tbase_tick),
    .terms_enable         (terms_enable),
    .terms_write          (terms_write),
    .terms_address        (terms_address),
    .terms_write_data     (terms_write_data),
    .terms_read_data      (terms_read_data),
    .write_valid          (write_valid),
    .write_set            (write_set),
    .write_way            (write_way),
    .write_entry          (write_entry),
    .load_valid           (load_valid),
    .load_count           (load_count),
    .load_entry           (load_entry),
    .start_result_valid   (start_result_valid),
    .start_result_data    (start_result_data),
    .start_admitted_pulse (start_admitted_pulse),
    .start_refused_pulse  (start_refused_pulse),
    .start_done           (start_done),
    .start_reissue        (start_reissue),
    .admit_valid          (admit_valid),
    .admit_auction        (admit_auction),
    .push_valid           (push_valid),
    .push_append          (push_append),
    .push_count           (push_count),
    .push_auction         (push_auction),
    .push_series          (push_series),
    .push_expiry          (push_expiry),
    .open_auctions        (open_auctions)
  );

  // Unlinks of closed auctions wait here in close order. The close sequencer
  // keeps the queue from filling, so its depth leaves the book link alone.
  localparam int UNLINK_DEPTH = 64;

  wheel_engine #(
    .UNLINK_DEPTH (UNLINK_DEPTH)
  ) u_wheel_engine (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .clear_busy          (clear_busy),
    .clear_address       (clear_address),
    .tbase_time          (tbase_time),
    .tbase_tick          (tbase_tick),
    .walker_tick         (walker_tick),
    .time_backward_pulse (time_backward_pulse),
    .start_finished      (start_done || start_reissue),
    .push_valid          (push_valid),
    .push_append         (push_append),
    .push_count          (push_count),
    .push_auction        (push_auction),
    .push_series         (push_series),
    .push_expiry         (push_expiry),
    .reserve_start       (wheel_reserve),
    .room_side           (wheel_room_side),
    .expiry_valid        (expiry_valid),
    .expiry_auction      (expiry_auction),
    .expiry_series       (expiry_series),
    .expiry_set          (expiry_set),
    .expiry_tag          (expiry_tag),
    .expiry_taken        (expiry_taken),
    .unlink_done         (unlink_done),
    .unlink_auction      (unlink_auction),
    .wheel_enable        (wheel_enable),
    .wheel_write         (wheel_write),
    .wheel_address       (wheel_address),
    .wheel_write_data    (wheel_write_data),
    .wheel_read_data     (wheel_read_data),
    .link_enable         (link_enable),
    .link_write          (link_write),
    .link_address        (link_address),
    .link_write_data     (link_write_data),
    .link_read_data      (link_read_data)
  );

  // ---------------------------------------------------------------------------
  // Closes, results and registers
  // ---------------------------------------------------------------------------

  close_queue #(
    .DEPTH (CLOSE_QUEUE_DEPTH)
  ) u_close_queue (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .room_event     (room_event),
    .room_both      (room_both),
    .reserve_event  (reserve_event),
    .reserve_expiry (reserve_expiry),
    .load_valid     (load_valid),
    .load_count     (load_count),
    .load_entry     (load_entry),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .head_pop       (head_pop)
  );

  close_sequencer #(
    .UNLINK_AHEAD (UNLINK_DEPTH - CLOSE_QUEUE_DEPTH)
  ) u_close_sequencer (
    .clk                  (clk),
    .reset                (reset),
    .unlink_done          (unlink_done),
    .head_valid           (head_valid),
    .head_entry           (head_entry),
    .head_pop             (head_pop),
    .book_cls_valid       (book_cls_valid),
    .book_cls_ready       (book_cls_ready),
    .book_cls_data        (book_cls_data),
    .book_fence_valid     (book_fence_valid),
    .book_fence_tag       (book_fence_tag),
    .result_room          (room_close),
    .result_reserve       (result_reserve),
    .result_valid         (close_result_valid),
    .result_data          (close_result_data),
    .acknowledged_valid   (acknowledged_valid),
    .acknowledged_auction (acknowledged_auction),
    .fence_timeout_cycles (fence_timeout_cycles),
    .retire_valid         (retire_valid),
    .retire_tag           (retire_tag),
    .fence_waiting        (fence_waiting),
    .fence_timed_out      (fence_timed_out),
    .awaited_tag          (awaited_tag),
    .fence_timeout_pulse  (fence_timeout_pulse),
    .fence_ignored_pulse  (fence_ignored_pulse),
    .retire_ignored_pulse (retire_ignored_pulse),
    .close_sent_pulse     (close_sent_pulse),
    .close_sent_reason    (close_sent_reason)
  );

  result_queue u_result_queue (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .room_start         (room_start),
    .room_close         (room_close),
    .reserve_start      (reserve_start),
    .reserve_close      (result_reserve),
    .start_result_valid (start_result_valid),
    .start_result_data  (start_result_data),
    .close_result_valid (close_result_valid),
    .close_result_data  (close_result_data),
    .pub_res_valid      (pub_res_valid),
    .pub_res_ready      (pub_res_ready),
    .pub_res_data       (pub_res_data)
  );

  host_interface u_host_interface (
    .hclk                 (hclk),
    .ahb_hresetn          (ahb_hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .scan_en              (scan_en),
    .clk                  (clk),
    .reset                (reset),
    .fence_timeout_cycles (fence_timeout_cycles),
    .retire_valid         (retire_valid),
    .retire_tag           (retire_tag),
    .fence_waiting        (fence_waiting),
    .fence_timed_out      (fence_timed_out),
    .awaited_tag          (awaited_tag),
    .clear_busy           (clear_busy),
    .open_auctions        (open_auctions),
    .walker_tick          (walker_tick),
    .time_backward_pulse  (time_backward_pulse),
    .event_accepted_pulse (event_accepted_pulse),
    .event_refused_pulse  (event_refused_pulse),
    .start_admitted_pulse (start_admitted_pulse),
    .start_refused_pulse  (start_refused_pulse),
    .close_sent_pulse     (close_sent_pulse),
    .close_sent_reason    (close_sent_reason),
    .fence_ignored_pulse  (fence_ignored_pulse),
    .fence_timeout_pulse  (fence_timeout_pulse),
    .retire_ignored_pulse (retire_ignored_pulse)
  );

  // ---------------------------------------------------------------------------
  // Memories
  // ---------------------------------------------------------------------------

  sram_256x64 u_index_way0 (
    .clk        (clk),
    .enable     (way_enable[0]),
    .write      (way_write[0]),
    .address    (way_address[0]),
    .write_data (way_write_data[0]),
    .read_data  (way_read_data[0])
  );

  sram_256x64 u_index_way1 (
    .clk        (clk),
    .enable     (way_enable[1]),
    .write      (way_write[1]),
    .address    (way_address[1]),
    .write_data (way_write_data[1]),
    .read_data  (way_read_data[1])
  );

  sram_256x64 u_context_bank0_b (
    .clk        (clk),
    .enable     (terms_enable[0]),
    .write      (terms_write[0]),
    .address    (terms_address[0]),
    .write_data (terms_write_data[0]),
    .read_data  (terms_read_data[0])
  );

  sram_256x64 u_context_bank1_b (
    .clk        (clk),
    .enable     (terms_enable[1]),
    .write      (terms_write[1]),
    .address    (terms_address[1]),
    .write_data (terms_write_data[1]),
    .read_data  (terms_read_data[1])
  );

  sram_256x64 u_context_bank2_b (
    .clk        (clk),
    .enable     (terms_enable[2]),
    .write      (terms_write[2]),
    .address    (terms_address[2]),
    .write_data (terms_write_data[2]),
    .read_data  (terms_read_data[2])
  );

  sram_256x64 u_context_bank3_b (
    .clk        (clk),
    .enable     (terms_enable[3]),
    .write      (terms_write[3]),
    .address    (terms_address[3]),
    .write_data (terms_write_data[3]),
    .read_data  (terms_read_data[3])
  );

  sram_256x64 u_context_bank0_a (
    .clk        (clk),
    .enable     (link_enable[0]),
    .write      (link_write[0]),
    .address    (link_address[0]),
    .write_data (link_write_data[0]),
    .read_data  (link_read_data[0])
  );

  sram_256x64 u_context_bank1_a (
    .clk        (clk),
    .enable     (link_enable[1]),
    .write      (link_write[1]),
    .address    (link_address[1]),
    .write_data (link_write_data[1]),
    .read_data  (link_read_data[1])
  );

  sram_256x64 u_context_bank2_a (
    .clk        (clk),
    .enable     (link_enable[2]),
    .write      (link_write[2]),
    .address    (link_address[2]),
    .write_data (link_write_data[2]),
    .read_data  (link_read_data[2])
  );

  sram_256x64 u_context_bank3_a (
    .clk        (clk),
    .enable     (link_enable[3]),
    .write      (link_write[3]),
    .address    (link_address[3]),
    .write_data (link_write_data[3]),
    .read_data  (link_read_data[3])
  );

  sram_256x32 u_wheel (
    .clk        (clk),
    .enable     (wheel_enable),
    .write      (wheel_write),
    .address    (wheel_address),
    .write_data (wheel_write_data),
    .read_data  (wheel_read_data)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
