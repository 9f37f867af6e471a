Release 2.5: four-state reset of the final netlist
==================================================

Release 2.5's bridge keeps its handshake registers without a reset (``port_seen``,
``ask``, ``one_change`` and ``reset_shown`` in clk_core, ``answer`` in clk_fab), so
that the handshake survives a core reset and a fabric reset alone. In a four-state
simulation that starts with every register unknown, those registers never take a
value: ``ask`` is loaded from the answer's synchronizer and ``answer`` from ask's, and
the level to the fabric (``core_held``) depends on ``reset_shown``. This record gives
the check that shows it on the final netlist, its results on releases 2.4 and 2.5,
and the changes of the bridge that were tried in the work tree to mend it. None of
them passed the bridge proof's check 5, so no release supersedes release 2.5 and the
defect stays open (README, Open points).

The check
---------

``make reset-x-netlist`` (``tools/sim.mk``) runs the project's four-state reset bench,
``tests/reset_x/reset_x_tb.sv``, on a layout's netlist (written from the final DEF as
the other netlist checks do), with the kit's cell models and the macro models of
``tb/models``, every register unknown at time 0 and no start values. It runs the
bench twice:

* ``+powerup``: both resets are low from time 0 while both clocks run (clk_core
  813.8 ps, clk_fab 2,500 ps), as the integration notes ask at power-up. After three
  clk_fab edges ``rst_core_n`` is held low for one more clk_core edge and released,
  then ``rst_fab_n`` for one more clk_fab edge (``+core_first``), or the other way
  round (``+fabric_first``).
* 40 clk_core cycles later the control outputs (``ref_tready``, ``fb_tready``,
  ``hreadyout``, ``hresp``, ``irq``) are checked for 200 cycles, then STATUS and the
  other eleven addresses of the bench are read, each with a wait of up to 200 clk_fab
  cycles. ``+values`` also checks that each read completes OKAY with its reset value
  (STATUS 0, BLOCKS 1, SHIFT_SCHED 0x1FF, CONFIG 0x1405 with ``+config=1405``, the
  SUM words 0, ``FAB_STATUS`` 1, the others 0).
* ``scan_out`` is left out (``+no_scan_out``): in functional mode each bit follows
  the last flop of a scan chain, and in releases 2.4 and 2.5 (release 2.2's chains)
  two chains end in registers without a reset, so ``scan_out[1:0]`` is unknown
  after reset. Without ``+no_scan_out`` the core-first run reports 200 unknown values
  of ``scan_out`` on release 2.4's netlist and nothing else, and 200 more on release
  2.5's.

Results
-------

Run on 2026-12-23 in the work tree at commit ``499a369`` (the check's commit), on
release 2.4's and release 2.5's final layouts as ``make r24-layout`` and ``make
r25-layout`` rebuilt them from the same sources that runs s14 and s16 signed off.

==========================  ===========  ===================================================
target                      order        result
==========================  ===========  ===================================================
``r24-reset-x-netlist``     core first   RESET-X PASS, every read OKAY with its reset value
\                           fabric first RESET-X PASS
``r25-reset-x-netlist``     core first   RESET-X FAIL: 36 unknown or wrong values; each of
                                         the 12 reads times out with ``hresp`` and
                                         ``hrdata`` unknown
\                           fabric first RESET-X FAIL: 36, the same
==========================  ===========  ===================================================

Release 2.5's target is kept as a listed miss, outside ``make ci`` and the release. The
RTL form, ``make r25-reset-x``, passes, because the RTL's ``if`` statements take an
unknown condition as false.

Changes tried
-------------

Each change below was written on release 2.5's ``reg_bridge.v`` in the work tree and
is not in the repository. Each was run in the bridge proof (``make -C
tests/cases/bridge_proof prove RESET_SEEN=1``, checks 1 to 5 from zeros). Several
were also run in a probe of the four-state start: ``reg_bridge.v`` and ``sync_2ff.v``
synthesized to generic gates by Yosys, the rest of the block as RTL, the bench above in
both orders; and in ``core_reset_end``, ``core_reset_stale`` and run 7 of the bench
list on the RTL. Every one probed passed the four-state probe in both orders, and
every one run in the benches passed them (``core_reset_end`` with 24,553 or 24,554
checks and no error), because no bench run meets the cases below. Every one failed
check 5 of the proof, within seconds to a few minutes of the solver's time, with a
core reset whose level fell before the fabric had taken it from a sample that follows
the reset.

All of them give the fabric a mark that its answer may be compared (``valid``,
cleared by a fabric reset, synchronized into clk_core), and the core compares the
answer only while it sees the mark. Where the core meets a cleared mark, as after
power-up, it must give ``ask`` a value without reading the unknown answer, or the
fabric must give ``answer`` one:

* **Ask set to 1 where the mark is clear** (at any edge of the stretched level, or
  only at the port register and R1 + 1, waiting for two or three changes): the change
  of ``ask`` that this makes comes on top of the two that a handshake may make, so a
  later core reset that follows at once can meet two changes of the answer from
  samples taken before it, where the handshake allows for one.
* **Answer held at 0 in and after the fabric reset until the fabric takes ask**
  (with the core asking for the opposite of what it sees at R1 + 1): the core can read
  that 0 while the fabric's answer has already moved on, and so ask for a value that
  the answer already has, which it then takes for a change.
* **The handshake started over as in release 2.4** (``ask`` set to 0, then answers
  0, 1, 0 and 1, and also with six and eight answers): it can end while samples of
  its own earlier asks are still on their way, and the next core reset, which needs
  one change, ends on one of them.
* **A restart line to the fabric**, on which the fabric shows the answer opposite to
  ask and marks it valid: a later restart can end on the showing of an earlier one
  that the fabric made after a fabric reset.
* **A pause for the fabric's flush** (the core holds ``ask`` at 0 and the fabric holds
  ``answer`` at 0 and takes no ask until its flush has ended): release 1.1's flush can
  end on the core's answer to an earlier flush that a second fabric reset cut, so the
  fabric takes ask again while samples of an ask that the core made between the two
  flushes are still on their way. With a line from the core that shows the pause,
  which the fabric must see low after its flush rose and high after it ended before
  it takes ask again, and with two changes after every pause, the core can still run
  for a few edges between a flush that a fabric reset cut and the next one, and the
  fabric then takes two asks of that run that precede the last core reset.

In each case the value that makes the four-state start known is a change that no
sample after the core reset made, and where a fabric reset meets a core reset, which
the proof's environment allows at any point, it ends a later core reset early. A mend
needs a way for the bridge to agree on ``ask`` and ``answer`` again after a fabric
reset that an acknowledgement still on its way from before that reset cannot fool,
and still ends the level at R1 + 19 at the specified clocks. None was found in this
session.

What stays
----------

* Release 2.5 is the current release of the grade, and its netlist needs a start
  value for the five handshake registers in a four-state simulation (integration
  notes, Releases 2.2 to 2.5). The own power check and the views' power run give
  every register without a reset a random start value (seed 25).
* ``make r25-reset-x-netlist`` fails and ``make r24-reset-x-netlist`` passes; both run
  on demand.
