// Clock gate cell: a latch open while CLK is low, then an AND.
module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
  reg enabled;

  always @(*) begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;
endmodule

// The capture buffer's read data is left free: any sequence of words.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);
  (* anyseq *) wire [63:0] any_word;
  assign rd_out = any_word;
endmodule
