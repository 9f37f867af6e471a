// Latency probe bound into dpd_lse: capture-buffer read of sample n of frame k to the spectra write of its bin.
`timescale 1ns / 1ps

module latency_probe #(
  parameter NUM_BASIS = 4
) (
  input wire         clk_core,
  input wire         clk_capture,
  input wire         clk_fft,
  input wire         clk_store,
  input wire         buf_ce,
  input wire         buf_we,
  input wire [7:0]   buf_addr,
  input wire [11:0]  fft_in_count,
  input wire [2:0]   spec_wen,
  input wire [20:0]  spec_waddr,
  input wire [2:0]   spec_upper,
  input wire [8:0]   bin_offset,
  input wire         block_start,
  input wire         arm,
  input wire         block_folded,
  input wire         done
);

  longint edge_count = 0;
  always @(posedge clk_core) edge_count <= edge_count + 1;

  function automatic int bitrev9(input int value);
    int result = 0;
    for (int i = 0; i < 9; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  // READS
  // Word j serves sample 2j at its own read and sample 2j + 1 one cycle later, so the read count steps
  // by one every cycle.
  longint read_edge [int];             // key 512 k + n
  longint fft_edge [int];
  int     reads_in_block = 0;

  always @(posedge clk_capture) begin
    if (buf_ce && buf_we) begin
      reads_in_block = 0;
    end else if (buf_ce) begin
      automatic int frame = 1 + reads_in_block / 256;
      automatic int key = 512 * frame + 2 * buf_addr;
      if (reads_in_block % 256 != buf_addr) begin
        $error("latency_probe: read of word %0d out of order", buf_addr);
      end
      read_edge[key] = edge_count;
      read_edge[key + 1] = edge_count + 1;
      reads_in_block = reads_in_block + 1;
    end
  end

  always @(posedge clk_fft) begin
    if (fft_in_count[11:9] <= NUM_BASIS) begin
      fft_edge[fft_in_count] = edge_count;
    end
  end

  // WRITES
  int     writes = 0;
  int     held = 0;
  int     latency_min = 1 << 30;
  int     latency_max = -1;
  int     fft_to_write_min = 1 << 30;
  int     fft_to_write_max = -1;
  int     frame0_min = 1 << 30;
  int     frame0_max = -1;

  always @(posedge clk_store) begin
    for (int m = 0; m < 3; m++) begin
      if (spec_wen[m]) begin
        automatic int slot = 2 * m + (spec_upper[m] ? 1 : 0);
        automatic int address = spec_waddr[7 * m +: 7];
        automatic int position = bitrev9((address + bin_offset) % 512);
        automatic int key = 512 * slot + position;
        if (fft_edge.exists(key)) begin
          automatic int through = int'(edge_count - fft_edge[key]);
          if (through < fft_to_write_min) fft_to_write_min = through;
          if (through > fft_to_write_max) fft_to_write_max = through;
          if (slot == 0) begin
            if (through < frame0_min) frame0_min = through;
            if (through > frame0_max) frame0_max = through;
          end
        end
        if (slot > 0 && read_edge.exists(key)) begin
          automatic int latency = int'(edge_count - read_edge[key]);
          writes = writes + 1;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
      end
    end
  end

  // BLOCK TIMELINE
  longint pair0_edge = -1;

  always @(posedge clk_core) begin
    if (block_start) begin
      pair0_edge = edge_count - 1;
      $display("latency_probe: pair 0 at edge %0d", pair0_edge);
    end
    if (block_folded && pair0_edge >= 0) begin
      $display("latency_probe: block_folded at pair 0 + %0d", edge_count - 1 - pair0_edge);
    end
    if (arm && pair0_edge >= 0) begin
      $display("latency_probe: arm at pair 0 + %0d", edge_count - 1 - pair0_edge);
    end
    if (done && pair0_edge >= 0) begin
      $display("latency_probe: done at pair 0 + %0d", edge_count - 1 - pair0_edge);
    end
  end

  final begin
    if (writes == 0) begin
      $display("latency_probe: FAIL, no read matched to a spectra write");
    end else begin
      $display("latency_probe: %0d basis bins, L from %0d to %0d cycles", writes, latency_min, latency_max);
      $display("latency_probe: FFT input to spectra write from %0d to %0d cycles, frame 0 from %0d to %0d",
               fft_to_write_min, fft_to_write_max, frame0_min, frame0_max);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  end

endmodule

bind dpd_lse latency_probe #(
  .NUM_BASIS (NUM_BASIS)
) u_latency_probe (
  .clk_core     (clk_core),
  .clk_capture  (clk_capture),
  .clk_fft      (clk_fft),
  .clk_store    (clk_store),
  .buf_ce       (u_capture.buf_ce),
  .buf_we       (u_capture.buf_we),
  .buf_addr     (u_capture.buf_addr),
  .fft_in_count (fft_in_count),
  .spec_wen     (u_store.macro_wen),
  .spec_waddr   (u_store.macro_waddr),
  .spec_upper   (u_store.macro_upper),
  .bin_offset   (bin_offset),
  .block_start  (block_start),
  .arm          (arm),
  .block_folded (block_folded),
  .done         (done)
);
