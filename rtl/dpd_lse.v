// Sub-band least-squares estimator of the transmit predistorter.
module dpd_lse #(
  parameter NUM_BASIS = 5
) (
  input  wire        clk_core,
  input  wire        clk_fab,
  input  wire        rst_core_n,
  input  wire        rst_fab_n,

  // capture streams
  input  wire [31:0] ref_tdata,
  input  wire        ref_tvalid,
  output wire        ref_tready,
  input  wire [31:0] fb_tdata,
  input  wire        fb_tvalid,
  output wire        fb_tready,

  // AHB-Lite
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]  hburst,           // every beat is decoded alone
  input  wire [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,
  output wire        irq,

  // scan
  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,          // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out
);

  assign scan_out = 8'd0;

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
    .clk           (clk_core),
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

  // CLOCK GATES
  // Each enable is forced on by its unit's reset copy, so the synchronous resets reach every gated register.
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
  wire clk_store;
  wire clk_weights;
  wire clk_lane;
  wire clk_sums;
  wire clk_csr;

  clock_gate u_cg_seq (
    .clk         (clk_core),
    .enable      (en_run | rst_seq),
    .test_enable (scan_en),
    .gated_clk   (clk_run)
  );

  clock_gate u_cg_capture (
    .clk         (clk_core),
    .enable      (en_capture | rst_capture),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  clock_gate u_cg_basis (
    .clk         (clk_core),
    .enable      (en_basis | rst_basis),
    .test_enable (scan_en),
    .gated_clk   (clk_basis)
  );

  clock_gate u_cg_fft (
    .clk         (clk_core),
    .enable      (en_fft | rst_fft),
    .test_enable (scan_en),
    .gated_clk   (clk_fft)
  );

  clock_gate u_cg_store (
    .clk         (clk_core),
    .enable      (en_store | rst_store),
    .test_enable (scan_en),
    .gated_clk   (clk_store)
  );

  clock_gate u_cg_weights (
    .clk         (clk_core),
    .enable      (en_weights | rst_weights),
    .test_enable (scan_en),
    .gated_clk   (clk_weights)
  );

  clock_gate u_cg_lane (
    .clk         (clk_core),
    .enable      (en_lane | rst_lane),
    .test_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  clock_gate u_cg_sums (
    .clk         (clk_core),
    .enable      (en_sums | rst_sums),
    .test_enable (scan_en),
    .gated_clk   (clk_sums)
  );

  clock_gate u_cg_csr (
    .clk         (clk_core),
    .enable      (en_csr | rst_csr),
    .test_enable (scan_en),
    .gated_clk   (clk_csr)
  );

  // SEQUENCER
  wire        start;
  wire [3:0]  cfg_blocks;
  wire [8:0]  cfg_bin_offset;
  wire [8:0]  cfg_shift_sched;
  wire        busy;
  wire [3:0]  block_count;
  wire        done;
  wire        stream_error;
  wire        core_active;
  wire        arm;
  wire        block_start;
  wire        block_abort;
  wire [11:0] fft_count;
  wire [8:0]  shift_sched;
  wire [8:0]  bin_offset;
  wire        run_start;
  wire        block_begin;
  wire        block_folded;

  sequencer #(
    .NUM_BASIS (NUM_BASIS)
  ) u_seq (
    .clk_core        (clk_core),
    .clk_run         (clk_run),
    .rst             (rst_seq),
    .start           (start),
    .cfg_blocks      (cfg_blocks),
    .cfg_bin_offset  (cfg_bin_offset),
    .cfg_shift_sched (cfg_shift_sched),
    .busy            (busy),
    .block_count     (block_count),
    .done            (done),
    .stream_error    (stream_error),
    .core_active     (core_active),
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

  // FRONT END
  wire        aligned;
  wire [11:0] sample_count;
  wire [15:0] sample_re;
  wire [15:0] sample_im;
  wire [11:0] fft_in_count;
  wire [15:0] fft_in_re;
  wire [15:0] fft_in_im;

  capture #(
    .NUM_BASIS (NUM_BASIS)
  ) u_capture (
    .clk_core     (clk_core),
    .clk          (clk_capture),
    .rst          (rst_capture),
    .rst_stream   (rst_stream),
    .scan_en      (scan_en),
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

  // FFT
  wire [15:0] fft_re;
  wire [15:0] fft_im;

  fft512 u_fft (
    .clk         (clk_fft),
    .rst         (rst_fft),
    .scan_en     (scan_en),
    .shift_sched (shift_sched),
    .in_count    (fft_in_count),
    .in_re       (fft_in_re),
    .in_im       (fft_in_im),
    .out_count   (fft_count),
    .out_re      (fft_re),
    .out_im      (fft_im)
  );

  // BACK END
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

  wire         wt_req;
  wire         wt_write;
  wire [6:0]   wt_addr;
  wire [63:0]  wt_wdata;
  wire         wt_ack;
  wire [63:0]  wt_rdata;
  wire         sum_req;
  wire [6:0]   sum_addr;
  wire         sum_ack;
  wire [31:0]  sum_rdata;

  bin_select #(
    .NUM_BASIS (NUM_BASIS)
  ) u_binsel (
    .clk         (clk_store),
    .rst         (rst_store),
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
    .clk           (clk_store),
    .rst           (rst_store),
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
    .clk       (clk_weights),
    .rst       (rst_weights),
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

  gram_lane #(
    .NUM_BASIS (NUM_BASIS)
  ) u_lane (
    .clk              (clk_lane),
    .rst              (rst_lane),
    .block_start      (block_begin),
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

  gram_sums #(
    .NUM_BASIS (NUM_BASIS)
  ) u_sums (
    .clk          (clk_sums),
    .rst          (rst_sums),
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

  // REGISTERS
  wire        core_req;
  wire        core_write;
  wire [11:0] core_addr;
  wire [31:0] core_wdata;
  wire        core_done;
  wire [31:0] core_rdata;
  wire        core_error;
  wire        irq_core;

  csr #(
    .NUM_BASIS (NUM_BASIS)
  ) u_csr (
    .clk             (clk_csr),
    .rst             (rst_csr),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_done       (core_done),
    .core_rdata      (core_rdata),
    .core_error      (core_error),
    .busy            (busy),
    .aligned         (aligned),
    .block_count     (block_count),
    .done            (done),
    .stream_error    (stream_error),
    .start           (start),
    .cfg_blocks      (cfg_blocks),
    .cfg_bin_offset  (cfg_bin_offset),
    .cfg_shift_sched (cfg_shift_sched),
    .irq_core        (irq_core),
    .wt_req          (wt_req),
    .wt_write        (wt_write),
    .wt_addr         (wt_addr),
    .wt_wdata        (wt_wdata),
    .wt_ack          (wt_ack),
    .wt_rdata        (wt_rdata),
    .sum_req         (sum_req),
    .sum_addr        (sum_addr),
    .sum_ack         (sum_ack),
    .sum_rdata       (sum_rdata)
  );

  // REGISTER BRIDGE AND AHB-LITE
  wire        bridge_request;
  wire        bridge_write;
  wire [11:2] bridge_addr;
  wire        bridge_done;
  wire        bridge_error;
  wire [31:0] bridge_rdata;
  wire        fab_core_in_reset;
  wire        fab_irq_core;

  reg_bridge u_bridge (
    .clk_fab           (clk_fab),
    .rst_fab_n         (rst_fab_n),
    .fab_request       (bridge_request),
    .fab_write         (bridge_write),
    .fab_addr          (bridge_addr),
    .fab_wdata         (hwdata),
    .fab_done          (bridge_done),
    .fab_error         (bridge_error),
    .fab_rdata         (bridge_rdata),
    .fab_core_in_reset (fab_core_in_reset),
    .fab_irq_core      (fab_irq_core),
    .clk_core          (clk_core),
    .rst               (rst_bridge),
    .core_in_reset     (core_in_reset),
    .irq_core          (irq_core),
    .core_active       (core_active),
    .core_req          (core_req),
    .core_write        (core_write),
    .core_addr         (core_addr),
    .core_wdata        (core_wdata),
    .core_done         (core_done),
    .core_rdata        (core_rdata),
    .core_error        (core_error)
  );

  ahb_slave u_ahb (
    .clk            (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .bridge_request (bridge_request),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_done    (bridge_done),
    .bridge_error   (bridge_error),
    .bridge_rdata   (bridge_rdata),
    .core_in_reset  (fab_core_in_reset),
    .irq_core       (fab_irq_core)
  );

endmodule
