// Clock gate probe
`timescale 1ns/1ps

module rawc_gate_probe (
  input logic gclk
);

  // A pause longer than one and a half periods of clk_pix, the slower clock,
  // ends a run of gated clock pulses. The bench's +period_ns sets the period.
  real     pause_ns = 1.5 * 8.333;
  realtime first_ns;
  realtime last_ns;
  bit      pulsed = 1'b0;

  // Announce the gate
  initial begin
    real period_ns;
    $display("GATE_PROBE %m");
    if ($value$plusargs("period_ns=%f", period_ns))
      pause_ns = 1.5 * period_ns;
  end

  // Report each run of pulses when it ends
  always @(posedge gclk) begin
    if (pulsed && $realtime - last_ns > pause_ns)
      $display("GATE_OPEN %m %0.3f %0.3f", first_ns, last_ns);
    if (!pulsed || $realtime - last_ns > pause_ns)
      first_ns = $realtime;
    pulsed = 1'b1;
    last_ns = $realtime;
  end

  final
    if (pulsed)
      $display("GATE_OPEN %m %0.3f %0.3f", first_ns, last_ns);

endmodule

bind sg13g2_slgcp_1 rawc_gate_probe u_gate_probe (.gclk(GCLK));
