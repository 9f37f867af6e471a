// Basis functions of the reference in carry-save stages, convergently rounded and saturated, with the feedback passed through.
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
  function automatic [15:0] round_saturate;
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

  // Round-up bit of rnd(v, 15), from the bits below the quotient
  function automatic round_up;
    input [15:0] low;
    begin
      round_up = low[14] && (low[15] || (low[13:0] != 14'd0));
    end
  endfunction

  // Frames whose function is x itself: the feedback, x(n) and x(n-1).
  function automatic passes_through;
    input [2:0] frame;
    begin
      passes_through = frame == 3'd0 || frame == 3'd1 || frame == 3'd3;
    end
  endfunction

  function automatic cubic;
    input [2:0] frame;
    begin
      cubic = (frame == 3'd2 || frame == 3'd4) && frame <= LAST_FRAME;
    end
  endfunction

  // PARTIAL PRODUCT ROWS
  // Every function here is automatic. With static variables, a reading of the RTL may share one
  // copy of carry_save's locals between all its calls and drive it from each of them.
  // Rows are 35 bits wide. Every stage sums them modulo the width it registers, and synthesis
  // drops the bits above it.

  // Signed x times one bit of an unsigned multiplier, at its weight. The sign bit is inverted
  // so that the row needs no sign extension, and each product adds once the constant that the
  // inversions leave.
  function automatic [34:0] signed_row;
    input [15:0] x;
    input        bit_value;
    input integer weight;
    reg   [34:0] bits;
    begin
      bits = {19'd0, ~(x[15] & bit_value), x[14:0] & {15{bit_value}}};
      signed_row = bits << weight;
    end
  endfunction

  // Row i of the square of an unsigned value: v_i at 2i and v_i v_j at i + j + 1 for j > i
  function automatic [34:0] square_row;
    input [16:0] value;
    input integer i;
    reg   [34:0] wide;
    begin
      wide = {18'd0, value};
      if (value[i]) begin
        square_row = ((wide >> (i + 1)) << (2 * i + 2)) | (35'd1 << (2 * i));
      end else begin
        square_row = 35'd0;
      end
    end
  endfunction

  // Up to 20 rows reduced to four vectors of equal sum by levels of 3:2 compressors. For the
  // rows of each stage below, some low and high bits of the vectors are zero for every input,
  // and those bits are not registered. A change to the rows or to this order changes them.
  function automatic [139:0] carry_save;
    input [699:0] rows;
    input integer count;
    reg   [34:0] vector [0:19];
    reg   [34:0] a;
    reg   [34:0] b;
    reg   [34:0] c;
    integer level;
    integer i;
    integer have;
    integer next;
    begin
      for (i = 0; i < 20; i = i + 1) begin
        vector[i] = rows[35 * i +: 35];
      end
      have = count;
      for (level = 0; level < 5; level = level + 1) begin
        if (have > 4) begin
          next = 0;
          for (i = 0; i < 18; i = i + 3) begin
            if (i + 2 < have) begin
              a = vector[i];
              b = vector[i + 1];
              c = vector[i + 2];
              vector[next] = a ^ b ^ c;
              vector[next + 1] = {(a[33:0] & b[33:0]) | (a[33:0] & c[33:0]) | (b[33:0] & c[33:0]), 1'b0};
              next = next + 2;
            end
          end
          for (i = 0; i < 20; i = i + 1) begin
            if (i >= have - have % 3 && i < have) begin
              vector[next] = vector[i];
              next = next + 1;
            end
          end
          have = next;
        end
      end
      carry_save = {vector[3], vector[2], vector[1], vector[0]};
    end
  endfunction

  // STAGE 1, m2 IN CARRY-SAVE FORM
  // With x = -s 2^15 + u, x^2 = u^2 + s 2^30 - s u 2^16. The folded rows of u^2 pair up
  // without overlap (i with i + 8), and -s u 2^16 is a row of inverted bits. Modulo 2^32 the
  // two squares owe the constant 2 (2^31 + 2^16) = 2^17, placed in a free column of row 1.
  reg signed [15:0] re1;
  reg signed [15:0] im1;
  reg        [2:0]  frame1;
  reg        [31:0] magnitude_vector0;
  reg        [31:1] magnitude_vector1;
  reg        [31:5] magnitude_vector2;
  reg        [31:10] magnitude_vector3;

  reg        [699:0] magnitude_rows;
  reg        [139:0] magnitude_vectors;
  reg        [16:0]  folded;
  reg        [34:0]  sign_row;
  integer            row;
  integer            part;

  always @(*) begin
    magnitude_rows = 700'd0;
    for (part = 0; part < 2; part = part + 1) begin
      folded = (part == 0) ? {2'd0, sample_re[14:0]} : {2'd0, sample_im[14:0]};
      for (row = 0; row < 7; row = row + 1) begin
        magnitude_rows[35 * (9 * part + row) +: 35] = square_row(folded, row) | square_row(folded, row + 8);
      end
      magnitude_rows[35 * (9 * part + 7) +: 35] = square_row(folded, 7);
      sign_row = 35'd0;
      for (row = 0; row < 15; row = row + 1) begin
        sign_row[16 + row] = ~((part == 0 ? sample_re[15] : sample_im[15]) & folded[row]);
      end
      magnitude_rows[35 * (9 * part + 8) +: 35] = sign_row;
      magnitude_rows[35 * (9 * part) + 30] = (part == 0) ? sample_re[15] : sample_im[15];
    end
    magnitude_rows[35 * 1 + 17] = 1'b1;
    magnitude_vectors = carry_save(magnitude_rows, 18);
  end

  always @(posedge clk) begin
    re1 <= sample_re;
    im1 <= sample_im;
    magnitude_vector0 <= magnitude_vectors[31:0];
    magnitude_vector1 <= magnitude_vectors[66:36];
    magnitude_vector2 <= magnitude_vectors[101:75];
    magnitude_vector3 <= magnitude_vectors[136:115];
  end

  // STAGE 2, g = rnd(m2, 15) AS TRUNCATION AND ROUND-UP BIT
  reg signed [15:0] re2;
  reg signed [15:0] im2;
  reg        [2:0]  frame2;
  reg        [16:0] g_floor_re;         // one copy for each product, to halve the fan-out
  reg        [16:0] g_floor_im;
  reg signed [15:0] re2_upper;          // copies for the upper rows of each product
  reg signed [15:0] im2_upper;
  reg               g_up_re;
  reg               g_up_im;

  // The round-up bit takes its own 16-bit sum, so that it does not wait for the full carry.
  wire [31:0] magnitude_term0 = magnitude_vector0;
  wire [31:0] magnitude_term1 = {magnitude_vector1, 1'd0};
  wire [31:0] magnitude_term2 = {magnitude_vector2, 5'd0};
  wire [31:0] magnitude_term3 = {magnitude_vector3, 10'd0};
  wire [31:0] magnitude = magnitude_term0 + magnitude_term1 + magnitude_term2 + magnitude_term3;
  wire [15:0] magnitude_low = magnitude_term0[15:0] + magnitude_term1[15:0]
                              + magnitude_term2[15:0] + magnitude_term3[15:0];

  always @(posedge clk) begin
    re2 <= re1;
    im2 <= im1;
    re2_upper <= re1;
    im2_upper <= im1;
    g_floor_re <= magnitude[31:15];
    g_floor_im <= magnitude[31:15];
    g_up_re <= round_up(magnitude_low);
    g_up_im <= round_up(magnitude_low);
  end

  // STAGE 3, x (g_floor + g_up) IN CARRY-SAVE FORM
  // Seventeen rows of g_floor and one of g_up. The 18 inversions owe -2^15 2^18 = 2^32
  // modulo 2^33, the width in which the product is exact.
  reg signed [15:0] re3;
  reg signed [15:0] im3;
  reg        [2:0]  frame3;
  reg        [32:0] cube_re_vector0;
  reg        [24:5] cube_re_vector1;
  reg        [32:0] cube_re_vector2;
  reg        [32:11] cube_re_vector3;
  reg        [32:0] cube_im_vector0;
  reg        [24:5] cube_im_vector1;
  reg        [32:0] cube_im_vector2;
  reg        [32:11] cube_im_vector3;

  reg        [699:0] cube_re_rows;
  reg        [699:0] cube_im_rows;
  reg        [139:0] cube_re_vectors;
  reg        [139:0] cube_im_vectors;
  integer            weight;

  always @(*) begin
    cube_re_rows = 700'd0;
    cube_im_rows = 700'd0;
    for (weight = 0; weight < 9; weight = weight + 1) begin
      cube_re_rows[35 * weight +: 35] = signed_row(re2, g_floor_re[weight], weight);
      cube_im_rows[35 * weight +: 35] = signed_row(im2, g_floor_im[weight], weight);
    end
    for (weight = 9; weight < 17; weight = weight + 1) begin
      cube_re_rows[35 * weight +: 35] = signed_row(re2_upper, g_floor_re[weight], weight);
      cube_im_rows[35 * weight +: 35] = signed_row(im2_upper, g_floor_im[weight], weight);
    end
    cube_re_rows[35 * 17 +: 35] = signed_row(re2, g_up_re, 0);
    cube_im_rows[35 * 17 +: 35] = signed_row(im2, g_up_im, 0);
    cube_re_rows[32] = 1'b1;
    cube_im_rows[32] = 1'b1;
    cube_re_vectors = carry_save(cube_re_rows, 18);
    cube_im_vectors = carry_save(cube_im_rows, 18);
  end

  always @(posedge clk) begin
    re3 <= re2;
    im3 <= im2;
    cube_re_vector0 <= cube_re_vectors[32:0];
    cube_re_vector1 <= cube_re_vectors[59:40];
    cube_re_vector2 <= cube_re_vectors[102:70];
    cube_re_vector3 <= cube_re_vectors[137:116];
    cube_im_vector0 <= cube_im_vectors[32:0];
    cube_im_vector1 <= cube_im_vectors[59:40];
    cube_im_vector2 <= cube_im_vectors[102:70];
    cube_im_vector3 <= cube_im_vectors[137:116];
  end

  // STAGE 4, x g WITH A CARRY SPLIT AT BIT 16
  // The two halves are added apart and the carry out of the low half (0 to 3) is registered.
  // The next stage adds it back ahead of the rounding.
  reg signed [15:0] re4;
  reg signed [15:0] im4;
  reg signed [15:0] re4_upper;
  reg signed [15:0] im4_upper;
  reg        [2:0]  frame4;
  reg        [16:0] cube_re_high;
  reg        [16:0] cube_im_high;
  reg        [15:0] cube_re_low;
  reg        [15:0] cube_im_low;
  reg        [1:0]  cube_re_carry;
  reg        [1:0]  cube_im_carry;

  wire [32:0] cube_re_term1 = {8'd0, cube_re_vector1, 5'd0};
  wire [32:0] cube_re_term3 = {cube_re_vector3, 11'd0};
  wire [32:0] cube_im_term1 = {8'd0, cube_im_vector1, 5'd0};
  wire [32:0] cube_im_term3 = {cube_im_vector3, 11'd0};
  wire [17:0] cube_re_low_sum = {2'd0, cube_re_vector0[15:0]} + {2'd0, cube_re_term1[15:0]}
                                + {2'd0, cube_re_vector2[15:0]} + {2'd0, cube_re_term3[15:0]};
  wire [17:0] cube_im_low_sum = {2'd0, cube_im_vector0[15:0]} + {2'd0, cube_im_term1[15:0]}
                                + {2'd0, cube_im_vector2[15:0]} + {2'd0, cube_im_term3[15:0]};

  always @(posedge clk) begin
    re4 <= re3;
    im4 <= im3;
    re4_upper <= re3;
    im4_upper <= im3;
    cube_re_high <= cube_re_vector0[32:16] + cube_re_term1[32:16] + cube_re_vector2[32:16] + cube_re_term3[32:16];
    cube_im_high <= cube_im_vector0[32:16] + cube_im_term1[32:16] + cube_im_vector2[32:16] + cube_im_term3[32:16];
    cube_re_low <= cube_re_low_sum[15:0];
    cube_im_low <= cube_im_low_sum[15:0];
    cube_re_carry <= cube_re_low_sum[17:16];
    cube_im_carry <= cube_im_low_sum[17:16];
  end

  wire [16:0] cube_re_upper = cube_re_high + {15'd0, cube_re_carry};
  wire [16:0] cube_im_upper = cube_im_high + {15'd0, cube_im_carry};
  wire [34:0] cube_re = {{2{cube_re_upper[16]}}, cube_re_upper, cube_re_low};
  wire [34:0] cube_im = {{2{cube_im_upper[16]}}, cube_im_upper, cube_im_low};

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

      // STAGE 2, COPY OF g FOR ITS SQUARE
      reg [16:0] g_floor_square;
      reg        g_up_square;

      always @(posedge clk) begin
        g_floor_square <= magnitude[31:15];
        g_up_square <= round_up(magnitude[15:0]);
      end

      // STAGE 3, g^2 IN CARRY-SAVE FORM
      // g^2 = g_floor^2 + g_up (2 g_floor + 1). The folded rows of g_floor^2 pair up without
      // overlap (i with i + 9). g is at most 2^16, so g^2 is exact modulo 2^33.
      reg [32:0] square_vector0;
      reg [32:5] square_vector1;
      reg [31:13] square_vector2;
      reg [17:0] square_vector3;

      reg [699:0] square_rows;
      reg [139:0] square_vectors;
      integer     pair;

      always @(*) begin
        square_rows = 700'd0;
        for (pair = 0; pair < 8; pair = pair + 1) begin
          square_rows[35 * pair +: 35] = square_row(g_floor_square, pair) | square_row(g_floor_square, pair + 9);
        end
        square_rows[35 * 8 +: 35] = square_row(g_floor_square, 8);
        square_rows[35 * 9 +: 35] = g_up_square ? {17'd0, g_floor_square, 1'b1} : 35'd0;
        square_vectors = carry_save(square_rows, 10);
      end

      always @(posedge clk) begin
        square_vector0 <= square_vectors[32:0];
        square_vector1 <= square_vectors[67:40];
        square_vector2 <= square_vectors[101:83];
        square_vector3 <= square_vectors[122:105];
      end

      // STAGE 4, h = rnd(g^2, 15) AS TRUNCATION AND ROUND-UP BIT
      reg  [17:0] h_floor_re;
      reg  [17:0] h_floor_im;
      reg         h_up_re;
      reg         h_up_im;

      wire [32:0] square_term1 = {square_vector1, 5'd0};
      wire [32:0] square_term2 = {1'd0, square_vector2, 13'd0};
      wire [32:0] square_term3 = {15'd0, square_vector3};
      wire [32:0] g_squared = square_vector0 + square_term1 + square_term2 + square_term3;
      wire [15:0] g_squared_low = square_vector0[15:0] + square_term1[15:0]
                                  + square_term2[15:0] + square_term3[15:0];

      always @(posedge clk) begin
        h_floor_re <= g_squared[32:15];
        h_floor_im <= g_squared[32:15];
        h_up_re <= round_up(g_squared_low);
        h_up_im <= round_up(g_squared_low);
      end

      // STAGE 5, x (h_floor + h_up) IN CARRY-SAVE FORM
      // Eighteen rows of h_floor and one of h_up. The 19 inversions owe -2^15 2^19 = 2^33
      // modulo 2^34, the width in which the product is exact.
      reg signed [15:0] re5;
      reg signed [15:0] im5;
      reg        [2:0]  frame5;
      reg        [15:0] cube_re5;
      reg        [15:0] cube_im5;
      reg        [33:0] fifth_re_vector0;
      reg        [24:5] fifth_re_vector1;
      reg        [33:0] fifth_re_vector2;
      reg        [33:11] fifth_re_vector3;
      reg        [33:0] fifth_im_vector0;
      reg        [24:5] fifth_im_vector1;
      reg        [33:0] fifth_im_vector2;
      reg        [33:11] fifth_im_vector3;

      reg        [699:0] fifth_re_rows;
      reg        [699:0] fifth_im_rows;
      reg        [139:0] fifth_re_vectors;
      reg        [139:0] fifth_im_vectors;
      integer            fifth_weight;

      always @(*) begin
        fifth_re_rows = 700'd0;
        fifth_im_rows = 700'd0;
        for (fifth_weight = 0; fifth_weight < 9; fifth_weight = fifth_weight + 1) begin
          fifth_re_rows[35 * fifth_weight +: 35] = signed_row(re4, h_floor_re[fifth_weight], fifth_weight);
          fifth_im_rows[35 * fifth_weight +: 35] = signed_row(im4, h_floor_im[fifth_weight], fifth_weight);
        end
        for (fifth_weight = 9; fifth_weight < 18; fifth_weight = fifth_weight + 1) begin
          fifth_re_rows[35 * fifth_weight +: 35] = signed_row(re4_upper, h_floor_re[fifth_weight], fifth_weight);
          fifth_im_rows[35 * fifth_weight +: 35] = signed_row(im4_upper, h_floor_im[fifth_weight], fifth_weight);
        end
        fifth_re_rows[35 * 18 +: 35] = signed_row(re4, h_up_re, 0);
        fifth_im_rows[35 * 18 +: 35] = signed_row(im4, h_up_im, 0);
        fifth_re_rows[33] = 1'b1;
        fifth_im_rows[33] = 1'b1;
        fifth_re_vectors = carry_save(fifth_re_rows, 19);
        fifth_im_vectors = carry_save(fifth_im_rows, 19);
      end

      always @(posedge clk) begin
        re5 <= re4;
        im5 <= im4;
        cube_re5 <= round_saturate(cube_re);
        cube_im5 <= round_saturate(cube_im);
        fifth_re_vector0 <= fifth_re_vectors[33:0];
        fifth_re_vector1 <= fifth_re_vectors[59:40];
        fifth_re_vector2 <= fifth_re_vectors[103:70];
        fifth_re_vector3 <= fifth_re_vectors[138:116];
        fifth_im_vector0 <= fifth_im_vectors[33:0];
        fifth_im_vector1 <= fifth_im_vectors[59:40];
        fifth_im_vector2 <= fifth_im_vectors[103:70];
        fifth_im_vector3 <= fifth_im_vectors[138:116];
      end

      // STAGE 6, x h
      reg signed [15:0] re6;
      reg signed [15:0] im6;
      reg        [2:0]  frame6;
      reg        [15:0] cube_re6;
      reg        [15:0] cube_im6;
      reg        [17:0] fifth_re_high;
      reg        [17:0] fifth_im_high;
      reg        [15:0] fifth_re_low;
      reg        [15:0] fifth_im_low;
      reg        [1:0]  fifth_re_carry;
      reg        [1:0]  fifth_im_carry;

      // Carry split at bit 16, as for x g
      wire [33:0] fifth_re_term1 = {9'd0, fifth_re_vector1, 5'd0};
      wire [33:0] fifth_re_term3 = {fifth_re_vector3, 11'd0};
      wire [33:0] fifth_im_term1 = {9'd0, fifth_im_vector1, 5'd0};
      wire [33:0] fifth_im_term3 = {fifth_im_vector3, 11'd0};
      wire [17:0] fifth_re_low_sum = {2'd0, fifth_re_vector0[15:0]} + {2'd0, fifth_re_term1[15:0]}
                                     + {2'd0, fifth_re_vector2[15:0]} + {2'd0, fifth_re_term3[15:0]};
      wire [17:0] fifth_im_low_sum = {2'd0, fifth_im_vector0[15:0]} + {2'd0, fifth_im_term1[15:0]}
                                     + {2'd0, fifth_im_vector2[15:0]} + {2'd0, fifth_im_term3[15:0]};

      always @(posedge clk) begin
        re6 <= re5;
        im6 <= im5;
        cube_re6 <= cube_re5;
        cube_im6 <= cube_im5;
        fifth_re_high <= fifth_re_vector0[33:16] + fifth_re_term1[33:16] + fifth_re_vector2[33:16] + fifth_re_term3[33:16];
        fifth_im_high <= fifth_im_vector0[33:16] + fifth_im_term1[33:16] + fifth_im_vector2[33:16] + fifth_im_term3[33:16];
        fifth_re_low <= fifth_re_low_sum[15:0];
        fifth_im_low <= fifth_im_low_sum[15:0];
        fifth_re_carry <= fifth_re_low_sum[17:16];
        fifth_im_carry <= fifth_im_low_sum[17:16];
      end

      wire [17:0] fifth_re_upper = fifth_re_high + {16'd0, fifth_re_carry};
      wire [17:0] fifth_im_upper = fifth_im_high + {16'd0, fifth_im_carry};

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
          out_re <= round_saturate({fifth_re_upper[17], fifth_re_upper, fifth_re_low});
          out_im <= round_saturate({fifth_im_upper[17], fifth_im_upper, fifth_im_low});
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
