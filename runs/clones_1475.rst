Register clones of release 2.0
==============================

This record lists every register of the 1474.56 MHz grade that was cloned
because placed timing showed its fan-out, with the worst setup slack of the
paths it starts before and after. "Before" is run t2 (release 1.1's RTL
with the grade's flow), "after" the freeze run g1, both at placement with
ideal clocks (``make grade-place-endpoints``, paths from ``scan_en`` left
out). The clones are written in the RTL of the grade's modules, one copy
for each product that the register selects, so each keeps its name in
every netlist; the flow's repair clones no register.

===============================  ========================================  ===========  ===========
register in release 1.1          clones in release 2.0                     slack before slack after
===============================  ========================================  ===========  ===========
``u_lane.weight_re``,            ``u_lane.weighted_rr_multiplicand``,      +19.0 ps     +69.2 ps
``u_lane.weight_im``             ``weighted_ii_``, ``weighted_ri_``,
                                 ``weighted_ir_multiplicand``
``u_lane.operand_second``        ``u_lane.weighted_rr_recoded`` to         +18.1 ps     +30.3 ps
                                 ``weighted_ir_recoded``, each two copies
                                 of the recoded digits, one for each half
                                 of the rows
``u_lane.operand_re``,           ``u_lane.product_rr_multiplicand`` to     +18.2 ps     +69.2 ps
``u_lane.operand_im``            ``product_ir_multiplicand``
``u_lane.first_7``               ``u_lane.product_rr_recoded`` to          +17.3 ps     +70.1 ps
                                 ``product_ir_recoded``, two copies each
``u_basis.re2``, ``u_basis.im2`` ``u_basis.re2_upper``,                    +18.0 ps     +63.8 ps
                                 ``u_basis.im2_upper`` for the upper
                                 rows of each cube product
===============================  ========================================  ===========  ===========

The recoded copies hold Booth digits formed a stage early from the
register's value, rather than the value itself. After cloning, the paths
that the original ``re2`` and ``im2`` still start (the lower rows) have
+53.8 and +25.8 ps. The basis generator's
``g_floor_re`` and ``g_floor_im`` were already one copy for each product in
release 1.1 (release 1.0's clone record names no clone because they were
written that way from the first RTL). The twiddle multipliers have no
clone: their product stage selects rows by the coefficient's bits directly,
and a trial with a copy of each coefficient register for the second input
(one placement, before t3) gave a worse worst slack and was dropped.
