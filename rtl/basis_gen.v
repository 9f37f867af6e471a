// Basis functions of the reference, convergently rounded and saturated, with the feedback passed through.
module basis_gen #(
  parameter NUM_BASIS = 4
) (
  input  wire        clk,
  input  wire        rst,

  // capture
  input  wire [11:0] sample_count,     // {frame, position}
  input  wire [15:0] sample_re,
  input  wire [15:0] sample_im,

  // FFT input
  output reg  [11:0] out_count,
  output reg  [15:0] out_re,
  output reg  [15:0] out_im
);

  // The fifth-order term needs two more stages, and every frame takes the same path length.
  localparam integer LATENCY = (NUM_BASIS == 5) ? 7 : 5;
  localparam integer COUNT_OFFSET = LATENCY - 1;
  localparam [2:0]   LAST_FRAME = NUM_BASIS[2:0];
  localparam [2:0]   NO_DATA = 3'd7;

  // rnd(v, 15) followed by sat16
  function [15:0] round_saturate;
    input signed [34:0] value;
    reg signed [19:0] quotient;
    reg               up;
    reg signed [20:0] rounded;
    begin
      quotient = value[34:15];
      up = value[14] && (value[15] || (value[13:0] != 14'd0));
      rounded = {quotient[19], quotient} + {20'd0, up};
      if (rounded > 21'sd32767) begin
        round_saturate = 16'h7FFF;
      end else if (rounded < -21'sd32768) begin
        round_saturate = 16'h8000;
      end else begin
        round_saturate = rounded[15:0];
      end
    end
  endfunction

  // Frames whose function is x itself: the feedback, x(n) and x(n-1).
  function passes_through;
    input [2:0] frame;
    begin
      passes_through = frame == 3'd0 || frame == 3'd1 || frame == 3'd3;
    end
  endfunction

  function cubic;
    input [2:0] frame;
    begin
      cubic = (frame == 3'd2 || frame == 3'd4) && frame <= LAST_FRAME;
    end
  endfunction

  // STAGE 1, SQUARE PARTIAL PRODUCTS
  // Each square is split on the low byte of its multiplier: x^2 = x * x[15:8] * 256 + x * x[7:0].
  reg signed [15:0] re1;
  reg signed [15:0] im1;
  reg        [2:0]  frame1;
  reg signed [23:0] square_re_high;
  reg signed [24:0] square_re_low;
  reg signed [23:0] square_im_high;
  reg signed [24:0] square_im_low;

  wire signed [15:0] in_re = sample_re;
  wire signed [15:0] in_im = sample_im;

  always @(posedge clk) begin
    re1 <= in_re;
    im1 <= in_im;
    square_re_high <= in_re * $signed(in_re[15:8]);
    square_re_low <= in_re * $signed({1'b0, in_re[7:0]});
    square_im_high <= in_im * $signed(in_im[15:8]);
    square_im_low <= in_im * $signed({1'b0, in_im[7:0]});
  end

  // STAGE 2, MAGNITUDE SQUARED
  // g = rnd(m2, 15) is kept as its truncation and a round-up bit, which the next products add back.
  reg signed [15:0] re2;
  reg signed [15:0] im2;
  reg        [2:0]  frame2;
  reg        [16:0] g_floor_re;         // one copy for each product, to halve the fan-out
  reg        [16:0] g_floor_im;
  reg               g_up;

  // Partial products extended to 32 bits; the sum is exact modulo 2^32, and m2 is at most 2^31.
  wire [31:0] magnitude = {square_re_high, 8'd0} + {{7{square_re_low[24]}}, square_re_low}
                          + {square_im_high, 8'd0} + {{7{square_im_low[24]}}, square_im_low};

  always @(posedge clk) begin
    re2 <= re1;
    im2 <= im1;
    g_floor_re <= magnitude[31:15];
    g_floor_im <= magnitude[31:15];
    g_up <= magnitude[14] && (magnitude[15] || (magnitude[13:0] != 14'd0));
  end

  // STAGE 3, PARTIAL PRODUCTS OF x g
  reg signed [15:0] re3;
  reg signed [15:0] im3;
  reg        [2:0]  frame3;
  reg               g_up3;
  reg signed [25:0] cube_re_low;
  reg signed [24:0] cube_re_high;
  reg signed [25:0] cube_im_low;
  reg signed [24:0] cube_im_high;

  always @(posedge clk) begin
    re3 <= re2;
    im3 <= im2;
    g_up3 <= g_up;
    cube_re_low <= re2 * $signed({1'b0, g_floor_re[8:0]});
    cube_re_high <= re2 * $signed({1'b0, g_floor_re[16:9]});
    cube_im_low <= im2 * $signed({1'b0, g_floor_im[8:0]});
    cube_im_high <= im2 * $signed({1'b0, g_floor_im[16:9]});
  end

  // STAGE 4, x g
  reg signed [15:0] re4;
  reg signed [15:0] im4;
  reg        [2:0]  frame4;
  reg signed [34:0] cube_re;
  reg signed [34:0] cube_im;

  wire [34:0] cube_re_sum = {cube_re_high[24], cube_re_high, 9'd0} + {{9{cube_re_low[25]}}, cube_re_low}
                            + ({{19{re3[15]}}, re3} & {35{g_up3}});
  wire [34:0] cube_im_sum = {cube_im_high[24], cube_im_high, 9'd0} + {{9{cube_im_low[25]}}, cube_im_low}
                            + ({{19{im3[15]}}, im3} & {35{g_up3}});

  always @(posedge clk) begin
    re4 <= re3;
    im4 <= im3;
    cube_re <= cube_re_sum;
    cube_im <= cube_im_sum;
  end

  // FRAME PIPELINE
  always @(posedge clk) begin
    if (rst) begin
      frame1 <= NO_DATA;
      frame2 <= NO_DATA;
      frame3 <= NO_DATA;
      frame4 <= NO_DATA;
    end else begin
      frame1 <= sample_count[11:9];
      frame2 <= frame1;
      frame3 <= frame2;
      frame4 <= frame3;
    end
  end

  // OUTPUT COUNT
  always @(posedge clk) begin
    if (rst) begin
      out_count <= 12'hFFC - COUNT_OFFSET[11:0];
    end else begin
      out_count <= sample_count - COUNT_OFFSET[11:0];
    end
  end

  generate
    if (NUM_BASIS == 5) begin : fifth

      // STAGE 3, PARTIAL PRODUCTS OF g^2
      // g^2 = g_floor^2 + g_up (2 g_floor + 1)
      reg [16:0] g_floor_square;
      reg [16:0] g_floor3;
      reg [25:0] square_g_low;
      reg [24:0] square_g_high;

      always @(posedge clk) begin
        g_floor_square <= magnitude[31:15];
      end

      always @(posedge clk) begin
        g_floor3 <= g_floor_square;
        square_g_low <= g_floor_square * g_floor_square[8:0];
        square_g_high <= g_floor_square * g_floor_square[16:9];
      end

      // STAGE 4, h = rnd(g^2, 15) AS TRUNCATION AND ROUND-UP BIT
      reg  [17:0] h_floor_re;
      reg  [17:0] h_floor_im;
      reg         h_up;

      // g is at most 2^16, so bit 33 of g^2 stays clear.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [33:0] g_squared = {square_g_high, 9'd0} + {8'd0, square_g_low}
                              + (g_up3 ? {16'd0, g_floor3, 1'b1} : 34'd0);
      /* verilator lint_on UNUSEDSIGNAL */

      always @(posedge clk) begin
        h_floor_re <= g_squared[32:15];
        h_floor_im <= g_squared[32:15];
        h_up <= g_squared[14] && (g_squared[15] || (g_squared[13:0] != 14'd0));
      end

      // STAGE 5, PARTIAL PRODUCTS OF x h
      reg signed [15:0] re5;
      reg signed [15:0] im5;
      reg        [2:0]  frame5;
      reg               h_up5;
      reg        [15:0] cube_re5;
      reg        [15:0] cube_im5;
      reg signed [25:0] fifth_re_low;
      reg signed [25:0] fifth_re_high;
      reg signed [25:0] fifth_im_low;
      reg signed [25:0] fifth_im_high;

      always @(posedge clk) begin
        re5 <= re4;
        im5 <= im4;
        h_up5 <= h_up;
        cube_re5 <= round_saturate(cube_re);
        cube_im5 <= round_saturate(cube_im);
        fifth_re_low <= re4 * $signed({1'b0, h_floor_re[8:0]});
        fifth_re_high <= re4 * $signed({1'b0, h_floor_re[17:9]});
        fifth_im_low <= im4 * $signed({1'b0, h_floor_im[8:0]});
        fifth_im_high <= im4 * $signed({1'b0, h_floor_im[17:9]});
      end

      // STAGE 6, x h
      reg signed [15:0] re6;
      reg signed [15:0] im6;
      reg        [2:0]  frame6;
      reg        [15:0] cube_re6;
      reg        [15:0] cube_im6;
      reg signed [34:0] fifth_re;
      reg signed [34:0] fifth_im;

      wire [34:0] fifth_re_sum = {fifth_re_high, 9'd0} + {{9{fifth_re_low[25]}}, fifth_re_low}
                                 + ({{19{re5[15]}}, re5} & {35{h_up5}});
      wire [34:0] fifth_im_sum = {fifth_im_high, 9'd0} + {{9{fifth_im_low[25]}}, fifth_im_low}
                                 + ({{19{im5[15]}}, im5} & {35{h_up5}});

      always @(posedge clk) begin
        re6 <= re5;
        im6 <= im5;
        cube_re6 <= cube_re5;
        cube_im6 <= cube_im5;
        fifth_re <= fifth_re_sum;
        fifth_im <= fifth_im_sum;
      end

      always @(posedge clk) begin
        if (rst) begin
          frame5 <= NO_DATA;
          frame6 <= NO_DATA;
        end else begin
          frame5 <= frame4;
          frame6 <= frame5;
        end
      end

      // STAGE 7, FUNCTION SELECT
      always @(posedge clk) begin
        if (passes_through(frame6)) begin
          out_re <= re6;
          out_im <= im6;
        end else if (cubic(frame6)) begin
          out_re <= cube_re6;
          out_im <= cube_im6;
        end else if (frame6 == 3'd5) begin
          out_re <= round_saturate(fifth_re);
          out_im <= round_saturate(fifth_im);
        end else begin
          out_re <= 16'd0;
          out_im <= 16'd0;
        end
      end

    end else begin : third

      // STAGE 5, FUNCTION SELECT
      always @(posedge clk) begin
        if (passes_through(frame4)) begin
          out_re <= re4;
          out_im <= im4;
        end else if (cubic(frame4)) begin
          out_re <= round_saturate(cube_re);
          out_im <= round_saturate(cube_im);
        end else begin
          out_re <= 16'd0;
          out_im <= 16'd0;
        end
      end

    end
  endgenerate

endmodule
