// Memory fault injection
`timescale 1ns/1ps

package rawc_memory_fault_sites;

  // Find the macro from its instance path, 4 * slice + memory, or -1
  // Synthesis flattens the hierarchy into escaped names, so the path is
  // searched for the generate block names rather than walked.
  function automatic int macro_of(input string path, input bit two_port);
    int slice_index;
    int memory;
    slice_index = -1;
    memory = two_port ? 3 : -1;
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 7) == "g_slice[" && path[i + 8] >= "0" && path[i + 8] <= "3" && path[i + 9] == "]")
        slice_index = path[i + 8] - "0";
    end
    for (int i = 0; !two_port && i + 10 < path.len(); i++) begin
      if (path.substr(i, i + 8) == "g_memory[" && path[i + 9] >= "0" && path[i + 9] <= "2" && path[i + 10] == "]")
        memory = path[i + 9] - "0";
    end
    if (slice_index < 0 || memory < 0)
      return -1;
    return 4 * slice_index + memory;
  endfunction

endpackage

// Row buffer cell faults
module rawc_memory_fault_1p (
  input logic clk
);

  int   macro;
  logic next_last;
  logic next_now;

  initial begin
    macro = rawc_memory_fault_sites::macro_of($sformatf("%m"), 1'b0);
    if (macro >= 0)
      rawc_tb.fault_sites++;
  end

  // Plant the fault between the write and the next read, on the falling edge
  always @(negedge clk) begin
    if (rawc_tb.fault_macro != macro) begin
      next_last = 1'bx;
    end else if (rawc_tb.fault_kind < 2) begin
      i_SRAM_1P_behavioral_bm_bist.memory[rawc_tb.fault_address][rawc_tb.fault_bit] = rawc_tb.fault_kind[0];
    end else begin
      next_now = i_SRAM_1P_behavioral_bm_bist.memory[rawc_tb.fault_address + 1][rawc_tb.fault_bit];
      if (next_now === rawc_tb.fault_kind[0] && next_last === !rawc_tb.fault_kind[0])
        i_SRAM_1P_behavioral_bm_bist.memory[rawc_tb.fault_address][rawc_tb.fault_bit] = rawc_tb.fault_kind[0];
      next_last = next_now;
    end
  end

endmodule

// Rate buffer cell and read data faults
module rawc_memory_fault_2p (
  input logic clk_a,
  input logic clk_b
);

  int   macro;
  logic next_last;
  logic next_now;

  initial begin
    macro = rawc_memory_fault_sites::macro_of($sformatf("%m"), 1'b1);
    if (macro >= 0)
      rawc_tb.fault_sites++;
  end

  // Plant a cell fault after a write on either port
  // The BIST tests the ports one after the other, so the falling edge of the
  // clock of the port in use always comes between a write and the next read.
  always @(negedge clk_a or negedge clk_b) begin
    if (rawc_tb.fault_macro != macro || rawc_tb.fault_kind >= 4) begin
      next_last = 1'bx;
    end else if (rawc_tb.fault_kind < 2) begin
      i_SRAM_2P_behavioral_bm_bist.mem_arr[rawc_tb.fault_address][rawc_tb.fault_bit] = rawc_tb.fault_kind[0];
    end else begin
      next_now = i_SRAM_2P_behavioral_bm_bist.mem_arr[rawc_tb.fault_address + 1][rawc_tb.fault_bit];
      if (next_now === rawc_tb.fault_kind[0] && next_last === !rawc_tb.fault_kind[0])
        i_SRAM_2P_behavioral_bm_bist.mem_arr[rawc_tb.fault_address][rawc_tb.fault_bit] = rawc_tb.fault_kind[0];
      next_last = next_now;
    end
  end

  // Hold a read data bit of one port
  always @(negedge clk_a) begin
    if (rawc_tb.fault_macro == macro && (rawc_tb.fault_kind == 4 || rawc_tb.fault_kind == 5))
      i_SRAM_2P_behavioral_bm_bist.dr_a_r[rawc_tb.fault_bit] = rawc_tb.fault_kind[0];
  end

  always @(negedge clk_b) begin
    if (rawc_tb.fault_macro == macro && rawc_tb.fault_kind >= 6)
      i_SRAM_2P_behavioral_bm_bist.dr_b_r[rawc_tb.fault_bit] = rawc_tb.fault_kind[0];
  end

endmodule

bind RM_IHPSG13_1P_512x32_c2_bm_bist rawc_memory_fault_1p u_memory_fault (
  .clk (A_BIST_CLK)
);

bind RM_IHPSG13_2P_512x32_c2_bm_bist rawc_memory_fault_2p u_memory_fault (
  .clk_a (A_BIST_CLK),
  .clk_b (B_BIST_CLK)
);
