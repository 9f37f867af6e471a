// Second butterfly of a radix-2^2 single-delay-feedback stage, with the -j rotation and its scaling.
module fft_bf2ii #(
  parameter        DELAY_LOG2   = 7,
  parameter [11:0] COUNT_OFFSET = 12'd0,
  parameter [11:0] COUNT_RESET  = 12'd0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        shift_in,      // this stage's bit of the shift schedule
  input  wire [11:0] count_in,      // upstream count copy
  input  wire [15:0] in_re,
  input  wire [15:0] in_im,
  input  wire [31:0] delay_out,     // {im, re}, delayed by 2^DELAY_LOG2 cycles
  output wire [31:0] delay_in,
  output reg  [11:0] count,         // position of in_re/in_im in its frame
  output reg  [15:0] out_re,
  output reg  [15:0] out_im
);

  // Convergent rounding by one bit, or none, and saturation to 16 bits.
  function [15:0] scale;
    input [16:0] value;
    input        shift;
    reg   [15:0] half;
    begin
      half = value[16:1];
      if (shift) begin
        if (value[1] && value[0] && half != 16'h7fff)
          scale = half + 16'd1;
        else
          scale = half;
      end else if (value[16] != value[15]) begin
        scale = value[16] ? 16'h8000 : 16'h7fff;
      end else begin
        scale = value[15:0];
      end
    end
  endfunction

  // STAGE CONTROL
  reg shift;

  always @(posedge clk) begin
    if (rst) begin
      count <= COUNT_RESET;
      shift <= 1'b0;
    end else begin
      count <= count_in + COUNT_OFFSET;
      shift <= shift_in;
    end
  end

  wire second_half = count[DELAY_LOG2];
  wire rotate      = count[DELAY_LOG2+1];

  // BUTTERFLY
  // b times -j is (b_im, -b_re): swap the inputs and trade the add and the subtract of the imaginary part.
  wire signed [15:0] a_re = delay_out[15:0];
  wire signed [15:0] a_im = delay_out[31:16];
  wire signed [15:0] b_re = rotate ? in_im : in_re;
  wire signed [15:0] b_im = rotate ? in_re : in_im;

  wire signed [16:0] sum_re   = a_re + b_re;
  wire signed [16:0] diff_re  = a_re - b_re;
  wire signed [16:0] plus_im  = a_im + b_im;
  wire signed [16:0] minus_im = a_im - b_im;
  wire signed [16:0] sum_im   = rotate ? minus_im : plus_im;
  wire signed [16:0] diff_im  = rotate ? plus_im : minus_im;

  // OUTPUT AND FEEDBACK
  assign delay_in = second_half ? {scale(diff_im, shift), scale(diff_re, shift)} : {in_im, in_re};

  always @(posedge clk) begin
    if (second_half) begin
      out_re <= scale(sum_re, shift);
      out_im <= scale(sum_im, shift);
    end else begin
      out_re <= delay_out[15:0];
      out_im <= delay_out[31:16];
    end
  end

endmodule
