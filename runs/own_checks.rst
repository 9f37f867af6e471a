Own checks on the signed-off layout
===================================

``make own-checks`` runs our own scripts for the targets the sign-off
command does not measure, and ``make signoff`` runs them after the whole
sign-off run, together with the proof of the final netlist. The figures
below are from run s6, ``make signoff`` from a clean clone of ``8f267da``;
run s4 gave the same figures on the same layout. Each check also ran on its
bad input. On the layout of r2, before the clean rebuilds, the scan flush
and the power ratio first read the placed design, because the layout was
then chosen by date; the choice now takes the routed design wherever it
exists.

=======================  ======================================  ==========  ======
check                    figure                                  limit       result
=======================  ======================================  ==========  ======
equivalence-final        final netlist EQUIVALENT to the RTL,    proved      pass
                         1,013 compare points, scan_en at 0
equivalence-final-test   irq output buffer made an inverter                  fails
reset-x                  no unknown output or register after     none        pass
                         one-cycle resets from all-X
reset-x-test             fails on a copy with BLOCKS unreset                 fails
latency                  L = 550 to 551 cycles                   554         pass
slvt, SLVT share         10.68% (5,870 of 54,941 cells)          32%         pass
slvt, gated flops        99.18% (85 of 10,353 free)              95%         pass
check-floorplan          53.91% start, aspect 1.398, pins,       54%, 1.4    pass
                         macros, chains, layers
scan-flush               8 chains (7 x 1,479, 141), 0 errors     none        pass
scan-flush-test          three damaged netlists                              fail
power-ratio              0.937 of 30.616 mW, 3.06%, TT,          12%         pass
                         extracted parasitics, 100% annotated
power-ratio-test         wrong scope, swapped windows                        fail
=======================  ======================================  ==========  ======

This block is flat, so flat timing across a hierarchy does not apply.
