// FFT feedback delay line on a 64-bit memory, two samples a word.
module fft_delay_ram #(
  parameter DELAY_LOG2  = 8,
  parameter SINGLE_PORT = 1
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire [DELAY_LOG2-1:0] count,        // stage count, low bits
  input  wire [31:0]           din,
  output reg  [31:0]           dout,
  output reg                   ram_enable,   // ce of a single port, ren of a 1R1W
  output reg                   ram_write,
  output reg  [DELAY_LOG2-2:0] ram_addr,
  output wire [63:0]           ram_wdata,
  input  wire [63:0]           ram_rdata
);

  // The word {v(t+1), v(t)}, t at an even count, is written at t+2 and read at t+D-3. Reads take the odd
  // counts and writes the even ones, so the two never meet in a cycle. The read data register, rdata_high
  // and dout then bring each sample out exactly D cycles after it went in.

  // MEMORY CONTROL
  localparam [DELAY_LOG2-2:0] READ_AHEAD = 2;

  wire write_next = count[0];

  always @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      ram_addr   <= {(DELAY_LOG2-1){1'b0}};
    end else begin
      ram_enable <= (SINGLE_PORT != 0) | ~write_next;
      ram_write  <= write_next;
      ram_addr   <= write_next ? count[DELAY_LOG2-1:1] : count[DELAY_LOG2-1:1] + READ_AHEAD;
    end
  end

  // WRITE PACKING
  reg [31:0] din_last;
  reg [31:0] din_first;

  always @(posedge clk) begin
    din_last  <= din;
    din_first <= din_last;
  end

  assign ram_wdata = {din_last, din_first};

  // READ UNPACKING
  reg [63:0] rdata;
  reg [31:0] rdata_high;

  always @(posedge clk) begin
    rdata      <= ram_rdata;
    rdata_high <= rdata[63:32];
    dout       <= count[0] ? rdata[31:0] : rdata_high;
  end

endmodule
