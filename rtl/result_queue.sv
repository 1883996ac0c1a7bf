// ---------------------------------------------------------------------------
// result_queue.sv: results to the publisher, with reservations
// ---------------------------------------------------------------------------

module result_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // reservations
  output logic        room_start,
  output logic        room_close,
  input  logic        reserve_start,
  input  logic        reserve_close,

  // results in
  input  logic        start_result_valid,
  input  logic [63:0] start_result_data,
  input  logic        close_result_valid,
  input  logic [63:0] close_result_data,

  // publisher link
  output logic        pub_res_valid,
  input  logic        pub_res_ready,
  output logic [63:0] pub_res_data
);

  // The publisher register is one of the DEPTH results, so the buffer behind it
  // holds one fewer.
  localparam int SLOTS     = DEPTH - 1;
  localparam int POINTER_W = $clog2(SLOTS);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   buffered;
  logic [COUNT_W-1:0]   free;

  // ---------------------------------------------------------------------------
  // Room
  // ---------------------------------------------------------------------------

  assign room_start = free != '0;
  assign room_close = reserve_start ? free >= COUNT_W'(2) : free != '0;

  // ---------------------------------------------------------------------------
  // Routing of the pushes
  // ---------------------------------------------------------------------------

  // Only an idle publisher register with an empty buffer takes a push directly.
  // The choice then rests on registers alone, and pub_res_ready only moves
  // the buffer head.
  logic       direct;
  logic       buffer_empty;
  logic       start_to_buffer;
  logic       close_to_buffer;
  logic [1:0] buffer_writes;

  assign buffer_empty    = buffered == '0;
  assign direct          = buffer_empty & ~pub_res_valid;
  assign start_to_buffer = start_result_valid & ~direct;
  assign close_to_buffer = close_result_valid & (~direct | start_result_valid);
  assign buffer_writes   = {1'b0, start_to_buffer} + {1'b0, close_to_buffer};

  // ---------------------------------------------------------------------------
  // Buffer entries
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][63:0]  entry;
  logic [SLOTS-1:0]        entry_write;
  logic [SLOTS-1:0]        entry_start;
  logic [SLOTS-1:0]        entry_clk;
  logic [POINTER_W-1:0]    write_pointer_plus1;

  assign write_pointer_plus1 = (write_pointer == POINTER_W'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;

  // Entries hold no reset value, so their gates open on a write only.
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic first_slot;
    logic second_slot;

    assign first_slot     = write_pointer == POINTER_W'(i);
    assign second_slot    = write_pointer_plus1 == POINTER_W'(i);
    assign entry_start[i] = first_slot & start_to_buffer;
    assign entry_write[i] = (first_slot & (start_to_buffer | close_to_buffer))
                          | (second_slot & start_to_buffer & close_to_buffer);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= entry_start[i] ? start_result_data : close_result_data;
    end

    assign entry[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Publisher register
  // ---------------------------------------------------------------------------

  logic        publisher_free;
  logic        take_buffer;
  logic        take_direct;
  logic        publisher_write;
  logic        publisher_clk;
  logic [63:0] publisher_next;

  assign publisher_free  = ~pub_res_valid | pub_res_ready;
  assign take_buffer     = publisher_free & ~buffer_empty;
  assign take_direct     = direct & (start_result_valid | close_result_valid);
  assign publisher_write = take_buffer | take_direct;

  always_comb begin
    if (!buffer_empty) begin
      publisher_next = entry[read_pointer];
    end else if (start_result_valid) begin
      publisher_next = start_result_data;
    end else begin
      publisher_next = close_result_data;
    end
  end

  clock_gate u_publisher_gate (
    .clk         (clk),
    .enable      (publisher_write | reset),
    .test_enable (scan_en),
    .gated_clk   (publisher_clk)
  );

  always_ff @(posedge publisher_clk) begin
    if (reset) begin
      pub_res_data <= '0;
    end else begin
      pub_res_data <= publisher_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------

  logic [1:0] pushes;
  logic [1:0] reserves;

  assign pushes   = {1'b0, start_result_valid} + {1'b0, close_result_valid};
  assign reserves = {1'b0, reserve_start} + {1'b0, reserve_close};

  always_ff @(posedge clk) begin
    if (reset) begin
      pub_res_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      buffered      <= '0;
      free          <= COUNT_W'(DEPTH);
    end else begin
      if (publisher_write) begin
        pub_res_valid <= 1'b1;
      end else if (pub_res_ready) begin
        pub_res_valid <= 1'b0;
      end
      if (buffer_writes == 2'd1) begin
        write_pointer <= write_pointer_plus1;
      end else if (buffer_writes == 2'd2) begin
        write_pointer <= (write_pointer_plus1 == POINTER_W'(SLOTS - 1)) ? '0 : write_pointer_plus1 + 1'b1;
      end
      if (take_buffer) begin
        read_pointer <= (read_pointer == POINTER_W'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;
      end
      buffered <= buffered + COUNT_W'(buffer_writes) - COUNT_W'(take_buffer);
      free     <= free - COUNT_W'(reserves) + COUNT_W'(pub_res_valid & pub_res_ready);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  logic [COUNT_W-1:0] held;

  assign held = buffered + COUNT_W'(pub_res_valid);

  always @(posedge clk) begin
    if (!reset) begin
      assert (COUNT_W'(reserves) <= free);
      assert (COUNT_W'(pushes) <= COUNT_W'(DEPTH) - free - held);
      assert (buffered <= COUNT_W'(SLOTS));
    end
  end

endmodule
