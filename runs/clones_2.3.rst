Register clones of release 2.3
==============================

Release 2.3 adds three registers of the register bridge (``reset_shown``
and the two stages of ``u_shown_sync``) on the spare flops
``spare16_core_flop_3``, ``spare16_core_flop_1`` and ``spare16_core_flop_2``
of release 2.2, and clones no register. The other 77 spare flops stay
spares.
