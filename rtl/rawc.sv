// Raw Bayer compressor top

module rawc #(
  parameter int GROUP_SIZE = 2
) (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic [95:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_line,
  input  logic        pix_frame,
  input  logic        clk_link,
  input  logic        rst_link_n,
  output logic [63:0] link_data,
  output logic [3:0]  link_valid,
  input  logic        link_hold,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic         pix_rst;
  logic         pix_link_rst;
  logic         link_rst;
  logic         link_pix_rst;
  logic         link_hold_q;
  logic         frame_start;
  logic [3:0]   enable;
  logic [5:0]   budget;
  logic [63:0]  qtable;
  logic         bist_start;
  logic         bist_busy;
  logic         packet_refused;
  logic         frame_refused;
  logic [11:0]  last_rows;
  logic [127:0] hdr_word;
  logic [3:0]   hdr_valid;
  logic [23:0]  hdr_notes;
  logic [23:0]  hdr_returned;
  logic [3:0]   overflow;
  logic [3:0]   drained;
  logic [15:0]  bist_cmd;
  logic [31:0]  bist_status;
  logic [19:0]  bist_fail;
  logic         bist_completed;
  logic         scan_unused;
  logic [3:0]   row_broken;
  logic         blanking_short;

  // Synchronize both resets into both clocks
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

  // Register link_hold at the north edge
  always_ff @(posedge clk_link) begin
    if (link_rst || link_pix_rst) begin
      link_hold_q <= 1'b1;
    end else begin
      link_hold_q <= link_hold;
    end
  end

  // Shared units
  rawc_config u_config (
    .clk            (clk_pix),
    .test_mode      (test_mode),
    .pix_rst        (pix_rst),
    .pix_link_rst   (pix_link_rst),
    .pix_key        (pix_data[95:88]),
    .pix_address    (pix_data[87:80]),
    .pix_value      (pix_data[31:0]),
    .pix_valid      (pix_valid),
    .pix_line       (pix_line),
    .pix_frame      (pix_frame),
    .bist_busy      (bist_busy),
    .frame_start    (frame_start),
    .enable         (enable),
    .budget         (budget),
    .qtable         (qtable),
    .bist_start     (bist_start),
    .packet_refused (packet_refused),
    .frame_refused  (frame_refused),
    .last_rows      (last_rows),
    .blanking_short (blanking_short)
  );

  rawc_status #(
    .GROUP_SIZE (GROUP_SIZE)
  ) u_status (
    .clk            (clk_pix),
    .test_mode      (test_mode),
    .pix_rst        (pix_rst),
    .pix_link_rst   (pix_link_rst),
    .frame_start    (frame_start),
    .enable         (enable),
    .budget         (budget),
    .qtable         (qtable),
    .overflow       (overflow),
    .packet_refused (packet_refused),
    .frame_refused  (frame_refused),
    .bist_fail      (bist_fail),
    .bist_completed (bist_completed),
    .last_rows      (last_rows),
    .row_broken     (row_broken),
    .blanking_short (blanking_short),
    .hdr_returned   (hdr_returned),
    .hdr_word       (hdr_word),
    .hdr_valid      (hdr_valid),
    .hdr_notes      (hdr_notes)
  );

  rawc_mbist u_mbist (
    .clk           (clk_pix),
    .test_mode     (test_mode),
    .pix_rst       (pix_rst),
    .pix_link_rst  (pix_link_rst),
    .start         (bist_start),
    .drained       (drained),
    .collar_status (bist_status),
    .command       (bist_cmd),
    .busy          (bist_busy),
    .fail          (bist_fail),
    .completed     (bist_completed)
  );

  // Slices, west to east
  for (genvar s = 0; s < 4; s++) begin : g_slice
    rawc_slice #(
      .GROUP_SIZE (GROUP_SIZE),
      .SLICE      (s)
    ) u_slice (
      .clk_pix      (clk_pix),
      .clk_link     (clk_link),
      .test_mode    (test_mode),
      .pix_rst      (pix_rst),
      .pix_link_rst (pix_link_rst),
      .link_rst     (link_rst),
      .link_pix_rst (link_pix_rst),
      .pix_pair     (pix_data[24*s+23:24*s]),
      .pix_valid    (pix_valid),
      .pix_line     (pix_line),
      .pix_frame    (pix_frame),
      .frame_start  (frame_start),
      .enable       (enable[s]),
      .budget       (budget),
      .qtable       (qtable),
      .hdr_word     (hdr_word[32*s+31:32*s]),
      .hdr_valid    (hdr_valid[s]),
      .hdr_notes    (hdr_notes[6*s+5:6*s]),
      .hdr_returned (hdr_returned[6*s+5:6*s]),
      .overflow     (overflow[s]),
      .drained      (drained[s]),
      .bist_cmd     (bist_cmd),
      .bist_busy    (bist_busy),
      .bist_status  (bist_status[8*s+7:8*s]),
      .link_hold    (link_hold),
      .link_hold_q  (link_hold_q),
      .link_data    (link_data[16*s+15:16*s]),
      .link_valid   (link_valid[s]),
      .row_broken   (row_broken[s])
    );
  end

  // Scan chains are stitched in the layout
  assign scan_out    = 8'd0;
  assign scan_unused = scan_en ^ (^scan_in);

endmodule
