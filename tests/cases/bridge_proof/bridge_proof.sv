// The AHB slave and register bridge on two free clocks, checked at their ports.
module bridge_proof #(
  parameter RESET_FAB_EDGES = 0,
  parameter FAB_RESET_CORE_EDGES = 0,
  parameter CORE_RESETS = 1,             // 0: the core leaves reset once, after power-on
  parameter DATA_FROM_ADDRESS = 0,       // read data is the address, for readable counterexamples
  parameter DATA_CHECK_ONLY = 0,         // check the read data at the bus alone
  parameter RESET_SEEN = 0               // every core reset reaches the fabric
) (
  input wire        clk_fab,
  input wire        clk_core,
  input wire        rst_fab_n,
  input wire        core_reset,       // next value of the core reset port register
  input wire        stretch,          // core_in_reset stays up one more core cycle
  input wire        hsel,
  input wire [11:0] haddr,
  input wire [1:0]  htrans,
  input wire        hwrite,
  input wire [2:0]  hsize,
  input wire [31:0] hwdata_next,
  input wire        hready,
  input wire        irq_next,
  input wire        respond,          // the register file answers at this core edge
  input wire [31:0] core_rdata,
  input wire        core_error,
  input wire        pick              // follow the transfer accepted at this fabric edge
);

  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  wire        bridge_request;
  wire        bridge_write;
  wire [11:2] bridge_addr;
  wire        bridge_done;
  wire        bridge_error;
  wire [31:0] bridge_rdata;
  wire        fab_core_in_reset;
  wire        fab_irq_core;
  wire        core_active;
  wire        core_req;
  wire        core_write;
  wire [11:0] core_addr;
  wire [31:0] core_wdata;

  // FABRIC SIDE ENVIRONMENT
  // Both sides start in reset.
  reg fab_started = 1'b0;

  always @(posedge clk_fab) begin
    fab_started <= 1'b1;
  end

  always @(*) begin
    if (!fab_started) assume (!rst_fab_n);
  end

  // Every fabric reset spans FAB_RESET_CORE_EDGES rising edges of clk_core.
  reg       fab_in_reset = 1'b1;
  reg       fab_reset_toggle = 1'b0;
  reg       fab_reset_toggle_seen = 1'b0;
  reg [1:0] fab_reset_count = 2'd0;

  always @(posedge clk_fab) begin
    fab_in_reset <= !rst_fab_n;
    if (!rst_fab_n && !fab_in_reset) begin
      fab_reset_toggle <= !fab_reset_toggle;
    end
  end

  always @(posedge clk_core) begin
    fab_reset_toggle_seen <= fab_reset_toggle;
    if (!fab_in_reset) begin
      fab_reset_count <= 2'd0;
    end else if (fab_reset_toggle != fab_reset_toggle_seen) begin
      fab_reset_count <= 2'd1;
    end else if (fab_reset_count != 2'd3) begin
      fab_reset_count <= fab_reset_count + 2'd1;
    end
  end

  wire [1:0] fab_reset_core_edges = fab_reset_toggle == fab_reset_toggle_seen ? fab_reset_count : 2'd0;

  always @(*) begin
    if (fab_started && fab_in_reset && fab_reset_core_edges < FAB_RESET_CORE_EDGES) assume (!rst_fab_n);
  end

  wire address_phase = hsel && htrans[1] && hready;
  wire to_core = hsize == 3'b010 && haddr[1:0] == 2'b00 && haddr[11:10] != 2'b11;

  // The slave is in a data phase of its own.
  reg owned = 1'b0;

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      owned <= 1'b0;
    end else begin
      owned <= address_phase || (owned && !hreadyout);
    end
  end

  always @(*) begin
    if (owned) assume (hready == hreadyout);
  end

  // The master holds the write data while the slave extends the data phase.
  reg [31:0] hwdata;

  always @(posedge clk_fab) begin
    if (hreadyout) begin
      hwdata <= hwdata_next;
    end
  end

  // CORE SIDE ENVIRONMENT
  // As in core_reset, core_in_reset follows the port register one core cycle later and may stay
  // up longer, and the bridge reset is core_in_reset one core cycle later. The port register
  // starts low, so that the power-on level can still end at the first core edge.
  reg reset_port = 1'b0;
  reg core_in_reset = 1'b1;
  reg rst = 1'b1;
  reg irq_core = 1'b0;

  wire in_reset_next = reset_port || (core_in_reset && stretch);

  always @(posedge clk_core) begin
    reset_port <= core_reset;
    core_in_reset <= in_reset_next;
    rst <= core_in_reset;
    irq_core <= irq_next;
  end

  // Every core reset spans RESET_FAB_EDGES rising edges of clk_fab. The toggle marks the start of each
  // reset, so that a reset with no fabric edge before it starts a new count.
  reg       reset_toggle = 1'b0;
  reg       reset_toggle_seen = 1'b0;
  reg [1:0] reset_count = 2'd0;

  always @(posedge clk_core) begin
    if (in_reset_next && !core_in_reset) begin
      reset_toggle <= !reset_toggle;
    end
  end

  always @(posedge clk_fab) begin
    reset_toggle_seen <= reset_toggle;
    if (!core_in_reset) begin
      reset_count <= 2'd0;
    end else if (reset_toggle != reset_toggle_seen) begin
      reset_count <= 2'd1;
    end else if (reset_count != 2'd3) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  wire [1:0] reset_fab_edges = reset_toggle == reset_toggle_seen ? reset_count : 2'd0;

  always @(*) begin
    if (core_in_reset && reset_fab_edges < RESET_FAB_EDGES) assume (in_reset_next);
    if (!CORE_RESETS && !core_in_reset) assume (!in_reset_next);
  end

  // The register file answers every request exactly once, one or more cycles later, and forgets it in reset.
  reg core_done = 1'b0;
  reg pending = 1'b0;

  always @(posedge clk_core) begin
    if (rst) begin
      core_done <= 1'b0;
      pending <= 1'b0;
    end else begin
      core_done <= (core_req || pending) && respond;
      pending <= (core_req || pending) && !respond;
    end
  end

  always @(*) begin
    if (DATA_FROM_ADDRESS) assume (core_rdata == {20'd0, core_addr} && !core_error);
  end

  // DESIGN
  reg_bridge u_bridge (
    .clk_fab (clk_fab), .rst_fab_n (rst_fab_n), .fab_request (bridge_request), .fab_write (bridge_write),
    .fab_addr (bridge_addr), .fab_wdata (hwdata), .fab_done (bridge_done), .fab_error (bridge_error),
    .fab_rdata (bridge_rdata), .fab_core_in_reset (fab_core_in_reset), .fab_irq_core (fab_irq_core),
    .clk_core (clk_core), .rst (rst),
`ifdef BRIDGE_PORT_RESET
    .core_reset (reset_port),
`endif
    .core_in_reset (core_in_reset), .irq_core (irq_core),
    .core_active (core_active), .core_req (core_req), .core_write (core_write), .core_addr (core_addr),
    .core_wdata (core_wdata), .core_done (core_done), .core_rdata (core_rdata), .core_error (core_error)
  );

  ahb_slave u_ahb (
    .clk (clk_fab), .rst_fab_n (rst_fab_n), .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite),
    .hsize (hsize), .hwdata (hwdata), .hready (hready), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .irq (irq), .bridge_request (bridge_request), .bridge_write (bridge_write), .bridge_addr (bridge_addr),
    .bridge_done (bridge_done), .bridge_error (bridge_error), .bridge_rdata (bridge_rdata),
    .core_in_reset (fab_core_in_reset), .irq_core (fab_irq_core)
  );

  // RAISES
  // The held fields change only where the bridge raises a request, also in a fabric reset cycle.
  wire raise = u_bridge.raise;

  reg [2:0] raise_count = 3'd0;

  always @(posedge clk_fab) begin
    if (raise) begin
      raise_count <= raise_count + 3'd1;
    end
  end

  // TRACKED TRANSFER
  localparam [1:0] TRACK_FREE = 2'd0;
  localparam [1:0] TRACK_ACTIVE = 2'd1;
  localparam [1:0] TRACK_ENDED = 2'd2;
  localparam [1:0] TRACK_CUT = 2'd3;

  reg [1:0]  track = TRACK_FREE;
  reg        track_write;
  reg [11:2] track_addr;
  reg [31:0] track_wdata;
  reg        track_raised = 1'b0;      // its request is up
  reg        track_superseded = 1'b0;  // a later raise has replaced its held fields

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      if (track == TRACK_ACTIVE) begin
        track <= TRACK_CUT;
      end
    end else if (track == TRACK_FREE) begin
      if (address_phase && to_core && pick) begin
        track <= TRACK_ACTIVE;
        track_write <= hwrite;
        track_addr <= haddr[11:2];
        track_wdata <= hwdata_next;
      end
    end else if (track == TRACK_ACTIVE && hreadyout) begin
      track <= TRACK_ENDED;
    end

    if (raise) begin
      if (track == TRACK_ACTIVE && rst_fab_n && !track_raised) begin
        track_raised <= 1'b1;
      end else if (track_raised) begin
        track_superseded <= 1'b1;
      end
    end
  end

  // CORE ACCESSES
  // An access is core_req taken by the register file out of reset. It was launched at the core edge
  // before, so the launch_ registers hold what the fabric side showed then.
  wire access = core_req && !rst;

  // A falling core edge lies between the launch edge and the one before, and at any place, as the clocks are free.
  reg [2:0] fall_count = 3'd0;

  always @(negedge clk_core) begin
    fall_count <= raise_count;
  end

  reg [2:0] launch_count = 3'd0;
  reg       launch_active = 1'b0;
  reg       launch_track = 1'b0;
  reg       launch_ended = 1'b0;

  always @(posedge clk_core) begin
    launch_count <= fall_count;
    launch_active <= track == TRACK_ACTIVE;
    launch_track <= track_raised && !track_superseded;
    launch_ended <= track == TRACK_ENDED;
  end

  reg [1:0]  track_accesses = 2'd0;
  reg        torn = 1'b0;
  reg        late = 1'b0;
  reg        last_after_accept = 1'b0;
  reg        last_match = 1'b0;
  reg        last_answered = 1'b0;
  reg        last_error = 1'b0;
  reg [31:0] last_rdata;

  always @(posedge clk_core) begin
    if (access) begin
      if (raise_count != launch_count) begin
        torn <= 1'b1;
      end
      if (launch_track) begin
        if (track_accesses != 2'd3) begin
          track_accesses <= track_accesses + 2'd1;
        end
        if (launch_ended) begin
          late <= 1'b1;
        end
      end
      last_after_accept <= launch_active;
      last_match <= core_write == track_write && core_addr[11:2] == track_addr
                    && (!core_write || core_wdata == track_wdata);
      last_answered <= 1'b0;
    end else if (core_done && !rst) begin
      last_answered <= 1'b1;
      last_error <= core_error;
      last_rdata <= core_rdata;
    end
  end

  // CHECKS
  wire track_okay = track == TRACK_ACTIVE && hreadyout && !hresp;

  always @(*) begin
    if (track_okay) begin
      assert (track_write || hrdata == last_rdata);
      if (!DATA_CHECK_ONLY) begin
        assert (last_answered && last_after_accept && last_match && !last_error);
        assert (track_accesses == 2'd1);
      end
    end
    if (!DATA_CHECK_ONLY) begin
      assert (track_accesses <= 2'd1);
      assert (!late);
      assert (!torn);
      if (fab_started && !owned) assert (hreadyout);
    end
  end

  // EVERY CORE RESET SEEN
  generate
    if (RESET_SEEN) begin : seen
      core_reset_observer u_observer (
        .clk_core (clk_core), .clk_fab (clk_fab), .rst_fab_n (rst_fab_n), .core_reset (reset_port),
        .core_in_reset (core_in_reset), .fab_core_in_reset (fab_core_in_reset)
      );
    end
  endgenerate

`ifdef COVER
  // REACHABILITY
  // A read accepted after a fabric reset that cut a raised request, where the core carries out the cut
  // request first, still ends with its own data.
  reg cut_raised = 1'b0;
  reg track_after_cut = 1'b0;
  reg cut_served = 1'b0;

  always @(posedge clk_fab) begin
    if (!rst_fab_n && u_bridge.request) begin
      cut_raised <= 1'b1;
    end
    if (track == TRACK_FREE && rst_fab_n && address_phase && to_core && pick) begin
      track_after_cut <= cut_raised;
    end
  end

  always @(posedge clk_core) begin
    if (access && launch_active && !launch_track) begin
      cut_served <= 1'b1;
    end
  end

  always @(*) begin
    cover (track_okay && !track_write && track_after_cut && cut_served);
    cover (track_okay && track_write);
    cover (track == TRACK_ACTIVE && hreadyout && hresp);
  end

`ifdef BRIDGE_PORT_RESET
  // A core reset that begins after the handshake of the one before has ended, ended by one
  // change of the answer, and one that begins while that handshake is still open, ended by two.
  reg       port_before = 1'b0;
  reg       asked = 1'b0;
  reg       began_ended = 1'b0;
  reg       began_open = 1'b0;
  reg       answer_before = 1'b0;
  reg       shown_before = 1'b0;
  reg [1:0] changes = 2'd0;

  always @(posedge clk_core) begin
    port_before <= reset_port;
    answer_before <= u_bridge.answer_seen;
    shown_before <= u_bridge.reset_shown;
    if (port_before && !reset_port) begin
      asked <= 1'b1;
    end
    if (reset_port && !port_before) begin
      began_ended <= u_bridge.reset_shown;
      began_open <= asked && !u_bridge.reset_shown;
      changes <= 2'd0;
    end else if (!reset_port && !port_before && u_bridge.answer_seen != answer_before && changes != 2'd3) begin
      changes <= changes + 2'd1;
    end
  end

  wire shown = u_bridge.reset_shown && !shown_before;

  always @(*) begin
    cover (shown && began_ended && changes == 2'd1);
    cover (shown && began_open && changes == 2'd2);
  end
`endif
`endif

endmodule
