#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import NetlistError, fail, read_netlist

SCAN_FLOP = re.compile(r'^SDF[HL]x')
FLOP = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)')
CLOCK_GATE = re.compile(r'^ICG')
BUFFER = re.compile(r'^(BUF|HB\d)')
INVERTER = re.compile(r'^(INV|CKINV)')
OUTPUTS = ('Y', 'GCLK', 'QN', 'Q', 'CON', 'SN', 'H', 'L')
WALK_CYCLES = 64
EXTRA_CYCLES = 128


class Netlist:
    def __init__(self, cells, assigns):
        self.cells = {name: (master, pins) for master, name, pins in cells}
        alias = dict(assigns)
        self.resolve = lambda net: alias.get(net, net)
        self.driver = {}
        self.loads = {}
        for master, name, pins in cells:
            for pin, net in pins.items():
                net = self.resolve(net)
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in assigns:
            self.loads.setdefault(right, []).append((left, None))

    def net(self, name, pin):
        return self.resolve(self.cells[name][1].get(pin, ''))


# Scan inputs reached from a net through buffers and inverters, with their inversion.
def scan_loads(netlist, net, ports, inverted=0, seen=None):
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    if net in ports:
        found.append(('port', net, inverted))
    for name, pin in netlist.loads.get(net, []):
        if pin is None:
            found += scan_loads(netlist, name, ports, inverted, seen)
            continue
        master = netlist.cells[name][0]
        if SCAN_FLOP.match(master) and pin == 'SI':
            found.append(('flop', name, inverted))
        elif BUFFER.match(master) and pin == 'A':
            found += scan_loads(netlist, netlist.net(name, 'Y'), ports, inverted, seen)
        elif INVERTER.match(master) and pin == 'A':
            found += scan_loads(netlist, netlist.net(name, 'Y'), ports, 1 - inverted, seen)
    return found


def clock_root(netlist, net, memo, depth=0):
    if net in memo:
        return memo[net]
    root = None
    if net in ('clk_core', 'clk_fab'):
        root = net
    elif net in netlist.driver and depth < 64:
        name, _ = netlist.driver[net]
        master = netlist.cells[name][0]
        if CLOCK_GATE.match(master):
            root = clock_root(netlist, netlist.net(name, 'CLK'), memo, depth + 1)
        elif BUFFER.match(master) or INVERTER.match(master):
            root = clock_root(netlist, netlist.net(name, 'A'), memo, depth + 1)
    memo[net] = root
    return root


def trace(netlist, chains):
    ports = {f'scan_out[{chain}]' for chain in range(chains)}
    traced = []
    owner = {}
    problems = []
    for chain in range(chains):
        flops = []
        inverted = 0
        net = netlist.resolve(f'scan_in[{chain}]')
        where = f'scan_in[{chain}]'
        while True:
            found = scan_loads(netlist, net, ports)
            if not found and not flops:
                problems.append(f'chain {chain}: not found, {where} reaches no scan input')
                break
            if not found:
                problems.append(f'chain {chain}: broken after {where}, whose output reaches no scan input or scan_out')
                break
            if len(found) > 1:
                targets = ', '.join(target for _, target, _ in found[:4])
                problems.append(f'chain {chain}: forks after {where} into {targets}')
                break
            kind, target, extra = found[0]
            if kind == 'port':
                if target != f'scan_out[{chain}]':
                    problems.append(f'chain {chain}: ends on {target}')
                inverted ^= extra
                break
            if target in owner:
                problems.append(f'chain {chain}: reaches {target} again, already in chain {owner[target]}')
                break
            owner[target] = chain
            flops.append(target)
            inverted ^= extra ^ 1
            net = netlist.net(target, 'QN')
            where = target
        traced.append((flops, inverted))
    return traced, owner, problems


def bench(lengths, inversions, cycles):
    chains = len(lengths)
    length_list = ', '.join(str(length) for length in lengths)
    inversion_list = ', '.join(str(inverted) for inverted in inversions)
    return f'''`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int WALK = {WALK_CYCLES};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERTED [CHAINS] = '{{{inversion_list}}};

  logic        shift_clock = 1'b0;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire         ref_tready;
  wire         fb_tready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;

  // 250 MHz shift clock on both clock ports
  always #2.0 shift_clock = ~shift_clock;

  dpd_lse dut (
    .clk_core   (shift_clock),
    .clk_fab    (shift_clock),
    .rst_core_n (1'b1),
    .rst_fab_n  (1'b1),
    .ref_tdata  (32'd0),
    .ref_tvalid (1'b0),
    .ref_tready (ref_tready),
    .fb_tdata   (32'd0),
    .fb_tvalid  (1'b0),
    .fb_tready  (fb_tready),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hburst     (3'b000),
    .hprot      (4'b0011),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERNS
  // A walking one, a walking zero, then a pseudo-random stream of its own for each chain.
  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];

  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
      for (int t = 0; t < CYCLES; t++) begin
        if (t < WALK / 2) begin
          pattern[chain][t] = t % 16 == chain;
        end else if (t < WALK) begin
          pattern[chain][t] = t % 16 != chain;
        end else begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[chain][t] = state[0];
        end
      end
    end
  end

  // SHIFT AND COMPARE
  // After edge k the chain output carries the bit that went in at edge k - LENGTH + 1.
  initial begin
    bit expected;
    int failed;
    #0;
    for (int k = 0; k < CYCLES; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][k];
      @(posedge shift_clock);
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k < LENGTH[chain] - 1) continue;
        expected = pattern[chain][k - LENGTH[chain] + 1] ^ INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 4)
            $display("chain %0d: bit %0d out at shift %0d is %b, expected %b",
                     chain, k - LENGTH[chain] + 1, k, scan_out[chain], expected);
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d errors", chain, LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != CYCLES - LENGTH[chain] + 1) failed++;
    end
    if (failed == 0) $display("SCAN FLUSH PASS");
    else $display("SCAN FLUSH FAIL: %0d chains", failed);
    $finish;
  end

endmodule
'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')  # flat netlist to check
    parser.add_argument('--bench', required=True, help='testbench to write')
    parser.add_argument('--top', default='dpd_lse')
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--fab-chains', type=int, default=1, help='the last chains, on clk_fab')
    args = parser.parse_args()

    try:
        cells, assigns = read_netlist(args.netlist, args.top)
    except (NetlistError, OSError) as error:
        fail(str(error))
    netlist = Netlist(cells, assigns)

    traced, owner, problems = trace(netlist, args.chains)

    # CLOCKS
    memo = {}
    print('chain  flops  inverted  clock     first flop / last flop')
    for chain, (flops, inverted) in enumerate(traced):
        wanted = 'clk_fab' if chain >= args.chains - args.fab_chains else 'clk_core'
        clocks = {}
        for name in flops:
            root = clock_root(netlist, netlist.net(name, 'CLK'), memo)
            clocks.setdefault(root, []).append(name)
        names = ', '.join(sorted(str(root) for root in clocks)) or '-'
        ends = f'{flops[0]} / {flops[-1]}' if flops else '-'
        print(f'{chain:5}  {len(flops):5}  {"yes" if inverted else "no":8}  {names:8}  {ends}')
        for root, names_on in clocks.items():
            if root != wanted:
                problems.append(f'chain {chain}: {len(names_on)} flops on {root or "no clock port"} ({names_on[0]}), '
                                f'the chain must be on {wanted} alone')

    # FLOPS LEFT OUT
    loose = sorted(name for name, (master, _) in netlist.cells.items() if FLOP.match(master) and name not in owner)
    if loose:
        problems.append(f'{len(loose)} flops are in no chain, first {", ".join(loose[:3])}')
    total = sum(len(flops) for flops, _ in traced)
    print(f'{total} scan flops in {args.chains} chains, {len(loose)} flops outside them')

    if problems:
        for problem in problems:
            print(f'FAIL: {problem}')
        sys.exit(1)

    lengths = [len(flops) for flops, _ in traced]
    cycles = 2 * max(lengths) + EXTRA_CYCLES
    with open(args.bench, 'w') as handle:
        handle.write(bench(lengths, [inverted for _, inverted in traced], cycles))
    print(f'wrote {args.bench}: {cycles} shift cycles')


if __name__ == '__main__':
    main()
