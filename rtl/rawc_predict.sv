// Prediction and reconstruct loop

module rawc_predict (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_group_first,
  input  logic        in_group_last,
  input  logic        in_group_zero,
  input  logic        in_top,
  input  logic [1:0]  in_phase,
  input  logic [23:0] in_pixels,
  input  logic [31:0] in_above,
  input  logic [12:0] early_half,
  input  logic [12:0] early_mask,
  input  logic [3:0]  step,
  input  logic [12:0] step_mask,
  output logic        ahead_valid,
  output logic        ahead_group_last,
  output logic        ahead_group_zero,
  output logic [1:0]  ahead_above_step,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_group_first,
  output logic        out_group_last,
  output logic        out_group_zero,
  output logic [1:0]  out_phase,
  output logic [3:0]  out_step,
  output logic [23:0] out_recon,
  output logic [27:0] out_rounded,
  output logic [3:0]  above_size,
  output logic        busy
);

  localparam logic [11:0] MIDDLE_VALUE = 12'd2048;
  localparam logic [11:0] PIXEL_MAX    = 12'd4095;

  // Stage 5, every term of the loop that does not depend on a
  logic              ahead_first;
  logic              ahead_group_first;
  logic [1:0]        ahead_phase;
  logic              ahead_use_left;
  logic              ahead_use_above;
  logic [1:0][11:0]  ahead_above;
  logic [1:0][11:0]  ahead_corner;
  logic [1:0]        ahead_above_ge_corner;
  logic [1:0][11:0]  ahead_gradient;
  logic [1:0][12:0]  ahead_pixel_low;
  logic [1:0][12:0]  ahead_gradient_threshold;
  logic [1:0][12:0]  ahead_gradient_complement;
  logic [1:0]        ahead_gradient_wrap;
  logic [1:0][11:0]  ahead_high_keep;
  logic [1:0][11:0]  ahead_high_less;
  logic [1:0]        ahead_less_low;
  logic [1:0][11:0]  ahead_recon_above;
  logic [1:0][12:0]  ahead_rounded_pixel;
  logic [1:0][13:0]  ahead_rounded_gradient;
  logic [1:0][13:0]  ahead_rounded_above;

  // Stage 6, the loop registers
  logic [1:0][11:0]  recon;
  logic [1:0][13:0]  rounded;

  logic [31:0]       above_word;
  logic [1:0][11:0]  pixel_next;
  logic [1:0][11:0]  above_next;
  logic [1:0][11:0]  corner_next;
  logic [1:0]        above_ge_corner_next;
  logic [1:0][12:0]  gradient_next;
  logic [1:0][12:0]  pixel_low_next;
  logic [1:0][12:0]  gradient_threshold_next;
  logic [1:0][12:0]  gradient_complement_next;
  logic [1:0]        gradient_wrap_next;
  logic [1:0][11:0]  high_keep_next;
  logic [1:0][11:0]  high_less_next;
  logic [1:0]        less_low_next;
  logic [1:0][11:0]  recon_above_next;
  logic [1:0][12:0]  rounded_pixel_next;
  logic [1:0][13:0]  rounded_gradient_next;
  logic [1:0][13:0]  rounded_above_next;
  logic [13:0]       step_bit;

  logic [1:0][11:0]  recon_next;
  logic [1:0][13:0]  rounded_next;

  // Substitute the neighbours of rows 0 and 1
  // Rows 0 and 1 read nothing, so their word is replaced here: the pixels by
  // the middle value that pair 0 predicts from, the context byte by zero.
  assign above_word = in_top ? {8'd0, MIDDLE_VALUE, MIDDLE_VALUE} : in_above;

  assign step_bit = {early_mask, 1'b1} ^ {1'b0, early_mask};

  // Form every term that does not depend on a
  // With l() the low q bits, r = pred + (v << q) = x + h - l(x + h - pred).
  // That is the high part of x + h, one step less when l(x + h) < l(pred),
  // joined to l(pred). For pred = a + d, d = b - c, l(a + d) wraps when
  // l(a) > mask - l(d), and the borrow is then l(a) > l(x + h - d), else
  // l(a) > l(x + h) - l(d). All but l(a) is ready here.
  always_comb begin
    logic [12:0] rounded_pixel;
    logic [12:0] high_keep;
    logic [13:0] high_less;
    logic [12:0] above_low;
    logic        borrow_above;
    logic [12:0] gradient_low;
    logic [13:0] rounded_gradient;
    for (int lane = 0; lane < 2; lane++) begin
      pixel_next[lane]           = in_pixels[12*lane +: 12];
      above_next[lane]           = above_word[12*lane +: 12];
      corner_next[lane]          = in_first ? above_next[lane] : ahead_above[lane];
      above_ge_corner_next[lane] = above_next[lane] >= corner_next[lane];
      gradient_next[lane]        = {1'b0, above_next[lane]} - {1'b0, corner_next[lane]};

      // Split x + h at bit q
      // One step below the high part of x + h is x - h with the low q bits
      // cleared, because the step is 2h.
      rounded_pixel        = {1'b0, pixel_next[lane]} + early_half;
      pixel_low_next[lane] = rounded_pixel & early_mask;
      high_keep            = rounded_pixel & ~early_mask;
      high_less            = ({2'b00, pixel_next[lane]} - {1'b0, early_half}) & {1'b1, ~early_mask};
      high_keep_next[lane] = high_keep[12] ? PIXEL_MAX : high_keep[11:0];
      if (high_less[13]) begin
        high_less_next[lane] = 12'd0;
        less_low_next[lane]  = 1'b0;
      end else if (high_less[12]) begin
        high_less_next[lane] = PIXEL_MAX;
        less_low_next[lane]  = 1'b1;
      end else begin
        high_less_next[lane] = high_less[11:0];
        less_low_next[lane]  = 1'b1;
      end

      // Prepare the gradient's borrow
      // x + h - d is one sum of four terms. Its low q bits are the threshold,
      // and l(x + h) < l(d) is the borrow into bit q, read from bit q of the
      // sum and of its operands.
      rounded_gradient               = {2'b00, pixel_next[lane]} + {1'b0, early_half} - {2'b00, above_next[lane]} + {2'b00, corner_next[lane]};
      gradient_low                   = gradient_next[lane] & early_mask;
      gradient_complement_next[lane] = gradient_low ^ early_mask;
      gradient_threshold_next[lane]  = rounded_gradient[12:0] & early_mask;
      gradient_wrap_next[lane]       = ((rounded_gradient ^ {1'b0, rounded_pixel} ^ {gradient_next[lane][12], gradient_next[lane]}) & step_bit) != 14'd0;

      // Reconstruct the prediction b in full
      above_low    = {1'b0, above_next[lane]} & early_mask;
      borrow_above = pixel_low_next[lane] < above_low;
      if (!borrow_above) begin
        recon_above_next[lane] = high_keep_next[lane] | above_low[11:0];
      end else if (less_low_next[lane]) begin
        recon_above_next[lane] = high_less_next[lane] | above_low[11:0];
      end else begin
        recon_above_next[lane] = 12'd0;
      end
      rounded_above_next[lane]    = {2'b00, pixel_next[lane]} + {1'b0, early_half} - {2'b00, above_next[lane]};
      rounded_pixel_next[lane]    = rounded_pixel;
      rounded_gradient_next[lane] = rounded_gradient;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ahead_valid <= 1'b0;
    end else begin
      ahead_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ahead_first               <= in_first;
    ahead_group_first         <= in_group_first;
    ahead_group_last          <= in_group_last;
    ahead_group_zero          <= in_group_zero;
    ahead_phase               <= in_phase;
    ahead_use_above           <= in_first;
    ahead_use_left            <= in_top && !in_first;
    ahead_above               <= above_next;
    ahead_corner              <= corner_next;
    ahead_above_ge_corner     <= above_ge_corner_next;
    ahead_gradient[0]         <= gradient_next[0][11:0];
    ahead_gradient[1]         <= gradient_next[1][11:0];
    ahead_pixel_low           <= pixel_low_next;
    ahead_gradient_threshold  <= gradient_threshold_next;
    ahead_gradient_complement <= gradient_complement_next;
    ahead_gradient_wrap       <= gradient_wrap_next;
    ahead_high_keep           <= high_keep_next;
    ahead_high_less           <= high_less_next;
    ahead_less_low            <= less_low_next;
    ahead_recon_above         <= recon_above_next;
    ahead_rounded_pixel       <= rounded_pixel_next;
    ahead_rounded_gradient    <= rounded_gradient_next;
    ahead_rounded_above       <= rounded_above_next;
  end

  // Keep the context of the group's first pair and of pair 0
  always_ff @(posedge clk) begin
    if (in_group_first) begin
      ahead_above_step <= 2'((above_word[31:28] + 4'd2) >> 2);
    end
    if (in_valid && in_first) begin
      above_size <= above_word[27:24];
    end
  end

  // Close the loop on a, the lane's previous reconstruction
  // Only comparisons on l(a) and a, the add a + d for the low bits, and muxes
  // remain here.
  always_comb begin
    logic [11:0]        left;
    logic [12:0]        left_low;
    logic [11:0]        gradient_pred;
    logic [11:0]        gradient_pred_low;
    logic               borrow_left;
    logic               borrow_gradient;
    logic               gradient_carry;
    logic               gradient_over;
    logic               left_le_corner;
    logic               left_ge_corner;
    logic               left_le_above;
    logic               left_ge_above;
    logic               take_gradient;
    logic               take_left;
    logic               pick_left;
    logic               pick_gradient;
    logic               borrow;
    logic [11:0]        low_pred;
    logic [11:0]        recon_low;
    logic [13:0]        from_left;
    logic [13:0]        from_gradient;
    for (int lane = 0; lane < 2; lane++) begin
      left = recon[lane];

      // Find the borrow of each prediction
      left_low          = {1'b0, left} & step_mask;
      gradient_pred     = left + ahead_gradient[lane];
      gradient_pred_low = gradient_pred & step_mask[11:0];
      borrow_left       = left_low > ahead_pixel_low[lane];
      gradient_carry    = left_low > ahead_gradient_complement[lane];
      gradient_over     = left_low > ahead_gradient_threshold[lane];
      if (ahead_gradient_wrap[lane]) begin
        borrow_gradient = !gradient_carry || gradient_over;
      end else begin
        borrow_gradient = !gradient_carry && gradient_over;
      end

      // Choose the prediction
      left_le_corner = left <= ahead_corner[lane];
      left_ge_corner = left >= ahead_corner[lane];
      left_le_above  = left <= ahead_above[lane];
      left_ge_above  = left >= ahead_above[lane];
      if (ahead_above_ge_corner[lane]) begin
        take_gradient = left_le_corner;
        take_left     = left_ge_above;
      end else begin
        take_gradient = left_ge_corner;
        take_left     = left_le_above;
      end
      pick_left     = !ahead_use_above && (ahead_use_left || (!take_gradient && take_left));
      pick_gradient = !ahead_use_above && !ahead_use_left && take_gradient;

      // Join the high part to the prediction's low bits
      if (pick_left) begin
        borrow   = borrow_left;
        low_pred = left_low[11:0];
      end else begin
        borrow   = borrow_gradient;
        low_pred = gradient_pred_low;
      end
      if (!borrow) begin
        recon_low = ahead_high_keep[lane] | low_pred;
      end else if (ahead_less_low[lane]) begin
        recon_low = ahead_high_less[lane] | low_pred;
      end else begin
        recon_low = 12'd0;
      end
      if (pick_left || pick_gradient) begin
        recon_next[lane] = recon_low;
      end else begin
        recon_next[lane] = ahead_recon_above[lane];
      end

      // Form e + h beside the loop, the coder shifts it by q
      from_left     = {1'b0, ahead_rounded_pixel[lane]} - {2'b00, left};
      from_gradient = ahead_rounded_gradient[lane] - {2'b00, left};
      if (pick_left) begin
        rounded_next[lane] = from_left;
      end else if (pick_gradient) begin
        rounded_next[lane] = from_gradient;
      end else begin
        rounded_next[lane] = ahead_rounded_above[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    recon   <= recon_next;
    rounded <= rounded_next;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ahead_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_first       <= ahead_first;
    out_group_first <= ahead_group_first;
    out_group_last  <= ahead_group_last;
    out_group_zero  <= ahead_group_zero;
    out_phase       <= ahead_phase;
    out_step        <= step;
  end

  assign out_recon   = recon;
  assign out_rounded = rounded;
  assign busy        = ahead_valid || out_valid;

endmodule
