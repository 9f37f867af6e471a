`timescale 1ns/1ps

// GATE WATCH FLAGS
// The testbench decides from the ports, half a cycle after each clk_core edge, whether that edge lay in an idle
// window. The gates themselves are watched by clock_gate_watch.sv, bound onto their cell in a build of its own,
// because this bench also runs on netlists and must not reach inside the design.
package gate_watch;
  bit     engine_idle = 1'b0;        // no run, core out of reset, scan_en low
  bit     bus_quiet = 1'b0;          // no register access in flight
  int     gates = 0;
  int     register_gates = 0;
  int     gates_enabled = 0;         // gates whose enable was seen high at least once
  int     openings = 0;
  string  first_opening = "";
endpackage

module dpd_lse_tb;

  // REGISTER MAP
  localparam logic [11:0] CTRL           = 12'h000;
  localparam logic [11:0] STATUS         = 12'h004;
  localparam logic [11:0] IRQ_STATUS     = 12'h008;
  localparam logic [11:0] IRQ_ENABLE     = 12'h00C;
  localparam logic [11:0] BLOCKS         = 12'h010;
  localparam logic [11:0] BIN_OFFSET     = 12'h014;
  localparam logic [11:0] SHIFT_SCHED    = 12'h018;
  localparam logic [11:0] ERROR_COUNT    = 12'h01C;
  localparam logic [11:0] CONFIG         = 12'h020;
  localparam logic [11:0] WEIGHT_BASE    = 12'h400;
  localparam logic [11:0] SUM_BASE       = 12'h800;
  localparam logic [11:0] FAB_STATUS     = 12'hF00;
  localparam logic [11:0] FAB_IRQ_ENABLE = 12'hF04;

  localparam logic [31:0] DONE           = 32'h1;
  localparam logic [31:0] STREAM_ERROR   = 32'h2;
  localparam logic [31:0] CONFIG_IGNORED = 32'h4;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_DROPPED = 2;
  localparam int RESP_NONE    = 3;

  localparam int MONITOR_RESET     = 0;
  localparam int MONITOR_UNALIGNED = 1;
  localparam int MONITOR_ALIGNED   = 2;

  localparam int MAX_TRANSFERS = 300;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic [31:0] ref_tdata = 32'd0;
  logic        ref_tvalid = 1'b0;
  wire         ref_tready;
  logic [31:0] fb_tdata = 32'd0;
  logic        fb_tvalid = 1'b0;
  wire         fb_tready;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = 32'd0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  // Another slave's wait state is emulated by forcing hready low.
  logic        hready_force = 1'b0;
  assign hready = hready_force ? 1'b0 : hreadyout;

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

  // SETTINGS
  real     core_period_ns = 0.8138;
  real     fab_period_ns = 2.5;
  real     fab_phase_ns = 0.3719;     // keeps the two clocks from lining up
  real     core_drive_ns = 0.12;
  real     fab_drive_ns = 0.3;
  real     watchdog_ns = 400000.0;
  bit      watch_gates = 1'b0;        // the gate watch must be bound in this build
  string   test_name = "workload";
  string   case_override = "";
  int      seed = 1;
  int      spacing_generous = 4700;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fab_period_ns=%f", fab_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    watch_gates = $test$plusargs("watch_gates");
    core_drive_ns = core_period_ns * 0.15;
  end

  // CLOCKS
  // Edges are placed on an exact grid and rounded to the time precision, so the mean period is exact.
  initial begin : core_clock
    real next_edge;
    #0;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + core_period_ns / 2.0;
      #(next_edge - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin : fab_clock
    real next_edge;
    #0;
    next_edge = fab_phase_ns;
    #(next_edge);
    forever begin
      clk_fab = ~clk_fab;
      next_edge = next_edge + fab_period_ns / 2.0;
      #(next_edge - $realtime);
    end
  end

  // RESULTS
  int errors = 0;
  int checks = 0;
  bit finished = 1'b0;
  longint idle_edges = 0;               // clk_core edges with the engine idle
  longint quiet_edges = 0;              // of those, edges with no register access in flight

  function automatic string now_ns();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %s: %s", now_ns(), message);
    else if (errors == 41) $display("ERROR: further errors are counted but not printed");
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("gate watch: %0d gates, %0d idle edges, %0d of them with the bus quiet", gate_watch::gates, idle_edges, quiet_edges);
    check(quiet_edges > 0, "gate watch: no idle window with the bus quiet was reached");
    if (watch_gates) begin
      check(gate_watch::gates == 9 && gate_watch::register_gates == 3,
            $sformatf("gate watch: %0d unit clock gates found, %0d of them csr, weights or sums; expected 9 and 3",
                      gate_watch::gates, gate_watch::register_gates));
      check(gate_watch::gates_enabled == gate_watch::gates,
            $sformatf("gate watch: the enables of only %0d of %0d gates were ever seen high", gate_watch::gates_enabled, gate_watch::gates));
    end
    check(gate_watch::openings == 0,
          $sformatf("gate watch: %0d gate openings in idle windows, the first %s", gate_watch::openings, gate_watch::first_opening));
    $display("%0d checks, %0d errors, test %s, seed %0d, end at %s", checks, errors, test_name, seed, now_ns());
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("dpd_lse_tb: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // CASE DATA
  int          num_basis = 0;
  int          num_entries = 0;
  string       case_name = "";
  logic [31:0] case_config [0:7];
  logic [31:0] case_weights [0:255];
  logic [31:0] case_ref [0:4095];
  logic [31:0] case_fb [0:1023];
  logic [31:0] case_sums [0:79];
  int          case_blocks = 0;
  logic [31:0] case_bin_offset = 32'd0;
  logic [31:0] case_shift_sched = 32'd0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    string names [0:4];
    ok = 1'b0;
    if (case_override != "" && test_name != "workload") name = case_override;
    case_name = name;
    folder = $sformatf("tests/cases/%s_k%0d", name, num_basis);
    names = '{"config.hex", "weights.hex", "ref.hex", "fb.hex", "sums.hex"};
    foreach (names[i]) begin
      if (!file_exists({folder, "/", names[i]})) begin
        fail($sformatf("case file %s/%s is missing", folder, names[i]));
        return;
      end
    end
    foreach (case_config[i]) case_config[i] = 'x;
    foreach (case_weights[i]) case_weights[i] = 'x;
    foreach (case_ref[i]) case_ref[i] = 'x;
    foreach (case_fb[i]) case_fb[i] = 'x;
    foreach (case_sums[i]) case_sums[i] = 'x;
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/weights.hex"}, case_weights);
    $readmemh({folder, "/ref.hex"}, case_ref);
    $readmemh({folder, "/fb.hex"}, case_fb);
    $readmemh({folder, "/sums.hex"}, case_sums);
    if ($isunknown(case_config[0]) || case_config[0] != num_basis || case_config[4] != num_entries) begin
      fail($sformatf("%s/config.hex gives NUM_BASIS %h and E %h, CONFIG gives %0d and %0d",
                     folder, case_config[0], case_config[4], num_basis, num_entries));
      return;
    end
    case_blocks = case_config[1];
    case_bin_offset = case_config[2];
    case_shift_sched = case_config[3];
    if (case_blocks < 1 || case_blocks > 8) begin
      fail($sformatf("%s/config.hex gives BLOCKS %0d", folder, case_blocks));
      return;
    end
    for (int i = 0; i < 256; i++) if ($isunknown(case_weights[i])) begin
      fail($sformatf("%s/weights.hex is short (word %0d)", folder, i));
      return;
    end
    for (int i = 0; i < case_blocks * 512; i++) if ($isunknown(case_ref[i])) begin
      fail($sformatf("%s/ref.hex is short (word %0d)", folder, i));
      return;
    end
    for (int i = 0; i < case_blocks * 128; i++) if ($isunknown(case_fb[i])) begin
      fail($sformatf("%s/fb.hex is short (word %0d)", folder, i));
      return;
    end
    for (int i = 0; i < num_entries * 4; i++) if ($isunknown(case_sums[i])) begin
      fail($sformatf("%s/sums.hex is short (word %0d)", folder, i));
      return;
    end
    $display("case %s: K %0d, E %0d, BLOCKS %0d, BIN_OFFSET 0x%0h, SHIFT_SCHED 0x%0h",
             folder, num_basis, num_entries, case_blocks, case_bin_offset, case_shift_sched);
    ok = 1'b1;
  endtask

  // STREAM SOURCES
  // Every queue entry is one cycle of its source: a beat is held until taken, a gap lasts one cycle.
  typedef struct packed {
    logic        beat;
    logic        mark;
    logic [29:0] not_before;
    logic [31:0] data;
  } entry_t;

  entry_t      ref_queue [$];
  entry_t      fb_queue [$];
  bit          ref_showing = 1'b0;
  bit          fb_showing = 1'b0;
  int          ref_stalls = 0;
  int          fb_stalls = 0;
  longint      ref_marks [$];
  longint      fb_marks [$];
  longint      core_edge = 0;
  bit          ref_taken = 1'b0;
  bit          fb_taken = 1'b0;
  longint      irq_rise_edge = -1;
  bit          irq_seen_core = 1'b0;

  // feedback path: source, FIFO and register slice
  bit          fb_path = 1'b0;
  int          path_period = 4;
  int          path_bubble_percent = 0;
  int          path_depth = 0;
  int          path_prefill = 0;
  entry_t      path_fifo [$];
  bit          source_showing = 1'b0;
  longint      source_next = 0;
  bit          fifo_showing = 1'b0;
  bit          fifo_room = 1'b1;
  bit          slice_out_valid = 1'b0;
  bit          slice_skid_valid = 1'b0;
  entry_t      slice_out = '0;
  entry_t      slice_skid = '0;

  function automatic entry_t beat_entry(input logic [31:0] data, input bit mark, input longint not_before);
    entry_t entry;
    entry.beat = 1'b1;
    entry.mark = mark;
    entry.not_before = not_before[29:0];
    entry.data = data;
    return entry;
  endfunction

  function automatic entry_t gap_entry();
    entry_t entry;
    entry.beat = 1'b0;
    entry.mark = 1'b0;
    entry.not_before = '0;
    entry.data = '0;
    return entry;
  endfunction

  task automatic step_direct(ref entry_t queue [$], ref bit showing, input bit taken, ref int stalls, ref longint marks [$]);
    entry_t front;
    if (showing) begin
      front = queue[0];
      if (!front.beat) begin
        void'(queue.pop_front());
      end else if (taken) begin
        void'(queue.pop_front());
        if (front.mark) marks.push_back(core_edge);
      end else begin
        stalls++;
      end
    end
  endtask

  function automatic bit path_block_ready();
    return path_fifo.size() >= path_prefill || fb_queue.size() == 0 || fb_queue[0].mark;
  endfunction

  task automatic step_path();
    bit     out_taken;
    bit     in_taken;
    bit     source_taken;
    entry_t in_entry;
    out_taken = slice_out_valid && fb_taken;
    in_taken = fifo_showing && !slice_skid_valid;
    source_taken = path_depth > 0 && source_showing && fifo_room;
    in_entry = path_depth == 0 ? fb_queue[0] : path_fifo[0];
    if (out_taken && slice_out.mark) fb_marks.push_back(core_edge);

    // register slice, full throughput with a skid entry
    if (out_taken || !slice_out_valid) begin
      if (slice_skid_valid) begin
        slice_out = slice_skid;
        slice_out_valid = 1'b1;
        slice_skid_valid = 1'b0;
      end else if (in_taken) begin
        slice_out = in_entry;
        slice_out_valid = 1'b1;
      end else begin
        slice_out_valid = 1'b0;
      end
    end else if (in_taken) begin
      slice_skid = in_entry;
      slice_skid_valid = 1'b1;
    end

    // source and FIFO
    if (path_depth == 0) begin
      if (in_taken) begin
        void'(fb_queue.pop_front());
        source_next = core_edge + path_period + ((random32() % 100) < path_bubble_percent ? path_period : 0);
      end
    end else begin
      if (in_taken) void'(path_fifo.pop_front());
      if (source_taken) begin
        path_fifo.push_back(fb_queue.pop_front());
        source_next = core_edge + path_period + ((random32() % 100) < path_bubble_percent ? path_period : 0);
      end
    end

    // offers for the next cycle; an offered beat stays offered until taken
    if (path_depth == 0) begin
      if (!(source_showing && !in_taken)) begin
        source_showing = fb_queue.size() > 0 && core_edge + 1 >= source_next && core_edge + 1 >= fb_queue[0].not_before
                         && (!fb_queue[0].mark || (!slice_out_valid && !slice_skid_valid));
      end
      fifo_showing = source_showing;
    end else begin
      if (!(source_showing && !source_taken)) begin
        source_showing = fb_queue.size() > 0 && core_edge + 1 >= source_next && core_edge + 1 >= fb_queue[0].not_before;
      end
      fifo_room = path_fifo.size() < path_depth;
      if (!(fifo_showing && !in_taken)) begin
        fifo_showing = path_fifo.size() > 0
                       && (!path_fifo[0].mark || (path_block_ready() && !slice_out_valid && !slice_skid_valid));
      end
    end
    fb_tvalid = slice_out_valid;
    fb_tdata = slice_out_valid ? slice_out.data : random32();
  endtask

  task automatic stream_step();
    bit ref_held;
    bit fb_held;
    ref_held = ref_showing && ref_queue.size() > 0 && ref_queue[0].beat && !ref_taken;
    step_direct(ref_queue, ref_showing, ref_taken, ref_stalls, ref_marks);
    if (fb_path) begin
      step_path();
    end else begin
      fb_held = fb_showing && fb_queue.size() > 0 && fb_queue[0].beat && !fb_taken;
      step_direct(fb_queue, fb_showing, fb_taken, fb_stalls, fb_marks);
      fb_showing = fb_held || (fb_queue.size() > 0 && core_edge + 1 >= fb_queue[0].not_before);
      fb_tvalid = fb_showing && fb_queue[0].beat;
      fb_tdata = fb_tvalid ? fb_queue[0].data : random32();
    end
    ref_showing = ref_held || (ref_queue.size() > 0 && core_edge + 1 >= ref_queue[0].not_before
                               && (!fb_path || !ref_queue[0].mark || (slice_out_valid && slice_out.mark)));
    ref_tvalid = ref_showing && ref_queue[0].beat;
    ref_tdata = ref_tvalid ? ref_queue[0].data : random32();

    if (irq === 1'b1 && !irq_seen_core) irq_rise_edge = core_edge;
    irq_seen_core = irq === 1'b1;
  endtask

  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    #(core_drive_ns);
    stream_step();
  end

  // STREAM MONITOR
  // Models the pairing rule from the ports: D = 4F - R once aligned, treadys registered from D.
  int      monitor_state = MONITOR_RESET;
  longint  monitor_e0 = 1;
  bit      monitor_released = 1'b0;
  longint  monitor_release_edge = 0;
  bit      monitor_rise_late = 1'b0;
  int      monitor_d = 0;
  int      monitor_resets = 0;

  always @(negedge clk_core) begin : stream_monitor
    longint next_edge;
    next_edge = core_edge + 1;
    ref_taken = ref_tvalid === 1'b1 && ref_tready === 1'b1;
    fb_taken = fb_tvalid === 1'b1 && fb_tready === 1'b1;

    // treadys in this cycle
    case (monitor_state)
      MONITOR_RESET: begin
        if (core_edge >= monitor_e0 + 1) begin
          if (monitor_released && (ref_tready === 1'b1 || fb_tready === 1'b1)) begin
            check(ref_tready === 1'b1 && fb_tready === 1'b1,
                  $sformatf("treadys rose apart after core reset (ref %b, fb %b)", ref_tready, fb_tready));
            monitor_state = MONITOR_UNALIGNED;
          end else begin
            check(ref_tready === 1'b0 && fb_tready === 1'b0,
                  $sformatf("core reset: treadys must be low after edge E0+1 (E0 %0d, edge %0d, ref %b, fb %b)",
                            monitor_e0, core_edge, ref_tready, fb_tready));
            if (monitor_released && !monitor_rise_late && core_edge > monitor_release_edge + 400) begin
              monitor_rise_late = 1'b1;
              fail("treadys still low 400 cycles after rst_core_n was released");
            end
          end
        end
      end
      MONITOR_UNALIGNED: begin
        if (!(ref_tready === 1'b1 && fb_tready === 1'b1))
          fail($sformatf("unaligned: both treadys must be high (ref %b, fb %b)", ref_tready, fb_tready));
      end
      default: begin
        if (ref_tready !== (monitor_d >= 0) || fb_tready !== (monitor_d <= 0))
          fail($sformatf("aligned, D = %0d: expected ref_tready %b fb_tready %b, got %b %b",
                         monitor_d, monitor_d >= 0, monitor_d <= 0, ref_tready, fb_tready));
      end
    endcase

    // reset sampled at the next edge
    if (rst_core_n !== 1'b1) begin
      if (monitor_state != MONITOR_RESET) begin
        monitor_state = MONITOR_RESET;
        monitor_e0 = next_edge;
        monitor_resets++;
      end
      monitor_released = 1'b0;
      monitor_rise_late = 1'b0;
    end else if (monitor_state == MONITOR_RESET && !monitor_released) begin
      monitor_released = 1'b1;
      monitor_release_edge = next_edge;
    end

    // transfers at the next edge
    if (monitor_state == MONITOR_RESET) begin
      if (next_edge >= monitor_e0 + 2 && (ref_taken || fb_taken)) begin
        fail($sformatf("beat taken at edge E0+%0d of a core reset (ref %b, fb %b)", next_edge - monitor_e0, ref_taken, fb_taken));
      end
    end else if (monitor_state == MONITOR_UNALIGNED) begin
      if (ref_taken && fb_taken) begin
        monitor_state = MONITOR_ALIGNED;
        monitor_d = 3;
      end
    end else begin
      monitor_d = monitor_d + (fb_taken ? 4 : 0) - (ref_taken ? 1 : 0);
    end
  end

  // AHB MONITOR
  bit          sampled_hready = 1'b1;
  bit          sampled_hresp = 1'b0;
  logic [31:0] sampled_hrdata = 32'd0;
  bit          sampled_rst_fab_n = 1'b0;
  logic        fab_rst_prev = 1'bx;
  bit          data_phase = 1'b0;
  bit          error_first = 1'b0;
  int          readyout_low = 0;
  bit          irq_must_stay_low = 1'b0;
  string       irq_low_reason = "";
  longint      fab_edge = 0;

  always @(posedge clk_fab) fab_edge = fab_edge + 1;

  always @(negedge clk_fab) begin : ahb_monitor
    sampled_hready = hready === 1'b1;
    sampled_hresp = hresp === 1'b1;
    sampled_hrdata = hrdata;
    sampled_rst_fab_n = rst_fab_n === 1'b1;

    if (fab_rst_prev === 1'b0) begin
      check(hreadyout === 1'b1 && hresp === 1'b0,
            $sformatf("fabric reset: hreadyout %b hresp %b, expected 1 and OKAY", hreadyout, hresp));
    end else if (fab_rst_prev === 1'b1) begin
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1) fail("hreadyout is unknown");
      if (hresp !== 1'b0 && hresp !== 1'b1) fail("hresp is unknown");
      if (irq !== 1'b0 && irq !== 1'b1) fail("irq is unknown");
      if (!data_phase && !(hreadyout === 1'b1 && hresp === 1'b0))
        fail($sformatf("no transfer in data phase, yet hreadyout %b hresp %b", hreadyout, hresp));
      if (error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
        fail($sformatf("ERROR response: second cycle must have hresp 1 and hreadyout 1, got %b %b", hresp, hreadyout));
      if (!error_first && hresp === 1'b1 && hreadyout === 1'b1)
        fail("ERROR response without its first cycle (hreadyout low)");
      if (irq_must_stay_low && irq === 1'b1) begin
        fail($sformatf("irq rose: %s", irq_low_reason));
        irq_must_stay_low = 1'b0;
      end
    end
    error_first = fab_rst_prev === 1'b1 && hresp === 1'b1 && hreadyout === 1'b0;

    if (hreadyout === 1'b0) readyout_low++;
    else readyout_low = 0;
    if (readyout_low == 3000) begin
      fail("hreadyout held low for 3,000 clk_fab cycles");
      finish_bench();
    end

    // data phase after the next edge
    if (!sampled_rst_fab_n) data_phase = 1'b0;
    else if (sampled_hready) data_phase = hsel === 1'b1 && htrans[1] === 1'b1;
    fab_rst_prev = rst_fab_n;
  end

  // IDLE WINDOWS
  // The engine's state as the ports show it. A START write makes it busy, a STATUS read with BUSY low makes it
  // idle again, and a core reset makes it idle 24 cycles after rst_core_n rises. A START that completes around
  // a core reset may act after it, so it counts as a run.
  localparam int ENGINE_RESET  = 0;
  localparam int ENGINE_WAKING = 1;
  localparam int ENGINE_IDLE   = 2;
  localparam int ENGINE_BUSY   = 3;

  int          engine_state = ENGINE_RESET;
  longint      engine_release_edge = 0;
  bit          engine_start_late = 1'b0;
  bit          bus_data_phase = 1'b0;
  bit          bus_data_write = 1'b0;
  logic [11:0] bus_data_addr = 12'd0;
  bit          bus_dropped = 1'b0;      // a fabric reset cut an access that the core side may still serve
  real         bus_busy_ns = -1.0e9;
  real         ctrl_busy_ns = -1.0e9;

  task automatic engine_start_seen();
    if (engine_state == ENGINE_RESET || engine_state == ENGINE_WAKING) engine_start_late = 1'b1;
    else engine_state = ENGINE_BUSY;
  endtask

  always @(negedge clk_fab) begin : bus_watch
    bit request;
    bit busy;
    request = hsel === 1'b1 && htrans[1] === 1'b1;
    busy = request || bus_data_phase || hreadyout !== 1'b1 || rst_fab_n !== 1'b1 || bus_dropped;
    if ((request && haddr === CTRL && hwrite === 1'b1) || (bus_data_phase && bus_data_write && bus_data_addr == CTRL))
      ctrl_busy_ns = $realtime;

    if (rst_fab_n !== 1'b1) begin
      if (bus_data_phase) begin
        bus_dropped = 1'b1;
        if (bus_data_write && bus_data_addr == CTRL) engine_start_seen();
      end
      bus_data_phase = 1'b0;
    end else if (hready === 1'b1) begin
      // the data phase in progress ends at the next edge
      if (bus_data_phase) begin
        if (bus_data_write && bus_data_addr == CTRL && hwdata[0] !== 1'b0) engine_start_seen();
        if (!bus_data_write && bus_data_addr == STATUS && hresp === 1'b0 && hrdata[0] === 1'b0 && engine_state == ENGINE_BUSY)
          engine_state = ENGINE_IDLE;
        if (bus_data_addr < 12'hC00 && hresp === 1'b0) bus_dropped = 1'b0;
      end
      bus_data_phase = request;
      bus_data_write = hwrite === 1'b1;
      bus_data_addr = haddr;
    end
    if (busy) bus_busy_ns = $realtime;
  end

  // A transfer seen at a clk_fab falling edge ends at the next rising edge at the latest, and the register gates
  // may stay open for 2 clk_core cycles after that; one more cycle is allowed for the sampling.
  function automatic bit bus_recent(input real busy_ns, input real edge_ns);
    return edge_ns <= busy_ns + fab_period_ns / 2.0 + 3.0 * core_period_ns;
  endfunction

  always @(posedge clk_core) begin : idle_windows
    real edge_ns;
    bit  request;
    edge_ns = $realtime;
    #(core_period_ns * 0.45);
    request = hsel === 1'b1 && htrans[1] === 1'b1;

    // rst_core_n as the next edge samples it
    if (rst_core_n !== 1'b1) begin
      engine_state = ENGINE_RESET;
    end else if (engine_state == ENGINE_RESET) begin
      engine_state = ENGINE_WAKING;
      engine_release_edge = core_edge + 1;
    end else if (engine_state == ENGINE_WAKING && core_edge >= engine_release_edge + 24) begin
      engine_state = engine_start_late ? ENGINE_BUSY : ENGINE_IDLE;
      engine_start_late = 1'b0;
    end

    // the edge that has just passed
    gate_watch::engine_idle = engine_state == ENGINE_IDLE && scan_en === 1'b0 && !bus_recent(ctrl_busy_ns, edge_ns)
                              && !(request && haddr === CTRL && hwrite === 1'b1)
                              && !(bus_data_phase && bus_data_write && bus_data_addr == CTRL);
    gate_watch::bus_quiet = !request && !bus_data_phase && hreadyout === 1'b1 && rst_fab_n === 1'b1 && !bus_dropped
                            && !bus_recent(bus_busy_ns, edge_ns);
    if (gate_watch::engine_idle) idle_edges++;
    if (gate_watch::engine_idle && gate_watch::bus_quiet) quiet_edges++;
  end

  // AHB MASTER
  // Two banks of transfer lists, so that a second thread can start an access while the first one's results are read.
  logic [11:0] list_addr   [0:1][0:MAX_TRANSFERS-1];
  logic        list_write  [0:1][0:MAX_TRANSFERS-1];
  logic [2:0]  list_size   [0:1][0:MAX_TRANSFERS-1];
  logic [1:0]  list_trans  [0:1][0:MAX_TRANSFERS-1];
  logic        list_select [0:1][0:MAX_TRANSFERS-1];
  logic [31:0] list_wdata  [0:1][0:MAX_TRANSFERS-1];
  logic [31:0] list_rdata  [0:1][0:MAX_TRANSFERS-1];
  int          list_resp  [0:1][0:MAX_TRANSFERS-1];
  int          list_count [0:1];
  longint      list_start_edge [0:1];
  longint      list_end_edge [0:1];

  task automatic list_clear(input int bank);
    list_count[bank] = 0;
  endtask

  task automatic list_add(input int bank, input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                       input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10, input bit sel = 1'b1);
    int i;
    i = list_count[bank];
    list_addr[bank][i] = addr;
    list_write[bank][i] = write;
    list_wdata[bank][i] = wdata;
    list_size[bank][i] = size;
    list_trans[bank][i] = trans;
    list_select[bank][i] = sel;
    list_count[bank] = i + 1;
  endtask

  task automatic ahb_drive_address(input int bank, input int index);
    if (index < list_count[bank]) begin
      hsel = list_select[bank][index];
      haddr = list_addr[bank][index];
      htrans = list_trans[bank][index];
      hwrite = list_write[bank][index];
      hsize = list_size[bank][index];
      hburst = index == 0 ? 3'b000 : 3'b001;
      hprot = 4'(random32());
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'(random32());
      hwrite = 1'(random32());
      hsize = 3'b010;
    end
  endtask

  // Runs the list of a bank as a pipelined AHB-Lite master. A request is aligned when it is made at a clk_fab
  // edge plus the drive delay, and then starts in that cycle. A fabric reset drops what is in flight. The master
  // is one process serving requests, which keeps each call site small.
  int          ahb_request_bank = 0;
  bit          ahb_request_aligned = 1'b0;
  bit          ahb_request_pending = 1'b0;
  bit          ahb_done [0:1];

  initial begin : ahb_master
    int bank;
    int issue;
    int inflight;
    int count;
    ahb_done[0] = 1'b0;
    ahb_done[1] = 1'b0;
    forever begin
      wait (ahb_request_pending);
      bank = ahb_request_bank;
      ahb_request_pending = 1'b0;
      count = list_count[bank];
      for (int i = 0; i < count; i++) list_resp[bank][i] = (list_select[bank][i] && list_trans[bank][i][1]) ? RESP_DROPPED : RESP_NONE;
      if (!ahb_request_aligned) begin
        @(posedge clk_fab);
        #(fab_drive_ns);
      end
      issue = 0;
      inflight = -1;
      list_start_edge[bank] = fab_edge;
      ahb_drive_address(bank, issue);
      forever begin
        @(posedge clk_fab);
        if (!sampled_rst_fab_n) break;
        if (sampled_hready) begin
          if (inflight >= 0) begin
            list_rdata[bank][inflight] = sampled_hrdata;
            list_resp[bank][inflight] = sampled_hresp ? RESP_ERROR : RESP_OKAY;
          end
          inflight = -1;
          if (issue < count) begin
            if (list_select[bank][issue] && list_trans[bank][issue][1]) inflight = issue;
            issue++;
          end
        end
        #(fab_drive_ns);
        hwdata = (inflight >= 0 && list_write[bank][inflight]) ? list_wdata[bank][inflight] : random32();
        ahb_drive_address(bank, issue);
        if (issue >= count && inflight < 0) break;
      end
      list_end_edge[bank] = fab_edge;
      ahb_done[bank] = 1'b1;
    end
  end

  task automatic ahb_exec(input int bank, input bit aligned = 1'b0);
    ahb_done[bank] = 1'b0;
    ahb_request_bank = bank;
    ahb_request_aligned = aligned;
    ahb_request_pending = 1'b1;
    wait (ahb_done[bank]);
  endtask

  function automatic string reg_name(input logic [11:0] addr);
    if (addr >= SUM_BASE && addr < 12'hC00) begin
      string words [0:3];
      words = '{"SUM_RE_LO", "SUM_RE_HI", "SUM_IM_LO", "SUM_IM_HI"};
      return $sformatf("%s(%0d)", words[(addr >> 2) & 3], (addr - SUM_BASE) >> 4);
    end
    if (addr >= WEIGHT_BASE && addr < SUM_BASE)
      return $sformatf("%s(%0d)", addr[2] ? "WEIGHT_HI" : "WEIGHT_LO", (addr - WEIGHT_BASE) >> 3);
    case (addr)
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      IRQ_STATUS: return "IRQ_STATUS";
      IRQ_ENABLE: return "IRQ_ENABLE";
      BLOCKS: return "BLOCKS";
      BIN_OFFSET: return "BIN_OFFSET";
      SHIFT_SCHED: return "SHIFT_SCHED";
      ERROR_COUNT: return "ERROR_COUNT";
      CONFIG: return "CONFIG";
      FAB_STATUS: return "FAB_STATUS";
      FAB_IRQ_ENABLE: return "FAB_IRQ_ENABLE";
      default: return $sformatf("0x%03h", addr);
    endcase
  endfunction

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_DROPPED: return "dropped";
      RESP_NONE: return "none";
      default: return "bad";
    endcase
  endfunction

  task automatic do_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int resp, input logic [2:0] size = 3'b010);
    list_clear(0);
    list_add(0, write, addr, wdata, size);
    ahb_exec(0);
    rdata = list_rdata[0][0];
    resp = list_resp[0][0];
  endtask

  task automatic do_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    int resp;
    do_access(1'b1, addr, data, rdata, resp);
    check(resp == RESP_OKAY, $sformatf("write 0x%08h to %s: %s, expected OKAY", data, reg_name(addr), resp_name(resp)));
  endtask

  task automatic do_read(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    do_access(1'b0, addr, 32'd0, data, resp);
    check(resp == RESP_OKAY, $sformatf("read of %s: %s, expected OKAY", reg_name(addr), resp_name(resp)));
  endtask

  task automatic do_expect(input logic [11:0] addr, input logic [31:0] expected, input string context_text = "");
    logic [31:0] data;
    int resp;
    do_access(1'b0, addr, 32'd0, data, resp);
    check(resp == RESP_OKAY && data === expected,
          $sformatf("%s%sread of %s: %s 0x%08h, expected OKAY 0x%08h", context_text, context_text == "" ? "" : ": ",
                    reg_name(addr), resp_name(resp), data, expected));
  endtask

  task automatic do_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input string what);
    logic [31:0] data;
    int resp;
    do_access(write, addr, wdata, data, resp, size);
    check(resp == RESP_ERROR, $sformatf("%s (%s of 0x%03h, hsize %0d): %s, expected ERROR",
                                        what, write ? "write" : "read", addr, size, resp_name(resp)));
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // BASIC SEQUENCES
  function automatic logic [31:0] config_value();
    return (num_entries << 8) | num_basis;
  endfunction

  function automatic logic [31:0] status_value(input bit busy, input bit aligned, input int count);
    return (count << 4) | (aligned << 1) | busy;
  endfunction

  task automatic wait_core_ready(input string context_text);
    logic [31:0] data;
    int resp;
    int polls;
    polls = 0;
    forever begin
      ahb_access(1'b0, FAB_STATUS, 32'd0, data, resp);
      if (resp == RESP_OKAY && data[1:0] === 2'b01) break;
      polls++;
      if (polls == 200) begin
        fail($sformatf("%s: FAB_STATUS not CORE_RESET_SEEN alone after 200 polls (0x%08h, %s)", context_text, data, resp_name(resp)));
        return;
      end
    end
    for (int i = 0; i < 600 && monitor_state == MONITOR_RESET; i++) @(posedge clk_core);
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    wait_fab(4);
    #(fab_drive_ns);
    rst_fab_n = 1'b1;
    wait_fab(3);
    @(posedge clk_core);
    #(core_drive_ns);
    rst_core_n = 1'b1;
    wait_core_ready("power-up");
  endtask

  task automatic read_config(output bit ok);
    logic [31:0] data;
    ok = 1'b0;
    reg_read(CONFIG, data);
    num_basis = data[2:0];
    num_entries = data[12:8];
    check(num_basis >= 3 && num_basis <= 5 && num_entries == num_basis * (num_basis + 1) / 2 + num_basis
          && data[31:13] == 0 && data[7:3] == 0,
          $sformatf("CONFIG 0x%08h: K must be 3 to 5 and E = K(K+1)/2 + K", data));
    if (num_basis < 3 || num_basis > 5 || num_entries != num_basis * (num_basis + 1) / 2 + num_basis) return;
    $display("CONFIG: NUM_BASIS %0d, E %0d", num_basis, num_entries);
    ok = 1'b1;
  endtask

  task automatic start_test(input string name, output bit ok);
    bit config_ok;
    ok = 1'b0;
    power_up();
    read_config(config_ok);
    if (!config_ok) return;
    idle_gap(240, "idle after power-up");
    load_case(name, ok);
  endtask

  task automatic load_weights();
    list_clear(0);
    for (int i = 0; i < 256; i++) list_add(0, 1'b1, WEIGHT_BASE + 12'(4 * i), case_weights[i]);
    ahb_exec(0);
    for (int i = 0; i < 256; i++)
      check(list_resp[0][i] == RESP_OKAY, $sformatf("weight load: write of %s: %s", reg_name(WEIGHT_BASE + 12'(4 * i)), resp_name(list_resp[0][i])));
  endtask

  function automatic logic [31:0] weight_expected(input int word);
    return word[0] ? (case_weights[word] & 32'h0000_FFFF) : case_weights[word];
  endfunction

  task automatic do_check_weights(input string context_text);
    int bad;
    bad = 0;
    list_clear(0);
    for (int i = 0; i < 256; i++) list_add(0, 1'b0, WEIGHT_BASE + 12'(4 * i), 32'd0);
    ahb_exec(0);
    for (int i = 0; i < 256; i++) begin
      checks++;
      if (list_resp[0][i] != RESP_OKAY || list_rdata[0][i] !== weight_expected(i)) begin
        bad++;
        if (bad <= 4) fail($sformatf("%s: %s read %s 0x%08h, expected OKAY 0x%08h", context_text,
                                     reg_name(WEIGHT_BASE + 12'(4 * i)), resp_name(list_resp[0][i]), list_rdata[0][i], weight_expected(i)));
      end
    end
    if (bad > 4) fail($sformatf("%s: %0d weight words wrong in all", context_text, bad));
  endtask

  task automatic do_check_sums(input string context_text, input bit expect_zero = 1'b0);
    int bad;
    logic [31:0] expected;
    bad = 0;
    list_clear(0);
    for (int i = 0; i < num_entries * 4; i++) list_add(0, 1'b0, SUM_BASE + 12'(4 * i), 32'd0);
    ahb_exec(0);
    for (int i = 0; i < num_entries * 4; i++) begin
      expected = expect_zero ? 32'd0 : case_sums[i];
      checks++;
      if (list_resp[0][i] != RESP_OKAY || list_rdata[0][i] !== expected) begin
        bad++;
        if (bad <= 6) fail($sformatf("%s: %s read %s 0x%08h, expected OKAY 0x%08h", context_text,
                                     reg_name(SUM_BASE + 12'(4 * i)), resp_name(list_resp[0][i]), list_rdata[0][i], expected));
      end
    end
    if (bad > 6) fail($sformatf("%s: %0d of %0d sum words wrong", context_text, bad, num_entries * 4));
    if (bad == 0) $display("%s: %0d sum words match", context_text, num_entries * 4);
  endtask

  task automatic configure(input int blocks, input logic [31:0] bin_offset, input logic [31:0] shift_sched);
    reg_write(BLOCKS, blocks);
    reg_write(BIN_OFFSET, bin_offset);
    reg_write(SHIFT_SCHED, shift_sched);
    expect_reg(BLOCKS, blocks, "configure");
    expect_reg(BIN_OFFSET, bin_offset, "configure");
    expect_reg(SHIFT_SCHED, shift_sched, "configure");
  endtask

  task automatic do_wait_irq(input bit level, input int max_fab_cycles, input string what, output bit ok);
    ok = 1'b0;
    for (int i = 0; i < max_fab_cycles; i++) begin
      @(posedge clk_fab);
      if (irq === level) begin
        ok = 1'b1;
        return;
      end
    end
    fail($sformatf("%s: irq not %b after %0d clk_fab cycles", what, level, max_fab_cycles));
  endtask

  // Lets the irq synchronizer settle, then compares the pin with what the registers say.
  task automatic do_expect_irq(input bit level, input string what);
    wait_fab(12);
    check(irq === level, $sformatf("%s: irq %b, expected %b", what, irq, level));
  endtask

  // STREAM SEQUENCES
  // Waits until every source is empty. With unstick, a source left waiting on a stream that ran ahead is
  // freed with filler beats on the other stream.
  task automatic do_wait_streams(input int max_cycles, input string what, input bit unstick = 1'b0);
    int total;
    int last_total;
    int still;
    last_total = -1;
    still = 0;
    for (int i = 0; i < max_cycles; i++) begin
      total = ref_queue.size() + fb_queue.size() + path_fifo.size() + int'(slice_out_valid) + int'(slice_skid_valid);
      if (total == 0) begin
        wait_core(3);
        return;
      end
      still = total == last_total ? still + 1 : 0;
      last_total = total;
      if (unstick && still > 40 && monitor_state == MONITOR_ALIGNED && !fb_path) begin
        if (ref_queue.size() == 0 && monitor_d > 0) begin
          for (int k = monitor_d; k > 0; k--) ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
        end else if (fb_queue.size() == 0 && monitor_d < 0) begin
          fb_queue.push_back(beat_entry(random32(), 1'b0, 0));
        end
        still = 0;
      end
      @(posedge clk_core);
    end
    fail($sformatf("%s: stream sources not drained after %0d cycles (ref %0d, fb %0d left, D %0d, monitor state %0d)",
                   what, max_cycles, ref_queue.size(), fb_queue.size(), monitor_d, monitor_state));
  endtask

  // Brings D back to zero with filler beats, so that the next pair is a real pair. Fillers never start a
  // block: a reference beat alone at D > 0 or a feedback beat alone at D < 0 is not a pair at D = 0.
  task automatic do_balance(input string what);
    do_wait_streams(20000, what, 1'b1);
    for (int round = 0; round < 8; round++) begin
      if (monitor_state != MONITOR_ALIGNED || monitor_d == 0) return;
      if (monitor_d > 0) begin
        for (int i = monitor_d; i > 0; i--) ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
      end else begin
        fb_queue.push_back(beat_entry(random32(), 1'b0, 0));
      end
      do_wait_streams(200, what);
    end
    fail($sformatf("%s: D did not return to zero (%0d)", what, monitor_d));
  endtask

  // SERVICES
  // Frequent accesses and checks run in one process behind thin wrappers. The simulator inlines every task
  // call, so this keeps the generated code small.
  localparam int OP_ACCESS       = 0;
  localparam int OP_WRITE        = 1;
  localparam int OP_READ         = 2;
  localparam int OP_EXPECT       = 3;
  localparam int OP_EXPECT_ERROR = 4;
  localparam int OP_CHECK_SUMS   = 5;
  localparam int OP_CHECK_WEIGHTS = 6;
  localparam int OP_WAIT_IRQ     = 7;
  localparam int OP_EXPECT_IRQ   = 8;
  localparam int OP_WAIT_STREAMS = 9;
  localparam int OP_BALANCE      = 10;

  int          service_op = 0;
  bit          service_pending = 1'b0;
  bit          service_done = 1'b0;
  bit          service_write = 1'b0;
  logic [11:0] service_addr = 12'd0;
  logic [31:0] service_value = 32'd0;
  logic [2:0]  service_size = 3'b010;
  int          service_count = 0;
  bit          service_flag = 1'b0;
  string       service_text = "";
  logic [31:0] service_data = 32'd0;
  int          service_resp = 0;
  bit          service_ok = 1'b0;

  initial begin : services
    forever begin
      wait (service_pending);
      service_pending = 1'b0;
      case (service_op)
        OP_ACCESS: do_access(service_write, service_addr, service_value, service_data, service_resp, service_size);
        OP_WRITE: do_write(service_addr, service_value);
        OP_READ: do_read(service_addr, service_data);
        OP_EXPECT: do_expect(service_addr, service_value, service_text);
        OP_EXPECT_ERROR: do_expect_error(service_write, service_addr, service_value, service_size, service_text);
        OP_CHECK_SUMS: do_check_sums(service_text, service_flag);
        OP_CHECK_WEIGHTS: do_check_weights(service_text);
        OP_WAIT_IRQ: do_wait_irq(service_flag, service_count, service_text, service_ok);
        OP_EXPECT_IRQ: do_expect_irq(service_flag, service_text);
        OP_WAIT_STREAMS: do_wait_streams(service_count, service_text, service_write);
        OP_BALANCE: do_balance(service_text);
        default: fail("unknown service");
      endcase
      service_done = 1'b1;
    end
  end

  task automatic service(input int op);
    service_op = op;
    service_done = 1'b0;
    service_pending = 1'b1;
    wait (service_done);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int resp, input logic [2:0] size = 3'b010);
    service_write = write;
    service_addr = addr;
    service_value = wdata;
    service_size = size;
    service(OP_ACCESS);
    rdata = service_data;
    resp = service_resp;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    service_addr = addr;
    service_value = data;
    service(OP_WRITE);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    service_addr = addr;
    service(OP_READ);
    data = service_data;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string context_text = "");
    service_addr = addr;
    service_value = expected;
    service_text = context_text;
    service(OP_EXPECT);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input string what);
    service_write = write;
    service_addr = addr;
    service_value = wdata;
    service_size = size;
    service_text = what;
    service(OP_EXPECT_ERROR);
  endtask

  task automatic check_sums(input string context_text, input bit expect_zero = 1'b0);
    service_text = context_text;
    service_flag = expect_zero;
    service(OP_CHECK_SUMS);
  endtask

  task automatic check_weights(input string context_text);
    service_text = context_text;
    service(OP_CHECK_WEIGHTS);
  endtask

  task automatic wait_irq(input bit level, input int max_fab_cycles, input string what, output bit ok);
    service_flag = level;
    service_count = max_fab_cycles;
    service_text = what;
    service(OP_WAIT_IRQ);
    ok = service_ok;
  endtask

  task automatic expect_irq(input bit level, input string what);
    service_flag = level;
    service_text = what;
    service(OP_EXPECT_IRQ);
  endtask

  task automatic wait_streams_empty(input int max_cycles, input string what, input bit unstick = 1'b0);
    service_count = max_cycles;
    service_text = what;
    service_write = unstick;
    service(OP_WAIT_STREAMS);
  endtask

  task automatic balance_streams(input string what);
    service_text = what;
    service(OP_BALANCE);
  endtask

  task automatic queue_block(input int block, input longint go_edge);
    for (int n = 0; n < 512; n++) ref_queue.push_back(beat_entry(case_ref[block * 512 + n], n == 0, n == 0 ? go_edge : 0));
    for (int m = 0; m < 128; m++) begin
      fb_queue.push_back(beat_entry(case_fb[block * 128 + m], m == 0, m == 0 ? go_edge : 0));
      if (!fb_path) repeat (3) fb_queue.push_back(gap_entry());
    end
  endtask

  task automatic clear_marks();
    ref_marks.delete();
    fb_marks.delete();
    ref_stalls = 0;
    fb_stalls = 0;
  endtask

  // Queues count blocks from first_block, pair 0 of each spacing cycles after the previous one.
  task automatic send_blocks(input int first_block, input int count, input int spacing, output longint first_go);
    balance_streams("before a run's blocks");
    check(monitor_state != MONITOR_RESET, "streams: core still in reset when blocks are due");
    clear_marks();
    first_go = core_edge + 24;
    for (int b = 0; b < count; b++) queue_block(first_block + b, first_go + longint'(b) * spacing);
  endtask

  task automatic check_block_marks(input int count, input longint first_go, input int spacing, input string what);
    check(ref_marks.size() == count && fb_marks.size() == count,
          $sformatf("%s: %0d reference and %0d feedback first beats taken, expected %0d", what, ref_marks.size(), fb_marks.size(), count));
    for (int b = 0; b < count && b < ref_marks.size() && b < fb_marks.size(); b++) begin
      check(ref_marks[b] == fb_marks[b], $sformatf("%s: block %0d first beats taken apart (edges %0d and %0d)", what, b, ref_marks[b], fb_marks[b]));
      if (spacing > 0)
        check(ref_marks[b] == first_go + longint'(b) * spacing,
              $sformatf("%s: block %0d pair 0 taken at edge %0d, planned %0d", what, b, ref_marks[b], first_go + longint'(b) * spacing));
    end
    check(ref_stalls == 0 && (fb_path || fb_stalls == 0),
          $sformatf("%s: %0d reference and %0d feedback beats were held back", what, ref_stalls, fb_stalls));
  endtask

  // IDLE GAPS
  // Beats offered with the bus idle and no run. An unaligned unit gets the two streams in alternate cycles, so
  // that it stays unaligned. An aligned one gets groups of four reference beats with their partner, and D is
  // brought back to zero afterwards.
  task automatic idle_gap(input int cycles, input string what);
    longint quiet_before;
    quiet_before = quiet_edges;
    if (monitor_state == MONITOR_UNALIGNED) begin
      for (int n = 0; n < cycles / 2; n++) begin
        ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
        ref_queue.push_back(gap_entry());
        fb_queue.push_back(gap_entry());
        fb_queue.push_back(beat_entry(random32(), 1'b0, 0));
      end
      wait_streams_empty(cycles + 100, what);
    end else begin
      for (int n = 0; n < cycles; n++) begin
        ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
        if (n % 4 == 0) begin
          fb_queue.push_back(beat_entry(random32(), 1'b0, 0));
          repeat (3) fb_queue.push_back(gap_entry());
        end
      end
      balance_streams(what);
    end
    check(quiet_edges - quiet_before >= cycles / 2,
          $sformatf("%s: only %0d clk_core edges of %0d were watched as idle with the bus quiet", what, quiet_edges - quiet_before, cycles));
  endtask

  // RUNS
  // Aligns an unaligned unit with one pair and three reference beats. This must happen before START, because
  // the aligning pair would otherwise be pair 0 of a block.
  task automatic align_streams();
    if (monitor_state != MONITOR_UNALIGNED) return;
    ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
    fb_queue.push_back(beat_entry(random32(), 1'b0, 0));
    repeat (3) ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
    wait_streams_empty(100, "aligning pair");
    check(monitor_state == MONITOR_ALIGNED && monitor_d == 0, "aligning pair: the unit must be aligned with D = 0");
  endtask

  task automatic start_run(input bit keep_unaligned = 1'b0);
    if (!keep_unaligned) align_streams();
    reg_write(IRQ_STATUS, 32'h7);
    expect_reg(IRQ_STATUS, 32'h0, "before START");
    reg_write(CTRL, 32'h1);
    expect_reg(STATUS, status_value(1'b1, monitor_state == MONITOR_ALIGNED, 0), "after START");
  endtask

  // Checks the end of a run that folded every block: DONE, status, error count and the sums.
  task automatic finish_run(input int blocks, input int errors_expected, input logic [31:0] irq_status_expected,
                            input string what, input bit compare_sums = 1'b1);
    expect_reg(IRQ_STATUS, irq_status_expected, what);
    expect_reg(STATUS, status_value(1'b0, 1'b1, blocks), what);
    expect_reg(ERROR_COUNT, errors_expected, what);
    if (compare_sums) check_sums(what);
    reg_write(IRQ_STATUS, irq_status_expected);
    expect_reg(IRQ_STATUS, 32'h0, {what, ", after W1C"});
    expect_irq(1'b0, {what, ", after W1C"});
    idle_gap(240, {what, ", idle after DONE"});
  endtask

  // Runs the loaded case with its own configuration, blocks spaced by spacing cycles.
  task automatic case_run(input int spacing, input string what, input bit keep_unaligned = 1'b0);
    longint first_go;
    bit ok;
    configure(case_blocks, case_bin_offset, case_shift_sched);
    reg_write(IRQ_ENABLE, DONE | STREAM_ERROR);
    start_run(keep_unaligned);
    irq_rise_edge = -1;
    send_blocks(0, case_blocks, spacing, first_go);
    wait_irq(1'b1, (case_blocks * spacing + 8000) * 2 / 5, what, ok);
    wait_streams_empty(2000, what);
    check_block_marks(case_blocks, first_go, spacing, what);
    if (ok && ref_marks.size() == case_blocks) begin
      check(irq_rise_edge > ref_marks[case_blocks - 1] + 512,
            $sformatf("%s: irq rose at edge %0d, before the last block was captured (pair 0 at %0d)", what, irq_rise_edge, ref_marks[case_blocks - 1]));
      $display("%s: irq %0d cycles after the last block's pair 0", what, irq_rise_edge - ref_marks[case_blocks - 1]);
    end
    finish_run(case_blocks, 0, DONE, what);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    bit ok;
    longint first_go;
    longint calibration;
    int spacing;
    real start_ns;
    start_test("workload", ok);
    if (!ok) return;
    load_weights();
    reg_write(IRQ_ENABLE, DONE | STREAM_ERROR | CONFIG_IGNORED);
    expect_reg(IRQ_ENABLE, 32'h7);

    // calibration block, pair 0 to irq
    configure(1, case_bin_offset, case_shift_sched);
    start_run();
    irq_rise_edge = -1;
    send_blocks(0, 1, 0, first_go);
    wait_irq(1'b1, 12000, "calibration block", ok);
    if (!ok || ref_marks.size() != 1) return;
    calibration = irq_rise_edge - ref_marks[0];
    spacing = int'(calibration) + 8;
    $display("calibration: %0d cycles from pair 0 to irq", calibration);
    $display("FIGURE done_cycles %0d", calibration);
    check_block_marks(1, first_go, 0, "calibration block");
    finish_run(1, 0, DONE, "calibration block", 1'b0);

    // sustained workload, blocks spaced just above the measured time
    configure(case_blocks, case_bin_offset, case_shift_sched);
    start_run();
    irq_rise_edge = -1;
    irq_low_reason = "DONE or an error before the workload's last block";
    irq_must_stay_low = 1'b1;
    start_ns = $realtime;
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    send_blocks(0, case_blocks, spacing, first_go);
    wait_core(int'(first_go - core_edge) + 512 * 2 + spacing);
    expect_reg(STATUS, status_value(1'b1, 1'b1, 1), "workload, during block 1");
    for (int i = 0; i < 20000 && ref_marks.size() < case_blocks; i++) @(posedge clk_core);
    irq_must_stay_low = 1'b0;
    wait_irq(1'b1, spacing, "workload", ok);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    wait_streams_empty(1000, "workload");
    check_block_marks(case_blocks, first_go, spacing, "workload");
    if (ok) begin
      $display("workload: %0d blocks spaced %0d cycles, irq %0d cycles after the last pair 0",
               case_blocks, spacing, irq_rise_edge - ref_marks[case_blocks - 1]);
      $display("FIGURE block_cycles %0d", spacing);
      $display("FIGURE cycles %0d", irq_rise_edge - first_go);
    end
    finish_run(case_blocks, 0, DONE, "workload");

    // idle stretch for the idle power window
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    irq_low_reason = "idle stretch";
    irq_must_stay_low = 1'b1;
    wait_core(6000);
    irq_must_stay_low = 1'b0;
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    expect_reg(STATUS, status_value(1'b0, 1'b1, case_blocks), "after the idle stretch");
  endtask

  // TEST: ONE CASE
  task automatic test_case(input string name, input string second_name = "");
    bit ok;
    start_test(name, ok);
    if (!ok) return;
    load_weights();
    check_weights("weight table after load");
    case_run(spacing_generous, {"case ", case_name});
    if (second_name == "") return;
    load_case(second_name, ok);
    if (!ok) return;
    load_weights();
    case_run(spacing_generous, {"case ", case_name});
  endtask

  // TEST: IDLE
  task automatic random_traffic(input int beats);
    for (int i = 0; i < beats; i++) begin
      if (random32() % 3 == 0) ref_queue.push_back(gap_entry());
      ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
      if (i % 4 == 0) begin
        repeat (random32() % 7) fb_queue.push_back(gap_entry());
        fb_queue.push_back(beat_entry(random32(), 1'b0, 0));
      end
    end
  endtask

  task automatic check_reset_values(input string what, input bit aligned);
    expect_reg(STATUS, status_value(1'b0, aligned, 0), what);
    expect_reg(IRQ_STATUS, 32'h0, what);
    expect_reg(IRQ_ENABLE, 32'h0, what);
    expect_reg(BLOCKS, 32'h1, what);
    expect_reg(BIN_OFFSET, 32'h0, what);
    expect_reg(SHIFT_SCHED, 32'h1FF, what);
    expect_reg(ERROR_COUNT, 32'h0, what);
    expect_reg(CONFIG, config_value(), what);
  endtask

  task automatic test_idle();
    bit ok;
    start_test("single", ok);
    if (!ok) return;

    // reset values
    expect_reg(FAB_STATUS, 32'h1, "power-up: CORE_RESET_SEEN set, core out of reset");
    expect_reg(FAB_IRQ_ENABLE, 32'h0, "power-up");
    check_reset_values("power-up", 1'b0);
    check_sums("power-up", 1'b1);
    expect_irq(1'b0, "power-up");
    reg_write(FAB_STATUS, 32'h3);
    expect_reg(FAB_STATUS, 32'h0, "after W1C");

    // configuration without START
    configure(3, 32'h0F3, 32'h155);
    reg_write(IRQ_ENABLE, 32'h7);
    reg_write(FAB_IRQ_ENABLE, 32'h1);
    expect_reg(IRQ_ENABLE, 32'h7);
    expect_reg(FAB_IRQ_ENABLE, 32'h1);
    irq_low_reason = "idle: no run was started";
    irq_must_stay_low = 1'b1;

    // beats taken alone before the first pair are dropped
    repeat (5) ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
    wait_streams_empty(100, "reference beats alone");
    check(monitor_state == MONITOR_UNALIGNED, "reference beats alone must leave the unit unaligned");
    expect_reg(STATUS, status_value(1'b0, 1'b0, 0), "after reference beats alone");
    repeat (3) fb_queue.push_back(beat_entry(random32(), 1'b0, 0));
    wait_streams_empty(100, "feedback beats alone");
    expect_reg(STATUS, status_value(1'b0, 1'b0, 0), "after feedback beats alone");
    ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
    fb_queue.push_back(beat_entry(random32(), 1'b0, 0));
    wait_streams_empty(100, "first pair");
    check(monitor_state == MONITOR_ALIGNED, "the first joint transfer must align the unit");
    expect_reg(STATUS, status_value(1'b0, 1'b1, 0), "after the first pair");

    // unarmed traffic with gaps, each stream running ahead in turn
    random_traffic(1500);
    balance_streams("idle traffic");
    repeat (40) fb_queue.push_back(beat_entry(random32(), 1'b0, 0));
    wait_core(60);
    repeat (160) ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
    balance_streams("feedback ahead");
    repeat (300) ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
    wait_core(320);
    repeat (75) fb_queue.push_back(beat_entry(random32(), 1'b0, 0));
    balance_streams("reference ahead");

    // quiet stretch
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_core(20000);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    irq_must_stay_low = 1'b0;
    check(irq === 1'b0, "idle: irq must be low");
    expect_reg(STATUS, status_value(1'b0, 1'b1, 0), "after the idle stretch");
    expect_reg(IRQ_STATUS, 32'h0, "after the idle stretch");
    expect_reg(ERROR_COUNT, 32'h0, "after the idle stretch");
    expect_reg(BLOCKS, 32'h3, "after the idle stretch");
    expect_reg(BIN_OFFSET, 32'h0F3, "after the idle stretch");
    expect_reg(SHIFT_SCHED, 32'h155, "after the idle stretch");
    expect_reg(IRQ_ENABLE, 32'h7, "after the idle stretch");
    expect_reg(FAB_STATUS, 32'h0, "after the idle stretch");
    check_sums("after the idle stretch", 1'b1);
  endtask

  // TEST: AHB COLLISIONS
  task automatic test_ahb_collisions();
    bit ok;
    longint first_go;
    logic [31:0] data;
    int resp;
    int sum_words;
    start_test("single", ok);
    if (!ok) return;
    sum_words = num_entries * 4;
    load_weights();

    // field widths, clamps and unused bits
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(IRQ_ENABLE, 32'h7, "IRQ_ENABLE keeps bits 2:0");
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(BLOCKS, 32'h0);
    expect_reg(BLOCKS, 32'h1, "BLOCKS write of 0 stores 1");
    reg_write(BLOCKS, 32'h9);
    expect_reg(BLOCKS, 32'h8, "BLOCKS write above 8 stores 8");
    reg_write(BLOCKS, 32'hFFFF_FFF5);
    expect_reg(BLOCKS, 32'h5, "BLOCKS keeps bits 3:0");
    reg_write(BIN_OFFSET, 32'hFFFF_FFFF);
    expect_reg(BIN_OFFSET, 32'h1FF, "BIN_OFFSET keeps bits 8:0");
    reg_write(SHIFT_SCHED, 32'hFFFF_FE00);
    expect_reg(SHIFT_SCHED, 32'h0, "SHIFT_SCHED keeps bits 8:0");
    reg_write(FAB_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(FAB_IRQ_ENABLE, 32'h1, "FAB_IRQ_ENABLE keeps bit 0");
    reg_write(FAB_IRQ_ENABLE, 32'h0);
    reg_write(WEIGHT_BASE + 12'h0F8, 32'hA5A5_5A5A);
    reg_write(WEIGHT_BASE + 12'h0FC, 32'hFFFF_8001);
    expect_reg(WEIGHT_BASE + 12'h0F8, 32'hA5A5_5A5A, "weight word 31");
    expect_reg(WEIGHT_BASE + 12'h0FC, 32'h0000_8001, "WEIGHT_HI bits 31:16 read 0");
    reg_write(WEIGHT_BASE + 12'h0F8, case_weights[62]);
    reg_write(WEIGHT_BASE + 12'h0FC, case_weights[63]);
    reg_write(ERROR_COUNT, 32'h1234);
    expect_reg(ERROR_COUNT, 32'h0, "ERROR_COUNT write clears");

    // ERROR responses with no effect
    configure(case_blocks, case_bin_offset, case_shift_sched);
    expect_error(1'b1, STATUS, 32'h0000_00F3, 3'b010, "write to read-only STATUS");
    expect_error(1'b1, CONFIG, 32'h0, 3'b010, "write to read-only CONFIG");
    expect_error(1'b1, SUM_BASE, 32'h1, 3'b010, "write to read-only SUM_RE_LO(0)");
    expect_error(1'b1, SUM_BASE + 12'hC, 32'h1, 3'b010, "write to read-only SUM_IM_HI(0)");
    expect_error(1'b0, SUM_BASE + 12'(16 * num_entries), 32'h0, 3'b010, "read of SUM_RE_LO(E)");
    expect_error(1'b0, 12'hBFC, 32'h0, 3'b010, "read of the top of the core window");
    expect_error(1'b0, 12'h024, 32'h0, 3'b010, "read of unmapped 0x024");
    expect_error(1'b1, 12'h3FC, 32'h5, 3'b010, "write to unmapped 0x3FC");
    expect_error(1'b0, 12'hC00, 32'h0, 3'b010, "read of unmapped 0xC00");
    expect_error(1'b1, 12'hEFC, 32'h1, 3'b010, "write to unmapped 0xEFC");
    expect_error(1'b0, 12'hF08, 32'h0, 3'b010, "read of unmapped 0xF08");
    expect_error(1'b1, 12'hFFC, 32'h1, 3'b010, "write to unmapped 0xFFC");
    expect_error(1'b1, BIN_OFFSET, 32'h0000_0011, 3'b000, "byte write to BIN_OFFSET");
    expect_error(1'b1, BIN_OFFSET, 32'h0000_0011, 3'b001, "halfword write to BIN_OFFSET");
    expect_error(1'b1, BIN_OFFSET + 12'h1, 32'h0000_1100, 3'b000, "byte write inside BIN_OFFSET");
    expect_error(1'b1, 12'h016, 32'h0011_0000, 3'b010, "word write to the unaligned 0x016");
    expect_error(1'b0, SHIFT_SCHED, 32'h0, 3'b011, "doubleword read of SHIFT_SCHED");
    expect_error(1'b0, IRQ_ENABLE, 32'h0, 3'b000, "byte read of IRQ_ENABLE");
    expect_error(1'b1, FAB_IRQ_ENABLE, 32'h1, 3'b000, "byte write to FAB_IRQ_ENABLE");
    expect_error(1'b1, 12'hF02, 32'h1, 3'b010, "word write to the unaligned 0xF02");
    expect_error(1'b1, WEIGHT_BASE + 12'h0F9, 32'h0, 3'b000, "byte write to WEIGHT_LO(31)");
    expect_reg(BIN_OFFSET, case_bin_offset, "after rejected writes");
    expect_reg(CONFIG, config_value(), "after rejected writes");
    expect_reg(FAB_IRQ_ENABLE, 32'h0, "after rejected writes");
    expect_reg(WEIGHT_BASE + 12'h0F8, case_weights[62], "after rejected writes");
    expect_reg(STATUS, status_value(1'b0, 1'b0, 0), "after rejected writes");

    // IDLE, BUSY, unselected and stalled address phases
    list_clear(0);
    list_add(0, 1'b1, BIN_OFFSET, 32'h0000_0155, 3'b010, 2'b00);
    list_add(0, 1'b1, BIN_OFFSET, 32'h0000_0156, 3'b010, 2'b01);
    list_add(0, 1'b1, BIN_OFFSET, 32'h0000_0157, 3'b010, 2'b10, 1'b0);
    list_add(0, 1'b1, FAB_IRQ_ENABLE, 32'h1, 3'b010, 2'b00);
    ahb_exec(0);
    @(posedge clk_fab);
    #(fab_drive_ns);
    hready_force = 1'b1;
    hsel = 1'b1;
    haddr = BIN_OFFSET;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(posedge clk_fab);
    #(fab_drive_ns);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_0158;
    hready_force = 1'b0;
    wait_fab(2);
    expect_reg(BIN_OFFSET, case_bin_offset, "IDLE, BUSY, unselected and stalled address phases must not write");
    expect_reg(FAB_IRQ_ENABLE, 32'h0, "an IDLE transfer must not write");

    // pipelined mix with SEQ and an ERROR
    list_clear(0);
    list_add(0, 1'b1, IRQ_ENABLE, 32'h5);
    list_add(0, 1'b0, IRQ_ENABLE, 32'h0, 3'b010, 2'b11);
    list_add(0, 1'b1, FAB_IRQ_ENABLE, 32'h1, 3'b010, 2'b11);
    list_add(0, 1'b0, 12'h028, 32'h0);
    list_add(0, 1'b0, FAB_IRQ_ENABLE, 32'h0);
    list_add(0, 1'b0, BLOCKS, 32'h0);
    list_add(0, 1'b1, FAB_IRQ_ENABLE, 32'h0);
    list_add(0, 1'b0, CONFIG, 32'h0);
    ahb_exec(0);
    check(list_resp[0][0] == RESP_OKAY, "pipelined write of IRQ_ENABLE");
    check(list_resp[0][1] == RESP_OKAY && list_rdata[0][1] === 32'h5, $sformatf("pipelined read of IRQ_ENABLE: %s 0x%08h", resp_name(list_resp[0][1]), list_rdata[0][1]));
    check(list_resp[0][2] == RESP_OKAY, "pipelined write of FAB_IRQ_ENABLE");
    check(list_resp[0][3] == RESP_ERROR, $sformatf("pipelined read of unmapped 0x028: %s", resp_name(list_resp[0][3])));
    check(list_resp[0][4] == RESP_OKAY && list_rdata[0][4] === 32'h1, $sformatf("pipelined read of FAB_IRQ_ENABLE: %s 0x%08h", resp_name(list_resp[0][4]), list_rdata[0][4]));
    check(list_resp[0][5] == RESP_OKAY && list_rdata[0][5] === case_blocks, $sformatf("pipelined read of BLOCKS: %s 0x%08h", resp_name(list_resp[0][5]), list_rdata[0][5]));
    check(list_resp[0][6] == RESP_OKAY, "pipelined write of FAB_IRQ_ENABLE");
    check(list_resp[0][7] == RESP_OKAY && list_rdata[0][7] === config_value(), $sformatf("pipelined read of CONFIG: %s 0x%08h", resp_name(list_resp[0][7]), list_rdata[0][7]));
    expect_reg(FAB_IRQ_ENABLE, 32'h0, "pipelined writes");

    // requests that meet a run
    reg_write(IRQ_ENABLE, CONFIG_IGNORED);
    start_run();
    reg_write(CTRL, 32'h1);
    expect_reg(IRQ_STATUS, CONFIG_IGNORED, "START while BUSY");
    expect_irq(1'b1, "CONFIG_IGNORED enabled");
    reg_write(IRQ_STATUS, CONFIG_IGNORED);
    expect_reg(IRQ_STATUS, 32'h0, "CONFIG_IGNORED after W1C");
    expect_irq(1'b0, "CONFIG_IGNORED cleared");
    reg_write(BLOCKS, case_blocks == 8 ? 32'h7 : 32'h8);
    expect_reg(IRQ_STATUS, CONFIG_IGNORED, "BLOCKS write while BUSY");
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(BIN_OFFSET, case_bin_offset ^ 32'h0AA);
    expect_reg(IRQ_STATUS, CONFIG_IGNORED, "BIN_OFFSET write while BUSY");
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(SHIFT_SCHED, case_shift_sched ^ 32'h101);
    expect_reg(IRQ_STATUS, CONFIG_IGNORED, "SHIFT_SCHED write while BUSY");
    expect_reg(BLOCKS, case_blocks, "BLOCKS write while BUSY is ignored");
    expect_reg(BIN_OFFSET, case_bin_offset, "BIN_OFFSET write while BUSY is ignored");
    expect_reg(SHIFT_SCHED, case_shift_sched, "SHIFT_SCHED write while BUSY is ignored");
    expect_error(1'b1, WEIGHT_BASE, 32'h0000_7FFF, 3'b010, "WEIGHT_LO(0) write while BUSY");
    expect_error(1'b1, WEIGHT_BASE + 12'h4, 32'h0000_7FFF, 3'b010, "WEIGHT_HI(0) write while BUSY");
    expect_error(1'b0, WEIGHT_BASE + 12'h0F8, 32'h0, 3'b010, "WEIGHT_LO(31) read while BUSY");
    expect_error(1'b0, SUM_BASE, 32'h0, 3'b010, "SUM_RE_LO(0) read while BUSY");
    expect_error(1'b0, SUM_BASE + 12'(4 * sum_words - 4), 32'h0, 3'b010, "last SUM read while BUSY");
    reg_write(ERROR_COUNT, 32'h0);
    expect_reg(ERROR_COUNT, 32'h0, "ERROR_COUNT while BUSY");
    reg_write(IRQ_ENABLE, STREAM_ERROR);
    expect_reg(IRQ_ENABLE, STREAM_ERROR, "IRQ_ENABLE written while BUSY");
    expect_reg(STATUS, status_value(1'b1, monitor_state == MONITOR_ALIGNED, 0), "while BUSY before the blocks");
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(IRQ_ENABLE, DONE);

    // the run itself is unaffected
    irq_rise_edge = -1;
    send_blocks(0, case_blocks, spacing_generous, first_go);
    wait_core(int'(first_go - core_edge) + 700);
    reg_write(CTRL, 32'h1);
    expect_error(1'b1, WEIGHT_BASE + 12'h0FC, 32'h0000_1111, 3'b010, "WEIGHT_HI(31) write during a block");
    expect_reg(STATUS, status_value(1'b1, 1'b1, 0), "during block 0");
    wait_irq(1'b1, (case_blocks * spacing_generous + 8000) * 2 / 5, "collisions run", ok);
    wait_streams_empty(1000, "collisions run");
    check_block_marks(case_blocks, first_go, spacing_generous, "collisions run");
    expect_reg(IRQ_STATUS, DONE | CONFIG_IGNORED, "collisions run end");
    expect_reg(STATUS, status_value(1'b0, 1'b1, case_blocks), "collisions run end");
    check_sums("collisions run");

    // W1C and enables
    reg_write(IRQ_STATUS, 32'h0);
    expect_reg(IRQ_STATUS, DONE | CONFIG_IGNORED, "W1C of nothing");
    reg_write(IRQ_STATUS, CONFIG_IGNORED);
    expect_reg(IRQ_STATUS, DONE, "W1C of CONFIG_IGNORED alone");
    reg_write(IRQ_ENABLE, CONFIG_IGNORED | STREAM_ERROR);
    expect_irq(1'b0, "DONE set but not enabled");
    reg_write(IRQ_ENABLE, DONE);
    expect_irq(1'b1, "DONE set and enabled");
    reg_write(IRQ_STATUS, DONE);
    expect_reg(IRQ_STATUS, 32'h0, "W1C of DONE");
    expect_irq(1'b0, "all status clear");
    expect_reg(WEIGHT_BASE, case_weights[0], "WEIGHT_LO(0) after rejected writes");
    expect_reg(WEIGHT_BASE + 12'h4, weight_expected(1), "WEIGHT_HI(0) after rejected writes");
    expect_reg(WEIGHT_BASE + 12'h0FC, weight_expected(63), "WEIGHT_HI(31) after a rejected write");
    reg_write(BLOCKS, 32'h2);
    expect_reg(BLOCKS, 32'h2, "BLOCKS after the run");
    ahb_access(1'b0, CTRL, 32'h0, data, resp);
    check(resp == RESP_OKAY || resp == RESP_ERROR, "read of CTRL must complete");
  endtask

  // TEST: CORE RESET
  task automatic core_reset_pulse(input int width);
    @(posedge clk_core);
    #(core_drive_ns);
    rst_core_n = 1'b0;
    repeat (width) @(posedge clk_core);
    #(core_drive_ns);
    rst_core_n = 1'b1;
  endtask

  // Retries an access started in the first clk_fab cycle after the core reset until it is OKAY.
  task automatic write_until_okay(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    int resp;
    for (int i = 0; i < 100; i++) begin
      ahb_access(1'b1, addr, value, data, resp);
      check(resp == RESP_OKAY || resp == RESP_ERROR, $sformatf("%s: write of %s ended %s", what, reg_name(addr), resp_name(resp)));
      if (resp == RESP_OKAY) begin
        if (i > 0) $display("%s: write OKAY after %0d ERROR responses", what, i);
        return;
      end
    end
    fail($sformatf("%s: write of %s never completed OKAY", what, reg_name(addr)));
  endtask

  task automatic test_core_reset();
    bit ok;
    longint first_go;
    start_test("single", ok);
    if (!ok) return;
    load_weights();
    reg_write(FAB_STATUS, 32'h1);
    reg_write(FAB_IRQ_ENABLE, 32'h1);

    // non-default state with a run, an aborted block and CONFIG_IGNORED
    reg_write(WEIGHT_BASE + 12'h010, 32'hFFFF_FFFF);
    reg_write(WEIGHT_BASE + 12'h014, 32'h0000_FFFF);
    configure(5, 32'h1A5, 32'h0AA);
    reg_write(IRQ_ENABLE, 32'h6);
    align_streams();
    reg_write(CTRL, 32'h1);
    balance_streams("core reset setup");
    clear_marks();
    for (int n = 0; n < 12; n++) begin
      ref_queue.push_back(beat_entry(random32(), n == 0, 0));
      if (n % 4 == 0) begin
        fb_queue.push_back(beat_entry(random32(), n == 0, 0));
        repeat (3) fb_queue.push_back(gap_entry());
      end
    end
    ref_queue.push_back(gap_entry());
    wait_streams_empty(200, "aborted block");
    reg_write(CTRL, 32'h1);
    expect_reg(IRQ_STATUS, STREAM_ERROR | CONFIG_IGNORED, "before the core reset");
    expect_reg(ERROR_COUNT, 32'h1, "before the core reset");
    expect_reg(STATUS, status_value(1'b1, 1'b1, 0), "before the core reset");
    expect_irq(1'b1, "before the core reset");

    // one-cycle core reset with the streams idle
    core_reset_pulse(1);
    wait_core_ready("one-cycle core reset");
    idle_gap(240, "idle after a one-cycle core reset");
    expect_reg(FAB_STATUS, 32'h1, "after a one-cycle core reset: CORE_RESET_SEEN");
    expect_irq(1'b1, "CORE_RESET_SEEN with FAB_IRQ_ENABLE");
    check_reset_values("after a one-cycle core reset while idle", 1'b0);
    check_sums("after a core reset", 1'b1);
    expect_reg(WEIGHT_BASE + 12'h010, 32'hFFFF_FFFF, "weight table after a core reset");
    expect_reg(WEIGHT_BASE + 12'h014, 32'h0000_FFFF, "weight table after a core reset");
    reg_write(WEIGHT_BASE + 12'h010, case_weights[4]);
    reg_write(WEIGHT_BASE + 12'h014, case_weights[5]);
    check_weights("weight table after a core reset");
    expect_reg(FAB_IRQ_ENABLE, 32'h1, "FAB_IRQ_ENABLE after a core reset");
    reg_write(FAB_STATUS, 32'h1);
    expect_reg(FAB_STATUS, 32'h0, "after W1C");
    expect_irq(1'b0, "CORE_RESET_SEEN cleared");

    // long core reset
    fork
      begin
        @(posedge clk_core);
        #(core_drive_ns);
        rst_core_n = 1'b0;
        repeat (300) @(posedge clk_core);
        #(core_drive_ns);
        rst_core_n = 1'b1;
      end
      begin
        wait_fab(30);
        expect_reg(FAB_STATUS, 32'h3, "core held in reset: CORE_IN_RESET and CORE_RESET_SEEN");
        expect_error(1'b0, STATUS, 32'h0, 3'b010, "STATUS read while the core is in reset");
        expect_error(1'b1, WEIGHT_BASE + 12'h018, 32'h1357_2468, 3'b010, "WEIGHT_LO(3) write while the core is in reset");
        expect_error(1'b1, WEIGHT_BASE + 12'h01C, 32'h0000_2468, 3'b010, "WEIGHT_HI(3) write while the core is in reset");
        reg_write(FAB_IRQ_ENABLE, 32'h0);
        expect_reg(FAB_IRQ_ENABLE, 32'h0, "fabric registers while the core is in reset");
        expect_reg(FAB_STATUS, 32'h3, "core still in reset");
      end
    join
    wait_core_ready("long core reset");
    expect_reg(FAB_STATUS, 32'h1, "after the long core reset");
    expect_reg(WEIGHT_BASE + 12'h018, case_weights[6], "WEIGHT_LO(3) after writes that met ERROR");
    expect_reg(WEIGHT_BASE + 12'h01C, weight_expected(7), "WEIGHT_HI(3) after writes that met ERROR");
    reg_write(FAB_STATUS, 32'h1);

    // core reset in the middle of a block, sources holding their beats
    configure(case_blocks, case_bin_offset, case_shift_sched);
    reg_write(IRQ_ENABLE, DONE | STREAM_ERROR);
    start_run();
    send_blocks(0, 1, 0, first_go);
    wait_core(int'(first_go - core_edge) + 203);
    fork
      core_reset_pulse(1);
      begin
        // an access in the first clk_fab cycle after the release
        @(posedge rst_core_n);
        write_until_okay(IRQ_ENABLE, 32'h3, "first access after a core reset");
        expect_reg(IRQ_ENABLE, 32'h3, "first access after a core reset");
      end
    join
    check(monitor_resets >= 1, "the monitor saw the core reset");
    wait_streams_empty(2000, "block cut by a core reset", 1'b1);
    wait_core_ready("mid-stream core reset");
    expect_reg(STATUS, status_value(1'b0, monitor_state == MONITOR_ALIGNED, 0), "after a mid-stream core reset: run cancelled");
    expect_reg(ERROR_COUNT, 32'h0, "after a mid-stream core reset");
    expect_reg(FAB_STATUS, 32'h1, "after a mid-stream core reset");
    reg_write(FAB_STATUS, 32'h1);

    // beats offered across a core reset pair beat 0 with beat 0
    configure(case_blocks, case_bin_offset, case_shift_sched);
    reg_write(IRQ_ENABLE, DONE | STREAM_ERROR);
    reg_write(CTRL, 32'h1);
    wait_fab(4);
    fork
      core_reset_pulse(6);
      begin
        @(negedge rst_core_n);
        wait_core(3);
        clear_marks();
        queue_block(0, 0);
      end
    join
    wait_streams_empty(4000, "block offered from the release on");
    check(ref_marks.size() == 1 && fb_marks.size() == 1 && ref_marks[0] == fb_marks[0],
          "block offered from the release: its first beats must be taken together");
    wait_core_ready("core reset before a block");
    expect_reg(STATUS, status_value(1'b0, 1'b1, 0), "block offered after a core reset, no START");

    // a run after a core reset whose first block starts with the aligning pair folds and matches
    core_reset_pulse(1);
    wait_core_ready("core reset before the last run");
    reg_write(FAB_STATUS, 32'h1);
    check(monitor_state == MONITOR_UNALIGNED, "after a core reset the unit must be unaligned");
    case_run(spacing_generous, "run after core resets, pair 0 is the first joint transfer", 1'b1);
    expect_reg(FAB_STATUS, 32'h0, "end of the core reset test");
  endtask

  // TEST: FABRIC RESET
  task automatic fab_reset_pulse(input int width, input bit write_during);
    @(posedge clk_fab);
    #(fab_drive_ns * 2.0);
    rst_fab_n = 1'b0;
    hsel = write_during;
    htrans = write_during ? 2'b10 : 2'b00;
    hwrite = 1'b1;
    haddr = IRQ_ENABLE;
    hsize = 3'b010;
    hwdata = 32'h0;
    repeat (width) begin
      @(posedge clk_fab);
      #(fab_drive_ns);
      hwdata = 32'h0000_0002;
    end
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // A fabric reset of the given width while a transfer is in flight, then an access in the first cycle after.
  task automatic fab_reset_during(input logic [11:0] addr, input bit write, input int delay, input int width,
                                  input logic [11:0] next_addr, input logic [31:0] next_value, input string what,
                                  input bit unmapped = 1'b0);
    list_clear(0);
    list_add(0, write, addr, 32'h0000_0001);
    fork
      ahb_exec(0);
      begin
        @(posedge clk_fab);
        repeat (delay) @(posedge clk_fab);
        #(fab_drive_ns * 2.0);
        rst_fab_n = 1'b0;
        repeat (width) @(posedge clk_fab);
        #(fab_drive_ns);
        rst_fab_n = 1'b1;
        list_clear(1);
        list_add(1, 1'b1, next_addr, next_value);
        list_add(1, 1'b0, next_addr, 32'h0);
        ahb_exec(1, 1'b1);
      end
    join
    check(list_resp[0][0] == (unmapped ? RESP_ERROR : RESP_OKAY) || list_resp[0][0] == RESP_DROPPED,
          $sformatf("%s: access met by the fabric reset ended %s", what, resp_name(list_resp[0][0])));
    check(list_resp[1][0] == RESP_OKAY && list_resp[1][1] == RESP_OKAY && list_rdata[1][1] === next_value,
          $sformatf("%s: write then read of %s in the first cycles after the fabric reset: %s, %s 0x%08h, expected 0x%08h",
                    what, reg_name(next_addr), resp_name(list_resp[1][0]), resp_name(list_resp[1][1]), list_rdata[1][1], next_value));
  endtask

  task automatic test_fab_reset();
    bit ok;
    longint first_go;
    logic [31:0] data;
    int resp;
    start_test("short", ok);
    if (!ok) return;
    load_weights();
    configure(case_blocks, case_bin_offset, case_shift_sched);
    reg_write(IRQ_ENABLE, DONE | STREAM_ERROR);
    reg_write(FAB_IRQ_ENABLE, 32'h1);
    expect_reg(FAB_STATUS, 32'h1, "power-up: CORE_RESET_SEEN");
    start_run();
    irq_rise_edge = -1;
    send_blocks(0, case_blocks, spacing_generous, first_go);
    wait_core(int'(first_go - core_edge) + 100);

    // one-cycle fabric reset during a core-window read, in the middle of block 0
    fab_reset_during(STATUS, 1'b0, 1, 1, IRQ_ENABLE, DONE | STREAM_ERROR | CONFIG_IGNORED, "one-cycle fabric reset");
    expect_reg(FAB_STATUS, 32'h0, "FAB_STATUS is cleared by a fabric reset");
    expect_reg(FAB_IRQ_ENABLE, 32'h0, "FAB_IRQ_ENABLE is cleared by a fabric reset");
    expect_reg(BLOCKS, case_blocks, "core registers keep their values over a fabric reset");
    expect_reg(BIN_OFFSET, case_bin_offset, "core registers keep their values over a fabric reset");
    expect_reg(SHIFT_SCHED, case_shift_sched, "core registers keep their values over a fabric reset");
    expect_reg(STATUS, status_value(1'b1, 1'b1, 0), "run goes on over a fabric reset");

    // longer fabric resets at other phases, with a write offered while in reset
    reg_write(FAB_IRQ_ENABLE, 32'h1);
    fab_reset_during(IRQ_ENABLE, 1'b1, 0, 3, FAB_IRQ_ENABLE, 32'h1, "fabric reset in an address phase");
    expect_reg(IRQ_ENABLE, DONE | STREAM_ERROR | CONFIG_IGNORED, "write met by a fabric reset in its address phase");
    fab_reset_during(12'h02C, 1'b0, 1, 2, IRQ_ENABLE, DONE | STREAM_ERROR, "fabric reset during an ERROR response", 1'b1);
    fab_reset_during(FAB_STATUS, 1'b0, 0, 1, IRQ_ENABLE, DONE | STREAM_ERROR | CONFIG_IGNORED, "fabric reset during a fabric register read");
    fab_reset_pulse(4, 1'b1);
    #(fab_drive_ns);
    rst_fab_n = 1'b1;
    expect_reg(IRQ_ENABLE, DONE | STREAM_ERROR | CONFIG_IGNORED, "a write offered during a fabric reset has no effect");
    expect_reg(FAB_IRQ_ENABLE, 32'h0, "after the last fabric reset");

    // the run completes as if nothing happened
    wait_irq(1'b1, (case_blocks * spacing_generous + 8000) * 2 / 5, "run over fabric resets", ok);
    wait_streams_empty(1000, "run over fabric resets");
    check_block_marks(case_blocks, first_go, spacing_generous, "run over fabric resets");
    finish_run(case_blocks, 0, DONE, "run over fabric resets");

    // fabric reset with DONE pending
    reg_write(IRQ_ENABLE, DONE);
    reg_write(BLOCKS, 32'h1);
    reg_write(CTRL, 32'h1);
    send_blocks(0, 1, 0, first_go);
    wait_irq(1'b1, 12000, "single-block run", ok);
    fab_reset_during(IRQ_STATUS, 1'b0, 0, 1, FAB_IRQ_ENABLE, 32'h0, "fabric reset with DONE pending");
    expect_irq(1'b1, "DONE still set after a fabric reset");
    expect_reg(IRQ_STATUS, DONE, "after a fabric reset with DONE pending");
    reg_write(IRQ_STATUS, DONE);
    expect_irq(1'b0, "DONE cleared");
    ahb_access(1'b0, STATUS, 32'h0, data, resp);
    check(resp == RESP_OKAY && data === status_value(1'b0, 1'b1, 1), $sformatf("STATUS after the single-block run: 0x%08h", data));
  endtask

  // TEST: BRIDGE SWEEP
  logic [31:0] shadow_weights [0:255];

  task automatic check_weight_words(input int a, input string what);
    int words [0:5];
    words = '{0, 2 * a - 2, 2 * a - 1, 2 * a + 2, 2 * a + 3, 255};
    list_clear(0);
    foreach (words[i]) list_add(0, 1'b0, WEIGHT_BASE + 12'(4 * ((words[i] + 256) % 256)), 32'h0);
    ahb_exec(0);
    foreach (words[i]) begin
      int w;
      w = (words[i] + 256) % 256;
      check(list_resp[0][i] == RESP_OKAY && list_rdata[0][i] === shadow_weights[w],
            $sformatf("%s: %s read %s 0x%08h, expected OKAY 0x%08h (a word no access touched)", what,
                      reg_name(WEIGHT_BASE + 12'(4 * w)), resp_name(list_resp[0][i]), list_rdata[0][i], shadow_weights[w]));
    end
  endtask

  task automatic restore_weight(input int a, input string what);
    reg_write(WEIGHT_BASE + 12'(8 * a), shadow_weights[2 * a]);
    reg_write(WEIGHT_BASE + 12'(8 * a + 4), shadow_weights[2 * a + 1]);
    expect_reg(WEIGHT_BASE + 12'(8 * a), shadow_weights[2 * a], what);
    expect_reg(WEIGHT_BASE + 12'(8 * a + 4), shadow_weights[2 * a + 1], what);
  endtask

  // Core reset pulse asserted offset clk_core cycles after the start of the access list in bank 0.
  task automatic access_with_core_reset(input int offset, input int width);
    fork
      ahb_exec(0);
      begin
        repeat (offset + 1) @(posedge clk_core);
        #(core_drive_ns);
        rst_core_n = 1'b0;
        repeat (width) @(posedge clk_core);
        #(core_drive_ns);
        rst_core_n = 1'b1;
      end
    join
  endtask

  task automatic after_core_reset_sweep(input string what);
    logic [31:0] data;
    int resp;
    wait_core_ready(what);
    ahb_access(1'b0, FAB_STATUS, 32'h0, data, resp);
    check(resp == RESP_OKAY && data === 32'h1, $sformatf("%s: FAB_STATUS %s 0x%08h, expected CORE_RESET_SEEN", what, resp_name(resp), data));
    reg_write(FAB_STATUS, 32'h1);
    expect_reg(BIN_OFFSET, 32'h0, what);
    expect_reg(SHIFT_SCHED, 32'h1FF, what);
    expect_reg(BLOCKS, 32'h1, what);
    expect_reg(IRQ_ENABLE, 32'h0, what);
  endtask

  task automatic test_bridge_sweep();
    bit ok;
    logic [31:0] value;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] data;
    int read_fab;
    int write_fab;
    int core_span;
    int resp;
    int a;
    int width;
    string what;
    start_test("single", ok);
    if (!ok) return;
    load_weights();
    foreach (shadow_weights[i]) shadow_weights[i] = weight_expected(i);

    // access lengths without resets
    reg_write(BIN_OFFSET, 32'h0AB);
    list_clear(0);
    list_add(0, 1'b0, BIN_OFFSET, 32'h0);
    ahb_exec(0);
    read_fab = int'(list_end_edge[0] - list_start_edge[0]);
    list_clear(0);
    list_add(0, 1'b1, WEIGHT_BASE + 12'h200, shadow_weights[128]);
    list_add(0, 1'b1, WEIGHT_BASE + 12'h204, shadow_weights[129]);
    ahb_exec(0);
    write_fab = int'(list_end_edge[0] - list_start_edge[0]);
    core_span = int'((write_fab + 2) * fab_period_ns / core_period_ns) + 8;
    $display("bridge: core-window read %0d clk_fab cycles, weight write pair %0d; core resets swept over %0d clk_core cycles",
             read_fab, write_fab, core_span);

    // core reset pulses across a register read
    for (int offset = 0; offset < core_span; offset++) begin
      what = $sformatf("core reset %0d cycles into a BIN_OFFSET read", offset);
      value = 32'h100 | 32'(offset);
      reg_write(BIN_OFFSET, value);
      width = offset % 5 == 4 ? 3 : 1;
      list_clear(0);
      list_add(0, 1'b0, BIN_OFFSET, 32'h0);
      list_add(0, 1'b0, STATUS, 32'h0);
      access_with_core_reset(offset, width);
      for (int i = 0; i < 2; i++)
        check(list_resp[0][i] == RESP_OKAY || list_resp[0][i] == RESP_ERROR, $sformatf("%s: transfer %0d ended %s", what, i, resp_name(list_resp[0][i])));
      check(list_resp[0][0] != RESP_OKAY || list_rdata[0][0] === value || list_rdata[0][0] === 32'h0,
            $sformatf("%s: OKAY with 0x%08h, expected 0x%08h or the reset value", what, list_rdata[0][0], value));
      after_core_reset_sweep(what);
    end

    // core reset pulses across a weight write pair
    for (int offset = 0; offset < core_span; offset++) begin
      what = $sformatf("core reset %0d cycles into a weight write", offset);
      a = (offset * 37 + 11) % 128;
      low = random32();
      high = random32() & 32'h0000_FFFF;
      list_clear(0);
      list_add(0, 1'b1, WEIGHT_BASE + 12'(8 * a), low);
      list_add(0, 1'b1, WEIGHT_BASE + 12'(8 * a + 4), high);
      width = offset % 5 == 4 ? 2 : 1;
      access_with_core_reset(offset, width);
      for (int i = 0; i < 2; i++)
        check(list_resp[0][i] == RESP_OKAY || list_resp[0][i] == RESP_ERROR, $sformatf("%s: transfer %0d ended %s", what, i, resp_name(list_resp[0][i])));
      after_core_reset_sweep(what);
      if (list_resp[0][1] == RESP_OKAY) begin
        expect_reg(WEIGHT_BASE + 12'(8 * a + 4), high, {what, ": WEIGHT_HI written with OKAY"});
        ahb_access(1'b0, WEIGHT_BASE + 12'(8 * a), 32'h0, data, resp);
        check(resp == RESP_OKAY && (data === low || data === 32'h0), $sformatf("%s: WEIGHT_LO(%0d) 0x%08h after an OKAY pair, expected 0x%08h (or 0 if the staged half was reset)", what, a, data, low));
      end
      check_weight_words(a, what);
      restore_weight(a, what);
    end

    // fabric resets across a register read and a weight write pair
    for (int delay = 0; delay <= read_fab + 1; delay++) begin
      what = $sformatf("fabric reset %0d cycles into a BIN_OFFSET read", delay);
      value = 32'h080 | 32'(delay);
      reg_write(BIN_OFFSET, value);
      list_clear(0);
      list_add(0, 1'b0, BIN_OFFSET, 32'h0);
      fork
        ahb_exec(0);
        begin
          @(posedge clk_fab);
          repeat (delay) @(posedge clk_fab);
          #(fab_drive_ns * 2.0);
          rst_fab_n = 1'b0;
          repeat (1 + delay % 2) @(posedge clk_fab);
          #(fab_drive_ns);
          rst_fab_n = 1'b1;
          list_clear(1);
          list_add(1, 1'b1, BIN_OFFSET, value ^ 32'h1);
          list_add(1, 1'b0, BIN_OFFSET, 32'h0);
          ahb_exec(1, 1'b1);
        end
      join
      check(list_resp[0][0] == RESP_DROPPED || (list_resp[0][0] == RESP_OKAY && list_rdata[0][0] === value),
            $sformatf("%s: %s 0x%08h, expected OKAY 0x%08h or dropped", what, resp_name(list_resp[0][0]), list_rdata[0][0], value));
      check(list_resp[1][0] == RESP_OKAY && list_resp[1][1] == RESP_OKAY && list_rdata[1][1] === (value ^ 32'h1),
            $sformatf("%s: first write and read after the reset: %s, %s 0x%08h, expected 0x%08h", what,
                      resp_name(list_resp[1][0]), resp_name(list_resp[1][1]), list_rdata[1][1], value ^ 32'h1));
      expect_reg(FAB_STATUS, 32'h0, what);
    end
    for (int delay = 0; delay <= write_fab + 1; delay++) begin
      what = $sformatf("fabric reset %0d cycles into a weight write", delay);
      a = (delay * 53 + 7) % 128;
      low = random32();
      high = random32() & 32'h0000_FFFF;
      list_clear(0);
      list_add(0, 1'b1, WEIGHT_BASE + 12'(8 * a), low);
      list_add(0, 1'b1, WEIGHT_BASE + 12'(8 * a + 4), high);
      fork
        ahb_exec(0);
        begin
          @(posedge clk_fab);
          repeat (delay) @(posedge clk_fab);
          #(fab_drive_ns * 2.0);
          rst_fab_n = 1'b0;
          @(posedge clk_fab);
          #(fab_drive_ns);
          rst_fab_n = 1'b1;
          list_clear(1);
          list_add(1, 1'b0, WEIGHT_BASE + 12'(8 * a + 4), 32'h0);
          list_add(1, 1'b0, WEIGHT_BASE + 12'(8 * a), 32'h0);
          ahb_exec(1, 1'b1);
        end
      join
      check(list_resp[1][0] == RESP_OKAY && list_resp[1][1] == RESP_OKAY,
            $sformatf("%s: first reads after the reset: %s, %s", what, resp_name(list_resp[1][0]), resp_name(list_resp[1][1])));
      if (list_rdata[1][0] === shadow_weights[2 * a + 1] && list_rdata[1][1] === shadow_weights[2 * a]) begin
        check(list_resp[0][1] != RESP_OKAY, $sformatf("%s: WEIGHT_HI(%0d) ended OKAY but did not write", what, a));
      end else begin
        check(list_rdata[1][0] === high && list_rdata[1][1] === low,
              $sformatf("%s: word %0d reads 0x%08h 0x%08h, expected the old 0x%08h 0x%08h or the new 0x%08h 0x%08h", what, a,
                        list_rdata[1][1], list_rdata[1][0], shadow_weights[2 * a], shadow_weights[2 * a + 1], low, high));
      end
      check_weight_words(a, what);
      restore_weight(a, what);
    end
    check_weights_against_shadow("bridge sweep end");
  endtask

  task automatic check_weights_against_shadow(input string what);
    int bad;
    bad = 0;
    list_clear(0);
    for (int i = 0; i < 256; i++) list_add(0, 1'b0, WEIGHT_BASE + 12'(4 * i), 32'd0);
    ahb_exec(0);
    for (int i = 0; i < 256; i++) begin
      checks++;
      if (list_resp[0][i] != RESP_OKAY || list_rdata[0][i] !== shadow_weights[i]) begin
        bad++;
        if (bad <= 4) fail($sformatf("%s: %s read %s 0x%08h, expected 0x%08h", what, reg_name(WEIGHT_BASE + 12'(4 * i)),
                                     resp_name(list_resp[0][i]), list_rdata[0][i], shadow_weights[i]));
      end
    end
  endtask

  // TEST: STREAM ERRORS
  task automatic test_stream_errors();
    bit ok;
    longint first_go;
    int m;
    start_test("single", ok);
    if (!ok) return;
    load_weights();
    configure(case_blocks, case_bin_offset, case_shift_sched);
    reg_write(IRQ_ENABLE, STREAM_ERROR);
    start_run();
    balance_streams("stream errors");

    // abort by a reference gap after beat 36
    clear_marks();
    for (int n = 0; n < 37; n++) begin
      ref_queue.push_back(beat_entry(case_ref[n], n == 0, n == 0 ? core_edge + 10 : 0));
      if (n % 4 == 0) begin
        fb_queue.push_back(beat_entry(case_fb[n / 4], n == 0, n == 0 ? core_edge + 10 : 0));
        if (n < 36) repeat (3) fb_queue.push_back(gap_entry());
      end
    end
    ref_queue.push_back(gap_entry());
    wait_streams_empty(200, "reference gap");
    check(monitor_d == 3, $sformatf("reference gap: D %0d, expected 3", monitor_d));
    wait_irq(1'b1, 100, "abort by a reference gap", ok);
    expect_reg(IRQ_STATUS, STREAM_ERROR, "abort by a reference gap");
    expect_reg(ERROR_COUNT, 32'h1, "abort by a reference gap");
    expect_reg(STATUS, status_value(1'b1, 1'b1, 0), "abort by a reference gap");
    balance_streams("after the reference gap");
    reg_write(IRQ_STATUS, STREAM_ERROR);
    expect_irq(1'b0, "STREAM_ERROR cleared");

    // abort by a feedback gap at pair 5, which leaves D at -1
    for (int n = 0; n <= 20; n++) begin
      ref_queue.push_back(beat_entry(case_ref[n], 1'b0, n == 0 ? core_edge + 10 : 0));
      if (n % 4 == 0) begin
        if (n == 20) fb_queue.push_back(gap_entry());
        else fb_queue.push_back(beat_entry(case_fb[n / 4], 1'b0, n == 0 ? core_edge + 10 : 0));
        if (n < 20) repeat (3) fb_queue.push_back(gap_entry());
      end
    end
    wait_streams_empty(200, "feedback gap");
    check(monitor_d == -1, $sformatf("feedback gap: D %0d, expected -1", monitor_d));
    wait_irq(1'b1, 100, "abort by a feedback gap", ok);
    expect_reg(ERROR_COUNT, 32'h2, "abort by a feedback gap");
    expect_reg(IRQ_STATUS, STREAM_ERROR, "abort by a feedback gap");
    expect_reg(STATUS, status_value(1'b1, 1'b1, 0), "abort by a feedback gap");
    balance_streams("after the feedback gap");
    reg_write(IRQ_STATUS, STREAM_ERROR);
    expect_irq(1'b0, "STREAM_ERROR cleared");

    // A feedback FIFO holds the partner while the reference has a one-cycle gap. The streams then go on
    // without a pause, so the block that starts at the next pair must fold and match.
    m = 8;
    clear_marks();
    fb_path = 1'b1;
    path_period = 2;
    path_bubble_percent = 0;
    path_depth = 16;
    path_prefill = 16;
    source_next = 0;
    for (int n = 0; n < 4 * m; n++) begin
      if (n == 4 * m - 2) ref_queue.push_back(gap_entry());
      ref_queue.push_back(beat_entry(random32(), n == 0, 0));
    end
    for (int i = 0; i < m; i++) fb_queue.push_back(beat_entry(random32(), i == 0, 0));
    for (int n = 0; n < 512; n++) ref_queue.push_back(beat_entry(case_ref[n], 1'b0, 0));
    for (int i = 0; i < 128; i++) fb_queue.push_back(beat_entry(case_fb[i], 1'b0, 0));
    reg_write(IRQ_ENABLE, DONE);
    wait_streams_empty(4000, "FIFO abort");
    check(ref_stalls == 0, $sformatf("FIFO abort: %0d reference beats held back", ref_stalls));
    fb_path = 1'b0;
    wait_irq(1'b1, 4000, "FIFO abort then a clean block", ok);
    if (case_blocks == 1) begin
      expect_reg(IRQ_STATUS, DONE | STREAM_ERROR, "FIFO abort then a clean block");
      expect_reg(ERROR_COUNT, 32'h3, "FIFO abort then a clean block");
      expect_reg(STATUS, status_value(1'b0, 1'b1, 1), "FIFO abort then a clean block");
      check_sums("block after the FIFO abort");
    end else begin
      fail("stream errors: the case must have one block");
    end

    // gaps outside a block change nothing
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(ERROR_COUNT, 32'h1);
    expect_reg(ERROR_COUNT, 32'h0, "ERROR_COUNT after a write");
    irq_low_reason = "gaps while not armed";
    irq_must_stay_low = 1'b1;
    for (int n = 0; n < 64; n++) begin
      ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
      if (n % 5 == 2) ref_queue.push_back(gap_entry());
      if (n % 4 == 0) begin
        fb_queue.push_back(beat_entry(random32(), 1'b0, 0));
        repeat (n % 3) fb_queue.push_back(gap_entry());
      end
    end
    balance_streams("gaps while not armed");
    wait_fab(10);
    irq_must_stay_low = 1'b0;
    expect_reg(ERROR_COUNT, 32'h0, "gaps while not armed");
    expect_reg(IRQ_STATUS, 32'h0, "gaps while not armed");

    // several aborts in a row count up, then a second run folds cleanly
    reg_write(IRQ_ENABLE, DONE | STREAM_ERROR);
    start_run();
    for (int k = 0; k < 3; k++) begin
      balance_streams("repeated aborts");
      ref_queue.push_back(beat_entry(random32(), 1'b0, core_edge + 6));
      fb_queue.push_back(beat_entry(random32(), 1'b0, core_edge + 6));
      ref_queue.push_back(gap_entry());
      repeat (3) ref_queue.push_back(beat_entry(random32(), 1'b0, 0));
      wait_streams_empty(100, "repeated aborts");
    end

    // a fourth abort in the second half of the capture
    balance_streams("late abort");
    for (int n = 0; n <= 400; n++) begin
      ref_queue.push_back(beat_entry(random32(), 1'b0, n == 0 ? core_edge + 6 : 0));
      if (n % 4 == 0) begin
        fb_queue.push_back(beat_entry(random32(), 1'b0, n == 0 ? core_edge + 6 : 0));
        if (n < 400) repeat (3) fb_queue.push_back(gap_entry());
      end
    end
    ref_queue.push_back(gap_entry());
    wait_streams_empty(1000, "late abort");
    check(monitor_d == 3, $sformatf("late abort: D %0d, expected 3", monitor_d));
    expect_reg(ERROR_COUNT, 32'h4, "three aborts after pair 0 and one late");
    expect_reg(STATUS, status_value(1'b1, 1'b1, 0), "after four aborts");
    expect_reg(IRQ_STATUS, STREAM_ERROR, "after four aborts");
    reg_write(IRQ_STATUS, STREAM_ERROR);
    irq_rise_edge = -1;
    send_blocks(0, case_blocks, spacing_generous, first_go);
    wait_irq(1'b1, (case_blocks * spacing_generous + 8000) * 2 / 5, "run after aborts", ok);
    wait_streams_empty(1000, "run after aborts");
    check_block_marks(case_blocks, first_go, spacing_generous, "run after aborts");
    finish_run(case_blocks, 4, DONE, "run after aborts");
  endtask

  // TEST: FEEDBACK REGISTER SLICE
  task automatic test_fb_slice();
    bit ok;
    longint go;
    start_test("maxsum", ok);
    if (!ok) return;
    load_weights();
    configure(case_blocks, case_bin_offset, case_shift_sched);
    reg_write(IRQ_ENABLE, DONE | STREAM_ERROR);
    start_run();
    balance_streams("feedback slice");
    clear_marks();
    fb_path = 1'b1;
    path_depth = 0;
    source_next = 0;
    irq_rise_edge = -1;
    irq_low_reason = "feedback slice: DONE or an error before the last block";
    irq_must_stay_low = 1'b1;
    for (int b = 0; b < case_blocks; b++) begin
      // periodic source into the slice on even blocks, bubbles behind a FIFO on odd ones
      wait_streams_empty(20000, "feedback slice");
      if (b > 0) wait_core(spacing_generous - 500);
      path_depth = b % 2 == 0 ? 0 : 16;
      path_period = b % 2 == 0 ? 4 : 3;
      path_bubble_percent = b % 2 == 0 ? 0 : 25;
      path_prefill = 12;
      go = core_edge + 20;
      for (int n = 0; n < 512; n++) ref_queue.push_back(beat_entry(case_ref[b * 512 + n], n == 0, 0));
      for (int i = 0; i < 128; i++) fb_queue.push_back(beat_entry(case_fb[b * 128 + i], i == 0, i == 0 ? go : 0));
      if (b == case_blocks - 1) begin
        wait_streams_empty(20000, "feedback slice");
        irq_must_stay_low = 1'b0;
      end
    end
    wait_irq(1'b1, 8000, "feedback slice run", ok);
    fb_path = 1'b0;
    check_block_marks(case_blocks, 0, 0, "feedback slice");
    finish_run(case_blocks, 0, DONE, "feedback slice run");
  endtask

  // MAIN
  // Each test runs in its own process, which keeps every generated function of a moderate size.
  bit test_started = 1'b0;

  task automatic end_test();
    wait_fab(4);
    finish_bench();
  endtask

  initial begin : main
    #0;
    random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 32'h1;
    $display("dpd_lse_tb: test %s, seed %0d, clk_core %0.4f ns, clk_fab %0.4f ns", test_name, seed, core_period_ns, fab_period_ns);
    test_started = 1'b1;
    case (test_name)
      "workload", "idle", "single", "wrap", "saturate", "maxsum", "short", "core_reset", "fab_reset", "bridge_sweep",
      "stream_errors", "fb_slice", "ahb_collisions": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
  end

  initial begin : run_workload
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin : run_idle
    wait (test_started);
    if (test_name == "idle") begin
      test_idle();
      end_test();
    end
  end

  initial begin : run_case
    wait (test_started);
    if (test_name == "single" || test_name == "maxsum" || test_name == "short") begin
      test_case(test_name);
      end_test();
    end
    // The second case takes a BIN_OFFSET at which in-band writes meet lane reads of the same word.
    if (test_name == "wrap") begin
      test_case("wrap", "hold");
      end_test();
    end
    if (test_name == "saturate") begin
      test_case("saturate", "noshift");
      end_test();
    end
  end

  initial begin : run_core_reset
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      end_test();
    end
  end

  initial begin : run_fab_reset
    wait (test_started);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      end_test();
    end
  end

  initial begin : run_bridge_sweep
    wait (test_started);
    if (test_name == "bridge_sweep") begin
      test_bridge_sweep();
      end_test();
    end
  end

  initial begin : run_stream_errors
    wait (test_started);
    if (test_name == "stream_errors") begin
      test_stream_errors();
      end_test();
    end
  end

  initial begin : run_fb_slice
    wait (test_started);
    if (test_name == "fb_slice") begin
      test_fb_slice();
      end_test();
    end
  end

  initial begin : run_ahb_collisions
    wait (test_started);
    if (test_name == "ahb_collisions") begin
      test_ahb_collisions();
      end_test();
    end
  end

endmodule
