dpd_lse interface
=================

This is what is seen at the ports and registers of ``dpd_lse``, full enough
to verify the block from its ports. Numbers and rules given here are given
once. The arithmetic of the sums is in the dpd_lse specification.

Ports
-----

=================  ===  =====  =========  =========================================
port               dir  width  clock      function
=================  ===  =====  =========  =========================================
``clk_core``       in   1                 sample clock: 1228.8 MHz in release 1.x, 1474.56 MHz in release 2.0
``clk_fab``        in   1                 400 MHz AHB clock, asynchronous
``rst_core_n``     in   1      clk_core   core reset, active low, synchronous
``rst_fab_n``      in   1      clk_fab    fabric reset (HRESETn), active low, synchronous
``ref_tdata``      in   32     clk_core   reference sample, I in 15:0, Q in 31:16
``ref_tvalid``     in   1      clk_core
``ref_tready``     out  1      clk_core   registered
``fb_tdata``       in   32     clk_core   feedback sample, I in 15:0, Q in 31:16
``fb_tvalid``      in   1      clk_core
``fb_tready``      out  1      clk_core   registered
``hsel``           in   1      clk_fab    AHB-Lite slave select
``haddr``          in   12     clk_fab
``htrans``         in   2      clk_fab
``hwrite``         in   1      clk_fab
``hsize``          in   3      clk_fab    only 3'b010 (word) is accepted
``hburst``         in   3      clk_fab    not used, every beat is decoded alone
``hprot``          in   4      clk_fab    not used
``hwdata``         in   32     clk_fab
``hready``         in   1      clk_fab
``hrdata``         out  32     clk_fab
``hreadyout``      out  1      clk_fab
``hresp``          out  1      clk_fab    0 OKAY, 1 ERROR (two-cycle response)
``irq``            out  1      clk_fab    level, registered
``scan_en``        in   1                 scan shift enable, 0 in function
``scan_in``        in   8                 chains 0 to 6 on clk_core, 7 on clk_fab
``scan_out``       out  8                 chain outputs
=================  ===  =====  =========  =========================================

Capture streams
---------------

Both streams are AXI4-Stream: a beat transfers at a rising edge of
clk_core at which tvalid and tready are both high. The pairing rule, the
tready equations and the abort rule are in the specification (Operation,
Stream pairing). In summary, seen from the ports:

* After a core reset both treadys are high until the first cycle in which
  both streams transfer. That pair is reference beat 0 and feedback
  beat 0, and when the capture is armed it is also pair 0 of a block.
* From then on ``ref_tready`` is high and ``fb_tready`` is high only for
  the transfer that partners reference beat 4m, unless one stream runs
  ahead of the other in transfer count, in which case the stream that is
  ahead sees its tready low until the other catches up.
* The treadys never depend on whether a run is active.
* A block is the 512 reference beats from a pair (reference beat 4m and
  feedback beat m in one cycle) taken while armed, with the 128 feedback
  beats of the same pairs. All 640 beats must arrive in consecutive cycles
  of their stream's schedule. A tvalid that is low while its tready is
  high during a block aborts it.
* The capture is armed by ``START`` and again when a block is folded or
  aborted. While not armed, beats are taken and discarded in pair order.

Register map
------------

Only 32-bit accesses (``hsize`` = 3'b010) to word addresses are accepted.
Any other access, an access to an unmapped address and a write to a
read-only location complete with ERROR and have no effect.

Addresses 0x000 to 0xBFF are the core window: they are carried to the core
clock through the register bridge. 0xF00 to 0xF04 are fabric registers.
Accesses to ``FAB_STATUS`` and ``FAB_IRQ_ENABLE`` complete with no wait
state. An access is passed to the core at the first clk_fab edge after its
address phase at which the bridge is idle and does not see
``CORE_IN_RESET``. A core-window access that meets no reset completes
within 8 clk_fab plus 16 clk_core cycles after its address phase.

=========  ==================  =====  ========  ========================================
address    name                type   reset     fields
=========  ==================  =====  ========  ========================================
0x000      ``CTRL``            W      0         bit 0 ``START``: write 1 to start a run;
                                                reads return 0
0x004      ``STATUS``          R      0         bit 0 ``BUSY``, bit 1 ``ALIGNED``,
                                                bits 7:4 blocks folded in this run
0x008      ``IRQ_STATUS``      R/W1C  0         bit 0 ``DONE``, bit 1 ``STREAM_ERROR``,
                                                bit 2 ``CONFIG_IGNORED``
0x00C      ``IRQ_ENABLE``      RW     0         bits 2:0, one for each status bit
0x010      ``BLOCKS``          RW     1         bits 3:0, blocks in a run; bits 3:0
                                                of the data are stored, 0 as 1 and
                                                9 to 15 as 8; bits 31:4 are ignored
0x014      ``BIN_OFFSET``      RW     0         bits 8:0, first in-band bin
0x018      ``SHIFT_SCHED``     RW     0x1FF     bits 8:0, bit s-1 halves stage s
0x01C      ``ERROR_COUNT``     R/W    0         bits 15:0, aborted blocks,
                                                saturating; any write clears it
0x020      ``CONFIG``          R      K, E      bits 2:0 ``NUM_BASIS``, bits 12:8 E
0x400+8a   ``WEIGHT_LO(a)``    RW     none      bits 15:0 Wg, bits 31:16 Wc_re
0x404+8a   ``WEIGHT_HI(a)``    RW     none      bits 15:0 Wc_im, bits 31:16 read 0
0x800+16e  ``SUM_RE_LO(e)``    R      0         bits 31:0 of the real sum
0x804+16e  ``SUM_RE_HI(e)``    R      0         bits 47:32, sign-extended
0x808+16e  ``SUM_IM_LO(e)``    R      0         bits 31:0 of the imaginary sum
0x80C+16e  ``SUM_IM_HI(e)``    R      0         bits 47:32, sign-extended
0xF00      ``FAB_STATUS``      R/W1C  0         bit 0 ``CORE_RESET_SEEN`` (sticky),
                                                bit 1 ``CORE_IN_RESET`` (live, read only)
0xF04      ``FAB_IRQ_ENABLE``  RW     0         bit 0, enables ``CORE_RESET_SEEN``
=========  ==================  =====  ========  ========================================

a is the bin address 0 to 127 and e the entry index 0 to E-1 (order in the
specification, Gram lane). Reads of unused bits return 0. ``SUM_*`` beyond
E-1 are unmapped.

The weight table is 64 bits a word in one macro. A write to ``WEIGHT_LO(a)``
is held in a staging register in the core. A write to ``WEIGHT_HI(a)``
writes the macro word a with bits 15:0 of the data, the staged low word
and zeros in bits 63:48. A read returns the addressed half of the word as
the macro holds it. The table is not reset: it holds what was last written,
and its content after power-up is undefined.

``ALIGNED`` is set at the edge of the first pair, the block count steps at
the fold, and ``STREAM_ERROR`` and ``ERROR_COUNT`` take an abort 2 clk_core
cycles after the edge at which the missing beat was due.

``irq`` is high while any ``IRQ_STATUS`` bit is set with its enable, or
``CORE_RESET_SEEN`` is set with ``FAB_IRQ_ENABLE``. The core status
reaches the pin through a synchronizer at most 2 clk_core plus 4 clk_fab
cycles after the event, which is within 6 clk_fab cycles at the specified
clocks. ``CORE_RESET_SEEN`` is set after power-up, since the core is reset
then too.

Runs
----

A write of 1 to ``START`` while not ``BUSY`` clears the sums and the
block count, sets ``BUSY``, and arms the capture. ``BLOCKS``,
``BIN_OFFSET`` and ``SHIFT_SCHED`` are read once at that point for the
whole run. The capture is armed no later than 2 clk_core cycles after the
``START`` write completes; pair 0 is the first pair with D = 0 after that.
``BUSY`` falls and ``DONE`` is set one clk_core cycle after the block
count shows the last block. A run is cancelled only by a core reset.

Requests that meet
------------------

=====================================================  =========================================
case                                                   outcome
=====================================================  =========================================
``START`` while ``BUSY``                               ignored, ``CONFIG_IGNORED`` set, OKAY
write of 0 to ``CTRL``                                 no effect and no flag, OKAY
write to ``BLOCKS``, ``BIN_OFFSET``, ``SHIFT_SCHED``   ignored, ``CONFIG_IGNORED`` set, OKAY
while ``BUSY``
any access to ``WEIGHT_*`` or ``SUM_*`` while          ERROR, no effect
``BUSY``
read of ``STATUS``, ``IRQ_STATUS``, ``ERROR_COUNT``    OKAY, value at the time the core acts
while ``BUSY``
W1C of an ``IRQ_STATUS`` bit in the cycle its event    the event wins: the bit stays set
sets it again
write to ``ERROR_COUNT`` in the cycle of an abort      the count is cleared and the abort is
                                                       not counted
stream tvalid low while its tready is high, in a       block aborted, see Stream pairing
block
stream tvalid low outside a block                      no effect
=====================================================  =========================================

Resets
------

Each domain can be reset alone. No port accepts a transfer while the logic
behind it is in reset.

Core reset (``rst_core_n`` low for at least one clk_core edge):

* Let E0 be the first clk_core edge that samples ``rst_core_n`` low, and
  R1 the first that samples it high again (E0 + 1 for a one-edge pulse).
  Both treadys are low after edge E0 + 1 and no beat is taken at any edge
  from E0 + 2 until the core leaves reset. A beat taken at E0 or E0 + 1
  belongs to a block that the reset aborts.
* The internal core reset lasts at least 16 clk_core cycles, however short the
  pulse. Every core register, including the ones behind closed clock gates,
  takes its reset value, but for the bridge's handshake registers of release
  2.5, which keep their values (below). The run, the sums, the pairing and all
  core registers are cleared. The weight table keeps its content unless an
  access to it met the reset, which leaves that word undefined.
* The fabric side sees the core reset as a level (``CORE_IN_RESET``)
  through a synchronizer and sets ``CORE_RESET_SEEN``. ``CORE_IN_RESET`` is
  seen for up to 3 clk_fab cycles after the level falls. While it is seen,
  every access to the core window that the bridge has not yet passed to the
  core completes with ERROR and has no effect. A read that meets the reset
  and still completes OKAY returns either the value before the reset or the
  reset value. A ``WEIGHT_HI`` write that completes OKAY after a core reset
  cleared the staged low word writes either the staged value or 0 into the
  low half.
* Release 1.1: the level lasts from the start of the internal core reset
  until the bridge's core side has re-armed, which needs the stretched reset
  over and the request seen low. An access that the bridge had already
  passed to the core is never ended by the fabric. The core answers it once
  it leaves reset: with ERROR if it had not answered it before the reset, in
  which case it is not carried out afterwards, though a write that was being
  carried out when the reset came may or may not have taken effect. This
  holds at any ratio of the two clocks. With no access in flight the level
  lasts the internal reset plus about three clk_core cycles, and the fabric
  is sure to sample it only while clk_fab runs faster than about a
  sixteenth of clk_core; below that, a core reset can pass without setting
  ``CORE_RESET_SEEN``, although no access is lost or carried out twice.
* Release 2.5: the level is also up while the core reset's port register
  is set, and it stays up until the fabric has taken it high from a sample
  that follows the core reset. At R1 + 1 the core asks the fabric, through
  a synchronizer into clk_fab, for the answer opposite to the one it sees,
  and the fabric changes its answer, which returns through a synchronizer
  into clk_core, only at a clk_fab edge out of fabric reset at which it
  takes ``CORE_IN_RESET`` high and so sets ``CORE_RESET_SEEN``. After a
  core reset that begins once the handshake of the one before has ended
  (which it has once that level has fallen), the first change of the
  answer ends the handshake. A core reset that begins while the level of
  the one before is up and its handshake has not ended waits for a second
  change.

  - Every core reset sets ``CORE_RESET_SEEN``, and its interrupt where
    enabled, at any ratio of the clocks, also where the fabric's copy of
    the level still shows an earlier core reset. While clk_fab runs and no
    fabric reset falls in between, it is set no later than 2 clk_core and
    4 clk_fab cycles after E0. A ``FAB_STATUS`` write of 1 leaves it set
    when ``CORE_IN_RESET`` is 1 in the write's data phase. A second core
    reset before the handshake of the first has ended keeps the level up,
    and the two may set ``CORE_RESET_SEEN`` once. After power-up
    ``CORE_RESET_SEEN`` reads 1 once the fabric has left reset, whichever
    reset ends first.
  - After a core reset that begins once the handshake of the one before
    has ended, the level falls no later than the later of R1 + 19 clk_core
    cycles and R1 + 5 clk_core + 3 clk_fab cycles. At the specified clocks
    it falls at R1 + 19, as in releases 2.2 and 2.3. For a one-edge pulse
    R1 + 5 clk_core + 3 clk_fab is release 2.3's E0 + 6 clk_core + 3
    clk_fab. The core asks the fabric only from R1 + 1, so for a core reset
    of P edges the bound lies up to P - 1 clk_core cycles, and at most
    about 3 clk_fab cycles, later than release 2.3's wherever clk_fab is
    slower than about a fifth of clk_core.
  - After a core reset that begins while the level of the one before is
    up and its handshake has not ended, the level falls no later than the
    later of R1 + 19 clk_core cycles and R1 + 8 clk_core + 6 clk_fab
    cycles.
  - Without a fabric reset within the level, ``CORE_IN_RESET`` is seen for
    at least 2 clk_fab cycles. A fabric reset clears ``CORE_RESET_SEEN``.
    A core reset whose handshake ended before the fabric reset may leave
    no trace after it, and any other sets ``CORE_RESET_SEEN`` no later than
    4 clk_fab cycles after the fabric reset ends, or 2 clk_core and 4
    clk_fab cycles after E0, whichever is later. If clk_fab stops or the
    fabric stays in reset, the level stays up.
  - The first change of the answer rests on the bridge's own record that
    the handshake before has ended. After power-up or a scan test that
    record and the synchronizers may hold any value, so the first core
    reset after them can end its level on a sample that was already in the
    synchronizers before it. ``CORE_RESET_SEEN`` is still set at the clk_fab
    edge at which the answer changed, after that core reset, but from a
    copy of the level that may be older than it.

* Release 2.4 does not take the port register and waits for four answers
  (0, 1, 0 and 1, each asked once the one before is seen), of which
  samples taken before the core reset can give at most two. Its core
  registers of the handshake are reset, so the first core reset after
  power-up, too, sets ``CORE_RESET_SEEN`` from a copy taken after that
  reset. Its level ends later after every core reset. Otherwise it behaves
  as release 2.5.
* Release 2.3: the level also stays up until the core has seen, through a
  synchronizer into clk_core, that the fabric's copy of it was high. That
  copy may have been taken before the core reset, so where clk_fab is
  slower than about a nineteenth of clk_core a core reset can pass without
  setting ``CORE_RESET_SEEN`` in two cases: after power-up with the
  fabric's synchronizer of the level at 1, and where a core reset comes
  while the fabric's copy still shows the one before and a fabric reset
  follows before the fabric samples the level again. Otherwise release 2.3
  behaves as release 2.5, and its level ends at the later of R1 + 19
  clk_core cycles (E0 + 20 for a one-edge pulse) and about E0 + 6 clk_core
  + 3 clk_fab cycles. Releases 1.1 to 2.2 keep the behaviour of the
  release 1.1 bullet.
* Release 1.0 ended an access waiting for the core with ERROR as soon as the
  level was seen, and sent the stretched reset alone. A request raised just
  before a core reset that the fabric did not sample then waited for ever,
  and one raised while the fabric still saw the core out of reset could be
  carried out after its ERROR response.
* An access to the core window in the first clk_fab cycle after the core
  leaves reset completes with ERROR while ``CORE_IN_RESET`` is still seen,
  and normally after that.
* Releases 2.3 to 2.5: such an access is raised only if the fabric does
  not yet see ``CORE_IN_RESET``, and otherwise completes with ERROR and has no
  effect. Where the whole core reset fell between two clk_fab edges, the
  fabric may raise it before it sees the level; the re-armed core then
  carries it out and the fabric completes it with the core's answer, as a
  raised request is never ended early, and ``CORE_RESET_SEEN`` is set all
  the same. Either way the access is carried out at most once.
* Both treadys are high again after edge R1 + 18, with the unit
  unaligned.

Fabric reset (``rst_fab_n`` low):

* The AHB slave leaves reset on the same edge as the AHB master, because
  ``rst_fab_n`` is used directly. While it is low ``hreadyout`` is high,
  ``hresp`` is OKAY and no transfer is accepted.
* An access whose address phase ends at the first clk_fab edge that
  samples ``rst_fab_n`` high is accepted. A ``FAB_STATUS`` read whose
  address phase ends at the first or second such edge returns
  ``CORE_IN_RESET`` and ``CORE_RESET_SEEN`` as 0.
* Release 1.1: an access to the core window in that cycle waits
  (``hreadyout`` low) until the bridge's flush handshake has ended, and
  then completes normally. The handshake ends at most 14 clk_fab cycles
  plus 12 clk_core cycles after the reset ends, plus the time the core
  needs to finish a request it had taken up before the reset, at any ratio
  of the two clocks (at most 45 ns at the specified clocks). If
  ``CORE_IN_RESET`` is seen meanwhile, the access completes with ERROR
  without waiting for the handshake.
* Release 1.0 waited a fixed 7 clk_fab cycles instead. That relied on
  clk_core giving at least three edges in every clk_fab cycle (3.07 at the
  specified frequencies). With a slower clk_core a core-window read could
  complete with the read data of the request that the reset cut.
* A fabric reset drops any request in flight. No response is given for
  it, since the AHB master is reset too. The core carries out such a
  request at most once, and before any request made after the reset is
  taken up. Whether a write that met the reset took effect is undefined. A
  read that met the reset has no effect.
* The core keeps running. ``FAB_STATUS`` and ``FAB_IRQ_ENABLE`` are
  cleared; the core registers are not.
