// Memory BIST unit testbench

module rawc_mbist_tb;

  localparam int CYCLE_LIMIT = 20000;

  // Fault sites of the memory model
  localparam int SITE_NONE = -1;
  localparam int SITE_ROW0 = 0;
  localparam int SITE_ROW1 = 1;
  localparam int SITE_ROW2 = 2;
  localparam int SITE_PORT_A = 3;
  localparam int SITE_PORT_B = 4;
  localparam int SITE_PORT_B_LAST = 5;

  // Reads of one solid-background March C- on port B
  localparam int PORT_B_READS = 5 * 512;

  logic        clk_pix = 1'b0;
  logic        clk_link = 1'b0;
  logic        pix_rst = 1'b1;
  logic        pix_link_rst = 1'b1;
  logic        link_rst = 1'b1;
  logic        link_pix_rst = 1'b1;
  logic        start = 1'b0;
  logic [3:0]  drained = 4'hF;
  logic [15:0] bist_cmd;
  logic [7:0]  bist_status;
  logic        bist_active;
  logic        busy;
  logic [19:0] fail;
  logic        completed;
  logic [2:0]  row_bist_en;
  logic [2:0]  row_bist_men;
  logic [2:0]  row_bist_wen;
  logic [2:0]  row_bist_ren;
  logic [8:0]  row_bist_addr;
  logic [31:0] row_bist_din;
  logic [95:0] row_dout;
  logic        a_bist_en;
  logic        a_bist_men;
  logic        a_bist_wen;
  logic        a_bist_ren;
  logic [8:0]  a_bist_addr;
  logic [31:0] a_bist_din;
  logic [31:0] a_dout;
  logic        b_bist_en;
  logic        b_bist_men;
  logic        b_bist_wen;
  logic        b_bist_ren;
  logic [8:0]  b_bist_addr;
  logic [31:0] b_bist_din;
  logic [31:0] b_dout;

  int          errors = 0;
  int          fault_site = SITE_NONE;
  int          fault_bit = 0;
  logic        fault_value = 1'b0;

  // Run the two clocks at their functional periods
  always #4.1665 clk_pix = !clk_pix;
  always #4.0 clk_link = !clk_link;

  // Controller and one collar; every slice reports this collar's status
  rawc_mbist u_mbist (
    .clk           (clk_pix),
    .test_mode     (1'b0),
    .pix_rst       (pix_rst),
    .pix_link_rst  (pix_link_rst),
    .start         (start),
    .drained       (drained),
    .collar_status ({4{bist_status}}),
    .command       (bist_cmd),
    .busy          (busy),
    .fail          (fail),
    .completed     (completed)
  );

  rawc_mbist_collar u_collar (
    .clk_pix       (clk_pix),
    .clk_link      (clk_link),
    .test_mode     (1'b0),
    .pix_rst_any   (pix_rst || pix_link_rst),
    .link_rst_any  (link_rst || link_pix_rst),
    .bist_cmd      (bist_cmd),
    .bist_busy     (busy),
    .bist_status   (bist_status),
    .bist_active   (bist_active),
    .row_bist_en   (row_bist_en),
    .row_bist_men  (row_bist_men),
    .row_bist_wen  (row_bist_wen),
    .row_bist_ren  (row_bist_ren),
    .row_bist_addr (row_bist_addr),
    .row_bist_din  (row_bist_din),
    .row_dout      (row_dout),
    .a_bist_en     (a_bist_en),
    .a_bist_men    (a_bist_men),
    .a_bist_wen    (a_bist_wen),
    .a_bist_ren    (a_bist_ren),
    .a_bist_addr   (a_bist_addr),
    .a_bist_din    (a_bist_din),
    .a_dout        (a_dout),
    .b_bist_en     (b_bist_en),
    .b_bist_men    (b_bist_men),
    .b_bist_wen    (b_bist_wen),
    .b_bist_ren    (b_bist_ren),
    .b_bist_addr   (b_bist_addr),
    .b_bist_din    (b_bist_din),
    .b_dout        (b_dout)
  );

  // Memory model: the BIST side of three single-port macros and one two-port macro
  logic [31:0] row_array [3][512];
  // Both ports write the one array of the two-port macro
  /* verilator lint_off MULTIDRIVEN */
  logic [31:0] rate_array [512];
  /* verilator lint_on MULTIDRIVEN */
  logic [31:0] row_read [3];
  logic [31:0] a_read;
  logic [31:0] b_read;
  logic [2:0]  row_enable_last = 3'b000;
  logic [2:0]  row_access_last = 3'b000;
  logic        a_enable_last = 1'b0;
  logic        a_access_last = 1'b0;
  logic        b_enable_last = 1'b0;
  logic        b_access_last = 1'b0;
  int          b_read_count = 0;
  logic        pix_reset_last = 1'b1;
  logic        link_reset_last = 1'b1;

  function automatic logic [31:0] stuck(input logic [31:0] word, input int site);
    logic [31:0] result;
    result = word;
    if (fault_site == site) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // Flag an access next to a BIST_EN change, as the macro datasheet forbids
  // A reset drops BIST_EN at once, which is allowed since it voids the contents.
  task automatic check_enable_rule(input string name, input logic in_reset, input logic enable, input logic enable_last,
                                   input logic access, input logic access_last);
    if (!in_reset && (enable != enable_last) && (access || access_last)) begin
      $display("ERROR %s: access beside a BIST_EN change at %0t", name, $time);
      errors++;
    end
  endtask

  always @(posedge clk_pix) begin
    for (int i = 0; i < 3; i++) begin
      check_enable_rule($sformatf("row buffer %0d", i), pix_reset_last, row_bist_en[i], row_enable_last[i], row_bist_men[i], row_access_last[i]);
      if (row_bist_en[i] && row_bist_men[i] && row_bist_wen[i]) begin
        row_array[i][row_bist_addr] <= row_bist_din;
      end else if (row_bist_en[i] && row_bist_men[i] && row_bist_ren[i]) begin
        row_read[i] <= row_array[i][row_bist_addr];
      end
      row_enable_last[i] <= row_bist_en[i];
      row_access_last[i] <= row_bist_men[i];
    end
    check_enable_rule("port A", pix_reset_last, a_bist_en, a_enable_last, a_bist_men, a_access_last);
    if (a_bist_en && a_bist_men && a_bist_wen) begin
      rate_array[a_bist_addr] <= a_bist_din;
    end else if (a_bist_en && a_bist_men && a_bist_ren) begin
      a_read <= rate_array[a_bist_addr];
    end
    a_enable_last <= a_bist_en;
    a_access_last <= a_bist_men;
    pix_reset_last <= pix_rst || pix_link_rst;
  end

  always @(posedge clk_link) begin
    check_enable_rule("port B", link_reset_last, b_bist_en, b_enable_last, b_bist_men, b_access_last);
    if (b_bist_en && b_bist_men && b_bist_wen) begin
      rate_array[b_bist_addr] <= b_bist_din;
    end else if (b_bist_en && b_bist_men && b_bist_ren) begin
      b_read <= rate_array[b_bist_addr];
      b_read_count <= b_read_count + 1;
      // Spoil only the last read, the latest that a fail can appear before done
      if ((fault_site == SITE_PORT_B_LAST) && (b_read_count == PORT_B_READS - 1)) begin
        b_read[fault_bit] <= !rate_array[b_bist_addr][fault_bit];
      end
    end
    if (!b_bist_en) begin
      b_read_count <= 0;
    end
    b_enable_last <= b_bist_en;
    b_access_last <= b_bist_men;
    link_reset_last <= link_rst || link_pix_rst;
  end

  assign row_dout = {stuck(row_read[2], SITE_ROW2), stuck(row_read[1], SITE_ROW1), stuck(row_read[0], SITE_ROW0)};
  assign a_dout   = stuck(a_read, SITE_PORT_A);
  assign b_dout   = stuck(b_read, SITE_PORT_B);

  // The two ports share one array and have no conflict handling
  always @(posedge clk_pix) begin
    if (a_bist_en && b_bist_en) begin
      $display("ERROR: both rate-buffer ports in BIST mode at %0t", $time);
      errors++;
    end
  end

  task automatic pulse_start();
    @(negedge clk_pix);
    start = 1'b1;
    @(negedge clk_pix);
    start = 1'b0;
  endtask

  task automatic run_test(input string name, input int site, input int bit_index, input logic value,
                          input int delay, input logic [4:0] expected);
    int test_cycles;
    fault_site  = site;
    fault_bit   = bit_index;
    fault_value = value;
    repeat (delay) @(posedge clk_pix);
    pulse_start();
    test_cycles = 1;
    while (busy && (test_cycles < 2 * CYCLE_LIMIT)) begin
      @(negedge clk_pix);
      test_cycles++;
    end
    if (fail != {4{expected}} || !completed) begin
      $display("ERROR %s: result %05b completed %b, expected %05b", name, fail[4:0], completed, expected);
      errors++;
    end else if (test_cycles > CYCLE_LIMIT) begin
      $display("ERROR %s: %0d cycles, limit %0d", name, test_cycles, CYCLE_LIMIT);
      errors++;
    end else begin
      $display("%s: result %05b in %0d clk_pix cycles", name, fail[4:0], test_cycles);
    end
  endtask

  initial begin
    // Reset both domains
    repeat (8) @(negedge clk_pix);
    pix_rst      = 1'b0;
    pix_link_rst = 1'b0;
    @(negedge clk_link);
    link_rst     = 1'b0;
    link_pix_rst = 1'b0;
    repeat (4) @(negedge clk_pix);

    // Hold the test off until every slice has drained
    drained = 4'b1011;
    pulse_start();
    repeat (200) @(negedge clk_pix);
    if (bist_active || !busy || (bist_cmd != 16'h8000)) begin
      $display("ERROR: test began before the rate buffers drained");
      errors++;
    end
    drained = 4'hF;
    while (busy) begin
      @(negedge clk_pix);
    end
    if (fail != 20'd0 || !completed) begin
      $display("ERROR: a good memory failed after the drain wait");
      errors++;
    end else begin
      $display("%s: result %05b", "good memories after a drain wait", fail[4:0]);
    end

    // Good memories, then one stuck bit at each site
    run_test("good memories", SITE_NONE, 0, 1'b0, 3, 5'b00000);
    run_test("row buffer 0 bit 5 stuck at 1", SITE_ROW0, 5, 1'b1, 1, 5'b00001);
    run_test("row buffer 1 bit 31 stuck at 0", SITE_ROW1, 31, 1'b0, 2, 5'b00010);
    run_test("row buffer 2 bit 16 stuck at 1", SITE_ROW2, 16, 1'b1, 3, 5'b00100);
    run_test("port A bit 0 stuck at 0", SITE_PORT_A, 0, 1'b0, 4, 5'b01000);

    // Port B faults, starting at different phases of the two clocks
    for (int i = 0; i < 8; i++) begin
      run_test($sformatf("port B bit %0d stuck at %0d", 4 * i + 1, i % 2), SITE_PORT_B, 4 * i + 1, 1'(i % 2), i, 5'b10000);
    end

    // A fail found by the last read of port B only
    for (int i = 0; i < 8; i++) begin
      run_test($sformatf("port B last read bit %0d flipped", 31 - i), SITE_PORT_B_LAST, 31 - i, 1'b0, 3 * i, 5'b10000);
    end

    run_test("good memories again", SITE_NONE, 0, 1'b0, 5, 5'b00000);

    // Abort on a link reset during the port B run and keep the last result
    fault_site = SITE_PORT_B;
    fault_bit  = 9;
    pulse_start();
    wait (b_bist_men);
    repeat (100) @(negedge clk_link);
    pix_link_rst = 1'b1;
    @(negedge clk_link);
    link_rst     = 1'b1;
    repeat (8) @(negedge clk_pix);
    pix_link_rst = 1'b0;
    @(negedge clk_link);
    link_rst     = 1'b0;
    repeat (20) @(negedge clk_pix);
    if (busy || b_bist_en || a_bist_en || (fail != 20'd0) || !completed) begin
      $display("ERROR: link reset during the test left busy %b or changed the result %05b", busy, fail[4:0]);
      errors++;
    end else begin
      $display("%s: result %05b kept", "link reset during the port B run", fail[4:0]);
    end

    run_test("port B bit 9 stuck after link reset", SITE_PORT_B, 9, 1'b0, 1, 5'b10000);

    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #10ms;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
