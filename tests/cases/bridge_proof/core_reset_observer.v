// Every core reset reaches the fabric's copy of the level, watched at every solver step.
module core_reset_observer (
  input wire clk_core,
  input wire clk_fab,
  input wire rst_fab_n,
  input wire core_reset,             // the core reset port register
  input wire core_in_reset,          // the stretched level
  input wire fab_core_in_reset       // the fabric's synchronized copy
);

  // EDGES
  // The ticks change exactly at the edges that the design's registers take, also where
  // the two clocks rise in the same step.
  reg core_tick = 1'b0;
  reg fab_tick = 1'b0;

  always @(posedge clk_core) begin
    core_tick <= !core_tick;
  end

  always @(posedge clk_fab) begin
    fab_tick <= !fab_tick;
  end

  // A register takes the values of the step before its edge.
  reg core_tick_before = 1'b0;
  reg fab_tick_before = 1'b0;
  reg core_reset_before = 1'b0;
  reg core_in_reset_before = 1'b1;
  reg fab_reset_before = 1'b1;
  reg copy_before = 1'b0;

  always @($global_clock) begin
    core_tick_before <= core_tick;
    fab_tick_before <= fab_tick;
    core_reset_before <= core_reset;
    core_in_reset_before <= core_in_reset;
    fab_reset_before <= !rst_fab_n;
    copy_before <= fab_core_in_reset;
  end

  wire core_edge = core_tick != core_tick_before;
  wire fab_edge = fab_tick != fab_tick_before;

  // OBLIGATION
  // A core edge that leaves the port register set owes the fabric a fresh copy of the level. It
  // is settled at a clk_fab edge out of fabric reset that takes the copy high (the slave sets
  // CORE_RESET_SEEN there), where that copy left u_reset_sync from a sample of the level
  // taken at a clk_fab edge after the owing core edge, and no fabric reset edge came between
  // that sample and the settling edge. The power-on reset is owed from the start.
  //
  // A stale copy settles nothing. It can be left high in u_reset_sync by an earlier core
  // reset, or from power-up. A fabric reset that clears the copy before CORE_RESET_SEEN is
  // set leaves the obligation open.
  //
  // The obligation opens at the port register, not at the stretched level, so that a sample
  // taken during the stretch can settle it. The count below still waits for the stretch.
  wire opens = core_edge && core_reset;
  wire fab_sample = fab_edge && !fab_reset_before;

  // The two synchronizer flops hold samples taken since the last owing core edge. A fabric
  // edge in the same step as that core edge took the values from before it.
  reg first_fresh = 1'b0;
  reg copy_fresh = 1'b0;

  always @($global_clock) begin
    if (opens) begin
      first_fresh <= 1'b0;
      copy_fresh <= 1'b0;
    end else if (fab_edge) begin
      first_fresh <= fab_sample;
      copy_fresh <= fab_sample && first_fresh;
    end
  end

  wire settles = fab_sample && copy_before && copy_fresh;

  reg owed = 1'b1;

  always @($global_clock) begin
    if (opens) begin
      owed <= 1'b1;
    end else if (settles) begin
      owed <= 1'b0;
    end
  end

  // Fabric edges since the port register and core_in_reset are both low. core_in_reset
  // outlasts the port register, so the count starts at the core edge that ends it. A fabric
  // reset restarts the count, since it clears the synchronizer.
  wire forces = core_edge && core_in_reset_before;
  wire fab_reset = fab_edge && fab_reset_before;

  reg [1:0] fab_edges = 2'd0;

  always @($global_clock) begin
    if (core_reset || core_in_reset || forces || fab_reset) begin
      fab_edges <= 2'd0;
    end else if (fab_edge && fab_edges != 2'd3) begin
      fab_edges <= fab_edges + 2'd1;
    end
  end

  // CHECK
  // The level and the two synchronizer flops need three fabric edges out of reset.
  always @(*) begin
    assert (!owed || fab_edges != 2'd3);
  end

`ifdef COVER
  // REACHABILITY
  // A core reset that begins, with the fabric's copy low, and ends between two fabric edges.
  // The fabric then samples it out of reset at the third edge after it ends, so the level
  // that the core kept up went through both synchronizer flops.
  wire begins = opens && !core_reset_before;
  wire ends = forces && !core_in_reset;

  reg quiet = 1'b0;
  reg between_edges = 1'b0;

  always @($global_clock) begin
    if (begins) begin
      quiet <= !fab_core_in_reset;
    end else if (fab_edge) begin
      quiet <= 1'b0;
    end
    if (begins) begin
      between_edges <= 1'b0;
    end else if (ends && quiet && !fab_edge) begin
      between_edges <= 1'b1;
    end
  end

  // A core reset that begins while the copy is still high from the reset before. The fabric
  // takes that stale copy high out of reset, which settles nothing, and a fresh copy settles
  // the reset later.
  reg stale = 1'b0;
  reg stale_taken = 1'b0;

  always @($global_clock) begin
    if (begins) begin
      stale <= fab_core_in_reset;
      stale_taken <= 1'b0;
    end else if (owed && fab_sample && copy_before && !copy_fresh) begin
      stale_taken <= 1'b1;
    end
  end

  always @(*) begin
    cover (owed && between_edges && settles && fab_edges == 2'd2);
    cover (owed && stale && stale_taken && settles);
  end
`endif

endmodule
