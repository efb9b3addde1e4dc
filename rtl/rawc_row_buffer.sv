// Row buffers of one slice

module rawc_row_buffer (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_group_first,
  input  logic        in_group_last,
  input  logic        in_group_zero,
  input  logic        in_top,
  input  logic [1:0]  in_phase,
  input  logic [8:0]  in_pair,
  input  logic [23:0] in_pixels,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_group_first,
  output logic        out_group_last,
  output logic        out_group_zero,
  output logic        out_top,
  output logic [1:0]  out_phase,
  output logic [23:0] out_pixels,
  output logic [31:0] out_above,
  output logic        row_begin,
  input  logic        write_valid,
  input  logic        write_first,
  input  logic [1:0]  write_phase,
  input  logic [23:0] write_recon,
  input  logic [3:0]  write_step,
  input  logic [3:0]  write_size,
  input  logic [2:0]  bist_en,
  input  logic [2:0]  bist_men,
  input  logic [2:0]  bist_wen,
  input  logic [2:0]  bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [95:0] bist_dout,
  output logic        busy
);

  // Stage 2, read issued
  logic        issue_valid;
  logic        issue_first;
  logic        issue_group_first;
  logic        issue_group_last;
  logic        issue_group_zero;
  logic        issue_top;
  logic [1:0]  issue_phase;
  logic [2:0]  issue_select;
  logic [23:0] issue_pixels;

  // Stage 3, macro access
  logic        access_valid;
  logic        access_first;
  logic        access_group_first;
  logic        access_group_last;
  logic        access_group_zero;
  logic        access_top;
  logic [1:0]  access_phase;
  logic [2:0]  access_select;
  logic [23:0] access_pixels;

  // Stage 4, read data captured at the macros
  logic [2:0]       capture_select;
  wire  [2:0][31:0] capture_word;

  // Macro inputs, each straight from a register
  logic [2:0][8:0]  memory_address;
  logic [2:0]       memory_select;
  logic [2:0]       memory_write;
  logic [2:0]       memory_read;
  logic [31:0]      memory_data;
  logic [2:0][31:0] memory_dout;

  logic [8:0]  write_pair;
  logic [8:0]  write_pair_next;
  logic [2:0]  read_buffer;
  logic [2:0]  read_here;
  logic [2:0]  write_here;

  // Pick the buffers of this cycle
  // Row y reads buffer (y + 1) mod 3 and writes buffer y mod 3. The pair being
  // written belongs to row y or y - 1, so a macro never gets both at once.
  always_comb begin
    case (in_phase)
      2'd0:    read_buffer = 3'b010;
      2'd1:    read_buffer = 3'b100;
      default: read_buffer = 3'b001;
    endcase
    read_here = (in_valid && !in_top) ? read_buffer : 3'b000;
    for (int i = 0; i < 3; i++) begin
      write_here[i] = write_valid && write_phase == 2'(i);
    end
  end

  assign write_pair_next = write_first ? 9'd0 : write_pair + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pair <= 9'd0;
    end else if (write_valid) begin
      write_pair <= write_pair_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_select <= 3'b000;
      memory_write  <= 3'b000;
      memory_read   <= 3'b000;
    end else begin
      memory_select <= read_here | write_here;
      memory_write  <= write_here;
      memory_read   <= read_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      memory_address[i] <= read_here[i] ? in_pair : write_pair_next;
    end
    memory_data <= {write_step, write_size, write_recon};
  end

  // Place the three macros
  for (genvar i = 0; i < 3; i++) begin : g_memory
    rawc_sram_1p u_sram (
      .clk       (clk),
      .men       (memory_select[i]),
      .wen       (memory_write[i]),
      .ren       (memory_read[i]),
      .addr      (memory_address[i]),
      .din       (memory_data),
      .dout      (memory_dout[i]),
      .bist_en   (bist_en[i]),
      .bist_men  (bist_men[i]),
      .bist_wen  (bist_wen[i]),
      .bist_ren  (bist_ren[i]),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  assign bist_dout = memory_dout;

  // Carry the pair to meet its read data
  // The pair entering here is never flushed, because in_valid already
  // excludes a stop and the first pair of a new frame arrives with the flush.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      access_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      access_valid <= issue_valid;
      out_valid    <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_first        <= in_first;
    issue_group_first  <= in_group_first;
    issue_group_last   <= in_group_last;
    issue_group_zero   <= in_group_zero;
    issue_top          <= in_top;
    issue_phase        <= in_phase;
    issue_select       <= read_buffer;
    issue_pixels       <= in_pixels;
    access_first       <= issue_first;
    access_group_first <= issue_group_first;
    access_group_last  <= issue_group_last;
    access_group_zero  <= issue_group_zero;
    access_top         <= issue_top;
    access_phase       <= issue_phase;
    access_select      <= issue_select;
    access_pixels      <= issue_pixels;
    out_first          <= access_first;
    out_group_first    <= access_group_first;
    out_group_last     <= access_group_last;
    out_group_zero     <= access_group_zero;
    out_top            <= access_top;
    out_phase          <= access_phase;
    capture_select     <= access_select;
    out_pixels         <= access_pixels;
  end

  // Capture the read data beside each macro, on a gate of its own
  // A macro's word is taken only in the cycle after the access stage has
  // selected it, which is the only cycle in which it can be read out.
  for (genvar i = 0; i < 3; i++) begin : g_capture
    logic        clk_capture;
    logic [31:0] word;

    rawc_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (access_select[i]),
      .test_mode (test_mode),
      .gclk      (clk_capture)
    );

    always_ff @(posedge clk_capture) begin
      word <= memory_dout[i];
    end

    assign capture_word[i] = word;
  end

  always_comb begin
    out_above = 32'd0;
    for (int i = 0; i < 3; i++) begin
      if (capture_select[i]) begin
        out_above = capture_word[i];
      end
    end
  end

  assign row_begin = access_valid && access_first;
  assign busy      = issue_valid || access_valid || out_valid;

endmodule
