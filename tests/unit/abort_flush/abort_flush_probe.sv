// Records which clk_core edges the basis and FFT clock gates pass, and the frames at the FFT input and output.
`timescale 1ns/1ps

package flush_watch;
  longint     core_edges = 0;          // rising clk_core edges so far
  bit         basis_passed [longint];
  bit         fft_passed [longint];
  logic [2:0] in_frame [longint];      // fft_in_count[11:9] after the edge
  logic [2:0] out_frame [longint];     // fft_count[11:9] after the edge
endpackage

module abort_flush_probe (
  input wire clk_core,
  input wire clk_basis,
  input wire clk_fft,
  input wire [11:0] fft_in_count,
  input wire [11:0] fft_count
);
  longint basis_rises = 0;
  longint fft_rises = 0;
  longint basis_seen = 0;
  longint fft_seen = 0;

  always @(posedge clk_core) flush_watch::core_edges++;
  always @(posedge clk_basis) basis_rises++;
  always @(posedge clk_fft) fft_rises++;

  // Half a cycle after each edge, away from the edge's own updates
  always @(negedge clk_core) begin
    flush_watch::basis_passed[flush_watch::core_edges] = basis_rises != basis_seen;
    flush_watch::fft_passed[flush_watch::core_edges] = fft_rises != fft_seen;
    basis_seen = basis_rises;
    fft_seen = fft_rises;
    flush_watch::in_frame[flush_watch::core_edges] = fft_in_count[11:9];
    flush_watch::out_frame[flush_watch::core_edges] = fft_count[11:9];
  end
endmodule

bind dpd_lse abort_flush_probe u_abort_flush_probe (
  .clk_core     (clk_core),
  .clk_basis    (clk_basis),
  .clk_fft      (clk_fft),
  .fft_in_count (fft_in_count),
  .fft_count    (fft_count)
);
