// Clock gate with a scan-visible enable

module rawc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gclk)
  );

  // Register the enable for scan
  // The test enable holds the gate open through shift and capture, so the
  // enable logic would otherwise reach no register that scan can read. The
  // register runs on the gate's input clock, beside the registers that drive
  // the enable, because on the later gated clock it needed hold buffers on
  // the enable net, which then missed the gate's own setup.
  (* keep *) logic enable_seen;

  always_ff @(posedge clk) begin
    enable_seen <= enable;
  end

endmodule
