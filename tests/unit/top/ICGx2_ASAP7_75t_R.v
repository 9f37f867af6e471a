// Simulation model of the ICGx2_ASAP7_75t_R clock gate: a latch open while CLK is low, and an AND.
module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enabled;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enabled;

endmodule
