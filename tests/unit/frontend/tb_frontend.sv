// Testbench of the front end: pairing, capture, basis generator, sequencer and reset, with gated clocks.
`timescale 1ns / 1ps

module tb_frontend;

  parameter NUM_BASIS = 4;

  localparam integer FFT_LATENCY = 537;
  localparam [2:0] LAST_FRAME = NUM_BASIS;

  // SCENARIO
  // ref_mode: 0 always valid, 1 bursty producer behind a FIFO.
  // fb_mode: 0 always valid, 1 register slice, 2 periodic producer that holds its beat,
  //          3 bursty producer behind a FIFO, 4 periodic producer behind a register slice.
  integer ref_mode;
  integer fb_mode;
  integer gaps;                        // 1: inject missing beats into blocks
  integer resets;                      // 1: pulse rst_core_n during traffic
  integer runs;
  integer blocks_per_run;
  integer fold_delay;
  integer seed;
  integer max_cycles;
  integer log_file;
  string  log_name;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DESIGN UNDER TEST
  reg         rst_core_n = 1'b0;
  reg  [31:0] ref_tdata = 32'd0;
  reg         ref_tvalid = 1'b0;
  wire        ref_tready;
  reg  [31:0] fb_tdata = 32'd0;
  reg         fb_tvalid = 1'b0;
  wire        fb_tready;

  reg         start = 1'b0;
  reg  [3:0]  cfg_blocks = 4'd1;
  reg         block_folded = 1'b0;

  wire rst_stream;
  wire core_in_reset;
  wire rst_capture;
  wire rst_basis;
  wire rst_fft;
  wire rst_store;
  wire rst_weights;
  wire rst_lane;
  wire rst_sums;
  wire rst_csr;
  wire rst_seq;
  wire rst_bridge;

  wire en_run;
  wire en_capture;
  wire en_basis;
  wire en_fft;
  wire en_store;
  wire en_weights;
  wire en_lane;
  wire en_sums;
  wire en_csr;

  wire clk_run;
  wire clk_capture;
  wire clk_basis;
  wire clk_fft;

  wire        arm;
  wire        aligned;
  wire        block_start;
  wire        block_abort;
  wire [11:0] sample_count;
  wire [15:0] sample_re;
  wire [15:0] sample_im;
  wire [11:0] fft_in_count;
  wire [15:0] fft_in_re;
  wire [15:0] fft_in_im;
  reg  [11:0] fft_count;
  wire        busy;
  wire [3:0]  block_count;
  wire        done;
  wire        stream_error;
  wire [8:0]  shift_sched;
  wire [8:0]  bin_offset;
  wire        run_start;
  wire        block_begin;

  core_reset u_reset (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rst_stream    (rst_stream),
    .core_in_reset (core_in_reset),
    .rst_capture   (rst_capture),
    .rst_basis     (rst_basis),
    .rst_fft       (rst_fft),
    .rst_store     (rst_store),
    .rst_weights   (rst_weights),
    .rst_lane      (rst_lane),
    .rst_sums      (rst_sums),
    .rst_csr       (rst_csr),
    .rst_seq       (rst_seq),
    .rst_bridge    (rst_bridge)
  );

  clock_gate u_cg_seq (.clk(clk), .enable(en_run | rst_seq), .test_enable(1'b0), .gated_clk(clk_run));
  clock_gate u_cg_capture (.clk(clk), .enable(en_capture | rst_capture), .test_enable(1'b0), .gated_clk(clk_capture));
  clock_gate u_cg_basis (.clk(clk), .enable(en_basis | rst_basis), .test_enable(1'b0), .gated_clk(clk_basis));
  clock_gate u_cg_fft (.clk(clk), .enable(en_fft | rst_fft), .test_enable(1'b0), .gated_clk(clk_fft));

  capture #(
    .NUM_BASIS (NUM_BASIS)
  ) u_capture (
    .clk_core     (clk),
    .clk          (clk_capture),
    .rst          (rst_capture),
    .rst_stream   (rst_stream),
    .scan_en      (1'b0),
    .ref_tdata    (ref_tdata),
    .ref_tvalid   (ref_tvalid),
    .ref_tready   (ref_tready),
    .fb_tdata     (fb_tdata),
    .fb_tvalid    (fb_tvalid),
    .fb_tready    (fb_tready),
    .arm          (arm),
    .aligned      (aligned),
    .block_start  (block_start),
    .block_abort  (block_abort),
    .sample_count (sample_count),
    .sample_re    (sample_re),
    .sample_im    (sample_im)
  );

  basis_gen #(
    .NUM_BASIS (NUM_BASIS)
  ) u_basis (
    .clk          (clk_basis),
    .rst          (rst_basis),
    .sample_count (sample_count),
    .sample_re    (sample_re),
    .sample_im    (sample_im),
    .out_count    (fft_in_count),
    .out_re       (fft_in_re),
    .out_im       (fft_in_im)
  );

  sequencer #(
    .NUM_BASIS (NUM_BASIS)
  ) u_seq (
    .clk_core        (clk),
    .clk_run         (clk_run),
    .rst             (rst_seq),
    .start           (start),
    .cfg_blocks      (cfg_blocks),
    .cfg_bin_offset  (9'd17),
    .cfg_shift_sched (9'h1FF),
    .busy            (busy),
    .block_count     (block_count),
    .done            (done),
    .stream_error    (stream_error),
    .core_active     (1'b0),
    .arm             (arm),
    .block_start     (block_start),
    .block_abort     (block_abort),
    .fft_frame       (fft_count[11:9]),
    .shift_sched     (shift_sched),
    .bin_offset      (bin_offset),
    .run_start       (run_start),
    .block_begin     (block_begin),
    .block_folded    (block_folded),
    .en_run          (en_run),
    .en_capture      (en_capture),
    .en_basis        (en_basis),
    .en_fft          (en_fft),
    .en_store        (en_store),
    .en_weights      (en_weights),
    .en_lane         (en_lane),
    .en_sums         (en_sums),
    .en_csr          (en_csr)
  );

  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // FFT COUNT AND FOLD MODELS
  // The count leaves the FFT stand-in FFT_LATENCY of its own clock edges after it entered, and a block is
  // folded fold_delay cycles after the last position of frame K has left it.
  reg [11:0] fft_line [0:FFT_LATENCY-1];
  integer fold_timer = -1;

  always @(posedge clk_fft) begin
    if (rst_fft) begin
      for (int i = 0; i < FFT_LATENCY; i++) begin
        fft_line[i] <= 12'hC00;
      end
      fft_count <= 12'hC00;
    end else begin
      fft_line[0] <= fft_in_count;
      for (int i = 1; i < FFT_LATENCY; i++) begin
        fft_line[i] <= fft_line[i - 1];
      end
      fft_count <= fft_line[FFT_LATENCY - 1];
      if (fft_line[FFT_LATENCY - 1] == {LAST_FRAME, 9'd511}) begin
        fold_timer <= fold_delay;
      end
    end
  end

  always @(posedge clk) begin
    block_folded <= 1'b0;
    if (!rst_core_n || core_in_reset) begin
      fold_timer <= -1;
    end else if (fold_timer == 0) begin
      block_folded <= 1'b1;
      fold_timer <= -1;
    end else if (fold_timer > 0) begin
      fold_timer <= fold_timer - 1;
    end
  end

  // SAMPLE WORDS
  // Mostly full-scale uniform words, with corners, small values and rounding ties mixed in. The tie words
  // put the remainder of g, x g or x h at exactly one half, with even and odd quotients (g and h ties
  // cannot have an odd quotient).
  localparam integer TIES = 16;
  localparam [31:0] TIE_WORDS [0:TIES-1] = '{
    {16'sd14840, -16'sd26820}, {16'sd32436, -16'sd6528}, {-16'sd588, 16'sd16384}, {16'sd4548, -16'sd8944},
    {16'sd8192, -16'sd281}, {16'sd28378, -16'sd59}, {-16'sd8192, -16'sd16378}, {-16'sd26842, 16'sd26336},
    {-16'sd20376, -16'sd28672}, {16'sd6679, -16'sd16384}, {-16'sd10760, 16'sd16384}, {16'sd23552, 16'sd468},
    {-16'sd11776, 16'sd8419}, {16'sd5632, -16'sd1318}, {-16'sd19584, -16'sd4352}, {16'sd448, 16'sd1995}
  };

  function automatic [31:0] new_word();
    int kind;
    reg [15:0] re;
    reg [15:0] im;
    kind = $urandom_range(0, 9);
    if (kind == 3) begin
      return TIE_WORDS[$urandom_range(0, TIES - 1)];
    end
    re = $urandom;
    im = $urandom;
    if (kind == 0) begin
      re = ($urandom_range(0, 1) != 0) ? 16'h8000 : 16'h7FFF;
      im = ($urandom_range(0, 1) != 0) ? 16'h8000 : 16'h7FFF;
    end else if (kind == 1) begin
      re = $signed(16'($urandom_range(0, 511))) - 16'sd256;
      im = $signed(16'($urandom_range(0, 511))) - 16'sd256;
    end else if (kind == 2) begin
      re = {re[15], re[15], re[15], re[12:0]};
      im = {im[15], im[15], im[15], im[12:0]};
    end
    return {im, re};
  endfunction

  // REFERENCE SOURCE
  reg [31:0] ref_queue [$];
  integer ref_gap_edge = -1;
  integer ref_gap_length = 0;

  always @(posedge clk) begin
    automatic int pushes = 0;
    if (ref_mode == 0) begin
      while (ref_queue.size() < 4) begin
        ref_queue.push_back(new_word());
      end
    end else begin
      pushes = $urandom_range(0, 9);
      pushes = (pushes < 2) ? 0 : (pushes < 5) ? 1 : 2;
      for (int i = 0; i < pushes; i++) begin
        if (ref_queue.size() < 64) begin
          ref_queue.push_back(new_word());
        end
      end
    end
    if (!ref_tvalid || ref_tready) begin
      if (ref_gap_edge >= 0 && cycle >= ref_gap_edge && cycle < ref_gap_edge + ref_gap_length) begin
        ref_tvalid <= 1'b0;
      end else if (ref_queue.size() > 0) begin
        ref_tvalid <= 1'b1;
        ref_tdata <= ref_queue.pop_front();
      end else begin
        ref_tvalid <= 1'b0;
      end
    end
  end

  // FEEDBACK SOURCE
  reg [31:0] fb_queue [$];
  reg        source_valid = 1'b0;      // source output, before the optional slice
  reg [31:0] source_data = 32'd0;
  wire       source_ready;
  integer    period_timer = 0;
  integer    fb_hold_off = 0;           // cycles the source waits before its next beat
  reg        fb_gap_armed = 1'b0;

  wire sliced = fb_mode == 1 || fb_mode == 4;

  always @(posedge clk) begin
    if (fb_mode == 0 || fb_mode == 1) begin
      while (fb_queue.size() < 4) begin
        fb_queue.push_back(new_word());
      end
    end else if (fb_mode == 2 || fb_mode == 4) begin
      if (period_timer < 3) begin
        period_timer <= period_timer + 1;
      end else if (fb_queue.size() < 8) begin
        fb_queue.push_back(new_word());
        period_timer <= 0;
      end
    end else begin
      if ($urandom_range(0, 9) < 3 && fb_queue.size() < 16) begin
        fb_queue.push_back(new_word());
      end
    end
    if (fb_hold_off > 0) begin
      fb_hold_off <= fb_hold_off - 1;
    end
    if (!source_valid || source_ready) begin
      if (source_valid && source_ready && fb_gap_armed) begin
        source_valid <= 1'b0;
        fb_hold_off <= 5;
        fb_gap_armed <= 1'b0;
      end else if (fb_queue.size() > 0 && fb_hold_off == 0) begin
        source_valid <= 1'b1;
        source_data <= fb_queue.pop_front();
      end else begin
        source_valid <= 1'b0;
      end
    end
  end

  // Fully registered two-entry slice.
  reg        skid_valid = 1'b0;
  reg [31:0] skid_data = 32'd0;
  reg        slice_valid = 1'b0;
  reg [31:0] slice_data = 32'd0;

  assign source_ready = sliced ? !skid_valid : fb_tready;

  always @(posedge clk) begin
    if (fb_tready || !slice_valid) begin
      if (skid_valid) begin
        slice_valid <= 1'b1;
        slice_data <= skid_data;
        skid_valid <= 1'b0;
      end else begin
        slice_valid <= source_valid;
        slice_data <= source_data;
      end
    end else if (source_valid && !skid_valid) begin
      skid_valid <= 1'b1;
      skid_data <= source_data;
    end
  end

  always @(*) begin
    fb_tvalid = sliced ? slice_valid : source_valid;
    fb_tdata = sliced ? slice_data : source_data;
  end

  // PAIRING MODEL
  // The specification's rule, applied to the transfers seen at the pins.
  integer model_level = 0;             // D
  reg     model_aligned = 1'b0;
  reg     model_live = 1'b0;           // the treadys have risen since the last reset
  reg     reset_low = 1'b0;
  integer reset_edge = -100;           // E0 of the last core reset
  integer ref_index = 0;               // transfers since alignment
  integer fb_index = 0;
  reg [31:0] ref_seen [int];
  reg [31:0] fb_seen [int];

  // block model
  reg     model_armed = 1'b0;
  integer block_edge = -1;             // edge of pair 0 of the block in capture
  integer block_ref0 = 0;
  integer block_fb0 = 0;
  reg     expect_start = 1'b0;
  reg     expect_abort = 1'b0;
  integer started = 0;
  integer aborted = 0;
  integer folded = 0;
  integer block_queue [$];             // ref index of pair 0 of each block started and not aborted

  wire ref_take = ref_tvalid && ref_tready;
  wire fb_take = fb_tvalid && fb_tready;

  always @(posedge clk) begin
    automatic int position;

    if (!rst_core_n && !reset_low) begin
      reset_edge = cycle;
    end
    reset_low <= !rst_core_n;

    // pins against the model, for the cycle that ends at this edge
    if (model_live) begin
      if (ref_tready !== (model_level >= 0) || fb_tready !== (model_level <= 0)) begin
        fail($sformatf("treadys %b%b with D = %0d", ref_tready, fb_tready, model_level));
      end
      if (aligned !== model_aligned) begin
        fail("aligned differs from the model");
      end
      if (block_start !== expect_start) begin
        fail($sformatf("block_start %b, expected %b", block_start, expect_start));
      end
      if (block_abort !== expect_abort) begin
        fail($sformatf("block_abort %b, expected %b", block_abort, expect_abort));
      end
    end
    expect_start <= 1'b0;
    expect_abort <= 1'b0;

    // core reset: treadys low after edge E0 + 1, up again unaligned after at least 16 reset cycles
    if (!model_live && cycle == reset_edge + 2 && (ref_tready || fb_tready)) begin
      fail("tready high after edge E0 + 1");
    end
    if (!model_live && cycle > reset_edge + 2 && (ref_tready || fb_tready)) begin
      if (!(ref_tready && fb_tready)) begin
        fail("treadys left reset apart");
      end
      if (cycle - reset_edge < 18) begin
        fail("treadys rose before 16 reset cycles");
      end
      model_live = 1'b1;
      model_level = 0;
      model_aligned = 1'b0;
      model_armed = 1'b0;
      block_edge = -1;
    end

    if (model_live) begin
      position = cycle - block_edge;

      // block start, with the arming as it stood before this edge
      if (model_armed && model_level == 0 && ref_take && fb_take) begin
        expect_start <= 1'b1;
        model_armed = 1'b0;
        block_edge = cycle;
        position = 0;
        block_ref0 = model_aligned ? ref_index : 0;
        block_fb0 = model_aligned ? fb_index : 0;
        block_queue.push_back(block_ref0);
        started = started + 1;
        if (block_ref0 != 4 * block_fb0) begin
          fail("pair 0 breaks the 4:1 transfer order");
        end
        schedule_gap(cycle);
      end

      // abort during the 511 edges after pair 0
      if (block_edge >= 0 && position >= 1 && position <= 511) begin
        if ((ref_tready && !ref_tvalid) || (fb_tready && !fb_tvalid)) begin
          expect_abort <= 1'b1;
          aborted = aborted + 1;
          void'(block_queue.pop_back());
          block_edge = -1;
          model_armed = 1'b1;
        end else if (position == 511) begin
          block_edge = -1;
        end
      end

      // transfers
      if (ref_take && fb_take && !model_aligned) begin
        model_aligned = 1'b1;
        ref_index = 0;
        fb_index = 0;
        model_level = 0;
      end
      if (model_aligned) begin
        if (ref_take) begin
          ref_seen[ref_index] = ref_tdata;
          ref_index = ref_index + 1;
          model_level = model_level - 1;
        end
        if (fb_take) begin
          fb_seen[fb_index] = fb_tdata;
          if (ref_take && ref_index - 1 != 4 * fb_index) begin
            fail("feedback beat taken with a reference beat that is not its partner");
          end
          fb_index = fb_index + 1;
          model_level = model_level + 4;
        end
      end

      if (arm) begin
        model_armed = 1'b1;
      end
    end

    if (!rst_core_n) begin
      model_live = 1'b0;
      model_armed = 1'b0;
      block_edge = -1;
      block_queue.delete();
    end
  end

  // GAP INJECTION
  task automatic schedule_gap(input integer edge0);
    integer choice;
    integer position;
    if (gaps == 0) begin
      return;
    end
    choice = $urandom_range(0, 7);
    if (choice < 3) begin
      return;
    end
    if (choice == 3) begin
      position = 2;
    end else if (choice == 4) begin
      position = 511;
    end else begin
      position = $urandom_range(2, 511);
    end
    if (choice == 6 || choice == 7) begin
      // feedback late for slot j: no new beat after the transfer of slot j - 1
      position = (choice == 7) ? 127 : $urandom_range(2, 127);
      fork
        begin
          automatic integer target = edge0 + 4 * (position - 1);
          wait (cycle == target - 1);
          fb_gap_armed = 1'b1;
        end
      join_none
    end else begin
      ref_gap_edge = edge0 + position - 1;
      ref_gap_length = $urandom_range(1, 3);
    end
  endtask

  // FFT INPUT MONITOR
  // Every count of frames 0 to K at an FFT edge must belong to a run from {0, 0} to {K, 511} with one step
  // an edge, and the runs must follow the blocks in order.
  integer run_position = -1;
  integer run_block_ref0 = 0;
  integer run_edge0 = 0;
  reg [31:0] frame_words [0:5][0:511];

  always @(posedge clk_fft) begin
    automatic int value = fft_in_count;
    automatic int frame = fft_in_count[11:9];
    automatic bit taken = 1'b0;
    if (rst_fft) begin
      run_position = -1;
      taken = 1'b1;
    end else if (run_position >= 0) begin
      taken = 1'b1;
      if (value == run_position + 1) begin
        run_position = value;
        frame_words[frame][value % 512] = {fft_in_im, fft_in_re};
        if (value == 512 * NUM_BASIS + 511) begin
          write_block();
          run_position = -1;
        end
      end else if (frame <= NUM_BASIS && value != 0) begin
        fail($sformatf("FFT input count %03x after %03x", value, run_position));
        run_position = -1;
      end else begin
        // a cut run is an aborted block
        run_position = -1;
        taken = 1'b0;
      end
    end
    if (!taken && frame <= NUM_BASIS) begin
      if (value == 0) begin
        run_position = 0;
        run_edge0 = cycle;
        frame_words[0][0] = {fft_in_im, fft_in_re};
      end else begin
        fail($sformatf("FFT input count %03x outside a block", value));
      end
    end
  end

  // Edges from the pair 0 edge to the edge that loads position 0 of each frame into the FFT input.
  integer timeline_done = 0;
  integer frame_start [0:5];
  integer block_edge_latest = -1;

  always @(posedge clk) begin
    if (block_start && model_live) begin
      block_edge_latest <= cycle - 1;
    end
    if (fft_in_count[8:0] == 9'd0 && fft_in_count[11:9] <= LAST_FRAME && block_edge_latest >= 0) begin
      frame_start[fft_in_count[11:9]] <= cycle - 1 - block_edge_latest;
    end
  end

  task automatic write_block();
    integer ref0;
    if (block_queue.size() == 0) begin
      fail("FFT input run without a block");
      return;
    end
    ref0 = block_queue.pop_front();
    $fwrite(log_file, "block %0d\n", folded);
    for (int n = 0; n < 512; n++) begin
      $fwrite(log_file, "r %08x\n", ref_seen[ref0 + n]);
    end
    for (int m = 0; m < 128; m++) begin
      $fwrite(log_file, "f %08x\n", fb_seen[ref0 / 4 + m]);
    end
    for (int k = 0; k <= NUM_BASIS; k++) begin
      for (int n = 0; n < 512; n++) begin
        $fwrite(log_file, "o%0d %08x\n", k, frame_words[k][n]);
      end
    end
    folded = folded + 1;
    if (timeline_done == 0) begin
      timeline_done = 1;
      for (int k = 0; k <= NUM_BASIS; k++) begin
        $display("timeline: frame %0d position 0 loaded into the FFT input at pair 0 edge + %0d", k,
                 frame_start[k]);
      end
    end
  endtask

  // IDLE CHECK
  task automatic check_idle();
    if (en_capture || en_basis || en_fft || en_store || en_weights || en_lane || en_sums || en_csr || en_run) begin
      fail("a unit gate is open while the engine is idle");
    end
    if (u_capture.buf_ce) begin
      fail("capture buffer enabled while idle");
    end
  endtask

  // RUN CONTROL
  task automatic run_once();
    integer limit;
    cfg_blocks <= blocks_per_run[3:0];
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    limit = cycle + 8000 * blocks_per_run * 4;
    while (!done && cycle < limit && errors == 0) begin
      @(posedge clk);
    end
    if (!done) begin
      fail("run did not finish");
    end
    repeat (4) @(posedge clk);
    if (busy) begin
      fail("busy after done");
    end
    if (block_count != blocks_per_run[3:0]) begin
      fail($sformatf("block count %0d after the run", block_count));
    end
    check_idle();
  endtask

  integer stream_errors_seen = 0;
  always @(posedge clk) begin
    if (stream_error) begin
      stream_errors_seen <= stream_errors_seen + 1;
    end
  end

  initial begin
    if (!$value$plusargs("ref_mode=%d", ref_mode)) ref_mode = 0;
    if (!$value$plusargs("fb_mode=%d", fb_mode)) fb_mode = 0;
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    if (!$value$plusargs("resets=%d", resets)) resets = 0;
    if (!$value$plusargs("runs=%d", runs)) runs = 2;
    if (!$value$plusargs("blocks=%d", blocks_per_run)) blocks_per_run = 2;
    if (!$value$plusargs("fold_delay=%d", fold_delay)) fold_delay = 700;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("log=%s", log_name)) log_name = "frontend_blocks.log";
    void'($urandom(seed));
    log_file = $fopen(log_name, "w");

    rst_core_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_core_n <= 1'b1;
    repeat (40) @(posedge clk);
    check_idle();

    for (int r = 0; r < runs; r++) begin
      if (resets != 0) begin
        fork
          begin
            repeat ($urandom_range(200, 4000)) @(posedge clk);
            rst_core_n <= 1'b0;
            repeat ($urandom_range(1, 3)) @(posedge clk);
            rst_core_n <= 1'b1;
          end
        join_none
        run_with_reset();
      end else begin
        run_once();
      end
      repeat ($urandom_range(10, 300)) @(posedge clk);
    end

    $fclose(log_file);
    $display("blocks started %0d, aborted %0d, through the FFT input %0d, stream errors %0d", started, aborted,
             folded, stream_errors_seen);
    if (stream_errors_seen != aborted) begin
      fail("stream_error count differs from the aborts");
    end
    if (folded == 0) begin
      fail("no block went through");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // A reset during the run cancels it, so the run is started again once the core is out of reset.
  task automatic run_with_reset();
    integer limit;
    integer resets_before;
    cfg_blocks <= blocks_per_run[3:0];
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    limit = cycle + 8000 * blocks_per_run * 4;
    resets_before = reset_edge;
    while (!done && cycle < limit && errors == 0) begin
      @(posedge clk);
      if (reset_edge != resets_before) begin
        resets_before = reset_edge;
        wait (model_live);
        repeat (5) @(posedge clk);
        if (busy) begin
          fail("busy after a core reset");
        end
        check_idle();
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
      end
    end
    if (!done) begin
      fail("run did not finish");
    end
    repeat (4) @(posedge clk);
    check_idle();
  endtask

endmodule
