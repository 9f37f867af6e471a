// The table's read data is left free: any sequence of words.
module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);
  (* anyseq *) wire [63:0] any_word;
  assign rd_out = any_word;
endmodule
