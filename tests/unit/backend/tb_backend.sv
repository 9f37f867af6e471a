// Testbench of the back end (bin select to sums) against FFT output streams and sums of the reference model.
`timescale 1ns / 1ps

module tb_backend;

  parameter NUM_BASIS = 4;

  localparam ENTRIES = NUM_BASIS * (NUM_BASIS + 1) / 2 + NUM_BASIS;
  localparam FRAMES = NUM_BASIS + 1;

  reg         clk;
  reg         rst;
  reg         scan_en;
  reg  [8:0]  bin_offset;
  reg  [11:0] fft_count;
  reg  [15:0] fft_re;
  reg  [15:0] fft_im;
  reg         run_start;
  reg         block_start;
  wire        block_folded;
  reg         wt_req;
  reg         wt_write;
  reg  [6:0]  wt_addr;
  reg  [63:0] wt_wdata;
  wire        wt_ack;
  wire [63:0] wt_rdata;
  reg         sum_req;
  reg  [6:0]  sum_addr;
  wire        sum_ack;
  wire [31:0] sum_rdata;

  // CLOCK GATES
  // As in the top, bin select, store and lane run from the cycle after block_start to block_folded, so the
  // lane misses block_start. Reset opens the gate.
  reg  block_active;
  reg  gate_enable;
  reg  gate_latch;
  wire clk_block = clk && gate_latch;

  always @(posedge clk) begin
    block_active <= (block_active || block_start) && !block_folded && !rst;
    gate_enable <= rst || ((block_active || block_start) && !block_folded);
  end

  always @(negedge clk) begin
    gate_latch <= gate_enable;
  end

  // BACK END
  // Connected as in the top: write requests from u_binsel to u_store, reads and spectrum_done between
  // u_store and u_lane, lane reads of u_weights, folds from u_lane into u_sums.
  wire         write_valid;
  wire [2:0]   write_slot;
  wire [6:0]   write_addr;
  wire [31:0]  write_data;
  wire         frame_end;
  wire [2:0]   spec_read_enable;
  wire [6:0]   spec_read_addr;
  wire [191:0] spec_data;
  wire         spectrum_done;
  wire         weight_read;
  wire [6:0]   weight_addr;
  wire [47:0]  weight_data;
  wire         fold_valid;
  wire [4:0]   fold_entry;
  wire [41:0]  fold_re;
  wire [41:0]  fold_im;

  bin_select #(.NUM_BASIS(NUM_BASIS)) u_binsel (
    .clk         (clk_block),
    .rst         (rst),
    .bin_offset  (bin_offset),
    .fft_count   (fft_count),
    .fft_re      (fft_re),
    .fft_im      (fft_im),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .frame_end   (frame_end)
  );

  spectra_store u_store (
    .clk           (clk_block),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .frame_end     (frame_end),
    .read_enable   (spec_read_enable),
    .read_addr     (spec_read_addr),
    .read_data     (spec_data),
    .spectrum_done (spectrum_done)
  );

  weight_table u_weights (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .wt_req    (wt_req),
    .wt_write  (wt_write),
    .wt_addr   (wt_addr),
    .wt_wdata  (wt_wdata),
    .wt_ack    (wt_ack),
    .wt_rdata  (wt_rdata),
    .lane_read (weight_read),
    .lane_addr (weight_addr),
    .lane_data (weight_data)
  );

  gram_lane #(.NUM_BASIS(NUM_BASIS)) u_lane (
    .clk              (clk_block),
    .rst              (rst),
    .block_start      (block_start),
    .spectrum_done    (spectrum_done),
    .spec_read_enable (spec_read_enable),
    .spec_read_addr   (spec_read_addr),
    .spec_data        (spec_data),
    .weight_read      (weight_read),
    .weight_addr      (weight_addr),
    .weight_data      (weight_data),
    .fold_valid       (fold_valid),
    .fold_entry       (fold_entry),
    .fold_re          (fold_re),
    .fold_im          (fold_im)
  );

  gram_sums #(.NUM_BASIS(NUM_BASIS)) u_sums (
    .clk          (clk),
    .rst          (rst),
    .run_start    (run_start),
    .fold_valid   (fold_valid),
    .fold_entry   (fold_entry),
    .fold_re      (fold_re),
    .fold_im      (fold_im),
    .block_folded (block_folded),
    .sum_req      (sum_req),
    .sum_addr     (sum_addr),
    .sum_ack      (sum_ack),
    .sum_rdata    (sum_rdata)
  );

  // VECTORS
  reg [31:0] config_words [0:2];
  reg [31:0] run_words [0:1023];
  reg [31:0] frame_words [0:8 * FRAMES * 512 - 1];
  reg [63:0] weight_words [0:127];
  reg [31:0] sum_words [0:512 * ENTRIES * 4 - 1];
  reg [1023:0] folder;

  integer blocks;
  integer runs;
  integer r;
  integer runs_folded;
  integer queued;
  integer latency_min;
  integer latency_max;
  integer fold_cycle;
  integer passed;
  integer failed;
  integer cycle;
  integer folded;
  integer holds;
  integer last_spectrum_cycle;
  integer b;
  integer i;
  integer f;
  integer n;
  integer gap;
  integer timeout;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (block_folded) begin
      folded <= folded + 1;
      fold_cycle <= cycle;
    end
    if (u_store.hold_valid && gate_latch) begin
      holds <= holds + 1;
    end
    if (u_store.hold_valid && u_store.write_valid && gate_latch) begin
      queued <= queued + 1;
    end
  end

  task check;
    input [255:0] what;
    input integer index;
    input [63:0] actual;
    input [63:0] expected;
    begin
      if (actual === expected) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (failed <= 20) begin
          $display("FAIL %0s %0d: read %h, expected %h", what, index, actual, expected);
        end
      end
    end
  endtask

  task next_cycle;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  // WEIGHT TABLE ACCESS
  task weight_access;
    input write;
    input [6:0] address;
    input [63:0] data;
    begin
      wt_req = 1'b1;
      wt_write = write;
      wt_addr = address;
      wt_wdata = data;
      next_cycle;
      wt_req = 1'b0;
      wt_wdata = 64'hx;
      timeout = 0;
      while (!wt_ack && timeout < 20) begin
        next_cycle;
        timeout = timeout + 1;
      end
      if (!wt_ack) begin
        $fatal(1, "no wt_ack for address %0d", address);
      end
    end
  endtask

  // SUM READOUT
  reg [31:0] sum_word;

  task sum_read;
    input [6:0] address;
    begin
      sum_req = 1'b1;
      sum_addr = address;
      next_cycle;
      sum_req = 1'b0;
      timeout = 0;
      while (!sum_ack && timeout < 20) begin
        next_cycle;
        timeout = timeout + 1;
      end
      if (!sum_ack) begin
        $fatal(1, "no sum_ack for address %0d", address);
      end
      sum_word = sum_rdata;
    end
  endtask

  task check_sums;
    input integer run;
    begin
      for (i = 0; i < ENTRIES * 4; i = i + 1) begin
        sum_read(i[6:0]);
        check("sum word", run * 1000 + i, {32'd0, sum_word}, {32'd0, sum_words[run * ENTRIES * 4 + i]});
      end
    end
  endtask

  // FFT OUTPUT STREAM
  // Frames 0 to K back to back, then the count runs on through the unused frames until the block is
  // folded, as it does while the FFT clock runs. The count then stands, as with the FFT stopped.
  task stream_block;
    input integer number;
    input integer lead;
    begin
      block_start = 1'b1;
      next_cycle;
      block_start = 1'b0;
      for (n = 0; n < lead; n = n + 1) begin
        next_cycle;
      end
      for (f = 0; f < FRAMES; f = f + 1) begin
        for (n = 0; n < 512; n = n + 1) begin
          fft_count = {f[2:0], n[8:0]};
          fft_re = frame_words[(number * FRAMES + f) * 512 + n][15:0];
          fft_im = frame_words[(number * FRAMES + f) * 512 + n][31:16];
          if (f == FRAMES - 1 && n == 511) begin
            last_spectrum_cycle = cycle;
          end
          next_cycle;
        end
      end
      f = folded;
      while (folded == f) begin
        if (fft_count == 12'hFFF) begin
          $fatal(1, "block %0d not folded before the count wrapped", number);
        end
        fft_count = fft_count + 12'd1;
        fft_re = $random;
        fft_im = $random;
        next_cycle;
      end
      if (fold_cycle - last_spectrum_cycle < latency_min) begin
        latency_min = fold_cycle - last_spectrum_cycle;
      end
      if (fold_cycle - last_spectrum_cycle > latency_max) begin
        latency_max = fold_cycle - last_spectrum_cycle;
      end
    end
  endtask

  task run_blocks;
    input integer count;
    begin
      run_start = 1'b1;
      next_cycle;
      run_start = 1'b0;
      for (b = 0; b < count; b = b + 1) begin
        gap = 3 + ((b * 37) % 11);
        for (n = 0; n < gap; n = n + 1) begin
          next_cycle;
        end
        stream_block(b, b % 2 == 0 ? 20 : 547);
      end
      for (n = 0; n < 30; n = n + 1) begin
        next_cycle;
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    rst = 1'b1;
    block_active = 1'b0;
    gate_enable = 1'b1;
    gate_latch = 1'b1;
    scan_en = 1'b0;
    bin_offset = 9'd0;
    fft_count = 12'hE00;
    fft_re = 16'd0;
    fft_im = 16'd0;
    run_start = 1'b0;
    block_start = 1'b0;
    wt_req = 1'b0;
    wt_write = 1'b0;
    wt_addr = 7'd0;
    wt_wdata = 64'd0;
    sum_req = 1'b0;
    sum_addr = 7'd0;
    cycle = 0;
    folded = 0;
    holds = 0;
    queued = 0;
    passed = 0;
    failed = 0;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    $readmemh({folder, "/config.hex"}, config_words);
    if (config_words[0] !== NUM_BASIS) begin
      $fatal(1, "vectors in %0s are for K = %0d, the bench for K = %0d", folder, config_words[0], NUM_BASIS);
    end
    blocks = config_words[1];
    runs = config_words[2];
    if (blocks < 1 || blocks > 8 || runs < 1 || runs > 512) begin
      $fatal(1, "vectors in %0s give %0d blocks and %0d runs", folder, blocks, runs);
    end
    $readmemh({folder, "/weights.hex"}, weight_words);
    $readmemh({folder, "/runs.hex"}, run_words, 0, 2 * runs - 1);
    $readmemh({folder, "/sums.hex"}, sum_words, 0, runs * ENTRIES * 4 - 1);
    $readmemh({folder, "/frames.hex"}, frame_words, 0, blocks * FRAMES * 512 - 1);
    latency_min = 1000000;
    latency_max = 0;
    runs_folded = 0;

    for (n = 0; n < 20; n = n + 1) begin
      next_cycle;
    end
    rst = 1'b0;
    for (n = 0; n < 5; n = n + 1) begin
      next_cycle;
    end

    // Weights in, and every word read back
    for (i = 0; i < 128; i = i + 1) begin
      weight_access(1'b1, i[6:0], weight_words[i]);
    end
    for (i = 0; i < 128; i = i + 1) begin
      weight_access(1'b0, i[6:0], 64'd0);
      check("weight word", i, wt_rdata, weight_words[i]);
    end

    // Every run starts from cleared sums
    for (r = 0; r < runs; r = r + 1) begin
      bin_offset = run_words[2 * r][8:0];
      run_blocks(run_words[2 * r + 1]);
      check_sums(r);
      runs_folded = runs_folded + run_words[2 * r + 1];
    end
    check("blocks folded", 0, folded, runs_folded);

    $display("K %0d, %0d runs, %0d blocks: fold %0d to %0d cycles after the last spectrum, %0d held writes, %0d queued",
             NUM_BASIS, runs, runs_folded, latency_min, latency_max, holds, queued);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "back end sums differ from the model");
    end
    $finish;
  end

endmodule
