=======================
Dalat-CDR interface
=======================

This document gives everything that is seen at the ports and registers of
``cdr_top`` and ``cdr_lane``. The arithmetic behind the data is in the
*Dalat-CDR specification*. ``n`` runs from 0 to 3.

Top ports
=========

=====================  =====  ====  ============  ===============================
Port                   Dir    Bits  Clock         Notes
=====================  =====  ====  ============  ===============================
``clk_core``           in     1                   1.125 GHz, mid-south edge
``rst_core_n``         in     1     async         core reset, active low
``clk_cfg``            in     1                   100 MHz, notch edge
``rst_cfg_n``          in     1     async         register-port reset, active low
``rclk{n}``            in     1                   lane n recovered clock, south
``phy{n}_rst_n``       in     1     async         lane n reset, active low
``phy{n}_data``        in     192   ``rclk{n}``   24 samples, sample k at 8k+7:8k
``phy{n}_valid``       in     1     ``rclk{n}``   word valid
``phy{n}_phase``       out    8     clk_core      phase code to the interpolator
``mimo_data``          out    768   clk_core      lane n at 192n+191:192n
``mimo_valid``         out    1     clk_core      word valid
``cfg_req``            in     1     clk_cfg       request level
``cfg_we``             in     1     clk_cfg       1 for a write
``cfg_addr``           in     10    clk_cfg       word address
``cfg_wdata``          in     32    clk_cfg       write data
``cfg_ack``            out    1     clk_cfg       one-cycle acknowledge
``cfg_rdata``          out    32    clk_cfg       read data, valid with cfg_ack
``scan_en``            in     1     static        scan shift enable
``test_mode``          in     1     static        holds resets off, opens gates
``scan_in``            in     52    per chain     chain inputs
``scan_out``           out    52    per chain     chain outputs
=====================  =====  ====  ============  ===============================

The input budgets are 400 ps on the PHY samples and 5 ns on the register
port. The output budgets are 450 ps on the phase codes, 310 ps on the MIMO
bus and 5 ns on the register port. All count from the mean clock arrival at
the port registers.

Each reset must stay low for at least one period of its own clock:
``clk_core`` for ``rst_core_n``, ``rclk{n}`` for ``phy{n}_rst_n`` and
``clk_cfg`` for ``rst_cfg_n``.

Lane ports
==========

=====================  =====  ====  ==========  ===============================
Port                   Dir    Bits  Clock       Notes
=====================  =====  ====  ==========  ===============================
``rclk``               in     1                 south edge
``phy_rst_n``          in     1     async       south edge
``phy_data``           in     192   rclk        south edge
``phy_valid``          in     1     rclk        south edge
``phy_phase``          out    8     clk_core    south edge
``clk_core``           in     1                 north edge
``core_rst_n``         in     1     async       north edge
``lane_word``          out    264   clk_core    elastic-buffer word
``lane_valid``         out    1     clk_core    one word per high cycle
``lane_up``            out    1     clk_core    lane streaming to the top
``lane_status``        out    2     clk_core    event toggles, below
``lane_ctrl_ack``      out    1     clk_core    acknowledge toggle
``phase_code``         in     8     clk_core    from the top's loop filter
``lane_ctrl``          in     9     clk_core    control fields, below
``lane_ctrl_toggle``   in     1     clk_core    qualifies ``lane_ctrl``
``scan_en``            in     1     static
``test_mode``          in     1     static
``scan_in``            in     10    per chain   chains 0-7 ``rclk``, 8-9 core
``scan_out``           out    10    per chain
=====================  =====  ====  ==========  ===============================

Every lane output toward the top is a ``clk_core`` register in the lane, and
every lane input from the top is a ``clk_core`` register in the top. The lane
budgets are derived in the specification's floorplan section.

``lane_ctrl`` fields
--------------------

======  ===============  =======  ========================================
Bits    Field            Default  Meaning
======  ===============  =======  ========================================
4:0     ``rotation``     0        rotation in samples, 0 to 23. The lane
                                  takes 24 to 31 as 23, so a change among
                                  23 to 31 does not restart it.
7:5     ``level_step``   2        level accumulator step is 1 << value
8       ``enable``       1        0 holds the lane in restart
======  ===============  =======  ========================================

``lane_status`` bits
--------------------

Each bit is a toggle that flips once for each event on ``rclk``, synchronized
into ``clk_core``. The top turns a flip into a sticky flag. The toggles are
cleared by the core reset (``core_rst_n``) and never by ``phy_rst_n``, so a
flip always means an event and a flag is only ever set by one. The outcome
of each reset is given under ``STICKY`` below.

====  =============================================================
Bit   Event
====  =============================================================
0     elastic-buffer overflow, a word was dropped
1     loss: ``phy_valid`` low while streaming
====  =============================================================

Register port
=============

Protocol
--------

A request is a level. The controller raises ``cfg_req`` with ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` and holds all four until ``cfg_ack`` is high
for one ``clk_cfg`` cycle. For a read, ``cfg_rdata`` is valid in that cycle
and holds its value until the next acknowledge. The controller then drops
``cfg_req`` for at least one cycle. A new request is taken only after
``cfg_req`` has been seen low, so a request still high in the cycle after
``cfg_ack`` is not served twice. A write takes effect in the registers before
``cfg_ack`` rises. The word at which a write to ``CONTROL``, ``LOOP_GAIN``,
``LAG``, ``COEF`` or ``LAG_COMMIT`` reaches the crosstalk stage and the loop
filter is free within the access, and one write may reach the correction, the
adaptation and the filter at different words. An access takes about eight
``clk_cfg`` cycles.

Resets at the port
------------------

The outcomes below are those of releases 1.3, 1.4 and 1.5, whose register
port handshake is the same. Edges are ``clk_cfg`` rising edges, counted from
the fall or the rise of ``rst_core_n``.

==================================  ==========================================
Case                                Outcome
==================================  ==========================================
``rst_core_n`` low                  From the first edge after ``rst_core_n``
                                    falls, no request is taken and no
                                    ``cfg_ack`` rises until the reset ends. A
                                    ``cfg_ack`` that was already high ends at
                                    that edge as usual. The registers return
                                    to their defaults.
request taken, then core reset      The request is served once after the
before its acknowledge              reset, against the defaults, even where
                                    the core had finished the access. Its
                                    ``cfg_ack`` comes after the reset.
``rst_cfg_n`` low                   The port clears on both sides, ``cfg_ack``
                                    is low, and the registers keep their
                                    values. A write that had reached the
                                    registers stays done.
``rst_cfg_n`` during a core reset   As ``rst_cfg_n`` alone, with the registers
                                    at their defaults. The request in flight
                                    is dropped and gets no ``cfg_ack``. A new
                                    one is taken once both resets have ended.
request in the first cycle after    Taken and served normally.
either reset ends
==================================  ==========================================

After a core reset the port reopens on the fourth or fifth edge after
``rst_core_n`` rises, so a request waiting then is taken zero to two cycles
later than in release 1.2. A core reset that holds no ``clk_cfg`` rising edge
reaches the ``clk_cfg`` side only through the core side's state after the
rise, and the port then reopens on the sixth edge. During a core reset, ``cfg_rdata`` can take the read
data of the access that the reset interrupted before that access's single
``cfg_ack``, which comes after the reset, or, after an earlier ``rst_cfg_n``,
the read data of the last access that the register file served.
``cfg_rdata`` is valid with ``cfg_ack``, so a controller that takes it then
never sees the change.

Each reset clears its registers as soon as it asserts, whatever the clock, so
these outputs can change at any time when their reset asserts:
``phy{n}_phase`` and ``mimo_valid`` at ``rst_core_n``, and ``cfg_ack`` and
``cfg_rdata`` at ``rst_cfg_n`` (``cfg_rdata`` also during a core reset, as
above). ``phy{n}_phase`` can pass through one other code on its way to
``8'h00``. A receiver that is not in the same reset must take these changes
as asynchronous. The release of every reset is synchronous to the output's
clock.

The port answers through a copy of the core reset on ``clk_cfg``, which falls
with ``rst_core_n``. Its path to the port's flops runs through a flop's
asynchronous clear and is timed at sign-off to 0.8889 ns from the
``rst_core_n`` pin, with the capturing flop's setup, at both corners (the
constraints document, register port section). A fall one core period or
more ahead of an edge at the ``clk_cfg`` pin therefore acts from that edge. A
fall closer to an edge may act from the following edge only, and an
acknowledge at that first edge belongs to an access that the reset did not
reach.

Release 1.2's RTL differs in the first row. It learns of a core reset only
through the synchronized core state, so for up to three ``clk_cfg`` cycles
after the fall it can still take a request and raise ``cfg_ack`` for an access
that the reset has undone. Its port reopens on the third or fourth edge after
the rise, and its ``cfg_rdata`` changes only with ``cfg_ack``.

Register map
============

Addresses are word addresses. An address not listed reads 0 and ignores
writes, and is acknowledged like any other. From release 1.5 such an access,
read or write, also sets ``STICKY`` bit 10, so that the controller can tell
that its software touched an address outside the map. Fields not listed read
0, and so do the unused indices inside a block (``0x01B``, ``0x026`` and
``0x027`` are not listed). Only the address decides: a write to a read-only
register, a read of a write-only one (which returns 0) and a write to fields
that a listed register does not have set no flag. No writable field lies above
bit 15, so bits 31 to 16 of ``cfg_wdata`` are never read.

=======  =================  ======  ===========================================
Address  Name               Access  Fields
=======  =================  ======  ===========================================
0x000    ``ID``             RO      32'h4344_5201
0x001    ``CONTROL``        RW      [0] correction enable (1), [1] coefficient
                                    adaptation enable (1), [2] loop filter
                                    enable (1), where 0 holds ``Ic``, every
                                    ``Ii`` and every phase, [3] loop restart
                                    (write 1, reads 0)
0x002    ``STATUS``         RO      [3:0] ``lane_up``, [7:4] loop set, the
                                    lanes of the last loop start, [8]
                                    ``mimo_valid`` in the cycle in which the
                                    read is served, [9] lags stale, [10]
                                    delays stale
0x003    ``STICKY``         W1C     [3:0] lane overflow, [7:4] lane loss,
                                    [8] delay lines restarted, [9] delay-line
                                    overflow, [10] access to an address not
                                    listed (release 1.5)
0x004    ``LOOP_STARTS``    RO      [15:0] loop start count
0x005    ``DESKEW_STARTS``  RO      [15:0] deskew start count
0x006    ``LAG_COMMIT``     WO      [15:0] clears the lag stale mark if equal
                                    to ``LOOP_STARTS``
0x007    ``DELAY_COMMIT``   WO      [15:0] clears the delay stale mark if
                                    equal to ``DESKEW_STARTS``
0x008    ``LOOP_GAIN``      RW      [3:0] ``kp_c`` (6), [7:4] ``ki_c`` (12),
                                    [11:8] ``kp_l`` (6), [15:12] ``ki_l`` (12)
0x010+n  ``LANE_CTRL[n]``   RW      [8:0] as ``lane_ctrl`` (9'h140)
0x014+n  ``DELAY[n]``       RW      [5:0] D(n), 0 to 58 (0); a larger value
                                    is stored as 58
0x018+p  ``LAG[p]``         RW      [5:0] signed lag of pair p = (p, p+1),
                                    -24 to +24 (0); values beyond are
                                    stored at the nearer end; p = 0 to 2
0x020+q  ``COEF[q]``        RW      [9:0] signed coefficient, sign-extended
                                    on read (0); q = 0 to 5 for (0,1),
                                    (1,0), (1,2), (2,1), (2,3), (3,2)
0x028+n  ``PHASE[n]``       RO      [7:0] phase code of lane n
=======  =================  ======  ===========================================

Sticky flags and resets
-----------------------

A lane flag (``STICKY`` bits 7 to 0) is set only by an overflow or a loss on
that lane, and a reset of one domain alone never sets one.

Bit 10 is set on ``clk_core`` in the cycle in which the register file serves
an access whose address is not listed, which is the cycle in which a write
would take effect, before its ``cfg_ack``. A reset alone never sets it. It is
cleared by a write of 1 to ``STICKY`` bit 10 and by ``rst_core_n``. The rows
below give its outcome beside the other flags'.

==================================  ==========================================
Case                                Outcome
==================================  ==========================================
``phy{n}_rst_n`` low, at any time   No lane flag sets or clears. Bit 8 sets
                                    if the delay lines were running, because
                                    lane n drops ``lane_up``.
``rst_core_n`` low                  Every flag clears. None is set when the
                                    reset ends.
``rst_cfg_n`` low                   No flag sets or clears.
unlisted access, ``rst_core_n``     Bit 10 clears with the others. The
low before its ``cfg_ack``          access is served once after the reset,
                                    as the port's reset table says, and sets
                                    bit 10 then, whether or not the core had
                                    served it before the reset. A fall less
                                    than one core period ahead of the edge
                                    that raises the access's ``cfg_ack`` may
                                    act from the next edge only. That
                                    ``cfg_ack`` then rises, the access is not
                                    served again, and bit 10 stays clear.
unlisted access, ``rst_cfg_n`` low  Bit 10 is set if the access had reached
before its ``cfg_ack``              the register file before the reset, as a
                                    write that had reached the registers
                                    stays done. A request that the reset
                                    drops does not set it.
``rst_cfg_n`` during a core reset   Every flag is clear. The dropped request
                                    does not set bit 10.
``phy{n}_rst_n`` low                The reset neither sets nor clears bit
                                    10. An unlisted access during it sets bit
                                    10 as usual, because the port and the
                                    register file are not in that reset.
unlisted access in the first cycle  Taken and served normally, and sets bit
after any reset ends                10.
overflow or loss before a lane      The flag is set if the event's toggle
reset                               flipped before ``phy{n}_rst_n`` fell,
                                    which is two ``rclk`` edges after the
                                    event: one registers it and the next
                                    flips the toggle. Otherwise it is lost.
overflow or loss after either       The flag is set as usual.
reset ends
overflow or loss while the core     Lost.
is in reset
==================================  ==========================================

Where requests meet
-------------------

===========================================  ==================================
Case                                         Outcome
===========================================  ==================================
write to ``LANE_CTRL[n]`` while the last      The new value waits. The top sends
change has not been acknowledged by the      the latest value once the lane
lane                                         acknowledges, so back-to-back
                                             writes end in the last value and
                                             none is lost.
``phy{n}_rst_n`` pulse                       The lane keeps its copy of
                                             ``LANE_CTRL[n]`` and comes back on
                                             it: a disabled lane stays in
                                             restart.
``LANE_CTRL[n]`` write that changes the      The lane restarts, ``lane_up``
rotation as the lane takes it, or clears     falls, and the deskew restarts.
the enable
write to ``DELAY`` or ``LAG``                Marks the delays or the lags
                                             stale until the next commit.
commit with an old start count               Ignored. The stale mark stays.
start in the same cycle as a commit          The start wins and the mark stays.
write to ``COEF[q]`` in a cycle where the    The write wins. A word corrected
coefficient adapts                           before the write and adapted after
                                             it adds its step to the written
                                             value.
``STICKY`` W1C in the cycle a flag is set    The flag stays set. Bit 10 is set
                                             and cleared only by accesses, and
                                             the port serves one at a time, so
                                             its set and its clear never fall
                                             in one cycle.
===========================================  ==================================

SRAM delay lines
================

The deskew never reads an address in the cycle it is written. The model of
``fakeregfile_64x64`` returns X for such a read, so a testbench sees any
violation of the rule.

MIMO bus
========

``mimo_data`` holds lane ``n``'s sample ``k`` in bits ``192n+8k+7`` to
``192n+8k``. Sample 0 of each lane is the earliest in time. This is the
canceller's bit order. ``mimo_valid`` is high on about 98% of cycles once the
delays are committed, because the core clock outruns the lane word rate.

The pins leave on the west edge between the lanes' north edge and the SRAM
row's foot, in bit order from south to north, ``mimo_valid`` first, then
``mimo_data[0]`` to ``mimo_data[767]``. Even bits take M4 and odd bits M6.
Their places in the hand-off layout are in Dalat-CDR integration, MIMO bus.
