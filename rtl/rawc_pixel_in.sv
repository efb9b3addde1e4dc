// Pixel input and row counting

module rawc_pixel_in #(
  parameter int GROUP_SIZE = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        stop,
  input  logic        link_reset,
  input  logic [23:0] pix_pair,
  input  logic        pix_valid,
  input  logic        pix_line,
  input  logic        pix_frame,
  input  logic        frame_start,
  input  logic        enable,
  output logic        pair_valid,
  output logic        pair_first,
  output logic        pair_group_first,
  output logic        pair_group_last,
  output logic        pair_group_zero,
  output logic        pair_top,
  output logic [1:0]  pair_phase,
  output logic [8:0]  pair_index,
  output logic [23:0] pair_pixels,
  output logic        frame_new,
  output logic        running,
  output logic        row_broken
);

  localparam logic [8:0] PAIRS_PER_GROUP = 9'(GROUP_SIZE / 2);
  localparam logic [8:0] PAIR_LAST       = 9'd511;

  // Stage 0, next to the south pins
  logic [23:0] port_pixels;
  logic        port_valid;
  logic        port_line;
  logic        port_frame;

  // Stage 1, the pair with its row and place
  logic        in_frame;
  logic        row_active;
  logic [1:0]  row_count;
  logic        taking;
  logic        row_begin;
  logic        row_open;
  logic        frame_take;

  always_ff @(posedge clk) begin
    port_pixels <= pix_pair;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_line  <= 1'b0;
      port_frame <= 1'b0;
    end else begin
      port_valid <= pix_valid;
      port_line  <= pix_line;
      port_frame <= pix_frame;
    end
  end

  // Follow the accepted frame on the bus
  // A frame start that meets the link reset is dropped.
  assign frame_take = frame_start && !link_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
    end else if (frame_take) begin
      in_frame <= 1'b1;
    end else if (stop || !port_frame) begin
      in_frame <= 1'b0;
    end
  end

  // Start a row on its line mark
  // A row runs for 512 cycles whatever pix_valid does, and a line mark that
  // arrives while a row is still running is ignored. A frame start always
  // starts row 0.
  assign row_open  = !row_active || pair_index == PAIR_LAST;
  assign row_begin = frame_take || (in_frame && port_valid && port_line && port_frame && row_open);

  always_ff @(posedge clk) begin
    pair_pixels <= port_pixels;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
      pair_index <= 9'd0;
      row_count  <= 2'd0;
      pair_phase <= 2'd0;
      frame_new  <= 1'b0;
    end else if (row_begin) begin
      row_active <= 1'b1;
      pair_index <= 9'd0;
      frame_new  <= frame_take;
      if (frame_take) begin
        row_count  <= 2'd0;
        pair_phase <= 2'd0;
      end else begin
        if (row_count != 2'd2) begin
          row_count <= row_count + 2'd1;
        end
        if (pair_phase == 2'd2) begin
          pair_phase <= 2'd0;
        end else begin
          pair_phase <= pair_phase + 2'd1;
        end
      end
    end else begin
      frame_new <= 1'b0;
      if (row_active && pair_index != PAIR_LAST) begin
        pair_index <= pair_index + 9'd1;
      end else begin
        row_active <= 1'b0;
      end
    end
  end

  // Find a cycle that breaks the row rules (release 1.3.1)
  // Stage 0 holds the bus cycle after the pair in stage 1, so while a row
  // runs and its pair is not the 512th, stage 0 holds the row's second to
  // 512th cycle. Each needs pix_valid and pix_frame high and pix_line low;
  // a line mark there is the one that the row ignores.
  assign row_broken = !row_open && (!port_valid || !port_frame || port_line);

  // Take the frame only when enabled
  // The enable in force is valid from the cycle after frame_start, the cycle
  // in which pair 0 sits in stage 1, so it is sampled there. This keeps the
  // clock gate of a disabled slice closed.
  always_ff @(posedge clk) begin
    if (rst) begin
      taking <= 1'b0;
    end else if (frame_new) begin
      taking <= enable && !link_reset;
    end else if (stop) begin
      taking <= 1'b0;
    end
  end

  // Mark the pair and its group
  assign running          = frame_new ? (enable && !link_reset) : (taking && !stop);
  assign pair_valid       = row_active && running;
  assign pair_first       = pair_index == 9'd0;
  assign pair_group_first = (pair_index & (PAIRS_PER_GROUP - 9'd1)) == 9'd0;
  assign pair_group_last  = (pair_index & (PAIRS_PER_GROUP - 9'd1)) == PAIRS_PER_GROUP - 9'd1;
  assign pair_group_zero  = pair_index < PAIRS_PER_GROUP;
  assign pair_top         = row_count != 2'd2;

endmodule
