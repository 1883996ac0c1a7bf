// ---------------------------------------------------------------------------
// host_interface.sv: AHB-Lite registers and counters
// ---------------------------------------------------------------------------

module host_interface (
  // AHB-Lite on the fabric clock
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [9:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_en,

  // core clock side
  input  logic        clk,
  input  logic        reset,

  // configuration
  output logic [15:0] fence_timeout_cycles,
  output logic        retire_valid,
  output logic [7:0]  retire_tag,

  // status
  input  logic        fence_waiting,
  input  logic        fence_timed_out,
  input  logic [7:0]  awaited_tag,
  input  logic        clear_busy,
  input  logic [10:0] open_auctions,
  input  logic [15:0] walker_tick,
  input  logic        time_backward_pulse,

  // counter increments
  input  logic        event_accepted_pulse,
  input  logic        event_refused_pulse,
  input  logic        start_admitted_pulse,
  input  logic        start_refused_pulse,
  input  logic        close_sent_pulse,
  input  logic [1:0]  close_sent_reason,
  input  logic        fence_ignored_pulse,
  input  logic        fence_timeout_pulse,
  input  logic        retire_ignored_pulse
);

  // ---------------------------------------------------------------------------
  // Crossing
  // ---------------------------------------------------------------------------

  logic        request;
  logic        acknowledge;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        core_in_reset;
  logic [7:0]  bundle_address;
  logic        bundle_write;
  logic [15:0] bundle_data;
  logic [31:0] response_data;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_2ff u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk (hclk),
    .d   (reset),
    .q   (core_in_reset)
  );

  // ---------------------------------------------------------------------------
  // Fabric reset
  // ---------------------------------------------------------------------------

  // ahb_hresetn may fall at any time, so its assertion reaches the AHB side
  // only through a synchronizer: while the synchronized copy is high, the OR
  // holds bus_live high and the raw edge cannot split the request flop from
  // the bundle gate. The release is synchronous to hclk and passes straight
  // through, so an access in the first cycle after it is still taken.
  logic hresetn_seen;
  logic bus_live;

  sync_2ff u_bus_reset_sync (
    .clk (hclk),
    .d   (ahb_hresetn),
    .q   (hresetn_seen)
  );

  assign bus_live = ahb_hresetn | hresetn_seen;

  // ---------------------------------------------------------------------------
  // AHB-Lite data phase
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_PENDING,
    BUS_WAITING,
    BUS_ERROR
  } bus_state_t;

  bus_state_t  bus_state;
  logic        ready_out;
  logic        error_out;
  logic [7:0]  held_address;
  logic        held_write;
  logic        transfer;
  logic        word_access;
  logic        settled;
  logic        raise_direct;
  logic        raise_held;
  logic        raise;
  logic        complete;

  // SEQ is served as NONSEQ, and only CONTROL holds more than a byte of data.
  logic unused_bus_bits;

  assign unused_bus_bits = ^{ahb_htrans[0], ahb_hwdata[31:16]};

  assign transfer     = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access  = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);
  assign settled      = ~request & ~acknowledge_seen;

  // A read can cross in its address phase, a write once its data is on the bus.
  assign raise_direct = (bus_state == BUS_IDLE) & transfer & word_access & ~ahb_hwrite;
  assign raise_held   = bus_state == BUS_PENDING;
  assign raise        = bus_live & ~core_in_reset & settled & (raise_direct | raise_held);
  assign complete     = (bus_state == BUS_WAITING) & ~core_in_reset & acknowledge_seen;

  always_ff @(posedge hclk) begin
    if (!bus_live) begin
      bus_state <= BUS_IDLE;
      ready_out <= 1'b1;
      error_out <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          ready_out <= 1'b1;
          error_out <= 1'b0;
          if (transfer) begin
            if (!word_access || core_in_reset) begin
              bus_state <= BUS_ERROR;
              ready_out <= 1'b0;
              error_out <= 1'b1;
            end else if (raise) begin
              bus_state <= BUS_WAITING;
              ready_out <= 1'b0;
            end else begin
              bus_state <= BUS_PENDING;
              ready_out <= 1'b0;
            end
          end
        end
        BUS_PENDING: begin
          if (core_in_reset) begin
            bus_state <= BUS_ERROR;
            error_out <= 1'b1;
          end else if (raise) begin
            bus_state <= BUS_WAITING;
          end
        end
        BUS_WAITING: begin
          if (core_in_reset) begin
            bus_state <= BUS_ERROR;
            error_out <= 1'b1;
          end else if (complete) begin
            bus_state <= BUS_IDLE;
            ready_out <= 1'b1;
          end
        end
        default: begin
          bus_state <= BUS_IDLE;
          ready_out <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if ((bus_state == BUS_IDLE) && transfer) begin
      held_address <= ahb_haddr[9:2];
      held_write   <= ahb_hwrite;
    end
  end

  // ahb_hresetn takes the outputs to idle in the cycle it falls, not an edge later.
  assign ahb_hreadyout = ready_out | ~ahb_hresetn;
  assign ahb_hresp     = error_out & ahb_hresetn;

  // ---------------------------------------------------------------------------
  // Request side of the handshake
  // ---------------------------------------------------------------------------

  // The request is not reset by ahb_hresetn: one that has been raised finishes
  // its four phases, so the bundle stays held until the core has answered.
  always_ff @(posedge hclk) begin
    if (core_in_reset || acknowledge_seen) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end
  end

  logic bundle_clk;

  clock_gate u_bundle_gate (
    .clk         (hclk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    bundle_address <= raise_held ? held_address : ahb_haddr[9:2];
    bundle_write   <= raise_held & held_write;
    bundle_data    <= ahb_hwdata[15:0];
  end

  logic read_capture;
  logic read_data_clk;

  assign read_capture = complete & ~bundle_write;

  clock_gate u_read_data_gate (
    .clk         (hclk),
    .enable      (read_capture | ~bus_live),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!bus_live) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= response_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side of the handshake
  // ---------------------------------------------------------------------------

  // The bundle is read only in the cycle that serve is high, when the
  // synchronized request guarantees that it has been stable for two edges.
  logic serve;

  assign serve = request_seen & ~acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Register decode
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ID_WORD            = 8'h00;
  localparam logic [7:0] CONTROL_WORD       = 8'h01;
  localparam logic [7:0] STATUS_WORD        = 8'h02;
  localparam logic [7:0] RETIRE_WORD        = 8'h03;
  localparam logic [7:0] OPEN_WORD          = 8'h04;
  localparam logic [7:0] WALKER_WORD        = 8'h05;
  localparam logic [7:0] FIRST_COUNTER_WORD = 8'h08;
  localparam int         COUNTERS           = 10;
  localparam logic [31:0] BLOCK_ID          = 32'h4155_0001;

  logic register_write;
  logic control_write;
  logic status_write;
  logic retire_write;

  assign register_write = serve & bundle_write;
  assign control_write  = register_write & (bundle_address == CONTROL_WORD);
  assign status_write   = register_write & (bundle_address == STATUS_WORD);
  assign retire_write   = register_write & (bundle_address == RETIRE_WORD);

  // ---------------------------------------------------------------------------
  // CONTROL, STATUS and RETIRE
  // ---------------------------------------------------------------------------

  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      fence_timeout_cycles <= 16'h0400;
    end else begin
      fence_timeout_cycles <= bundle_data[15:0];
    end
  end

  // A flag set in the cycle of its write-one-to-clear stays set.
  logic fence_timeout_flag;
  logic time_backward_flag;

  always_ff @(posedge clk) begin
    if (reset) begin
      fence_timeout_flag <= 1'b0;
      time_backward_flag <= 1'b0;
    end else begin
      fence_timeout_flag <= fence_timeout_pulse | (fence_timeout_flag & ~(status_write & bundle_data[0]));
      time_backward_flag <= time_backward_pulse | (time_backward_flag & ~(status_write & bundle_data[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire_write;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_write) begin
      retire_tag <= bundle_data[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // A clear and an increment in one cycle leave the counter at 1.
  logic [COUNTERS-1:0]       count_up;
  logic [COUNTERS-1:0]       count_clear;
  logic [COUNTERS-1:0][31:0] count;

  assign count_up[0] = event_accepted_pulse;
  assign count_up[1] = event_refused_pulse;
  assign count_up[2] = start_admitted_pulse;
  assign count_up[3] = start_refused_pulse;
  assign count_up[4] = close_sent_pulse & ~close_sent_reason[1];
  assign count_up[5] = close_sent_pulse & (close_sent_reason == 2'd2);
  assign count_up[6] = close_sent_pulse & (close_sent_reason == 2'd3);
  assign count_up[7] = fence_ignored_pulse;
  assign count_up[8] = fence_timeout_pulse;
  assign count_up[9] = retire_ignored_pulse;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic counter_clk;

    assign count_clear[k] = register_write & (bundle_address == FIRST_COUNTER_WORD + 8'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_up[k] | count_clear[k] | reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    logic [31:0] value;

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        value <= '0;
      end else if (count_clear[k]) begin
        value <= {31'd0, count_up[k]};
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count[k] = value;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (bundle_address)
      ID_WORD:      read_value = BLOCK_ID;
      CONTROL_WORD: read_value = {16'd0, fence_timeout_cycles};
      STATUS_WORD:  read_value = {16'd0, awaited_tag, 3'd0, fence_timed_out, fence_waiting, clear_busy,
                                  time_backward_flag, fence_timeout_flag};
      OPEN_WORD:    read_value = {21'd0, open_auctions};
      WALKER_WORD:  read_value = {16'd0, walker_tick};
      default: begin
        for (int k = 0; k < COUNTERS; k++) begin
          if (bundle_address == FIRST_COUNTER_WORD + 8'(k)) begin
            read_value = count[k];
          end
        end
      end
    endcase
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (serve & ~bundle_write),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_value;
  end

endmodule
