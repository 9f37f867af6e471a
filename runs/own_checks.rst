Own checks on the signed-off layout
===================================

``make own-checks`` runs our own scripts for the targets the sign-off
command does not measure. They were run on the routed layout of run r2 (the
one that run s3 signed off), each also on its bad input. The first pass of
the scan flush and the power ratio read the placed design instead, because
the layout was then chosen by date and a rerun placement was newer than the
routed design; the choice now takes the routed design wherever it exists,
and both were run again on it.

=======================  ======================================  ==========  ======
check                    figure                                  limit       result
=======================  ======================================  ==========  ======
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
