// Testbench of the basis generator alone, on samples whose m2 sits at or next to a step of rnd(m2, 15).
`timescale 1ns / 1ps

module tb_basis_round;

  parameter NUM_BASIS = 5;

  localparam integer SAMPLES = 512;
  localparam integer FRAMES = NUM_BASIS + 1;
  localparam integer OUTPUTS = FRAMES * SAMPLES;
  localparam [11:0] IDLE_COUNT = 12'hE00;  // frame 7, no data

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  // DESIGN UNDER TEST
  reg         rst = 1'b1;
  reg  [11:0] sample_count = IDLE_COUNT;
  reg  [15:0] sample_re = 16'd0;
  reg  [15:0] sample_im = 16'd0;
  wire [11:0] out_count;
  wire [15:0] out_re;
  wire [15:0] out_im;

  basis_gen #(
    .NUM_BASIS (NUM_BASIS)
  ) u_basis (
    .clk          (clk),
    .rst          (rst),
    .sample_count (sample_count),
    .sample_re    (sample_re),
    .sample_im    (sample_im),
    .out_count    (out_count),
    .out_re       (out_re),
    .out_im       (out_im)
  );

  // VECTORS
  reg [31:0] samples [0:SAMPLES-1];
  reg [31:0] expected [0:OUTPUTS-1];
  bit        seen [0:OUTPUTS-1];
  integer    errors = 0;
  integer    checked = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  // OUTPUT CHECK
  // Every count of frames 0 to K must come out once, with the word of its sample and frame.
  always @(posedge clk) begin
    automatic int frame = out_count[11:9];
    automatic int position = out_count[8:0];
    automatic int index = frame * SAMPLES + position;
    automatic reg [31:0] word = {out_im, out_re};
    automatic reg [31:0] sample;
    if (!rst && out_count[11:9] <= NUM_BASIS) begin
      sample = samples[position];
      if (seen[index]) begin
        fail($sformatf("frame %0d position %0d came out twice", frame, position));
      end else if (word !== expected[index]) begin
        fail($sformatf("frame %0d position %0d: x = (%0d, %0d), m2 %% 2^16 = %04x: out (%0d, %0d), expected (%0d, %0d)",
                       frame, position, $signed(sample[15:0]), $signed(sample[31:16]),
                       16'($signed(sample[15:0]) * $signed(sample[15:0]) + $signed(sample[31:16]) * $signed(sample[31:16])),
                       $signed(word[15:0]), $signed(word[31:16]),
                       $signed(expected[index][15:0]), $signed(expected[index][31:16])));
      end
      seen[index] = 1'b1;
      checked = checked + 1;
    end
  end

  // STIMULUS
  // Frames 0 to K back to back, each with every sample, then counts on into frame 6 as the
  // capture drives them until the FFT stops.
  initial begin
    $readmemh("samples.hex", samples);
    $readmemh("expected.hex", expected);
    if ($isunknown(samples[SAMPLES - 1]) || $isunknown(expected[OUTPUTS - 1])) begin
      fail("vectors missing or short");
    end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    for (int count = 0; count < OUTPUTS + 16; count++) begin
      sample_count <= count[11:0];
      {sample_im, sample_re} <= samples[count % SAMPLES];
      @(posedge clk);
    end
    sample_count <= IDLE_COUNT;
    repeat (16) @(posedge clk);

    if (checked != OUTPUTS) begin
      fail($sformatf("%0d outputs checked, expected %0d", checked, OUTPUTS));
    end
    if (errors == 0) begin
      $display("BASIS-ROUND PASS: %0d outputs, frames 0 to %0d of %0d samples", checked, NUM_BASIS, SAMPLES);
    end else begin
      $display("BASIS-ROUND FAIL: %0d errors in %0d outputs", errors, checked);
    end
    $finish;
  end

endmodule
