Register clones of release 2.5
==============================

Release 2.5 adds nine registers of the register bridge on spare flops of
release 2.2, and clones no register: ``ask``, ``one_change`` and
``reset_shown`` on ``spare15_core_flop_1`` to ``_3``, ``port_seen`` on
``spare14_core_flop_1``, the two stages of ``u_ask_sync`` on
``spare15_fab_flop_1`` and ``_2``, ``answer`` on ``spare16_fab_flop_1``,
and the two stages of ``u_answer_sync`` on ``spare16_core_flop_1`` and
``_2``. The other 71 spare flops stay spares.
