// Rate buffer unit testbench

`timescale 1ps/1ps

module rate_buffer_tb;

  // Clocks
  int unsigned pix_period  = 8333;
  int unsigned link_period = 8000;
  logic        clk_pix     = 1'b0;
  logic        clk_link    = 1'b0;

  always begin
    #(pix_period - pix_period / 2);
    clk_pix = 1'b1;
    #(pix_period / 2);
    clk_pix = 1'b0;
  end

  initial begin
    #($urandom_range(7999, 1));
    forever begin
      #(link_period - link_period / 2);
      clk_link = 1'b1;
      #(link_period / 2);
      clk_link = 1'b0;
    end
  end

  // Resets, synchronized as the top does it
  logic rst_pix_n  = 1'b0;
  logic rst_link_n = 1'b0;
  logic pix_rst;
  logic pix_link_rst;
  logic link_rst;
  logic link_pix_rst;
  logic pix_rst_any;
  logic link_rst_any;

  rawc_sync u_pix_reset_sync (
    .clk (clk_pix),
    .rst (1'b0),
    .d   (!rst_pix_n),
    .q   (pix_rst)
  );

  rawc_sync u_pix_link_reset_sync (
    .clk (clk_pix),
    .rst (1'b0),
    .d   (!rst_link_n),
    .q   (pix_link_rst)
  );

  rawc_sync u_link_reset_sync (
    .clk (clk_link),
    .rst (1'b0),
    .d   (!rst_link_n),
    .q   (link_rst)
  );

  rawc_sync u_link_pix_reset_sync (
    .clk (clk_link),
    .rst (1'b0),
    .d   (!rst_pix_n),
    .q   (link_pix_rst)
  );

  assign pix_rst_any  = pix_rst || pix_link_rst;
  assign link_rst_any = link_rst || link_pix_rst;

  // North-edge hold register, as in the top
  logic link_hold = 1'b1;
  logic link_hold_q;

  always @(posedge clk_link) begin
    if (link_rst_any) begin
      link_hold_q <= 1'b1;
    end else begin
      link_hold_q <= link_hold;
    end
  end

  // Device under test
  logic        wr_en    = 1'b0;
  logic [31:0] wr_data  = '0;
  logic [5:0]  wr_notes = '0;
  logic        wr_full;
  logic [5:0]  notes_unsent;
  logic        drained;
  logic [15:0] link_data;
  logic        link_valid;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  rawc_rate_buffer dut (
    .clk_pix      (clk_pix),
    .clk_link     (clk_link),
    .test_mode    (1'b0),
    .pix_rst_any  (pix_rst_any),
    .link_rst_any (link_rst_any),
    .wr_en        (wr_en),
    .wr_data      (wr_data),
    .wr_notes     (wr_notes),
    .wr_full      (wr_full),
    .notes_unsent (notes_unsent),
    .drained      (drained),
    .link_hold    (link_hold),
    .link_hold_q  (link_hold_q),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .a_bist_en    (1'b0),
    .a_bist_men   (1'b0),
    .a_bist_wen   (1'b0),
    .a_bist_ren   (1'b0),
    .a_bist_addr  (9'd0),
    .a_bist_din   (32'd0),
    .a_dout       (a_dout),
    .b_bist_en    (1'b0),
    .b_bist_men   (1'b0),
    .b_bist_wen   (1'b0),
    .b_bist_ren   (1'b0),
    .b_bist_addr  (9'd0),
    .b_bist_din   (32'd0),
    .b_dout       (b_dout)
  );

  // Shared state
  int unsigned errors        = 0;
  bit          started       = 1'b0;
  int unsigned reset_epoch   = 0;
  int unsigned writer_epoch  = 0;
  int unsigned checker_epoch = 0;
  int unsigned write_seq     = 0;
  int unsigned expect_seq    = 0;
  bit          writes_on     = 1'b0;
  int unsigned write_percent = 0;
  bit          force_write   = 1'b0;
  time         accept_time   = 0;
  int unsigned hold_mode     = 0;
  int unsigned burst_left    = 0;
  bit          half_pending  = 1'b0;
  logic [15:0] high_half     = '0;
  bit          measuring     = 1'b0;
  int unsigned measure_cycles = 0;
  int unsigned measure_moves  = 0;
  int unsigned full_run       = 0;

  // Totals for the summary
  longint unsigned words_written   = 0;
  longint unsigned words_delivered = 0;
  longint unsigned full_cycles     = 0;
  longint unsigned held_cycles     = 0;
  int unsigned     resets_by_kind [3] = '{0, 0, 0};

  // Notes on their way, each with the word that carried it last
  bit              note_on [6];
  int unsigned     note_epoch [6];
  int unsigned     note_seq [6];
  int unsigned     note_age [6];
  int unsigned     last_kind      = 0;
  time             link_fall_time = 0;
  longint unsigned notes_given    = 0;
  longint unsigned notes_dropped  = 0;
  longint unsigned notes_back     = 0;
  longint unsigned notes_twice    = 0;
  longint          twice_earliest = 0;
  longint          twice_latest   = 0;

  // Words delivered, by epoch, and when each left
  int unsigned     delivered_count [int unsigned];
  time             delivered_time [1024];
  int unsigned     delivered_epoch [1024];

  function automatic logic [31:0] word_of(input int unsigned epoch, input int unsigned seq);
    logic [7:0]  epoch_byte;
    logic [23:0] seq_bits;
    epoch_byte = epoch[7:0];
    seq_bits   = seq[23:0];
    return {epoch_byte ^ seq_bits[7:0], seq_bits};
  endfunction

  function automatic bit word_delivered(input int unsigned epoch, input int unsigned seq);
    return delivered_count.exists(epoch) && delivered_count[epoch] > seq;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    if (errors >= 20) begin
      $fatal(1, "BENCH FAIL: too many errors");
    end
  endtask

  // Writer and pixel-side checks
  bit         prev_pix_reset  = 1'b0;
  logic [9:0] prev_write_gray = '0;
  bit         offer;

  always @(posedge clk_pix) begin
    if (started) begin
      if (drained && !pix_rst_any && writer_epoch == checker_epoch && (write_seq != expect_seq || half_pending)) begin
        fail($sformatf("drained with %0d words outstanding", write_seq - expect_seq));
      end
      if (!pix_rst_any && writer_epoch == checker_epoch && write_seq - expect_seq > 512) begin
        fail($sformatf("%0d words outstanding, more than the buffer holds", write_seq - expect_seq));
      end
      if (pix_rst_any && prev_pix_reset && dut.write_pointer != 10'd0) begin
        fail("write pointer moved during reset");
      end
      if (prev_pix_reset && !pix_rst_any) begin
        if (dut.write_pointer != 10'd0 || dut.sent_count_pix != 10'd0 || wr_full || !drained) begin
          fail("pixel side not clear after reset");
        end
      end
      if (!pix_rst_any && !prev_pix_reset && $countones(dut.write_gray ^ prev_write_gray) > 1) begin
        fail("write pointer changed in more than one bit");
      end
      if (wr_full && !pix_rst_any) begin
        full_cycles++;
        full_run++;
      end else begin
        full_run = 0;
      end
    end

    // Follow the notes at this edge
    // A note let go must have left, a note returned must be on its way, and
    // its word must have been cut by the reset, except in the window around
    // the fall of rst_link_n in which a word may have left unseen.
    for (int i = 0; i < 6; i++) begin
      bit  taken;
      bit  refused;
      bit  flight;
      time left_at;
      taken   = wr_notes[i] && wr_en && !wr_full && !pix_rst_any;
      refused = wr_notes[i] && !taken;
      flight  = dut.note_flight[i];
      if (note_on[i] && note_age[i] > 0 && !flight) begin
        if (!word_delivered(note_epoch[i], note_seq[i])) begin
          fail($sformatf("note %0d let go before its word %0d left", i, note_seq[i]));
        end
        notes_dropped++;
        note_on[i] = 1'b0;
      end
      if (started && flight != note_on[i] && note_age[i] > 0) begin
        fail($sformatf("note %0d on its way is %0b, expected %0b", i, flight, note_on[i]));
      end
      if (started && notes_unsent[i] != (refused || (flight && pix_rst_any))) begin
        fail($sformatf("note %0d returned is %0b, expected %0b", i, notes_unsent[i], refused || (flight && pix_rst_any)));
      end
      if (note_on[i] && pix_rst_any) begin
        notes_back++;
        if (word_delivered(note_epoch[i], note_seq[i]) && last_kind == 1) begin
          left_at = delivered_time[note_seq[i] % 1024];
          if (delivered_epoch[note_seq[i] % 1024] != note_epoch[i]) begin
            fail($sformatf("note %0d: no time for its word", i));
          end
          if (notes_twice == 0 || longint'(left_at) - longint'(link_fall_time) < twice_earliest) begin
            twice_earliest = longint'(left_at) - longint'(link_fall_time);
          end
          if (notes_twice == 0 || longint'(left_at) - longint'(link_fall_time) > twice_latest) begin
            twice_latest = longint'(left_at) - longint'(link_fall_time);
          end
          notes_twice++;
          if (longint'(left_at) + 2 * longint'(link_period) + 2 * longint'(pix_period) < longint'(link_fall_time)
              || longint'(left_at) > longint'(link_fall_time) + 4 * longint'(link_period)) begin
            fail($sformatf("note %0d returned, its word left %0d ps from the fall of rst_link_n", i,
                           longint'(left_at) - longint'(link_fall_time)));
          end
        end
        note_on[i] = 1'b0;
      end
      note_age[i]++;
      if (taken) begin
        note_on[i]    = 1'b1;
        note_epoch[i] = writer_epoch;
        note_seq[i]   = write_seq;
        note_age[i]   = 0;
        notes_given++;
      end
    end

    // Count the word taken at this edge
    if (pix_rst_any) begin
      writer_epoch = reset_epoch;
      write_seq    = 0;
    end else if (wr_en && !wr_full) begin
      write_seq++;
      words_written++;
      accept_time = $time;
    end
    prev_pix_reset  = pix_rst_any;
    prev_write_gray = dut.write_gray;

    // Offer the next word, one in sixteen with a note
    // The pixel side sees every value of the sent count only while a word
    // takes longer to leave (two link cycles) than a pixel cycle, so notes
    // ride only at such pairs of periods.
    if (force_write) begin
      offer       = 1'b1;
      force_write = 1'b0;
      wr_notes <= 6'd1;
    end else begin
      offer = writes_on && ($urandom_range(99) < write_percent);
      wr_notes <= (offer && 2 * link_period > pix_period && $urandom_range(15) == 0) ? 6'd1 << $urandom_range(5) : 6'd0;
    end
    wr_en   <= offer;
    wr_data <= word_of(writer_epoch, write_seq);
  end

  // Hold pattern
  always @(posedge clk_link) begin
    case (hold_mode)
      0: link_hold <= 1'b0;
      1: link_hold <= !link_hold;
      2: link_hold <= $urandom_range(1) == 1;
      3: link_hold <= 1'b1;
      4: link_hold <= $urandom_range(99) < 15;
      default: begin
        if (burst_left == 0) begin
          burst_left = $urandom_range(40, 1);
          link_hold <= !link_hold;
        end else begin
          burst_left--;
        end
      end
    endcase
  end

  // Lane checker
  bit          prev_valid = 1'b0;
  bit          prev_hold  = 1'b0;
  logic [15:0] prev_data  = '0;
  bit          prev_reset = 1'b0;
  logic [9:0]  prev_sent_gray = '0;

  task automatic check_word(input logic [31:0] word);
    logic [31:0] expected;
    logic [23:0] seq_bits;
    logic [7:0]  epoch_byte;
    delivered_count[checker_epoch]     = expect_seq + 1;
    delivered_time[expect_seq % 1024]  = $time;
    delivered_epoch[expect_seq % 1024] = checker_epoch;
    expected = word_of(checker_epoch, expect_seq);
    if (word !== expected) begin
      seq_bits   = word[23:0];
      epoch_byte = word[31:24] ^ word[7:0];
      fail($sformatf("lane word %08h (epoch %0d word %0d), expected %08h (epoch %0d word %0d)",
                     word, epoch_byte, seq_bits, expected, checker_epoch[7:0], expect_seq));
    end
    expect_seq++;
    words_delivered++;
  endtask

  always @(posedge clk_link) begin
    if (started) begin
      if (prev_valid && prev_hold && !prev_reset && (!link_valid || link_data !== prev_data)) begin
        fail("lane changed while held");
      end
      if (prev_reset && link_valid) begin
        fail("link_valid high during reset");
      end
      if (prev_reset && !link_rst_any) begin
        if (dut.read_pointer != 10'd0 || dut.sent_pointer != 10'd0 || dut.skid_write != 3'd0
            || dut.skid_read != 3'd0 || dut.written_count_link != 10'd0 || link_valid) begin
          fail("link side not clear after reset");
        end
      end
      if (!link_rst_any && !prev_reset) begin
        if (dut.occupied > 3'd4) begin
          fail($sformatf("%0d skid entries taken, four exist", dut.occupied));
        end
        if (link_valid && !dut.low_half && dut.skid_count == 3'd0) begin
          fail("high half on the lane without its word in the skid");
        end
        if ($countones(dut.sent_gray ^ prev_sent_gray) > 1) begin
          fail("sent pointer changed in more than one bit");
        end
      end
      if (link_valid && link_hold) begin
        held_cycles++;
      end
      if (measuring) begin
        measure_cycles++;
        if (link_valid && !link_hold) begin
          measure_moves++;
        end
      end
      if (link_valid && !link_hold) begin
        if (!half_pending) begin
          high_half    = link_data;
          half_pending = 1'b1;
        end else begin
          half_pending = 1'b0;
          check_word({high_half, link_data});
        end
      end
    end

    // A reset seen at this edge clears the link side, so start the new epoch
    if (link_rst_any) begin
      checker_epoch = reset_epoch;
      expect_seq    = 0;
      half_pending  = 1'b0;
    end
    prev_valid     = link_valid;
    prev_hold      = link_hold;
    prev_sent_gray = dut.sent_gray;
    prev_data  = link_data;
    prev_reset = link_rst_any;
  end

  // Sequencer helpers
  task automatic pix_cycles(input int unsigned count);
    repeat (count) @(posedge clk_pix);
  endtask

  task automatic link_cycles(input int unsigned count);
    repeat (count) @(posedge clk_link);
  endtask

  task automatic wait_reset_done();
    while (pix_rst_any || link_rst_any || !rst_pix_n || !rst_link_n) begin
      @(posedge clk_pix);
    end
  endtask

  task automatic drain(input string phase);
    int unsigned waited;
    waited    = 0;
    writes_on = 1'b0;
    hold_mode = 0;
    while (!(drained && !link_valid && !pix_rst_any && !link_rst_any && writer_epoch == checker_epoch
             && write_seq == expect_seq && !half_pending)) begin
      @(posedge clk_pix);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d words outstanding", phase, waited, write_seq - expect_seq));
        break;
      end
    end
    pix_cycles(8);
    if (!drained || link_valid) begin
      fail($sformatf("%s: drained fell without a write", phase));
    end
    $display("  %s: drained, %0d words delivered in all", phase, words_delivered);
  endtask

  task automatic pulse_reset(input int unsigned kind, input int unsigned extra_cycles);
    int unsigned slow;
    int unsigned least;
    int unsigned skew;
    slow  = (pix_period > link_period) ? pix_period : link_period;
    least = 8 * slow;
    skew  = $urandom_range(3 * slow);
    #($urandom_range(2 * slow));
    reset_epoch++;
    resets_by_kind[kind]++;
    last_kind = kind;
    case (kind)
      0: begin
        rst_pix_n = 1'b0;
        #(least + extra_cycles * slow);
        rst_pix_n = 1'b1;
      end
      1: begin
        rst_link_n     = 1'b0;
        link_fall_time = $time;
        #(least + extra_cycles * slow);
        rst_link_n = 1'b1;
      end
      default: begin
        fork
          begin
            rst_pix_n = 1'b0;
            #(least + extra_cycles * slow);
            rst_pix_n = 1'b1;
          end
          begin
            #(skew);
            rst_link_n = 1'b0;
            #(least + $urandom_range(extra_cycles) * slow);
            rst_link_n = 1'b1;
          end
        join
      end
    endcase
  endtask

  task automatic set_clocks(input int unsigned pix_ps, input int unsigned link_ps);
    pix_period  = pix_ps;
    link_period = link_ps;
    $display("  clocks: clk_pix %0d ps, clk_link %0d ps", pix_ps, link_ps);
  endtask

  // Traffic with a given hold pattern and write rate, and resets at random
  task automatic traffic(input string phase, input int unsigned mode, input int unsigned percent,
                         input int unsigned cycles, input int unsigned reset_count);
    int unsigned slice_cycles;
    $display("phase: %s", phase);
    hold_mode     = mode;
    write_percent = percent;
    writes_on     = 1'b1;
    slice_cycles  = cycles / (reset_count + 1);
    for (int i = 0; i <= reset_count; i++) begin
      link_cycles($urandom_range(slice_cycles, slice_cycles / 4 + 1));
      if (i < reset_count) begin
        if ($urandom_range(3) == 0) begin
          write_percent = 100;
        end
        pulse_reset($urandom_range(2), $urandom_range(1) * $urandom_range(12));
        wait_reset_done();
        write_percent = percent;
      end
    end
    drain(phase);
  endtask

  // Main sequence
  time     latency_min;
  time     latency_max;
  time     latency;
  real     utilization;

  initial begin : main
    $display("rate_buffer_tb: start");

    // Power-up reset from whatever state the flops hold
    hold_mode = 3;
    pix_cycles(4);
    reset_epoch = 1;
    pix_cycles(12);
    rst_pix_n  = 1'b1;
    rst_link_n = 1'b1;
    wait_reset_done();
    pix_cycles(4);
    started = 1'b1;
    hold_mode = 0;
    drain("power-up");

    // Latency from an accepted write to the first lane word
    $display("phase: latency at the nominal clocks");
    latency_min = 0;
    latency_max = 0;
    for (int i = 0; i < 24; i++) begin
      pix_cycles($urandom_range(24));
      force_write = 1'b1;
      @(posedge link_valid);
      latency = $time - accept_time;
      if (i == 0 || latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      drain("latency");
    end
    $display("  write to first lane word: %0.1f to %0.1f ns", latency_min / 1000.0, latency_max / 1000.0);

    // Sustained rate with the lane never held
    $display("phase: sustained rate, writes in every cycle, hold low");
    hold_mode     = 0;
    write_percent = 100;
    writes_on     = 1'b1;
    pix_cycles(3000);
    measuring = 1'b1;
    link_cycles(8000);
    measuring = 1'b0;
    utilization = 100.0 * measure_moves / measure_cycles;
    $display("  lane busy in %0d of %0d link cycles (%0.2f %%)", measure_moves, measure_cycles, utilization);
    if (measure_moves != measure_cycles) begin
      fail("the lane idled while the buffer held words");
    end
    drain("sustained rate");

    // Capacity: hold the lane until the buffer is full
    $display("phase: capacity, lane held, writes in every cycle");
    hold_mode     = 3;
    write_percent = 100;
    writes_on     = 1'b1;
    while (full_run < 64) begin
      @(posedge clk_pix);
    end
    $display("  wr_full with %0d words outstanding", write_seq - expect_seq);
    if (write_seq - expect_seq != 512) begin
      fail($sformatf("wr_full with %0d words outstanding, 512 expected", write_seq - expect_seq));
    end
    drain("capacity");

    // Link resets from before to after the departure of a word with a note
    $display("phase: link reset around the departure of a word with a note");
    for (int i = 0; i < 240; i++) begin
      pix_cycles($urandom_range(24, 8));
      force_write = 1'b1;
      @(posedge clk_pix);
      #(40000 + 300 * i);
      reset_epoch++;
      resets_by_kind[1]++;
      last_kind      = 1;
      rst_link_n     = 1'b0;
      link_fall_time = $time;
      #(8 * pix_period);
      rst_link_n = 1'b1;
      wait_reset_done();
      drain("note window");
    end
    $display("  %0d returned after their word left, from %0d to %0d ps after the fall of rst_link_n",
             notes_twice, twice_earliest, twice_latest);

    // Hold patterns at the nominal clocks
    traffic("hold toggling every cycle", 1, 60, 20000, 0);
    traffic("hold random, half the cycles", 2, 70, 20000, 0);
    traffic("hold random, 15 percent", 4, 100, 20000, 0);
    traffic("hold in bursts of 1 to 40 cycles", 5, 80, 20000, 0);
    traffic("hold toggling, writes in every cycle", 1, 100, 20000, 0);

    // Other clock ratios, with resets
    set_clocks(8000, 8333);
    traffic("link slower than pixel", 2, 90, 15000, 6);
    set_clocks(8333, 3000);
    traffic("link much faster", 5, 100, 15000, 6);
    set_clocks(3000, 8333);
    traffic("pixel much faster", 4, 60, 15000, 6);
    set_clocks(8333, 16000);
    traffic("link at half rate", 1, 50, 10000, 6);
    set_clocks(16000, 8333);
    traffic("pixel at half rate", 0, 100, 10000, 6);
    set_clocks(8000, 8000);
    traffic("equal periods", 2, 80, 15000, 6);
    set_clocks(7001, 9013);
    traffic("unrelated periods", 5, 90, 15000, 6);
    set_clocks(6944, 6667);
    traffic("144 MHz grade", 2, 100, 20000, 6);
    traffic("144 MHz grade, hold in bursts", 5, 100, 20000, 6);

    // Resets at random points of the transfer, nominal clocks
    set_clocks(8333, 8000);
    traffic("reset sweep, hold random", 2, 100, 120000, 150);
    traffic("reset sweep, hold toggling", 1, 80, 60000, 80);
    traffic("reset sweep, hold in bursts", 5, 100, 60000, 80);

    $display("summary: %0d words written, %0d delivered, %0d cut by resets",
             words_written, words_delivered, words_written - words_delivered);
    $display("summary: %0d pixel cycles with wr_full, %0d link cycles held with a word",
             full_cycles, held_cycles);
    $display("summary: resets pixel %0d, link %0d, both %0d",
             resets_by_kind[0], resets_by_kind[1], resets_by_kind[2]);
    $display("summary: %0d notes given, %0d let go after their word left, %0d returned",
             notes_given, notes_dropped, notes_back);
    $display("summary: %0d returned after their word left, from %0d to %0d ps after the fall of rst_link_n",
             notes_twice, twice_earliest, twice_latest);
    if (errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd60_000_000_000);
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
