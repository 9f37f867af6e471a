// Core register file behind the register bridge.
module csr #(
  parameter NUM_BASIS = 4
) (
  input  wire        clk,
  input  wire        rst,

  // register port from the bridge
  input  wire        core_req,
  input  wire        core_write,
  input  wire [11:0] core_addr,
  input  wire [31:0] core_wdata,
  output reg         core_done,
  output reg  [31:0] core_rdata,
  output reg         core_error,

  // sequencer
  input  wire        busy,
  input  wire        aligned,
  input  wire [3:0]  block_count,
  input  wire        done,
  input  wire        stream_error,
  output reg         start,
  output reg  [3:0]  cfg_blocks,
  output reg  [8:0]  cfg_bin_offset,
  output reg  [8:0]  cfg_shift_sched,
  output reg         irq_core,

  // weight table
  output reg         wt_req,
  output reg         wt_write,
  output reg  [6:0]  wt_addr,
  output reg  [63:0] wt_wdata,
  input  wire        wt_ack,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] wt_rdata,         // bits 63:48 read as zero
  /* verilator lint_on UNUSEDSIGNAL */

  // sums readout
  output reg         sum_req,
  output reg  [6:0]  sum_addr,
  input  wire        sum_ack,
  input  wire [31:0] sum_rdata
);

  localparam integer NUM_ENTRIES = NUM_BASIS * (NUM_BASIS + 1) / 2 + NUM_BASIS;

  localparam [7:0] INDEX_CTRL        = 8'd0;
  localparam [7:0] INDEX_STATUS      = 8'd1;
  localparam [7:0] INDEX_IRQ_STATUS  = 8'd2;
  localparam [7:0] INDEX_IRQ_ENABLE  = 8'd3;
  localparam [7:0] INDEX_BLOCKS      = 8'd4;
  localparam [7:0] INDEX_BIN_OFFSET  = 8'd5;
  localparam [7:0] INDEX_SHIFT_SCHED = 8'd6;
  localparam [7:0] INDEX_ERROR_COUNT = 8'd7;
  localparam [7:0] INDEX_CONFIG      = 8'd8;

  localparam [2:0] CONFIG_NUM_BASIS = NUM_BASIS[2:0];
  localparam [4:0] CONFIG_ENTRIES = NUM_ENTRIES[4:0];
  localparam [5:0] SUM_LIMIT = NUM_ENTRIES[5:0];

  reg  [2:0]  irq_status;
  reg  [2:0]  irq_enable;
  reg  [15:0] error_count;
  reg  [31:0] weight_staged;
  reg         weight_half;     // 1: the waiting weight read is of the high half
  reg         weight_wait;
  reg         sum_wait;

  // ADDRESS DECODE
  wire [1:0] window = core_addr[11:10];
  wire [7:0] index = core_addr[9:2];
  wire       misaligned = core_addr[1:0] != 2'b00;

  wire in_registers = window == 2'b00;
  wire in_weights = window == 2'b01;
  wire in_sums = window == 2'b10;

  wire [5:0] sum_entry = core_addr[9:4];
  wire       sum_mapped = sum_entry < SUM_LIMIT;

  wire hit_ctrl = in_registers && index == INDEX_CTRL;
  wire hit_status = in_registers && index == INDEX_STATUS;
  wire hit_irq_status = in_registers && index == INDEX_IRQ_STATUS;
  wire hit_irq_enable = in_registers && index == INDEX_IRQ_ENABLE;
  wire hit_blocks = in_registers && index == INDEX_BLOCKS;
  wire hit_bin_offset = in_registers && index == INDEX_BIN_OFFSET;
  wire hit_shift_sched = in_registers && index == INDEX_SHIFT_SCHED;
  wire hit_error_count = in_registers && index == INDEX_ERROR_COUNT;
  wire hit_config = in_registers && index == INDEX_CONFIG;

  wire hit_register = hit_ctrl || hit_status || hit_irq_status || hit_irq_enable || hit_blocks
                      || hit_bin_offset || hit_shift_sched || hit_error_count || hit_config;
  wire read_only = hit_status || hit_config || in_sums;
  wire mapped = hit_register || in_weights || (in_sums && sum_mapped);

  // REQUEST CLASSES
  wire refused = misaligned || !mapped || (core_write && read_only) || (busy && (in_weights || in_sums));
  wire accepted = core_req && !refused;
  wire register_write = accepted && core_write && in_registers;
  wire config_write = register_write && (hit_blocks || hit_bin_offset || hit_shift_sched);
  wire start_write = register_write && hit_ctrl && core_wdata[0];
  wire ignored = busy && (config_write || start_write);
  wire apply = register_write && !busy;

  wire weight_low_write = accepted && core_write && in_weights && !core_addr[2];
  wire weight_access = accepted && in_weights && !(core_write && !core_addr[2]);
  wire sum_read = accepted && in_sums;

  // READ MUX
  reg [31:0] register_value;

  always @(*) begin
    register_value = 32'd0;
    case (1'b1)
      hit_status: register_value = {24'd0, block_count, 2'd0, aligned, busy};
      hit_irq_status: register_value = {29'd0, irq_status};
      hit_irq_enable: register_value = {29'd0, irq_enable};
      hit_blocks: register_value = {28'd0, cfg_blocks};
      hit_bin_offset: register_value = {23'd0, cfg_bin_offset};
      hit_shift_sched: register_value = {23'd0, cfg_shift_sched};
      hit_error_count: register_value = {16'd0, error_count};
      hit_config: register_value = {19'd0, CONFIG_ENTRIES, 5'd0, CONFIG_NUM_BASIS};
      default: register_value = 32'd0;
    endcase
  end

  // RESPONSE
  always @(posedge clk) begin
    if (rst) begin
      core_done <= 1'b0;
      core_error <= 1'b0;
      weight_wait <= 1'b0;
      sum_wait <= 1'b0;
    end else begin
      core_done <= (core_req && !weight_access && !sum_read) || (weight_wait && wt_ack) || (sum_wait && sum_ack);
      if (core_req) begin
        core_error <= refused;
      end
      if (weight_access) begin
        weight_wait <= 1'b1;
      end else if (wt_ack) begin
        weight_wait <= 1'b0;
      end
      if (sum_read) begin
        sum_wait <= 1'b1;
      end else if (sum_ack) begin
        sum_wait <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (core_req) begin
      core_rdata <= register_value;
    end else if (weight_wait && wt_ack) begin
      core_rdata <= weight_half ? {16'd0, wt_rdata[47:32]} : wt_rdata[31:0];
    end else if (sum_wait && sum_ack) begin
      core_rdata <= sum_rdata;
    end
  end

  // WEIGHT TABLE PORT
  always @(posedge clk) begin
    if (rst) begin
      wt_req <= 1'b0;
    end else begin
      wt_req <= weight_access;
    end
  end

  // Loaded on every request to keep the decode off their enables. They are
  // read only with wt_req.
  always @(posedge clk) begin
    if (core_req) begin
      wt_write <= core_write;
      wt_addr <= core_addr[9:3];
      wt_wdata <= {16'd0, core_wdata[15:0], weight_staged};
      weight_half <= core_addr[2];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      weight_staged <= 32'd0;
    end else if (weight_low_write) begin
      weight_staged <= core_wdata;
    end
  end

  // SUMS PORT
  always @(posedge clk) begin
    if (rst) begin
      sum_req <= 1'b0;
    end else begin
      sum_req <= sum_read;
    end
  end

  always @(posedge clk) begin
    if (core_req) begin
      sum_addr <= {core_addr[8:4], core_addr[3:2]};
    end
  end

  // CONTROL AND CONFIGURATION
  reg [3:0] blocks_clipped;

  always @(*) begin
    blocks_clipped = core_wdata[3:0];
    if (core_wdata[3:0] == 4'd0) begin
      blocks_clipped = 4'd1;
    end else if (core_wdata[3:0] > 4'd8) begin
      blocks_clipped = 4'd8;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      cfg_blocks <= 4'd1;
      cfg_bin_offset <= 9'd0;
      cfg_shift_sched <= 9'h1FF;
      irq_enable <= 3'd0;
    end else begin
      start <= apply && start_write;
      if (apply && hit_blocks) begin
        cfg_blocks <= blocks_clipped;
      end
      if (apply && hit_bin_offset) begin
        cfg_bin_offset <= core_wdata[8:0];
      end
      if (apply && hit_shift_sched) begin
        cfg_shift_sched <= core_wdata[8:0];
      end
      if (register_write && hit_irq_enable) begin
        irq_enable <= core_wdata[2:0];
      end
    end
  end

  // INTERRUPT STATUS AND ERROR COUNT
  // Both take their next value in the same edge as the event, and irq_core is
  // formed from those next values, because the clock may stop right after it.
  wire [2:0] irq_clear = (register_write && hit_irq_status) ? core_wdata[2:0] : 3'd0;
  wire [2:0] irq_event = {ignored, stream_error, done};
  wire [2:0] irq_status_next = (irq_status & ~irq_clear) | irq_event;
  wire [2:0] irq_enable_next = (register_write && hit_irq_enable) ? core_wdata[2:0] : irq_enable;

  always @(posedge clk) begin
    if (rst) begin
      irq_status <= 3'd0;
      irq_core <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_core <= |(irq_status_next & irq_enable_next);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      error_count <= 16'd0;
    end else if (register_write && hit_error_count) begin
      error_count <= 16'd0;
    end else if (stream_error && error_count != 16'hFFFF) begin
      error_count <= error_count + 16'd1;
    end
  end

endmodule
