// Stream header and status flags

module rawc_status #(
  parameter int GROUP_SIZE = 2
) (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         pix_rst,
  input  logic         pix_link_rst,
  input  logic         frame_start,
  input  logic [3:0]   enable,           // in force
  input  logic [5:0]   budget,           // in force
  input  logic [63:0]  qtable,           // in force
  input  logic [3:0]   overflow,
  input  logic         packet_refused,
  input  logic         frame_refused,
  input  logic [19:0]  bist_fail,        // slice s in bits 5s+4:5s
  input  logic         bist_completed,
  input  logic [11:0]  last_rows,
  input  logic [3:0]   row_broken,       // slice s in bit s
  input  logic         blanking_short,   // with frame_start
  input  logic [23:0]  hdr_returned,     // slice s in bits 6s+5:6s
  output logic [127:0] hdr_word,         // slice s in bits 32s+31:32s
  output logic [3:0]   hdr_valid,
  output logic [23:0]  hdr_notes         // with H5, slice s in bits 6s+5:6s
);

  localparam logic [31:0] SYNC_WORD = 32'h52415743;
  localparam logic [31:0] CRC_INIT  = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_POLY  = 32'h04C11DB7;
  localparam logic [3:0]  GROUP_FIELD = 4'(GROUP_SIZE);

  // Advance the CRC-32 by one word, most significant bit first
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 31; i >= 0; i--) begin
      if (state[31] ^ data[i]) begin
        state = {state[30:0], 1'b0} ^ CRC_POLY;
      end else begin
        state = {state[30:0], 1'b0};
      end
    end
    return state;
  endfunction

  // Carry a slice number in H1 through H2, H3 and H4 from a zero state
  function automatic logic [31:0] slice_term(input int slice);
    logic [31:0] state;
    state = crc_word(32'd0, 32'(slice));
    state = crc_word(state, 32'd0);
    state = crc_word(state, 32'd0);
    state = crc_word(state, 32'd0);
    return state;
  endfunction

  localparam logic [31:0] CRC_AFTER_SYNC = crc_word(CRC_INIT, SYNC_WORD);

  // List the state or data bits that reach each bit of the next CRC state
  function automatic logic [31:0][31:0] crc_taps(input logic from_data);
    logic [31:0][31:0] taps;
    logic [31:0]       column;
    taps = '0;
    for (int i = 0; i < 32; i++) begin
      column = from_data ? crc_word(32'd0, 32'd1 << i) : crc_word(32'd1 << i, 32'd0);
      for (int j = 0; j < 32; j++) begin
        taps[j][i] = column[j];
      end
    end
    return taps;
  endfunction

  localparam logic [31:0][31:0] STATE_TAPS = crc_taps(1'b0);
  localparam logic [31:0][31:0] DATA_TAPS  = crc_taps(1'b1);

  // Advance the CRC by one word for the hardware
  // Each bit is one XOR reduction of its taps, which maps to a balanced tree,
  // where the bit-serial loop of crc_word gave a chain of twelve XORs.
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] state;
    for (int j = 0; j < 32; j++) begin
      state[j] = ^{crc & STATE_TAPS[j], data & DATA_TAPS[j]};
    end
    return state;
  endfunction

  logic        header_busy;
  logic [2:0]  word_index;
  logic [2:0]  next_index;
  logic        header_load;
  logic        status_carry;
  logic        header_cut;
  logic        notes_handed;
  logic [15:0] frame_count;
  logic [31:0] common_word;
  logic [31:0] crc_q;
  logic [11:0] rows_q;
  logic        clk_header;
  logic        header_enable;
  logic        frame_broken;
  logic        broken_q;

  // Gate the header registers between headers
  assign header_enable = pix_rst || frame_start || header_busy;

  rawc_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_enable),
    .test_mode (test_mode),
    .gclk      (clk_header)
  );

  // Step through H0 to H5
  always_ff @(posedge clk_header) begin
    if (pix_rst) begin
      header_busy <= 1'b0;
      word_index  <= 3'd0;
    end else if (frame_start) begin
      header_busy <= 1'b1;
      word_index  <= 3'd0;
    end else if (header_busy && (word_index != 3'd5)) begin
      word_index <= word_index + 3'd1;
    end else begin
      header_busy <= 1'b0;
    end
  end

  assign header_load  = frame_start || (header_busy && (word_index != 3'd5));
  assign next_index   = frame_start ? 3'd0 : word_index + 3'd1;
  assign status_carry = header_busy && (word_index == 3'd3);
  assign header_cut   = frame_start && header_busy && (word_index == 3'd4);
  assign notes_handed = header_busy && (word_index == 3'd5);

  // Count accepted frames
  always_ff @(posedge clk_header) begin
    if (pix_rst) begin
      frame_count <= 16'd0;
    end else if (header_busy && (word_index == 3'd0)) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Hold the rows of the frame before this one for its header
  // A frame that ends within four cycles of its start would otherwise show
  // its own count in H4.
  always_ff @(posedge clk_header) begin
    if (pix_rst) begin
      rows_q <= 12'd0;
    end else if (frame_start) begin
      rows_q <= last_rows;
    end
  end

  // Note a break of the row rules, and hold the note of the frame before
  // A report in the cycle of frame_start comes from the start's own line mark,
  // so it is dropped. A row that the start ends has broken a cycle earlier.
  always_ff @(posedge clk) begin
    if (pix_rst) begin
      frame_broken <= 1'b0;
      broken_q     <= 1'b0;
    end else if (frame_start) begin
      frame_broken <= 1'b0;
      broken_q     <= frame_broken;
    end else begin
      frame_broken <= frame_broken || (row_broken != 4'd0);
    end
  end

  // Build the words shared by all slices, slice flags zero
  always_comb begin
    case (next_index)
      3'd1:    common_word = {frame_count, 2'b00, budget, GROUP_FIELD, 4'b0000};
      3'd2:    common_word = qtable[31:0];
      3'd3:    common_word = qtable[63:32];
      3'd4:    common_word = {4'd0, rows_q, enable, broken_q, 11'd0};
      default: common_word = SYNC_WORD;
    endcase
  end

  // Run the shared CRC over H0 to H4
  always_ff @(posedge clk_header) begin
    if (pix_rst) begin
      crc_q <= CRC_INIT;
    end else if (frame_start) begin
      crc_q <= CRC_AFTER_SYNC;
    end else if (header_busy && (word_index <= 3'd3)) begin
      crc_q <= crc_step(crc_q, common_word);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    localparam logic [31:0] SLICE_TERM = slice_term(s);

    logic        overflow_flag;
    logic        link_reset_flag;
    logic        first_flag;
    logic        packet_flag;
    logic        refused_flag;
    logic        blanking_flag;
    logic        carried;
    logic [5:0]  h4_notes;
    logic [5:0]  held_q;
    logic [5:0]  returned;
    logic [10:0] status_bits;
    logic [31:0] word_q;
    logic [31:0] word_next;

    // Clear the notes when H4 is loaded, and take back those of a cut header
    // A start in the cycle that would load H4 replaces the header before H4,
    // so nothing is carried. A start in the next cycle cuts the header before
    // H5, so the notes in H4 come back. From H5 on the slice owns them until
    // its rate buffer has sent H5 or hands them back.
    assign carried  = status_carry && !frame_start && enable[s];
    assign h4_notes = {word_q[28], word_q[10:6]};
    assign returned = hdr_returned[6*s+5:6*s] | ((header_cut && enable[s]) ? h4_notes : 6'd0);

    // Keep H4's notes beside H5
    always_ff @(posedge clk_header) begin
      held_q <= h4_notes;
    end

    always_ff @(posedge clk) begin
      // Let a link reset that overlaps a pixel reset still be reported
      if (pix_rst) begin
        overflow_flag   <= 1'b0;
        link_reset_flag <= pix_link_rst;
        first_flag      <= 1'b1;
        packet_flag     <= 1'b0;
        refused_flag    <= 1'b0;
        blanking_flag   <= 1'b0;
      end else begin
        overflow_flag   <= (overflow_flag && !carried) || overflow[s] || returned[1];
        link_reset_flag <= (link_reset_flag && !carried) || pix_link_rst || returned[3];
        first_flag      <= (first_flag && !carried) || returned[2];
        packet_flag     <= (packet_flag && !carried) || packet_refused || returned[4];
        refused_flag    <= (refused_flag && !carried) || frame_refused || returned[0];
        blanking_flag   <= (blanking_flag && !carried) || blanking_short || returned[5];
      end
    end

    assign status_bits = {packet_flag, link_reset_flag, first_flag, overflow_flag, refused_flag, bist_completed, bist_fail[5*s+4:5*s]};

    // Finish H5 from the shared CRC, the slice number and this slice's H4
    // The CRC is linear in its input, so each slice adds only the terms of
    // the bits in which its words differ from the shared ones.
    always_comb begin
      case (next_index)
        3'd1:    word_next = common_word | 32'(s);
        3'd4:    word_next = common_word | {3'd0, blanking_flag, 17'd0, status_bits};
        3'd5:    word_next = crc_q ^ SLICE_TERM ^ crc_step(32'd0, {3'd0, word_q[28], 17'd0, word_q[10:0]});
        default: word_next = common_word;
      endcase
    end

    always_ff @(posedge clk_header) begin
      if (header_load) begin
        word_q <= word_next;
      end
    end

    assign hdr_word[32*s+31:32*s] = word_q;
    assign hdr_valid[s]           = header_busy && enable[s];
    assign hdr_notes[6*s+5:6*s]   = (notes_handed && enable[s]) ? held_q : 6'd0;
  end

endmodule
