// Wrapper of the top-level testbench that marks the power windows in the log.
`timescale 1ns/1ps
module power_tb;

  dpd_lse_tb bench ();

  int  blocks_seen = 0;
  real end_ns = 0.0;

  initial void'($value$plusargs("power_end_ns=%f", end_ns));

  // BLOCK STARTS
  // The first posedge after the bench has taken a block's pair 0.
  always @(posedge bench.clk_core) begin
    if (bench.ref_marks.size() > blocks_seen)
      $display("POWER block %0d at %0.3f ns", bench.ref_marks.size() - 1, $realtime);
    blocks_seen = bench.ref_marks.size();
  end

  // WINDOW END
  initial begin
    #0;
    if (end_ns > 0.0) begin
      #(end_ns);
      $display("POWER end at %0.3f ns, bench %0d checks, %0d errors", $realtime, bench.checks, bench.errors);
      $finish;
    end
  end

endmodule
