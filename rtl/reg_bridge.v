// Four-phase register bridge from the fabric clock to the core clock.
module reg_bridge (
  // fabric side
  input  wire        clk_fab,
  input  wire        rst_fab_n,
  input  wire        fab_request,      // level, held until fab_done
  input  wire        fab_write,
  input  wire [11:2] fab_addr,
  input  wire [31:0] fab_wdata,        // held by the master through the data phase
  output reg         fab_done,
  output reg         fab_error,
  output reg  [31:0] fab_rdata,
  output wire        fab_core_in_reset,
  output wire        fab_irq_core,

  // core side, always-on clock
  input  wire        clk_core,
  input  wire        rst,
  input  wire        core_in_reset,
  input  wire        irq_core,
  output reg         core_active,      // one cycle ahead of core_req until csr is done
  output reg         core_req,
  output reg         core_write,
  output wire [11:0] core_addr,
  output reg  [31:0] core_wdata,
  input  wire        core_done,
  input  wire [31:0] core_rdata,
  input  wire        core_error
);

  // Fabric cycles after a fabric reset before a request may rise. The
  // synchronizers restart at 0, while the core can still take up a request
  // that the reset cut short or still hold its acknowledge. Either settles
  // within three core cycles, and the synchronizers need two more fabric cycles.
  localparam HOLDOFF = 3'd7;

  wire rst_fab = !rst_fab_n;

  reg        request;           // to the core
  reg        held_write;
  reg [11:2] held_addr;
  reg [31:0] held_wdata;
  reg [2:0]  holdoff;

  reg        acknowledge;       // to the fabric
  reg        core_busy;         // to the fabric
  reg [31:0] result_data;       // to the fabric
  reg        result_error;      // to the fabric

  wire ack_seen;
  wire busy_seen;
  wire request_seen;

  // SYNCHRONIZERS
  sync_2ff u_ack_sync (
    .clk (clk_fab),
    .rst (rst_fab),
    .d   (acknowledge),
    .q   (ack_seen)
  );

  sync_2ff u_busy_sync (
    .clk (clk_fab),
    .rst (rst_fab),
    .d   (core_busy),
    .q   (busy_seen)
  );

  sync_2ff u_reset_sync (
    .clk (clk_fab),
    .rst (rst_fab),
    .d   (core_in_reset),
    .q   (fab_core_in_reset)
  );

  sync_2ff u_irq_sync (
    .clk (clk_fab),
    .rst (rst_fab),
    .d   (irq_core),
    .q   (fab_irq_core)
  );

  // Resets to 1, so that only a request seen low after the reset arms the core side.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (clk_core),
    .rst (rst),
    .d   (request),
    .q   (request_seen)
  );

  // FABRIC SIDE
  wire settled = holdoff == HOLDOFF;
  wire waiting = fab_request && !fab_done && settled;
  wire raise = waiting && !request && !ack_seen && !busy_seen && !fab_core_in_reset;
  wire abort = waiting && fab_core_in_reset;
  wire complete = waiting && request && ack_seen && !fab_core_in_reset;

  always @(posedge clk_fab) begin
    if (rst_fab) begin
      holdoff <= 3'd0;
    end else if (!settled) begin
      holdoff <= holdoff + 3'd1;
    end
  end

  always @(posedge clk_fab) begin
    if (rst_fab) begin
      request <= 1'b0;
      fab_done <= 1'b0;
      fab_error <= 1'b0;
      fab_rdata <= 32'd0;
    end else begin
      fab_done <= abort || complete;
      if (raise) begin
        request <= 1'b1;
      end else if (abort || complete) begin
        request <= 1'b0;
      end
      if (abort) begin
        fab_error <= 1'b1;
        fab_rdata <= 32'd0;
      end else if (complete) begin
        fab_error <= result_error;
        fab_rdata <= result_data;
      end
    end
  end

  // Not reset: a fabric reset must not change what the core may still be reading.
  always @(posedge clk_fab) begin
    if (raise) begin
      held_write <= fab_write;
      held_addr <= fab_addr;
      held_wdata <= fab_wdata;
    end
  end

  // CORE SIDE
  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] LAUNCH = 2'd1;
  localparam [1:0] SERVE = 2'd2;
  localparam [1:0] HOLD = 2'd3;

  reg [1:0] state;
  reg       armed;

  always @(posedge clk_core) begin
    if (rst) begin
      state <= IDLE;
      armed <= 1'b0;
      core_active <= 1'b0;
      core_req <= 1'b0;
      core_busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_req <= 1'b0;
      if (!request_seen) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (armed && request_seen) begin
            state <= LAUNCH;
            core_active <= 1'b1;
            core_busy <= 1'b1;
          end
        end
        LAUNCH: begin
          state <= SERVE;
          core_req <= 1'b1;
        end
        SERVE: begin
          if (core_done) begin
            state <= HOLD;
            core_active <= 1'b0;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            core_busy <= 1'b0;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The held fields have been stable for at least two core cycles here.
  reg [11:2] request_addr;

  always @(posedge clk_core) begin
    if (state == LAUNCH) begin
      core_write <= held_write;
      request_addr <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  assign core_addr = {request_addr, 2'b00};

  // Not reset: the fabric may sample them just as a core reset arrives.
  // Loading them in a reset cycle is harmless, as the acknowledge is low in SERVE.
  always @(posedge clk_core) begin
    if (state == SERVE && core_done) begin
      result_data <= core_rdata;
      result_error <= core_error;
    end
  end

endmodule
