// Gram lane: one weighted conjugate product a cycle, summed over the 128 bins of every entry.
module gram_lane #(
  parameter NUM_BASIS = 4
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         block_start,
  input  wire         spectrum_done,
  output reg  [2:0]   spec_read_enable,
  output wire [6:0]   spec_read_addr,
  input  wire [191:0] spec_data,
  output wire         weight_read,
  output reg  [6:0]   weight_addr,
  input  wire [47:0]  weight_data,
  output reg          fold_valid,
  output reg  [4:0]   fold_entry,
  output reg  [41:0]  fold_re,
  output reg  [41:0]  fold_im
);

  localparam [31:0] BASIS = NUM_BASIS;
  localparam [31:0] ENTRIES = NUM_BASIS * (NUM_BASIS + 1) / 2 + NUM_BASIS;
  localparam [2:0]  LAST_SPECTRUM = BASIS[2:0];
  localparam [4:0]  LAST_ENTRY = ENTRIES[4:0] - 5'd1;

  // ENTRY SEQUENCE
  // Spectrum k brings G(1,k) .. G(k,k) and C(k). Row k + 1 of spectrum k stands for C(k). The sequence
  // returns to G(1,1) as C(K) starts, so the lane is ready for the next block even if its clock was
  // stopped across block_start.
  reg       reading;
  reg [6:0] bin;
  reg [2:0] ready;           // spectra complete in this block
  reg [2:0] next_spectrum;
  reg [2:0] next_row;
  reg [4:0] entries_started;
  reg [2:0] first_slot;
  reg [2:0] second_slot;
  reg       cross_entry;

  wire       entry_end = !reading || bin == 7'd127;
  wire       next_complete = next_spectrum <= ready || spectrum_done;
  wire       start = entry_end && next_complete;
  wire       next_cross = next_row > next_spectrum;
  wire       last_entry = next_cross && next_spectrum == LAST_SPECTRUM;
  wire [2:0] next_first_slot = next_cross ? next_spectrum : next_row;
  wire [2:0] next_second_slot = next_cross ? 3'd0 : next_spectrum;
  wire [2:0] next_macros = (3'b001 << next_first_slot[2:1]) | (3'b001 << next_second_slot[2:1]);

  always @(posedge clk) begin
    if (rst || block_start) begin
      reading <= 1'b0;
      ready <= 3'd0;
      next_spectrum <= 3'd1;
      next_row <= 3'd1;
      entries_started <= 5'd0;
      spec_read_enable <= 3'b000;
    end else begin
      if (spectrum_done) begin
        ready <= ready + 3'd1;
      end
      if (start) begin
        reading <= 1'b1;
        spec_read_enable <= next_macros;
        entries_started <= entries_started + 5'd1;
        if (last_entry) begin
          ready <= 3'd0;
          entries_started <= 5'd0;
          next_spectrum <= 3'd1;
          next_row <= 3'd1;
        end else if (next_cross) begin
          next_spectrum <= next_spectrum + 3'd1;
          next_row <= 3'd1;
        end else begin
          next_row <= next_row + 3'd1;
        end
      end else if (entry_end) begin
        reading <= 1'b0;
        spec_read_enable <= 3'b000;
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      bin <= 7'd0;
      weight_addr <= 7'd0;
      first_slot <= next_first_slot;
      second_slot <= next_second_slot;
      cross_entry <= next_cross;
    end else if (!entry_end) begin
      bin <= bin + 7'd1;
      weight_addr <= weight_addr + 7'd1;
    end
  end

  assign spec_read_addr = bin;
  assign weight_read = reading;

  // STAGE CONTROL
  // Stage n holds the bin that was read n cycles earlier. Read data arrive at stage 3.
  reg [10:1] stage_valid;
  reg [10:1] stage_first;
  reg [11:1] stage_last;
  reg [6:0]  select_1;
  reg [6:0]  select_2;
  reg [6:0]  select_3;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 10'd0;
      stage_first <= 10'd0;
      stage_last <= 11'd0;
    end else begin
      stage_valid <= {stage_valid[9:1], reading};
      stage_first <= {stage_first[9:1], reading && bin == 7'd0};
      stage_last <= {stage_last[10:1], reading && bin == 7'd127};
    end
  end

  always @(posedge clk) begin
    select_1 <= {cross_entry, second_slot, first_slot};
    select_2 <= select_1;
    select_3 <= select_2;
  end

  // OPERAND SELECT
  wire [2:0]  select_first = select_3[2:0];
  wire [2:0]  select_second = select_3[5:3];
  wire        select_cross = select_3[6];
  wire [31:0] first_word = spec_data[select_first * 32 +: 32];
  wire [31:0] second_word = spec_data[select_second * 32 +: 32];

  reg        [31:0] operand_first;
  reg        [31:0] operand_second;
  reg signed [16:0] weight_re;
  reg signed [16:0] weight_im;

  always @(posedge clk) begin
    if (stage_valid[3]) begin
      operand_first <= first_word;
      operand_second <= second_word;
      if (select_cross) begin
        weight_re <= {weight_data[31], weight_data[31:16]};
        weight_im <= {weight_data[47], weight_data[47:32]};
      end else begin
        weight_re <= {1'b0, weight_data[15:0]};
        weight_im <= 17'd0;
      end
    end
  end

  // BOOTH PRODUCTS IN CARRY-SAVE FORM
  // Every product is a radix-4 Booth product of an 18-bit multiplicand and a 16-bit operand, left as
  // three vectors that add to the product modulo 2^42. Each digit is {negate, double, single}.
  // Negating the operand only flips every negate bit, so that a difference costs nothing.
  function [23:0] booth_recode;
    input [15:0] value;
    input        negate;
    integer      digit;
    reg          low;
    begin
      for (digit = 0; digit < 8; digit = digit + 1) begin
        low = digit == 0 ? 1'b0 : value[2 * digit - 1];
        booth_recode[3 * digit] = value[2 * digit] ^ low;
        booth_recode[3 * digit + 1] = (value[2 * digit + 1] && !value[2 * digit] && !low) ||
                                      (!value[2 * digit + 1] && value[2 * digit] && low);
        booth_recode[3 * digit + 2] = value[2 * digit + 1] ^ negate;
      end
    end
  endfunction

  function [83:0] compress;
    input [41:0] first;
    input [41:0] second;
    input [41:0] third;
    begin
      compress[41:0] = first ^ second ^ third;
      compress[83:42] = {(first[40:0] & second[40:0]) | (first[40:0] & third[40:0]) |
                         (second[40:0] & third[40:0]), 1'b0};
    end
  endfunction

  // Each row carries its inverted sign bit instead of a sign extension, and one constant row takes
  // the sum of the removed sign weights. The +1 of a negated row sits in the free low bits of the
  // next row, the last one in the constant row. Three levels of 3:2 compressors take the nine rows
  // to three vectors, which is as deep as the stage allows after the row select.
  localparam [41:0] SIGN_CONSTANT = 42'd0 - 42'h155540000;    // minus 2^18 + 2^20 + .. + 2^32

  function [125:0] booth_product;
    input [47:0]  recoded;        // two copies, for the low 10 and the high 9 bits of every row
    input [17:0]  multiplicand;
    reg   [18:0]  magnitude;
    reg   [18:0]  row_value;
    reg   [377:0] rows;
    reg   [83:0]  level_1a;
    reg   [83:0]  level_1b;
    reg   [83:0]  level_1c;
    reg   [83:0]  level_2a;
    reg   [83:0]  level_2b;
    reg   [2:0]   digit_value;
    integer       digit;
    integer       bit_index;
    begin
      rows = 378'd0;
      for (digit = 0; digit < 8; digit = digit + 1) begin
        for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin
          digit_value = bit_index < 10 ? recoded[3 * digit +: 3] : recoded[24 + 3 * digit +: 3];
          if (digit_value[0]) begin
            magnitude[bit_index] = bit_index == 18 ? multiplicand[17] : multiplicand[bit_index];
          end else if (digit_value[1]) begin
            magnitude[bit_index] = bit_index == 0 ? 1'b0 : multiplicand[bit_index - 1];
          end else begin
            magnitude[bit_index] = 1'b0;
          end
          row_value[bit_index] = magnitude[bit_index] ^ digit_value[2];
        end
        rows[42 * digit + 2 * digit +: 19] = {!row_value[18], row_value[17:0]};
        rows[42 * (digit + 1) + 2 * digit] = recoded[3 * digit + 2];
      end
      rows[42 * 8 +: 42] = rows[42 * 8 +: 42] | SIGN_CONSTANT;

      level_1a = compress(rows[0 +: 42], rows[42 +: 42], rows[84 +: 42]);
      level_1b = compress(rows[126 +: 42], rows[168 +: 42], rows[210 +: 42]);
      level_1c = compress(rows[252 +: 42], rows[294 +: 42], rows[336 +: 42]);
      level_2a = compress(level_1a[41:0], level_1a[83:42], level_1b[41:0]);
      level_2b = compress(level_1b[83:42], level_1c[41:0], level_1c[83:42]);
      booth_product[83:0] = compress(level_2a[41:0], level_2a[83:42], level_2b[41:0]);
      booth_product[125:84] = level_2b[83:42];
    end
  endfunction

  // Six vectors to two, in three levels
  function [83:0] compress_six;
    input [125:0] first;
    input [125:0] second;
    reg   [83:0]  level_1a;
    reg   [83:0]  level_1b;
    reg   [83:0]  level_2;
    begin
      level_1a = compress(first[41:0], first[83:42], first[125:84]);
      level_1b = compress(second[41:0], second[83:42], second[125:84]);
      level_2 = compress(level_1a[41:0], level_1a[83:42], level_1b[41:0]);
      compress_six = compress(level_2[41:0], level_2[83:42], level_1b[83:42]);
    end
  endfunction

  // WEIGHT MULTIPLY, RECODE
  // Each product has its own copy of the recoded operand and of the weight, and the recoded operand
  // has one copy for each half of the rows, to cut their fanout.
  // The ii product takes the negated operand, so that the real part is a sum.
  reg [47:0] weighted_rr_recoded;
  reg [47:0] weighted_ii_recoded;
  reg [47:0] weighted_ri_recoded;
  reg [47:0] weighted_ir_recoded;
  reg [17:0] weighted_rr_multiplicand;
  reg [17:0] weighted_ii_multiplicand;
  reg [17:0] weighted_ri_multiplicand;
  reg [17:0] weighted_ir_multiplicand;
  reg [31:0] first_5;

  always @(posedge clk) begin
    if (stage_valid[4]) begin
      weighted_rr_recoded <= {2{booth_recode(operand_second[15:0], 1'b0)}};
      weighted_ii_recoded <= {2{booth_recode(operand_second[31:16], 1'b1)}};
      weighted_ri_recoded <= {2{booth_recode(operand_second[31:16], 1'b0)}};
      weighted_ir_recoded <= {2{booth_recode(operand_second[15:0], 1'b0)}};
      weighted_rr_multiplicand <= {weight_re[16], weight_re};
      weighted_ii_multiplicand <= {weight_im[16], weight_im};
      weighted_ri_multiplicand <= {weight_re[16], weight_re};
      weighted_ir_multiplicand <= {weight_im[16], weight_im};
      first_5 <= operand_first;
    end
  end

  // WEIGHT MULTIPLY, PRODUCTS
  // The weighted sums fit in 34 bits, so only those bits of each vector are kept.
  wire [125:0] weighted_rr = booth_product(weighted_rr_recoded, weighted_rr_multiplicand);
  wire [125:0] weighted_ii = booth_product(weighted_ii_recoded, weighted_ii_multiplicand);
  wire [125:0] weighted_ri = booth_product(weighted_ri_recoded, weighted_ri_multiplicand);
  wire [125:0] weighted_ir = booth_product(weighted_ir_recoded, weighted_ir_multiplicand);

  reg [101:0] weighted_rr_vectors;
  reg [101:0] weighted_ii_vectors;
  reg [101:0] weighted_ri_vectors;
  reg [101:0] weighted_ir_vectors;
  reg [31:0]  first_6;

  always @(posedge clk) begin
    if (stage_valid[5]) begin
      weighted_rr_vectors <= {weighted_rr[117:84], weighted_rr[75:42], weighted_rr[33:0]};
      weighted_ii_vectors <= {weighted_ii[117:84], weighted_ii[75:42], weighted_ii[33:0]};
      weighted_ri_vectors <= {weighted_ri[117:84], weighted_ri[75:42], weighted_ri[33:0]};
      weighted_ir_vectors <= {weighted_ir[117:84], weighted_ir[75:42], weighted_ir[33:0]};
      first_6 <= first_5;
    end
  end

  // WEIGHT MULTIPLY, SUMS
  function [125:0] widen_vectors;
    input [101:0] vectors;
    begin
      widen_vectors = {8'd0, vectors[101:68], 8'd0, vectors[67:34], 8'd0, vectors[33:0]};
    end
  endfunction

  wire [83:0] weighted_re_vectors = compress_six(widen_vectors(weighted_rr_vectors),
                                                 widen_vectors(weighted_ii_vectors));
  wire [83:0] weighted_im_vectors = compress_six(widen_vectors(weighted_ri_vectors),
                                                 widen_vectors(weighted_ir_vectors));

  reg [33:0] weighted_re_sum;
  reg [33:0] weighted_re_carry;
  reg [33:0] weighted_im_sum;
  reg [33:0] weighted_im_carry;
  reg [31:0] first_7;

  always @(posedge clk) begin
    if (stage_valid[6]) begin
      weighted_re_sum <= weighted_re_vectors[33:0];
      weighted_re_carry <= weighted_re_vectors[75:42];
      weighted_im_sum <= weighted_im_vectors[33:0];
      weighted_im_carry <= weighted_im_vectors[75:42];
      first_7 <= first_6;
    end
  end

  // WEIGHT MULTIPLY, LOW HALF
  reg [17:0] weighted_re_low;         // bits 16:0 and their carry
  reg [16:0] weighted_re_high_sum;
  reg [16:0] weighted_re_high_carry;
  reg [17:0] weighted_im_low;
  reg [16:0] weighted_im_high_sum;
  reg [16:0] weighted_im_high_carry;
  reg [31:0] first_8;

  always @(posedge clk) begin
    if (stage_valid[7]) begin
      weighted_re_low <= {1'b0, weighted_re_sum[16:0]} + {1'b0, weighted_re_carry[16:0]};
      weighted_re_high_sum <= weighted_re_sum[33:17];
      weighted_re_high_carry <= weighted_re_carry[33:17];
      weighted_im_low <= {1'b0, weighted_im_sum[16:0]} + {1'b0, weighted_im_carry[16:0]};
      weighted_im_high_sum <= weighted_im_sum[33:17];
      weighted_im_high_carry <= weighted_im_carry[33:17];
      first_8 <= first_7;
    end
  end

  // ROUND TO 18 BITS
  // Convergent rounding by 14 bits, then the clamp, which only a cross operand can reach. The high
  // half of the weighted sum is added here together with the rounding increment.
  function [17:0] round_clamp;
    input [17:0] low;
    input [16:0] high_sum;
    input [16:0] high_carry;
    reg          round_up;
    reg   [19:0] rounded;
    begin
      round_up = low[13] && (low[14] || low[12:0] != 13'd0);
      rounded = {high_sum, low[16:14]} + {high_carry, 3'd0} + {16'd0, low[17], 3'd0} + {19'd0, round_up};
      if (rounded[19:17] == 3'b000 || rounded[19:17] == 3'b111) begin
        round_clamp = rounded[17:0];
      end else if (rounded[19]) begin
        round_clamp = 18'h20000;
      end else begin
        round_clamp = 18'h1FFFF;
      end
    end
  endfunction

  wire [17:0] operand_re = round_clamp(weighted_re_low, weighted_re_high_sum, weighted_re_high_carry);
  wire [17:0] operand_im = round_clamp(weighted_im_low, weighted_im_high_sum, weighted_im_high_carry);

  // CONJUGATE PRODUCT, RECODE
  // As in the weight multiply, every product has its own copies. The ir product takes the negated
  // operand, so that the imaginary part is a sum.
  reg [47:0] product_rr_recoded;
  reg [47:0] product_ii_recoded;
  reg [47:0] product_ri_recoded;
  reg [47:0] product_ir_recoded;
  reg [17:0] product_rr_multiplicand;
  reg [17:0] product_ii_multiplicand;
  reg [17:0] product_ri_multiplicand;
  reg [17:0] product_ir_multiplicand;

  always @(posedge clk) begin
    if (stage_valid[8]) begin
      product_rr_recoded <= {2{booth_recode(first_8[15:0], 1'b0)}};
      product_ii_recoded <= {2{booth_recode(first_8[31:16], 1'b0)}};
      product_ri_recoded <= {2{booth_recode(first_8[15:0], 1'b0)}};
      product_ir_recoded <= {2{booth_recode(first_8[31:16], 1'b1)}};
      product_rr_multiplicand <= operand_re;
      product_ii_multiplicand <= operand_im;
      product_ri_multiplicand <= operand_im;
      product_ir_multiplicand <= operand_re;
    end
  end

  // CONJUGATE PRODUCT, PRODUCTS
  // The vectors are kept at the accumulator's 42 bits, because a vector alone has no sign that
  // could be extended.
  reg [125:0] product_rr_vectors;
  reg [125:0] product_ii_vectors;
  reg [125:0] product_ri_vectors;
  reg [125:0] product_ir_vectors;

  always @(posedge clk) begin
    if (stage_valid[9]) begin
      product_rr_vectors <= booth_product(product_rr_recoded, product_rr_multiplicand);
      product_ii_vectors <= booth_product(product_ii_recoded, product_ii_multiplicand);
      product_ri_vectors <= booth_product(product_ri_recoded, product_ri_multiplicand);
      product_ir_vectors <= booth_product(product_ir_recoded, product_ir_multiplicand);
    end
  end

  // BIN ACCUMULATOR
  // The sum stays in carry-save form, so that the loop holds no carry chain. The fold resolves it.
  reg [41:0] bin_sum_re_sum;
  reg [41:0] bin_sum_re_carry;
  reg [41:0] bin_sum_im_sum;
  reg [41:0] bin_sum_im_carry;

  wire [41:0] held_re_sum = stage_first[10] ? 42'd0 : bin_sum_re_sum;
  wire [41:0] held_re_carry = stage_first[10] ? 42'd0 : bin_sum_re_carry;
  wire [41:0] held_im_sum = stage_first[10] ? 42'd0 : bin_sum_im_sum;
  wire [41:0] held_im_carry = stage_first[10] ? 42'd0 : bin_sum_im_carry;

  // Eight vectors to two, in four levels, with the held sum entering at the second
  function [83:0] accumulate;
    input [125:0] first;
    input [125:0] second;
    input [41:0]  held_sum;
    input [41:0]  held_carry;
    reg   [83:0]  level_1a;
    reg   [83:0]  level_1b;
    reg   [83:0]  level_2a;
    reg   [83:0]  level_2b;
    reg   [83:0]  level_3;
    begin
      level_1a = compress(first[41:0], first[83:42], first[125:84]);
      level_1b = compress(second[41:0], second[83:42], second[125:84]);
      level_2a = compress(level_1a[41:0], level_1a[83:42], level_1b[41:0]);
      level_2b = compress(level_1b[83:42], held_sum, held_carry);
      level_3 = compress(level_2a[41:0], level_2a[83:42], level_2b[41:0]);
      accumulate = compress(level_3[41:0], level_3[83:42], level_2b[83:42]);
    end
  endfunction

  wire [83:0] accumulate_re = accumulate(product_rr_vectors, product_ii_vectors, held_re_sum, held_re_carry);
  wire [83:0] accumulate_im = accumulate(product_ri_vectors, product_ir_vectors, held_im_sum, held_im_carry);

  always @(posedge clk) begin
    if (stage_valid[10]) begin
      bin_sum_re_sum <= accumulate_re[41:0];
      bin_sum_re_carry <= accumulate_re[83:42];
      bin_sum_im_sum <= accumulate_im[41:0];
      bin_sum_im_carry <= accumulate_im[83:42];
    end
  end

  // FOLD
  reg [4:0] fold_count;

  always @(posedge clk) begin
    if (rst || block_start) begin
      fold_valid <= 1'b0;
      fold_count <= 5'd0;
    end else begin
      fold_valid <= stage_last[11];
      if (stage_last[11]) begin
        if (fold_count == LAST_ENTRY) begin
          fold_count <= 5'd0;
        end else begin
          fold_count <= fold_count + 5'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (stage_last[11]) begin
      fold_entry <= fold_count;
      fold_re <= bin_sum_re_sum + bin_sum_re_carry;
      fold_im <= bin_sum_im_sum + bin_sum_im_carry;
    end
  end

  // CHECKS
  reg [4:0] entries_available;

  always @(*) begin
    case (ready)
      3'd0: entries_available = 5'd0;
      3'd1: entries_available = 5'd2;
      3'd2: entries_available = 5'd5;
      3'd3: entries_available = 5'd9;
      3'd4: entries_available = 5'd14;
      default: entries_available = 5'd20;
    endcase
  end

  always @(posedge clk) begin
    if (!rst && !block_start && entry_end && entries_started < entries_available) begin
      assert (start) else $error("gram_lane: idle with %0d of %0d available entries started", entries_started,
                                 entries_available);
    end
    if (!rst && spectrum_done) begin
      assert (ready < LAST_SPECTRUM) else $error("gram_lane: more spectra than basis functions in a block");
    end
  end

endmodule
