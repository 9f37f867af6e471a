// Testbench of fft512 against vectors written from the reference model.
`timescale 1ns / 1ps

module tb_fft512;

  reg         clk;
  reg         rst;
  reg         scan_en;
  reg  [8:0]  shift_sched;
  reg  [11:0] in_count;
  reg  [15:0] in_re;
  reg  [15:0] in_im;
  wire [11:0] out_count;
  wire [15:0] out_re;
  wire [15:0] out_im;

  fft512 dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift_sched (shift_sched),
    .in_count    (in_count),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_count   (out_count),
    .out_re      (out_re),
    .out_im      (out_im)
  );

  integer latency;

  // COUNT HISTORY
  // The count sampled at every clock edge, to check out_count against the count FFT_LATENCY edges earlier.
  reg [11:0] history [0:1023];

  reg [1023:0] folder;
  integer stimulus;
  integer expected;
  integer code;
  integer edges;
  integer passed;
  integer failed;
  integer gate;
  integer reset;
  integer sched;
  integer count;
  integer re;
  integer im;
  integer expected_count;
  integer expected_re;
  integer expected_im;
  integer leftover;

  task check_output;
    begin
      if (out_count[11:9] < 3'd6) begin
        code = $fscanf(expected, "%h %h %h\n", expected_count, expected_re, expected_im);
        if (code != 3) begin
          $display("FAIL edge %0d: output count %03x beyond the expected outputs", edges, out_count);
          failed = failed + 1;
        end else if (out_count !== expected_count[11:0] || out_re !== expected_re[15:0] || out_im !== expected_im[15:0]
                     || edges + 1 < latency || out_count !== history[(edges + 1 - latency) % 1024]) begin
          if (failed < 20) begin
            $display("FAIL edge %0d: count %03x data %04x %04x, expected count %03x data %04x %04x", edges,
                     out_count, out_re, out_im, expected_count[11:0], expected_re[15:0], expected_im[15:0]);
          end
          failed = failed + 1;
        end else begin
          passed = passed + 1;
        end
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    rst = 1'b1;
    scan_en = 1'b0;
    shift_sched = 9'd0;
    in_count = 12'd0;
    in_re = 16'd0;
    in_im = 16'd0;
    edges = 0;
    // A netlist has no parameters, so its bench gets the latency as a define.
`ifdef FFT_LATENCY
    latency = `FFT_LATENCY;
`else
    latency = dut.FFT_LATENCY;
`endif
    passed = 0;
    failed = 0;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER given");
    end
    stimulus = $fopen({folder, "/stimulus.txt"}, "r");
    expected = $fopen({folder, "/expected.txt"}, "r");
    if (stimulus == 0 || expected == 0) begin
      $fatal(1, "vector files missing in %0s", folder);
    end

    // STIMULUS
    code = $fscanf(stimulus, "%h %h %h %h %h %h\n", gate, reset, sched, count, re, im);
    while (code == 6) begin
      rst = reset[0];
      shift_sched = sched[8:0];
      in_count = count[11:0];
      in_re = re[15:0];
      in_im = im[15:0];
      #5;
      if (gate != 0) begin
        clk = 1'b1;
        history[edges % 1024] = in_count;
        #1;
        if (!rst) begin
          check_output;
        end
        edges = edges + 1;
        #4;
        clk = 1'b0;
      end else begin
        #5;
      end
      code = $fscanf(stimulus, "%h %h %h %h %h %h\n", gate, reset, sched, count, re, im);
    end

    // END
    leftover = 0;
    code = $fscanf(expected, "%h %h %h\n", expected_count, expected_re, expected_im);
    while (code == 3) begin
      leftover = leftover + 1;
      code = $fscanf(expected, "%h %h %h\n", expected_count, expected_re, expected_im);
    end
    if (leftover != 0) begin
      $display("FAIL %0d expected outputs never appeared", leftover);
      failed = failed + leftover;
    end
    if (passed == 0) begin
      $display("FAIL no output was checked");
      failed = failed + 1;
    end
    $display("fft512: latency %0d, %0d edges", latency, edges);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fft512 outputs differ from the model");
    end
    $finish;
  end

endmodule
