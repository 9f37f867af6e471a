// In-band bin selection from the FFT output stream into spectra store write requests.
module bin_select #(
  parameter NUM_BASIS = 4
) (
  input  wire        clk,
  input  wire        rst,
  input  wire [8:0]  bin_offset,
  input  wire [11:0] fft_count,
  input  wire [15:0] fft_re,
  input  wire [15:0] fft_im,
  output reg         write_valid,
  output reg  [2:0]  write_slot,
  output reg  [6:0]  write_addr,
  output reg  [31:0] write_data,
  output reg         frame_end     // last position of a basis frame
);

  localparam [31:0] BASIS = NUM_BASIS;
  localparam [2:0]  LAST_FRAME = BASIS[2:0];

  // INPUT REGISTERS
  reg [11:0] count;
  reg [15:0] sample_re;
  reg [15:0] sample_im;
  reg [8:0]  offset;

  // Frame 7 marks no data, so the count leaves reset there.
  always @(posedge clk) begin
    if (rst) begin
      count <= 12'hE00;
    end else begin
      count <= fft_count;
    end
  end

  always @(posedge clk) begin
    sample_re <= fft_re;
    sample_im <= fft_im;
    offset <= bin_offset;
  end

  // BIN AND BAND
  wire [2:0] frame = count[11:9];
  wire [8:0] position = count[8:0];
  wire [8:0] bin = {position[0], position[1], position[2], position[3], position[4],
                    position[5], position[6], position[7], position[8]};
  wire [8:0] band_addr = bin - offset;
  wire       data_frame = frame <= LAST_FRAME;
  wire       in_band = data_frame && band_addr[8:7] == 2'b00;
  wire       last_position = position == 9'd511;

  // WRITE REQUEST
  always @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      write_valid <= in_band;
      frame_end <= data_frame && frame != 3'd0 && last_position;
    end
  end

  always @(posedge clk) begin
    if (in_band) begin
      write_slot <= frame;
      write_addr <= band_addr[6:0];
      write_data <= {sample_im, sample_re};
    end
  end

endmodule
