// Aborted blocks in the whole design, and the edges that the basis and FFT gates pass after each abort.
`timescale 1ns/1ps

module tb_abort_flush;

  parameter NUM_BASIS = 5;

  // After an abort at edge A both gates pass A + 1 to A + FLUSH_EDGES, then no edge up to the next pair 0.
  localparam int FLUSH_EDGES = 16;
  localparam int CLOSED_FROM = FLUSH_EDGES + 1;

  localparam [11:0] CTRL = 12'h000;
  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] IRQ_STATUS = 12'h008;
  localparam [11:0] BLOCKS = 12'h010;
  localparam [11:0] ERROR_COUNT = 12'h01C;
  localparam [1:0]  IDLE = 2'b00;
  localparam [1:0]  NONSEQ = 2'b10;
  localparam real   DRIVE_NS = 0.2;      // master output delay after the clk_fab edge
  localparam int    WAIT_LIMIT = 200;    // clk_fab cycles an access may take
  localparam int    PAIR_LIMIT = 16;     // clk_core cycles to pair 0 once both streams offer beats

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;

  always #0.4069 clk_core = ~clk_core;
  always #1.25 clk_fab = ~clk_fab;

  // DESIGN
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic [31:0] ref_tdata = 32'h0;
  logic        ref_tvalid = 1'b0;
  wire         ref_tready;
  logic [31:0] fb_tdata = 32'h0;
  logic        fb_tvalid = 1'b0;
  wire         fb_tready;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'h000;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = 32'h0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire  [7:0]  scan_out;

  dpd_lse #(
    .NUM_BASIS (NUM_BASIS)
  ) dut (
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
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b0),
    .scan_in    (8'h0),
    .scan_out   (scan_out)
  );

  // CHECKS
  int checks = 0;
  int errors = 0;

  function automatic void check(input bit ok, input string message);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) $display("FAIL %s", message);
    end
  endfunction

  // AHB-LITE MASTER
  // The slave's outputs change only after a clk_fab edge, so what the falling edge shows is what the
  // next rising edge samples.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waits;
    @(posedge clk_fab);
    #(DRIVE_NS);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    @(posedge clk_fab);
    #(DRIVE_NS);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = wdata;
    waits = 0;
    do begin
      @(negedge clk_fab);
      if (hreadyout === 1'b1) break;
      @(posedge clk_fab);
      waits++;
    end while (waits < WAIT_LIMIT);
    rdata = hrdata;
    check(hreadyout === 1'b1 && hresp === 1'b0,
          $sformatf("%s of 0x%03h: hreadyout %b hresp %b after %0d wait states", write ? "write" : "read",
                    address, hreadyout, hresp, waits));
    @(posedge clk_fab);
    #(DRIVE_NS);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, 32'h0, data);
  endtask

  // STREAMS
  // Both sources offer a beat in every cycle unless told otherwise. Values are driven half a cycle
  // before the edge that samples them, with the treadys that edge sees.
  longint edge_now;                    // index of the edge that samples what is driven now
  bit     ref_taken;
  bit     fb_taken;
  bit     ref_ready_seen;
  bit     fb_ready_seen;

  task automatic drive(input bit ref_valid, input bit fb_valid);
    @(negedge clk_core);
    edge_now = flush_watch::core_edges + 1;
    ref_tvalid = ref_valid;
    fb_tvalid = fb_valid;
    ref_tdata = $urandom;
    fb_tdata = $urandom;
    ref_ready_seen = ref_tready === 1'b1;
    fb_ready_seen = fb_tready === 1'b1;
    ref_taken = ref_valid && ref_ready_seen;
    fb_taken = fb_valid && fb_ready_seen;
  endtask

  // Offers beats on both streams until both transfer at one edge, which is pair 0, the capture being armed.
  task automatic find_pair0(output longint pair0);
    int cycles;
    cycles = 0;
    do begin
      drive(1'b1, 1'b1);
      cycles++;
    end while (!(ref_taken && fb_taken) && cycles < PAIR_LIMIT);
    check(ref_taken && fb_taken, $sformatf("no pair within %0d cycles of offering both streams", PAIR_LIMIT));
    pair0 = edge_now;
  endtask

  // ABORT CASES
  // The stream whose beat is missing, its beat in the block (reference beat n, feedback beat m), and
  // the cycles with no beat offered after the abort. With no gap the next block pairs at once, often
  // within the flush, and may itself be aborted within it.
  typedef struct {
    bit feedback;
    int beat;
    int gap;
  } abort_case_t;

  abort_case_t cases [$] = '{
    '{1'b0, 1, 40}, '{1'b0, 2, 0}, '{1'b0, 3, 40}, '{1'b0, 4, 0}, '{1'b0, 1, 0}, '{1'b0, 5, 25},
    '{1'b0, 6, 13}, '{1'b0, 7, 14}, '{1'b0, 8, 15}, '{1'b0, 9, 16}, '{1'b0, 255, 0}, '{1'b0, 256, 40},
    '{1'b0, 508, 0}, '{1'b0, 509, 40}, '{1'b0, 510, 17}, '{1'b0, 511, 40}, '{1'b1, 1, 40}, '{1'b1, 2, 0},
    '{1'b1, 3, 12}, '{1'b1, 64, 40}, '{1'b1, 127, 0}, '{1'b1, 1, 30}
  };

  longint abort_edges [$];
  longint next_pair0 [$];              // pair 0 of the block after each abort
  int     rule_broken = 0;             // aborts after which a gate broke the rule
  int     stopped_on_data = 0;         // aborts after which the clocks stopped on a data frame

  task automatic run_case(input abort_case_t abort_case, input longint pair0);
    longint abort_edge;
    abort_edge = pair0 + (abort_case.feedback ? 4 * abort_case.beat : abort_case.beat);
    while (edge_now + 1 < abort_edge) drive(1'b1, 1'b1);
    drive(abort_case.feedback, !abort_case.feedback);
    check(edge_now == abort_edge, $sformatf("bench: beat of the abort driven for edge %0d, not %0d", edge_now, abort_edge));
    check(abort_case.feedback ? fb_ready_seen : ref_ready_seen,
          $sformatf("bench: %s tready low at the abort edge %0d", abort_case.feedback ? "feedback" : "reference",
                    abort_edge));
    abort_edges.push_back(abort_edge);
    repeat (abort_case.gap) drive(1'b0, 1'b0);
  endtask

  // RULE
  // Gates are read at the end, when every edge up to the last pair 0 has been recorded.
  function automatic bit passed(input bit fft, input longint edge_index);
    if (fft) return flush_watch::fft_passed.exists(edge_index) && flush_watch::fft_passed[edge_index];
    return flush_watch::basis_passed.exists(edge_index) && flush_watch::basis_passed[edge_index];
  endfunction

  task automatic check_flush(input longint abort_edge, input longint pair0);
    string gate_name [2] = '{"basis", "FFT"};
    int    late [2] = '{0, 0};
    longint stopped;
    int     errors_before;
    errors_before = errors;
    check(flush_watch::basis_passed.exists(pair0) && flush_watch::fft_passed.exists(pair0),
          $sformatf("abort at edge %0d: gates not recorded up to pair 0 at edge %0d", abort_edge, pair0));
    for (int fft = 0; fft < 2; fft++) begin
      for (longint edge_index = abort_edge + 1; edge_index <= abort_edge + FLUSH_EDGES; edge_index++) begin
        check(passed(fft, edge_index), $sformatf("abort at edge %0d: %s gate closed at A + %0d", abort_edge,
                                                 gate_name[fft], edge_index - abort_edge));
      end
      for (longint edge_index = abort_edge + CLOSED_FROM; edge_index <= pair0; edge_index++) begin
        check(!passed(fft, edge_index), $sformatf("abort at edge %0d: %s gate open at A + %0d, pair 0 at A + %0d",
                                                  abort_edge, gate_name[fft], edge_index - abort_edge, pair0 - abort_edge));
        late[fft] += passed(fft, edge_index);
      end
    end
    rule_broken += errors != errors_before;

    // What the stopped clocks leave at the FFT input and output must mark no data.
    if (pair0 > abort_edge + FLUSH_EDGES) begin
      stopped = abort_edge + FLUSH_EDGES;
      check(flush_watch::in_frame[stopped] >= 6 && flush_watch::out_frame[stopped] >= 6,
            $sformatf("abort at edge %0d: the gates stop on frame %0d at the FFT input and %0d at its output",
                      abort_edge, flush_watch::in_frame[stopped], flush_watch::out_frame[stopped]));
      stopped_on_data += !(flush_watch::in_frame[stopped] >= 6 && flush_watch::out_frame[stopped] >= 6);
    end
    $display("abort at edge %0d: next pair 0 at A + %0d, edges passed from A + %0d to it: basis %0d, FFT %0d",
             abort_edge, pair0 - abort_edge, CLOSED_FROM, late[0], late[1]);
  endtask

  // MAIN
  initial begin : main
    logic [31:0] data;
    longint pair0;
    int polls;

    $display("ABORT-FLUSH bench: K = %0d, %0d aborts", NUM_BASIS, cases.size());
    repeat (4) @(posedge clk_fab);
    #(DRIVE_NS);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (40) @(posedge clk_core);

    // one block a run, so that every abort falls in the same run
    write_register(BLOCKS, 32'd1);
    write_register(CTRL, 32'd1);
    read_register(STATUS, data);
    check(data[0] === 1'b1, $sformatf("STATUS 0x%08h after START, expected BUSY", data));
    repeat (8) @(posedge clk_core);

    // aborts, then one whole block
    find_pair0(pair0);
    foreach (cases[i]) begin
      run_case(cases[i], pair0);
      find_pair0(pair0);
      next_pair0.push_back(pair0);
    end
    repeat (600) drive(1'b1, 1'b1);
    drive(1'b0, 1'b0);

    polls = 0;
    do begin
      repeat (200) @(posedge clk_core);
      read_register(STATUS, data);
      polls++;
    end while (data[0] !== 1'b0 && polls < 40);
    check(data[0] === 1'b0, $sformatf("STATUS 0x%08h after the last block, expected BUSY low", data));
    read_register(IRQ_STATUS, data);
    check(data[1:0] === 2'b11, $sformatf("IRQ_STATUS 0x%08h, expected DONE and STREAM_ERROR", data));
    read_register(ERROR_COUNT, data);
    check(data === cases.size(), $sformatf("ERROR_COUNT %0d, expected %0d aborts", data, cases.size()));

    foreach (abort_edges[i]) check_flush(abort_edges[i], next_pair0[i]);
    $display("gate rule broken after %0d of %0d aborts, clocks stopped on a data frame after %0d", rule_broken,
             abort_edges.size(), stopped_on_data);

    if (errors == 0 && checks > 0) begin
      $display("ABORT-FLUSH PASS: %0d checks", checks);
    end else begin
      $display("ABORT-FLUSH FAIL: %0d of %0d checks failed", errors, checks);
      $error("basis and FFT gates after an abort");
    end
    $finish;
  end

  initial begin : watchdog
    #(1.0e5);
    $display("ABORT-FLUSH FAIL: watchdog after %0.0f ns, %0d checks, %0d failed", $realtime, checks, errors);
    $error("watchdog");
    $finish;
  end

endmodule
