Run t2: scan_en without an outside budget in the flow
=====================================================

In t1 the flow timed ``scan_en`` as data in its own mode, with the 330 ps
input budget that the functional mode would give it. Its buffer tree feeds
about 10,400 scan-enable pins and 650 clock gates, and the root unit gates
sit about 200 ps earlier in the tree than the registers, so those paths had
about 58 ps for the whole tree and could not close at 678.17 ps. The
repair spent its effort there: after the tree, ``scan_en`` to
``u_cg_sums.u_icg/SE`` was the worst path of the design (-25.3 ps at global
route), and many of the buffers and SLVT swaps of t1 were on that net.

Sign-off never times ``scan_en`` as data: the functional mode holds it at 0
and the shift mode at 1. In the flow it only needs a buffer tree within the
slew and fan-out limits. The grade's constraints therefore give it no
outside budget in the flow's mode (input delay 0), and keep 330 ps and
1.0 ns in the two signed-off modes, which change nothing there. The same
run also starts the stream pins 15.12 um above the capture buffer
(design review, finding 10 of the grade's review). The RTL was release
1.1's, unchanged from t1.

==============================  =============  =============
figure                          t1             t2
==============================  =============  =============
placed WNS, ideal clocks        -26.9 ps       +15.4 ps
placed cells, SLVT              57,310, 14.2%  53,988, 13.5%
clock tree WNS                  -54.3 ps       +8.8 ps
global route WNS                -25.3 ps       +16.9 ps
routed and extracted WNS        -10.3 ps       +19.2 ps
hold buffers, final             3,355          3,243
final cells, SLVT               59,025, 15.3%  57,672, 16.6%
sign-off setup, SS func         -4.2 ps        +23.5 ps
sign-off hold, FF               +9.7 ps        +8.7 ps
==============================  =============  =============

Sign-off figures come from ``signoff run signoff/dpd_lse_1475.toml --only
slack,clocks,electrical`` on each final layout; all three groups passed on
t2. The worst placed endpoints of t2 are still the multiplier product
stages, at +15.4 to +22 ps (twiddle 3, lane conjugate products, basis
fifth-order square), with 513 endpoints under +40 ps. The RTL changes of
the specification's Release 2.0 section are measured on top of t2.
