Trial: smaller partial products in the multipliers
==================================================

Run p7 left 523 endpoints whose data arrives later than 685 ps after the
clock edge, which is about 600 ps of logic behind the scan flop. All of them
were first-stage partial products of the split multipliers: the cube products
in ``basis_gen``, the coefficient products in ``fft_twiddle`` and the weighted
and conjugate products in ``gram_lane``. The stage after each of them only
adds two registered products.

We cut the coefficient or sample operand of each into three 5 to 6 bit
pieces, so the first stage forms smaller products and the second adds three
or four shifted rows. Latency and stage count stayed the same, the unit
benches and the top-level testbench passed, and the flop count rose from
10,494 to 10,955. The trial was placed from a scratch clone with the same
flow settings as p7.

==================================  =======  ============================
figure                              p7       p8 (trial)
==================================  =======  ============================
setup WNS, SS, ideal clocks         17.7 ps  16.9 ps
endpoints arriving after 685 ps     523      254
worst u_fft                         21.2 ps  30.2 ps
worst u_lane                        21.3 ps  30.9 ps
worst u_basis                       17.7 ps  16.9 ps (square to cube path)
==================================  =======  ============================

The worst slack did not move, because the basis generator's square-to-cube
path still sets it, and the gain elsewhere is about 10 ps. We did not adopt
the change: the clock tree was already being built on p7, and 10 ps does not
pay for a new placement and another round of verification this late. The
split stays the first RTL change to make if the routed design misses on
these stages.
