// ---------------------------------------------------------------------------
// close_queue.sv: close queue with entry reservations
// ---------------------------------------------------------------------------

module close_queue #(
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // reservations
  output logic             room_event,
  output logic             room_both,
  input  logic             reserve_event,
  input  logic             reserve_expiry,

  // one decision's closes, oldest in lane 0
  input  logic             load_valid,
  input  logic [2:0]       load_count,
  input  logic [3:0][60:0] load_entry,

  // head, to the close sequencer
  output logic             head_valid,
  output logic [60:0]      head_entry,
  input  logic             head_pop
);

  // Storage is four interleaved banks, so that lane k of a load always lands in
  // bank (write pointer + k) mod 4 and one rotation serves every entry. A depth
  // that is not a multiple of four is stored in the next multiple of four, while
  // the room counts still use DEPTH.
  localparam int SLOTS       = ((DEPTH + 3) / 4) * 4;
  localparam int ROWS        = SLOTS / 4;
  localparam int POINTER_W   = $clog2(SLOTS);
  localparam int ROW_W       = POINTER_W - 2;
  localparam int COUNT_W     = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   occupied;
  logic [COUNT_W-1:0]   free;

  // ---------------------------------------------------------------------------
  // Room
  // ---------------------------------------------------------------------------

  assign room_event = free >= COUNT_W'(4);
  assign room_both  = free >= COUNT_W'(8);

  // ---------------------------------------------------------------------------
  // Head, with the bypass of an empty queue
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0][60:0] entry;
  logic                   empty;
  logic                   load_any;

  assign empty      = occupied == '0;
  assign load_any   = load_valid & (load_count != 3'd0);
  assign head_valid = ~empty | load_any;
  assign head_entry = empty ? load_entry[0] : entry[read_pointer];

  // ---------------------------------------------------------------------------
  // Bank rotation and entry writes
  // ---------------------------------------------------------------------------

  // The bypassed close is written as well, and the pop then frees its slot, so
  // the entry writes never wait for head_pop.
  logic [1:0]       write_bank;
  logic [ROW_W-1:0] write_row;
  logic [ROW_W-1:0] next_row;

  assign write_bank = write_pointer[1:0];
  assign write_row  = write_pointer[POINTER_W-1:2];
  assign next_row   = (write_row == ROW_W'(ROWS - 1)) ? '0 : write_row + 1'b1;

  logic [3:0][60:0]      bank_data;
  logic [3:0]            bank_write;
  logic [3:0][ROW_W-1:0] bank_row;
  logic [SLOTS-1:0]      entry_write;
  logic [SLOTS-1:0]      entry_clk;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [1:0] lane;
    logic       wraps;

    assign lane          = 2'(b) - write_bank;
    assign wraps         = ({1'b0, write_bank} + {1'b0, lane}) >= 3'd4;
    assign bank_data[b]  = load_entry[lane];
    assign bank_write[b] = load_valid & ({1'b0, lane} < load_count);
    assign bank_row[b]   = wraps ? next_row : write_row;
  end

  // Entries hold no reset value, so their gates open on a write only.
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    assign entry_write[i] = bank_write[i % 4] & (bank_row[i % 4] == ROW_W'(i / 4));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [60:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= bank_data[i % 4];
    end

    assign entry[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------

  logic [2:0]           load_taken;
  logic [2:0]           load_returned;
  logic [3:0]           reserved_now;
  logic [POINTER_W:0]   write_sum;
  logic [POINTER_W-1:0] write_pointer_next;
  logic [POINTER_W-1:0] read_pointer_next;

  assign load_taken    = load_valid ? load_count : 3'd0;
  assign load_returned = load_valid ? 3'd4 - load_count : 3'd0;
  assign reserved_now  = {reserve_event & reserve_expiry, reserve_event ^ reserve_expiry, 2'b00};

  assign write_sum          = {1'b0, write_pointer} + (POINTER_W + 1)'(load_taken);
  assign write_pointer_next = (write_sum >= (POINTER_W + 1)'(SLOTS)) ? POINTER_W'(write_sum - (POINTER_W + 1)'(SLOTS))
                                                                     : POINTER_W'(write_sum);
  assign read_pointer_next  = (read_pointer == POINTER_W'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupied      <= '0;
      free          <= COUNT_W'(DEPTH);
    end else begin
      write_pointer <= write_pointer_next;
      if (head_pop) begin
        read_pointer <= read_pointer_next;
      end
      occupied <= occupied + COUNT_W'(load_taken) - COUNT_W'(head_pop);
      free     <= free + COUNT_W'(load_returned) + COUNT_W'(head_pop) - COUNT_W'(reserved_now);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  logic [COUNT_W-1:0] reserved;

  assign reserved = COUNT_W'(DEPTH) - occupied - free;

  always @(posedge clk) begin
    if (!reset) begin
      assert (COUNT_W'(reserved_now) <= free);
      assert (!load_valid || reserved >= COUNT_W'(4));
      assert (!load_valid || load_count <= 3'd4);
      assert (!head_pop || head_valid);
    end
  end

endmodule
