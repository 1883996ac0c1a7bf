// ---------------------------------------------------------------------------
// gate_four_state.sv: four-state reset check of the gate netlist
// ---------------------------------------------------------------------------
// Every flop starts unknown. The control outputs must be known from the end
// of the reset, through the 256-cycle clear and the idle cycles after it,
// and hold the values that the interface specification gives for an idle
// block (section 9).

`timescale 1ns/1ps

module gate_four_state;

  localparam real CLK_PERIOD   = 1.25;
  localparam real HCLK_PERIOD  = 2.5;
  localparam real RESET_TIME   = 20.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  SYNC_CYCLES  = 2;
  localparam int  CLEAR_CYCLES = 256;
  localparam int  IDLE_CYCLES  = 512;
  localparam int  CONTROLS     = 6;

  logic        clk         = 1'b0;
  logic        hclk        = 1'b0;
  logic        rst_n       = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic [31:0] tbase_time  = '0;

  wire         book_evt_ready;
  wire         book_cls_valid;
  wire         gw_start_ready;
  wire         pub_res_valid;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [63:0] book_cls_data;
  wire  [63:0] pub_res_data;
  wire  [31:0] ahb_hrdata;
  wire  [7:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_PERIOD / 2);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Design under test, every input idle
  auction_scheduler dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .ahb_hresetn      (ahb_hresetn),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .book_evt_valid   (1'b0),
    .book_evt_ready   (book_evt_ready),
    .book_evt_data    (128'd0),
    .book_cls_valid   (book_cls_valid),
    .book_cls_ready   (1'b0),
    .book_cls_data    (book_cls_data),
    .book_fence_valid (1'b0),
    .book_fence_tag   (8'd0),
    .gw_start_valid   (1'b0),
    .gw_start_ready   (gw_start_ready),
    .gw_start_data    (96'd0),
    .pub_res_valid    (pub_res_valid),
    .pub_res_ready    (1'b0),
    .pub_res_data     (pub_res_data),
    .tbase_time       (tbase_time),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (10'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp)
  );

  // Control outputs and their required values
  string names [CONTROLS] = '{"book_evt_ready", "gw_start_ready", "book_cls_valid",
                              "pub_res_valid", "ahb_hreadyout", "ahb_hresp"};
  int    samples   [CONTROLS];
  int    unknown   [CONTROLS];
  int    wrong     [CONTROLS];
  real   first_bad [CONTROLS];

  function automatic logic control(int index);
    case (index)
      0: return book_evt_ready;
      1: return gw_start_ready;
      2: return book_cls_valid;
      3: return pub_res_valid;
      4: return ahb_hreadyout;
      default: return ahb_hresp;
    endcase
  endfunction

  // Required value, or x where any known value is legal
  function automatic logic required(int index, int cycle, bit in_reset);
    case (index)
      0, 1: return (in_reset || cycle < SYNC_CYCLES + CLEAR_CYCLES) ? 1'b0 : 1'bx;
      2, 3: return 1'b0;
      4:    return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic sample(int index, int cycle, bit in_reset);
    logic value;
    logic expected;
    value    = control(index);
    expected = required(index, cycle, in_reset);
    samples[index]++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown[index]++;
      if (first_bad[index] < 0)
        first_bad[index] = $realtime;
    end else if (expected !== 1'bx && value !== expected) begin
      wrong[index]++;
      if (first_bad[index] < 0)
        first_bad[index] = $realtime;
    end
  endtask

  // Link controls at clk falling edges, AHB ones at hclk falling edges
  int  cycle    = -1;
  bit  in_reset = 1'b0;
  bit  checking = 1'b0;
  int  first_ready [2] = '{-1, -1};

  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < 4; index++)
        sample(index, cycle, in_reset);
      for (int index = 0; index < 2; index++)
        if (first_ready[index] < 0 && control(index) === 1'b1)
          first_ready[index] = cycle;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      for (int index = 4; index < CONTROLS; index++)
        sample(index, cycle, in_reset);
    end
  end

  initial begin
    int data_unknown;

    for (int index = 0; index < CONTROLS; index++) begin
      samples[index]   = 0;
      unknown[index]   = 0;
      wrong[index]     = 0;
      first_bad[index] = -1.0;
    end

    // Both resets low for 20 ns, the last four clk cycles checked
    repeat (RESET_CYCLES - 4) @(posedge clk);
    in_reset = 1'b1;
    checking = 1'b1;
    repeat (4) @(posedge clk);
    do
      @(negedge clk);
    while ($realtime < RESET_TIME);
    #0.01;

    // Release, the fabric reset on a falling hclk edge as an ordinary input
    rst_n    = 1'b1;
    in_reset = 1'b0;
    cycle    = 0;
    fork
      begin
        @(negedge hclk);
        ahb_hresetn = 1'b1;
      end
    join_none

    // Clear and idle, the timebase stepping one tick every four cycles
    repeat (SYNC_CYCLES + CLEAR_CYCLES + IDLE_CYCLES) begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      cycle++;
      if (cycle % 4 == 0)
        tbase_time = tbase_time + 1;
    end
    checking = 1'b0;

    // Summary
    for (int index = 0; index < CONTROLS; index++)
      if (first_bad[index] < 0)
        $display("control %s: %0d samples, %0d unknown, %0d wrong", names[index],
                 samples[index], unknown[index], wrong[index]);
      else
        $display("control %s: %0d samples, %0d unknown, %0d wrong, first error at %0.3f ns", names[index],
                 samples[index], unknown[index], wrong[index], first_bad[index]);
    $display("INFO book_evt_ready first high %0d cycles after rst_n rose, gw_start_ready %0d",
             first_ready[0], first_ready[1]);
    data_unknown = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      data_unknown += (book_cls_data[bit_index] !== 1'b0 && book_cls_data[bit_index] !== 1'b1);
      data_unknown += (pub_res_data[bit_index] !== 1'b0 && pub_res_data[bit_index] !== 1'b1);
      if (bit_index < 32)
        data_unknown += (ahb_hrdata[bit_index] !== 1'b0 && ahb_hrdata[bit_index] !== 1'b1);
    end
    $display("INFO %0d of 160 data output bits unknown at the end (not required)", data_unknown);
    report();
    $finish;
  end

  task automatic report();
    int total_samples;
    int total_unknown;
    int total_wrong;
    total_samples = 0;
    total_unknown = 0;
    total_wrong   = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      total_samples += samples[index];
      total_unknown += unknown[index];
      total_wrong   += wrong[index];
    end
    $display("RESULT cycles=%0d samples=%0d unknown=%0d wrong=%0d", cycle, total_samples, total_unknown, total_wrong);
  endtask

endmodule
