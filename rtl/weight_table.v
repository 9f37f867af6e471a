// Weight table: one 64-bit word a bin, loaded and read back by the registers and read by the Gram lane.
module weight_table (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        wt_req,
  input  wire        wt_write,
  input  wire [6:0]  wt_addr,
  input  wire [63:0] wt_wdata,
  output reg         wt_ack,
  output wire [63:0] wt_rdata,
  input  wire        lane_read,
  input  wire [6:0]  lane_addr,
  output wire [47:0] lane_data
);

  // MACRO INPUT REGISTERS
  // Register accesses and lane reads never meet, because the registers refuse table access during a
  // run. A register access takes the port if they ever do.
  reg        table_enable;
  reg        table_write;
  reg [6:0]  table_addr;
  reg [63:0] table_wdata;

  always @(posedge clk) begin
    if (rst) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_enable <= wt_req || lane_read;
      table_write <= wt_req && wt_write;
    end
  end

  always @(posedge clk) begin
    if (wt_req) begin
      table_addr <= wt_addr;
    end else if (lane_read) begin
      table_addr <= lane_addr;
    end
    if (wt_req && wt_write) begin
      table_wdata <= wt_wdata;
    end
  end

  // MACRO
  wire [63:0] table_rdata;

  ram_sp_128x64 u_tab (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (table_enable),
    .we      (table_write),
    .addr    (table_addr),
    .wdata   (table_wdata),
    .rdata   (table_rdata)
  );

  // READ DATA AND ACKNOWLEDGE
  reg        access_pending;
  reg        access_done;
  reg        read_pending;
  reg [63:0] read_data;

  always @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
      access_done <= 1'b0;
      read_pending <= 1'b0;
      wt_ack <= 1'b0;
    end else begin
      access_pending <= wt_req;
      access_done <= access_pending;
      read_pending <= table_enable && !table_write;
      wt_ack <= access_done;
    end
  end

  always @(posedge clk) begin
    if (read_pending) begin
      read_data <= table_rdata;
    end
  end

  assign wt_rdata = read_data;
  assign lane_data = read_data[47:0];

endmodule
