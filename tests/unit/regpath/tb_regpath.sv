`timescale 1ps/1fs
// Unit testbench of the register path: AHB slave, register bridge and csr.
module tb_regpath;

  parameter NUM_BASIS = 4;
  parameter QUICK = 0;

  localparam integer NUM_ENTRIES = NUM_BASIS * (NUM_BASIS + 1) / 2 + NUM_BASIS;
  localparam integer WATCHDOG = 64;

  localparam [11:0] A_CTRL = 12'h000;
  localparam [11:0] A_STATUS = 12'h004;
  localparam [11:0] A_IRQ_STATUS = 12'h008;
  localparam [11:0] A_IRQ_ENABLE = 12'h00C;
  localparam [11:0] A_BLOCKS = 12'h010;
  localparam [11:0] A_BIN_OFFSET = 12'h014;
  localparam [11:0] A_SHIFT_SCHED = 12'h018;
  localparam [11:0] A_ERROR_COUNT = 12'h01C;
  localparam [11:0] A_CONFIG = 12'h020;
  localparam [11:0] A_FAB_STATUS = 12'hF00;
  localparam [11:0] A_FAB_IRQ_ENABLE = 12'hF04;

  // CHECK BOOKKEEPING
  int checks_passed = 0;
  int checks_failed = 0;

  function automatic void check(input bit ok, input string name, input string message);
    if (ok) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("CHECK %s FAILED at %0d ns: %s", name, $time / 1000, message);
      if (checks_failed >= 20) begin
        $display("%0d passed, %0d failed", checks_passed, checks_failed);
        $fatal(1, "too many failures");
      end
    end
  endfunction

  // CLOCKS
  // The csr clock is made in the same process as clk_core, so that csr samples
  // what the ungated flops held before the edge, as behind a real gate.
  localparam real FAB_HALF = 1250.0;
  localparam real CORE_HALF = 406.901041667;

  reg clk_fab = 1'b0;
  reg clk_core = 1'b0;
  reg clk_csr = 1'b0;
  reg csr_gate_open = 1'b1;
  reg csr_gate_enable = 1'b1;

  initial begin
    forever begin
      #(FAB_HALF);
      clk_fab = ~clk_fab;
    end
  end

  initial begin
    #(171.3);
    forever begin
      #(CORE_HALF);
      clk_core = 1'b1;
      clk_csr = csr_gate_open;
      #(CORE_HALF);
      clk_core = 1'b0;
      clk_csr = 1'b0;
      csr_gate_open = csr_gate_enable;
    end
  end

  // CORE RESET, AS THE INTEGRATOR BUILDS IT
  reg       rst_core_n = 1'b0;
  reg       core_port_n = 1'b0;
  reg [4:0] stretch = 5'd16;
  reg       core_in_reset = 1'b1;
  reg       rst_bridge = 1'b1;
  reg       rst_csr = 1'b1;
  reg       rst_seq = 1'b1;

  always @(posedge clk_core) begin
    core_port_n <= rst_core_n;
    if (!core_port_n) begin
      stretch <= 5'd16;
    end else if (stretch != 5'd0) begin
      stretch <= stretch - 5'd1;
    end
    core_in_reset <= !core_port_n || stretch != 5'd0;
    rst_bridge <= core_in_reset;
    rst_csr <= core_in_reset;
    rst_seq <= core_in_reset;
  end

  // FABRIC SIGNALS
  reg         rst_fab_n = 1'b0;
  reg         hsel = 1'b0;
  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'b00;
  reg         hwrite = 1'b0;
  reg  [2:0]  hsize = 3'b010;
  reg  [31:0] hwdata = 32'd0;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  wire        hready = hreadyout;

  // DUT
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
  wire        core_done;
  wire [31:0] core_rdata;
  wire        core_error;
  wire        irq_core;

  reg         seq_busy = 1'b0;
  reg         seq_aligned = 1'b0;
  reg  [3:0]  seq_block_count = 4'd0;
  reg         done_pulse = 1'b0;
  reg         abort_pulse = 1'b0;
  wire        start;
  wire [3:0]  cfg_blocks;
  wire [8:0]  cfg_bin_offset;
  wire [8:0]  cfg_shift_sched;

  wire        wt_req;
  wire        wt_write;
  wire [6:0]  wt_addr;
  wire [63:0] wt_wdata;
  reg         wt_ack = 1'b0;
  reg  [63:0] wt_rdata = 64'd0;
  wire        sum_req;
  wire [6:0]  sum_addr;
  reg         sum_ack = 1'b0;
  reg  [31:0] sum_rdata = 32'd0;

  ahb_slave u_ahb (
    .clk            (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .bridge_request (bridge_request),
    .bridge_write   (bridge_write),
    .bridge_addr    (bridge_addr),
    .bridge_done    (bridge_done),
    .bridge_error   (bridge_error),
    .bridge_rdata   (bridge_rdata),
    .core_in_reset  (fab_core_in_reset),
    .irq_core       (fab_irq_core)
  );

  reg_bridge u_bridge (
    .clk_fab           (clk_fab),
    .rst_fab_n         (rst_fab_n),
    .fab_request       (bridge_request),
    .fab_write         (bridge_write),
    .fab_addr          (bridge_addr),
    .fab_wdata         (hwdata),
    .fab_done          (bridge_done),
    .fab_error         (bridge_error),
    .fab_rdata         (bridge_rdata),
    .fab_core_in_reset (fab_core_in_reset),
    .fab_irq_core      (fab_irq_core),
    .clk_core          (clk_core),
    .rst               (rst_bridge),
    .core_in_reset     (core_in_reset),
    .irq_core          (irq_core),
    .core_active       (core_active),
    .core_req          (core_req),
    .core_write        (core_write),
    .core_addr         (core_addr),
    .core_wdata        (core_wdata),
    .core_done         (core_done),
    .core_rdata        (core_rdata),
    .core_error        (core_error)
  );

  csr #(
    .NUM_BASIS (NUM_BASIS)
  ) u_csr (
    .clk             (clk_csr),
    .rst             (rst_csr),
    .core_req        (core_req),
    .core_write      (core_write),
    .core_addr       (core_addr),
    .core_wdata      (core_wdata),
    .core_done       (core_done),
    .core_rdata      (core_rdata),
    .core_error      (core_error),
    .busy            (seq_busy),
    .aligned         (seq_aligned),
    .block_count     (seq_block_count),
    .done            (done_pulse),
    .stream_error    (abort_pulse),
    .start           (start),
    .cfg_blocks      (cfg_blocks),
    .cfg_bin_offset  (cfg_bin_offset),
    .cfg_shift_sched (cfg_shift_sched),
    .irq_core        (irq_core),
    .wt_req          (wt_req),
    .wt_write        (wt_write),
    .wt_addr         (wt_addr),
    .wt_wdata        (wt_wdata),
    .wt_ack          (wt_ack),
    .wt_rdata        (wt_rdata),
    .sum_req         (sum_req),
    .sum_addr        (sum_addr),
    .sum_ack         (sum_ack),
    .sum_rdata       (sum_rdata)
  );

  // SEQUENCER MODEL
  // Events are asked for by counting up; the sequencer gives one pulse per ask.
  int  done_asked = 0;
  int  done_given = 0;
  int  abort_asked = 0;
  int  abort_given = 0;
  bit  collide_done = 1'b0;      // pulse done in the cycle csr takes core_req
  bit  collide_abort = 1'b0;
  bit  busy_force = 1'b0;
  bit  run_auto = 1'b0;
  int  run_left = 0;
  int  starts_seen = 0;

  wire bridge_launch = u_bridge.state == 2'd1;
  wire run_finish = run_left == 1;
  wire done_next = !rst_seq && (done_asked != done_given || (collide_done && bridge_launch) || run_finish);
  wire abort_next = !rst_seq && (abort_asked != abort_given || (collide_abort && bridge_launch));

  always @(posedge clk_core) begin
    if (rst_seq) begin
      done_pulse <= 1'b0;
      abort_pulse <= 1'b0;
      done_given <= done_asked;
      abort_given <= abort_asked;
      run_left <= 0;
      seq_busy <= 1'b0;
      seq_block_count <= 4'd0;
    end else begin
      done_pulse <= done_next;
      abort_pulse <= abort_next;
      if (done_asked != done_given) begin
        done_given <= done_given + 1;
      end
      if (abort_asked != abort_given) begin
        abort_given <= abort_given + 1;
      end
      if (start && run_auto) begin
        run_left <= 200;
        seq_block_count <= 4'd0;
      end else if (run_left != 0) begin
        run_left <= run_left - 1;
      end
      if (run_finish) begin
        seq_block_count <= cfg_blocks;
      end
      seq_busy <= busy_force || (start && run_auto) || (run_left > 1);
    end
    csr_gate_enable <= rst_csr || core_active || done_next || abort_next;
  end

  always @(posedge clk_core) begin
    if (start) begin
      starts_seen++;
    end
  end

  // WEIGHT TABLE AND SUMS RESPONDERS
  reg [63:0] table_mem [0:127];
  bit        wt_pending = 1'b0;
  int        wt_wait = 0;
  bit        wt_pending_write;
  reg [6:0]  wt_pending_addr;
  reg [63:0] wt_pending_data;
  bit        sum_pending = 1'b0;
  int        sum_wait = 0;
  reg [6:0]  sum_pending_addr;
  int        responder_slow = 0;   // percent of accesses that take 12 to 48 cycles

  function automatic [31:0] sum_value(input [6:0] address);
    sum_value = (32'h9E3779B9 * ({25'd0, address} + 32'd1)) ^ {address, 25'd0};
  endfunction

  function automatic int responder_delay();
    if ($urandom_range(99) < responder_slow) begin
      responder_delay = $urandom_range(48, 12);
    end else begin
      responder_delay = $urandom_range(5, 0);
    end
  endfunction

  initial begin
    for (int i = 0; i < 128; i++) begin
      table_mem[i] = {$urandom, $urandom};
    end
  end

  always @(posedge clk_core) begin
    wt_ack <= 1'b0;
    if (rst_seq) begin
      // an access that meets the reset leaves its word undefined
      if (wt_pending) begin
        table_mem[wt_pending_addr] <= {$urandom, $urandom};
      end
      wt_pending <= 1'b0;
    end else if (wt_req) begin
      if (wt_pending || seq_busy || (wt_write && wt_wdata[63:48] != 16'd0)) begin
        check(1'b0, "backend", "weight request while busy or pending, or bits 63:48 set");
      end
      wt_pending <= 1'b1;
      wt_wait <= responder_delay();
      wt_pending_write <= wt_write;
      wt_pending_addr <= wt_addr;
      wt_pending_data <= wt_wdata;
    end else if (wt_pending) begin
      if (wt_wait == 0) begin
        wt_ack <= 1'b1;
        wt_pending <= 1'b0;
        if (wt_pending_write) begin
          table_mem[wt_pending_addr] <= wt_pending_data;
          wt_rdata <= {$urandom, $urandom};
        end else begin
          wt_rdata <= table_mem[wt_pending_addr];
        end
      end else begin
        wt_wait <= wt_wait - 1;
      end
    end
  end

  always @(posedge clk_core) begin
    sum_ack <= 1'b0;
    if (rst_seq) begin
      sum_pending <= 1'b0;
    end else if (sum_req) begin
      if (sum_pending || seq_busy) begin
        check(1'b0, "backend", "sum request while busy or pending");
      end
      sum_pending <= 1'b1;
      sum_wait <= responder_delay();
      sum_pending_addr <= sum_addr;
    end else if (sum_pending) begin
      if (sum_wait == 0) begin
        sum_ack <= 1'b1;
        sum_pending <= 1'b0;
        sum_rdata <= sum_value(sum_pending_addr);
      end else begin
        sum_wait <= sum_wait - 1;
      end
    end
  end

  // CORE MONITORS
  reg core_done_last = 1'b0;
  reg start_last = 1'b0;
  reg wt_req_last = 1'b0;
  reg sum_req_last = 1'b0;

  always @(posedge clk_core) begin
    if (!rst_csr) begin
      if ((core_done && core_done_last) || (start && start_last) || (wt_req && wt_req_last)
          || (sum_req && sum_req_last)) begin
        check(1'b0, "pulse", "a csr pulse output high for two cycles");
      end
      if ((core_req || done_pulse || abort_pulse || wt_ack || sum_ack) && !csr_gate_open) begin
        check(1'b0, "gate", "csr input event at an edge the csr clock does not get");
      end
    end
    core_done_last <= core_done;
    start_last <= start;
    wt_req_last <= wt_req;
    sum_req_last <= sum_req;
  end

  // REFERENCE MODEL
  reg [2:0]  m_irq_status = 3'd0;
  reg [2:0]  m_irq_enable = 3'd0;
  reg [3:0]  m_blocks = 4'd1;
  reg [8:0]  m_bin_offset = 9'd0;
  reg [8:0]  m_shift_sched = 9'h1FF;
  reg [15:0] m_error_count = 16'd0;
  bit        m_fab_seen = 1'b0;
  bit        m_fab_enable = 1'b0;
  reg [63:0] m_table [0:127];
  bit        m_table_known [0:127];
  reg [31:0] m_staged = 32'd0;
  bit        m_staged_known = 1'b1;
  int        m_starts = 0;

  // A write cut by a fabric reset may or may not have taken effect.
  bit        alt_valid = 1'b0;
  reg [11:0] alt_addr;
  reg [31:0] alt_data;
  bit        wt_alt_valid = 1'b0;
  int        wt_alt_index;
  reg [63:0] wt_alt_word;

  initial begin
    for (int i = 0; i < 128; i++) begin
      m_table_known[i] = 1'b0;
    end
  end

  function automatic bit in_core_window(input [11:0] address);
    in_core_window = address[11:10] != 2'b11;
  endfunction

  function automatic bit expect_error(input bit write, input [11:0] address, input [2:0] size, input bit busy,
                                      input bit core_reset);
    bit error;
    error = 1'b0;
    if (size != 3'b010 || address[1:0] != 2'b00) begin
      error = 1'b1;
    end else if (address == A_FAB_STATUS || address == A_FAB_IRQ_ENABLE) begin
      error = 1'b0;
    end else if (!in_core_window(address)) begin
      error = 1'b1;
    end else if (core_reset) begin
      error = 1'b1;
    end else if (address[11:10] == 2'b00) begin
      if (address > A_CONFIG) begin
        error = 1'b1;
      end else if (write && (address == A_STATUS || address == A_CONFIG)) begin
        error = 1'b1;
      end
    end else if (address[11:10] == 2'b01) begin
      error = busy;
    end else begin
      error = write || busy || address[9:4] >= NUM_ENTRIES;
    end
    expect_error = error;
  endfunction

  function automatic [31:0] model_read(input [11:0] address);
    reg [31:0] value;
    value = 32'd0;
    case (address)
      A_STATUS: value = {24'd0, seq_block_count, 2'd0, seq_aligned, seq_busy};
      A_IRQ_STATUS: value = {29'd0, m_irq_status};
      A_IRQ_ENABLE: value = {29'd0, m_irq_enable};
      A_BLOCKS: value = {28'd0, m_blocks};
      A_BIN_OFFSET: value = {23'd0, m_bin_offset};
      A_SHIFT_SCHED: value = {23'd0, m_shift_sched};
      A_ERROR_COUNT: value = {16'd0, m_error_count};
      A_CONFIG: value = NUM_BASIS | (NUM_ENTRIES << 8);
      A_FAB_STATUS: value = {30'd0, fab_core_in_reset, m_fab_seen};
      A_FAB_IRQ_ENABLE: value = {31'd0, m_fab_enable};
      default: value = 32'd0;
    endcase
    if (address[11:10] == 2'b01) begin
      value = address[2] ? {16'd0, m_table[address[9:3]][47:32]} : m_table[address[9:3]][31:0];
    end else if (address[11:10] == 2'b10) begin
      value = sum_value({address[8:4], address[3:2]});
    end
    model_read = value;
  endfunction

  function automatic [3:0] clip_blocks(input [3:0] value);
    if (value == 4'd0) begin
      clip_blocks = 4'd1;
    end else if (value > 4'd8) begin
      clip_blocks = 4'd8;
    end else begin
      clip_blocks = value;
    end
  endfunction

  function automatic void model_write(input [11:0] address, input [31:0] data, input bit busy, input bit cir);
    bit config_register;
    config_register = address == A_BLOCKS || address == A_BIN_OFFSET || address == A_SHIFT_SCHED;
    if (busy && (config_register || (address == A_CTRL && data[0]))) begin
      m_irq_status[2] = 1'b1;
    end else begin
      case (address)
        A_CTRL: begin
          if (data[0]) begin
            m_starts++;
          end
        end
        A_IRQ_STATUS: m_irq_status = m_irq_status & ~data[2:0];
        A_IRQ_ENABLE: m_irq_enable = data[2:0];
        A_BLOCKS: m_blocks = clip_blocks(data[3:0]);
        A_BIN_OFFSET: m_bin_offset = data[8:0];
        A_SHIFT_SCHED: m_shift_sched = data[8:0];
        A_ERROR_COUNT: m_error_count = 16'd0;
        A_FAB_STATUS: m_fab_seen = (m_fab_seen && !data[0]) || cir;
        A_FAB_IRQ_ENABLE: m_fab_enable = data[0];
        default: begin
        end
      endcase
      if (address[11:10] == 2'b01) begin
        if (!address[2]) begin
          m_staged = data;
          m_staged_known = 1'b1;
        end else begin
          m_table[address[9:3]] = {16'd0, data[15:0], m_staged};
          m_table_known[address[9:3]] = m_staged_known;
        end
      end
    end
  endfunction

  function automatic void model_core_reset();
    m_irq_status = 3'd0;
    m_irq_enable = 3'd0;
    m_blocks = 4'd1;
    m_bin_offset = 9'd0;
    m_shift_sched = 9'h1FF;
    m_error_count = 16'd0;
    m_staged = 32'd0;
    m_staged_known = 1'b1;
    m_fab_seen = 1'b1;
    if (alt_valid && in_core_window(alt_addr) && alt_addr[11:10] == 2'b00) begin
      alt_valid = 1'b0;
    end
  endfunction

  // Reads that may see either value of a cut write settle the model.
  function automatic bit read_matches(input [11:0] address, input [31:0] data);
    bit ok;
    reg [31:0] expected;
    int index;
    expected = model_read(address);
    ok = data == expected;
    if (address[11:10] == 2'b01) begin
      index = address[9:3];
      if (wt_alt_valid && wt_alt_index == index) begin
        bit new_ok;
        new_ok = data == (address[2] ? {16'd0, wt_alt_word[47:32]} : wt_alt_word[31:0]);
        if (new_ok && !ok) begin
          m_table[index] = wt_alt_word;
        end
        if (new_ok != ok) begin
          wt_alt_valid = 1'b0;
        end
        ok = ok || new_ok;
      end else if (!m_table_known[index]) begin
        ok = 1'b1;
      end
    end else if (alt_valid && address == alt_addr) begin
      if (!ok) begin
        model_write(address, alt_data, 1'b0, 1'b0);
        ok = data == model_read(address);
      end
      alt_valid = 1'b0;
    end
    read_matches = ok;
  endfunction

  // AHB MASTER
  typedef struct {
    int        id;
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit        lenient;       // may meet a core reset
  } transfer_t;

  transfer_t to_issue [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit        address_valid = 1'b0;
  bit        data_valid = 1'b0;
  bit        data_busy;        // busy at acceptance
  bit        data_cir;         // core reset seen at acceptance and in the bridge's first cycle
  bit        data_first;
  int        next_id = 0;
  int        fab_edges = 0;

  // 0 waiting, 1 accepted, 2 completed, 3 cut by a fabric reset
  int        status_of [int];
  int        accept_edge [int];

  // data phase length in fabric cycles, from the address edge to the edge that ends it
  int        cycles_least [4] = '{99, 99, 99, 99};
  int        cycles_most [4] = '{0, 0, 0, 0};
  bit        response_of [int];
  bit [31:0] rdata_of [int];

  bit        seen_ready;
  bit        seen_resp;
  bit [31:0] seen_data;
  bit        seen_rst_n;
  bit        seen_cir;
  bit        seen_busy;
  bit        last_ready = 1'b1;
  bit        last_resp = 1'b0;
  bit        last_rst_n = 1'b0;
  int        wait_cycles = 0;

  function automatic int issue(input bit write, input [11:0] address, input [31:0] data, input [2:0] size = 3'b010,
                               input bit lenient = 1'b0);
    transfer_t t;
    t.id = next_id;
    t.write = write;
    t.addr = address;
    t.size = size;
    t.wdata = data;
    t.lenient = lenient;
    next_id++;
    status_of[t.id] = 0;
    to_issue.push_back(t);
    issue = t.id;
  endfunction

  function automatic void finish_transfer(input transfer_t t, input bit resp, input [31:0] data, input bit busy,
                                          input bit cir);
    bit expected;
    bit core_side;
    string text;
    response_of[t.id] = resp;
    rdata_of[t.id] = data;
    status_of[t.id] = 2;
    expected = expect_error(t.write, t.addr, t.size, busy, cir);
    core_side = t.size == 3'b010 && t.addr[1:0] == 2'b00 && in_core_window(t.addr);
    if (t.lenient && core_side && !cir) begin
      if (resp) begin
        if (t.addr[11:10] == 2'b01 && (t.addr[2] || !t.write)) begin
          m_table_known[t.addr[9:3]] = 1'b0;
        end
        return;
      end
    end
    if (!t.lenient && !resp && core_side && t.addr[11:10] != 2'b10) begin
      int kind;
      int cycles;
      kind = {t.addr[10], t.write};
      cycles = fab_edges - accept_edge[t.id];
      cycles_least[kind] = (cycles < cycles_least[kind]) ? cycles : cycles_least[kind];
      cycles_most[kind] = (cycles > cycles_most[kind]) ? cycles : cycles_most[kind];
    end
    $sformat(text, "%s 0x%03h size %0d: response %0d, expected %0d", t.write ? "write" : "read", t.addr, t.size,
             resp, expected);
    check(resp == expected, "response", text);
    if (resp == 1'b0 && expected == 1'b0) begin
      if (t.write) begin
        model_write(t.addr, t.wdata, busy, seen_cir);
      end else begin
        $sformat(text, "read 0x%03h: 0x%08h, expected 0x%08h", t.addr, data, model_read(t.addr));
        check(read_matches(t.addr, data), "read_data", text);
      end
    end
  endfunction

  function automatic void drop_transfer(input transfer_t t);
    status_of[t.id] = 3;
  endfunction

  function automatic void cut_transfer(input transfer_t t);
    status_of[t.id] = 3;
    if (t.write && t.size == 3'b010 && t.addr[1:0] == 2'b00 && in_core_window(t.addr)) begin
      if (t.addr[11:10] == 2'b00) begin
        alt_valid = 1'b1;
        alt_addr = t.addr;
        alt_data = t.wdata;
      end else if (t.addr[11:10] == 2'b01 && !t.addr[2]) begin
        m_staged_known = 1'b0;
      end else if (t.addr[11:10] == 2'b01) begin
        wt_alt_valid = 1'b1;
        wt_alt_index = t.addr[9:3];
        wt_alt_word = {16'd0, t.wdata[15:0], m_staged};
        if (!m_staged_known) begin
          m_table_known[t.addr[9:3]] = 1'b0;
          wt_alt_valid = 1'b0;
        end
      end
    end
  endfunction

  // Outputs are sampled at the falling edge and inputs driven 200 ps after the
  // rising edge, so nothing races the registered slave.
  initial begin
    forever begin
      @(negedge clk_fab);
      seen_ready = hreadyout;
      seen_resp = hresp;
      seen_data = hrdata;
      seen_rst_n = rst_fab_n;
      seen_cir = fab_core_in_reset;
      seen_busy = seq_busy;
      @(posedge clk_fab);
      fab_edges++;

      // protocol monitor
      if (!last_rst_n) begin
        check(seen_ready && !seen_resp, "reset_outputs", "hreadyout low or hresp high in fabric reset");
      end
      if (last_rst_n) begin
        if (!last_ready && last_resp) begin
          check(seen_ready && seen_resp, "error_two_cycle", "ERROR first cycle not followed by the second");
        end
        if (seen_ready && seen_resp) begin
          check(!last_ready && last_resp, "error_two_cycle", "ERROR completed without its first cycle");
        end
      end
      if (seen_ready) begin
        wait_cycles = 0;
      end else begin
        wait_cycles++;
        check(wait_cycles <= WATCHDOG, "watchdog", "hreadyout low too long");
        if (wait_cycles > WATCHDOG) begin
          $display("%0d passed, %0d failed", checks_passed, checks_failed);
          $fatal(1, "bus hung");
        end
      end
      last_ready = seen_ready;
      last_resp = seen_resp;
      last_rst_n = seen_rst_n;

      // transfer progress at this edge
      // The master resets with the slave. Only an accepted transfer can have
      // taken effect; what was on the address bus or still queued is dropped.
      if (!seen_rst_n) begin
        if (data_valid) begin
          cut_transfer(data_phase);
        end
        if (address_valid) begin
          drop_transfer(address_phase);
        end
        while (to_issue.size() != 0) begin
          drop_transfer(to_issue.pop_front());
        end
        data_valid = 1'b0;
        address_valid = 1'b0;
      end else if (seen_ready) begin
        if (data_valid) begin
          finish_transfer(data_phase, seen_resp, seen_data, data_busy, data_cir);
        end
        data_valid = address_valid;
        data_phase = address_phase;
        data_busy = seen_busy;
        data_cir = seen_cir;
        data_first = 1'b1;
        address_valid = 1'b0;
        if (data_valid) begin
          status_of[data_phase.id] = 1;
          accept_edge[data_phase.id] = fab_edges;
        end
      end else if (data_valid && data_first) begin
        data_cir = data_cir && seen_cir;
        data_first = 1'b0;
      end

      #200;
      if (!address_valid && rst_fab_n && to_issue.size() != 0) begin
        address_phase = to_issue.pop_front();
        address_valid = 1'b1;
      end
      hsel = address_valid;
      htrans = address_valid ? 2'b10 : 2'b00;
      haddr = address_valid ? address_phase.addr : 12'($urandom);
      hwrite = address_valid ? address_phase.write : 1'($urandom);
      hsize = address_valid ? address_phase.size : 3'($urandom);
      if (seen_ready || !seen_rst_n) begin
        hwdata = (data_valid && data_phase.write) ? data_phase.wdata : $urandom;
      end
    end
  end

  // core reset as seen by the model, four fabric edges after the slave sees it
  reg [3:0] cir_delay = 4'd0;
  int       cir_rises = 0;

  always @(posedge clk_fab) begin
    cir_delay <= {cir_delay[2:0], fab_core_in_reset};
    if (cir_delay[2] && !cir_delay[3]) begin
      model_core_reset();
      cir_rises++;
    end
    if (!rst_fab_n) begin
      m_fab_seen = 1'b0;
      m_fab_enable = 1'b0;
      cir_delay <= 4'd0;
    end
  end

  // TEST TASKS
  task automatic wait_transfer(input int id);
    while (status_of[id] < 2) begin
      @(posedge clk_fab);
    end
  endtask

  task automatic wait_idle();
    while (to_issue.size() != 0 || address_valid || data_valid) begin
      @(posedge clk_fab);
    end
    @(posedge clk_fab);
  endtask

  task automatic write_register(input [11:0] address, input [31:0] data);
    int id;
    id = issue(1'b1, address, data);
    wait_transfer(id);
  endtask

  task automatic read_register(input [11:0] address, output [31:0] data);
    int id;
    id = issue(1'b0, address, 32'd0);
    wait_transfer(id);
    data = rdata_of[id];
  endtask

  task automatic touch(input bit write, input [11:0] address, input [31:0] data = 32'd0, input [2:0] size = 3'b010);
    int id;
    id = issue(write, address, data, size);
    wait_transfer(id);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) begin
      @(posedge clk_fab);
    end
  endtask

  task automatic check_irq();
    bit expected;
    fab_cycles(12);
    expected = (m_irq_status & m_irq_enable) != 3'd0 || (m_fab_seen && m_fab_enable);
    check(irq == expected, "irq", $sformatf("irq %0d, expected %0d", irq, expected));
  endtask

  task automatic check_state(input int weight_index = -1);
    touch(1'b0, A_CTRL);
    touch(1'b0, A_STATUS);
    touch(1'b0, A_IRQ_STATUS);
    touch(1'b0, A_IRQ_ENABLE);
    touch(1'b0, A_BLOCKS);
    touch(1'b0, A_BIN_OFFSET);
    touch(1'b0, A_SHIFT_SCHED);
    touch(1'b0, A_ERROR_COUNT);
    touch(1'b0, A_CONFIG);
    touch(1'b0, A_FAB_STATUS);
    touch(1'b0, A_FAB_IRQ_ENABLE);
    if (weight_index >= 0) begin
      touch(1'b0, 12'h404 + 12'(weight_index * 8));
      touch(1'b0, 12'h400 + 12'(weight_index * 8));
    end
    // both halves read alike for old and new word
    wt_alt_valid = 1'b0;
    check_irq();
  endtask

  task automatic set_busy(input bit value);
    wait_idle();
    busy_force = value;
    repeat (3) begin
      @(posedge clk_core);
    end
  endtask

  task automatic load_registers();
    write_register(A_IRQ_ENABLE, $urandom);
    write_register(A_BLOCKS, $urandom);
    write_register(A_BIN_OFFSET, $urandom);
    write_register(A_SHIFT_SCHED, $urandom);
    write_register(A_FAB_IRQ_ENABLE, $urandom);
  endtask

  task automatic wait_core_ready();
    while (core_in_reset || fab_core_in_reset) begin
      @(posedge clk_fab);
      #100;
    end
  endtask

  // DIRECTED TESTS
  task automatic test_reset_values();
    check_state(-1);
  endtask

  task automatic test_registers();
    reg [31:0] patterns [0:5];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;
    patterns[4] = 32'h0000_0109;
    patterns[5] = 32'h0000_0004;
    for (int p = 0; p < 6; p++) begin
      write_register(A_IRQ_ENABLE, patterns[p]);
      write_register(A_BLOCKS, patterns[p]);
      write_register(A_BIN_OFFSET, patterns[p]);
      write_register(A_SHIFT_SCHED, ~patterns[p]);
      write_register(A_FAB_IRQ_ENABLE, patterns[p]);
      write_register(A_CTRL, 32'hFFFF_FFFE);
      check_state(-1);
    end
    for (int value = 0; value < 16; value++) begin
      write_register(A_BLOCKS, 32'h1230 | value);
      touch(1'b0, A_BLOCKS);
    end
  endtask

  task automatic test_errors();
    bit [11:0] unmapped [0:9];
    unmapped[0] = 12'h024;
    unmapped[1] = 12'h028;
    unmapped[2] = 12'h3FC;
    unmapped[3] = 12'hC00;
    unmapped[4] = 12'hEFC;
    unmapped[5] = 12'hF08;
    unmapped[6] = 12'hFFC;
    unmapped[7] = 12'h800 + 12'(NUM_ENTRIES * 16);
    unmapped[8] = 12'hBFC;
    unmapped[9] = 12'h100;
    load_registers();
    for (int i = 0; i < 10; i++) begin
      touch(1'b0, unmapped[i]);
      touch(1'b1, unmapped[i], $urandom);
    end
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        touch(1'b1, A_IRQ_ENABLE, $urandom, 3'(size));
        touch(1'b0, A_IRQ_ENABLE, 32'd0, 3'(size));
        touch(1'b1, A_FAB_IRQ_ENABLE, 32'd1, 3'(size));
        touch(1'b1, 12'h404, $urandom, 3'(size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      touch(1'b1, A_BLOCKS + 12'(offset), $urandom);
      touch(1'b0, A_BLOCKS + 12'(offset));
      touch(1'b1, A_FAB_IRQ_ENABLE + 12'(offset), 32'd1);
    end
    touch(1'b1, A_STATUS, $urandom);
    touch(1'b1, A_CONFIG, $urandom);
    touch(1'b1, 12'h800, $urandom);
    touch(1'b1, 12'h80C, $urandom);
    check_state(-1);
  endtask

  task automatic test_weights_and_sums();
    for (int a = 0; a < 128; a++) begin
      write_register(12'h400 + 12'(a * 8), $urandom);
      write_register(12'h404 + 12'(a * 8), $urandom);
    end
    for (int a = 0; a < 128; a++) begin
      touch(1'b0, 12'h400 + 12'(a * 8));
      touch(1'b0, 12'h404 + 12'(a * 8));
    end
    // a high write reuses the staged low half
    write_register(12'h400 + 12'(5 * 8), 32'h1357_9BDF);
    write_register(12'h404 + 12'(5 * 8), 32'hFFFF_2468);
    write_register(12'h404 + 12'(6 * 8), 32'h0000_1111);
    touch(1'b0, 12'h400 + 12'(6 * 8));
    touch(1'b0, 12'h404 + 12'(6 * 8));
    for (int e = 0; e < NUM_ENTRIES + 2; e++) begin
      for (int word = 0; word < 4; word++) begin
        touch(1'b0, 12'h800 + 12'(e * 16 + word * 4));
      end
    end
  endtask

  task automatic test_busy();
    int starts;
    load_registers();
    write_register(A_IRQ_STATUS, 32'h7);
    set_busy(1'b1);
    write_register(A_BLOCKS, 32'd3);
    write_register(A_BIN_OFFSET, 32'h0AA);
    write_register(A_SHIFT_SCHED, 32'h055);
    starts = m_starts;
    write_register(A_CTRL, 32'd1);
    touch(1'b0, 12'h400);
    touch(1'b1, 12'h400, $urandom);
    touch(1'b1, 12'h404, $urandom);
    touch(1'b0, 12'h804);
    touch(1'b1, A_IRQ_ENABLE, 32'h4);
    touch(1'b1, A_ERROR_COUNT, 32'd0);
    check_state(-1);
    check(starts_seen == m_starts, "start_pulse", "start pulse while busy");
    write_register(A_IRQ_STATUS, 32'h4);
    set_busy(1'b0);
    write_register(A_CTRL, 32'd0);
    write_register(A_CTRL, 32'd1);
    repeat (4) begin
      @(posedge clk_core);
    end
    check(starts_seen == m_starts, "start_pulse", $sformatf("%0d start pulses, expected %0d", starts_seen, m_starts));
    check_state(-1);
  endtask

  task automatic test_events();
    int id;
    write_register(A_IRQ_ENABLE, 32'h7);
    write_register(A_IRQ_STATUS, 32'h7);
    write_register(A_ERROR_COUNT, 32'd0);
    check_irq();

    // single events, with the csr clock stopped right after them
    write_register(A_IRQ_ENABLE, 32'h1);
    done_asked++;
    fab_cycles(4);
    m_irq_status[0] = 1'b1;
    check_irq();
    check_state(-1);
    write_register(A_IRQ_ENABLE, 32'h2);
    abort_asked++;
    abort_asked++;
    fab_cycles(4);
    m_irq_status[1] = 1'b1;
    m_error_count = m_error_count + 16'd2;
    check_irq();
    write_register(A_IRQ_ENABLE, 32'h7);
    check_state(-1);
    write_register(A_IRQ_STATUS, 32'h1);
    check_state(-1);
    write_register(A_IRQ_STATUS, 32'h0);
    check_state(-1);
    write_register(A_IRQ_ENABLE, 32'h1);
    check_state(-1);
    write_register(A_IRQ_ENABLE, 32'h2);
    check_state(-1);

    // an event wins over the clear in the same cycle
    collide_done = 1'b1;
    write_register(A_IRQ_STATUS, 32'h3);
    collide_done = 1'b0;
    m_irq_status[0] = 1'b1;
    check_state(-1);

    // an abort in the cycle of the clear is not counted
    abort_asked++;
    fab_cycles(4);
    m_irq_status[1] = 1'b1;
    m_error_count = m_error_count + 16'd1;
    check_state(-1);
    collide_abort = 1'b1;
    write_register(A_ERROR_COUNT, 32'd0);
    collide_abort = 1'b0;
    m_irq_status[1] = 1'b1;
    check_state(-1);

    // saturation
    abort_asked = abort_asked + 65533;
    while (abort_asked != abort_given) begin
      @(posedge clk_core);
    end
    m_error_count = 16'hFFFD;
    check_state(-1);
    abort_asked = abort_asked + 4;
    fab_cycles(8);
    m_error_count = 16'hFFFF;
    check_state(-1);
    write_register(A_ERROR_COUNT, 32'hFFFF_FFFF);
    check_state(-1);

    // fabric interrupt enable alone
    write_register(A_IRQ_STATUS, 32'h7);
    write_register(A_FAB_IRQ_ENABLE, 32'h1);
    check_state(-1);
    write_register(A_FAB_STATUS, 32'h1);
    check_state(-1);
    write_register(A_FAB_IRQ_ENABLE, 32'h0);

    // a run
    run_auto = 1'b1;
    write_register(A_BLOCKS, 32'd5);
    write_register(A_CTRL, 32'd1);
    repeat (6) begin
      @(posedge clk_core);
    end
    check(seq_busy, "start_pulse", "no run after START");
    id = issue(1'b0, A_STATUS, 32'd0, 3'b010, 1'b1);
    wait_transfer(id);
    write_register(A_BIN_OFFSET, 32'h33);
    while (seq_busy) begin
      @(posedge clk_core);
    end
    m_irq_status[0] = 1'b1;
    check_state(-1);
    check(starts_seen == m_starts, "start_pulse", $sformatf("%0d start pulses, expected %0d", starts_seen, m_starts));
    run_auto = 1'b0;
    write_register(A_IRQ_STATUS, 32'h7);
    check_state(-1);
  endtask

  task automatic test_pipelined();
    int ids [$];
    bit [11:0] address;
    bit [2:0] size;
    // back-to-back fabric write and read, the read right after the write
    for (int i = 0; i < 8; i++) begin
      void'(issue(1'b1, A_FAB_IRQ_ENABLE, 32'(i & 1)));
      void'(issue(1'b0, A_FAB_IRQ_ENABLE, 32'd0));
      void'(issue(1'b1, A_FAB_STATUS, 32'd1));
      void'(issue(1'b0, A_FAB_STATUS, 32'd0));
      void'(issue(1'b1, A_IRQ_ENABLE, 32'(i)));
      void'(issue(1'b0, A_IRQ_ENABLE, 32'd0));
    end
    wait_idle();
    // random traffic
    for (int i = 0; i < (QUICK ? 300 : 3000); i++) begin
      case ($urandom_range(9))
        0, 1: address = 12'h000 + 12'($urandom_range(10) * 4);
        2, 3: address = 12'h400 + 12'($urandom_range(255) * 4);
        4: address = 12'h800 + 12'($urandom_range(NUM_ENTRIES * 4 + 3) * 4);
        5: address = 12'hF00 + 12'($urandom_range(3) * 4);
        6: address = 12'($urandom);
        default: address = 12'h000 + 12'($urandom_range(8) * 4);
      endcase
      size = ($urandom_range(15) == 0) ? 3'($urandom) : 3'b010;
      if ($urandom_range(15) == 0) begin
        address[1:0] = 2'($urandom);
      end
      if (address == A_CTRL) begin
        void'(issue(1'b1, address, 32'd0, size));
      end else begin
        void'(issue(1'($urandom), address, $urandom, size));
      end
      if ($urandom_range(3) == 0) begin
        wait_idle();
      end
      if ($urandom_range(99) == 0) begin
        set_busy(!busy_force);
      end
    end
    set_busy(1'b0);
    check_state(-1);
  endtask

  // RESET SWEEPS
  localparam integer KIND_READ = 0;
  localparam integer KIND_WRITE = 1;
  localparam integer KIND_WEIGHT_WRITE = 2;
  localparam integer KIND_WEIGHT_READ = 3;

  int weight_index = 17;
  int first_cycle_hits = 0;

  function automatic int start_kind(input int kind, input bit lenient);
    int first;
    case (kind)
      KIND_READ: first = issue(1'b0, A_BLOCKS, 32'd0, 3'b010, lenient);
      KIND_WRITE: first = issue(1'b1, A_BIN_OFFSET, $urandom, 3'b010, lenient);
      KIND_WEIGHT_WRITE: begin
        first = issue(1'b1, 12'h400 + 12'(weight_index * 8), $urandom, 3'b010, lenient);
        if (!lenient) begin
          void'(issue(1'b1, 12'h404 + 12'(weight_index * 8), $urandom, 3'b010, lenient));
        end
      end
      default: first = issue(1'b0, 12'h404 + 12'(weight_index * 8), 32'd0, 3'b010, lenient);
    endcase
    start_kind = first;
  endfunction

  task automatic fab_reset_case(input int kind, input int offset, input int width);
    int first;
    int after;
    bit [31:0] value;
    weight_index = $urandom_range(127);
    write_register(12'h400 + 12'(weight_index * 8), $urandom);
    write_register(12'h404 + 12'(weight_index * 8), $urandom);
    load_registers();
    wait_idle();
    first = start_kind(kind, 1'b0);
    if (offset < 0) begin
      // reset sampled at the edge that would take the address phase
      while (!address_valid) begin
        #50;
      end
      #50;
      rst_fab_n = 1'b0;
    end else begin
      while (status_of[first] == 0) begin
        @(posedge clk_fab);
        #100;
      end
      repeat (offset) begin
        @(posedge clk_fab);
      end
      #50;
      rst_fab_n = 1'b0;
    end
    repeat (width) begin
      @(posedge clk_fab);
    end
    // a transfer in the first cycle after the reset
    #20;
    value = $urandom;
    after = issue(1'b1, A_SHIFT_SCHED, value);
    void'(issue(1'b0, A_SHIFT_SCHED, 32'd0));
    #30;
    rst_fab_n = 1'b1;
    wait_transfer(after);
    check(response_of[after] == 1'b0, "first_access", "write after the fabric reset refused");
    wait_idle();
    check_state(weight_index);
  endtask

  task automatic core_reset_case(input int kind, input int offset_ps, input int width, input bit stream);
    int first;
    int second;
    int after;
    int opened;
    int open_edge;
    int rises;
    weight_index = $urandom_range(127);
    write_register(12'h400 + 12'(weight_index * 8), $urandom);
    write_register(12'h404 + 12'(weight_index * 8), $urandom);
    load_registers();
    wait_idle();
    if (stream) begin
      first = issue(1'b0, A_IRQ_ENABLE, 32'd0, 3'b010, 1'b1);
      for (int i = 0; i < 24; i++) begin
        void'(issue(1'($urandom), ($urandom_range(1) == 0) ? A_IRQ_ENABLE : A_SHIFT_SCHED, $urandom, 3'b010, 1'b1));
      end
    end else begin
      first = start_kind(kind, 1'b1);
    end
    rises = cir_rises;
    fork
      begin
        while (status_of[first] == 0) begin
          @(posedge clk_fab);
        end
        #(offset_ps);
        @(posedge clk_core);
        #50;
        rst_core_n = 1'b0;
        if ($test$plusargs("debug")) begin
          $display("%0d: core reset, kind %0d offset %0d width %0d", $time / 1000, kind, offset_ps, width);
        end
        repeat (width) begin
          @(posedge clk_core);
        end
        #50;
        rst_core_n = 1'b1;
        // a transfer in the first cycle after the reset pin rises
        @(posedge clk_fab);
        after = issue(1'b1, A_IRQ_ENABLE, 32'h7, 3'b010, 1'b1);
      end
      begin
        if (kind == KIND_WEIGHT_WRITE && !stream) begin
          wait_transfer(first);
          if (response_of[first] == 1'b0) begin
            second = issue(1'b1, 12'h404 + 12'(weight_index * 8), $urandom, 3'b010, 1'b1);
            wait_transfer(second);
          end
        end
      end
      begin
        // and one in the first cycle in which the core window is open again
        for (int i = 0; i < 400 && (status_of[first] == 0 || !fab_core_in_reset); i++) begin
          @(posedge clk_fab);
          #100;
        end
        while (fab_core_in_reset) begin
          @(posedge clk_fab);
          #100;
        end
        open_edge = fab_edges;
        opened = issue(1'b1, A_BLOCKS, $urandom);
        void'(issue(1'b0, A_BLOCKS, 32'd0));
        wait_transfer(opened);
      end
    join
    wait_idle();
    check(cir_rises == rises + 1, "core_reset_seen", "the fabric side did not see the core reset once");
    check(response_of[opened] == 1'b0, "first_access", "write after the core reset refused");
    if (accept_edge[opened] == open_edge + 1) begin
      first_cycle_hits++;
    end
    check_state(weight_index);
    write_register(A_FAB_STATUS, 32'h1);
  endtask

  task automatic test_fab_resets();
    int repeats;
    repeats = QUICK ? 1 : 4;
    for (int kind = 0; kind < 4; kind++) begin
      for (int width = 1; width <= 3; width++) begin
        for (int offset = -1; offset < 26; offset++) begin
          for (int r = 0; r < repeats; r++) begin
            fab_reset_case(kind, offset, (width == 3) ? 6 : width);
          end
        end
      end
    end
    // back-end accesses that outlast the wait after a fabric reset
    responder_slow = 100;
    for (int kind = KIND_WEIGHT_WRITE; kind <= KIND_WEIGHT_READ; kind++) begin
      for (int offset = 0; offset < 20; offset++) begin
        fab_reset_case(kind, offset, 1);
      end
    end
    responder_slow = 20;
  endtask

  task automatic test_core_resets();
    int step;
    step = QUICK ? 1733 : 373;
    for (int kind = 0; kind < 4; kind++) begin
      for (int width = 0; width < 3; width++) begin
        for (int offset = 0; offset < 48000; offset += step) begin
          core_reset_case(kind, offset, (width == 2) ? 20 : width + 1, 1'b0);
        end
      end
    end
    for (int offset = 0; offset < 60000; offset += step) begin
      core_reset_case(KIND_READ, offset, 1, 1'b1);
    end
  endtask

  // Backstop for a bench that waits on something that never comes.
  initial begin
    #(QUICK ? 64'd2_000_000_000 : 64'd6_000_000_000);
    check(1'b0, "watchdog", "simulation time limit");
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    $fatal(1, "time limit");
  end

  // MAIN
  initial begin
    int seed;
    int tests;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    tests = 'hFF;
    void'($value$plusargs("tests=%h", tests));
    rst_fab_n = 1'b0;
    rst_core_n = 1'b0;
    repeat (4) begin
      @(posedge clk_fab);
    end
    #50;
    rst_fab_n = 1'b1;
    @(posedge clk_core);
    #50;
    rst_core_n = 1'b1;

    // the first transfer waits for the core to leave its reset
    void'(issue(1'b0, A_IRQ_ENABLE, 32'd0, 3'b010, 1'b1));
    wait_idle();
    wait_core_ready();
    write_register(A_FAB_STATUS, 32'h1);
    test_reset_values();
    if (tests[0]) begin
      test_registers();
      test_errors();
      test_weights_and_sums();
      $display("registers, errors, weights and sums done at %0d ns", $time / 1000);
      $display("data phase cycles: register read %0d to %0d, register write %0d to %0d", cycles_least[0],
               cycles_most[0], cycles_least[1], cycles_most[1]);
      $display("data phase cycles: weight read %0d to %0d, weight write %0d to %0d (back end 1 to 6 cycles)",
               cycles_least[2], cycles_most[2], cycles_least[3], cycles_most[3]);
    end
    if (tests[1]) begin
      test_busy();
      test_events();
      $display("busy and events done at %0d ns", $time / 1000);
    end
    if (tests[2]) begin
      test_pipelined();
      $display("pipelined traffic done at %0d ns", $time / 1000);
    end
    responder_slow = 20;
    if (tests[3]) begin
      test_fab_resets();
      $display("fabric reset sweep done at %0d ns", $time / 1000);
    end
    if (tests[4]) begin
      test_core_resets();
    end
    $display("core reset sweep done at %0d ns, %0d accesses in the first open cycle", $time / 1000,
             first_cycle_hits);
    check(starts_seen == m_starts, "start_pulse", $sformatf("%0d start pulses, expected %0d", starts_seen, m_starts));
    check(checks_passed > 200, "bench", "too few checks ran");
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed != 0) begin
      $fatal(1, "register path bench failed");
    end
    $finish;
  end

endmodule
