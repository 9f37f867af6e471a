// The register file and its mutated copy in front of one weight table, from a start of zeros.
module csr_miter (
  input wire        clk,
  input wire        rst,
  input wire        core_req,
  input wire        core_write,
  input wire [11:0] core_addr,
  input wire [31:0] core_wdata,
  input wire        busy,
  input wire        aligned,
  input wire [3:0]  block_count,
  input wire        done,
  input wire        stream_error,
  input wire        sum_ack,
  input wire [31:0] sum_rdata,
  input wire        scan_en,
  input wire        lane_read,
  input wire [6:0]  lane_addr
);

  wire        done_gold,   done_mutant;
  wire [31:0] rdata_gold,  rdata_mutant;
  wire        error_gold,  error_mutant;
  wire        start_gold,  start_mutant;
  wire [3:0]  blocks_gold, blocks_mutant;
  wire [8:0]  offset_gold, offset_mutant;
  wire [8:0]  sched_gold,  sched_mutant;
  wire        irq_gold,    irq_mutant;
  wire        wt_req_gold, wt_req_mutant;
  wire        wt_write_gold, wt_write_mutant;
  wire [6:0]  wt_addr_gold, wt_addr_mutant;
  wire [63:0] wt_wdata_gold, wt_wdata_mutant;
  wire        sum_req_gold, sum_req_mutant;
  wire [6:0]  sum_addr_gold, sum_addr_mutant;
  wire        wt_ack;
  wire [63:0] wt_rdata;
  wire [47:0] lane_data;

  csr #(.NUM_BASIS (5)) gold (
    .clk (clk), .rst (rst),
    .core_req (core_req), .core_write (core_write), .core_addr (core_addr), .core_wdata (core_wdata),
    .core_done (done_gold), .core_rdata (rdata_gold), .core_error (error_gold),
    .busy (busy), .aligned (aligned), .block_count (block_count), .done (done), .stream_error (stream_error),
    .start (start_gold), .cfg_blocks (blocks_gold), .cfg_bin_offset (offset_gold), .cfg_shift_sched (sched_gold),
    .irq_core (irq_gold),
    .wt_req (wt_req_gold), .wt_write (wt_write_gold), .wt_addr (wt_addr_gold), .wt_wdata (wt_wdata_gold),
    .wt_ack (wt_ack), .wt_rdata (wt_rdata),
    .sum_req (sum_req_gold), .sum_addr (sum_addr_gold), .sum_ack (sum_ack), .sum_rdata (sum_rdata)
  );

  csr_mutant #(.NUM_BASIS (5)) mutant (
    .clk (clk), .rst (rst),
    .core_req (core_req), .core_write (core_write), .core_addr (core_addr), .core_wdata (core_wdata),
    .core_done (done_mutant), .core_rdata (rdata_mutant), .core_error (error_mutant),
    .busy (busy), .aligned (aligned), .block_count (block_count), .done (done), .stream_error (stream_error),
    .start (start_mutant), .cfg_blocks (blocks_mutant), .cfg_bin_offset (offset_mutant), .cfg_shift_sched (sched_mutant),
    .irq_core (irq_mutant),
    .wt_req (wt_req_mutant), .wt_write (wt_write_mutant), .wt_addr (wt_addr_mutant), .wt_wdata (wt_wdata_mutant),
    .wt_ack (wt_ack), .wt_rdata (wt_rdata),
    .sum_req (sum_req_mutant), .sum_addr (sum_addr_mutant), .sum_ack (sum_ack), .sum_rdata (sum_rdata)
  );

  // One table serves both copies, which is sound as long as their table requests are equal.
  weight_table table (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .wt_req (wt_req_gold), .wt_write (wt_write_gold), .wt_addr (wt_addr_gold), .wt_wdata (wt_wdata_gold),
    .wt_ack (wt_ack), .wt_rdata (wt_rdata),
    .lane_read (lane_read), .lane_addr (lane_addr), .lane_data (lane_data)
  );

  // BRIDGE PROTOCOL
  // The bridge raises core_req for one cycle and raises it again only after core_done has answered, and the
  // same core reset clears both sides.
  reg outstanding = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
    end else if (core_req) begin
      outstanding <= 1'b1;
    end else if (done_gold) begin
      outstanding <= 1'b0;
    end
  end

`ifndef NO_PROTOCOL
  always @(*) assume (!(core_req && outstanding));
`endif

  // OUTPUTS
  always @(*) begin
    assert (done_gold == done_mutant);
    assert (rdata_gold == rdata_mutant);
    assert (error_gold == error_mutant);
    assert (start_gold == start_mutant);
    assert (blocks_gold == blocks_mutant);
    assert (offset_gold == offset_mutant);
    assert (sched_gold == sched_mutant);
    assert (irq_gold == irq_mutant);
    assert (wt_req_gold == wt_req_mutant);
    assert (wt_write_gold == wt_write_mutant);
    assert (wt_addr_gold == wt_addr_mutant);
    assert (wt_wdata_gold == wt_wdata_mutant);
    assert (sum_req_gold == sum_req_mutant);
    assert (sum_addr_gold == sum_addr_mutant);
  end

endmodule
