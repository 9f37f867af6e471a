// Twiddle multiplier of the FFT, four pipeline stages, with its products held as sum and carry vectors.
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

  // 3:2 COMPRESSOR
  function [65:0] compress;         // {carry, sum}
    input [32:0] first;
    input [32:0] second;
    input [32:0] third;
    reg   [31:0] majority;
    begin
      majority = (first[31:0] & second[31:0]) | (first[31:0] & third[31:0]) | (second[31:0] & third[31:0]);
      compress = {majority, 1'b0, first ^ second ^ third};
    end
  endfunction

  // PRODUCT VECTORS
  // A 16 x 8 product as sum and carry vectors, which add up to the product plus 2^23. Each row is offset
  // by 2^15 to be positive, and the offsets leave the constant 2^15 to add, 2^15 + 2^7 where the top bit
  // of the coefficient has negative weight. Both vectors are positive and add up to less than 2^24, so
  // nothing is lost above bit 23, and carry bits 4 to 0 and 23 are zero for every operand.
  function [41:0] product;          // {carry[22:5], sum}
    input [15:0] x;
    input [7:0]  w;
    input        w_signed;
    reg   [263:0] rows;
    reg   [32:0]  constant;
    reg   [15:0]  row;
    reg   [65:0]  first_a;
    reg   [65:0]  first_b;
    reg   [65:0]  first_c;
    reg   [65:0]  second_a;
    reg   [65:0]  second_b;
    reg   [65:0]  third;
    /* verilator lint_off UNUSEDSIGNAL */
    reg   [65:0]  last;
    /* verilator lint_on UNUSEDSIGNAL */
    integer k;
    begin
      for (k = 0; k < 8; k = k + 1) begin
        if (w_signed && k == 7)
          row = {w[k] & x[15], ~({15{w[k]}} & x[14:0])};
        else
          row = {~(w[k] & x[15]), {15{w[k]}} & x[14:0]};
        rows[33*k +: 33] = {17'd0, row} << k;
      end
      constant = w_signed ? 33'h8080 : 33'h8000;

      first_a  = compress(rows[32:0], rows[65:33], rows[98:66]);
      first_b  = compress(rows[131:99], rows[164:132], rows[197:165]);
      first_c  = compress(rows[230:198], rows[263:231], constant);
      second_a = compress(first_a[32:0], first_a[65:33], first_b[32:0]);
      second_b = compress(first_b[65:33], first_c[32:0], first_c[65:33]);
      third    = compress(second_a[32:0], second_a[65:33], second_b[32:0]);
      last     = compress(third[32:0], third[65:33], second_b[65:33]);
      product  = {last[55:38], last[23:0]};
    end
  endfunction

  // COMBINED VECTORS
  // Eight product vectors, the high ones at 2^8, reduced to one sum and one carry vector of 33 bits. A
  // subtracted vector is complemented within its own width, and the constant takes back what these
  // complements and the offsets of 2^23 add.
  function [65:0] combine;          // {carry, sum}
    input [23:0] high_first_sum;
    input [17:0] high_first_carry;
    input [23:0] high_second_sum;
    input [17:0] high_second_carry;
    input [23:0] low_first_sum;
    input [17:0] low_first_carry;
    input [23:0] low_second_sum;
    input [17:0] low_second_carry;
    input        subtract;
    reg   [32:0] constant;
    reg   [65:0] first_a;
    reg   [65:0] first_b;
    reg   [65:0] first_c;
    reg   [65:0] second_a;
    reg   [65:0] second_b;
    reg   [65:0] third;
    begin
      constant = subtract ? 33'h07e802121 : 33'h0ff000000;

      first_a  = compress({1'b0, high_first_sum, 8'd0}, {2'd0, high_first_carry, 13'd0},
                          {1'b0, high_second_sum ^ {24{subtract}}, 8'd0});
      first_b  = compress({9'd0, low_first_sum}, {10'd0, low_first_carry, 5'd0},
                          {9'd0, low_second_sum ^ {24{subtract}}});
      first_c  = compress({2'd0, high_second_carry ^ {18{subtract}}, 13'd0},
                          {10'd0, low_second_carry ^ {18{subtract}}, 5'd0}, constant);
      second_a = compress(first_a[32:0], first_a[65:33], first_b[32:0]);
      second_b = compress(first_b[65:33], first_c[32:0], first_c[65:33]);
      third    = compress(second_a[32:0], second_a[65:33], second_b[32:0]);
      combine  = compress(third[32:0], third[65:33], second_b[65:33]);
    end
  endfunction

  // PARTIAL PRODUCTS
  // Each coefficient is split into a signed high byte and an unsigned low byte.
  wire [41:0] re_re_high = product(in_re, w_re[15:8], 1'b1);
  wire [41:0] re_re_low  = product(in_re, w_re[7:0], 1'b0);
  wire [41:0] im_im_high = product(in_im, w_im[15:8], 1'b1);
  wire [41:0] im_im_low  = product(in_im, w_im[7:0], 1'b0);
  wire [41:0] re_im_high = product(in_re, w_im[15:8], 1'b1);
  wire [41:0] re_im_low  = product(in_re, w_im[7:0], 1'b0);
  wire [41:0] im_re_high = product(in_im, w_re[15:8], 1'b1);
  wire [41:0] im_re_low  = product(in_im, w_re[7:0], 1'b0);

  reg [23:0] re_re_high_sum;
  reg [22:5] re_re_high_carry;
  reg [23:0] re_re_low_sum;
  reg [22:5] re_re_low_carry;
  reg [23:0] im_im_high_sum;
  reg [22:5] im_im_high_carry;
  reg [23:0] im_im_low_sum;
  reg [22:5] im_im_low_carry;
  reg [23:0] re_im_high_sum;
  reg [22:5] re_im_high_carry;
  reg [23:0] re_im_low_sum;
  reg [22:5] re_im_low_carry;
  reg [23:0] im_re_high_sum;
  reg [22:5] im_re_high_carry;
  reg [23:0] im_re_low_sum;
  reg [22:5] im_re_low_carry;

  always @(posedge clk) begin
    re_re_high_sum   <= re_re_high[23:0];
    re_re_high_carry <= re_re_high[41:24];
    re_re_low_sum    <= re_re_low[23:0];
    re_re_low_carry  <= re_re_low[41:24];
    im_im_high_sum   <= im_im_high[23:0];
    im_im_high_carry <= im_im_high[41:24];
    im_im_low_sum    <= im_im_low[23:0];
    im_im_low_carry  <= im_im_low[41:24];
    re_im_high_sum   <= re_im_high[23:0];
    re_im_high_carry <= re_im_high[41:24];
    re_im_low_sum    <= re_im_low[23:0];
    re_im_low_carry  <= re_im_low[41:24];
    im_re_high_sum   <= im_re_high[23:0];
    im_re_high_carry <= im_re_high[41:24];
    im_re_low_sum    <= im_re_low[23:0];
    im_re_low_carry  <= im_re_low[41:24];
  end

  // SUM VECTORS
  // The lowest carry bits are always zero and are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [65:0] real_vectors = combine(re_re_high_sum, re_re_high_carry, im_im_high_sum, im_im_high_carry,
                                     re_re_low_sum, re_re_low_carry, im_im_low_sum, im_im_low_carry, 1'b1);
  wire [65:0] imag_vectors = combine(re_im_high_sum, re_im_high_carry, im_re_high_sum, im_re_high_carry,
                                     re_im_low_sum, re_im_low_carry, im_re_low_sum, im_re_low_carry, 1'b0);
  /* verilator lint_on UNUSEDSIGNAL */

  reg [32:0] real_partial;
  reg [32:2] real_carry;
  reg [32:0] imag_partial;
  reg [32:3] imag_carry;

  always @(posedge clk) begin
    real_partial <= real_vectors[32:0];
    real_carry   <= real_vectors[65:35];
    imag_partial <= imag_vectors[32:0];
    imag_carry   <= imag_vectors[65:36];
  end

  // FULL SUMS
  reg [32:0] real_sum;
  reg [32:0] imag_sum;

  always @(posedge clk) begin
    real_sum <= real_partial + {real_carry, 2'd0};
    imag_sum <= imag_partial + {imag_carry, 3'd0};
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
