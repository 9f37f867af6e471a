// Twiddle multiplier of the FFT, four pipeline stages, with its coefficient table.
module fft_twiddle #(
  parameter        POINTS_LOG2  = 9,
  parameter [11:0] COUNT_OFFSET = 12'd0,
  parameter [11:0] COUNT_RESET  = 12'd0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire [11:0] count_in,      // upstream count copy
  input  wire [15:0] in_re,
  input  wire [15:0] in_im,
  output reg  [11:0] count,         // position of the sample that arrives in the next cycle
  output reg  [15:0] out_re,
  output reg  [15:0] out_im
);

  // STAGE CONTROL
  always @(posedge clk) begin
    if (rst) begin
      count <= COUNT_RESET;
    end else begin
      count <= count_in + COUNT_OFFSET;
    end
  end

  // COEFFICIENT
  wire [31:0] coefficient;
  reg  [15:0] w_re;
  reg  [15:0] w_im;

  fft_twiddle_rom #(
    .POINTS_LOG2 (POINTS_LOG2)
  ) u_rom (
    .index (count[POINTS_LOG2-1:0]),
    .value (coefficient)
  );

  always @(posedge clk) begin
    w_re <= coefficient[15:0];
    w_im <= coefficient[31:16];
  end

  // PARTIAL PRODUCTS
  // Each coefficient is split into a signed high byte and an unsigned low byte, so every product is 16 x 9.
  wire signed [15:0] x_re      = in_re;
  wire signed [15:0] x_im      = in_im;
  wire signed [8:0]  w_re_high = {w_re[15], w_re[15:8]};
  wire signed [8:0]  w_re_low  = {1'b0, w_re[7:0]};
  wire signed [8:0]  w_im_high = {w_im[15], w_im[15:8]};
  wire signed [8:0]  w_im_low  = {1'b0, w_im[7:0]};

  reg signed [23:0] re_re_high;
  reg signed [23:0] re_re_low;
  reg signed [23:0] im_im_high;
  reg signed [23:0] im_im_low;
  reg signed [23:0] re_im_high;
  reg signed [23:0] re_im_low;
  reg signed [23:0] im_re_high;
  reg signed [23:0] im_re_low;

  always @(posedge clk) begin
    re_re_high <= x_re * w_re_high;
    re_re_low  <= x_re * w_re_low;
    im_im_high <= x_im * w_im_high;
    im_im_low  <= x_im * w_im_low;
    re_im_high <= x_re * w_im_high;
    re_im_low  <= x_re * w_im_low;
    im_re_high <= x_im * w_re_high;
    im_re_low  <= x_im * w_re_low;
  end

  // HALF SUMS
  reg signed [24:0] real_high;
  reg signed [24:0] real_low;
  reg signed [24:0] imag_high;
  reg signed [24:0] imag_low;

  always @(posedge clk) begin
    real_high <= re_re_high - im_im_high;
    real_low  <= re_re_low - im_im_low;
    imag_high <= re_im_high + im_re_high;
    imag_low  <= re_im_low + im_re_low;
  end

  // FULL SUMS
  wire signed [24:0] real_carry = real_high + (real_low >>> 8);
  wire signed [24:0] imag_carry = imag_high + (imag_low >>> 8);

  reg signed [32:0] real_sum;
  reg signed [32:0] imag_sum;

  always @(posedge clk) begin
    real_sum <= {real_carry, real_low[7:0]};
    imag_sum <= {imag_carry, imag_low[7:0]};
  end

  // ROUNDING AND SATURATION
  // Convergent rounding by 15 bits, then saturation of the 18-bit result to 16 bits.
  function [15:0] round_saturate;
    input [32:0] value;
    reg          increment;
    reg   [17:0] rounded;
    begin
      increment = value[14] & (value[15] | (|value[13:0]));
      rounded   = value[32:15] + {17'd0, increment};
      if (rounded[17] && !(&rounded[16:15]))
        round_saturate = 16'h8000;
      else if (!rounded[17] && (|rounded[16:15]))
        round_saturate = 16'h7fff;
      else
        round_saturate = rounded[15:0];
    end
  endfunction

  always @(posedge clk) begin
    out_re <= round_saturate(real_sum);
    out_im <= round_saturate(imag_sum);
  end

endmodule
