// Rate control of one slice

module rawc_rate_control #(
  parameter int GROUP_SIZE = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic [5:0]  budget,
  input  logic [63:0] qtable,
  input  logic        row_begin,
  input  logic        pair_valid,
  input  logic        pair_group_last,
  input  logic        pair_group_zero,
  input  logic [1:0]  pair_above_step,
  input  logic        group_valid,
  input  logic        group_zero,
  input  logic [3:0]  group_size,
  input  logic [2:0]  group_prefix_length,
  output logic [6:0]  group_padding,
  output logic [12:0] early_half,
  output logic [12:0] early_mask,
  output logic [3:0]  step,
  output logic [12:0] step_mask,
  output logic        busy
);

  localparam int LOG_GROUP  = (GROUP_SIZE == 8) ? 3 : (GROUP_SIZE == 4) ? 2 : 1;
  localparam int GROUPS     = 1024 / GROUP_SIZE;
  localparam int LAG        = 1 + 8 / GROUP_SIZE;
  localparam int CODE_MAX   = 6 + 13 * GROUP_SIZE;
  localparam int KEEP_FIRST = LAG * CODE_MAX + 6 * (GROUPS - 1 - LAG);

  localparam logic [8:0]  LAST_STEERED  = 9'(GROUPS - 1 - LAG);
  localparam logic [13:0] KEEP_START    = 14'(KEEP_FIRST);
  localparam logic [13:0] KEEP_STEP     = 14'd6;
  localparam logic [13:0] KEEP_DECIDED  = 14'(CODE_MAX);
  localparam logic [3:0]  ZERO_STEP     = 4'd13;

  // Stage 6, budget line and reserve of the group
  logic        plan_valid;
  logic [8:0]  plan_group;
  logic [15:0] plan_line_sum;
  logic [13:0] plan_keep;
  logic [1:0]  plan_above_step;

  // Stage 7, target and limits of the group
  logic        limit_valid;
  logic [8:0]  limit_group;
  logic [13:0] limit_target;
  logic [13:0] limit_room;
  logic [14:0] limit_line_offset;
  logic [9:0]  limit_target_offset;

  // Stage 8, committed bits and the step decision
  logic        decision_valid;
  logic [8:0]  decision_group;
  logic [13:0] committed;
  logic [9:0]  decision_offset;
  logic        decision_room;

  logic [13:0] row_bits;
  logic [15:0] line_step;
  logic [13:0] line_now;
  logic [13:0] room_now;
  logic        room_short;
  logic [9:0]  room_over_line_stepped;
  logic [14:0] above_offset;
  logic [13:0] committed_before;
  logic [13:0] coded;
  logic [13:0] residual_bits;
  logic [13:0] prefix_bits;
  logic [14:0] shortfall;
  logic [9:0]  coded_offset;
  logic        padded;
  logic [3:0]  table_index;
  logic        table_beyond;
  logic [3:0]  table_step;
  logic [3:0]  step_next;
  logic        step_load;
  logic [3:0]  early_step;
  logic [3:0]  step_value;

  assign row_bits  = {budget, 8'd0};
  assign line_step = 16'(budget) << LOG_GROUP;

  // Step the budget line and the reserve once a group
  // line(g) = B (g + 1) / N is Q G (g + 1) / 4, so a running sum of Q G holds
  // it exactly. The reserve drops by 6 for a group at the zero step and by the
  // largest code for a group whose step is already decided.
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= pair_valid && pair_group_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && pair_group_last) begin
      plan_above_step <= pair_above_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_group    <= 9'd0;
      plan_line_sum <= 16'd0;
      plan_keep     <= 14'd0;
    end else if (pair_valid && pair_group_last) begin
      if (pair_group_zero) begin
        plan_group    <= 9'd0;
        plan_line_sum <= line_step;
        plan_keep     <= KEEP_START;
      end else begin
        plan_group    <= plan_group + 9'd1;
        plan_line_sum <= plan_line_sum + line_step;
        if (plan_group < LAST_STEERED) begin
          plan_keep <= plan_keep - KEEP_STEP;
        end else begin
          plan_keep <= plan_keep - KEEP_DECIDED;
        end
      end
    end
  end

  // Form target, B - keep and the offsets of the step index
  // The step index is (W - line) / 32 + (step above >> 2). Its two terms
  // for a padded group and for an unpadded one are prepared here.
  assign line_now               = plan_line_sum[15:2];
  assign room_now               = row_bits - plan_keep;
  assign above_offset           = {8'd0, plan_above_step, 5'd0};
  assign room_short             = room_now < line_now;
  assign room_over_line_stepped = 10'(({1'b0, room_now} - {1'b0, line_now}) >> 5) + {8'd0, plan_above_step};

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      limit_valid <= 1'b0;
    end else begin
      limit_valid <= plan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_valid) begin
      limit_group         <= plan_group;
      limit_room          <= room_now;
      limit_line_offset   <= above_offset - {1'b0, line_now};
      if (room_short) begin
        limit_target        <= room_now;
        limit_target_offset <= room_over_line_stepped;
      end else begin
        limit_target        <= line_now;
        limit_target_offset <= {8'd0, plan_above_step};
      end
    end
  end

  // Commit the group's code and padding
  // The target rises by at most the packer's capacity per group, so the
  // padding always reaches it and W(g) = max(W(g-1) + code, target). The code
  // length enters each sum as two terms, prefix and G S, so that each sum is
  // built with one carry network.
  assign committed_before = group_zero ? 14'd0 : committed;
  assign residual_bits    = 14'(group_size) << LOG_GROUP;
  assign prefix_bits      = 14'(group_prefix_length);
  assign coded            = committed_before + prefix_bits + residual_bits;
  assign shortfall        = {1'b0, limit_target} - {1'b0, committed_before} - {1'b0, prefix_bits} - {1'b0, residual_bits};
  assign coded_offset     = 10'(({1'b0, committed_before} + {1'b0, prefix_bits} + {1'b0, residual_bits} + limit_line_offset) >> 5);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= group_valid;
    end
  end

  assign padded = !shortfall[14] && shortfall != 15'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= 14'd0;
    end else if (group_valid) begin
      committed <= padded ? limit_target : coded;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      decision_group <= limit_group;
      decision_room  <= (coded <= limit_room);
      if (padded) begin
        group_padding   <= shortfall[6:0];
        decision_offset <= limit_target_offset;
      end else begin
        group_padding   <= 7'd0;
        decision_offset <= coded_offset;
      end
    end
  end

  // Look up the step of group m + L
  // An index above 15 selects the zero step rather than entry 15. W then
  // stays within about 20 words of the budget line with any table, which
  // bounds what a slice writes while the link is held.
  always_comb begin
    table_beyond = 1'b0;
    if (decision_offset[9]) begin
      table_index = 4'd0;
    end else begin
      table_index  = decision_offset[3:0];
      table_beyond = decision_offset[8:4] != 5'd0;
    end
    table_step = qtable[4*table_index +: 4];
    if (!decision_room || table_beyond || table_step > ZERO_STEP) begin
      step_next = ZERO_STEP;
    end else begin
      step_next = table_step;
    end
  end

  // Load the step of the pair entering the stage ahead of the loop
  // Groups 0 to L - 1 of a row take table entry 0 from the row's first pair.
  // The half step and the mask are decoded here, so that both stages see
  // registers, and the loop takes its copy one cycle later.
  always_comb begin
    step_load  = 1'b0;
    step_value = step_next;
    if (row_begin) begin
      step_load = 1'b1;
      if (qtable[3:0] > ZERO_STEP) begin
        step_value = ZERO_STEP;
      end else begin
        step_value = qtable[3:0];
      end
    end else if (decision_valid && decision_group <= LAST_STEERED) begin
      step_load = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      early_step <= 4'd0;
      early_mask <= 13'd0;
      early_half <= 13'd0;
    end else if (step_load) begin
      early_step <= step_value;
      for (int i = 0; i < 13; i++) begin
        early_mask[i] <= step_value > 4'(i);
        early_half[i] <= step_value == 4'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step      <= 4'd0;
      step_mask <= 13'd0;
    end else begin
      step      <= early_step;
      step_mask <= early_mask;
    end
  end

  assign busy = plan_valid || limit_valid || decision_valid;

endmodule
