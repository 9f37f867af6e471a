// Four-state check that no control output or register is unknown after a minimum-width reset from all-X.
// With +powerup both resets are low from time 0 while both clocks run, as the integration notes ask
// at power-up, instead of unknown; +fabric_first releases rst_fab_n before rst_core_n (+core_first, the
// default, the other way round); +values also checks that every read completes OKAY with its reset
// value, and +config=HEX gives CONFIG's. +no_scan_out leaves scan_out out of the outputs checked:
// in a layout's netlist it follows the last flop of each scan chain, which may be a data register
// without reset.
`timescale 1ns/1ps
module reset_x_tb;

  reg clk_core = 1'b0;
  reg clk_fab = 1'b0;
  reg rst_core_n = 1'bx;
  reg rst_fab_n = 1'bx;
  reg [31:0] ref_tdata = 32'h0;
  reg ref_tvalid = 1'b0;
  reg [31:0] fb_tdata = 32'h0;
  reg fb_tvalid = 1'b0;
  reg hsel = 1'b0;
  reg [11:0] haddr = 12'h0;
  reg [1:0] htrans = 2'b00;
  reg hwrite = 1'b0;
  reg [2:0] hsize = 3'b010;
  reg [2:0] hburst = 3'b000;
  reg [3:0] hprot = 4'b0011;
  reg [31:0] hwdata = 32'h0;
  reg hready = 1'b1;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'h0;
  wire ref_tready;
  wire fb_tready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [7:0] scan_out;
  integer errors = 0;
  integer cycle;
  reg [31:0] config_value;
  reg check_values;

  always #0.4069 clk_core = ~clk_core;
  always #1.25 clk_fab = ~clk_fab;

  dpd_lse dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .ref_tdata  (ref_tdata),
    .ref_tvalid (ref_tvalid),
    .ref_tready (ref_tready),
    .fb_tdata   (fb_tdata),
    .fb_tvalid  (fb_tvalid),
    .fb_tready  (fb_tready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  task check_known(input [255:0] name, input [31:0] value);
    if (^value === 1'bx) begin
      $display("UNKNOWN %0s = %h at %t", name, value, $time);
      errors = errors + 1;
    end
  endtask

  // Each reset is low for one more edge of its clock and then released.
  task release_core;
    begin
      @(negedge clk_core);
      rst_core_n = 1'b0;
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end
  endtask

  task release_fab;
    begin
      @(negedge clk_fab);
      rst_fab_n = 1'b0;
      @(negedge clk_fab);
      rst_fab_n = 1'b1;
    end
  endtask

  // The reset value of each address that the check reads, or x where it has none to check.
  function [31:0] reset_value(input [11:0] address);
    case (address)
      12'h010: reset_value = 32'h1;
      12'h018: reset_value = 32'h1FF;
      12'h020: reset_value = config_value;
      12'hF00: reset_value = 32'h1;
      default: reset_value = 32'h0;
    endcase
  endfunction

  task read_word(input [11:0] address, output [31:0] data, output error);
    begin
      @(negedge clk_fab);
      hsel = 1'b1;
      haddr = address;
      htrans = 2'b10;
      hwrite = 1'b0;
      @(negedge clk_fab);
      hsel = 1'b0;
      htrans = 2'b00;
      cycle = 0;
      while (hreadyout !== 1'b1 && cycle < 200) begin
        @(negedge clk_fab);
        cycle = cycle + 1;
      end
      if (hreadyout !== 1'b1) begin
        $display("TIMEOUT reading %h", address);
        errors = errors + 1;
      end
      data = hrdata;
      error = hresp;
    end
  endtask

  // RESET FROM ALL-X
  initial begin : main
    reg [31:0] data;
    reg error;
    integer index;
    reg [11:0] addresses [0:11];
    addresses[0] = 12'h004;
    addresses[1] = 12'h008;
    addresses[2] = 12'h00C;
    addresses[3] = 12'h010;
    addresses[4] = 12'h014;
    addresses[5] = 12'h018;
    addresses[6] = 12'h01C;
    addresses[7] = 12'h020;
    addresses[8] = 12'h800;
    addresses[9] = 12'h804;
    addresses[10] = 12'hF00;
    addresses[11] = 12'hF04;

    check_values = $test$plusargs("values");
    if (!$value$plusargs("config=%h", config_value)) begin
      config_value = 32'hx;
    end
    if ($test$plusargs("powerup")) begin
      rst_core_n = 1'b0;
      rst_fab_n = 1'b0;
    end

    repeat (3) @(posedge clk_fab);
    if ($test$plusargs("fabric_first")) begin
      release_fab;
      release_core;
    end else begin
      release_core;
      release_fab;
    end

    // OUTPUTS AFTER RESET
    repeat (40) @(posedge clk_core);
    for (index = 0; index < 200; index = index + 1) begin
      @(negedge clk_core);
      check_known("ref_tready", {31'b0, ref_tready});
      check_known("fb_tready", {31'b0, fb_tready});
      check_known("hreadyout", {31'b0, hreadyout});
      check_known("hresp", {31'b0, hresp});
      check_known("irq", {31'b0, irq});
      if (!$test$plusargs("no_scan_out")) check_known("scan_out", {24'b0, scan_out});
    end

    // REGISTERS AFTER RESET
    for (index = 0; index < 12; index = index + 1) begin
      read_word(addresses[index], data, error);
      check_known("hresp", {31'b0, error});
      if (error === 1'b0) check_known("hrdata", data);
      $display("read %h = %h resp %b", addresses[index], data, error);
      if (check_values && (error !== 1'b0 || (reset_value(addresses[index]) !== 32'hx
          && data !== reset_value(addresses[index])))) begin
        $display("WRONG read %h = %h resp %b, reset value %h OKAY", addresses[index], data, error,
          reset_value(addresses[index]));
        errors = errors + 1;
      end
    end

    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL: %0d %0s", errors, check_values ? "unknown or wrong values" : "unknown values");
      $error("unknown values after reset");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("RESET-X FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
