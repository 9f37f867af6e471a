// FAB_STATUS read in the first clk_fab cycles after a fabric reset, with the core held in reset.
`timescale 1ns/1ps
module fab_status_tb;

  localparam [11:0] FAB_STATUS = 12'hF00;
  localparam [11:0] STATUS = 12'h004;
  localparam [1:0] IDLE = 2'b00;
  localparam [1:0] NONSEQ = 2'b10;
  localparam real DRIVE_NS = 0.2;          // master output delay after the clk_fab edge
  localparam int RATIOS = 8;
  localparam int WAIT_LIMIT = 2000;        // clk_fab cycles an access may wait for the core

  // CLOCKS
  // Both generators finish their cycle and park while the clocks are stopped, and start again in
  // one time step, so that the phase of clk_core to clk_fab is the start offset. Stops happen only
  // with the bus idle and the core in reset.
  real core_half_ns = 0.4069;
  real fab_half_ns = 1.25;
  real core_start_ns = 0.0;
  bit clocks_stopped = 1'b0;
  bit core_parked = 1'b0;
  bit fab_parked = 1'b0;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;

  initial begin : core_clock
    forever begin
      #(core_start_ns);
      while (!clocks_stopped) begin
        #(core_half_ns) clk_core = 1'b1;
        #(core_half_ns) clk_core = 1'b0;
      end
      core_parked = 1'b1;
      wait (!clocks_stopped);
      core_parked = 1'b0;
    end
  end

  initial begin : fab_clock
    forever begin
      while (!clocks_stopped) begin
        #(fab_half_ns) clk_fab = 1'b1;
        #(fab_half_ns) clk_fab = 1'b0;
      end
      fab_parked = 1'b1;
      wait (!clocks_stopped);
      fab_parked = 1'b0;
    end
  end

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'h000;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = 32'h0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire         ref_tready;
  wire         fb_tready;
  wire  [7:0]  scan_out;

  // The only slave on the bus, so its hreadyout is the bus hready.
  assign hready = hreadyout;

  dpd_lse dut (
    .clk_core   (clk_core),
    .clk_fab    (clk_fab),
    .rst_core_n (rst_core_n),
    .rst_fab_n  (rst_fab_n),
    .ref_tdata  (32'h0),
    .ref_tvalid (1'b0),
    .ref_tready (ref_tready),
    .fb_tdata   (32'h0),
    .fb_tvalid  (1'b0),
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
    .scan_en    (1'b0),
    .scan_in    (8'h0),
    .scan_out   (scan_out)
  );

  // BUS SAMPLES
  // The slave's outputs change only after a clk_fab edge, so what is seen at the falling edge is
  // what the master samples at the next rising edge.
  logic        seen_hready;
  logic        seen_hresp;
  logic [31:0] seen_hrdata;

  always @(negedge clk_fab) begin
    seen_hready = hready;
    seen_hresp = hresp;
    seen_hrdata = hrdata;
  end

  // CHECK BOOKKEEPING
  int checks = 0;
  int errors = 0;
  string ratio_name = "";

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL at %0.3f ns, %s: %s", $realtime, ratio_name, message);
    end
  endfunction

  // AHB-LITE MASTER
  task automatic drive_idle(input bit selected);
    hsel = selected;
    haddr = FAB_STATUS;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
  endtask

  task automatic drive_read(input logic [11:0] address);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
  endtask

  // Starts with the address phase driven in this cycle, which the next edge samples; returns at
  // the edge that ends the data phase plus the drive delay, with the bus idle again.
  task automatic read_now(input logic [11:0] address, output logic [31:0] data, output logic resp,
                          output int wait_states);
    drive_read(address);
    @(posedge clk_fab);
    check(seen_hready === 1'b1, $sformatf("address phase of 0x%03h: hready %b, expected 1", address, seen_hready));
    #(DRIVE_NS);
    drive_idle(1'b0);
    hwdata = $urandom;
    wait_states = 0;
    forever begin
      @(posedge clk_fab);
      if (seen_hready === 1'b1 || wait_states == WAIT_LIMIT) break;
      wait_states++;
    end
    data = seen_hrdata;
    resp = seen_hresp;
    #(DRIVE_NS);
  endtask

  task automatic read_aligned(input logic [11:0] address, output logic [31:0] data, output logic resp,
                              output int wait_states);
    @(posedge clk_fab);
    #(DRIVE_NS);
    read_now(address, data, resp, wait_states);
  endtask

  // FAB_STATUS with the core held in reset: both bits set, read as the reference before each
  // fabric reset, so that a copy that kept its value across the reset would return them.
  task automatic expect_both_set(input string what);
    logic [31:0] data;
    logic resp;
    int wait_states;
    int polls;
    polls = 0;
    do begin
      read_aligned(FAB_STATUS, data, resp, wait_states);
      polls++;
    end while (data !== 32'h3 && polls < 2000);
    check(data === 32'h3 && resp === 1'b0 && wait_states == 0,
          $sformatf("%s: FAB_STATUS 0x%08h resp %b after %0d wait states, expected 0x00000003 OKAY at once",
                    what, data, resp, wait_states));
  endtask

  // FABRIC RESET THEN THE FIRST ACCESS
  // rst_fab_n is sampled low by width clk_fab edges. Cycle 1 is the cycle in which rst_fab_n is
  // first high, and its address phase is sampled by the first edge that sees rst_fab_n high.
  // Every cycle before the read is IDLE, with hsel low or high.
  task automatic reset_then_read(input int width, input int read_cycle, input bit idle_selected,
                                 input string core_state);
    logic [31:0] data;
    logic resp;
    int wait_states;
    string what;
    what = $sformatf("%s, fabric reset of %0d cycles, read in cycle %0d", core_state, width, read_cycle);
    if (read_cycle > 1) what = {what, idle_selected ? " after IDLE with hsel" : " after IDLE"};

    @(posedge clk_fab);
    #(DRIVE_NS);
    rst_fab_n = 1'b0;
    drive_idle(1'b0);
    repeat (width) begin
      @(posedge clk_fab);
      #(DRIVE_NS);
      hwdata = $urandom;
    end
    rst_fab_n = 1'b1;

    // IDLE cycles before the read
    for (int cycle = 1; cycle < read_cycle; cycle++) begin
      drive_idle(idle_selected);
      @(posedge clk_fab);
      check(seen_hready === 1'b1 && seen_hresp === 1'b0,
            $sformatf("%s: cycle %0d, hready %b hresp %b, expected 1 and OKAY", what, cycle, seen_hready, seen_hresp));
      #(DRIVE_NS);
    end

    // The specification gives no cycle by which the core's level is seen after a fabric reset.
    // Cycle 8 is this bench's own bound for the reference read, well past a two-flop synchronizer.
    read_now(FAB_STATUS, data, resp, wait_states);
    if (read_cycle <= 2) begin
      check(data === 32'h0 && resp === 1'b0 && wait_states == 0,
            $sformatf("%s: FAB_STATUS 0x%08h resp %b after %0d wait states, expected 0x00000000 OKAY at once",
                      what, data, resp, wait_states));
    end else if (read_cycle >= 8) begin
      check(data === 32'h3 && resp === 1'b0 && wait_states == 0,
            $sformatf("%s: FAB_STATUS 0x%08h resp %b after %0d wait states, expected 0x00000003 OKAY at once",
                      what, data, resp, wait_states));
    end else begin
      check(data[31:2] === 30'h0 && resp === 1'b0 && wait_states == 0,
            $sformatf("%s: FAB_STATUS 0x%08h resp %b after %0d wait states, expected bits 31:2 clear, OKAY at once",
                      what, data, resp, wait_states));
    end
    $display("%s, %s: FAB_STATUS 0x%08h, %s, %0d wait states", ratio_name, what, data, resp ? "ERROR" : "OKAY",
             wait_states);
  endtask

  // While rst_fab_n is sampled low, the slave shows hreadyout high and OKAY.
  logic fab_reset_sampled = 1'b0;

  always @(posedge clk_fab) fab_reset_sampled <= rst_fab_n === 1'b0;

  always @(negedge clk_fab) begin
    if (fab_reset_sampled) begin
      check(hreadyout === 1'b1 && hresp === 1'b0,
            $sformatf("in fabric reset: hreadyout %b hresp %b, expected 1 and OKAY", hreadyout, hresp));
    end
  end

  task automatic sweep(input string core_state);
    int widths [0:2] = '{1, 2, 5};
    int cycles [0:3] = '{1, 2, 3, 8};
    foreach (widths[w]) begin
      foreach (cycles[c]) begin
        for (int selected = 0; selected <= (cycles[c] > 1 ? 1 : 0); selected++) begin
          expect_both_set($sformatf("%s, before a fabric reset of %0d cycles", core_state, widths[w]));
          reset_then_read(widths[w], cycles[c], selected[0], core_state);
        end
      end
    end
  endtask

  // CLOCK RATIOS
  // clk_core period, clk_fab period and clk_core start offset, in ns
  real ratio_core [0:RATIOS-1] = '{0.8138, 0.67817, 2.5, 2.5, 7.1, 41.3, 0.8138, 9.7};
  real ratio_fab [0:RATIOS-1] = '{2.5, 2.5, 2.5, 2.5, 2.5, 2.5, 10.0, 2.5};
  real ratio_start [0:RATIOS-1] = '{0.0, 0.31, 0.0, 1.1, 0.0, 17.0, 0.5, 3.3};

  task automatic set_clocks(input int index);
    clocks_stopped = 1'b1;
    wait (core_parked && fab_parked);
    core_half_ns = ratio_core[index] / 2.0;
    fab_half_ns = ratio_fab[index] / 2.0;
    core_start_ns = ratio_start[index];
    clocks_stopped = 1'b0;
    ratio_name = $sformatf("clk_core %0.5f ns, clk_fab %0.3f ns (%0.3f core cycles a fab cycle)",
                           ratio_core[index], ratio_fab[index], ratio_fab[index] / ratio_core[index]);
    repeat (4) @(posedge clk_fab);
  endtask

  // The core leaves reset, serves a core-window read, and is then reset again and held.
  task automatic core_cycle();
    logic [31:0] data;
    logic resp;
    int wait_states;
    int polls;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    polls = 0;
    do begin
      read_aligned(FAB_STATUS, data, resp, wait_states);
      polls++;
    end while (data[1] !== 1'b0 && polls < 2000);
    check(data[1] === 1'b0, $sformatf("core released: FAB_STATUS 0x%08h after %0d polls", data, polls));
    read_aligned(STATUS, data, resp, wait_states);
    check(resp === 1'b0 && wait_states < WAIT_LIMIT,
          $sformatf("core out of reset: STATUS resp %b after %0d wait states, expected OKAY", resp, wait_states));
    @(negedge clk_core);
    rst_core_n = 1'b0;
  endtask

  // MAIN
  initial begin : main
    int index;
    $display("FAB-STATUS bench: %0d clock ratios", RATIOS);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (4) @(posedge clk_fab);
    #(DRIVE_NS);
    rst_fab_n = 1'b1;
    for (index = 0; index < RATIOS; index++) begin
      set_clocks(index);
      sweep("core held in reset");
      core_cycle();
      sweep("core reset again after a read");
    end
    if (errors == 0 && checks > 0) begin
      $display("FAB-STATUS PASS: %0d checks", checks);
    end else begin
      $display("FAB-STATUS FAIL: %0d of %0d checks failed", errors, checks);
      $error("FAB_STATUS after a fabric reset");
    end
    $finish;
  end

  initial begin : watchdog
    #(5.0e6);
    $display("FAB-STATUS FAIL: watchdog after %0.0f ns, %0d checks, %0d failed", $realtime, checks, errors);
    $error("watchdog");
    $finish;
  end

endmodule
