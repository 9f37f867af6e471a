// Two copies of the entry sums whose fold_entry inputs agree only in cycles with fold_valid.
module sums_miter (
  input wire        clk,
  input wire        rst,
  input wire        run_start,
  input wire        fold_valid,
  input wire [4:0]  fold_entry,
  input wire [4:0]  fold_entry_other,
  input wire [41:0] fold_re,
  input wire [41:0] fold_im,
  input wire        sum_req,
  input wire [6:0]  sum_addr
);

  wire        folded_gold, folded_other;
  wire        ack_gold, ack_other;
  wire [31:0] rdata_gold, rdata_other;

  gram_sums gold (
    .clk (clk), .rst (rst), .run_start (run_start), .fold_valid (fold_valid), .fold_entry (fold_entry),
    .fold_re (fold_re), .fold_im (fold_im), .block_folded (folded_gold),
    .sum_req (sum_req), .sum_addr (sum_addr), .sum_ack (ack_gold), .sum_rdata (rdata_gold)
  );

  gram_sums other (
    .clk (clk), .rst (rst), .run_start (run_start), .fold_valid (fold_valid), .fold_entry (fold_entry_other),
    .fold_re (fold_re), .fold_im (fold_im), .block_folded (folded_other),
    .sum_req (sum_req), .sum_addr (sum_addr), .sum_ack (ack_other), .sum_rdata (rdata_other)
  );

`ifndef ANY_ENTRY
  always @(*) assume (!fold_valid || fold_entry_other == fold_entry);
`endif

  // OUTPUTS
  always @(*) begin
    assert (folded_gold == folded_other);
    assert (ack_gold == ack_other);
    assert (rdata_gold == rdata_other);
  end

endmodule
