// ---------------------------------------------------------------------------
// index_lookup.sv: series index lookup, bypass and write buffers
// ---------------------------------------------------------------------------

module index_lookup #(
  parameter int BUFFER_DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [1:0]       phase,
  input  logic             clear_busy,
  input  logic [7:0]       clear_address,

  // side read (phase 0) and event read (phase 1)
  input  logic             side_read,
  input  logic [7:0]       side_set,
  input  logic [19:0]      side_tag,
  input  logic             event_read,
  input  logic [7:0]       event_set,
  input  logic [19:0]      event_tag,

  // index write from the group stage
  input  logic             write_valid,
  input  logic [7:0]       write_set,
  input  logic             write_way,
  input  logic [63:0]      write_entry,

  // room in both write buffers for one more side operation
  output logic             side_room,

  // member rows in the select cycle (phase 1 side, phase 2 event)
  output logic [3:0]       look_bank_used,
  output logic [3:0][7:0]  look_bank_row,

  // registered views for the group stage
  output logic             side_view_hit,
  output logic             side_view_way,
  output logic [1:0]       side_view_way_valid,
  output logic [2:0]       side_view_count,
  output logic [3:0][9:0]  side_view_list,
  output logic             event_view_hit,
  output logic             event_view_way,
  output logic [1:0]       event_view_way_valid,
  output logic [2:0]       event_view_count,
  output logic [3:0][9:0]  event_view_list,

  // index ways
  output logic [1:0]       way_enable,
  output logic [1:0]       way_write,
  output logic [1:0][7:0]  way_address,
  output logic [1:0][63:0] way_write_data,
  input  logic [1:0][63:0] way_read_data
);

  localparam int PW = $clog2(BUFFER_DEPTH);
  localparam int CW = $clog2(BUFFER_DEPTH + 1);

  logic [1:0][BUFFER_DEPTH-1:0]        buffer_valid;
  logic [1:0][BUFFER_DEPTH-1:0][7:0]   buffer_set;
  logic [1:0][BUFFER_DEPTH-1:0][63:0]  buffer_entry;
  logic [1:0][BUFFER_DEPTH-1:0]        buffer_clk;
  logic [1:0][BUFFER_DEPTH-1:0]        buffer_load;
  logic [1:0][BUFFER_DEPTH-1:0]        push_match;
  logic [1:0][BUFFER_DEPTH-1:0]        key_match;
  logic [1:0][PW-1:0]                  head;
  logic [1:0][PW-1:0]                  tail;
  logic [1:0][CW-1:0]                  count;
  logic [1:0]                          push;
  logic [1:0]                          coalesce;
  logic [1:0]                          push_new;
  logic [1:0]                          drain;
  logic [1:0]                          pop;
  logic                                side_previous;
  logic                                event_previous;
  logic [7:0]                          key_set;
  logic [19:0]                         key_tag;
  logic                                side_select;
  logic                                event_select;
  logic [1:0][63:0]                    way_data;
  logic [1:0]                          way_hit;
  logic [63:0]                         hit_entry;
  logic                                look_hit;
  logic                                look_way;
  logic [1:0]                          look_way_valid;
  logic [2:0]                          look_count;
  logic [3:0][9:0]                     look_list;
  logic [1:0][3:0]                     way_bank_used;
  logic [1:0][3:0][7:0]                way_bank_row;

  // ---------------------------------------------------------------------------
  // Write buffers
  // ---------------------------------------------------------------------------

  for (genvar w = 0; w < 2; w++) begin : gen_way
    assign push[w] = write_valid && (write_way == 1'(w));

    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : gen_match
      assign push_match[w][i] = buffer_valid[w][i] && (buffer_set[w][i] == write_set);
      assign key_match[w][i]  = buffer_valid[w][i] && (buffer_set[w][i] == key_set);
    end

    assign coalesce[w] = push[w] && (push_match[w] != '0);
    assign push_new[w] = push[w] && (push_match[w] == '0);

    // one write a round from the head; a push into the head keeps it
    assign drain[w] = (phase == 2'd2) && !clear_busy && buffer_valid[w][head[w]];
    assign pop[w]   = drain[w] && !(coalesce[w] && push_match[w][head[w]]);

    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : gen_entry
      assign buffer_load[w][i] = coalesce[w] ? push_match[w][i] : (push_new[w] && (tail[w] == PW'(i)));

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (buffer_load[w][i] || reset),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk[w][i])
      );

      logic [7:0]  set_q;
      logic [63:0] entry_q;

      always_ff @(posedge buffer_clk[w][i]) begin
        set_q   <= write_set;
        entry_q <= write_entry;
      end

      assign buffer_set[w][i]   = set_q;
      assign buffer_entry[w][i] = entry_q;

      always_ff @(posedge clk) begin
        if (reset)
          buffer_valid[w][i] <= 1'b0;
        else if (push_new[w] && (tail[w] == PW'(i)))
          buffer_valid[w][i] <= 1'b1;
        else if (pop[w] && (head[w] == PW'(i)))
          buffer_valid[w][i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head[w]  <= '0;
        tail[w]  <= '0;
        count[w] <= '0;
      end else begin
        if (pop[w])
          head[w] <= (head[w] == PW'(BUFFER_DEPTH - 1)) ? '0 : head[w] + 1'b1;
        if (push_new[w])
          tail[w] <= (tail[w] == PW'(BUFFER_DEPTH - 1)) ? '0 : tail[w] + 1'b1;
        count[w] <= count[w] + CW'(push_new[w]) - CW'(pop[w]);
      end
    end

    // buffer never overflows
    always_ff @(posedge clk) begin
      if (!reset)
        assert (!(push_new[w] && (count[w] == CW'(BUFFER_DEPTH))));
    end

    // memory port: side read, event read, buffer write by phase
    always_comb begin
      way_enable[w]     = 1'b0;
      way_write[w]      = 1'b0;
      way_address[w]    = side_set;
      way_write_data[w] = buffer_entry[w][head[w]];
      if (clear_busy) begin
        way_enable[w]     = 1'b1;
        way_write[w]      = 1'b1;
        way_address[w]    = clear_address;
        way_write_data[w] = '0;
      end else if (phase == 2'd0) begin
        way_enable[w]  = side_read;
      end else if (phase == 2'd1) begin
        way_enable[w]  = event_read;
        way_address[w] = event_set;
      end else begin
        way_enable[w]  = drain[w];
        way_write[w]   = 1'b1;
        way_address[w] = buffer_set[w][head[w]];
      end
    end

    // newest view of the way: fresh write, then buffer, then memory
    always_comb begin
      way_data[w] = way_read_data[w];
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (key_match[w][i])
          way_data[w] = buffer_entry[w][i];
      end
      if (push[w] && (write_set == key_set))
        way_data[w] = write_entry;
    end

    assign way_hit[w] = way_data[w][0] && (way_data[w][20:1] == key_tag);
  end

  // A side operation issues only if both buffers can take its own write and
  // those of the side operation and the event still ahead of it. The event's
  // write is counted although a drain follows in its phase 2, because a write
  // into an empty buffer lands only in the next round.
  always_ff @(posedge clk) begin
    if (reset) begin
      side_previous  <= 1'b0;
      event_previous <= 1'b0;
    end else begin
      if (phase == 2'd0)
        side_previous <= side_read;
      event_previous <= event_select;
    end
  end

  assign side_room = (32'(count[0]) + 32'(side_previous) + 32'(event_previous) + 1 <= BUFFER_DEPTH)
                  && (32'(count[1]) + 32'(side_previous) + 32'(event_previous) + 1 <= BUFFER_DEPTH);

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      side_select  <= 1'b0;
      event_select <= 1'b0;
    end else begin
      side_select  <= side_read;
      event_select <= event_read;
    end
  end

  always_ff @(posedge clk) begin
    if (side_read) begin
      key_set <= side_set;
      key_tag <= side_tag;
    end else if (event_read) begin
      key_set <= event_set;
      key_tag <= event_tag;
    end
  end

  assign look_hit       = way_hit[0] || way_hit[1];
  assign look_way       = !way_hit[0] && way_hit[1];
  assign look_way_valid = {way_data[1][0], way_data[0][0]};
  assign hit_entry      = look_way ? way_data[1] : way_data[0];
  assign look_count     = look_hit ? hit_entry[23:21] : 3'd0;

  for (genvar k = 0; k < 4; k++) begin : gen_member
    assign look_list[k] = hit_entry[24 + 10*k +: 10];
  end

  // Members of each way are sorted into banks while the tags are compared,
  // and the hit selects one of the two results; this keeps the decode off the
  // index cycle's critical path.
  for (genvar w = 0; w < 2; w++) begin : gen_decode
    logic [3:0]      used;
    logic [3:0][7:0] row;
    logic [9:0]      member;

    always_comb begin
      used = '0;
      row  = '0;
      for (int k = 0; k < 4; k++) begin
        member = way_data[w][24 + 10*k +: 10];
        for (int b = 0; b < 4; b++) begin
          if ((3'(k) < way_data[w][23:21]) && (member[9:8] == 2'(b))) begin
            used[b] = 1'b1;
            row[b]  = row[b] | member[7:0];
          end
        end
      end
    end

    assign way_bank_used[w] = used;
    assign way_bank_row[w]  = row;
  end

  always_comb begin
    look_bank_used = '0;
    look_bank_row  = '0;
    for (int w = 0; w < 2; w++) begin
      if (way_hit[w]) begin
        look_bank_used = look_bank_used | way_bank_used[w];
        look_bank_row  = look_bank_row | way_bank_row[w];
      end
    end
  end

  // registered views
  always_ff @(posedge clk) begin
    if (side_select) begin
      side_view_hit       <= look_hit;
      side_view_way       <= look_way;
      side_view_way_valid <= look_way_valid;
      side_view_count     <= look_count;
      side_view_list      <= look_list;
    end
    if (event_select) begin
      event_view_hit       <= look_hit;
      event_view_way       <= look_way;
      event_view_way_valid <= look_way_valid;
      event_view_count     <= look_count;
      event_view_list      <= look_list;
    end
  end

endmodule
