===========================
Dalat-CDR specification
===========================

Dalat-CDR recovers timing and removes skew for the four receive lanes of a
200G PAM4 module DSP. Each lane arrives from the PHY on its own recovered clock
as 24 eight-bit samples per cycle. A lane partition (``cdr_lane``) rotates the
samples to the symbol boundary, slices them to PAM4 decisions, forms a
Mueller-Muller timing error and hands 264-bit words to the core clock through
an eight-entry elastic buffer. The top (``cdr_top``) corrects each lane's
timing error for crosstalk from its neighbors, filters the errors into four
8-bit phase codes that go back to the PHY, and aligns the lanes in SRAM delay
lines before the MIMO canceller.

The target library is ASAP7 and the core clock runs at 1.125 GHz. Ports,
registers and the behaviour seen at them are in the interface document
(*Dalat-CDR interface*). This document covers the plan, the arithmetic that the
reference model and the RTL share, and the floorplan and clocking.

Levels and parameters
=====================

There are two levels. ``cdr_lane`` is hardened once and placed four times.
``cdr_top`` holds the four lanes, the top logic and the twelve SRAMs. The lane
is instantiated with no parameter override, so it carries no lane number.

The package ``cdr_pkg`` holds the sizing parameter and the derived widths.

==================  =======  ==================================================
Name                Value    Meaning
==================  =======  ==================================================
``PD_SYMBOLS``      16       symbol pairs per word that feed the detector and
                             the cross terms (8 to 24 allowed)
``SAMPLES``         24       samples per lane word
``WORD_BITS``       264      elastic-buffer word: 192 + 48 + 16 + 8
``EB_DEPTH``        8        elastic-buffer entries
``DL_DEPTH``        64       delay-line words per lane
``DELAY_MAX``       58       largest deskew delay D(i)
``LAG_MAX``         24       largest crosstalk lag, in symbols, either sign
==================  =======  ==================================================

``PD_SYMBOLS`` is set at trial synthesis (see *Size* below).

Clocks and modes
================

=============  ==================  ==========  ===============================
Clock          Source port         Period      Drives
=============  ==================  ==========  ===============================
``clk_core``   ``clk_core``        0.8889 ns   top logic, SRAMs, the read side
                                               of each elastic buffer, the
                                               lane phase-code registers
``rclk0..3``   ``rclk0..3``        0.9032 ns   one lane each (``rclk`` inside
                                               the lane)
``clk_cfg``    ``clk_cfg``         10 ns       the clk_cfg side of the
                                               register port
=============  ==================  ==========  ===============================

The recovered clocks are 1.1068 GHz from the PHY and may sit 300 ppm from
nominal, so they are constrained at the fast end (0.9032 ns). All clocks are
asynchronous to each other. The modes are ``func`` and ``shift``. In ``shift``
every clock runs at 10 ns, ``scan_en`` and ``test_mode`` are 1, every
asynchronous reset is held inactive by ``test_mode``, and each clock gate
passes its clock through its test pin. No scan chain crosses a clock domain,
so no lockup latches are needed.

Data formats
============

Samples and symbols
-------------------

A lane word holds 24 signed 8-bit samples. Sample ``k`` sits in bits
``8k+7:8k`` and sample 0 is the earliest in time. A decision is two bits,
coded as below, and its value ``v = 2*code - 3``.

======  =====
Code    Level
======  =====
2'b00   -3
2'b01   -1
2'b10   +1
2'b11   +3
======  =====

Elastic-buffer word
-------------------

=========  ======================================================
Bits       Field
=========  ======================================================
191:0      rotated samples ``y(0..23)``
239:192    decisions ``d(0..23)``, two bits each, ``d(k)`` at
           ``192+2k+1:192+2k``
255:240    timing error ``e``, signed 16-bit
263:256    level estimate ``A`` used to slice this word
=========  ======================================================

Lane partition
==============

The lane pipeline runs on ``rclk``. Every stage register carries a valid bit
and the pipeline never stalls. Words are counted only when valid.

=====  ==================================================================
Stage  Work
=====  ==================================================================
1      input registers for ``phy_data`` and ``phy_valid``
2      rotation over the window of this and the previous valid word
3      slicing against the level estimate, and the Mueller-Muller terms
4      adder tree of the terms into the 16-bit timing error
5      elastic-buffer write
=====  ==================================================================

Rotation
--------

Let ``prev`` and ``cur`` be the previous and the current valid input word and
``r`` the rotation (0 to 23). The window is ``w[0..23] = prev`` and
``w[24..47] = cur``, and the rotated word is ``y(k) = w[24 - r + k]``. With
``r = 0`` the word passes unchanged. With ``r > 0`` the last ``r`` samples of
each input word leave with the next word, one word later, and the first
rotated word after a restart uses a zero ``prev``.

The rotation is a register. A phase-code wrap never moves it, because the
PHY's recovered clock follows its interpolator and slips no sample. A change
of the rotation restarts the lane (see *Lane start and loss*).

Slicer and level adaptation
---------------------------

The level estimate ``A`` (8 bits, unsigned) tracks the inner PAM4 level. It is
the top eight bits of a 12-bit accumulator ``acc``, so ``A = acc[11:4]``. The
three thresholds are ``-2A``, ``0`` and ``+2A``:

====================  ========
Sample ``y``          Decision
====================  ========
``y >= 2A``           +3
``0 <= y < 2A``       +1
``-2A <= y < 0``      -1
``y < -2A``           -3
====================  ========

For each symbol the slicer also forms the sign of ``|y| - T``, where ``T`` is
``A`` for an inner decision and ``3A`` for an outer one. Over the word,
``net = (count of positive signs) - (count of negative signs)``; zero
differences count neither way. The accumulator moves by sign-sign LMS,
``acc += step`` when ``net > 0`` and ``acc -= step`` when ``net < 0``, with
``step = 1 << level_step``, and saturates to ``0x040..0x7FF`` (``A`` from 4 to
127). The reset value of ``acc`` is ``0x200`` (``A = 32``).

The update of word ``n`` is applied when word ``n+1`` is sliced, so word ``n``
is always sliced with the estimate after words ``0..n-2``. A lane's valid
words come back to back, since any gap restarts the lane, so no update waits
over a gap.

Timing error
------------

The Mueller-Muller detector uses the ``PD_SYMBOLS`` latest pairs of the
rotated word, ``k = 24 - PD_SYMBOLS .. 23``:

``e = sum over k of ( y(k) * d(k-1) - y(k-1) * d(k) )``

Here ``d`` is the decision value (-3 to +3). For ``PD_SYMBOLS = 24`` the pair
``k = 0`` takes ``y(-1)`` and ``d(-1)`` from symbol 23 of the previous valid
rotated word (zero after a restart). The sum fits 16 bits for any setting and
is never saturated.

Elastic buffer
--------------

The buffer has eight entries of 264 flops, each entry behind its own clock
gate. The write pointer (``rclk``) and the read pointer (``clk_core``) are
4-bit Gray counts, and each crosses through a two-flop synchronizer. The read
side reads whenever the synchronized write pointer differs from its own and
registers the entry into ``lane_word`` with ``lane_valid``. The write side
drops a word when the buffer is full, sets an overflow event and restarts the
lane.

Both sides share a restart protocol, so that a reset or restart of either side
clears both pointers and no stale word is read:

- The write side holds ``wr_hold`` (an ``rclk`` register, set asynchronously
  by the lane's ``rclk`` reset) while it is in reset or restarting.
- The read side synchronizes ``wr_hold`` into ``clk_core`` and, while it is
  high or while ``clk_core`` is in reset, clears its read pointer, its copy of
  the write pointer and ``lane_up``, synchronously. It shows this state as
  ``rd_hold``.
- The write side synchronizes ``rd_hold`` into ``rclk``. A restart holds
  ``wr_hold`` until ``rd_hold`` has been seen high, and the write side writes
  nothing until ``rd_hold`` has been seen low again.

A foreign reset therefore only ever acts synchronously in a running domain.
Both Gray pointers are cleared synchronously inside this protocol and carry no
asynchronous reset, because a reset jump of a pointer could be caught half-way
by the other side.

A core reset erases the read side's state, so no handshake can tell it whether
the write side has already stopped. ``rd_hold`` therefore stays high for 15
``clk_core`` cycles after the lane's core reset is released (about 13 ns),
which covers the write side's reaction of at most three ``rclk`` cycles through
the synchronizer plus its own hold. The read side also reads nothing while the
synchronized ``wr_hold`` is high, so ``lane_valid`` never comes without
``lane_up``.

Lane start and loss
-------------------

After the write side leaves its hold, it writes every valid word. From the
cycle in which the first valid word after the hold enters the pipeline, the
lane is *streaming*, and loss is judged on the stage 1 copy of ``phy_valid``.
A gap anywhere after that word is therefore a loss, and no word is kept
beside a gap. A restart happens on any of:

- a change of the rotation or a clear of the lane enable in ``lane_ctrl``;
- a cycle with ``phy_valid`` low while streaming (a lost word cannot be made
  up, since the PHY sends exactly one word per ``rclk`` cycle, so the lane
  would otherwise misalign silently);
- an elastic-buffer overflow;
- a core reset, which the write side sees as ``rd_hold``.

A restart clears the pipeline, the level accumulator and the pointers and
keeps ``lane_ctrl``, and a loss or an overflow also toggles its event.
``lane_up`` rises on the core side with the first word read after the hold
ends and falls with ``rd_hold``. While the lane enable is clear the lane stays
in restart.

Lane events
-----------

An overflow or a loss registers a one-cycle pulse, and the pulse flips that
event's toggle on the next ``rclk`` edge. The two toggles cross into
``clk_core`` through a two-flop synchronizer as ``lane_status``, and the top
sets a sticky flag in each cycle where a synchronized toggle differs from its
value one cycle earlier.

The toggles belong to the core reset and not to the lane's. A second reset
synchronizer of ``rst_core_n`` in each lane, on ``rclk``, clears them, so the
toggles, their synchronizer and the top's copy always clear together, and a
lane reset leaves the toggles where they were. A toggle therefore moves only
for an event, and no reset of one domain alone can set a lane flag. For
example, after one overflow on lane 2 its overflow toggle is 1. A
``phy2_rst_n`` pulse leaves it at 1 and sets nothing, and the next overflow
after the lane restarts takes it to 0 and sets bit 2 of ``STICKY``.

The pulse registers are in the lane's own reset, so that reset can only clear
them. They keep the toggles away from the restart causes, whose inputs reset
at slightly different times and could glitch high. The cost is that an event
whose pulse is registered but has not yet flipped its toggle when the lane
reset asserts is lost. Events while the core is in reset are lost. After a
short core reset the write side can still stream when ``rst_core_n`` rises,
and a loss then sets its flag as usual.

``lane_ctrl`` crossing
----------------------

``lane_ctrl`` (rotation, level step, enable) is held stable by the top and
qualified by ``lane_ctrl_toggle``. The lane synchronizes the toggle into
``rclk``. When the synchronized toggle differs from the lane's copy, the lane
captures ``lane_ctrl``, updates its copy and flips its acknowledge toggle. The
acknowledge is synchronized into ``clk_core`` and drives ``lane_ctrl_ack``.
The top changes ``lane_ctrl`` again only when ``lane_ctrl_ack`` equals its own
toggle, and sends it only after a write to ``LANE_CTRL[n]``.

Both ends of the crossing belong to the core reset. The lane's copy, its
acknowledge and the toggle's synchronizer are cleared by the lane's reset
synchronizer of ``rst_core_n`` on ``rclk``, the one that clears the event
toggles, and the top's toggle and ``lane_ctrl`` by the core reset. A core
reset returns both ends to the defaults, and a lane reset leaves the copy as
it was, so a lane always leaves its hold on the register's last value. For
example, a lane disabled through ``LANE_CTRL`` stays in restart through a
``phy{n}_rst_n`` pulse, and an enabled lane at rotation 9 comes back once, at
rotation 9. The copy feeds the pipeline, the restart compare and, through its
enable, the release of ``wr_hold``. The early assertion of a core reset can
disturb these only before ``rd_hold`` restarts the lane and flushes it. A
restart compare that goes metastable then has the slack of its paths to
resolve, at least 248 ps at SS in run 28 (design review R16-1). The top's
clear of ``lane_ctrl`` can reach the same register in a cycle that captures
``lane_ctrl``, up to one core period before the lane's copy clears, with the
same outcome. The enable's path is harmless (reset-domain crossings below).

Phase code
----------

``phase_code`` from the top is registered on ``clk_core`` in the lane and
drives ``phy_phase``. A core reset sets it to ``8'h00``.

Top
===

Word numbering and the two starts
---------------------------------

The top has two starts, each a ``clk_core`` cycle.

- The *loop start* serves the crosstalk stage and the loop filter. The *loop
  set* is the lanes whose ``lane_up`` was high at the last loop start. A loop
  start is taken in the first cycle in which some lane is up, the lanes up
  differ from the loop set (or a restart was requested), and every lane up
  delivers a word.
- The *deskew start* serves the delay lines. It is taken in the first cycle
  in which all four lanes are up and all four deliver a word at the
  deskew's input, after the lines have been restarted.

At a start each lane's word delivered in that cycle is its word 0, and later
words are counted. Taking the start in a cycle where every lane delivers keeps
the lanes' word numbers matched in receive time to within two words.

Each start increments its 16-bit start counter and marks its settings stale:
the lags at a loop start and the delays at a deskew start. The controller
reads the counter, measures the offsets, writes the lags or delays, and then
writes the counter value to the matching commit register. The commit clears
the stale mark only if the value equals the current count, so settings made
for an earlier start are never taken as valid.

Crosstalk correction
--------------------

The stage works on word ``n`` of every lane in the loop set once the last of
them has delivered word ``n + 1``. For lane ``i`` it uses its own error
``e_i`` and decisions ``d_i`` of word ``n``, so that both come from the same
symbols. Each neighbor's decisions are taken from its words ``n-1`` to
``n+1`` (72 symbols), shifted by a signed lag so that they were received at
the same time as lane ``i``'s.

The neighbors are the lanes beside each other in the row, so there are six
ordered pairs: (0,1), (1,0), (1,2), (2,1), (2,3), (3,2). Each adjacent pair
``p = (i, i+1)`` has a signed lag ``s_p`` from -24 to +24. For the ordered
pair (i, j) the lag is ``s = s_p`` when ``j = i+1`` and ``s = -s_p`` when
``j = i-1``. Lane ``j``'s symbol at the receive time of lane ``i``'s symbol
``k`` of word ``n`` is ``dj(24n + k + s)`` in lane ``j``'s own symbol count.

The cross term, over the same pairs as the detector (``P`` =
``24-PD_SYMBOLS .. 23``):

``x_ij = sum over k in P of ( dj(24n+k+s) * di(k-1) - dj(24n+k-1+s) * di(k) )``

A neighbor symbol outside the 72-symbol window (possible only with
``PD_SYMBOLS = 24`` and a lag of -24) counts as zero, and for
``PD_SYMBOLS = 24`` the own ``di(-1)`` is symbol 23 of lane ``i``'s word
``n-1``. ``x_ij`` fits 10 bits. Each ordered pair has a signed 10-bit coefficient
``c_ij``. The corrected error is

``e'_i = sat16( e_i - sum over j of ( (c_ij * x_ij) >>> 4 ) )``

where ``>>>`` is an arithmetic shift and ``sat16`` saturates to the signed
16-bit range. After the correction, each coefficient moves by sign-sign LMS,
``c_ij += sign(e'_i) * sign(x_ij)``, saturating at -511 and +511.

Each lane in the loop set has a four-word queue ahead of the stage. A lane
that runs more than four words ahead of the others would overflow it, so its
word is dropped and a new loop start is taken. Word 0 after a start has no
neighbor word -1, so it is neither corrected nor used for adaptation, and
neither is any word while its lags are stale. A change of the lanes up is
remembered until the next start is taken, so a lane that drops and returns
still restarts the count.

The correction is applied only when both lanes of the pair are in the loop
set, correction is enabled, and the lags are not stale. Otherwise the term
counts as zero. Coefficients adapt only under the same conditions and with
adaptation enabled.

Loop filter
-----------

The loop filter runs once for every crosstalk word. Let ``U`` be the loop set
and ``N`` its size.

- mean ``m = (sum over i in U of e'_i) * R(N) >>> 16``, with ``R(1..4)`` =
  65536, 32768, 21845, 16384
- common path: ``Ic = sat24(Ic + (m >>> ki_c))`` and ``pc = (m >>> kp_c) + Ic``
- per-lane path for ``i`` in ``U``: ``di = e'_i - m``,
  ``Ii = sat24(Ii + (di >>> ki_l))`` and ``pi = (di >>> kp_l) + Ii``
- phase for ``i`` in ``U``: ``phase_i = (phase_i + pc + pi) mod 2^24`` and
  the phase code is ``phase_i[23:16]``

``Ic`` and ``Ii`` are signed 24-bit and saturate. The shifts come from the
loop-gain register. A lane outside ``U`` keeps its ``Ii`` and ``phase_i``
unchanged. A core reset clears ``Ic``, every ``Ii`` and every ``phase_i``.
The phase code is modulo 256 over one UI.

Deskew
------

Each lane's 192 samples are written into a 64-word delay line of three
``fakeregfile_64x64`` macros, one word for each valid lane word, counted from
the deskew start. Lanes 2 and 3 reach the deskew through one more pipeline
register, in the strip under the notch. A common read of word ``n`` happens
when every lane has written word ``n``, and lane ``i`` reads word
``n - D(i)`` at address ``(n - D(i)) mod 64``. ``mimo_valid`` is high for a
read only when ``n >= max D(i)`` and the delays are not stale, so no unwritten
word leaves. The read data is registered into the MIMO output registers.

The lines restart together, stop the common reads and clear ``mimo_valid``,
and a sticky flag is set, when a lane drops ``lane_up`` or when a write would
reach a word that has not been read (lane ``i``'s write count reaching
``n - D(i) + 64``). The design therefore never reads an address in the cycle
it is written. A lane-to-lane rate difference shows as repeated restarts.

``D(i)`` runs from 0 to 58. Arrival spread between the lanes takes up to five
entries: the lane 2 and 3 pipeline register, two cycles of synchronizer
spread, the recovered clocks' phases and the read after the last write. With
the fixed pipeline this gives 4 to 64 core cycles of delay.

SRAM model
----------

The kit's simulation model of ``fakeregfile_64x64`` is single-port and ORs
each write into the old word, while its LEF and Liberty are two-port. The SRAM
wrapper therefore comes with the project's own two-port model, written from the
Liberty view's pins. It writes ``wdata_in`` under ``wmask_in`` (tied high) at
``wclk`` when ``wen_in`` is high, returns the addressed word on ``rdata_out``
one cycle after ``ren_in`` at ``rclk``, and returns X for a read of the address
being written in the same cycle.

Register port
-------------

The register file runs on ``clk_core``. The ``clk_cfg`` side passes a request
to ``clk_core`` by a toggle and gets an acknowledge toggle back, each through
a two-flop synchronizer, with the address, direction and write data qualified
by the request toggle and the read data by the acknowledge toggle. A request
is a level on ``cfg_req`` held with its fields until ``cfg_ack``, which is high
for one ``clk_cfg`` cycle. A new request is taken only after ``cfg_req`` has
been seen low.

Each side's reset reaches the other side through a two-flop synchronizer and
clears that side's toggle, synchronously. A request that was taken but not
acknowledged when the core reset came is taken again after it ends, so it is
served once, against the default registers.

The ``clk_cfg`` side also holds a copy of the core reset, ``u_rst_core_cfg``,
which came in with ECO 1 (release 1.3) and has been in the source since release
1.4. It is a reset synchronizer of three stages on ``clk_cfg``, asserted with
``rst_core_n`` and released on the third edge after it rises, and ``test_mode``
holds it inactive as it does the others. The copy holds the port's take, send
and acknowledge from the first edge after the fall, so no request is taken and
no ``cfg_ack`` rises while the core is in reset. It is the one foreign reset
that acts on a running domain without a synchronizer, because the port must
stop at once. The acknowledge is decided in one flop (``cfg_ack``). The take
reaches ``pending``, ``sent`` and ``req_toggle`` at the same edge, and an edge
that sees the fall half-way can leave them in any mix. Every mix serves the
request once, because the core side's own reset asserts before a flip at that
edge passes its synchronizer, and the request is then sent again from
``pending`` or taken again from the held ``cfg_req``. The request fields and
the read data load on terms without the copy. ``pending``, ``sent`` and ``wait_low``
follow the registered ``cfg_ack`` one edge later. Three stages are needed
because ``core_up`` can stay high up to the third edge after a short reset
pulse, and the copy must not release the port before it has fallen.

From release 1.5 (ECO 2) the register file also flags an access to an address
that the map does not list. In the cycle in which ``access_valid`` serves an
access, the served address is decoded, and an address outside the map sets
``STICKY`` bit 10, whether the access reads or writes. The access itself is
unchanged: it reads 0, writes nothing and is acknowledged. The flag clears on
a write of 1 to bit 10 and with the core reset, like the other flags. A set
and a clear both come from an access, and only one access is served at a time,
so they never meet. Release 1.5 made the change on release 1.4's layout in
metal alone, from the spare cells beside the register file
(runs/21-eco2.rst). From release 1.6 the flag is the RTL's own register,
synthesized and placed with the rest.

A fall of ``rst_core_n`` must reach the port's flops within one core period
(0.8889 ns) from the pin, through the copy's asynchronous clear. The top's
functional constraints bound that path (the constraints document, register
port section), so sign-off times it at both corners. The interface gives the
outcome of each reset.

Timing-loop latency
===================

The bound is 22 ``clk_core`` cycles from a sample at a lane's port to the
phase-code change that it causes. One ``rclk`` cycle counts as 1.02 core
cycles at the slowest lane.

===========================================================  ======
Part                                                         Cycles
===========================================================  ======
lane stages 1 to 5 on ``rclk``                               5.1
rotation hold-back of the last samples of a word             1.0
write pointer through the synchronizer (0.6 ns and up to     4.7
three edges), the read compare and the read register
top input register                                           1
lane's next word, for the neighbors' later symbols           1
wait for the last lane's word                                up to 3
lag selection and cross terms                                1
coefficient multiply                                         1
subtraction and mean                                         1
loop filter paths                                            1
phase accumulator and code register                          1
lane phase-code register to ``phy_phase``                    1
worst case                                                   21.8
===========================================================  ======

Any stage added later must fit the 0.2 cycles left. The testbench measures the
latency and prints it as ``FIGURE loop_latency_cycles``.

Crossings and resets
====================

Each crossing is constrained in both modes by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold`` on its named registers,
never by clock groups.

==============================  ===================  =========  ==============
Crossing                        Scheme               Bound      Where
==============================  ===================  =========  ==============
elastic-buffer write pointer    Gray, 2 flops        0.6 ns     lane
elastic-buffer read pointer     Gray, 2 flops        0.6 ns     lane
elastic-buffer words            qualified            0.8889 ns  lane
``wr_hold``, ``rd_hold``        2 flops              0.8889 ns  lane
overflow and loss events        toggle, 2 flops      0.8889 ns  lane
``lane_ctrl_toggle``, fields    toggle, qualified    0.8889 ns  lane
``lane_ctrl`` acknowledge       toggle, 2 flops      0.8889 ns  lane
register request, fields        toggle, qualified    0.8889 ns  top
register acknowledge, rdata     toggle, qualified    0.8889 ns  top
port-reset states               2 flops              0.8889 ns  top
asynchronous reset inputs       reset synchronizer   0.8889 ns  both
core reset copy on ``clk_cfg``  reset synchronizer   0.8889 ns  top
copy's clear to the port        asynchronous clear   0.8889 ns  top
==============================  ===================  =========  ==============

Every domain has an asynchronous-assert, synchronous-release reset
synchronizer. What a reset of one domain alone does:

=================  =====================================================
Reset              Effect
=================  =====================================================
``phy{n}_rst_n``   The lane's ``rclk`` side resets, except the
                   ``lane_ctrl`` copy, and its read side clears through the
                   restart protocol. ``phy_valid`` is ignored until the
                   reset ends. ``lane_up`` falls, so the lane leaves the
                   loop set at the next loop start (its filter path and
                   phase code freeze) and the delay lines restart. The
                   lane's event toggles keep their values, so its
                   overflow and loss flags neither set nor clear.
``rst_core_n``     The top and every lane's ``clk_core`` side reset. The
                   registers and each lane's ``lane_ctrl`` copy return to
                   their defaults and ``phy_phase``
                   to ``8'h00``. Each lane's write side holds through the
                   restart protocol. The register port takes no request.
                   Every lane's event toggles clear with their
                   synchronizers and ``STICKY``, so no flag is set when
                   the reset ends.
``rst_cfg_n``      The register port clears on both sides. The registers
                   keep their values, and no sticky flag changes.
=================  =====================================================

No port accepts a transfer while the logic behind it is in reset.

Reset-domain crossings
----------------------

A reset asserts at once, whatever the clock, so a register outside that reset
that samples one of its registers can take a changing value or go
metastable. ``make report-resets`` lists every such path in the routed
netlists of both levels: from each register with an asynchronous reset,
through logic, to a register, clock-gate enable, block pin or output port
outside that reset. A reset goes by its synchronizer. In the lane
``u_rst_rclk`` is ``phy{n}_rst_n`` on ``rclk``, ``u_rst_event`` is
``rst_core_n`` on ``rclk`` and ``u_rst_core`` is ``rst_core_n`` on
``clk_core``. In the top ``u_rst_core`` is ``rst_core_n`` on ``clk_core``
and ``u_rst_cfg`` is ``rst_cfg_n`` on ``clk_cfg``, and ``rst_core_n`` names a
synchronizer's last stage where it drives logic itself. Registers without a
reset, clock gates and SRAM pins are given by unit, and the report lists
every register-to-pin path behind each row apart. Scan inputs and the spare
cells are left out. The report fails unless this table is the one that
it writes for the layout, here that of run 28:

=====  ===========  ======================  ====================================  ================================================
Level  Domain       Reaches                 From                                  To
=====  ===========  ======================  ====================================  ================================================
lane   u_rst_core   output ports            phy_phase, u_eb.read_valid,           lane_ctrl_ack, lane_status, lane_up,
                                            u_read_control.lane_up,               lane_valid, phy_phase
                                            u_sync_ctrl_ack.q, u_sync_status.q
lane   u_rst_core   registers without a     u_eb, u_read_control, u_sync_wr_hold  u_eb
                    reset
lane   u_rst_core   u_rst_rclk registers    u_read_control.rd_hold                u_sync_rd_hold.stage1
lane   u_rst_event  registers without a     u_control                             u_rotate, u_slicer
                    reset
lane   u_rst_event  u_rst_core registers    u_control.ctrl_ack,                   u_sync_ctrl_ack.stage1,
                                            u_control.loss_event,                 u_sync_status.stage1
                                            u_control.overflow_event
lane   u_rst_event  u_rst_rclk registers    u_control.ctrl, u_control.ctrl_ack,   u_control.ctrl_restart,
                                            u_sync_ctrl_toggle.q                  u_control.wr_hold
lane   u_rst_rclk   clock gates             u_control, u_eb, u_input,             u_eb.g_entry.u_clock_gate.u_icg
                                            u_sync_rd_hold
lane   u_rst_rclk   registers without a     u_control, u_eb, u_input,             u_control, u_eb, u_rotate, u_slicer,
                    reset                   u_sync_rd_hold                        u_timing_error
lane   u_rst_rclk   u_rst_core registers    u_control.wr_hold                     u_sync_wr_hold.stage1
lane   u_rst_rclk   u_rst_event registers   u_control.loss_pulse,                 u_control.loss_event,
                                            u_control.overflow_pulse              u_control.overflow_event
top    rst_core_n   clock gates             u_rst_core                            u_regfile.u_lane_ctrl_gate.u_icg,
                                                                                  u_regfile.u_settings_gate.u_icg
top    rst_core_n   u_rst_cfg registers     u_rst_core_cfg.stage3                 u_cfg_port.cfg_ack,
                                                                                  u_cfg_port.pending,
                                                                                  u_cfg_port.req_toggle,
                                                                                  u_cfg_port.sent
top    u_rst_cfg    output ports            u_cfg_port.cfg_ack,                   cfg_ack, cfg_rdata
                                            u_cfg_port.cfg_rdata
top    u_rst_cfg    registers without a     u_cfg_port                            u_cfg_port
                    reset
top    u_rst_cfg    u_rst_core registers    u_cfg_port.cfg_state,                 u_regfile.u_sync_cfg_state.stage1,
                                            u_cfg_port.req_toggle                 u_regfile.u_sync_req.stage1
top    u_rst_core   cdr_lane pins           u_loop_filter.phase_acc,              lane_ctrl, lane_ctrl_toggle,
                                            u_regfile.lane_ctrl,                  phase_code
                                            u_regfile.lane_ctrl_toggle
top    u_rst_core   clock gates             in_up, in_valid, strip_valid,         u_deskew.g_line.u_line.g_ram.u_read_gate.u_icg,
                                            u_deskew, u_regfile, u_xtalk          u_deskew.g_line.u_line.g_ram.u_write_gate.u_icg,
                                                                                  u_regfile.u_access_gate.u_icg,
                                                                                  u_regfile.u_lane_ctrl_gate.u_icg,
                                                                                  u_regfile.u_settings_gate.u_icg,
                                                                                  u_xtalk.g_lane.u_queue.u_entry_gate.u_icg
top    u_rst_core   fakeregfile_64x64 pins  in_up, in_valid, strip_up,            raddr_in, ren_in, waddr_in, wen_in
                                            strip_valid, u_deskew, u_regfile
top    u_rst_core   output ports            u_deskew.lead, u_deskew.mimo_valid,   mimo_valid, scan_out
                                            u_deskew.write_addr
top    u_rst_core   registers without a     in_up, in_valid, u_deskew,            u_loop_filter, u_regfile, u_xtalk
                    reset                   u_loop_filter, u_regfile, u_xtalk
top    u_rst_core   u_rst_cfg registers     u_regfile.ack_toggle,                 u_cfg_port.u_sync_ack.stage1,
                                            u_regfile.core_state                  u_cfg_port.u_sync_core_state.stage1
=====  ===========  ======================  ====================================  ================================================

Most of these are the design's own crossings. Every path into a
synchronizer's first stage carries a hold, toggle or state that the
synchronizer exists for, and both of its ends clear with the same reset pin
or the hold outlasts the reset. Registers without a reset are flushed or
qualified before anything reads them. The lane's pipeline is flushed while
``armed`` is low or ``rd_hold`` restarts it, the elastic buffer's read side
is qualified by ``read_valid`` and its pointers are cleared by the restart
protocol, and the top's units are qualified by valid bits that are in the
core reset (``mean_valid``, ``path_valid``, ``term_valid``,
``corrected_valid``, ``access_valid``). The output ports change at their
reset's assertion, as the interface states.

A clock gate whose enable changes at a reset's assertion can give a runt or
late edge if the change meets the gate's latch at a rising edge. The
register file's settings and ``lane_ctrl`` gates open on their reset (the
``rst_core_n`` rows), and the registers behind them are cleared by the same
reset and hold their value until then. The queue entries, access fields and
SRAM words behind the other top gates are written again or ignored until
then, because ``count``, ``ready``, ``access_valid`` and the deskew's restart
are in the core reset. The lane's elastic-buffer entry gates are the
exception (design review R17-1).

Four paths need more than that.

- The lane's ``lane_ctrl`` copy into ``ctrl_restart`` is design review
  R16-1 (``lane_ctrl`` crossing above).
- Its enable bit into ``wr_hold`` changes only from 0 to 1, when a core reset
  meets a disabled lane. In that state every load of ``wr_hold`` but its
  synchronizer takes the same value either way, so the lane leaves its hold
  one cycle earlier or later.
- A PHY reset can only clear the loss and overflow pulses. An event toggle
  that samples the clear resolves flipped or not, which is the boundary of
  the interface's rule for an event before a lane reset.
- The core reset's copy on ``clk_cfg`` into the register port is the copy's
  clear, which the register port section describes.

The read pointer's clear in the lane is formed from registers that the core
reset sets together, and depends on which of them changes first (design
review R17-2).

Floorplan
=========

The floorplan scripts derive every size from the synthesized area, apart
from the top's notch and west block, which are held (below). The figures in
this section are those of the hand-off layout (run 28 in runs/).

The die is an L: a wide rectangle whose north-east corner is cut out for the
management controller. Its bounding box is 266.60 by 163.08 um, and the L
holds 37,109 um2 (the box less the 110.21 by 57.78 um notch). The lanes
stand on whole M5 pitches, so that their M5 pins lie on the top's tracks,
and the SRAM row on an M4 track for the same reason. The register port's M4
pins stand on the notch's west edge below the SRAM row, and each ends two M4
pitches (96 nm) short of the edge, since the router takes the notch as a wide
obstruction, from which M4 keeps 72 nm. The lanes sit in a row on the south
edge facing the PHY.

The lane's outline holds its cells at 56% after a 6% allowance for placement
growth (2,172 um2 of cells, 2,302 um2 with growth), which gives a core of
59.02 by 69.66 um in a die of 60.10 by 70.74 um. Its sample, valid, reset,
``rclk`` and phase-code pins are on the south edge, and its top-facing pins
and ``clk_core`` on the north edge.

==========================  ===================  ================  ==========================
Region                      x (um)               y (um)            Holds
==========================  ===================  ================  ==========================
south strip                 0 to 266.60          0 to 4.32         port buffers for the lane
                                                                   pins, the ``clk_core``
                                                                   port buffer
lanes 0 to 3                from 4.03, 70.18,    4.32 to 75.06     four ``cdr_lane``
                            136.32, 202.46;
                            60.10 wide
west block                  0 to 156.38          75.06 to 163.08   SRAM row, deskew, MIMO
                                                                   registers, register file
strip under the notch       156.38 to 266.60     75.06 to 105.30   crosstalk and loop filter,
                                                                   lane 2 and 3 buses
notch                       156.38 to 266.60     105.30 to 163.08  outside the block
==========================  ===================  ================  ==========================

The channels between the lanes are 6.04 um and hold no cells, nor do the 4 um
side margins and the 6 um pin channels of the SRAM pairs. The twelve SRAMs
stand in one row along the north of the west block from x = 20 um, in six
face-to-face pairs (MY then R0) around a shared pin channel, so that their M4
pins are reached along the preferred direction.

Each SRAM's 64 write-mask pins are tied high through one tie cell. The pin
channels hold no rows, so a tie cell for each pin would stand at the row's
foot or west of the row and send a wire of its own up the channel, 768 wires
in all. One net a SRAM is routed along its pin column instead, and the
floorplan hook keeps it from the repairs that would split it again.

Nets over the lanes and SRAMs
-----------------------------

No repeater can stand inside a lane or an SRAM, and the top's routing gets no
repair against switching neighbours, so the top's nets whose wires run over a
lane or an SRAM are held to a bound of their own at SS:

=================================  ==========
Quantity                           Bound
=================================  ==========
slew at every pin of such a net    100 ps
wire over one lane or SRAM         75 um
=================================  ==========

The run bound is the lane's height (70.7 um) and a pin's reach, so a net may
cross a lane once, as the scan inputs do from the south edge to the lanes'
north pins, but no net runs along over a block. The slew bound follows from
the drivers on such a run. Across a whole lane on M7, a BUFx4 gives 30 to 36
ps at SS and a BUFx2 80 to 114 ps, where the hold delay cell HB1xp67 gave 170
to 213 ps in run 11. The other nets over the blocks had a median of 66 ps
and a 90th percentile of 85 ps there, so the bound holds the few slow
crossings to what nearly all of those nets already met. In run 11's extraction
the coupling to neighbouring wires was 29% to 40% of a lane crossing's
capacitance. A victim's delay moves by roughly that share of its slew when
its neighbours switch against it, so about 40 ps at the bound and 15 ps
behind a BUFx4. Sign-off's timing leaves that change out.

Nets tied to a constant carry no edge, and the slew bound is not applied to
them. Each SRAM's write-mask tie runs up to 22 um along its pin column. The
flow repairs the nets whose routes run over a block against this bound after
global routing and again in the ECO on the routed top, with every other net
held, and ``make reports`` judges the routed top against it.

Top utilization is counted as top cells and SRAMs over the area where the top
can place: the L-shaped core less the four lane outlines and the cell-free
channels, margins and SRAM pin channels. With the strip under the notch held
at 30 um for the crossing nets, the notch's west edge (x = 156.38 um) and the
west block's height (88.0 um) were set at release 1.2 for a top at 52%, and
the floorplan holds them, so that the outline does not follow each synthesis.
The top's cells came to 5,237 um2 at synthesis (5,970 um2 with a 14%
allowance for growth) and the SRAMs to 2,809 um2, over a placeable area of
16,855 um2: 52.1%. The top came out at about twice its planned cell count,
so the west block is 88.0 um tall, not the 48 um that the MIMO pins alone
need.

The MIMO pins take the west edge from the lanes' north edge to the SRAM row's
foot in bit order (Dalat-CDR integration, MIMO bus, gives the hand-off
layout's places), so each SRAM's 64 read-data bits leave as one run of pins
about 5 um tall. Each run's MIMO registers stand in a fence on the west edge
that spans the run, with the inverter behind each register's QN and the port
buffer, about 11.5 um wide at 55% density. Every
read-data wire can then turn west at the height of its own pins. Pins beside
the SRAM row would send their read data west over the row, where only M6 is
free, and registers left to the placer drew the read data of half the row
into the band under it (run 12).

Power grid
==========

Both levels use M1 rails. A lane has M5 and M6 straps and its supply pins on
M6. The top adds M7 straps that land on the lanes' M6 and on its own M5 and
M6, and M5 straps cross the SRAMs' M4 supply pins. The 3% static-drop limit is
split into 1% for a lane and 2% for the top, and each SRAM counts 2 mW.

Power
=====

Power is judged on the workload run of the testbench at the signed-off
period, with the final netlist and its parasitics at TT, as sign-off's power
check measures it. Sign-off counts each SRAM at 2 mW on top of its Liberty
figure and each lane at its own run's figure. ``make report-power`` splits
that figure into groups and units (run 23, on release 1.5's routed lane and
top from run 22). A register's clock-pin share is what its power loses with
its clock pin held still, and every other cell counts for the unit of the
nearest register or SRAM that it feeds.

=====================  ==========  ============  ==========
Group (mW)             Top         One lane      Share of
                       own cells                 block
=====================  ==========  ============  ==========
SRAM clock pins        72.63       none          44.1%
SRAM accesses          1.00        none          0.6%
SRAM fixed figure      24.00       none          14.6%
clock network          3.48        1.37          5.4%
register clock pins    8.71        3.12          12.9%
register data          1.71        1.38          4.4%
combinational logic    14.27       3.49          17.1%
leakage                1.57        0.00          1.0%
total                  127.37      9.36          164.81
=====================  ==========  ============  ==========

The block's 164.81 mW is the top's own 127.37 mW and four lanes. By unit, the
deskew takes 105.3 mW (the SRAMs 99.2 of it), the crosstalk stage 9.6, the
top's input and strip registers 4.1, the clock tree 3.5, the port buffers
2.2, the loop filter 2.2 and the register file 0.4. In a lane, the slicer
takes 2.37 mW, the elastic buffer 2.33, the rotation 1.50, the clock tree
1.37, the timing error 0.69 and the port buffers 0.51.

The kit's SRAM view charges each edge of each clock pin whether its port is
enabled or not, so the SRAM clocks alone are 44% of the block. The workload
enables each read and write port on 91.1% of ``clk_core`` cycles; the rest
is the start after each reset and restart. Of the registers,
``make report-activity`` gives the share of cycles on which each takes a new
value (run 23):

=============================  ======  =================================
Registers                      Bits    Cycles with a new value
=============================  ======  =================================
top input and strip registers  1,420   91.9%
deskew                         835     87.4% (``mimo_data`` 91.1%)
loop filter                    390     84.8%
crosstalk queue entries        1,024   38.6%, 26.2%, 13.9% and 0% by lane
rest of the crosstalk stage    1,570   about 60%
register file                  267     0.1%
register port (``clk_cfg``)    86      3.8%
lane datapath (input to        1,269   91 to 100%
timing error, on ``rclk``)
lane elastic-buffer entries    2,112   11.6% each, already gated
=============================  ======  =================================

Recovery plan
-------------

Only the clocks of idle SRAM ports and held registers are worth gating. The
datapath registers of both levels take a new value on nine cycles in ten or
more, where a gate would cost more than it saves. Each register group is
gated through the clock-gate wrapper with an enable that the logic already
forms, and the gate's test pin is ``scan_en``, so every gated register
shifts. Every gated register keeps its own load condition, so a gate only
decides whether a clock edge comes. The gates of registers with a reset also
open while the core reset is asserted, so that those registers take the reset
on a clock edge as the others do when it begins without an edge of its own,
as at power-up in a two-state simulator.

Register gates are copied after placement, before the tree is built, into
one gate for each group of about 16 flops, placed among them, as the lane
does with its elastic-buffer entries. A group is a stretch of a scan chain,
or for flops behind a scan mux, which have no scan input pin, a part of the
gate's flops cut by place. Each SRAM clock pin's gate is an ICGx8DC that
stands below its SRAM, where one buffer drove both pins before, on the SRAM
branch of the tree. A gate's clock pin is one gate delay ahead of the SRAM's,
so its enable must come earlier than the port's. The write gates take the
lane's ``valid`` and the read gates ``running`` with every line written,
each one or two gates from a register, and the ports keep their own
enables. On the workload these gates open on as many cycles as the ports do,
or within one cycle of them.

==============================  ==========================================  ==========
Cause                           Fix                                         Saving
                                                                            (mW)
==============================  ==========================================  ==========
SRAM clocks run while their     gate ``wclk`` by the line's write and       6.4
ports are idle (8.9% of         ``rclk`` by the common read, one gate for
cycles)                         each of the 24 pins
crosstalk queue entries         one gate for each lane's queue, enabled     1.2
clocked every cycle, new on     on a write or a pop, which is exactly when
0 to 38.6% of them              an entry can change
register file settings, access  three gates: the settings on a write, the   0.3
fields, read data and lane      access fields and read data on an access,
control, new on 0.1%            the lane control on a send
clock nets behind gated flops   follows from the gates                      0.3
the gates' own power            24 SRAM gates; the copies stand in for      -0.05
                                leaf buffers
total                                                                       8.2
==============================  ==========================================  ==========

Each saving is the group's figure from run 23 times the share of cycles on
which its gate stays shut, from the enables in the workload. The clock-net
figure takes the leaf nets as 60% of the clock network's power, shared by
the sinks they drive. The plan saves about 8.2 mW, 5.0% of release 1.5's
164.8 mW, all at the top, so sign-off's goals are 156.61 mW for the top with
the lanes and 9.361 mW for a lane (release 1.5's figures less the estimate).
The lane's RTL, spares and layout inputs stay as release 1.5's, so its
figure does not move.

Most of the SRAMs' idle cycles come in the workload's start-up: 543 of the
651 fall before the deskew first starts, 482 ns into the 6,508 ns run. While
the lines run, the ports idle on only 1.6% of cycles, and the plan saves
about 3.0 mW (1.8%) in steady operation, of which 1.2 mW at the SRAMs. The
goals are judged on the bench's whole run, as release 1.5's figure was.
Release 1.6 measured 156.57 mW (run 25), 8.24 mW below release 1.5: the
SRAM clock pins 6.45 mW, the register clock pins 1.36 mW, the clock network
0.10 mW and the logic of a new synthesis draw 0.55 mW.

The plan stays under 10%, because most of the block's power is either fixed
or busy. The larger changes weighed and not taken:

- Fewer SRAM clock edges. Each access clocks a whole 64-bit macro, and a
  line must store 192 bits a cycle, so three write and three read edges a
  cycle are the least. Writing two words at once needs twice the macros, each
  clocked half as often, which saves nothing.
- SRAM storage that a lane's delay does not use. A lane's depth is set by its
  delay plus its lead over the slowest lane, and every access clocks the
  macro whatever the address, so unused words cost nothing to gate. Bypassing
  the SRAMs of a lane with a small delay would need a register queue as deep
  as its lead, up to 64 words of 192 bits, far beyond the die area.
- The SRAMs' fixed 2 mW each (24 mW) is sign-off's setting, not the design's.
- The lanes (37.4 mW). Their datapath registers take a new value on 91 to
  100% of cycles and the elastic buffer is already gated. Removing pipeline
  stages would move the lanes' word timing at their ports and the loop
  latency, and would not meet timing at 1.125 GHz.
- Registers loaded with unchanged data, by comparing old and new values
  (three of the six crosstalk weight registers, 204 bits, hold on 99.99% of
  cycles in this workload). The compare costs about 90 cells a register and
  depends on the coefficients, and saves about 0.3 mW. The lag pipeline of the
  crosstalk stage (102 bits) has no enable of its own. ``mimo_data`` (768
  bits) could load only after a read, for 0.1 mW, but its flops stand in
  fences at their pins with their clock arrival set by the floorplan.
- Logic whose result is not used on a cycle. The crosstalk stage and the
  loop filter work on every valid word, which is 91% of cycles.
- Cell sizes where slack allows. Placement already gives slack beyond the
  setup target back as area, and the SLVT share is 0%. Leakage is 1% of the
  block.
- The clock tree. The top's tree is 2.1% of the block, and most of it drives
  registers that take a new value on most cycles.

Clock trees
===========

Each lane builds its own two trees. ``rclk`` starts at its pin in the middle
of the south edge and ``clk_core`` at its pin in the middle of the north edge.
Both are sized with M5's wire values, since the platform's default estimate
for clock wires is nearly three times too resistive, and the tree builder
holds each tree's skew to 40 ps.

The ``rclk`` tree is designed for a short insertion, because the PHY input
budget sets the hold delay that the top must add. At the top, ``rclk`` reaches
no register of its own, so the 400 ps budget counts from the port's edge, and
the data must still arrive after the lane's input registers are clocked. Every
picosecond of insertion from the top's ``rclk`` port to those registers at FF
becomes about a picosecond of hold delay, which costs about 2.2 ps at SS in the
flat design, where the same budget counts from the lanes' registers. The
figure of merit is therefore the hold that the lane's timing view asks at its
``phy_data`` and ``phy_valid`` pins at FF. The views are written one corner a
session from constraints without driving cells, so that no cell delay outside
the lane enters them. The tree is built as follows:

- The tree builder places a root at the ``rclk`` pin and one level of buffers
  under it. Every register is three cells from the pin: the root, a level-one
  buffer, and a leaf buffer or an entry gate.
- Each of the eight entry gates is copied after placement into one ICGx5
  gate for each stretch of about 16 of its flops along their scan chain
  (128 copies in all), placed among them, and each copy drives its flops
  directly, hanging under the level-one buffers like a leaf buffer. The
  gated flops then sit as deep as the ungated ones. The scan stitch keeps
  each entry's flops together on one chain in location order, so chain
  neighbours share a copy, and a chain changes subtree only where a stretch
  ends, which saves most of the hold buffers on scan inputs. The copies have
  the same enable and test pins, so the netlist stays equal to the RTL.
- The 193 input registers stay in the tree at its mean. The sign-off rules
  keep registers on port paths within 45.2 ps of the mean at every corner
  (the larger of 5% of the period and 30 ps). A shallow branch of their own
  would clock them at most about 20 ps earlier at FF, which saves about 45 ps
  of hold delay at SS, but the flat design counts the budget from the mean,
  so about 35 ps of that is lost again in flat setup, and each of the bank's
  outputs into the rotation would then need a hold buffer.

The lane's budget on its PHY inputs is the top's 400 ps plus 250 ps for the
top's own path at SS (port buffer, hold delay and the south strip), so that
the lane keeps only what the flat design leaves it.

The top drives each lane's ``rclk`` pin from a BUFx16f port buffer placed at
the port. After routing, a scripted step takes out the PHY inputs' delay
cells whose delay at FF the hold slack covers with 6 ps to spare, so that no
input carries more hold delay than the lane's view asks.

The top balances its ``clk_core`` tree to the lanes, so a lane's ``clk_core``
insertion is a fixed figure that the top can rely on: 105 ps at the lane's
registers at SS, from the lane's pin, within 15 ps. Each register counts
midway between its early and late arrival, as the port budgets' mean arrival
does. The top must then reach
each lane's ``clk_core`` pin 105 ps before its own mean register arrival, and
the flat skew over the top's and all four lanes' registers stays within
100 ps. A lane rebuild that leaves that window fails the lane's final report.

=============  ==============  ===================  =============
Clock          Pin             Insertion at SS      Skew at SS
=============  ==============  ===================  =============
``rclk``       south, middle   at most 350 ps       at most 80 ps
``clk_core``   north, middle   105 ps +/- 15 ps     at most 30 ps
=============  ==============  ===================  =============

Scan
====

Every flip-flop but the synchronizer stages is on a chain. No chain is longer
than 600 flops and none crosses a domain. A lane has ten chains (eight on
``rclk``, two on ``clk_core``) and the top twelve of its own (eleven on
``clk_core``, one on ``clk_cfg``), so the top has 52 scan inputs and outputs.
Lane ``n``'s chains use top bits ``10n+9:10n`` and the top's own use bits 51
to 40. The top's 5,411 ``clk_core`` flops at the first synthesis did not fit
nine chains of 600, which set the count at eleven. ASAP7's scan flop has only
an inverted output and no asynchronous reset, so chains invert, and flops with an asynchronous reset take a scan mux.

In release 1.5 one flop of the top was on no chain: ``STICKY`` bit 10, which
ECO 2 made from a spare flop in metal alone, so that its state and the faults
of the gates that fed only it (about 150 stuck-at faults) were not tested by
scan. From release 1.6 the flag is an ordinary register on a chain.

The lane's chains are stitched by location after global placement. Each
domain's flops are cut into vertical stripes of equal count, one a chain,
and a chain runs down the west half of its stripe and back up the east half,
so that it starts and ends near its scan pins on the north edge. Every flop
inverts, as does any inverter pair that timing repair puts on the chain, so a
chain's ``scan_out`` carries its ``scan_in`` inverted exactly when the count
of inversions is odd. The floorplan check traces each chain and prints its
polarity.

=====  ============  =====  ================================
Chain  Clock         Flops  ``scan_out`` against ``scan_in``
=====  ============  =====  ================================
0      ``rclk``      426    true
1      ``rclk``      426    true
2      ``rclk``      426    true
3      ``rclk``      425    inverted
4      ``rclk``      426    true
5      ``rclk``      426    true
6      ``rclk``      425    inverted
7      ``rclk``      426    true
8      ``clk_core``  144    true
9      ``clk_core``  143    inverted
=====  ============  =====  ================================

The scan shift simulation runs every chain of each level from its routed
netlist. At the top each lane is the routed lane's own netlist, so the lane
chains shift through the lane's gates. A chain is expected to have the length
and polarity of its stitching record. A lane chain at the top takes its lane's
record, and its polarity turns over once for each inverter that the top puts
between the port and the lane pin. That path may hold only buffers and
inverters and must reach the lane pin of the same chain, or the simulation
does not start. The chains of one clock shift while every other clock is
stopped, with ``scan_en`` and ``test_mode`` at 1. A chain fails when its
pattern comes out after the wrong number of cycles or with the other polarity,
or when its output moves while its own clock is stopped.

Spare cells
===========

Both levels carry spare cells, so that a later change of ECO 1's size can be
made in metal alone. ECO 1 needed 30 cells: three flops with asynchronous
reset, five inverters, two- to four-input AND gates, AO21, AO22 and OA21
gates, an OR2, a NAND2 and a tie. A cluster holds those kinds in about two
thirds of those numbers, 21 gates and flops with three tie cells of its own,
so a change of ECO 1's size takes two clusters:

==============  ==================  =====
Kind            Cell                Count
==============  ==================  =====
flop            ``DFFASRHQNx1``     3
inverter        ``INVx1``           4
NAND2, NOR2     ``NAND2x1``,        2, 1
                ``NOR2x1``
AND2, 3, 4      ``AND2x2``,         3, 1, 1
                ``AND3x1``,
                ``AND4x1``
OR2             ``OR2x2``           1
AO21, AO22      ``AO21x1``,         2, 2
                ``AO22x1``
OA21            ``OA21x2``          1
tie low, high   ``TIELOx1``,        2, 1
                ``TIEHIx1``
==============  ==================  =====

A cluster takes 2.78 um2. ECO 2 took every AND2 and AND4 and three of the
four inverters of the two clusters beside the register file, so from release
1.6 the top's clusters hold one more inverter, AND2 and AND4, and one
``XOR2x1`` and one ``XNOR2x1``, which a cluster would otherwise build from
four gates. A top cluster takes 3.37 um2. The lane keeps the table's mix,
because release 1.6 leaves the lane as release 1.5 built it. Every gate input sits on the cluster's first tie-low cell, the flops'
D pins on the second and their reset and set pins on the tie-high cell, so a
metal change lifts one pin off its tie without disturbing the rest. Outputs
are left open. The gates and ties are dont_touch, so the repairs, the tree
builder and the router leave them as placed.

The flops' clock pins are on the tree of the clock that the nearby logic
runs on, and the tree builder balances them with the other registers. A
metal change then connects only D, Q and reset, and touches no clock net.
The cost is a few sinks of load: 42 at the top (6 on ``clk_cfg``, 36 on
``clk_core``) and 18 a lane (15 on ``rclk``, 3 on ``clk_core``), against
about 5,500 and 3,700 registers. A spare flop on ``clk_core`` in the lane
stands among the read side's registers, because a flop on the far side of
the lane would lengthen the lane's ``clk_core`` tree, whose insertion the top
balances against. No spare is on a scan chain: the spares are placed after
the chains are stitched, and their flops have no scan input.

==========  ========  ========================================  ========
Level       Clusters  Where                                     Reach
==========  ========  ========================================  ========
top         2         register port, flops on ``clk_cfg``       45 um
top         12        spread over the ``clk_core`` registers:   45 um
                      register file, crosstalk stage, loop
                      filter, deskew and MIMO output
lane        5         spread over the lane's registers, flops   36 um
                      on ``rclk``
lane        1         read side, flops on ``clk_core``          36 um
==========  ========  ========================================  ========

The reach is the largest distance, along x plus along y from cell centre to
cell centre, from any register of a region to the nearest spare of each kind.
At the top the regions are the register port, the register file, the
crosstalk stage, the loop filter and the deskew with the MIMO output; in the
lane, each unit (control, input, rotation, slicer, timing error, elastic
buffer and read side). The crosstalk stage's registers spread over most of
the die, so the clusters for ``clk_core`` are placed over all of its
registers together rather than region by region.

ECO 2 (runs/21-eco2.rst) measured what the spares cost, at SS with sign-off's
parasitics. A spare gate beside its driver and its load takes 19 to 63 ps,
and one that drives the 40 um to another cluster 63 to 119 ps with its wire,
because its x1 output drives about 7 fF there. A register's x1 output that
gains a tap 16 um away slows that register's own paths: the register file's
worst setup slack fell by 49 ps when three spare inputs joined one address
bit. The plan's first estimate, 10 ps at the 45 um reach, counted the wire
alone. A metal-only change that puts a spare gate into an existing path
therefore needs about 40 ps of that path's slack beside a cluster and up to
120 ps across clusters, and about 50 ps more on the paths of each register
output that it taps without a buffer.

=========  ==========================  ===========================================
Region     Worst setup slack at SS,    What a metal-only change there can take
           release 1.4 (ECO 2)
=========  ==========================  ===========================================
port       +261.9 ps (+261.9)          several spare stages, across clusters
regfile    +121.2 ps (+72.3)           after ECO 2, one stage beside a cluster
                                       on its worst paths, more elsewhere
deskew     +78.2 ps (+78.2)            one stage beside a cluster, or one tap
filter     +35.8 ps (+35.8)            none on its worst paths; only on paths
                                       with 40 ps or more
xtalk      +26.3 ps (+25.9)            none on its worst paths; only on paths
                                       with 40 ps or more
=========  ==========================  ===========================================

Elsewhere in the filter and the crosstalk stage a change must first be shown
to lie on paths with that much slack, and is a re-spin otherwise. ECO 1's
copy of the core reset stood up to 45 um from the port's registers.

No cluster starts in the top's south strip under the lanes, which holds the
port buffers and the PHY inputs' hold delay, and the strip is exempt from
the reach. Up to run 19 placement put 60 to 80 of the top's registers there
(input words, queue entries and held weights), whose pins all lie above the
lanes, up to 105 um from a spare. Since run 20 a hook after global placement
moves every cell that the PHY side does not hold there to just above the
lanes (runs/18-top-area.rst), and no register of the top lies in the strip.

The spares count in the utilization: 47 um2 at the top from release 1.6
(0.28 points of 17,190 um2; 39 um2 before) and 17 um2 a lane (0.40 points of
4,143 um2).
Release 1.3 was routed at 53.8% and 57.6%, which left a lane no room for
them. From the clock tree on, the lane's hold repair may use the kit's delay
cells, which give its hold delay in less area than the plain buffers it took
before (72 um2), and the lane's port buffers keep their placed size. As
routed in run 17, the lane holds 57.5% and the top 53.9%, but the top's
outline had grown by a row pair there. On release 1.2's outline, which the
die area requires, the same flow read 55.0% (6,463 um2 of cells), and three
causes were found (runs/18-top-area.rst): timing-driven placement and its
repair buffered and sized paths far past the setup target, the repairs after
the tree and after global route sized every cell of the top where a few
ends failed, and the merged source's synthesis at medium effort came out
132 um2 larger than release 1.2's. The placement now gives slack beyond the
target back as area, the later repairs change only the cells of failing
paths, and the top is synthesized at high effort. On the locked outline the
routed top holds 53.4% (6,199 um2 of cells, spares included, in run 20),
and the lane 57.5%.

Size
====

The counts below are from the trial synthesis and placement at
``PD_SYMBOLS = 16`` (run 02 in runs/). Placed counts include the buffers that
placement and its timing repair add, and leave out tap cells.

==============================  =============  ==========  ============  =============
Level                           Synthesized    Registers   Placed cells  Placed area
==============================  =============  ==========  ============  =============
``cdr_lane`` (each of four)     10,986         3,725       12,060        2,273 um2
``cdr_top`` (own logic)         35,451         5,523       45,432        5,880 um2
whole design                                               93,672
==============================  =============  ==========  ============  =============

The crosstalk stage is most of the top: about 23,000 cells at synthesis, of
which each of the six ordered pairs' cross terms takes about 2,300, each
lane's queue about 800 and each lane's correction about 1,100. The loop filter
takes about 4,500. The plan had estimated 9,000 and 2,000, and a lane at
20,000, so the top is about 2.7 times and a lane 0.6 times its estimate.

The whole design comes to 93,672 cells as placed, before the clock trees and
the hold buffers of the routed design. ``PD_SYMBOLS`` moves the detectors, the
cross terms and their trees. The table below gives the synthesized counts at
each accepted setting, from synthesis at the slow corner of the RTL in the
commit that adds the table, with only the package's value changed. At 16 the
top has lost 188 cells since run 02. The settings 8 and 24 were synthesized
but not placed.

==============  ================  ===============  ==============
``PD_SYMBOLS``  ``cdr_lane``      ``cdr_top``      Whole design
                (each of four)    (own logic)
==============  ================  ===============  ==============
8               10,160            30,428           71,068
16              10,986            35,263           79,207
24              11,873            41,233           88,725
==============  ================  ===============  ==============

A symbol costs about 1,100 synthesized cells over the whole design, 675 in the
top and 107 in each lane. With the hold and clock buffers still to come (the
top's SRAM inputs already took 342 hold buffers at placement), 16 symbols comes
nearest 97,000 cells, so the setting stays at 16.

As routed, a lane holds 13,065 cells and the top 48,270 of its own, less
taps, so the whole design comes to 100,530 cells with the clock trees, the
hold and port buffers and the ECO's repairs (runs 09 and 10 in runs/).

Speed grades
============

Release 1.7 signs off one layout at two grades: the mission's 1.125 GHz
(``clk_core`` 0.8889 ns, ``rclk`` 0.9032 ns) and a 1.2 GHz grade for a PHY
whose lanes run 6.7% faster (28.33 GBd: ``clk_core`` 0.8333 ns, ``rclk``
0.8467 ns with 300 ppm; setup uncertainties 25.0 and 25.4 ps, hold 10 ps;
no crossing or asynchronous bound over 0.8333 ns). Each mode's constraint
file serves both grades and takes ``CDR_GRADE``; the grades differ in clock
periods, setup uncertainties and the crossing bound alone (the constraints
document, speed grades). Port budgets, layers, IR drop, die area, throughput
and latency are the base's. The grade's layout is built against the 1.2 GHz
constraints (``make LAYOUT_GRADE=1200``), and the base levels sign off the
same netlists, DEF and GDS. Release 1.7 is deferred, so ``make`` lays out at
the base grade, as release 1.6 did.

Timing at the grade
-------------------

Release 1.6's routed lane and top (commit 985534c, rebuilt byte for byte at
87229ea) timed with the 1.2 GHz constraints (run 26, runs/26-grade-timing.rst):

- sign-off's slack check, lane level: setup -35.9 ps (phy_data to the input
  registers; 200 of 11,184 endpoints miss, -4.85 ns in all), hold +8.9 ps
  (unchanged: hold does not depend on the period);
- top level, lanes by their 1.2 GHz views: setup -34.9 ps (216 endpoints,
  -3.58 ns), hold +0.89 ps, and each lane macro's minimum period misses by
  27.4 ps (its own register paths);
- flat across the hierarchy, func mode: SS setup -50.1 ps (1,086 endpoints,
  -22.7 ns), FF hold +7.4 ps with no miss; shift mode met at both corners
  (SS setup +378.6 ps, FF hold +7.4 ps).

Failing flat setup endpoints at SS by class, with each class's worst path
taken apart (ps: cell delay by threshold voltage, the kit's delay cells,
wire, and the clock network delay at launch, late, and capture, early; the
timer credits 13 ps of common clock path on top):

================================  =====  ======  =========  ===================  ==============================
Class                             Ends   Worst   TNS        Worst path           What limits it
================================  =====  ======  =========  ===================  ==============================
lane input and rotation           753    -50.1   -16,705    413 delay cells,     hold delay that the PHY
(``u_input.data``, ``valid``)                               1 wire, launch 216,  inputs take at FF, which the
                                                            capture 182          top's budget counts from the
                                                                                 PHY port's edge; OCV on the
                                                                                 ``rclk`` insertion
slicer and level tracker          48     -19.7   -376       RVT 532, LVT 251,    cell delay by Vt (two thirds
(``votes_q``, ``out_rows``)                                 16 stages,           RVT), 16 stages deep
                                                            216 / 174
timing error (``out_word``)       20     -27.1   -177       RVT 73, LVT 717,     cell delay (LVT), 16 stages
                                                            16 stages
elastic buffer, Gray pointers     0      met     0
top input registers               0      met     0
crosstalk queues and cross terms  120    -34.9   -2,512     LVT 792, wire 7,     cell delay (LVT), 25 stages;
(``held_rows``, ``half``)                                   25 stages,           the gated queue registers are
                                                            276 / 226            clocked late
coefficient multiply and          69     -41.1   -1,926     LVT 789, 25 stages,  cell delay (LVT); the
correction (``corrected``)                                  269 / 224            asynchronous-reset launch
                                                                                 registers are clocked late
loop filter (``integral_lane``,   60     -27.4   -804       RVT 39, LVT 761,     cell delay (LVT), 22 stages,
``mean``)                                                   22 stages, 274/232   from a gated settings register
phase code (``phase_acc``)        15     -32.2   -229       RVT 87, LVT 710,     cell delay (LVT), 18 stages
                                                            18 stages
deskew and SRAM paths             1      -0.8    -1         LVT 387, delay       hold delay on a read gate's
                                                            cells 110, 267/139   enable; the gate's early clock
MIMO outputs, register port       0      met     0
================================  =====  ======  =========  ===================  ==============================

Two lane figures stand outside the flat table (design review R15-10): the
lane's own ``phase_code`` to ``phy_phase`` path misses by 7.2 ps at its
level, since of the 808.3 ps between a lane and a top register the lane keeps
248.3 ps at the grade, and each lane's minimum period at the top misses by
27.4 ps, which is the lane's slowest register path (the slicer and timing
error classes). In the top, the worst correction path's launch register
hangs under a leaf buffer with 31 sinks and is clocked 48 ps after the
capturing register (R15-9), so not every late launch is a gate's.

No worst path spends more than 7 ps in wire, so placement is not a cause,
and none runs through an SRAM's own arcs. Two causes stand apart from cell
delay. The PHY input path carries about 413 ps of the kit's delay cells at
SS: at the top ``rclk`` reaches no register, so the 400 ps budget with its
minimum of 0 counts from the port's edge, and the data must reach the lanes'
input registers after their clock at FF (about 129 ps of insertion). The
delay cells cost about twice their FF delay at SS, where the flat design
counts the same budget from the lanes' mean arrival. And in the top, the
launch registers of the worst paths (asynchronous-reset registers and those
behind the queues' and settings' clock gates) are clocked 42 to 50 ps later
than the scan registers that capture, of which the 5% derates make about
25 ps and the common path gives 13 back.

Sign-off times SLVT cells: on a trial copy of release 1.6's routed lane with
2,675 cells of its 300 worst paths swapped to SLVT, sign-off's slack check
read them with the SLVT views at every corner (setup -35.0 ps on the PHY
inputs, unchanged, and hold -4.6 ps at FF on a scan path, which SLVT made
worse). No pending row is needed.

The plan
--------

At SS a cell's delay falls by 15 to 19% from LVT to SLVT and by 31 to 39%
from RVT to SLVT (NAND2xp5, INVx1, BUFx2, AO21x1 in the kit's views), with
the same footprint, so a swap needs no area and no new routing. At FF the
kit's delay cells and buffers are about half their SS delay at every Vt.

- Logic classes (slicer, timing error, crosstalk, coefficient multiply, loop
  filter, phase code, the deskew gate): the layout is built against the
  1.2 GHz constraints with SLVT open to the timing repairs, which swap the
  cells of failing paths (synthesis maps to RVT and LVT alone, and the
  clock trees keep their buffers but for the lanes' ``rclk`` below). A full LVT-to-SLVT swap of a worst
  path gains 107 to 150 ps (top) and 110 to 190 ps (lane) against misses of
  20 to 41 ps, so about a third of each path's cells is enough. Upsizing is
  not the first move: the lane's routed utilization is 0.5 points from its
  bound.
- Lane input class: the delay that the PHY inputs take follows the lanes'
  ``rclk`` insertion at FF, of which the buffers are most. The root and
  level-one ``rclk`` buffers of each lane go to SLVT (the leaves stay, for
  power), estimated at 12 ps less insertion at FF, so about 25 ps less delay
  at SS and 2 ps less OCV; the PHY input path's own buffers may go to SLVT,
  about 15 ps. That gives about 40 ps against a miss of 50, so this class is
  the grade's risk. Weighed and not taken first: a shallow branch for the
  193 input registers (the clock trees section: about 10 ps net, since the
  flat design counts the budget from the mean), and a later capture clock,
  which costs more hold delay than it gives setup. If the first attempt
  misses, the second moves the input registers' clock (within the port's
  45.2 ps rule) and the third the delay cells' split between the levels.
- Clock arrival in the top: no deliberate skew is set. The late launch
  registers are behind the gates that release 1.6 added; the tree builder
  keeps its 40 ps bound, and ``clk_core`` and ``rclk`` insertion and skew
  stay within their targets by the clock report at both grades (the
  insertion and skew do not depend on the period).
- Logic moved across a register: none; the latency budget below has no room,
  and the swaps cover every logic class.
- Hold: SLVT cells are faster at FF too, so the hold repair at FF may add
  delay cells; the flow keeps its margins (lane 12 ps, top PHY trim 3 ps),
  and base-grade hold must stay within one draw's spread of release 1.6's.
- Clock gates: the flow's final report checks every gate enable at SS and FF
  at the layout's grade, and the reports again at the base grade.

Function at the ports does not change: no RTL changes, so the locked bench
and model judge the same cycle behaviour at both grades.

SLVT share expected: about 2% of a lane's cells and 10% of the top's, near
10% of the whole design with the PHY inputs' delay cells, against the bound
of 35% (``make report-vt``). The design review (R15-1) closed each logic class
in the timer alone by swapping every cell of the five worst paths of each
failing endpoint: 165 cells a lane and 4,546 at the top. Registers, latches
and clock gates are never SLVT (R15-3).

Power estimate, on the workload at TT (a trial swap of 2,675 lane cells to
SLVT raised the lane's internal power by 14% at the timer's default
activity; scaled to the workload about 0.3 uW a swapped cell), with the
review's swap counts (R15-8):

===============================================  ==========  ==========
Cost (mW, base clocks)                           One lane    Top's own
===============================================  ==========  ==========
SLVT logic cells (165 a lane, 4,546 top)         0.05        1.36
SLVT clock buffers                               0.04        none
sizing and buffering of the grade's repair       0.03        0.30
hold and PHY delay cells after the swaps         0.02        0.20
new synthesis and placement draw                 0.05        0.55
total                                            0.19        2.41
===============================================  ==========  ==========

The estimate reaches the 2% bound at both levels, so the base goals stand at
it: a lane 9.547 mW (release 1.6 9.360) and the top with its lanes 159.70 mW
(156.57 + 2.41 + 4 x 0.19 = 159.74 estimated). At 1.2 GHz every dynamic part
scales with the clock rate (x 1.0667); leakage (about 0.01 mW a lane, 1.7 mW
at the top) and sign-off's fixed 2 mW an SRAM do not: a lane 10.19 mW and the
top with its lanes 168.70 mW, rounded up. These are the configurations'
power goals, set before the first layout of the change.

Latency budget at the grade
---------------------------

The timing-loop latency section's budget in ``clk_core`` cycles, derived
again: an ``rclk`` cycle is 0.8467 / 0.8333 = 1.016 core cycles, as at the
base grade (1.02), and the synchronizer's 0.6 ns is 0.72 cycles in place of
0.675, so the write pointer's row is 4.72 cycles. The worst case is 21.82
cycles of 22, with 0.18 left; no stage can be added. The measured latency is
in cycles and does not change with the period.


RTL freeze
==========

The RTL is frozen from commit b45ec8a, at 99.4% line and 99.0% branch
coverage. A later RTL change needs a reason from a report, a review or a
failing test, and the commit that makes it names that reason.
