// The AHB slave and register bridge against a copy with the mutated bridge, on two free clocks, from a start of zeros.
module bridge_miter (
  input wire        clk_fab,
  input wire        clk_core,
  input wire        rst_fab_n,
  input wire        rst,
  input wire        hsel,
  input wire [11:0] haddr,
  input wire [1:0]  htrans,
  input wire        hwrite,
  input wire [2:0]  hsize,
  input wire [31:0] hwdata,
  input wire        hready,
  input wire        core_in_reset,
  input wire        irq_core,
  input wire        core_done,
  input wire [31:0] core_rdata,
  input wire        core_error
);

  wire [31:0] hrdata_gold, hrdata_mutant;
  wire        hreadyout_gold, hreadyout_mutant;
  wire        hresp_gold, hresp_mutant;
  wire        irq_gold, irq_mutant;
  wire        core_active_gold, core_active_mutant;
  wire        core_req_gold, core_req_mutant;
  wire        core_write_gold, core_write_mutant;
  wire [11:0] core_addr_gold, core_addr_mutant;
  wire [31:0] core_wdata_gold, core_wdata_mutant;

  fabric_side #(.MUTANT (0)) gold (
    .clk_fab (clk_fab), .clk_core (clk_core), .rst_fab_n (rst_fab_n), .rst (rst),
    .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite), .hsize (hsize), .hwdata (hwdata),
    .hready (hready), .core_in_reset (core_in_reset), .irq_core (irq_core),
    .core_done (core_done), .core_rdata (core_rdata), .core_error (core_error),
    .hrdata (hrdata_gold), .hreadyout (hreadyout_gold), .hresp (hresp_gold), .irq (irq_gold),
    .core_active (core_active_gold), .core_req (core_req_gold), .core_write (core_write_gold),
    .core_addr (core_addr_gold), .core_wdata (core_wdata_gold)
  );

  fabric_side #(.MUTANT (1)) mutant (
    .clk_fab (clk_fab), .clk_core (clk_core), .rst_fab_n (rst_fab_n), .rst (rst),
    .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite), .hsize (hsize), .hwdata (hwdata),
    .hready (hready), .core_in_reset (core_in_reset), .irq_core (irq_core),
    .core_done (core_done), .core_rdata (core_rdata), .core_error (core_error),
    .hrdata (hrdata_mutant), .hreadyout (hreadyout_mutant), .hresp (hresp_mutant), .irq (irq_mutant),
    .core_active (core_active_mutant), .core_req (core_req_mutant), .core_write (core_write_mutant),
    .core_addr (core_addr_mutant), .core_wdata (core_wdata_mutant)
  );

  // CLOCKS
  // clk_core runs at about three times clk_fab. The bridge counts on it after a fabric reset, so the proof
  // allows any phase but at least three core edges between two fabric edges.
  reg       fab_last = 1'b0;
  reg       core_last = 1'b0;
  reg [1:0] core_edges = 2'd0;

  wire fab_rise = clk_fab && !fab_last;
  wire core_rise = clk_core && !core_last;

  always @($global_clock) begin
    fab_last <= clk_fab;
    core_last <= clk_core;
    if (fab_rise) begin
      core_edges <= {1'b0, core_rise};
    end else if (core_rise && core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  always @(*) begin
    if (fab_rise) assume (core_edges == 2'd3);
  end

  // OUTPUTS
  always @(*) begin
    assert (hrdata_gold == hrdata_mutant);
    assert (hreadyout_gold == hreadyout_mutant);
    assert (hresp_gold == hresp_mutant);
    assert (irq_gold == irq_mutant);
    assert (core_active_gold == core_active_mutant);
    assert (core_req_gold == core_req_mutant);
    assert (core_write_gold == core_write_mutant);
    assert (core_addr_gold == core_addr_mutant);
    assert (core_wdata_gold == core_wdata_mutant);
  end

endmodule

// The slave and the bridge as rtl/dpd_lse.v joins them.
module fabric_side #(
  parameter MUTANT = 0
) (
  input  wire        clk_fab,
  input  wire        clk_core,
  input  wire        rst_fab_n,
  input  wire        rst,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  input  wire        core_in_reset,
  input  wire        irq_core,
  input  wire        core_done,
  input  wire [31:0] core_rdata,
  input  wire        core_error,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  output wire        irq,
  output wire        core_active,
  output wire        core_req,
  output wire        core_write,
  output wire [11:0] core_addr,
  output wire [31:0] core_wdata
);

  wire        bridge_request;
  wire        bridge_write;
  wire [11:2] bridge_addr;
  wire        bridge_done;
  wire        bridge_error;
  wire [31:0] bridge_rdata;
  wire        fab_core_in_reset;
  wire        fab_irq_core;

  generate
    if (MUTANT) begin : changed
      reg_bridge_mutant u_bridge (
        .clk_fab (clk_fab), .rst_fab_n (rst_fab_n), .fab_request (bridge_request), .fab_write (bridge_write),
        .fab_addr (bridge_addr), .fab_wdata (hwdata), .fab_done (bridge_done), .fab_error (bridge_error),
        .fab_rdata (bridge_rdata), .fab_core_in_reset (fab_core_in_reset), .fab_irq_core (fab_irq_core),
        .clk_core (clk_core), .rst (rst), .core_in_reset (core_in_reset), .irq_core (irq_core),
        .core_active (core_active), .core_req (core_req), .core_write (core_write), .core_addr (core_addr),
        .core_wdata (core_wdata), .core_done (core_done), .core_rdata (core_rdata), .core_error (core_error)
      );
    end else begin : original
      reg_bridge u_bridge (
        .clk_fab (clk_fab), .rst_fab_n (rst_fab_n), .fab_request (bridge_request), .fab_write (bridge_write),
        .fab_addr (bridge_addr), .fab_wdata (hwdata), .fab_done (bridge_done), .fab_error (bridge_error),
        .fab_rdata (bridge_rdata), .fab_core_in_reset (fab_core_in_reset), .fab_irq_core (fab_irq_core),
        .clk_core (clk_core), .rst (rst), .core_in_reset (core_in_reset), .irq_core (irq_core),
        .core_active (core_active), .core_req (core_req), .core_write (core_write), .core_addr (core_addr),
        .core_wdata (core_wdata), .core_done (core_done), .core_rdata (core_rdata), .core_error (core_error)
      );
    end
  endgenerate

  ahb_slave u_ahb (
    .clk (clk_fab), .rst_fab_n (rst_fab_n), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (hsize), .hwdata (hwdata), .hready (hready), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .irq (irq), .bridge_request (bridge_request), .bridge_write (bridge_write), .bridge_addr (bridge_addr),
    .bridge_done (bridge_done), .bridge_error (bridge_error), .bridge_rdata (bridge_rdata),
    .core_in_reset (fab_core_in_reset), .irq_core (fab_irq_core)
  );

endmodule
