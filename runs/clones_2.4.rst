Register clones of release 2.4
==============================

Release 2.4 adds eight registers of the register bridge on spare flops of
release 2.2, and clones no register: ``ask``, ``asked_once`` and
``reset_shown`` on ``spare15_core_flop_1`` to ``_3``, the two stages of
``u_ask_sync`` on ``spare15_fab_flop_1`` and ``_2``, ``answer`` on
``spare16_fab_flop_1``, and the two stages of ``u_answer_sync`` on
``spare16_core_flop_1`` and ``_2``. The other 72 spare flops stay spares.
