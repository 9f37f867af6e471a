// Spectra store: six spectrum slots in three register-file macros, with the write hold against lane reads.
module spectra_store (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         write_valid,
  input  wire [2:0]   write_slot,
  input  wire [6:0]   write_addr,
  input  wire [31:0]  write_data,
  input  wire         frame_end,
  input  wire [2:0]   read_enable,   // one bit a macro
  input  wire [6:0]   read_addr,
  output reg  [191:0] read_data,     // slot s in bits 32s+31:32s
  output reg          spectrum_done
);

  // WRITE HOLD
  // A write that meets a lane read of the same word is held for one cycle. The lane reads consecutive
  // addresses, so the held write never meets the next read. In-band writes come at most two in a row,
  // 3*2^m addresses apart inside a frame or +1 across a frame boundary, so a write that queues behind
  // a held one never meets the read of its own cycle either, and one hold register is enough.
  reg        hold_valid;
  reg [2:0]  hold_slot;
  reg [6:0]  hold_addr;
  reg [31:0] hold_data;

  wire        candidate_valid = hold_valid || write_valid;
  wire [2:0]  candidate_slot = hold_valid ? hold_slot : write_slot;
  wire [6:0]  candidate_addr = hold_valid ? hold_addr : write_addr;
  wire [31:0] candidate_data = hold_valid ? hold_data : write_data;
  wire [1:0]  candidate_macro = candidate_slot[2:1];
  wire        candidate_read = read_enable[candidate_macro];
  wire        conflict = candidate_read && read_addr == candidate_addr;
  wire        issue = candidate_valid && !conflict;
  wire        hold_next = hold_valid ? write_valid : write_valid && conflict;

  always @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_next;
    end
  end

  always @(posedge clk) begin
    if (write_valid) begin
      hold_slot <= write_slot;
      hold_addr <= write_addr;
      hold_data <= write_data;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      spectrum_done <= 1'b0;
    end else begin
      spectrum_done <= frame_end;
    end
  end

  // MACRO INPUT REGISTERS
  reg [2:0]  macro_wen;
  reg [20:0] macro_waddr;
  reg [95:0] macro_wdata;
  reg [2:0]  macro_upper;
  reg [2:0]  macro_lower;
  reg [2:0]  macro_ren;
  reg [20:0] macro_raddr;
  reg [2:0]  data_ren;

  integer m;

  always @(posedge clk) begin
    if (rst) begin
      macro_wen <= 3'b000;
      macro_ren <= 3'b000;
      data_ren <= 3'b000;
    end else begin
      for (m = 0; m < 3; m = m + 1) begin
        macro_wen[m] <= issue && candidate_macro == m[1:0];
      end
      macro_ren <= read_enable;
      data_ren <= macro_ren;
    end
  end

  always @(posedge clk) begin
    for (m = 0; m < 3; m = m + 1) begin
      if (issue && candidate_macro == m[1:0]) begin
        macro_waddr[7 * m +: 7] <= candidate_addr;
        macro_wdata[32 * m +: 32] <= candidate_data;
        macro_upper[m] <= candidate_slot[0];
        macro_lower[m] <= !candidate_slot[0];
      end
      if (read_enable[m]) begin
        macro_raddr[7 * m +: 7] <= read_addr;
      end
    end
  end

  // MACROS
  wire [63:0] macro_rdata0;
  wire [63:0] macro_rdata1;
  wire [63:0] macro_rdata2;

  ram_1r1w_128x64 u_spec0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (macro_ren[0]),
    .raddr   (macro_raddr[6:0]),
    .rdata   (macro_rdata0),
    .wen     (macro_wen[0]),
    .waddr   (macro_waddr[6:0]),
    .wmask   ({{32{macro_upper[0]}}, {32{macro_lower[0]}}}),
    .wdata   ({2{macro_wdata[31:0]}})
  );

  ram_1r1w_128x64 u_spec1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (macro_ren[1]),
    .raddr   (macro_raddr[13:7]),
    .rdata   (macro_rdata1),
    .wen     (macro_wen[1]),
    .waddr   (macro_waddr[13:7]),
    .wmask   ({{32{macro_upper[1]}}, {32{macro_lower[1]}}}),
    .wdata   ({2{macro_wdata[63:32]}})
  );

  ram_1r1w_128x64 u_spec2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (macro_ren[2]),
    .raddr   (macro_raddr[20:14]),
    .rdata   (macro_rdata2),
    .wen     (macro_wen[2]),
    .waddr   (macro_waddr[20:14]),
    .wmask   ({{32{macro_upper[2]}}, {32{macro_lower[2]}}}),
    .wdata   ({2{macro_wdata[95:64]}})
  );

  // READ DATA
  always @(posedge clk) begin
    if (data_ren[0]) begin
      read_data[63:0] <= macro_rdata0;
    end
    if (data_ren[1]) begin
      read_data[127:64] <= macro_rdata1;
    end
    if (data_ren[2]) begin
      read_data[191:128] <= macro_rdata2;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (!rst && hold_valid) begin
      assert (!conflict) else $error("spectra_store: held write meets a lane read at address %0d", hold_addr);
    end
    for (m = 0; m < 3; m = m + 1) begin
      if (!rst && macro_wen[m] && macro_ren[m]) begin
        assert (macro_waddr[7 * m +: 7] != macro_raddr[7 * m +: 7])
          else $error("spectra_store: macro %0d read and written at one address", m);
      end
    end
  end

endmodule
