// Bit packer and rate-buffer writer

module rawc_packer #(
  parameter int GROUP_SIZE = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        pair_valid,
  input  logic        pair_group_first,
  input  logic        pair_group_last,
  input  logic [27:0] pair_rounded,
  input  logic [3:0]  pair_step,
  input  logic        group_valid,
  input  logic [3:0]  group_size,
  input  logic [5:0]  group_prefix,
  input  logic [2:0]  group_prefix_length,
  input  logic [6:0]  group_padding,
  input  logic        header_valid,
  input  logic [31:0] header_word,
  input  logic [5:0]  header_notes,
  output logic [5:0]  notes_refused,
  output logic        write_enable,
  output logic [31:0] write_word,
  output logic [5:0]  write_notes,
  input  logic        write_full,
  output logic        overflow_found,
  output logic        busy
);

  localparam int PAIRS_PER_GROUP = GROUP_SIZE / 2;
  localparam int DELAY           = PAIRS_PER_GROUP + 1;
  localparam int DEPTH           = PAIRS_PER_GROUP;

  // Pairs wait until the group's size and padding are known
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_group_first;
  logic [DELAY-1:0] delay_group_last;
  logic [25:0]      delay_values [DELAY];

  // Stage 8, the code of the group being packed
  logic [3:0]  code_size;
  logic [5:0]  code_prefix;
  logic [2:0]  code_prefix_length;

  // The chunk of one cycle, left-aligned
  logic        pack_valid;
  logic [31:0] pack_bits;
  logic [5:0]  pack_length;
  logic [6:0]  pack_padding;

  // Partial word and queue of finished words
  logic [31:0]          accumulator;
  logic [4:0]           fill;
  logic [DEPTH*32-1:0]  queue_word;
  logic [2:0]           queue_count;

  logic [25:0] pair_values;
  logic [25:0] oldest_values;
  logic        oldest_group_first;
  logic        oldest_group_last;
  logic [3:0]  shift_up;
  logic [12:0] lane0_left;
  logic [12:0] lane1_left;
  logic [25:0] pair_left;
  logic [2:0]  prefix_shift;
  logic [31:0] chunk_bits;
  logic [5:0]  chunk_length;
  logic [6:0]  chunk_padding;

  logic [63:0] combined;
  logic [7:0]  total;
  logic [2:0]  words;
  logic [2:0]  pushes;
  logic        take;
  logic        header_take;
  logic [2:0]  remaining;
  logic [DEPTH*32-1:0] queue_shifted;
  logic [DEPTH*32-1:0] queue_next;

  // Shift e + h by q and delay the residuals
  always_comb begin
    logic signed [13:0] lane0;
    logic signed [13:0] lane1;
    lane0       = pair_rounded[13:0];
    lane1       = pair_rounded[27:14];
    pair_values = {13'(lane1 >>> pair_step), 13'(lane0 >>> pair_step)};
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], pair_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_group_first <= {delay_group_first[DELAY-2:0], pair_group_first};
    delay_group_last  <= {delay_group_last[DELAY-2:0], pair_group_last};
    delay_values[0]   <= pair_values;
    for (int i = 1; i < DELAY; i++) begin
      delay_values[i] <= delay_values[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      code_size          <= group_size;
      code_prefix        <= group_prefix;
      code_prefix_length <= group_prefix_length;
    end
  end

  // Form the chunk: prefix, two residuals of S bits, then padding
  // Shifting each residual up by 13 - S keeps exactly its low S bits.
  assign oldest_values      = delay_values[DELAY-1];
  assign oldest_group_first = delay_group_first[DELAY-1];
  assign oldest_group_last  = delay_group_last[DELAY-1];
  assign shift_up           = 4'd13 - code_size;
  assign lane0_left         = oldest_values[12:0] << shift_up;
  assign lane1_left         = oldest_values[25:13] << shift_up;
  assign pair_left          = {lane0_left, 13'd0} | ({lane1_left, 13'd0} >> code_size);
  assign prefix_shift       = oldest_group_first ? code_prefix_length : 3'd0;
  assign chunk_bits         = (oldest_group_first ? {code_prefix, 26'd0} : 32'd0) | ({pair_left, 6'd0} >> prefix_shift);
  assign chunk_length       = {3'b000, prefix_shift} + {1'b0, code_size, 1'b0};
  assign chunk_padding      = oldest_group_last ? group_padding : 7'd0;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= delay_valid[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    pack_bits    <= chunk_bits;
    pack_length  <= chunk_length;
    pack_padding <= chunk_padding;
  end

  // Append the chunk and its padding
  // Data end within the first 64 bits, so any further finished words are
  // all padding and need no data path.
  assign combined = {accumulator, 32'd0} | ({pack_bits, 32'd0} >> fill);
  assign total    = {3'b000, fill} + {2'b00, pack_length} + {1'b0, pack_padding};
  assign words    = total[7:5];
  assign pushes   = pack_valid ? words : 3'd0;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      accumulator <= 32'd0;
      fill        <= 5'd0;
    end else if (pack_valid) begin
      fill <= total[4:0];
      if (words == 3'd0) begin
        accumulator <= combined[63:32];
      end else if (words == 3'd1) begin
        accumulator <= combined[31:0];
      end else begin
        accumulator <= 32'd0;
      end
    end
  end

  // Queue the finished words, one leaves each cycle
  // The padding at a group's end can finish up to G/2 words in one cycle
  // while the rate buffer takes one word a cycle. A group never finishes
  // more words than it has cycles, so a queue of G/2 words never overflows.
  assign overflow_found = write_enable && write_full;
  assign take           = queue_count != 3'd0 && !header_valid && !overflow_found;
  assign header_take    = header_valid && !overflow_found;
  assign remaining      = queue_count - {2'b00, take};
  assign queue_shifted  = queue_word >> 32;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (3'(i) < remaining) begin
        queue_next[32*i +: 32] = take ? queue_shifted[32*i +: 32] : queue_word[32*i +: 32];
      end else if (3'(i) == remaining && pushes != 3'd0) begin
        queue_next[32*i +: 32] = combined[63:32];
      end else if (3'(i) == remaining + 3'd1 && pushes > 3'd1) begin
        queue_next[32*i +: 32] = combined[31:0];
      end else begin
        queue_next[32*i +: 32] = 32'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_word <= queue_next;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= remaining + pushes;
    end
  end

  // Write one word: a header word first, else the queue's oldest
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else if (overflow_found) begin
      write_enable <= 1'b0;
    end else if (header_valid) begin
      write_enable <= 1'b1;
    end else if (flush) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      write_word <= header_word;
    end else begin
      write_word <= queue_word[31:0];
    end
  end

  // Pass H4's notes beside H5, or hand them back when H5 is not taken
  always_ff @(posedge clk) begin
    write_notes <= header_take ? header_notes : 6'd0;
  end

  assign notes_refused = header_take ? 6'd0 : header_notes;

  assign busy = delay_valid != '0 || pack_valid || queue_count != 3'd0 || write_enable;

endmodule
