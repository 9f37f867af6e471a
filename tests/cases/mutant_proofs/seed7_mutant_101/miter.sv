// The Gram lane and its mutated copy on the same inputs, from a start of zeros.
module lane_miter (
  input wire         clk,
  input wire         rst,
  input wire         block_start,
  input wire         spectrum_done,
  input wire [191:0] spec_data,
  input wire [47:0]  weight_data
);

  wire [2:0]  read_enable_gold, read_enable_mutant;
  wire [6:0]  read_addr_gold, read_addr_mutant;
  wire        weight_read_gold, weight_read_mutant;
  wire [6:0]  weight_addr_gold, weight_addr_mutant;
  wire        fold_valid_gold, fold_valid_mutant;
  wire [4:0]  fold_entry_gold, fold_entry_mutant;

  gram_lane gold (
    .clk (clk), .rst (rst), .block_start (block_start), .spectrum_done (spectrum_done),
    .spec_read_enable (read_enable_gold), .spec_read_addr (read_addr_gold), .spec_data (spec_data),
    .weight_read (weight_read_gold), .weight_addr (weight_addr_gold), .weight_data (weight_data),
    .fold_valid (fold_valid_gold), .fold_entry (fold_entry_gold), .fold_re (), .fold_im ()
  );

  gram_lane_mutant mutant (
    .clk (clk), .rst (rst), .block_start (block_start), .spectrum_done (spectrum_done),
    .spec_read_enable (read_enable_mutant), .spec_read_addr (read_addr_mutant), .spec_data (spec_data),
    .weight_read (weight_read_mutant), .weight_addr (weight_addr_mutant), .weight_data (weight_data),
    .fold_valid (fold_valid_mutant), .fold_entry (fold_entry_mutant), .fold_re (), .fold_im ()
  );

  // BLOCK START WHILE IDLE
  // A block begins only when the lane has folded every entry it has read. last_read follows the last bin of
  // each entry from its read to its fold, as stage_last does inside the lane.
  reg [10:1] last_read = 10'd0;

  always @(posedge clk) begin
    if (rst) begin
      last_read <= 10'd0;
    end else begin
      last_read <= {last_read[9:1], weight_read_gold && weight_addr_gold == 7'd127};
    end
  end

`ifndef NO_IDLE_START
  always @(*) assume (!(block_start && last_read != 10'd0));
`endif

  // OUTPUTS
  // The sums take fold_entry only with fold_valid, so it is compared only then. fold_re and fold_im are left
  // open, which removes the multipliers, because prove.sh shows that fold_entry does not reach them.
  always @(*) begin
    assert (read_enable_gold == read_enable_mutant);
    assert (read_addr_gold == read_addr_mutant);
    assert (weight_read_gold == weight_read_mutant);
    assert (weight_addr_gold == weight_addr_mutant);
    assert (fold_valid_gold == fold_valid_mutant);
    assert (!fold_valid_gold || fold_entry_gold == fold_entry_mutant);
  end

endmodule
