// Memory BIST controller

module rawc_mbist (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        pix_rst,
  input  logic        pix_link_rst,
  input  logic        start,            // accepted BIST packet
  input  logic [3:0]  drained,
  input  logic [31:0] collar_status,    // slice s in bits 8s+7:8s
  output logic [15:0] command,          // to every collar
  output logic        busy,
  output logic [19:0] fail,             // slice s in bits 5s+4:5s, in H4 order
  output logic        completed
);

  // Command fields
  localparam int CMD_READ    = 9;
  localparam int CMD_WRITE   = 10;
  localparam int CMD_INVERT  = 11;
  localparam int CMD_CHECKER = 12;
  localparam int CMD_ENABLE  = 13;
  localparam int CMD_LINK    = 14;
  localparam int CMD_CLEAR   = 15;

  // Status fields
  localparam int STATUS_LINK_DONE = 5;

  localparam logic [8:0] ADDRESS_LAST = 9'd511;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_DRAIN,
    ENTER,
    MARCH,
    LEAVE,
    LINK_RUN,
    LINK_STOP
  } state_t;

  state_t      state;
  logic [1:0]  guard;
  logic [2:0]  element;
  logic        phase;
  logic [8:0]  address;
  logic        checkerboard;
  logic        element_paired;
  logic        element_down;
  logic        op_read;
  logic        op_invert;
  logic        address_last;
  logic        element_last;
  logic [3:0]  link_done;
  logic [15:0] command_next;
  logic        clk_test;
  logic        test_enable;

  // Decode the March C- element
  // 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up
  assign element_paired = (element != 3'd0) && (element != 3'd5);
  assign element_down   = (element == 3'd3) || (element == 3'd4);
  assign op_read        = (element == 3'd5) || (element_paired && !phase);
  assign op_invert      = op_read ? ((element == 3'd2) || (element == 3'd4)) : ((element == 3'd1) || (element == 3'd3));
  assign address_last   = element_down ? (address == 9'd0) : (address == ADDRESS_LAST);
  assign element_last   = address_last && (!element_paired || phase);

  for (genvar s = 0; s < 4; s++) begin : g_done
    assign link_done[s] = collar_status[8*s+STATUS_LINK_DONE];
  end

  // Gate the controller outside a test
  // When busy falls, every command bit that a collar acts on is already low,
  // and the results stay in their registers until the next test.
  assign test_enable = pix_rst || pix_link_rst || start || busy;

  rawc_clock_gate u_test_gate (
    .clk       (clk),
    .enable    (test_enable),
    .test_mode (test_mode),
    .gclk      (clk_test)
  );

  // Sequence the test
  always_ff @(posedge clk_test) begin
    if (pix_rst) begin
      state   <= IDLE;
      guard   <= 2'd0;
      element <= 3'd0;
      phase   <= 1'b0;
      address <= 9'd0;
      checkerboard <= 1'b0;
    end else if (pix_link_rst && (state != IDLE) && (state != WAIT_DRAIN)) begin
      // A link reset clears the collars, so give up the test and keep the last result
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_DRAIN;
          end
        end
        WAIT_DRAIN: begin
          if ((&drained) && !pix_link_rst) begin
            state <= ENTER;
            guard <= 2'd1;
          end
        end
        ENTER: begin
          if (guard == 2'd0) begin
            state   <= MARCH;
            element <= 3'd0;
            phase   <= 1'b0;
            address <= 9'd0;
            checkerboard <= 1'b0;
          end else begin
            guard <= guard - 2'd1;
          end
        end
        MARCH: begin
          if (element_paired && !phase) begin
            phase <= 1'b1;
          end else if (!element_last) begin
            phase   <= 1'b0;
            address <= element_down ? address - 9'd1 : address + 9'd1;
          end else if (element != 3'd5) begin
            phase   <= 1'b0;
            element <= element + 3'd1;
            address <= ((element == 3'd2) || (element == 3'd3)) ? ADDRESS_LAST : 9'd0;
          end else if (!checkerboard) begin
            element <= 3'd0;
            address <= 9'd0;
            checkerboard <= 1'b1;
          end else begin
            state <= LEAVE;
            guard <= 2'd3;
          end
        end
        LEAVE: begin
          if (guard == 2'd0) begin
            state <= LINK_RUN;
          end else begin
            guard <= guard - 2'd1;
          end
        end
        LINK_RUN: begin
          if (&link_done) begin
            state <= LINK_STOP;
          end
        end
        LINK_STOP: begin
          if (link_done == 4'd0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

  // Register the command
  always_comb begin
    command_next              = '0;
    command_next[8:0]         = address;
    command_next[CMD_READ]    = (state == MARCH) && op_read;
    command_next[CMD_WRITE]   = (state == MARCH) && !op_read;
    command_next[CMD_INVERT]  = op_invert;
    command_next[CMD_CHECKER] = checkerboard;
    command_next[CMD_ENABLE]  = (state == ENTER) || (state == MARCH) || ((state == LEAVE) && (guard >= 2'd2));
    command_next[CMD_LINK]    = state == LINK_RUN;
    command_next[CMD_CLEAR]   = state == WAIT_DRAIN;
  end

  always_ff @(posedge clk_test) begin
    if (pix_rst || pix_link_rst) begin
      command <= '0;
    end else begin
      command <= command_next;
    end
  end

  // Latch the result once every read port has reported
  always_ff @(posedge clk_test) begin
    if (pix_rst) begin
      fail      <= '0;
      completed <= 1'b0;
    end else if ((state == LINK_RUN) && (&link_done) && !pix_link_rst) begin
      completed <= 1'b1;
      for (int s = 0; s < 4; s++) begin
        fail[5*s +: 5] <= collar_status[8*s +: 5];
      end
    end
  end

endmodule
