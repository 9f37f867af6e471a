// AHB-Lite slave with the fabric registers and the interrupt output.
module ahb_slave (
  input  wire        clk,
  input  wire        rst_fab_n,

  // AHB-Lite
  input  wire        hsel,
  input  wire [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]  htrans,           // NONSEQ and SEQ alike
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,           // the fabric registers are one bit wide
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        hready,
  output reg  [31:0] hrdata,
  output reg         hreadyout,
  output reg         hresp,
  output reg         irq,

  // register bridge
  output reg         bridge_request,
  output reg         bridge_write,
  output reg  [11:2] bridge_addr,
  input  wire        bridge_done,
  input  wire        bridge_error,
  input  wire [31:0] bridge_rdata,
  input  wire        core_in_reset,    // synchronized
  input  wire        irq_core          // synchronized
);

  localparam [11:0] ADDR_FAB_STATUS = 12'hF00;
  localparam [11:0] ADDR_FAB_IRQ_ENABLE = 12'hF04;

  wire rst = !rst_fab_n;

  reg core_reset_seen;
  reg fab_irq_enable;
  reg error_second;        // next cycle is the second cycle of an ERROR response
  reg status_write;        // data phase of a write to FAB_STATUS
  reg enable_write;        // data phase of a write to FAB_IRQ_ENABLE

  // ADDRESS PHASE DECODE
  wire data_phase_ends = !bridge_request && !error_second;
  wire accept = data_phase_ends && hsel && htrans[1] && hready;
  wire legal = hsize == 3'b010 && haddr[1:0] == 2'b00;
  wire to_core = legal && haddr[11:10] != 2'b11;
  wire to_status = legal && haddr == ADDR_FAB_STATUS;
  wire to_enable = legal && haddr == ADDR_FAB_IRQ_ENABLE;
  wire refused = !to_core && !to_status && !to_enable;

  // FABRIC REGISTERS
  // A read in the address phase right after a write takes the value that
  // write leaves, so the read mux looks at the next values.
  wire status_next = core_in_reset || (core_reset_seen && !(status_write && hwdata[0]));
  wire enable_next = enable_write ? hwdata[0] : fab_irq_enable;

  always @(posedge clk) begin
    if (rst) begin
      core_reset_seen <= 1'b0;
      fab_irq_enable <= 1'b0;
      irq <= 1'b0;
    end else begin
      core_reset_seen <= status_next;
      fab_irq_enable <= enable_next;
      irq <= irq_core || (core_reset_seen && fab_irq_enable);
    end
  end

  // TRANSFER CONTROL
  always @(posedge clk) begin
    if (rst) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      error_second <= 1'b0;
      status_write <= 1'b0;
      enable_write <= 1'b0;
      bridge_request <= 1'b0;
    end else begin
      status_write <= 1'b0;
      enable_write <= 1'b0;
      if (error_second) begin
        hreadyout <= 1'b1;
        error_second <= 1'b0;
      end else if (bridge_request) begin
        if (bridge_done) begin
          bridge_request <= 1'b0;
          hrdata <= bridge_rdata;
          hresp <= bridge_error;
          hreadyout <= !bridge_error;
          error_second <= bridge_error;
        end
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
        if (accept) begin
          if (refused) begin
            hreadyout <= 1'b0;
            hresp <= 1'b1;
            error_second <= 1'b1;
          end else if (to_core) begin
            hreadyout <= 1'b0;
            bridge_request <= 1'b1;
          end else if (hwrite) begin
            status_write <= to_status;
            enable_write <= to_enable;
          end else if (to_status) begin
            hrdata <= {30'd0, core_in_reset, status_next};
          end else begin
            hrdata <= {31'd0, enable_next};
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      bridge_write <= hwrite;
      bridge_addr <= haddr[11:2];
    end
  end

endmodule
