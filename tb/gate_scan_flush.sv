// ---------------------------------------------------------------------------
// gate_scan_flush.sv: scan shift flush of the gate netlist
// ---------------------------------------------------------------------------
// Chain lengths come as plusargs +length0=N .. +length7=N. The bit driven
// before a chain's edge j+1 must reach scan_out after its edge j+length,
// inverted when the length is odd, and scan_out must stay unknown before
// that. Chains 0 to 6 shift on clk, chain 7 on hclk.

`timescale 1ns/1ps

module gate_scan_flush;

  localparam int  CHAINS       = 8;
  localparam int  FABRIC_CHAIN = 7;
  localparam int  PATTERN      = 512;
  localparam int  DEPTH        = 16384;
  localparam real PERIOD       = 10.0;

  logic       clk     = 1'b0;
  logic       hclk    = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Design under test
  auction_scheduler dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .hclk             (hclk),
    .ahb_hresetn      (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .book_evt_valid   (1'b0),
    .book_evt_ready   (),
    .book_evt_data    (128'd0),
    .book_cls_valid   (),
    .book_cls_ready   (1'b0),
    .book_cls_data    (),
    .book_fence_valid (1'b0),
    .book_fence_tag   (8'd0),
    .gw_start_valid   (1'b0),
    .gw_start_ready   (),
    .gw_start_data    (96'd0),
    .pub_res_valid    (),
    .pub_res_ready    (1'b0),
    .pub_res_data     (),
    .tbase_time       (32'd0),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (10'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (),
    .ahb_hreadyout    (),
    .ahb_hresp        ()
  );

  int   length     [CHAINS];
  logic applied    [CHAINS][DEPTH];
  logic [8:0] prbs [CHAINS];
  int   checked    [CHAINS];
  int   mismatches [CHAINS];
  int   early      [CHAINS];
  int   first_bad  [CHAINS];

  // Pattern: 0011 repeated, then a PRBS9 seeded differently on each chain
  function automatic logic next_bit(int chain, int index);
    logic bit_value;
    if (index < PATTERN / 2)
      return logic'((index >> 1) & 1);
    bit_value = prbs[chain][8] ^ prbs[chain][4];
    prbs[chain] = {prbs[chain][7:0], bit_value};
    return bit_value;
  endfunction

  initial begin
    int   longest;
    int   steps;
    int   phase;
    int   edges   [CHAINS];
    bit   clocked [CHAINS];
    bit   clk_on;
    bit   hclk_on;
    bit   done;
    int   total_checked;
    int   total_bad;
    int   total_early;
    logic expected;
    int   value;
    string name;

    // Chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("ERROR: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      prbs[chain] = 9'h1 + 9'(37 * chain);
      edges[chain]      = 0;
      checked[chain]    = 0;
      mismatches[chain] = 0;
      early[chain]      = 0;
      first_bad[chain]  = -1;
    end
    if ((longest + PATTERN) * 16 / 15 + 64 > DEPTH) begin
      $display("ERROR: chain of %0d flops is longer than the testbench holds", longest);
      $finish;
    end

    // Shift until every chain has passed PATTERN bits. Two clk-only and two
    // hclk-only steps in every 64 corrupt the data of a chain that holds a
    // flop of the other clock.
    steps = 0;
    done  = 1'b0;
    while (!done) begin
      phase   = steps % 64;
      clk_on  = phase != 62 && phase != 63;
      hclk_on = phase != 60 && phase != 61;
      for (int chain = 0; chain < CHAINS; chain++) begin
        clocked[chain] = chain == FABRIC_CHAIN ? hclk_on : clk_on;
        if (clocked[chain]) begin
          applied[chain][edges[chain]] = next_bit(chain, edges[chain]);
          scan_in[chain] = applied[chain][edges[chain]];
        end
      end
      #(PERIOD / 2);
      clk  = clk_on;
      hclk = hclk_on;
      #(PERIOD / 2);
      clk  = 1'b0;
      hclk = 1'b0;
      steps++;

      done = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        edges[chain] += clocked[chain];
        if (edges[chain] >= length[chain]) begin
          expected = applied[chain][edges[chain] - length[chain]] ^ logic'(length[chain] & 1);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = steps;
          end
        end else if (scan_out[chain] !== 1'bx) begin
          early[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = steps;
        end
        if (edges[chain] < length[chain] + PATTERN)
          done = 1'b0;
      end
    end

    // Summary
    total_checked = 0;
    total_bad     = 0;
    total_early   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_bad[chain] < 0)
        $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches, %0d defined before the first bit",
                 chain, length[chain], checked[chain], mismatches[chain], early[chain]);
      else
        $display("chain %0d: %0d flops, %0d bits checked, %0d mismatches, %0d defined before the first bit, first error after step %0d",
                 chain, length[chain], checked[chain], mismatches[chain], early[chain], first_bad[chain]);
      total_checked += checked[chain];
      total_bad     += mismatches[chain];
      total_early   += early[chain];
    end
    $display("RESULT steps=%0d checked=%0d mismatches=%0d early=%0d", steps, total_checked, total_bad, total_early);
    $finish;
  end

endmodule
