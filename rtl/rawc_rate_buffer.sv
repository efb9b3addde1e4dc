// Rate buffer and output lane

module rawc_rate_buffer (
  input  logic        clk_pix,
  input  logic        clk_link,
  input  logic        test_mode,
  input  logic        pix_rst_any,
  input  logic        link_rst_any,
  input  logic        wr_en,
  input  logic [31:0] wr_data,
  input  logic [5:0]  wr_notes,
  output logic        wr_full,
  output logic [5:0]  notes_unsent,
  output logic        drained,
  input  logic        link_hold,
  input  logic        link_hold_q,
  output logic [15:0] link_data,
  output logic        link_valid,
  input  logic        a_bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  output logic [31:0] a_dout,
  input  logic        b_bist_en,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [31:0] b_bist_din,
  output logic [31:0] b_dout
);

  // Gray code conversion
  function automatic logic [9:0] to_gray(input logic [9:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Write side, clk_pix
  logic [9:0]  write_pointer;
  logic [9:0]  write_gray;
  logic        write_accept;
  logic        write_q;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [9:0]  sent_gray_pix;
  logic [9:0]  sent_count_pix;
  logic [5:0]  notes_written;
  logic [5:0]  note_flight;
  logic        clk_note;

  // Read side, clk_link
  logic [9:0]  write_gray_link;
  logic [9:0]  written_count_link;
  logic [9:0]  read_pointer;
  logic        read_issue;
  logic        read_q;
  logic [8:0]  read_address_q;
  logic        fetch_q;
  logic        capture_q;
  logic [31:0] read_data_q;
  logic [2:0]  in_flight;
  logic [2:0]  occupied;

  // Skid buffer and output register, clk_link
  wire  [3:0][31:0] skid;
  logic [2:0]  skid_write;
  logic [2:0]  skid_read;
  logic [2:0]  skid_count;
  logic [15:0] head_low;
  logic [15:0] next_high;
  logic        next_ready;
  logic        head_popping;
  logic        output_free;
  logic        low_half;
  logic        high_shown_q;
  logic        low_shown_q;
  logic        word_sent;
  logic [9:0]  sent_pointer;
  logic [9:0]  sent_gray;

  // Gated clocks of the write and read sides
  logic        clk_write;
  logic        clk_read;
  logic        write_side_enable;
  logic        read_side_enable;

  // Accept a word unless full or in reset
  assign write_accept = wr_en && !wr_full && !pix_rst_any;

  // Gate the write side between words
  // The gate stays open for the cycle that writes the macro and for the one
  // that publishes the pointer, so nothing is left half done when it closes.
  // It also stays open while a note waits, so that the note sees the sent
  // count reach its word.
  assign write_side_enable = pix_rst_any || wr_en || write_q || (write_gray != to_gray(write_pointer)) ||
                             (note_flight != 6'd0);

  rawc_clock_gate u_write_gate (
    .clk       (clk_pix),
    .enable    (write_side_enable),
    .test_mode (test_mode),
    .gclk      (clk_write)
  );

  always_ff @(posedge clk_write) begin
    if (pix_rst_any) begin
      write_pointer <= '0;
      write_gray    <= '0;
      write_q       <= 1'b0;
    end else begin
      write_q <= write_accept;
      if (write_accept) begin
        write_pointer <= write_pointer + 10'd1;
      end
      // Publish the pointer a cycle late, at the edge that writes the macro,
      // so the reader never sees a word before it is in the array.
      write_gray <= to_gray(write_pointer);
    end
  end

  // Register the macro's port A inputs
  always_ff @(posedge clk_write) begin
    if (write_accept) begin
      write_address_q <= write_pointer[8:0];
      write_data_q    <= wr_data;
    end
  end

  // Bring the sent pointer into clk_pix
  rawc_sync #(.WIDTH(10)) u_sent_sync (
    .clk (clk_pix),
    .rst (pix_rst_any),
    .d   (sent_gray),
    .q   (sent_gray_pix)
  );

  assign sent_count_pix = from_gray(sent_gray_pix);

  // Compare against words sent, not words read, so that full counts the
  // words waiting in the skid buffer and drained needs no separate idle flag.
  assign wr_full = (write_pointer ^ sent_count_pix) == 10'b10_0000_0000;
  assign drained = write_pointer == sent_count_pix;

  // Keep each note until its word has left the lane
  // A note records the pointer just past the latest word (an H5) that
  // carried it, so headers queued behind one another keep their own notes.
  // Notes go back when their word is not written or a reset clears the
  // buffer first. The pixel side sees its own reset no later than the sent
  // count's fall to 0, because the link side's reset and the count's way
  // back take longer.
  assign notes_written = write_accept ? wr_notes : 6'd0;
  assign notes_unsent  = (write_accept ? 6'd0 : wr_notes) | (pix_rst_any ? note_flight : 6'd0);

  // Gate the note pointers apart from the write side
  // They change once a header, while the write side runs in nearly every
  // cycle of a frame, where its clock took 1.1 mW for the pointers at the
  // virus.
  rawc_clock_gate u_note_gate (
    .clk       (clk_pix),
    .enable    (notes_written != 6'd0),
    .test_mode (test_mode),
    .gclk      (clk_note)
  );

  for (genvar i = 0; i < 6; i++) begin : g_note
    logic [9:0] note_pointer;
    logic [9:0] note_distance;

    always_ff @(posedge clk_note) begin
      if (notes_written[i]) begin
        note_pointer <= write_pointer + 10'd1;
      end
    end

    // Let the note go once the sent count has reached its pointer
    // A distance under 512 counts as reached, so that a count which skips a
    // value through its synchronizer still lets the note go. A note written
    // into a buffer of at most 511 words starts at a distance of 512 or more.
    assign note_distance = sent_count_pix - note_pointer;

    always_ff @(posedge clk_write) begin
      if (pix_rst_any) begin
        note_flight[i] <= 1'b0;
      end else if (notes_written[i]) begin
        note_flight[i] <= 1'b1;
      end else if (!note_distance[9]) begin
        note_flight[i] <= 1'b0;
      end
    end
  end

  // Two-port macro, written on A and read on B
  rawc_sram_2p u_memory (
    .clk_a       (clk_pix),
    .a_men       (write_q),
    .a_wen       (write_q),
    .a_ren       (1'b0),
    .a_addr      (write_address_q),
    .a_din       (write_data_q),
    .a_dout      (a_dout),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .clk_b       (clk_link),
    .b_men       (read_q),
    .b_wen       (1'b0),
    .b_ren       (read_q),
    .b_addr      (read_address_q),
    .b_din       ('0),
    .b_dout      (b_dout),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din)
  );

  // Bring the write pointer into clk_link
  rawc_sync #(.WIDTH(10)) u_write_sync (
    .clk (clk_link),
    .rst (link_rst_any),
    .d   (write_gray),
    .q   (write_gray_link)
  );

  assign written_count_link = from_gray(write_gray_link);

  // Reserve a skid entry for every read
  // The skid holds four words. An entry is reserved when its read enable is
  // raised and returned one cycle after the word's high half has left, as
  // link_hold_q tells. A returned entry reaches the pins again seven cycles
  // after that high half (count, read enable, macro access, read data
  // register, skid write, output register), and the lane takes a word every
  // two cycles, so three entries would leave gaps and four keep the lane
  // busy. Every word in flight owns its entry, so none is lost however
  // link_hold toggles.
  assign in_flight  = {2'b00, read_q} + {2'b00, fetch_q} + {2'b00, capture_q};
  assign skid_count = skid_write - skid_read;
  assign occupied   = skid_count + in_flight;
  assign read_issue = !link_rst_any && (read_pointer != written_count_link) && (occupied < 3'd4);

  // Gate the read side once the buffer is empty and the lane idles
  // Every register below then holds its value, apart from the read data
  // register, which is only read in the cycle after a fetch. The write
  // pointer's synchronizer stays on clk_link, so a new word opens the gate in
  // the cycle in which it can be read.
  assign read_side_enable = link_rst_any || (read_pointer != written_count_link) || read_q || fetch_q || capture_q ||
                            (skid_write != skid_read) || link_valid || high_shown_q || low_shown_q ||
                            (sent_gray != to_gray(sent_pointer));

  rawc_clock_gate u_read_gate (
    .clk       (clk_link),
    .enable    (read_side_enable),
    .test_mode (test_mode),
    .gclk      (clk_read)
  );

  always_ff @(posedge clk_read) begin
    if (link_rst_any) begin
      read_pointer <= '0;
      read_q       <= 1'b0;
      fetch_q      <= 1'b0;
      capture_q    <= 1'b0;
    end else begin
      read_q    <= read_issue;
      fetch_q   <= read_q;
      capture_q <= fetch_q;
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_issue) begin
      read_address_q <= read_pointer[8:0];
    end
  end

  // Capture the read data beside the macro
  always_ff @(posedge clk_read) begin
    read_data_q <= b_dout;
  end

  // Write the skid buffer, each entry on its own gate
  // An entry takes a word in one cycle of eight at the full rate, so its
  // clock runs only in the cycle that writes it.
  for (genvar i = 0; i < 4; i++) begin : g_skid
    logic clk_entry;

    logic [31:0] entry;

    rawc_clock_gate u_entry_gate (
      .clk       (clk_read),
      .enable    (capture_q && (skid_write[1:0] == 2'(i))),
      .test_mode (test_mode),
      .gclk      (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= read_data_q;
    end

    assign skid[i] = entry;
  end

  // Select the next half for the pins
  // The head word leaves the skid one cycle after its high half moved, so
  // in that cycle the following word sits one entry further on.
  assign head_popping = high_shown_q && !link_hold_q;
  assign head_low     = skid[skid_read[1:0]][15:0];
  assign next_high    = head_popping ? skid[skid_read[1:0] + 2'd1][31:16] : skid[skid_read[1:0]][31:16];
  assign next_ready   = head_popping ? (skid_count > 3'd1) : (skid_count != 3'd0);

  // Drive the pins
  // The port itself, not link_hold_q, decides whether the pins advance,
  // because a word moves in the cycle in which link_hold is low.
  assign output_free = !link_valid || !link_hold;

  always_ff @(posedge clk_read) begin
    if (link_rst_any) begin
      link_data  <= '0;
      link_valid <= 1'b0;
      low_half   <= 1'b0;
    end else if (output_free) begin
      if (link_valid && !low_half) begin
        link_data <= head_low;
        low_half  <= 1'b1;
      end else if (next_ready) begin
        link_data  <= next_high;
        link_valid <= 1'b1;
        low_half   <= 1'b0;
      end else begin
        link_valid <= 1'b0;
        low_half   <= 1'b0;
      end
    end
  end

  // Follow each move through link_hold_q
  always_ff @(posedge clk_read) begin
    if (link_rst_any) begin
      high_shown_q <= 1'b0;
      low_shown_q  <= 1'b0;
    end else begin
      high_shown_q <= link_valid && !low_half;
      low_shown_q  <= link_valid && low_half;
    end
  end

  assign word_sent = low_shown_q && !link_hold_q;

  // Pop the skid and count words sent
  always_ff @(posedge clk_read) begin
    if (link_rst_any) begin
      skid_write   <= '0;
      skid_read    <= '0;
      sent_pointer <= '0;
      sent_gray    <= '0;
    end else begin
      if (capture_q) begin
        skid_write <= skid_write + 3'd1;
      end
      if (head_popping) begin
        skid_read <= skid_read + 3'd1;
      end
      if (word_sent) begin
        sent_pointer <= sent_pointer + 10'd1;
      end
      sent_gray <= to_gray(sent_pointer);
    end
  end

endmodule
