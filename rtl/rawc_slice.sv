// One slice of the compressor

module rawc_slice #(
  parameter int GROUP_SIZE = 2,
  parameter int SLICE      = 0
) (
  input  logic        clk_pix,
  input  logic        clk_link,
  input  logic        test_mode,
  input  logic        pix_rst,
  input  logic        pix_link_rst,
  input  logic        link_rst,
  input  logic        link_pix_rst,
  input  logic [23:0] pix_pair,
  input  logic        pix_valid,
  input  logic        pix_line,
  input  logic        pix_frame,
  input  logic        frame_start,
  input  logic        enable,
  input  logic [5:0]  budget,
  input  logic [63:0] qtable,
  input  logic [31:0] hdr_word,
  input  logic        hdr_valid,
  input  logic [5:0]  hdr_notes,
  output logic [5:0]  hdr_returned,
  output logic        overflow,
  output logic        drained,
  input  logic [15:0] bist_cmd,
  input  logic        bist_busy,
  output logic [7:0]  bist_status,
  input  logic        link_hold,
  input  logic        link_hold_q,
  output logic [15:0] link_data,
  output logic        link_valid,
  output logic        row_broken
);

  logic        clk_slice;
  logic        gate_enable;
  logic        pix_rst_any;
  logic        link_rst_any;
  logic        stop;
  logic        flush;
  logic        busy;
  logic        header_valid;
  logic        overflow_found;
  logic        bist_active;

  // Stage 1, pixel input
  logic        pair_valid;
  logic        pair_first;
  logic        pair_group_first;
  logic        pair_group_last;
  logic        pair_group_zero;
  logic        pair_top;
  logic [1:0]  pair_phase;
  logic [8:0]  pair_index;
  logic [23:0] pair_pixels;
  logic        frame_new;
  logic        running;

  // Stage 4, pair with its neighbours above
  logic        above_valid;
  logic        above_first;
  logic        above_group_first;
  logic        above_group_last;
  logic        above_group_zero;
  logic        above_top;
  logic [1:0]  above_phase;
  logic [23:0] above_pixels;
  logic [31:0] above_word;

  // Stage 6, reconstruction and quantized residuals
  logic        recon_valid;
  logic        recon_first;
  logic        recon_group_first;
  logic        recon_group_last;
  logic        recon_group_zero;
  logic [1:0]  recon_phase;
  logic [3:0]  recon_step;
  logic [23:0] recon_pixels;
  logic [27:0] recon_rounded;
  logic [3:0]  above_size;
  logic [3:0]  pair_size;

  // Stage 8, group code
  logic        group_valid;
  logic        group_zero;
  logic [3:0]  group_size;
  logic [5:0]  group_prefix;
  logic [2:0]  group_prefix_length;
  logic [6:0]  group_padding;

  logic [12:0] early_half;
  logic [12:0] early_mask;
  logic [3:0]  step;
  logic [12:0] step_mask;
  logic        row_begin;
  logic        ahead_valid;
  logic        ahead_group_last;
  logic        ahead_group_zero;
  logic [1:0]  ahead_above_step;

  logic        write_enable;
  logic [31:0] write_word;
  logic [5:0]  write_notes;
  logic        write_full;
  logic        buffer_drained;
  logic [5:0]  notes_refused;
  logic [5:0]  notes_unsent;

  logic        row_busy;
  logic        predict_busy;
  logic        entropy_busy;
  logic        rate_busy;
  logic        packer_busy;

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

  // Combine the resets of each domain
  assign pix_rst_any  = pix_rst || pix_link_rst;
  assign link_rst_any = link_rst || link_pix_rst;

  // Stop the frame on a link reset or an overflow
  // A new frame also clears whatever the pipeline still holds, so that a
  // broken row of the previous frame cannot reach the new frame's words.
  assign stop         = pix_link_rst || overflow;
  assign flush        = stop || frame_new;
  assign header_valid = hdr_valid && running;

  always_ff @(posedge clk_pix) begin
    if (pix_rst) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_found;
    end
  end

  // Gate the pipeline's clock
  assign busy        = row_busy || predict_busy || entropy_busy || rate_busy || packer_busy;
  assign gate_enable = pair_valid || header_valid || busy || stop || pix_rst || bist_active;

  rawc_clock_gate u_clock_gate (
    .clk       (clk_pix),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gclk      (clk_slice)
  );

  // Report drained for the BIST start
  assign drained = buffer_drained && !busy && !pair_valid;

  rawc_pixel_in #(
    .GROUP_SIZE (GROUP_SIZE)
  ) u_pixel_in (
    .clk              (clk_pix),
    .rst              (pix_rst),
    .stop             (stop),
    .link_reset       (pix_link_rst),
    .pix_pair         (pix_pair),
    .pix_valid        (pix_valid),
    .pix_line         (pix_line),
    .pix_frame        (pix_frame),
    .frame_start      (frame_start),
    .enable           (enable),
    .pair_valid       (pair_valid),
    .pair_first       (pair_first),
    .pair_group_first (pair_group_first),
    .pair_group_last  (pair_group_last),
    .pair_group_zero  (pair_group_zero),
    .pair_top         (pair_top),
    .pair_phase       (pair_phase),
    .pair_index       (pair_index),
    .pair_pixels      (pair_pixels),
    .frame_new        (frame_new),
    .running          (running),
    .row_broken       (row_broken)
  );

  rawc_row_buffer u_row_buffer (
    .clk             (clk_slice),
    .test_mode       (test_mode),
    .rst             (pix_rst),
    .flush           (flush),
    .in_valid        (pair_valid),
    .in_first        (pair_first),
    .in_group_first  (pair_group_first),
    .in_group_last   (pair_group_last),
    .in_group_zero   (pair_group_zero),
    .in_top          (pair_top),
    .in_phase        (pair_phase),
    .in_pair         (pair_index),
    .in_pixels       (pair_pixels),
    .out_valid       (above_valid),
    .out_first       (above_first),
    .out_group_first (above_group_first),
    .out_group_last  (above_group_last),
    .out_group_zero  (above_group_zero),
    .out_top         (above_top),
    .out_phase       (above_phase),
    .out_pixels      (above_pixels),
    .out_above       (above_word),
    .row_begin       (row_begin),
    .write_valid     (recon_valid),
    .write_first     (recon_first),
    .write_phase     (recon_phase),
    .write_recon     (recon_pixels),
    .write_step      (recon_step),
    .write_size      (pair_size),
    .bist_en         (row_bist_en),
    .bist_men        (row_bist_men),
    .bist_wen        (row_bist_wen),
    .bist_ren        (row_bist_ren),
    .bist_addr       (row_bist_addr),
    .bist_din        (row_bist_din),
    .bist_dout       (row_dout),
    .busy            (row_busy)
  );

  rawc_predict u_predict (
    .clk             (clk_slice),
    .rst             (pix_rst),
    .flush           (flush),
    .in_valid        (above_valid),
    .in_first        (above_first),
    .in_group_first  (above_group_first),
    .in_group_last   (above_group_last),
    .in_group_zero   (above_group_zero),
    .in_top          (above_top),
    .in_phase        (above_phase),
    .in_pixels       (above_pixels),
    .in_above        (above_word),
    .early_half      (early_half),
    .early_mask      (early_mask),
    .step            (step),
    .step_mask       (step_mask),
    .ahead_valid     (ahead_valid),
    .ahead_group_last (ahead_group_last),
    .ahead_group_zero (ahead_group_zero),
    .ahead_above_step (ahead_above_step),
    .out_valid       (recon_valid),
    .out_first       (recon_first),
    .out_group_first (recon_group_first),
    .out_group_last  (recon_group_last),
    .out_group_zero  (recon_group_zero),
    .out_phase       (recon_phase),
    .out_step        (recon_step),
    .out_recon       (recon_pixels),
    .out_rounded     (recon_rounded),
    .above_size      (above_size),
    .busy            (predict_busy)
  );

  rawc_entropy u_entropy (
    .clk                 (clk_slice),
    .rst                 (pix_rst),
    .flush               (flush),
    .in_valid            (recon_valid),
    .in_group_first      (recon_group_first),
    .in_group_last       (recon_group_last),
    .in_group_zero       (recon_group_zero),
    .in_rounded          (recon_rounded),
    .in_step             (recon_step),
    .above_size          (above_size),
    .pair_size           (pair_size),
    .group_valid         (group_valid),
    .group_zero          (group_zero),
    .group_size          (group_size),
    .group_prefix        (group_prefix),
    .group_prefix_length (group_prefix_length),
    .busy                (entropy_busy)
  );

  rawc_rate_control #(
    .GROUP_SIZE (GROUP_SIZE)
  ) u_rate_control (
    .clk               (clk_slice),
    .rst               (pix_rst),
    .flush             (flush),
    .budget            (budget),
    .qtable            (qtable),
    .row_begin         (row_begin),
    .pair_valid        (ahead_valid),
    .pair_group_last   (ahead_group_last),
    .pair_group_zero   (ahead_group_zero),
    .pair_above_step   (ahead_above_step),
    .group_valid       (group_valid),
    .group_zero        (group_zero),
    .group_size        (group_size),
    .group_prefix_length (group_prefix_length),
    .group_padding     (group_padding),
    .early_half        (early_half),
    .early_mask        (early_mask),
    .step              (step),
    .step_mask         (step_mask),
    .busy              (rate_busy)
  );

  rawc_packer #(
    .GROUP_SIZE (GROUP_SIZE)
  ) u_packer (
    .clk                 (clk_slice),
    .rst                 (pix_rst),
    .flush               (flush),
    .pair_valid          (recon_valid),
    .pair_group_first    (recon_group_first),
    .pair_group_last     (recon_group_last),
    .pair_rounded        (recon_rounded),
    .pair_step           (recon_step),
    .group_valid         (group_valid),
    .group_size          (group_size),
    .group_prefix        (group_prefix),
    .group_prefix_length (group_prefix_length),
    .group_padding       (group_padding),
    .header_valid        (header_valid),
    .header_word         (hdr_word),
    .header_notes        (hdr_notes),
    .notes_refused       (notes_refused),
    .write_enable        (write_enable),
    .write_word          (write_word),
    .write_notes         (write_notes),
    .write_full          (write_full),
    .overflow_found      (overflow_found),
    .busy                (packer_busy)
  );

  rawc_rate_buffer u_rate_buffer (
    .clk_pix      (clk_pix),
    .clk_link     (clk_link),
    .test_mode    (test_mode),
    .pix_rst_any  (pix_rst_any),
    .link_rst_any (link_rst_any),
    .wr_en        (write_enable),
    .wr_data      (write_word),
    .wr_notes     (write_notes),
    .wr_full      (write_full),
    .notes_unsent (notes_unsent),
    .drained      (buffer_drained),
    .link_hold    (link_hold),
    .link_hold_q  (link_hold_q),
    .link_data    (link_data),
    .link_valid   (link_valid),
    .a_bist_en    (a_bist_en),
    .a_bist_men   (a_bist_men),
    .a_bist_wen   (a_bist_wen),
    .a_bist_ren   (a_bist_ren),
    .a_bist_addr  (a_bist_addr),
    .a_bist_din   (a_bist_din),
    .a_dout       (a_dout),
    .b_bist_en    (b_bist_en),
    .b_bist_men   (b_bist_men),
    .b_bist_wen   (b_bist_wen),
    .b_bist_ren   (b_bist_ren),
    .b_bist_addr  (b_bist_addr),
    .b_bist_din   (b_bist_din),
    .b_dout       (b_dout)
  );

  // Hand back the notes of a header that did not leave whole
  // They are registered here because they cross the die to the status unit.
  always_ff @(posedge clk_pix) begin
    hdr_returned <= notes_refused | notes_unsent;
  end

  rawc_mbist_collar u_mbist_collar (
    .clk_pix       (clk_pix),
    .clk_link      (clk_link),
    .test_mode     (test_mode),
    .pix_rst_any   (pix_rst_any),
    .link_rst_any  (link_rst_any),
    .bist_cmd      (bist_cmd),
    .bist_busy     (bist_busy),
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

  // Check the parameters
  assert property (@(posedge clk_pix) (GROUP_SIZE == 2 || GROUP_SIZE == 4 || GROUP_SIZE == 8) && SLICE >= 0 && SLICE <= 3);

endmodule
