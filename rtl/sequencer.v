// Run and block control, and the enables of the unit clock gates.
module sequencer #(
  parameter NUM_BASIS = 4
) (
  input  wire        clk_core,         // never gated, for busy and the gate enables
  input  wire        clk_run,          // run gate
  input  wire        rst,

  // csr
  input  wire        start,
  input  wire [3:0]  cfg_blocks,
  input  wire [8:0]  cfg_bin_offset,
  input  wire [8:0]  cfg_shift_sched,
  output reg         busy,
  output reg  [3:0]  block_count,
  output reg         done,
  output reg         stream_error,

  // register bridge
  input  wire        core_active,

  // capture
  output reg         arm,
  input  wire        block_start,
  input  wire        block_abort,

  // FFT and back end
  input  wire [2:0]  fft_frame,        // frame of the FFT output count
  output reg  [8:0]  shift_sched,
  output reg  [8:0]  bin_offset,
  output reg         run_start,
  output reg         block_begin,
  input  wire        block_folded,

  // clock gate enables, one cycle ahead of the edges they pass
  output reg         en_run,
  output reg         en_capture,
  output reg         en_basis,
  output reg         en_fft,
  output reg         en_store,
  output reg         en_weights,
  output reg         en_lane,
  output reg         en_sums,
  output reg         en_csr
);

  localparam [2:0] LAST_FRAME = NUM_BASIS[2:0];
  localparam [2:0] AFTER_LAST_FRAME = LAST_FRAME + 3'd1;

  reg        start_seen;
  reg [3:0]  blocks;
  reg        waiting;                  // capture armed
  reg        block_active;
  reg        fft_last_seen;            // the FFT output has reached frame K
  reg        fft_done;
  reg  [3:0] flush_count;              // cycles left to clear an aborted block out of the FFT input

  wire       last_block = block_count + 4'd1 == blocks;
  wire       fold_rearm = block_folded && !last_block;
  wire       run_done = block_folded && last_block;

  // NEXT STATE
  // The run registers take these values at the next edge; the gate enables are registered from them, so each
  // gate is open in the cycle before the edge at which its unit must act.
  wire waiting_next = (waiting || start_seen || fold_rearm || block_abort) && !block_start;
  wire block_active_next = (block_active || block_start) && !block_abort && !block_folded;
  wire fft_last_seen_next = (fft_last_seen || (block_active && fft_frame == LAST_FRAME)) && !block_start;
  wire fft_done_next = (fft_done || (fft_last_seen && fft_frame == AFTER_LAST_FRAME)) && !block_start;

  // After an abort the basis and FFT clocks run on until the parked count has reached the FFT input, so that no
  // count of the aborted frame 0 is left waiting there.
  wire [3:0] flush_next = block_start ? 4'd0 : block_abort ? 4'd15 : flush_count - {3'd0, flush_count != 4'd0};
  wire streaming_next = (block_active_next && !fft_done_next) || flush_next != 4'd0;

  wire busy_next = start_seen || (busy && !done);

  // ALWAYS-ON REGISTERS
  always @(posedge clk_core) begin
    if (rst) begin
      start_seen <= 1'b0;
      busy <= 1'b0;
    end else begin
      start_seen <= start && !busy;
      busy <= busy_next;
    end
  end

  always @(posedge clk_core) begin
    if (rst) begin
      en_run <= 1'b0;
      en_capture <= 1'b0;
      en_basis <= 1'b0;
      en_fft <= 1'b0;
      en_store <= 1'b0;
      en_weights <= 1'b0;
      en_lane <= 1'b0;
      en_sums <= 1'b0;
      en_csr <= 1'b0;
    end else begin
      en_run <= start || busy_next;
      en_capture <= waiting_next || streaming_next;
      en_basis <= streaming_next;
      en_fft <= streaming_next;
      en_store <= block_active_next;
      en_weights <= block_active_next || core_active;
      en_lane <= block_active_next;
      en_sums <= block_active_next || core_active || start_seen;
      en_csr <= core_active || run_done || block_abort;
    end
  end

  // RUN REGISTERS
  always @(posedge clk_run) begin
    if (rst) begin
      blocks <= 4'd1;
      shift_sched <= 9'h1FF;
      bin_offset <= 9'd0;
      block_count <= 4'd0;
      waiting <= 1'b0;
      block_active <= 1'b0;
      fft_last_seen <= 1'b0;
      fft_done <= 1'b0;
      flush_count <= 4'd0;
      arm <= 1'b0;
      run_start <= 1'b0;
      block_begin <= 1'b0;
      done <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      if (start_seen) begin
        blocks <= cfg_blocks;
        shift_sched <= cfg_shift_sched;
        bin_offset <= cfg_bin_offset;
        block_count <= 4'd0;
      end else if (block_folded) begin
        block_count <= block_count + 4'd1;
      end
      waiting <= waiting_next;
      block_active <= block_active_next;
      fft_last_seen <= fft_last_seen_next;
      fft_done <= fft_done_next;
      flush_count <= flush_next;
      arm <= start_seen || fold_rearm;
      run_start <= start_seen;
      block_begin <= block_start;
      done <= run_done;
      stream_error <= block_abort;
    end
  end

endmodule
