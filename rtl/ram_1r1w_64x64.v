// One-read one-write 64x64 register-file wrapper with a bit write mask, disabled during scan shift.
module ram_1r1w_64x64 (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        ren,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [5:0]  waddr,
  input  wire [63:0] wmask,
  input  wire [63:0] wdata
);

  fakeregfile_64x64 u_mem (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren & ~scan_en),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen & ~scan_en),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata)
  );

endmodule
