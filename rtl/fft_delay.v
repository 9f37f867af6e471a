// Flop delay line of the FFT feedback path.
module fft_delay #(
  parameter DELAY = 32
) (
  input  wire        clk,
  input  wire [31:0] din,
  output wire [31:0] dout
);

  reg [31:0] line [0:DELAY-1];

  integer i;

  always @(posedge clk) begin
    line[0] <= din;
    for (i = 1; i < DELAY; i = i + 1) begin
      line[i] <= line[i-1];
    end
  end

  assign dout = line[DELAY-1];

endmodule
