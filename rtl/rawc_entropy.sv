// Residual sizes and group code

module rawc_entropy (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        in_valid,
  input  logic        in_group_first,
  input  logic        in_group_last,
  input  logic        in_group_zero,
  input  logic [27:0] in_rounded,
  input  logic [3:0]  in_step,
  input  logic [3:0]  above_size,
  output logic [3:0]  pair_size,
  output logic        group_valid,
  output logic        group_zero,
  output logic [3:0]  group_size,
  output logic [5:0]  group_prefix,
  output logic [2:0]  group_prefix_length,
  output logic        busy
);

  logic [4:0] rank_lane0;
  logic [4:0] rank_lane1;
  logic [4:0] rank_pair;
  logic       negative_pair;
  logic [4:0] rank_running;
  logic       negative_running;
  logic [4:0] rank_group;
  logic       negative_group;
  logic [3:0] size_previous;
  logic [3:0] size_group;
  logic [3:0] size_reference;
  logic [5:0] prefix_next;
  logic [2:0] prefix_length_next;
  logic       group_done;

  // Rank e + h by the place of its leading bit, below a nonzero flag
  // The size of v = (e + h) >> q is that place less q plus 2 when the place
  // is q or more, else 1 for a negative e + h and 0 otherwise. All residuals
  // of a group share q, so the group size comes from the largest rank.
  function automatic logic [4:0] rank(input logic [13:0] rounded);
    logic [13:0] magnitude;
    logic [7:1]  part8;
    logic [3:1]  part4;
    logic        high8;
    logic        high4;
    logic        high2;
    magnitude = rounded[13] ? ~rounded : rounded;
    high8     = magnitude[13:8] != 6'd0;
    part8     = high8 ? {2'b00, magnitude[13:9]} : magnitude[7:1];
    high4     = part8[7:4] != 4'd0;
    part4     = high4 ? part8[7:5] : part8[3:1];
    high2     = part4[3:2] != 2'b00;
    rank      = {magnitude != 14'd0, high8, high4, high2, high2 ? part4[3] : part4[1]};
  endfunction

  function automatic logic [3:0] size_of(input logic [4:0] rank_value, input logic negative, input logic [3:0] step);
    if (rank_value[4] && rank_value[3:0] >= step) begin
      size_of = rank_value[3:0] - step + 4'd2;
    end else begin
      size_of = {3'b000, negative};
    end
  endfunction

  // Rank both residuals of the pair
  assign rank_lane0    = rank(in_rounded[13:0]);
  assign rank_lane1    = rank(in_rounded[27:14]);
  assign rank_pair     = (rank_lane0 > rank_lane1) ? rank_lane0 : rank_lane1;
  assign negative_pair = in_rounded[13] || in_rounded[27];
  assign pair_size     = size_of(rank_pair, negative_pair, in_step);

  // Take the largest rank of the group
  always_comb begin
    if (in_group_first || rank_pair > rank_running) begin
      rank_group = rank_pair;
    end else begin
      rank_group = rank_running;
    end
    negative_group = negative_pair || (!in_group_first && negative_running);
    size_group     = size_of(rank_group, negative_group, in_step);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_running     <= 5'd0;
      negative_running <= 1'b0;
    end else if (in_valid) begin
      rank_running     <= rank_group;
      negative_running <= negative_group;
    end
  end

  // Code the size against the previous group
  assign group_done     = in_valid && in_group_last;
  assign size_reference = in_group_zero ? above_size : size_previous;

  always_comb begin
    if (size_group == size_reference) begin
      prefix_next        = 6'b000000;
      prefix_length_next = 3'd1;
    end else if (size_group == size_reference + 4'd1) begin
      prefix_next        = 6'b100000;
      prefix_length_next = 3'd3;
    end else if (size_group + 4'd1 == size_reference) begin
      prefix_next        = 6'b101000;
      prefix_length_next = 3'd3;
    end else begin
      prefix_next        = {2'b11, size_group};
      prefix_length_next = 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      size_previous <= 4'd0;
    end else if (group_done) begin
      size_previous <= size_group;
    end
  end

  // Stage 7, the group's code
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= group_done;
    end
  end

  always_ff @(posedge clk) begin
    if (group_done) begin
      group_zero          <= in_group_zero;
      group_size          <= size_group;
      group_prefix        <= prefix_next;
      group_prefix_length <= prefix_length_next;
    end
  end

  assign busy = group_valid;

endmodule
