// Configuration registers and frame acceptance

module rawc_config (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        pix_rst,
  input  logic        pix_link_rst,
  input  logic [7:0]  pix_key,        // pix_data[95:88]
  input  logic [7:0]  pix_address,    // pix_data[87:80]
  input  logic [31:0] pix_value,      // pix_data[31:0]
  input  logic        pix_valid,
  input  logic        pix_line,
  input  logic        pix_frame,
  input  logic        bist_busy,
  output logic        frame_start,
  output logic [3:0]  enable,
  output logic [5:0]  budget,
  output logic [63:0] qtable,
  output logic        bist_start,
  output logic        packet_refused,
  output logic        frame_refused,
  output logic [11:0] last_rows,
  output logic        blanking_short
);

  localparam logic [7:0]  PACKET_KEY     = 8'hA5;
  localparam logic [7:0]  ADDRESS_BUDGET = 8'h00;
  localparam logic [7:0]  ADDRESS_QTABLE0 = 8'h01;
  localparam logic [7:0]  ADDRESS_QTABLE1 = 8'h02;
  localparam logic [7:0]  ADDRESS_ENABLE = 8'h03;
  localparam logic [7:0]  ADDRESS_BIST   = 8'h04;
  localparam logic [5:0]  RESET_BUDGET   = 6'd24;
  localparam logic [63:0] RESET_QTABLE   = 64'hDB987654_43322110;
  localparam logic [3:0]  RESET_ENABLE   = 4'hF;
  localparam logic [11:0] ROWS_FULL      = 12'hFFF;
  localparam logic [6:0]  BLANKING_LONG  = 7'd64;

  logic        bus_ignored;
  logic [1:0]  quiet_count;
  logic        valid_q;
  logic        frame_q;
  logic        ignored_q;
  logic [7:0]  key_q;
  logic [7:0]  address_q;
  logic [31:0] value_q;
  logic        packet;
  logic        address_known;
  logic        budget_legal;
  logic        packet_refuse;
  logic        packet_accept;
  logic        bist_packet;
  logic        bist_held;
  logic        frame_begins;
  logic [5:0]  shadow_budget;
  logic [63:0] shadow_qtable;
  logic [3:0]  shadow_enable;
  logic        line_q;
  logic        frame_open;
  logic [11:0] row_count;
  logic        clk_settings;
  logic        settings_enable;
  logic [6:0]  blanking_count;

  // Ignore the bus during either reset and two cycles after it
  always_ff @(posedge clk) begin
    if (pix_rst || pix_link_rst) begin
      quiet_count <= 2'd2;
    end else if (quiet_count != 2'd0) begin
      quiet_count <= quiet_count - 2'd1;
    end
  end

  assign bus_ignored = pix_rst || pix_link_rst || (quiet_count != 2'd0);

  // Register the marks and packet fields at the pins
  always_ff @(posedge clk) begin
    if (pix_rst) begin
      valid_q   <= 1'b0;
      frame_q   <= 1'b1;
      ignored_q <= 1'b1;
    end else begin
      valid_q   <= pix_valid;
      frame_q   <= pix_frame;
      ignored_q <= bus_ignored;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_rst) begin
      line_q <= 1'b0;
    end else begin
      line_q <= pix_line;
    end
  end

  always_ff @(posedge clk) begin
    key_q     <= pix_key;
    address_q <= pix_address;
    value_q   <= pix_value;
  end

  // Decode and check the packet
  assign packet        = valid_q && !frame_q && !ignored_q && (key_q == PACKET_KEY);
  assign address_known = address_q <= ADDRESS_BIST;
  assign budget_legal  = (value_q >= 32'd16) && (value_q <= 32'd32);
  assign packet_refuse = packet && (!address_known || ((address_q == ADDRESS_BUDGET) && !budget_legal) || bist_busy || bist_start);
  assign packet_accept = packet && !packet_refuse;
  assign bist_packet   = packet_accept && (address_q == ADDRESS_BIST) && value_q[0];

  // Gate the settings between packets and frame starts
  assign settings_enable = pix_rst || packet_accept || frame_start;

  rawc_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_enable),
    .test_mode (test_mode),
    .gclk      (clk_settings)
  );

  // Write the shadow registers
  always_ff @(posedge clk_settings) begin
    if (pix_rst) begin
      shadow_budget <= RESET_BUDGET;
      shadow_qtable <= RESET_QTABLE;
      shadow_enable <= RESET_ENABLE;
    end else begin
      if (packet_accept && (address_q == ADDRESS_BUDGET)) begin
        shadow_budget <= value_q[5:0];
      end
      if (packet_accept && (address_q == ADDRESS_QTABLE0)) begin
        shadow_qtable[31:0] <= value_q;
      end
      if (packet_accept && (address_q == ADDRESS_QTABLE1)) begin
        shadow_qtable[63:32] <= value_q;
      end
      if (packet_accept && (address_q == ADDRESS_ENABLE)) begin
        shadow_enable <= value_q[3:0];
      end
    end
  end

  // Detect a frame start at the pins
  // A BIST packet one or two cycles ahead is not yet visible in bist_busy, so
  // the packet and its registered pulse also hold frames off.
  assign frame_begins = pix_valid && pix_line && pix_frame && !frame_q && !bus_ignored;
  assign bist_held    = bist_busy || bist_start || bist_packet;

  always_ff @(posedge clk) begin
    if (pix_rst) begin
      frame_start    <= 1'b0;
      frame_refused  <= 1'b0;
      bist_start     <= 1'b0;
      packet_refused <= 1'b0;
    end else begin
      frame_start    <= frame_begins && !bist_held;
      frame_refused  <= frame_begins && bist_held;
      bist_start     <= bist_packet;
      packet_refused <= packet_refuse;
    end
  end

  // Count the cycles of vertical blanking, up to 64
  // The count follows the pin rather than frame_q, whose reset value would
  // clear it in the first cycle after a pixel reset. pix_frame has priority
  // over the reset, because a frame that runs on past the end of a reset must
  // clear the count whatever the phase of the reset synchronizer. Bit 6 is set
  // only at 64.
  always_ff @(posedge clk) begin
    if (pix_frame) begin
      blanking_count <= 7'd0;
    end else if (pix_rst) begin
      blanking_count <= BLANKING_LONG;
    end else if (!blanking_count[6]) begin
      blanking_count <= blanking_count + 7'd1;
    end
  end

  // Flag an accepted start after a short blanking, with frame_start
  always_ff @(posedge clk) begin
    if (pix_rst) begin
      blanking_short <= 1'b0;
    end else begin
      blanking_short <= frame_begins && !bist_held && !blanking_count[6];
    end
  end

  // Copy the shadow registers in force
  always_ff @(posedge clk_settings) begin
    if (pix_rst) begin
      budget <= RESET_BUDGET;
      qtable <= RESET_QTABLE;
      enable <= RESET_ENABLE;
    end else if (frame_start) begin
      budget <= shadow_budget;
      qtable <= shadow_qtable;
      enable <= shadow_enable;
    end
  end

  // Count the line marks of the accepted frame
  // The count follows the bus to the end of the frame whatever the slices
  // do, so a link reset, an overflow or disabled slices leave it whole.
  always_ff @(posedge clk) begin
    if (pix_rst) begin
      frame_open <= 1'b0;
      row_count  <= 12'd0;
      last_rows  <= 12'd0;
    end else if (frame_start) begin
      frame_open <= 1'b1;
      row_count  <= 12'd1;
    end else if (frame_open && !frame_q) begin
      frame_open <= 1'b0;
      last_rows  <= row_count;
    end else if (frame_open && valid_q && line_q && (row_count != ROWS_FULL)) begin
      row_count <= row_count + 12'd1;
    end
  end

endmodule
