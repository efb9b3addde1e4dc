// Idle power bench
`timescale 1ns/1ps

module idle_tb;

  localparam int LANES = 4;

  // Phase and drive delays at the default periods
  // They scale with their clock, as in the top-level bench.
  localparam real DEFAULT_PIX_PERIOD_NS = 8.333;
  localparam real DEFAULT_LINK_PERIOD_NS = 8.0;
  localparam real LINK_PHASE_NS = 2.9;
  localparam real DRIVE_DELAY_NS = 1.0;

  localparam int RESET_CYCLES = 16;
  localparam int START_CYCLES = 8;
  localparam int ROWS = 2;
  localparam int ROW_PAIRS = 512;
  localparam int ROW_BLANKING = 32;
  localparam int FRAME_BLANKING = 64;

  // Each lane sends the six-word header and 384 transfers a row, which is
  // 1024 pixels at the reset budget of 6 bpp
  localparam int HEADER_TRANSFERS = 12;
  localparam int ROW_TRANSFERS = 384;

  // Block ports
  logic        clk_pix;
  logic        rst_pix_n;
  logic [95:0] pix_data;
  logic        pix_valid;
  logic        pix_line;
  logic        pix_frame;
  logic        clk_link;
  logic        rst_link_n;
  wire  [63:0] link_data;
  wire  [3:0]  link_valid;
  logic        link_hold;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  rawc dut (
    .clk_pix    (clk_pix),
    .rst_pix_n  (rst_pix_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_line   (pix_line),
    .pix_frame  (pix_frame),
    .clk_link   (clk_link),
    .rst_link_n (rst_link_n),
    .link_data  (link_data),
    .link_valid (link_valid),
    .link_hold  (link_hold),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real pix_period_ns = DEFAULT_PIX_PERIOD_NS;
  real link_period_ns = DEFAULT_LINK_PERIOD_NS;
  bit  clocks_set = 1'b0;
  real window_from_ns;
  real window_ns = 10000.0;
  int  lane_transfers [LANES];
  real last_transfer_ns = 0.0;
  bit  in_window = 1'b0;
  int  window_transfers = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (at %0t)", message, $realtime);
    $fatal(1, "testbench stopped");
  endfunction

  // Read the clock periods
  initial begin
    if ($value$plusargs("period_ns=%f", pix_period_ns) && !(pix_period_ns >= 1.0 && pix_period_ns <= 1000.0))
      fail($sformatf("+period_ns=%0.3f is outside 1 to 1000 ns", pix_period_ns));
    if ($value$plusargs("link_period_ns=%f", link_period_ns) && !(link_period_ns >= 1.0 && link_period_ns <= 1000.0))
      fail($sformatf("+link_period_ns=%0.3f is outside 1 to 1000 ns", link_period_ns));
    $display("idle: clk_pix %0.3f ns, clk_link %0.3f ns", pix_period_ns, link_period_ns);
    clocks_set = 1'b1;
  end

  // Generate the clocks
  // Each edge is placed at its own multiple of the half period, so that
  // rounding to the time step does not add up over the run.
  initial begin
    longint edges;
    clk_pix = 1'b0;
    wait (clocks_set);
    edges = 0;
    forever begin
      edges++;
      #(edges * pix_period_ns / 2.0 - $realtime);
      clk_pix = !clk_pix;
    end
  end

  initial begin
    longint edges;
    clk_link = 1'b0;
    wait (clocks_set);
    edges = 0;
    forever begin
      #(LINK_PHASE_NS * link_period_ns / DEFAULT_LINK_PERIOD_NS + edges * link_period_ns / 2.0 - $realtime);
      clk_link = !clk_link;
      edges++;
    end
  end

  // Count the lane transfers
  always @(negedge clk_link) begin
    if (rst_pix_n === 1'b1 && rst_link_n === 1'b1 && link_hold === 1'b0) begin
      if ($isunknown(link_valid))
        fail($sformatf("link_valid is %b", link_valid));
      for (int lane = 0; lane < LANES; lane++) begin
        if (link_valid[lane]) begin
          lane_transfers[lane]++;
          last_transfer_ns = $realtime;
          if (in_window)
            window_transfers++;
        end
      end
    end
  end

  task automatic next_cycle();
    @(posedge clk_pix);
    #(DRIVE_DELAY_NS * pix_period_ns / DEFAULT_PIX_PERIOD_NS);
  endtask

  // Drive a short frame, then let the block idle
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_pix_n = 1'b0;
    rst_link_n = 1'b0;
    pix_data = '0;
    pix_valid = 1'b0;
    pix_line = 1'b0;
    pix_frame = 1'b0;
    link_hold = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++)
      lane_transfers[lane] = 0;

    if (!$value$plusargs("window_from_ns=%f", window_from_ns))
      fail("no +window_from_ns=T");
    void'($value$plusargs("window_ns=%f", window_ns));

    // Release both resets
    repeat (RESET_CYCLES)
      next_cycle();
    rst_pix_n = 1'b1;
    rst_link_n = 1'b1;
    repeat (START_CYCLES)
      next_cycle();

    // Send the frame
    $display("[%0t] idle: frame of %0d rows starts", $realtime, ROWS);
    for (int row = 0; row < ROWS; row++) begin
      for (int pair = 0; pair < ROW_PAIRS; pair++) begin
        pix_valid = 1'b1;
        pix_line = pair == 0;
        pix_frame = 1'b1;
        pix_data = {$urandom, $urandom, $urandom};
        next_cycle();
      end
      pix_valid = 1'b0;
      pix_line = 1'b0;
      pix_data = '0;
      repeat (ROW_BLANKING)
        next_cycle();
    end
    pix_frame = 1'b0;
    repeat (FRAME_BLANKING)
      next_cycle();
    $display("[%0t] idle: frame sent", $realtime);

    // Open the window once the lanes have gone quiet
    while ($realtime < window_from_ns)
      next_cycle();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("idle: lane %0d sent %0d transfers", lane, lane_transfers[lane]);
      if (lane_transfers[lane] != HEADER_TRANSFERS + ROWS * ROW_TRANSFERS)
        fail($sformatf("lane %0d sent %0d transfers of the frame, not %0d", lane, lane_transfers[lane],
             HEADER_TRANSFERS + ROWS * ROW_TRANSFERS));
    end
    if (link_valid !== 4'b0000)
      fail($sformatf("link_valid is %b when the window opens", link_valid));
    $display("[%0t] idle: last lane transfer at %0.1f ns, window of %0.1f ns opens", $realtime, last_transfer_ns, window_ns);
    in_window = 1'b1;

    #(window_ns - ($realtime - window_from_ns));
    if (window_transfers != 0)
      fail($sformatf("%0d lane transfers in the window", window_transfers));
    $display("[%0t] idle: window closes", $realtime);
    $display("BENCH PASS");
    $finish;
  end

endmodule
