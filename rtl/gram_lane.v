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
  reg [9:1]  stage_valid;
  reg [9:1]  stage_first;
  reg [10:1] stage_last;
  reg [6:0]  select_1;
  reg [6:0]  select_2;
  reg [6:0]  select_3;

  always @(posedge clk) begin
    if (rst) begin
      stage_valid <= 9'd0;
      stage_first <= 9'd0;
      stage_last <= 10'd0;
    end else begin
      stage_valid <= {stage_valid[8:1], reading};
      stage_first <= {stage_first[8:1], reading && bin == 7'd0};
      stage_last <= {stage_last[9:1], reading && bin == 7'd127};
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

  // WEIGHT MULTIPLY, PARTIAL PRODUCTS
  // Both products split the 16-bit sample into a signed high byte and an unsigned low byte.
  wire signed [8:0] second_re_low = {1'b0, operand_second[7:0]};
  wire signed [7:0] second_re_high = operand_second[15:8];
  wire signed [8:0] second_im_low = {1'b0, operand_second[23:16]};
  wire signed [7:0] second_im_high = operand_second[31:24];

  reg signed [25:0] weighted_rr_low;
  reg signed [24:0] weighted_rr_high;
  reg signed [25:0] weighted_ii_low;
  reg signed [24:0] weighted_ii_high;
  reg signed [25:0] weighted_ri_low;
  reg signed [24:0] weighted_ri_high;
  reg signed [25:0] weighted_ir_low;
  reg signed [24:0] weighted_ir_high;
  reg        [31:0] first_5;

  always @(posedge clk) begin
    if (stage_valid[4]) begin
      weighted_rr_low <= weight_re * second_re_low;
      weighted_rr_high <= weight_re * second_re_high;
      weighted_ii_low <= weight_im * second_im_low;
      weighted_ii_high <= weight_im * second_im_high;
      weighted_ri_low <= weight_re * second_im_low;
      weighted_ri_high <= weight_re * second_im_high;
      weighted_ir_low <= weight_im * second_re_low;
      weighted_ir_high <= weight_im * second_re_high;
      first_5 <= operand_first;
    end
  end

  // WEIGHT MULTIPLY, SUMS
  wire [33:0] weighted_rr = {weighted_rr_high[24], weighted_rr_high, 8'd0} + {{8{weighted_rr_low[25]}}, weighted_rr_low};
  wire [33:0] weighted_ii = {weighted_ii_high[24], weighted_ii_high, 8'd0} + {{8{weighted_ii_low[25]}}, weighted_ii_low};
  wire [33:0] weighted_ri = {weighted_ri_high[24], weighted_ri_high, 8'd0} + {{8{weighted_ri_low[25]}}, weighted_ri_low};
  wire [33:0] weighted_ir = {weighted_ir_high[24], weighted_ir_high, 8'd0} + {{8{weighted_ir_low[25]}}, weighted_ir_low};

  reg [33:0] weighted_re;
  reg [33:0] weighted_im;
  reg [31:0] first_6;

  always @(posedge clk) begin
    if (stage_valid[5]) begin
      weighted_re <= weighted_rr - weighted_ii;
      weighted_im <= weighted_ri + weighted_ir;
      first_6 <= first_5;
    end
  end

  // ROUND TO 18 BITS
  // Convergent rounding by 14 bits, then the clamp, which only a cross operand can reach.
  function [17:0] round_clamp;
    input [33:0] value;
    reg         round_up;
    reg  [19:0] rounded;
    begin
      round_up = value[13] && (value[14] || value[12:0] != 13'd0);
      rounded = value[33:14] + {19'd0, round_up};
      if (rounded[19:17] == 3'b000 || rounded[19:17] == 3'b111) begin
        round_clamp = rounded[17:0];
      end else if (rounded[19]) begin
        round_clamp = 18'h20000;
      end else begin
        round_clamp = 18'h1FFFF;
      end
    end
  endfunction

  reg signed [17:0] operand_re;
  reg signed [17:0] operand_im;
  reg        [31:0] first_7;

  always @(posedge clk) begin
    if (stage_valid[6]) begin
      operand_re <= round_clamp(weighted_re);
      operand_im <= round_clamp(weighted_im);
      first_7 <= first_6;
    end
  end

  // CONJUGATE PRODUCT, PARTIAL PRODUCTS
  wire signed [8:0] first_re_low = {1'b0, first_7[7:0]};
  wire signed [7:0] first_re_high = first_7[15:8];
  wire signed [8:0] first_im_low = {1'b0, first_7[23:16]};
  wire signed [7:0] first_im_high = first_7[31:24];

  reg signed [26:0] product_rr_low;
  reg signed [25:0] product_rr_high;
  reg signed [26:0] product_ii_low;
  reg signed [25:0] product_ii_high;
  reg signed [26:0] product_ri_low;
  reg signed [25:0] product_ri_high;
  reg signed [26:0] product_ir_low;
  reg signed [25:0] product_ir_high;

  always @(posedge clk) begin
    if (stage_valid[7]) begin
      product_rr_low <= operand_re * first_re_low;
      product_rr_high <= operand_re * first_re_high;
      product_ii_low <= operand_im * first_im_low;
      product_ii_high <= operand_im * first_im_high;
      product_ri_low <= operand_im * first_re_low;
      product_ri_high <= operand_im * first_re_high;
      product_ir_low <= operand_re * first_im_low;
      product_ir_high <= operand_re * first_im_high;
    end
  end

  // CONJUGATE PRODUCT, SUMS
  wire [34:0] product_rr = {product_rr_high[25], product_rr_high, 8'd0} + {{8{product_rr_low[26]}}, product_rr_low};
  wire [34:0] product_ii = {product_ii_high[25], product_ii_high, 8'd0} + {{8{product_ii_low[26]}}, product_ii_low};
  wire [34:0] product_ri = {product_ri_high[25], product_ri_high, 8'd0} + {{8{product_ri_low[26]}}, product_ri_low};
  wire [34:0] product_ir = {product_ir_high[25], product_ir_high, 8'd0} + {{8{product_ir_low[26]}}, product_ir_low};

  reg [34:0] product_re;
  reg [34:0] product_im;

  always @(posedge clk) begin
    if (stage_valid[8]) begin
      product_re <= product_rr + product_ii;
      product_im <= product_ri - product_ir;
    end
  end

  // BIN ACCUMULATOR
  wire [41:0] bin_product_re = {{7{product_re[34]}}, product_re};
  wire [41:0] bin_product_im = {{7{product_im[34]}}, product_im};

  reg [41:0] bin_sum_re;
  reg [41:0] bin_sum_im;

  always @(posedge clk) begin
    if (stage_valid[9]) begin
      if (stage_first[9]) begin
        bin_sum_re <= bin_product_re;
        bin_sum_im <= bin_product_im;
      end else begin
        bin_sum_re <= bin_sum_re + bin_product_re;
        bin_sum_im <= bin_sum_im + bin_product_im;
      end
    end
  end

  // FOLD
  reg [4:0] fold_count;

  always @(posedge clk) begin
    if (rst || block_start) begin
      fold_valid <= 1'b0;
      fold_count <= 5'd0;
    end else begin
      fold_valid <= stage_last[10];
      if (stage_last[10]) begin
        if (fold_count == LAST_ENTRY) begin
          fold_count <= 5'd0;
        end else begin
          fold_count <= fold_count + 5'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (stage_last[10]) begin
      fold_entry <= fold_count;
      fold_re <= bin_sum_re;
      fold_im <= bin_sum_im;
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
