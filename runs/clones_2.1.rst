Register clones of release 2.1
==============================

Release 2.1 has release 1.1's registers in the multiplier units, so the
operand copies that release 2.0 wrote into its carry-save modules are gone,
and no register was cloned for it. The flow's repair clones no register.

The table gives, for each register that release 2.0 had cloned, the worst
placed slack at release 2.1's freeze (run g2, placement with ideal clocks,
``make r21-place-endpoints ENDPOINT_SLACK_MAX=100``): the worst slack of
the endpoints under 100 ps whose worst path starts at the register. Where
no such endpoint starts there, the register's paths have more than 100 ps
or are never the worst into their endpoint.

===============================  =================  ==========================
register                         slack, release     copies in release 2.0
                                 2.1 at placement
===============================  =================  ==========================
``u_lane.weight_re``             +19.8 ps           four multiplicand copies
``u_lane.weight_im``             (none under 100)   with ``weight_re``
``u_lane.operand_second``        +14.3 ps           recoded digits, two copies
                                                    of each of four products
``u_lane.operand_re``            +23.3 ps           four multiplicand copies
``u_lane.operand_im``            (none under 100)   with ``operand_re``
``u_lane.first_7``               +14.9 ps           recoded digits, two copies
                                                    of each of four products
``u_basis.re2``                  +77.1 ps           ``re2_upper``
``u_basis.im2``                  (none under 100)   ``im2_upper``
===============================  =================  ==========================

The worst placed endpoint of release 2.1 has +13.4 ps, from
``u_fft.u_twiddle2.w_im`` and ``u_basis.fifth.h_floor_im``, about what
release 1.1's RTL gave in run t2 (+15.4 ps), and the routed design meets
sign-off's setup with the margin of run g2.
