RTL freeze
==========

The RTL was frozen after the first routed design (run r2) passed every timing,
clock, layout, DRC and LVS check of the sign-off run. From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, and gets
its own run record here.

What was frozen:

* the RTL in ``rtl/`` with NUM_BASIS = 5 (49,024 cells synthesized,
  54,941 in the routed design);
* the outline, now fixed in ``flow/floorplan.tcl``: a core of 169.128 x
  120.960 um (448 rows of 3,132 sites) in a die of 173.448 x 125.280 um,
  that is 21,730 um2 of die.

The sizing from the synthesized netlist still runs and is written next to the
frozen figures in ``build/dpd_lse/floorplan.mk``, so a later netlist that
would size differently shows there.

Changes considered at the freeze:

* the split-multiplier trial (p8) was not adopted, see its record;
* coverage is 99.7% of lines and branches. The two unreached places are the
  negative clamp of the lane's 18-bit operand, which no feedback spectrum
  that the FFT produces can reach (specification, Bins and spectra), and the
  default of the lane's table of entries per completed spectrum;
* the mutants that survived the first routed sign-off run are answered in
  the testbench or listed in the README.
