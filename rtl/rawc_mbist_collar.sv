// Memory BIST collar of one slice

module rawc_mbist_collar (
  input  logic        clk_pix,
  input  logic        clk_link,
  input  logic        test_mode,
  input  logic        pix_rst_any,
  input  logic        link_rst_any,
  input  logic [15:0] bist_cmd,
  input  logic        bist_busy,
  output logic [7:0]  bist_status,
  output logic        bist_active,
  output logic [2:0]  row_bist_en,
  output logic [2:0]  row_bist_men,
  output logic [2:0]  row_bist_wen,
  output logic [2:0]  row_bist_ren,
  output logic [8:0]  row_bist_addr,
  output logic [31:0] row_bist_din,
  input  logic [95:0] row_dout,
  output logic        a_bist_en,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic [8:0]  a_bist_addr,
  output logic [31:0] a_bist_din,
  input  logic [31:0] a_dout,
  output logic        b_bist_en,
  output logic        b_bist_men,
  output logic        b_bist_wen,
  output logic        b_bist_ren,
  output logic [8:0]  b_bist_addr,
  output logic [31:0] b_bist_din,
  input  logic [31:0] b_dout
);

  // Command fields
  localparam int CMD_READ    = 9;
  localparam int CMD_WRITE   = 10;
  localparam int CMD_INVERT  = 11;
  localparam int CMD_CHECKER = 12;
  localparam int CMD_ENABLE  = 13;
  localparam int CMD_LINK    = 14;
  localparam int CMD_CLEAR   = 15;

  localparam logic [8:0] ADDRESS_LAST = 9'd511;

  logic        clk_collar;
  logic        clk_engine;
  logic        collar_enable;
  logic        engine_enable;

  logic        pattern_flip;
  logic        pattern_even;
  logic        pattern_odd;
  logic        row_enable_q;
  logic        row_select_q;
  logic        row_write_q;
  logic        row_read_q;
  logic [8:0]  row_address_q;
  logic        row_even_q;
  logic        row_odd_q;
  logic        a_enable_q;
  logic        a_select_q;
  logic        a_write_q;
  logic        a_read_q;
  logic [8:0]  a_address_q;
  logic        a_even_q;
  logic        a_odd_q;
  logic        read_d1;
  logic        read_d2;
  logic [1:0]  expected_d1;
  logic [1:0]  expected_d2;
  logic [31:0] expected_word;
  logic [95:0] row_capture;
  logic [31:0] a_capture;
  logic [2:0]  row_fail;
  logic        a_fail;
  logic        link_start_q;
  logic        link_done_sync;
  logic        link_fail_sync;
  logic        link_done_seen;
  logic        link_fail_seen;

  // Expand the data word, checkerboard 0x5555_5555 by address parity
  assign pattern_flip = bist_cmd[CMD_INVERT] ^ (bist_cmd[CMD_CHECKER] & (bist_cmd[1] ^ bist_cmd[0]));
  assign pattern_even = bist_cmd[CMD_CHECKER] ? !pattern_flip : pattern_flip;
  assign pattern_odd  = pattern_flip;

  // Gate the pixel-side collar outside BIST
  // The controller is busy from the accepted BIST packet until every engine
  // has dropped done, and bist_active covers the cycle after that, so the
  // collar's registers hold still whenever the gate is closed.
  assign collar_enable = pix_rst_any || bist_busy || bist_active;

  rawc_clock_gate u_collar_gate (
    .clk       (clk_pix),
    .enable    (collar_enable),
    .test_mode (test_mode),
    .gclk      (clk_collar)
  );

  // Drive the macro pins from registers, one set per macro group
  always_ff @(posedge clk_collar) begin
    if (pix_rst_any) begin
      row_enable_q <= 1'b0;
      row_select_q <= 1'b0;
      row_write_q  <= 1'b0;
      row_read_q   <= 1'b0;
      a_enable_q   <= 1'b0;
      a_select_q   <= 1'b0;
      a_write_q    <= 1'b0;
      a_read_q     <= 1'b0;
    end else begin
      row_enable_q <= bist_cmd[CMD_ENABLE];
      row_select_q <= bist_cmd[CMD_ENABLE] && (bist_cmd[CMD_READ] || bist_cmd[CMD_WRITE]);
      row_write_q  <= bist_cmd[CMD_ENABLE] && bist_cmd[CMD_WRITE];
      row_read_q   <= bist_cmd[CMD_ENABLE] && bist_cmd[CMD_READ];
      a_enable_q   <= bist_cmd[CMD_ENABLE];
      a_select_q   <= bist_cmd[CMD_ENABLE] && (bist_cmd[CMD_READ] || bist_cmd[CMD_WRITE]);
      a_write_q    <= bist_cmd[CMD_ENABLE] && bist_cmd[CMD_WRITE];
      a_read_q     <= bist_cmd[CMD_ENABLE] && bist_cmd[CMD_READ];
    end
  end

  always_ff @(posedge clk_collar) begin
    row_address_q <= bist_cmd[8:0];
    row_even_q    <= pattern_even;
    row_odd_q     <= pattern_odd;
    a_address_q   <= bist_cmd[8:0];
    a_even_q      <= pattern_even;
    a_odd_q       <= pattern_odd;
  end

  assign row_bist_en   = {3{row_enable_q}};
  assign row_bist_men  = {3{row_select_q}};
  assign row_bist_wen  = {3{row_write_q}};
  assign row_bist_ren  = {3{row_read_q}};
  assign row_bist_addr = row_address_q;
  assign row_bist_din  = {16{row_odd_q, row_even_q}};
  assign a_bist_en     = a_enable_q;
  assign a_bist_men    = a_select_q;
  assign a_bist_wen    = a_write_q;
  assign a_bist_ren    = a_read_q;
  assign a_bist_addr   = a_address_q;
  assign a_bist_din    = {16{a_odd_q, a_even_q}};

  // Capture the read data beside the macros, compare a cycle later
  // The macro read data arrive late in the cycle, so nothing but the capture
  // register sits between the macro pins and a flop.
  always_ff @(posedge clk_collar) begin
    if (pix_rst_any) begin
      read_d1 <= 1'b0;
      read_d2 <= 1'b0;
    end else begin
      read_d1 <= row_read_q;
      read_d2 <= read_d1;
    end
  end

  always_ff @(posedge clk_collar) begin
    expected_d1 <= {row_odd_q, row_even_q};
    expected_d2 <= expected_d1;
  end

  always_ff @(posedge clk_collar) begin
    if (read_d1) begin
      row_capture <= row_dout;
      a_capture   <= a_dout;
    end
  end

  assign expected_word = {16{expected_d2}};

  always_ff @(posedge clk_collar) begin
    if (pix_rst_any || bist_cmd[CMD_CLEAR]) begin
      row_fail <= 3'b000;
      a_fail   <= 1'b0;
    end else if (read_d2) begin
      for (int i = 0; i < 3; i++) begin
        row_fail[i] <= row_fail[i] || (row_capture[32*i +: 32] != expected_word);
      end
      a_fail <= a_fail || (a_capture != expected_word);
    end
  end

  // Start the port B engine and take its result back
  // The engine holds its fail flag for three link cycles before done rises,
  // so the synchronized fail has settled whenever the synchronized done is
  // seen rising.
  always_ff @(posedge clk_collar) begin
    if (pix_rst_any) begin
      link_start_q <= 1'b0;
    end else begin
      link_start_q <= bist_cmd[CMD_LINK];
    end
  end

  always_ff @(posedge clk_collar) begin
    if (pix_rst_any) begin
      link_done_seen <= 1'b0;
      link_fail_seen <= 1'b0;
    end else begin
      link_done_seen <= link_done_sync;
      if (bist_cmd[CMD_CLEAR]) begin
        link_fail_seen <= 1'b0;
      end else if (link_done_sync && !link_done_seen) begin
        link_fail_seen <= link_fail_sync;
      end
    end
  end

  always_ff @(posedge clk_collar) begin
    if (pix_rst_any) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_cmd[CMD_ENABLE] || bist_cmd[CMD_LINK] || row_enable_q || a_enable_q || link_start_q || link_done_seen;
    end
  end

  assign bist_status = {2'b00, link_done_seen, link_fail_seen, a_fail, row_fail};

  typedef enum logic [2:0] {
    LINK_IDLE,
    LINK_ENTER,
    LINK_MARCH,
    LINK_LEAVE,
    LINK_DONE
  } link_state_t;

  link_state_t link_state;
  logic        link_start;
  logic [2:0]  link_guard;
  logic [2:0]  element;
  logic        phase;
  logic [8:0]  address;
  logic        element_paired;
  logic        element_down;
  logic        op_read;
  logic        op_invert;
  logic        address_last;
  logic        element_last;
  logic        marching;
  logic        b_enable_q;
  logic        b_select_q;
  logic        b_write_q;
  logic        b_read_q;
  logic [8:0]  b_address_q;
  logic        b_data_q;
  logic        b_read_d1;
  logic        b_read_d2;
  logic        b_expected_d1;
  logic        b_expected_d2;
  logic [31:0] b_capture;
  logic        link_fail;
  logic        link_done;

  rawc_sync u_start_sync (
    .clk (clk_link),
    .rst (link_rst_any),
    .d   (link_start_q),
    .q   (link_start)
  );

  // Gate the port B engine while it idles
  // The start synchronizer stays on clk_link, so a start opens the gate in
  // the cycle in which the engine leaves LINK_IDLE.
  assign engine_enable = link_rst_any || link_start || (link_state != LINK_IDLE);

  rawc_clock_gate u_engine_gate (
    .clk       (clk_link),
    .enable    (engine_enable),
    .test_mode (test_mode),
    .gclk      (clk_engine)
  );

  // Decode the March C- element, as in the controller
  // 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up
  assign element_paired = (element != 3'd0) && (element != 3'd5);
  assign element_down   = (element == 3'd3) || (element == 3'd4);
  assign op_read        = (element == 3'd5) || (element_paired && !phase);
  assign op_invert      = op_read ? ((element == 3'd2) || (element == 3'd4)) : ((element == 3'd1) || (element == 3'd3));
  assign address_last   = element_down ? (address == 9'd0) : (address == ADDRESS_LAST);
  assign element_last   = address_last && (!element_paired || phase);
  assign marching       = link_state == LINK_MARCH;

  // Sequence the solid-background March on port B
  always_ff @(posedge clk_engine) begin
    if (link_rst_any) begin
      link_state <= LINK_IDLE;
      link_guard <= 3'd0;
      element    <= 3'd0;
      phase      <= 1'b0;
      address    <= 9'd0;
      link_done  <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          link_done <= 1'b0;
          if (link_start) begin
            link_state <= LINK_ENTER;
            link_guard <= 3'd1;
            element    <= 3'd0;
            phase      <= 1'b0;
            address    <= 9'd0;
          end
        end
        LINK_ENTER: begin
          if (!link_start) begin
            link_state <= LINK_LEAVE;
            link_guard <= 3'd5;
          end else if (link_guard == 3'd0) begin
            link_state <= LINK_MARCH;
          end else begin
            link_guard <= link_guard - 3'd1;
          end
        end
        LINK_MARCH: begin
          if (!link_start || (element_last && (element == 3'd5))) begin
            link_state <= LINK_LEAVE;
            link_guard <= 3'd5;
          end else if (element_paired && !phase) begin
            phase <= 1'b1;
          end else if (!element_last) begin
            phase   <= 1'b0;
            address <= element_down ? address - 9'd1 : address + 9'd1;
          end else begin
            phase   <= 1'b0;
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? ADDRESS_LAST : 9'd0;
          end
        end
        LINK_LEAVE: begin
          if (link_guard != 3'd0) begin
            link_guard <= link_guard - 3'd1;
          end else if (link_start) begin
            link_state <= LINK_DONE;
            link_done  <= 1'b1;
          end else begin
            link_state <= LINK_IDLE;
          end
        end
        LINK_DONE: begin
          if (!link_start) begin
            link_state <= LINK_IDLE;
            link_done  <= 1'b0;
          end
        end
        default: begin
          link_state <= LINK_IDLE;
        end
      endcase
    end
  end

  // Drive port B from registers
  always_ff @(posedge clk_engine) begin
    if (link_rst_any) begin
      b_enable_q <= 1'b0;
      b_select_q <= 1'b0;
      b_write_q  <= 1'b0;
      b_read_q   <= 1'b0;
    end else begin
      b_enable_q <= (link_state == LINK_ENTER) || marching || ((link_state == LINK_LEAVE) && (link_guard >= 3'd3));
      b_select_q <= marching && link_start;
      b_write_q  <= marching && link_start && !op_read;
      b_read_q   <= marching && link_start && op_read;
    end
  end

  always_ff @(posedge clk_engine) begin
    b_address_q <= address;
    b_data_q    <= op_invert;
  end

  assign b_bist_en   = b_enable_q;
  assign b_bist_men  = b_select_q;
  assign b_bist_wen  = b_write_q;
  assign b_bist_ren  = b_read_q;
  assign b_bist_addr = b_address_q;
  assign b_bist_din  = {32{b_data_q}};

  // Capture and compare the port B read data
  always_ff @(posedge clk_engine) begin
    if (link_rst_any) begin
      b_read_d1 <= 1'b0;
      b_read_d2 <= 1'b0;
    end else begin
      b_read_d1 <= b_read_q;
      b_read_d2 <= b_read_d1;
    end
  end

  always_ff @(posedge clk_engine) begin
    b_expected_d1 <= b_data_q;
    b_expected_d2 <= b_expected_d1;
  end

  always_ff @(posedge clk_engine) begin
    if (b_read_d1) begin
      b_capture <= b_dout;
    end
  end

  always_ff @(posedge clk_engine) begin
    if (link_rst_any || (link_state == LINK_ENTER)) begin
      link_fail <= 1'b0;
    end else if (b_read_d2) begin
      link_fail <= link_fail || (b_capture != {32{b_expected_d2}});
    end
  end

  // Bring done and fail back to the pixel clock
  rawc_sync u_done_sync (
    .clk (clk_pix),
    .rst (pix_rst_any),
    .d   (link_done),
    .q   (link_done_sync)
  );

  rawc_sync u_fail_sync (
    .clk (clk_pix),
    .rst (pix_rst_any),
    .d   (link_fail),
    .q   (link_fail_sync)
  );

endmodule
