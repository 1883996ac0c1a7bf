// ---------------------------------------------------------------------------
// start_input.sv: auction start port, skid buffer and field check
// ---------------------------------------------------------------------------

module start_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ready allowed in the next cycle (no reset, clear done)
  input  logic         accept_next,
  input  logic         room_start,

  // gateway link
  input  logic         gw_start_valid,
  output logic         gw_start_ready,
  input  logic [95:0]  gw_start_data,

  // oldest start, offered to the side lane
  output logic         start_valid,
  output logic         start_field_ok,
  output logic [27:0]  start_series,
  output logic [7:0]   start_set,
  output logic [19:0]  start_tag,
  output logic         start_side,
  output logic [23:0]  start_limit,
  output logic [19:0]  start_size,
  output logic [7:0]   start_window,
  input  logic         start_taken
);

  logic            take;
  logic            ready_q;
  logic [1:0]      entry_clk;
  logic [1:0][95:0] entry_data;
  logic [1:0]      entry_valid;
  logic [1:0]      entry_aged;
  logic            write_pointer;
  logic            read_pointer;
  logic [1:0]      count;
  logic [1:0]      count_next;
  logic [95:0]     head;

  assign take           = gw_start_valid && ready_q;
  assign gw_start_ready = ready_q;

  // entries, each a port register
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((take && (write_pointer == 1'(i))) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [95:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= gw_start_data;
    end

    assign entry_data[i] = data_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
        entry_aged[i]  <= 1'b0;
      end else if (take && (write_pointer == 1'(i))) begin
        entry_valid[i] <= 1'b1;
        entry_aged[i]  <= 1'b0;
      end else if (start_taken && (read_pointer == 1'(i))) begin
        entry_valid[i] <= 1'b0;
        entry_aged[i]  <= 1'b0;
      end else begin
        entry_aged[i]  <= entry_valid[i];
      end
    end
  end

  // pointers and ready
  assign count_next = count + {1'b0, take} - {1'b0, start_taken};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      ready_q       <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ take;
      read_pointer  <= read_pointer ^ start_taken;
      count         <= count_next;
      ready_q       <= accept_next && room_start && (count_next < 2'd2);
    end
  end

  // head and field check
  assign head           = entry_data[read_pointer];
  assign start_valid    = entry_valid[read_pointer] && entry_aged[read_pointer];
  assign start_series   = head[27:0];
  assign start_side     = head[28];
  assign start_limit    = head[52:29];
  assign start_size     = head[72:53];
  assign start_window   = head[80:73];
  assign start_field_ok = (head[95:81] == 15'd0) && (start_size != 20'd0) && (start_window != 8'd0);
  assign start_set      = start_series[7:0] ^ start_series[15:8] ^ start_series[23:16] ^ {4'd0, start_series[27:24]};
  assign start_tag      = start_series[27:8];

  // buffer never overruns, a pop always finds a start
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(take && (count == 2'd2)));
      assert (!(start_taken && !start_valid));
    end
  end

endmodule
