// 512-point radix-2^2 single-delay-feedback FFT with per-stage scaling.
module fft512 (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire [8:0]  shift_sched,
  input  wire [11:0] in_count,      // {frame, position}
  input  wire [15:0] in_re,
  input  wire [15:0] in_im,
  output reg  [11:0] out_count,     // in_count delayed by FFT_LATENCY
  output wire [15:0] out_re,        // bin bitrev9(out_count[8:0]) of frame out_count[11:9]
  output wire [15:0] out_im
);

  // verilator lint_off UNUSEDPARAM
  localparam FFT_LATENCY = 537;
  // verilator lint_on UNUSEDPARAM

  // Every count copy is the one before it plus a constant. The constant is one minus the latency from the
  // upstream stage's input to this stage's input, and one more for a twiddle table, which looks a cycle
  // ahead. The reset values are the copies that an in_count held at zero gives, so out_count leaves reset
  // in frame 6 and reaches frame 0 only with the first real output.
  localparam [11:0] OFFSET_STAGE2  = 12'd3840;   // -256
  localparam [11:0] OFFSET_TW1     = 12'd3969;   // -127
  localparam [11:0] OFFSET_STAGE3  = 12'd4092;   // -4
  localparam [11:0] OFFSET_STAGE4  = 12'd4032;   // -64
  localparam [11:0] OFFSET_TW2     = 12'd4065;   // -31
  localparam [11:0] OFFSET_STAGE5  = 12'd4092;   // -4
  localparam [11:0] OFFSET_STAGE6  = 12'd4080;   // -16
  localparam [11:0] OFFSET_TW3     = 12'd4089;   // -7
  localparam [11:0] OFFSET_STAGE7  = 12'd4092;   // -4
  localparam [11:0] OFFSET_STAGE8  = 12'd4092;   // -4
  localparam [11:0] OFFSET_TW4     = 12'd4095;   // -1
  localparam [11:0] OFFSET_STAGE9  = 12'd4092;   // -4
  localparam [11:0] OFFSET_OUTPUT  = 12'd4095;   // -1

  localparam [11:0] RESET_STAGE1 = 12'd0;
  localparam [11:0] RESET_STAGE2 = RESET_STAGE1 + OFFSET_STAGE2;
  localparam [11:0] RESET_TW1    = RESET_STAGE2 + OFFSET_TW1;
  localparam [11:0] RESET_STAGE3 = RESET_TW1 + OFFSET_STAGE3;
  localparam [11:0] RESET_STAGE4 = RESET_STAGE3 + OFFSET_STAGE4;
  localparam [11:0] RESET_TW2    = RESET_STAGE4 + OFFSET_TW2;
  localparam [11:0] RESET_STAGE5 = RESET_TW2 + OFFSET_STAGE5;
  localparam [11:0] RESET_STAGE6 = RESET_STAGE5 + OFFSET_STAGE6;
  localparam [11:0] RESET_TW3    = RESET_STAGE6 + OFFSET_TW3;
  localparam [11:0] RESET_STAGE7 = RESET_TW3 + OFFSET_STAGE7;
  localparam [11:0] RESET_STAGE8 = RESET_STAGE7 + OFFSET_STAGE8;
  localparam [11:0] RESET_TW4    = RESET_STAGE8 + OFFSET_TW4;
  localparam [11:0] RESET_STAGE9 = RESET_TW4 + OFFSET_STAGE9;
  localparam [11:0] RESET_OUTPUT = RESET_STAGE9 + OFFSET_OUTPUT;

  // INPUT REGISTERS
  // Stage 1 loads its count from in_count in the same edge, so a reload of in_count takes effect at once.
  reg [15:0] input_re;
  reg [15:0] input_im;

  always @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // STAGE 1, 256-SAMPLE DELAY ON A SINGLE-PORT MEMORY
  wire [11:0] count1;
  wire [15:0] re1;
  wire [15:0] im1;
  wire [31:0] feed1;
  wire [31:0] back1;
  wire        dl256_enable;
  wire        dl256_write;
  wire [6:0]  dl256_addr;
  wire [63:0] dl256_wdata;
  wire [63:0] dl256_rdata;

  fft_bf2i #(
    .DELAY_LOG2   (8),
    .COUNT_OFFSET (12'd0),
    .COUNT_RESET  (RESET_STAGE1)
  ) u_stage1 (
    .clk       (clk),
    .rst       (rst),
    .shift_in  (shift_sched[0]),
    .count_in  (in_count),
    .in_re     (input_re),
    .in_im     (input_im),
    .delay_out (back1),
    .delay_in  (feed1),
    .count     (count1),
    .out_re    (re1),
    .out_im    (im1)
  );

  fft_delay_ram #(
    .DELAY_LOG2  (8),
    .SINGLE_PORT (1)
  ) u_delay1 (
    .clk        (clk),
    .rst        (rst),
    .count      (count1[7:0]),
    .din        (feed1),
    .dout       (back1),
    .ram_enable (dl256_enable),
    .ram_write  (dl256_write),
    .ram_addr   (dl256_addr),
    .ram_wdata  (dl256_wdata),
    .ram_rdata  (dl256_rdata)
  );

  ram_sp_128x64 u_dl256 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (dl256_enable),
    .we      (dl256_write),
    .addr    (dl256_addr),
    .wdata   (dl256_wdata),
    .rdata   (dl256_rdata)
  );

  // STAGE 2, 128-SAMPLE DELAY ON A REGISTER FILE
  wire [11:0] count2;
  wire [15:0] re2;
  wire [15:0] im2;
  wire [31:0] feed2;
  wire [31:0] back2;
  wire        dl128_enable;
  wire        dl128_write;
  wire [5:0]  dl128_addr;
  wire [63:0] dl128_wdata;
  wire [63:0] dl128_rdata;

  fft_bf2ii #(
    .DELAY_LOG2   (7),
    .COUNT_OFFSET (OFFSET_STAGE2),
    .COUNT_RESET  (RESET_STAGE2)
  ) u_stage2 (
    .clk       (clk),
    .rst       (rst),
    .shift_in  (shift_sched[1]),
    .count_in  (count1),
    .in_re     (re1),
    .in_im     (im1),
    .delay_out (back2),
    .delay_in  (feed2),
    .count     (count2),
    .out_re    (re2),
    .out_im    (im2)
  );

  fft_delay_ram #(
    .DELAY_LOG2  (7),
    .SINGLE_PORT (0)
  ) u_delay2 (
    .clk        (clk),
    .rst        (rst),
    .count      (count2[6:0]),
    .din        (feed2),
    .dout       (back2),
    .ram_enable (dl128_enable),
    .ram_write  (dl128_write),
    .ram_addr   (dl128_addr),
    .ram_wdata  (dl128_wdata),
    .ram_rdata  (dl128_rdata)
  );

  ram_1r1w_64x64 u_dl128 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (dl128_enable),
    .raddr   (dl128_addr),
    .rdata   (dl128_rdata),
    .wen     (dl128_write),
    .waddr   (dl128_addr),
    .wmask   ({64{1'b1}}),
    .wdata   (dl128_wdata)
  );

  // TWIDDLE 1
  wire [11:0] count_tw1;
  wire [15:0] re_tw1;
  wire [15:0] im_tw1;

  fft_twiddle #(
    .POINTS_LOG2  (9),
    .COUNT_OFFSET (OFFSET_TW1),
    .COUNT_RESET  (RESET_TW1)
  ) u_twiddle1 (
    .clk      (clk),
    .rst      (rst),
    .count_in (count2),
    .in_re    (re2),
    .in_im    (im2),
    .count    (count_tw1),
    .out_re   (re_tw1),
    .out_im   (im_tw1)
  );

  // STAGE 3, 64-SAMPLE DELAY ON A REGISTER FILE
  // Two samples a word fill the lower half of the register file.
  wire [11:0] count3;
  wire [15:0] re3;
  wire [15:0] im3;
  wire [31:0] feed3;
  wire [31:0] back3;
  wire        dl64_enable;
  wire        dl64_write;
  wire [4:0]  dl64_addr;
  wire [63:0] dl64_wdata;
  wire [63:0] dl64_rdata;

  fft_bf2i #(
    .DELAY_LOG2   (6),
    .COUNT_OFFSET (OFFSET_STAGE3),
    .COUNT_RESET  (RESET_STAGE3)
  ) u_stage3 (
    .clk       (clk),
    .rst       (rst),
    .shift_in  (shift_sched[2]),
    .count_in  (count_tw1),
    .in_re     (re_tw1),
    .in_im     (im_tw1),
    .delay_out (back3),
    .delay_in  (feed3),
    .count     (count3),
    .out_re    (re3),
    .out_im    (im3)
  );

  fft_delay_ram #(
    .DELAY_LOG2  (6),
    .SINGLE_PORT (0)
  ) u_delay3 (
    .clk        (clk),
    .rst        (rst),
    .count      (count3[5:0]),
    .din        (feed3),
    .dout       (back3),
    .ram_enable (dl64_enable),
    .ram_write  (dl64_write),
    .ram_addr   (dl64_addr),
    .ram_wdata  (dl64_wdata),
    .ram_rdata  (dl64_rdata)
  );

  ram_1r1w_64x64 u_dl64 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (dl64_enable),
    .raddr   ({1'b0, dl64_addr}),
    .rdata   (dl64_rdata),
    .wen     (dl64_write),
    .waddr   ({1'b0, dl64_addr}),
    .wmask   ({64{1'b1}}),
    .wdata   (dl64_wdata)
  );

  // STAGE 4
  wire [11:0] count4;
  wire [15:0] re4;
  wire [15:0] im4;
  wire [31:0] feed4;
  wire [31:0] back4;

  fft_bf2ii #(
    .DELAY_LOG2   (5),
    .COUNT_OFFSET (OFFSET_STAGE4),
    .COUNT_RESET  (RESET_STAGE4)
  ) u_stage4 (
    .clk       (clk),
    .rst       (rst),
    .shift_in  (shift_sched[3]),
    .count_in  (count3),
    .in_re     (re3),
    .in_im     (im3),
    .delay_out (back4),
    .delay_in  (feed4),
    .count     (count4),
    .out_re    (re4),
    .out_im    (im4)
  );

  fft_delay #(
    .DELAY (32)
  ) u_delay4 (
    .clk  (clk),
    .din  (feed4),
    .dout (back4)
  );

  // TWIDDLE 2
  wire [11:0] count_tw2;
  wire [15:0] re_tw2;
  wire [15:0] im_tw2;

  fft_twiddle #(
    .POINTS_LOG2  (7),
    .COUNT_OFFSET (OFFSET_TW2),
    .COUNT_RESET  (RESET_TW2)
  ) u_twiddle2 (
    .clk      (clk),
    .rst      (rst),
    .count_in (count4),
    .in_re    (re4),
    .in_im    (im4),
    .count    (count_tw2),
    .out_re   (re_tw2),
    .out_im   (im_tw2)
  );

  // STAGE 5
  wire [11:0] count5;
  wire [15:0] re5;
  wire [15:0] im5;
  wire [31:0] feed5;
  wire [31:0] back5;

  fft_bf2i #(
    .DELAY_LOG2   (4),
    .COUNT_OFFSET (OFFSET_STAGE5),
    .COUNT_RESET  (RESET_STAGE5)
  ) u_stage5 (
    .clk       (clk),
    .rst       (rst),
    .shift_in  (shift_sched[4]),
    .count_in  (count_tw2),
    .in_re     (re_tw2),
    .in_im     (im_tw2),
    .delay_out (back5),
    .delay_in  (feed5),
    .count     (count5),
    .out_re    (re5),
    .out_im    (im5)
  );

  fft_delay #(
    .DELAY (16)
  ) u_delay5 (
    .clk  (clk),
    .din  (feed5),
    .dout (back5)
  );

  // STAGE 6
  wire [11:0] count6;
  wire [15:0] re6;
  wire [15:0] im6;
  wire [31:0] feed6;
  wire [31:0] back6;

  fft_bf2ii #(
    .DELAY_LOG2   (3),
    .COUNT_OFFSET (OFFSET_STAGE6),
    .COUNT_RESET  (RESET_STAGE6)
  ) u_stage6 (
    .clk       (clk),
    .rst       (rst),
    .shift_in  (shift_sched[5]),
    .count_in  (count5),
    .in_re     (re5),
    .in_im     (im5),
    .delay_out (back6),
    .delay_in  (feed6),
    .count     (count6),
    .out_re    (re6),
    .out_im    (im6)
  );

  fft_delay #(
    .DELAY (8)
  ) u_delay6 (
    .clk  (clk),
    .din  (feed6),
    .dout (back6)
  );

  // TWIDDLE 3
  wire [11:0] count_tw3;
  wire [15:0] re_tw3;
  wire [15:0] im_tw3;

  fft_twiddle #(
    .POINTS_LOG2  (5),
    .COUNT_OFFSET (OFFSET_TW3),
    .COUNT_RESET  (RESET_TW3)
  ) u_twiddle3 (
    .clk      (clk),
    .rst      (rst),
    .count_in (count6),
    .in_re    (re6),
    .in_im    (im6),
    .count    (count_tw3),
    .out_re   (re_tw3),
    .out_im   (im_tw3)
  );

  // STAGE 7
  wire [11:0] count7;
  wire [15:0] re7;
  wire [15:0] im7;
  wire [31:0] feed7;
  wire [31:0] back7;

  fft_bf2i #(
    .DELAY_LOG2   (2),
    .COUNT_OFFSET (OFFSET_STAGE7),
    .COUNT_RESET  (RESET_STAGE7)
  ) u_stage7 (
    .clk       (clk),
    .rst       (rst),
    .shift_in  (shift_sched[6]),
    .count_in  (count_tw3),
    .in_re     (re_tw3),
    .in_im     (im_tw3),
    .delay_out (back7),
    .delay_in  (feed7),
    .count     (count7),
    .out_re    (re7),
    .out_im    (im7)
  );

  fft_delay #(
    .DELAY (4)
  ) u_delay7 (
    .clk  (clk),
    .din  (feed7),
    .dout (back7)
  );

  // STAGE 8
  wire [11:0] count8;
  wire [15:0] re8;
  wire [15:0] im8;
  wire [31:0] feed8;
  wire [31:0] back8;

  fft_bf2ii #(
    .DELAY_LOG2   (1),
    .COUNT_OFFSET (OFFSET_STAGE8),
    .COUNT_RESET  (RESET_STAGE8)
  ) u_stage8 (
    .clk       (clk),
    .rst       (rst),
    .shift_in  (shift_sched[7]),
    .count_in  (count7),
    .in_re     (re7),
    .in_im     (im7),
    .delay_out (back8),
    .delay_in  (feed8),
    .count     (count8),
    .out_re    (re8),
    .out_im    (im8)
  );

  fft_delay #(
    .DELAY (2)
  ) u_delay8 (
    .clk  (clk),
    .din  (feed8),
    .dout (back8)
  );

  // TWIDDLE 4
  wire [11:0] count_tw4;
  wire [15:0] re_tw4;
  wire [15:0] im_tw4;

  fft_twiddle #(
    .POINTS_LOG2  (3),
    .COUNT_OFFSET (OFFSET_TW4),
    .COUNT_RESET  (RESET_TW4)
  ) u_twiddle4 (
    .clk      (clk),
    .rst      (rst),
    .count_in (count8),
    .in_re    (re8),
    .in_im    (im8),
    .count    (count_tw4),
    .out_re   (re_tw4),
    .out_im   (im_tw4)
  );

  // STAGE 9
  wire [11:0] count9;
  wire [31:0] feed9;
  wire [31:0] back9;

  fft_bf2i #(
    .DELAY_LOG2   (0),
    .COUNT_OFFSET (OFFSET_STAGE9),
    .COUNT_RESET  (RESET_STAGE9)
  ) u_stage9 (
    .clk       (clk),
    .rst       (rst),
    .shift_in  (shift_sched[8]),
    .count_in  (count_tw4),
    .in_re     (re_tw4),
    .in_im     (im_tw4),
    .delay_out (back9),
    .delay_in  (feed9),
    .count     (count9),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  fft_delay #(
    .DELAY (1)
  ) u_delay9 (
    .clk  (clk),
    .din  (feed9),
    .dout (back9)
  );

  // OUTPUT COUNT
  always @(posedge clk) begin
    if (rst) begin
      out_count <= RESET_OUTPUT;
    end else begin
      out_count <= count9 + OFFSET_OUTPUT;
    end
  end

endmodule
