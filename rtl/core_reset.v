// Core reset: port register, stretcher and one registered copy per unit.
module core_reset (
  input  wire clk,              // clk_core, never gated
  input  wire rst_core_n,
  output wire rst_stream,       // holds both treadys low
  output reg  core_in_reset,    // stretched level
  output reg  rst_capture,
  output reg  rst_basis,
  output reg  rst_fft,
  output reg  rst_store,
  output reg  rst_weights,
  output reg  rst_lane,
  output reg  rst_sums,
  output reg  rst_csr,
  output reg  rst_seq,
  output reg  rst_bridge
);

  localparam [3:0] STRETCH = 4'd15;

  reg       reset_port;
  reg [3:0] remaining;

  // PORT REGISTER AND STRETCHER
  // The counter is loaded while the port register is set, so it needs no reset of its own.
  always @(posedge clk) begin
    reset_port <= !rst_core_n;
    if (reset_port) begin
      remaining <= STRETCH;
    end else if (remaining != 4'd0) begin
      remaining <= remaining - 4'd1;
    end
    core_in_reset <= reset_port || remaining != 4'd0;
  end

  // The port register covers the edge after E0, before the stretched level is up.
  assign rst_stream = reset_port || core_in_reset;

  // UNIT COPIES
  always @(posedge clk) begin
    rst_capture <= core_in_reset;
    rst_basis <= core_in_reset;
    rst_fft <= core_in_reset;
    rst_store <= core_in_reset;
    rst_weights <= core_in_reset;
    rst_lane <= core_in_reset;
    rst_sums <= core_in_reset;
    rst_csr <= core_in_reset;
    rst_seq <= core_in_reset;
    rst_bridge <= core_in_reset;
  end

endmodule
