// Stream pairing, capture buffer and the sample feed of the basis generator.
module capture #(
  parameter NUM_BASIS = 4
) (
  input  wire        clk_core,         // never gated, for the pairing
  input  wire        clk,              // unit gate
  input  wire        rst,
  input  wire        rst_stream,
  input  wire        scan_en,

  // streams
  input  wire [31:0] ref_tdata,
  input  wire        ref_tvalid,
  output reg         ref_tready,
  input  wire [31:0] fb_tdata,
  input  wire        fb_tvalid,
  output reg         fb_tready,

  // sequencer
  input  wire        arm,
  output reg         aligned,
  output reg         block_start,
  output reg         block_abort,

  // basis generator
  output reg  [11:0] sample_count,     // {frame, position}
  output reg  [15:0] sample_re,
  output reg  [15:0] sample_im
);

  // The head count rests here, one before frame 0 position 0, so the copies derived from it read as no data.
  localparam [11:0] PARKED = 12'hFFF;
  localparam [2:0]  LAST_FRAME = NUM_BASIS[2:0];

  wire ref_take = ref_tvalid && ref_tready;
  wire fb_take = fb_tvalid && fb_tready;

  // PAIRING
  // pair_level is D + 1. Until the first pair, beats taken alone leave it at D = 0. The next state is formed
  // for all four tvalid combinations from registers alone, so the tvalid inputs only select among them.
  reg  [2:0] pair_level;

  // {aligned, pair_level, ref_tready, fb_tready} after an edge with the given transfers
  function [5:0] pairing;
    input       ref_taken;
    input       fb_taken;
    input       was_aligned;
    input [2:0] level;
    reg         now_aligned;
    reg   [2:0] next_level;
    begin
      now_aligned = was_aligned || (ref_taken && fb_taken);
      next_level = level;
      if (now_aligned) begin
        next_level = level + (fb_taken ? 3'd4 : 3'd0) - (ref_taken ? 3'd1 : 3'd0);
      end
      pairing = {now_aligned, next_level, next_level != 3'd0, next_level <= 3'd1};
    end
  endfunction

  wire [5:0] after_none = pairing(1'b0, 1'b0, aligned, pair_level);
  wire [5:0] after_ref = pairing(ref_tready, 1'b0, aligned, pair_level);
  wire [5:0] after_fb = pairing(1'b0, fb_tready, aligned, pair_level);
  wire [5:0] after_both = pairing(ref_tready, fb_tready, aligned, pair_level);
  wire [5:0] after_edge = ref_tvalid ? (fb_tvalid ? after_both : after_ref) : (fb_tvalid ? after_fb : after_none);

  always @(posedge clk_core) begin
    if (rst) begin
      pair_level <= 3'd1;
      aligned <= 1'b0;
    end else begin
      pair_level <= after_edge[4:2];
      aligned <= after_edge[5];
    end
  end

  always @(posedge clk_core) begin
    if (rst_stream || rst) begin
      ref_tready <= 1'b0;
      fb_tready <= 1'b0;
    end else begin
      ref_tready <= after_edge[1];
      fb_tready <= after_edge[0];
    end
  end

  // BLOCK CONTROL
  // pair_start needs no test of D, because both treadys are high only at D = 0.
  reg         armed;
  reg         capturing;
  reg  [11:0] head_count;              // {frame, position} of the sample at the port a cycle earlier

  wire pair_start = armed && ref_take && fb_take;
  wire missing = capturing && ((ref_tready && !ref_tvalid) || (fb_tready && !fb_tvalid));
  wire capture_last = head_count == 12'd509;

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      block_start <= 1'b0;
      block_abort <= 1'b0;
    end else begin
      block_start <= pair_start;
      block_abort <= missing;
      if (pair_start) begin
        armed <= 1'b0;
      end else if (arm || missing) begin
        armed <= 1'b1;
      end
      if (pair_start) begin
        capturing <= 1'b1;
      end else if (missing || capture_last) begin
        capturing <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (rst || arm || block_abort) begin
      head_count <= PARKED;
    end else if (block_start) begin
      head_count <= 12'd0;
    end else if (head_count != PARKED) begin
      head_count <= head_count + 12'd1;
    end
  end

  // PORT REGISTERS
  reg  [31:0] ref_data;
  reg  [31:0] fb_data;
  reg         fb_taken;
  reg  [31:0] fb_hold;

  always @(posedge clk) begin
    ref_data <= ref_tdata;
    fb_data <= fb_tdata;
  end

  always @(posedge clk) begin
    if (rst) begin
      fb_taken <= 1'b0;
    end else begin
      fb_taken <= fb_take;
    end
  end

  // Holds feedback beat m for the four cycles up to its use at position 4m.
  always @(posedge clk) begin
    if (fb_taken) begin
      fb_hold <= fb_data;
    end
  end

  // CAPTURE BUFFER
  // Frame 0 writes a word at every odd position, frames 1 to K read one at every even position, so the
  // single port never sees a read and a write together.
  wire [2:0] head_frame = head_count[11:9];
  wire       head_writes = head_frame == 3'd0;
  wire       head_accesses = head_frame <= LAST_FRAME;

  reg  [31:0] hold_low;
  reg         buf_ce;
  reg         buf_we;
  reg  [7:0]  buf_addr;
  reg  [63:0] buf_wdata;
  wire [63:0] buf_rdata;
  reg         read_pending;
  reg  [63:0] read_data;

  always @(posedge clk) begin
    if (block_start || (head_writes && head_count[0])) begin
      hold_low <= ref_data;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      buf_ce <= 1'b0;
      buf_we <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      buf_ce <= head_accesses && !head_count[0];
      buf_we <= head_writes && !head_count[0];
      read_pending <= buf_ce && !buf_we;
    end
  end

  always @(posedge clk) begin
    buf_addr <= head_count[8:1];
    if (head_writes && !head_count[0]) begin
      buf_wdata <= {ref_data, hold_low};
    end
  end

  ram_sp_256x64 u_buf (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buf_ce),
    .we      (buf_we),
    .addr    (buf_addr),
    .wdata   (buf_wdata),
    .rdata   (buf_rdata)
  );

  always @(posedge clk) begin
    if (read_pending) begin
      read_data <= buf_rdata;
    end
  end

  // SAMPLE SELECT
  // select_count is the head count three cycles back, the sample that enters sample_re and sample_im next.
  reg  [11:0] select_count;
  reg  [31:0] previous_high;           // x(2j-1), for the delayed frames
  reg  [31:0] sample_next;

  wire [2:0] select_frame = select_count[11:9];
  wire [8:0] select_position = select_count[8:0];

  always @(posedge clk) begin
    if (rst) begin
      select_count <= PARKED - 12'd2;
    end else begin
      select_count <= head_count - 12'd2;
    end
  end

  always @(posedge clk) begin
    if (select_position[0]) begin
      previous_high <= read_data[63:32];
    end
  end

  always @(*) begin
    sample_next = 32'd0;
    if (select_frame == 3'd0) begin
      if (select_position[1:0] == 2'd0) begin
        sample_next = fb_hold;
      end
    end else if (select_frame <= LAST_FRAME) begin
      if (select_frame == 3'd3 || select_frame == 3'd4) begin
        if (select_position == 9'd0) begin
          sample_next = 32'd0;
        end else if (select_position[0]) begin
          sample_next = read_data[31:0];
        end else begin
          sample_next = previous_high;
        end
      end else if (select_position[0]) begin
        sample_next = read_data[63:32];
      end else begin
        sample_next = read_data[31:0];
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      sample_count <= PARKED - 12'd3;
    end else begin
      sample_count <= select_count;
    end
  end

  always @(posedge clk) begin
    sample_re <= sample_next[15:0];
    sample_im <= sample_next[31:16];
  end

endmodule
