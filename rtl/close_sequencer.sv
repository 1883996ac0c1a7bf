// ---------------------------------------------------------------------------
// close_sequencer.sv: one allocation in flight, fence tags
// ---------------------------------------------------------------------------

module close_sequencer #(
  // loaded closes that may still wait for their wheel unlink
  parameter int UNLINK_AHEAD = 16
) (
  input  logic        clk,
  input  logic        reset,

  // wheel unlink of a closed auction
  input  logic        unlink_done,

  // close queue head
  input  logic        head_valid,
  input  logic [60:0] head_entry,
  output logic        head_pop,

  // close link
  output logic        book_cls_valid,
  input  logic        book_cls_ready,
  output logic [63:0] book_cls_data,
  input  logic        book_fence_valid,
  input  logic [7:0]  book_fence_tag,

  // result entries
  input  logic        result_room,
  output logic        result_reserve,
  output logic        result_valid,
  output logic [63:0] result_data,

  // row release
  output logic        acknowledged_valid,
  output logic [9:0]  acknowledged_auction,

  // host
  input  logic [15:0] fence_timeout_cycles,
  input  logic        retire_valid,
  input  logic [7:0]  retire_tag,
  output logic        fence_waiting,
  output logic        fence_timed_out,
  output logic [7:0]  awaited_tag,
  output logic        fence_timeout_pulse,
  output logic        fence_ignored_pulse,
  output logic        retire_ignored_pulse,
  output logic        close_sent_pulse,
  output logic [1:0]  close_sent_reason
);

  // ---------------------------------------------------------------------------
  // Fence port register
  // ---------------------------------------------------------------------------

  logic       fence_valid;
  logic [7:0] fence_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      fence_valid <= 1'b0;
    end else begin
      fence_valid <= book_fence_valid;
    end
  end

  always_ff @(posedge clk) begin
    fence_tag <= book_fence_tag;
  end

  // ---------------------------------------------------------------------------
  // Close in flight
  // ---------------------------------------------------------------------------

  // The output register keeps the close after its transfer, so its tag field is
  // the awaited tag for as long as the close is in flight.
  logic        in_flight;
  logic        sent;
  logic        timed_out;
  logic [15:0] wait_cycles;
  logic [19:0] close_size;
  logic [7:0]  next_tag;
  logic        transfer;
  logic        fence_match;
  logic        retire_match;
  logic        acknowledge;
  logic        load;

  localparam logic signed [7:0] AHEAD = 8'(UNLINK_AHEAD);

  logic signed [7:0] unlink_lag;
  logic              unlink_room;

  assign transfer    = book_cls_valid & book_cls_ready;
  assign awaited_tag = book_cls_data[7:0];

  // A close that transferred on the edge that sampled the fence is not yet in
  // flight for that fence.
  assign fence_match  = fence_valid & in_flight & ~sent & (fence_tag == awaited_tag);
  assign retire_match = retire_valid & in_flight & timed_out & (retire_tag == awaited_tag) & ~fence_match;
  assign acknowledge  = fence_match | retire_match;

  assign load           = ~book_cls_valid & (~in_flight | acknowledge) & head_valid & result_room & unlink_room;
  assign head_pop       = load;
  assign result_reserve = load;

  always_ff @(posedge clk) begin
    if (reset) begin
      book_cls_valid <= 1'b0;
      in_flight      <= 1'b0;
      sent           <= 1'b0;
      next_tag       <= 8'd0;
    end else begin
      sent <= transfer;
      if (transfer) begin
        book_cls_valid <= 1'b0;
        in_flight      <= 1'b1;
      end else if (load) begin
        book_cls_valid <= 1'b1;
        in_flight      <= 1'b0;
        next_tag       <= next_tag + 1'b1;
      end else if (acknowledge) begin
        in_flight <= 1'b0;
      end
    end
  end

  // close queue entry: [9:0] auction, [11:10] reason, [12] side, [40:13] series, [60:41] size
  always_ff @(posedge clk) begin
    if (reset) begin
      book_cls_data[48:0] <= '0;
    end else if (load) begin
      book_cls_data[7:0]   <= next_tag;
      book_cls_data[17:8]  <= head_entry[9:0];
      book_cls_data[19:18] <= head_entry[11:10];
      book_cls_data[20]    <= head_entry[12];
      book_cls_data[48:21] <= head_entry[40:13];
    end
  end

  assign book_cls_data[63:49] = '0;

  always_ff @(posedge clk) begin
    if (load) begin
      close_size <= head_entry[60:41];
    end
  end

  // ---------------------------------------------------------------------------
  // Unlink lag
  // ---------------------------------------------------------------------------

  // A closed auction's unlink waits in the wheel engine's queue from the close
  // decision to its turn. Closes not yet loaded hold close-queue entries, so
  // holding loads while UNLINK_AHEAD loaded closes await their unlink bounds
  // that queue by CLOSE_QUEUE_DEPTH + UNLINK_AHEAD, whatever the close link's
  // rate. The lag goes negative when unlinks finish ahead of their loads.
  assign unlink_room = (unlink_lag < AHEAD);

  always_ff @(posedge clk) begin
    if (reset)
      unlink_lag <= '0;
    else
      unlink_lag <= unlink_lag + 8'(load) - 8'(unlink_done);
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (unlink_lag <= AHEAD);
      assert (unlink_lag > -8'sd100);
    end
  end

  // ---------------------------------------------------------------------------
  // Fence timeout
  // ---------------------------------------------------------------------------

  logic timeout_reached;

  assign timeout_reached     = (fence_timeout_cycles != 16'd0) & (wait_cycles >= fence_timeout_cycles);
  assign fence_timeout_pulse = in_flight & ~timed_out & timeout_reached;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_cycles <= '0;
      timed_out   <= 1'b0;
    end else if (transfer) begin
      wait_cycles <= '0;
      timed_out   <= 1'b0;
    end else if (in_flight) begin
      if (wait_cycles != 16'hFFFF) begin
        wait_cycles <= wait_cycles + 1'b1;
      end
      if (fence_timeout_pulse) begin
        timed_out <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result, row release and counters
  // ---------------------------------------------------------------------------

  assign result_valid = acknowledge;
  assign result_data  = {book_cls_data[20], close_size, book_cls_data[48:21], book_cls_data[17:8],
                         1'b0, book_cls_data[19:18], 2'd2};

  assign acknowledged_valid   = acknowledge;
  assign acknowledged_auction = book_cls_data[17:8];

  assign fence_waiting        = in_flight;
  assign fence_timed_out      = in_flight & timed_out;
  assign fence_ignored_pulse  = fence_valid & ~fence_match;
  assign retire_ignored_pulse = retire_valid & ~retire_match;

  // Transfers are counted a cycle late, to keep book_cls_ready off the counters.
  always_ff @(posedge clk) begin
    if (reset) begin
      close_sent_pulse <= 1'b0;
    end else begin
      close_sent_pulse <= transfer;
    end
  end

  assign close_sent_reason = book_cls_data[19:18];

endmodule
