#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${1:-$root/build/unit_regpath}/mutants
only=${2:-}
failures=0
count=0

mutant() {
  name=$1
  file=$2
  expected=$3
  shift 3
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    return
  fi
  count=$((count + 1))
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/ahb_slave.v "$root"/rtl/reg_bridge.v "$root"/rtl/csr.v "$root"/rtl/sync_2ff.v "$dir/rtl/"
  sed "$@" "$root/rtl/$file" > "$dir/rtl/$file"
  if cmp -s "$root/rtl/$file" "$dir/rtl/$file"; then
    echo "$name: FAIL, the mutation did not apply"
    failures=$((failures + 1))
    return
  fi
  RTL_DIR=$dir/rtl "$here/run.sh" "$dir" -GQUICK=1 > "$dir/output.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    echo "$name: FAIL, the testbench passed"
    failures=$((failures + 1))
  elif grep -q "CHECK $expected FAILED" "$dir/run.log"; then
    echo "$name: caught by $expected ($(grep -c 'FAILED' "$dir/run.log") failures)"
  else
    echo "$name: FAIL, not caught by $expected: $(grep -o 'CHECK [a-z_]* FAILED' "$dir/run.log" | sort -u | tr '\n' ' ')"
    failures=$((failures + 1))
  fi
}

# csr
mutant blocks_clip csr.v read_data \
  -e "s/core_wdata\[3:0\] > 4'd8/core_wdata[3:0] > 4'd9/"
mutant shift_reset csr.v read_data \
  -e "s/cfg_shift_sched <= 9'h1FF;/cfg_shift_sched <= 9'h0FF;/"
mutant clear_priority csr.v read_data \
  -e "s/(irq_status \& ~irq_clear) | irq_event/(irq_status | irq_event) \& ~irq_clear/"
mutant count_priority csr.v read_data \
  -e "s/end else if (register_write \&\& hit_error_count) begin/end else if (1'b0) begin/"
mutant count_wraps csr.v read_data \
  -e "s/stream_error \&\& error_count != 16'hFFFF/stream_error/"
mutant no_config_ignored csr.v read_data \
  -e "s/irq_event = {ignored, /irq_event = {1'b0, /"
mutant config_writable csr.v response \
  -e "s/read_only = hit_status || hit_config || in_sums/read_only = hit_status || in_sums/"
mutant weights_while_busy csr.v backend \
  -e "s/ || (busy \&\& (in_weights || in_sums))//"
mutant start_while_busy csr.v start_pulse \
  -e "s/start <= apply \&\& start_write;/start <= register_write \&\& start_write;/"
mutant late_irq csr.v irq \
  -e "s/irq_core <= |(irq_status_next \& irq_enable_next);/irq_core <= |(irq_status \& irq_enable);/"
mutant long_sum_request csr.v pulse \
  -e "s/sum_req <= sum_read;/sum_req <= sum_read || (sum_req \&\& !sum_ack);/"

# bridge
mutant late_active reg_bridge.v gate \
  -e "s/            core_active <= 1'b1;/            core_active <= 1'b0;/" \
  -e "s/          core_req <= 1'b1;/          core_req <= 1'b1; core_active <= 1'b1;/"
mutant no_holdoff reg_bridge.v read_data \
  -e "s/localparam HOLDOFF = 3'd7;/localparam HOLDOFF = 3'd0;/"
mutant no_busy_wait reg_bridge.v read_data \
  -e "s/ \&\& !busy_seen \&\& / \&\& /"
mutant always_armed reg_bridge.v read_data \
  -e "s/      armed <= 1'b0;/      armed <= 1'b1;/"
mutant no_abort reg_bridge.v watchdog \
  -e "s/wire abort = waiting \&\& fab_core_in_reset;/wire abort = 1'b0;/"
mutant reset_missed reg_bridge.v core_reset_seen \
  -e "s/    .d   (core_in_reset),/    .d   (1'b0),/" \
  -e "s/    .RESET_VALUE (1'b1)/    .RESET_VALUE (1'b0)/"
mutant false_reset reg_bridge.v first_access \
  -e "s/  sync_2ff u_reset_sync (/  sync_2ff #(.RESET_VALUE (1'b1)) u_reset_sync (/" \
  -e "s/localparam HOLDOFF = 3'd7;/localparam HOLDOFF = 3'd1;/"
mutant held_reset reg_bridge.v read_data \
  -e "s/    if (raise) begin/    if (rst_fab) begin held_addr <= 10'd3; held_write <= 1'b1; held_wdata <= 32'd0; end else if (raise) begin/"

# slave
mutant one_cycle_error ahb_slave.v error_two_cycle \
  -e "s/hreadyout <= !bridge_error;/hreadyout <= 1'b1;/"
mutant busy_in_reset ahb_slave.v reset_outputs \
  -e "0,/hreadyout <= 1'b1;/s//hreadyout <= 1'b0;/"
mutant stale_fab_read ahb_slave.v read_data \
  -e "s/hrdata <= {31'd0, enable_next};/hrdata <= {31'd0, fab_irq_enable};/"
mutant no_fab_irq ahb_slave.v irq \
  -e "s/irq <= irq_core || (core_reset_seen \&\& fab_irq_enable);/irq <= irq_core;/"
mutant late_first_access ahb_slave.v read_data \
  -e "s/wire rst = !rst_fab_n;/wire rst = !rst_fab_n; reg waking; always @(posedge clk) waking <= rst;/" \
  -e "s/hsel \&\& htrans\[1\] \&\& hready;/hsel \&\& htrans[1] \&\& hready \&\& !waking;/"

echo "$count mutants, $failures not caught"
[ $failures -eq 0 ]
