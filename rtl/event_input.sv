// ---------------------------------------------------------------------------
// event_input.sv: book event port, field check and series hash
// ---------------------------------------------------------------------------

module event_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  input  logic         clear_busy,

  // room for the event's closes
  input  logic         room_event,

  // book link
  input  logic         book_evt_valid,
  output logic         book_evt_ready,
  input  logic [127:0] book_evt_data,

  // event in the port register (cycle 1 when event_valid is high)
  output logic         event_valid,
  output logic         event_ok,
  output logic         event_response,
  output logic [27:0]  event_series,
  output logic [7:0]   event_set,
  output logic [19:0]  event_tag,
  output logic [23:0]  event_price,
  output logic [23:0]  event_ask,
  output logic [19:0]  event_size,
  output logic         event_side,

  // close queue reservation and counters
  output logic         reserve_event,
  output logic         event_accepted_pulse,
  output logic         event_refused_pulse
);

  logic         take;
  logic         data_clk;
  logic [127:0] data_q;
  logic         valid_q;
  logic         ready_q;
  logic [1:0]   kind;
  logic         quote;
  logic         reserved_ok;

  // ready only in phase 0, after the clear, with room
  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= (phase == 2'd2) && !clear_busy && room_event;
  end

  assign book_evt_ready = ready_q;
  assign take           = book_evt_valid && ready_q;

  // port register
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take || reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= book_evt_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid_q <= 1'b0;
    else
      valid_q <= take;
  end

  // field and kind check
  assign kind  = data_q[1:0];
  assign quote = (kind == 2'd1);

  always_comb begin
    reserved_ok = (data_q[127:99] == 29'd0);
    if (quote)
      reserved_ok = reserved_ok && (data_q[98:78] == 21'd0);
    else
      reserved_ok = reserved_ok && (data_q[77:54] == 24'd0);
  end

  assign event_valid    = valid_q;
  assign event_ok       = ((kind == 2'd1) || (kind == 2'd2)) && reserved_ok;
  assign event_response = (kind == 2'd2);
  assign event_series   = data_q[29:2];
  assign event_price    = data_q[53:30];
  assign event_ask      = data_q[77:54];
  assign event_size     = data_q[97:78];
  assign event_side     = data_q[98];

  // series hash
  assign event_set = event_series[7:0] ^ event_series[15:8] ^ event_series[23:16] ^ {4'd0, event_series[27:24]};
  assign event_tag = event_series[27:8];

  assign reserve_event        = valid_q;
  assign event_accepted_pulse = valid_q && event_ok;
  assign event_refused_pulse  = valid_q && !event_ok;

endmodule
