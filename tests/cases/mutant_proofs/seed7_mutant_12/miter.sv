// The sequencer and the entry sums against a copy with the mutated sequencer, on gated clocks, from a start of zeros.
module run_miter (
  input wire        clk_core,
  input wire        rst_core_n,
  input wire        scan_en,
  input wire        start,
  input wire [3:0]  cfg_blocks,
  input wire [8:0]  cfg_bin_offset,
  input wire [8:0]  cfg_shift_sched,
  input wire        core_active,
  input wire [31:0] ref_tdata,
  input wire        ref_tvalid,
  input wire [31:0] fb_tdata,
  input wire        fb_tvalid,
  input wire [2:0]  fft_frame,
  input wire        spectrum_done,
  input wire [41:0] fold_re,
  input wire [41:0] fold_im,
  input wire        sum_req,
  input wire [6:0]  sum_addr
);

  // RESET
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

  core_reset u_reset (
    .clk (clk_core), .rst_core_n (rst_core_n), .rst_stream (rst_stream), .core_in_reset (core_in_reset),
    .rst_capture (rst_capture), .rst_basis (rst_basis), .rst_fft (rst_fft), .rst_store (rst_store),
    .rst_weights (rst_weights), .rst_lane (rst_lane), .rst_sums (rst_sums), .rst_csr (rst_csr),
    .rst_seq (rst_seq), .rst_bridge (rst_bridge)
  );

  // GOLD AND MUTANT
  wire        busy_gold, busy_mutant;
  wire [3:0]  count_gold, count_mutant;
  wire        done_gold, done_mutant;
  wire        error_gold, error_mutant;
  wire        arm_gold, arm_mutant;
  wire [8:0]  sched_gold, sched_mutant;
  wire [8:0]  offset_gold, offset_mutant;
  wire        begin_gold, begin_mutant;
  wire [8:0]  enables_gold, enables_mutant;  // {run, capture, basis, fft, store, weights, lane, sums, csr}
  wire        folded_gold, folded_mutant;
  wire        ack_gold, ack_mutant;
  wire [31:0] rdata_gold, rdata_mutant;
  wire        block_start;
  wire        block_abort;
  wire        fold_valid;
  wire [4:0]  fold_entry;

  run_side #(.MUTANT (0)) gold (
    .clk_core (clk_core), .rst_seq (rst_seq), .rst_sums (rst_sums), .scan_en (scan_en),
    .start (start), .cfg_blocks (cfg_blocks), .cfg_bin_offset (cfg_bin_offset), .cfg_shift_sched (cfg_shift_sched),
    .core_active (core_active), .block_start (block_start), .block_abort (block_abort), .fft_frame (fft_frame),
    .fold_valid (fold_valid), .fold_entry (fold_entry), .fold_re (fold_re), .fold_im (fold_im),
    .sum_req (sum_req), .sum_addr (sum_addr),
    .busy (busy_gold), .block_count (count_gold), .done (done_gold), .stream_error (error_gold),
    .arm (arm_gold), .shift_sched (sched_gold), .bin_offset (offset_gold), .block_begin (begin_gold),
    .enables (enables_gold), .block_folded (folded_gold), .sum_ack (ack_gold), .sum_rdata (rdata_gold)
  );

  run_side #(.MUTANT (1)) mutant (
    .clk_core (clk_core), .rst_seq (rst_seq), .rst_sums (rst_sums), .scan_en (scan_en),
    .start (start), .cfg_blocks (cfg_blocks), .cfg_bin_offset (cfg_bin_offset), .cfg_shift_sched (cfg_shift_sched),
    .core_active (core_active), .block_start (block_start), .block_abort (block_abort), .fft_frame (fft_frame),
    .fold_valid (fold_valid), .fold_entry (fold_entry), .fold_re (fold_re), .fold_im (fold_im),
    .sum_req (sum_req), .sum_addr (sum_addr),
    .busy (busy_mutant), .block_count (count_mutant), .done (done_mutant), .stream_error (error_mutant),
    .arm (arm_mutant), .shift_sched (sched_mutant), .bin_offset (offset_mutant), .block_begin (begin_mutant),
    .enables (enables_mutant), .block_folded (folded_mutant), .sum_ack (ack_mutant), .sum_rdata (rdata_mutant)
  );

  // CAPTURE AND LANE
  // One capture unit and one lane serve both copies, which is sound as long as the sequencer outputs they take
  // are equal. Only their control is used, and the sums take free fold data, so the sample and product paths drop
  // out.
  wire clk_capture;
  wire clk_lane;

  clock_gate u_cg_capture (
    .clk (clk_core), .enable (enables_gold[7] | rst_capture), .test_enable (scan_en), .gated_clk (clk_capture)
  );

  clock_gate u_cg_lane (
    .clk (clk_core), .enable (enables_gold[2] | rst_lane), .test_enable (scan_en), .gated_clk (clk_lane)
  );

  capture #(.NUM_BASIS (5)) u_capture (
    .clk_core (clk_core), .clk (clk_capture), .rst (rst_capture), .rst_stream (rst_stream), .scan_en (scan_en),
    .ref_tdata (ref_tdata), .ref_tvalid (ref_tvalid), .ref_tready (), .fb_tdata (fb_tdata), .fb_tvalid (fb_tvalid),
    .fb_tready (), .arm (arm_gold), .aligned (), .block_start (block_start), .block_abort (block_abort),
    .sample_count (), .sample_re (), .sample_im ()
  );

  gram_lane #(.NUM_BASIS (5)) u_lane (
    .clk (clk_lane), .rst (rst_lane), .block_start (begin_gold), .spectrum_done (spectrum_done),
    .spec_read_enable (), .spec_read_addr (), .spec_data (192'd0), .weight_read (), .weight_addr (),
    .weight_data (48'd0), .fold_valid (fold_valid), .fold_entry (fold_entry), .fold_re (), .fold_im ()
  );

  // OUTPUTS
  always @(*) begin
    assert (busy_gold == busy_mutant);
    assert (count_gold == count_mutant);
    assert (done_gold == done_mutant);
    assert (error_gold == error_mutant);
    assert (arm_gold == arm_mutant);
    assert (sched_gold == sched_mutant);
    assert (offset_gold == offset_mutant);
    assert (begin_gold == begin_mutant);
    assert (enables_gold == enables_mutant);
    assert (folded_gold == folded_mutant);
    assert (ack_gold == ack_mutant);
    assert (rdata_gold == rdata_mutant);
  end

  // INVARIANTS
  // These make the comparison inductive. The two copies hold the same state apart from run_start, and while
  // their run_start differ the gold sums are clear and no fold can reach them.
  wire window = gold.original.u_seq.run_start != mutant.changed.u_seq.run_start;

  always @(*) begin
    assert (rst_seq == rst_sums && rst_seq == rst_lane && rst_seq == rst_capture);
    assert (gold.original.u_seq.start_seen == mutant.changed.u_seq.start_seen);
    assert (gold.original.u_seq.blocks == mutant.changed.u_seq.blocks);
    assert (gold.original.u_seq.waiting == mutant.changed.u_seq.waiting);
    assert (gold.original.u_seq.block_active == mutant.changed.u_seq.block_active);
    assert (gold.original.u_seq.fft_last_seen == mutant.changed.u_seq.fft_last_seen);
    assert (gold.original.u_seq.fft_done == mutant.changed.u_seq.fft_done);
    assert (gold.original.u_seq.flush_count == mutant.changed.u_seq.flush_count);
    assert (gold.u_cg_seq.u_icg.enabled == mutant.u_cg_seq.u_icg.enabled);
    assert (gold.u_cg_sums.u_icg.enabled == mutant.u_cg_sums.u_icg.enabled);
    assert (gold.u_sums.add_valid == mutant.u_sums.add_valid);
    assert (gold.u_sums.store_valid == mutant.u_sums.store_valid);
    assert (gold.u_sums.add_entry == mutant.u_sums.add_entry);
    assert (gold.u_sums.add_old_re == mutant.u_sums.add_old_re);
    assert (gold.u_sums.add_old_im == mutant.u_sums.add_old_im);
    assert (gold.u_sums.add_value_re == mutant.u_sums.add_value_re);
    assert (gold.u_sums.add_value_im == mutant.u_sums.add_value_im);
    assert (gold.u_sums.store_entry == mutant.u_sums.store_entry);
    assert (gold.u_sums.store_re == mutant.u_sums.store_re);
    assert (gold.u_sums.store_im == mutant.u_sums.store_im);
    assert (gold.u_sums.read_pending == mutant.u_sums.read_pending);
    assert (gold.u_sums.read_entry == mutant.u_sums.read_entry);
    assert (gold.u_sums.read_word == mutant.u_sums.read_word);

    if (window) begin
      assert (mutant.changed.u_seq.run_start);
      assert (!gold.u_sums.add_valid && !gold.u_sums.store_valid && !folded_gold);
      assert (!fold_valid && !block_start && !arm_gold && !enables_gold[2]);
      assert (!gold.original.u_seq.block_active);
      assert (!u_capture.armed && !u_capture.capturing);
      assert (!u_cg_lane.u_icg.enabled || gold.u_cg_seq.u_icg.enabled);
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 20; entry = entry + 1) begin : sums
      always @(*) begin
        assert (gold.u_sums.sum_re[entry] == mutant.u_sums.sum_re[entry]);
        assert (gold.u_sums.sum_im[entry] == mutant.u_sums.sum_im[entry]);
        if (window) begin
          assert (gold.u_sums.sum_re[entry] == 48'd0 && gold.u_sums.sum_im[entry] == 48'd0);
        end
      end
    end
  endgenerate

endmodule

// The sequencer and the entry sums on their own clock gates, as rtl/dpd_lse.v joins them.
module run_side #(
  parameter MUTANT = 0
) (
  input  wire        clk_core,
  input  wire        rst_seq,
  input  wire        rst_sums,
  input  wire        scan_en,
  input  wire        start,
  input  wire [3:0]  cfg_blocks,
  input  wire [8:0]  cfg_bin_offset,
  input  wire [8:0]  cfg_shift_sched,
  input  wire        core_active,
  input  wire        block_start,
  input  wire        block_abort,
  input  wire [2:0]  fft_frame,
  input  wire        fold_valid,
  input  wire [4:0]  fold_entry,
  input  wire [41:0] fold_re,
  input  wire [41:0] fold_im,
  input  wire        sum_req,
  input  wire [6:0]  sum_addr,
  output wire        busy,
  output wire [3:0]  block_count,
  output wire        done,
  output wire        stream_error,
  output wire        arm,
  output wire [8:0]  shift_sched,
  output wire [8:0]  bin_offset,
  output wire        block_begin,
  output wire [8:0]  enables,
  output wire        block_folded,
  output wire        sum_ack,
  output wire [31:0] sum_rdata
);

  wire clk_run;
  wire clk_sums;
  wire run_start;

  clock_gate u_cg_seq (
    .clk (clk_core), .enable (enables[8] | rst_seq), .test_enable (scan_en), .gated_clk (clk_run)
  );

  clock_gate u_cg_sums (
    .clk (clk_core), .enable (enables[1] | rst_sums), .test_enable (scan_en), .gated_clk (clk_sums)
  );

  generate
    if (MUTANT) begin : changed
      sequencer_mutant #(.NUM_BASIS (5)) u_seq (
        .clk_core (clk_core), .clk_run (clk_run), .rst (rst_seq),
        .start (start), .cfg_blocks (cfg_blocks), .cfg_bin_offset (cfg_bin_offset), .cfg_shift_sched (cfg_shift_sched),
        .busy (busy), .block_count (block_count), .done (done), .stream_error (stream_error),
        .core_active (core_active), .arm (arm), .block_start (block_start), .block_abort (block_abort),
        .fft_frame (fft_frame), .shift_sched (shift_sched), .bin_offset (bin_offset), .run_start (run_start),
        .block_begin (block_begin), .block_folded (block_folded),
        .en_run (enables[8]), .en_capture (enables[7]), .en_basis (enables[6]), .en_fft (enables[5]),
        .en_store (enables[4]), .en_weights (enables[3]), .en_lane (enables[2]), .en_sums (enables[1]),
        .en_csr (enables[0])
      );
    end else begin : original
      sequencer #(.NUM_BASIS (5)) u_seq (
        .clk_core (clk_core), .clk_run (clk_run), .rst (rst_seq),
        .start (start), .cfg_blocks (cfg_blocks), .cfg_bin_offset (cfg_bin_offset), .cfg_shift_sched (cfg_shift_sched),
        .busy (busy), .block_count (block_count), .done (done), .stream_error (stream_error),
        .core_active (core_active), .arm (arm), .block_start (block_start), .block_abort (block_abort),
        .fft_frame (fft_frame), .shift_sched (shift_sched), .bin_offset (bin_offset), .run_start (run_start),
        .block_begin (block_begin), .block_folded (block_folded),
        .en_run (enables[8]), .en_capture (enables[7]), .en_basis (enables[6]), .en_fft (enables[5]),
        .en_store (enables[4]), .en_weights (enables[3]), .en_lane (enables[2]), .en_sums (enables[1]),
        .en_csr (enables[0])
      );
    end
  endgenerate

  gram_sums #(.NUM_BASIS (5)) u_sums (
    .clk (clk_sums), .rst (rst_sums), .run_start (run_start), .fold_valid (fold_valid), .fold_entry (fold_entry),
    .fold_re (fold_re), .fold_im (fold_im), .block_folded (block_folded), .sum_req (sum_req), .sum_addr (sum_addr),
    .sum_ack (sum_ack), .sum_rdata (sum_rdata)
  );

endmodule
