// Stored 48-bit entry sums, folded once an entry and read out through the registers.
module gram_sums #(
  parameter NUM_BASIS = 4
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        run_start,
  input  wire        fold_valid,
  input  wire [4:0]  fold_entry,
  input  wire [41:0] fold_re,
  input  wire [41:0] fold_im,
  output reg         block_folded,
  input  wire        sum_req,
  input  wire [6:0]  sum_addr,      // {entry, word}
  output reg         sum_ack,
  output reg  [31:0] sum_rdata
);

  localparam [31:0] ENTRIES = NUM_BASIS * (NUM_BASIS + 1) / 2 + NUM_BASIS;
  localparam [4:0]  LAST_ENTRY = ENTRIES[4:0] - 5'd1;

  reg [47:0] sum_re [0:ENTRIES - 1];
  reg [47:0] sum_im [0:ENTRIES - 1];

  integer e;

  // ENTRY MULTIPLEXERS
  reg [47:0] fold_old_re;
  reg [47:0] fold_old_im;
  reg [47:0] read_re;
  reg [47:0] read_im;
  reg [4:0]  read_entry;

  always @(*) begin
    fold_old_re = 48'd0;
    fold_old_im = 48'd0;
    read_re = 48'd0;
    read_im = 48'd0;
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (fold_entry == e[4:0]) begin
        fold_old_re = sum_re[e];
        fold_old_im = sum_im[e];
      end
      if (read_entry == e[4:0]) begin
        read_re = sum_re[e];
        read_im = sum_im[e];
      end
    end
  end

  // FOLD PIPELINE
  // Folds come at least 128 cycles apart, so a sum is never read while its previous fold is in flight.
  // The 48-bit add takes two stages, with the carry out of bit 23 registered between them.
  reg               add_valid;
  reg        [4:0]  add_entry;
  reg        [47:0] add_old_re;
  reg        [47:0] add_old_im;
  reg        [41:0] add_value_re;
  reg        [41:0] add_value_im;
  reg               carry_valid;
  reg        [4:0]  carry_entry;
  reg        [24:0] carry_low_re;     // bits 23:0 and their carry
  reg        [24:0] carry_low_im;
  reg        [23:0] carry_old_re;
  reg        [23:0] carry_old_im;
  reg        [23:0] carry_value_re;
  reg        [23:0] carry_value_im;
  reg               store_valid;
  reg        [4:0]  store_entry;
  reg        [47:0] store_re;
  reg        [47:0] store_im;

  always @(posedge clk) begin
    if (rst || run_start) begin
      add_valid <= 1'b0;
      carry_valid <= 1'b0;
      store_valid <= 1'b0;
      block_folded <= 1'b0;
    end else begin
      add_valid <= fold_valid;
      carry_valid <= add_valid;
      store_valid <= carry_valid;
      block_folded <= store_valid && store_entry == LAST_ENTRY;
    end
  end

  always @(posedge clk) begin
    if (fold_valid) begin
      add_entry <= fold_entry;
      add_old_re <= fold_old_re;
      add_old_im <= fold_old_im;
      add_value_re <= fold_re;
      add_value_im <= fold_im;
    end
    if (add_valid) begin
      carry_entry <= add_entry;
      carry_low_re <= {1'b0, add_old_re[23:0]} + {1'b0, add_value_re[23:0]};
      carry_low_im <= {1'b0, add_old_im[23:0]} + {1'b0, add_value_im[23:0]};
      carry_old_re <= add_old_re[47:24];
      carry_old_im <= add_old_im[47:24];
      carry_value_re <= {{6{add_value_re[41]}}, add_value_re[41:24]};
      carry_value_im <= {{6{add_value_im[41]}}, add_value_im[41:24]};
    end
    if (carry_valid) begin
      store_entry <= carry_entry;
      store_re <= {carry_old_re + carry_value_re + {23'd0, carry_low_re[24]}, carry_low_re[23:0]};
      store_im <= {carry_old_im + carry_value_im + {23'd0, carry_low_im[24]}, carry_low_im[23:0]};
    end
  end

  always @(posedge clk) begin
    for (e = 0; e < ENTRIES; e = e + 1) begin
      if (rst || run_start) begin
        sum_re[e] <= 48'd0;
        sum_im[e] <= 48'd0;
      end else if (store_valid && store_entry == e[4:0]) begin
        sum_re[e] <= store_re;
        sum_im[e] <= store_im;
      end
    end
  end

  // READOUT
  reg       read_pending;
  reg [1:0] read_word;

  always @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      sum_ack <= 1'b0;
    end else begin
      read_pending <= sum_req;
      sum_ack <= read_pending;
    end
  end

  always @(posedge clk) begin
    if (sum_req) begin
      read_entry <= sum_addr[6:2];
      read_word <= sum_addr[1:0];
    end
  end

  always @(posedge clk) begin
    if (read_pending) begin
      case (read_word)
        2'd0: sum_rdata <= read_re[31:0];
        2'd1: sum_rdata <= {{16{read_re[47]}}, read_re[47:32]};
        2'd2: sum_rdata <= read_im[31:0];
        default: sum_rdata <= {{16{read_im[47]}}, read_im[47:32]};
      endcase
    end
  end

endmodule
