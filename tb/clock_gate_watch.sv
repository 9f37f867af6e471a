`timescale 1ns/1ps

// The csr, weights and sums gates may open for a register access; the other six only for a run.
module clock_gate_watch (
  input wire clock,
  input wire enable,
  input wire test_enable
);
  bit    named = 1'b0;
  bit    register_gate = 1'b0;
  bit    enable_seen = 1'b0;
  bit    open_before = 1'b0;
  string name;

  function automatic bit name_has(input string text);
    for (int i = 0; i + text.len() <= name.len(); i++)
      if (name.substr(i, i + text.len() - 1) == text) return 1'b1;
    return 1'b0;
  endfunction

  // The enable sampled here is the one the gate's latch holds at the next rising edge.
  always @(negedge clock) begin
    if (!named) begin
      named = 1'b1;
      name = $sformatf("%m");
      register_gate = name_has("u_cg_csr") || name_has("u_cg_weights") || name_has("u_cg_sums");
      gate_watch::gates++;
      if (register_gate) gate_watch::register_gates++;
    end
    if (gate_watch::engine_idle && (gate_watch::bus_quiet || !register_gate) && open_before) begin
      gate_watch::openings++;
      if (gate_watch::openings <= 10 && gate_watch::bus_quiet)
        $display("ERROR at %0.3f ns: clock gate %s open at a clk_core edge with the engine idle and the bus quiet", $realtime, name);
      else if (gate_watch::openings <= 10)
        $display("ERROR at %0.3f ns: clock gate %s open at a clk_core edge with the engine idle", $realtime, name);
      if (gate_watch::openings == 1) gate_watch::first_opening = $sformatf("%s at %0.3f ns", name, $realtime);
    end
    open_before = enable !== 1'b0 || test_enable !== 1'b0;
    if (enable === 1'b1 && !enable_seen) begin
      enable_seen = 1'b1;
      gate_watch::gates_enabled++;
    end
  end
endmodule

// The nine unit gates are the only instances of this cell; synthesis builds its leaf gates from another.
bind ICGx2_ASAP7_75t_R clock_gate_watch gate_watch_probe (.clock(CLK), .enable(ENA), .test_enable(SE));
