======================
Dalat-CDR integration
======================

Dalat-CDR is handed to chip integration as one hard block, ``cdr_top``, which
holds four copies of the hardened lane partition ``cdr_lane`` and twelve
``fakeregfile_64x64`` SRAMs. Both levels come with their own views, so the
chip can time the block through the top's model, or flat with the netlists
and parasitics of both levels. The ports and registers are specified in *Dalat-CDR interface*, and the
constraints, with the reason for each crossing exception, in *Dalat-CDR
constraints*.

The hand-off design is release 1.6.1: release 1.6, with clock gates on the
SRAM clock pins, the crosstalk queues and the register file that cut the
block's power on the workload, and with the lane's start and control after a
lane reset mended. Both levels passed their whole sign-off runs in run 28,
and the README gives the figures and whether the release is signed off.
Release 1.6 is rebuilt with ``make signoff`` in a clone of commit 985534c,
release 1.5 (ECO 2 on release 1.4's routed top, run 22) in a clone of
commit 2d9c1dc, and release 1.3 in a clone of commit 2879d43. The outline,
the pins, the clocks, the scan chains and the drop below are those of run
28. The other figures in the sections below still come from the layout of release 1.2,
which the whole sign-off runs 13L (lane) and 13T (top) judged, and from the
project's reports on it (run R5), unless a section names a later run. Each
section names the ``make`` target that measures its figures again on a new
layout.

Outline and pins
================

The block is an L whose bounding box is 266.60 by 163.08 um. The north-east
corner, from x = 156.38 um and y = 105.30 um to the box's corner, is left to
the management controller. The lanes sit in a row along the south edge,
facing the PHY, and the SRAMs in a row along the north of the west part.

The signal pins are on the south and west edges, except the register port,
which stands on the notch's west edge. Its M4 pins end 96 nm (two M4 pitches)
short of that edge, at x = 156.29 um, and the chip's router reaches them from
the notch.

===========  ==========================================  =====  =================================
Edge         Pins                                        Layer  Place (um)
===========  ==========================================  =====  =================================
south        lane 0: ``phy0_phase``, ``phy0_data``,      M5     x = 4.8 to 24.1
             ``phy0_rst_n``, ``phy0_valid``
south        ``rclk0``                                   M5     x = 34.09
south        ``scan_en``, ``scan_in[0:51]``              M5     x = 64.2 to 70.0, channel between
                                                                lanes 0 and 1
south        lane 1 pins and ``rclk1``                   M5     x = 71.0 to 90.3 and 100.24
south        ``rst_core_n``, ``clk_core``                M5     x = 132.30 and 134.32, channel
                                                                between lanes 1 and 2
south        lane 2 pins and ``rclk2``                   M5     x = 137.1 to 156.4 and 166.38
south        ``test_mode``, ``scan_out[0:51]``           M5     x = 196.5 to 202.3, channel
                                                                between lanes 2 and 3
south        lane 3 pins and ``rclk3``                   M5     x = 203.2 to 222.5 and 232.52
west         ``mimo_valid``, ``mimo_data``               M4/M6  y = 75.18 to 134.48, table below
notch, west  register port, ``clk_cfg``, ``rst_cfg_n``   M4     y = 105.66 to 133.21, table below
===========  ==========================================  =====  =================================

Each lane's PHY pins stand straight below the lane pins that they reach, so
within a lane's group they follow the lane's pin order, not the bit order. The
LEF gives each pin's place.

MIMO bus
--------

The MIMO bus leaves on the west edge in the canceller's bit order, from south
to north: ``mimo_valid`` first, then ``mimo_data[0]`` to ``mimo_data[767]``.
Even bits are on M4 and odd bits on M6, about 0.08 um apart, and the bus
ends at the SRAM row's foot (y = 134.50 um). Lane ``n``'s
sample ``k`` is ``mimo_data[192n+8k+7:192n+8k]``, and sample 0 of each lane is
the earliest in time.

========================  ======  ========  =================  ====================
Bits                      Lane    Samples   y, first bit (um)  y, last bit (um)
========================  ======  ========  =================  ====================
``mimo_valid``                              75.18
``mimo_data[191:0]``      0       0 to 23   75.23              90.00
``mimo_data[383:192]``    1       0 to 23   90.06              104.78
``mimo_data[575:384]``    2       0 to 23   104.89             119.63
``mimo_data[767:576]``    3       0 to 23   119.68             134.48
========================  ======  ========  =================  ====================

For example, lane 0's sample 1 is ``mimo_data[15:8]``, from y = 75.85 um
(bit 8, M4) to 76.43 um (bit 15, M6).

Register port
-------------

The register port and its clock and reset stand on the notch's west edge, all
on M4, from south to north. Each bus has its most significant bit to the
south.

===================  ===================
Pins                 y (um)
===================  ===================
``cfg_ack``          105.66
``cfg_req``          106.04
``cfg_we``           106.38
``cfg_addr[9:0]``    106.72 to 109.93
``cfg_rdata[31:0]``  110.27 to 121.21
``cfg_wdata[31:0]``  121.55 to 132.49
``clk_cfg``          132.88
``rst_cfg_n``        133.21
===================  ===================

Clocks
======

Every clock enters on its own pin and the block builds its own trees behind
it. The four recovered clocks and ``clk_cfg`` are asynchronous to
``clk_core`` and to each other, and every crossing inside the block is
synchronized, so the chip needs no relation between them.

The table gives the earliest and the latest arrival at the registers, counted
from each pin, and the skew between them, in the flat design with both
levels' extracted parasitics (``make report-clocks``, which also reports each
level alone). The top's and the lanes' ``clk_core`` registers count as one
tree.

==============  ==================  ==============================  ==============================  ===============
Clock           Entry pin           SS: range, skew (ps)            FF: range, skew (ps)            Limit (ps)
==============  ==================  ==============================  ==============================  ===============
``clk_core``    south, x = 134.32   233.6 to 282.8, 49.2            138.9 to 166.3, 27.5            600 / 100
``rclk{n}``     south, under lane   206.7 to 228.4, 21.4 each       112.5 to 129.7, 17.0 each       350 / 80
``clk_cfg``     notch               73.8 to 88.2 at the reference   40.1 to 47.7 at the reference   none
==============  ==================  ==============================  ==============================  ===============

Inside ``clk_core``, the top's 5,496 registers take 233.6 to 282.8 ps at SS and
each lane's 308 registers 268.2 to 274.8 ps (150.0 to 155.2 ps at FF), so the
lanes sit inside the top's spread. The ``clk_cfg`` figures are the early and late arrival at the
register that the port budgets count from.

From release 1.6 the top also gates ``clk_core`` inside the block: each
SRAM clock pin has a gate of its own, and the crosstalk queues and the
register file's settings, access fields and lane control sit behind gates
that open only when they load. The gates are latch-based, so they cannot
glitch on their enables, which the block's own constraints time at both
corners. A reset's assertion changes some enables at any time, and the
registers behind such a gate are then in reset or flushed before use (the
specification's reset-domain crossings). Nothing at the pins changes, and
the gates open in ``shift`` with ``scan_en``.

What the chip must match:

- ``clk_core``: the port budgets of the phase codes (450 ps) and the MIMO bus
  (310 ps) count from the block's mean register arrival, which the hand-off
  SDC gives as a number at each corner. The chip's tree must reach the
  ``clk_core`` pin that much earlier than the canceller's and the PHY
  interpolators' registers for the budgets to hold as written. The hand-off
  SDC carries these arrivals as numbers at each corner.
- ``rclk{n}``: no register of the top is clocked by ``rclk{n}``, so at the top
  the 400 ps PHY input budget counts from the edge at the pin. The PHY must
  launch each lane's samples from the clock it drives onto ``rclk{n}``, and the
  samples must not change before that edge reaches the pin (a minimum input
  delay of 0).
- ``clk_cfg``: the 5 ns register-port budgets leave the chip most of the
  100 MHz period, so no balance is needed.

Resets
======

Every reset (``rst_core_n``, ``rst_cfg_n`` and the four ``phy{n}_rst_n``) is
asynchronous and active low. Each is synchronized inside the block by
a two-flop reset synchronizer, asserted at once and released on the second
edge of its own clock after the pin rises, so the clock must run for a reset
to end, and ``rclk{n}`` may stop only while ``phy{n}_rst_n`` is low. No
sequence is required: any reset may be asserted or released at any time, alone
or with the others, and each must stay low for one period of its own clock
(the interface's top ports). In ``shift`` mode, ``test_mode`` holds every
reset synchronizer inactive.

What a reset of one domain alone does:

=================  ============================================================
Reset              Effect
=================  ============================================================
``phy{n}_rst_n``   Lane ``n``'s ``rclk`` side resets, except its ``lane_ctrl``
                   copy, and its read side clears through the restart
                   protocol. ``phy{n}_valid`` is ignored until the reset ends.
                   ``lane_up`` falls, so the lane leaves the loop set at the
                   next loop start (its filter path and phase code freeze)
                   and the delay lines restart.
``rst_core_n``     The top and every lane's ``clk_core`` side reset. The
                   registers and each lane's ``lane_ctrl`` copy return to
                   their defaults and every
                   ``phy{n}_phase`` to ``8'h00``. Each lane's read side keeps
                   the restart for 15 ``clk_core`` cycles after the release.
                   The register port takes no request.
``rst_cfg_n``      The register port clears on both sides and ``cfg_ack`` is
                   low. The registers keep their values.
=================  ============================================================

A reset of one domain alone sets no ``lane_status`` flag, so ``STICKY`` holds
no overflow or loss from the reset itself. An access in the first
``clk_cfg`` cycle after either port reset ends is taken and served normally.

Modes and scan
==============

The block is timed in two modes, and the hand-off SDC has a file for each.

=============  =========================  =========================================
Control        ``func``                   ``shift``
=============  =========================  =========================================
``test_mode``  0                          1: resets held off, the lanes' clock
                                          gates open
``scan_en``    0, static                  1: the top's clock gates open
clocks         as above                   every clock at 100 MHz
=============  =========================  =========================================

``scan_en`` and ``test_mode`` change only with the clocks stopped. The block
has 52 chains, each with its own ``scan_in`` and ``scan_out`` bit, and no
chain crosses a clock domain. The synchronizer stages are on no chain.
ASAP7's scan flop has only an inverted output, so a chain of odd length
gives its input inverted, as the table says for run 28 (``make sim-scan``).

==========================  ==========  ================  ======  ==========
Bits                        Level       Clock             Flops   Output
==========================  ==========  ================  ======  ==========
10n, 10n+1, 10n+3, 10n+4    lane n      ``rclk{n}``       426     true
and 10n+6
10n+2, 10n+5, 10n+7         lane n      ``rclk{n}``       425     inverted
10n+8                       lane n      ``clk_core``      144     true
10n+9                       lane n      ``clk_core``      143     inverted
40-42, 44-46, 48, 49        top         ``clk_core``      495     inverted
43, 47, 50                  top         ``clk_core``      494     true
51                          top         ``clk_cfg``       66      true
==========================  ==========  ================  ======  ==========

The chains hold all 20,276 scan flops. Each clock gate's flops stay together
on one chain in location order, and the ungated flops fill the chains to an
even length, so the lengths, and with them the outputs' polarity, can change
by a few flops with each layout. The
stitching record of each level gives them for the layout at hand.

Power
=====

The supplies are ``VDD`` and ``VSS``, with 26 pin straps each on M7, 0.544 um
wide at a pitch of 10.8 um, running north to south. The chip's grid lands on
them from M8. Inside, both levels have M1 and M2 rails under M5 and M6 straps
at a 5.4 um pitch. Each lane's supply pins are its M6 straps, which the top's
M7 straps land on. M5 straps cross the SRAMs' M4 supply pins.

On the testbench's workload at TT the block draws 156.7 mW with its lanes
(run 28; release 1.6 156.6 mW), of which sign-off counts 2 mW for each SRAM
beside its Liberty figure.

The static drop is shared between the levels, since a lane's drop adds to the
top's: 1% for a lane and 2% for the top. The figures are those of the last
whole sign-off runs (``make report-ir``), with ideal supplies at each level's
pins and 2 mW counted for each SRAM. The chip's own grid above M7 comes on
top of them.

=========  ======  =======  ========  ========  =====
Level      Rail    Drop     mV        Share     Run
=========  ======  =======  ========  ========  =====
lane       VDD     0.38%    2.6       1%        28L
lane       VSS     0.37%    2.6       1%        28L
top        VDD     1.67%    11.7      2%        28T
top        VSS     1.66%    11.6      2%        28T
sum        VDD     2.05%              3%
sum        VSS     2.03%              3%
=========  ======  =======  ========  ========  =====

Spare cells
===========

Each level carries spare clusters for a later change in metal alone: two
clusters among the register port's registers with their flops on
``clk_cfg`` and twelve over the top's ``clk_core`` logic, and in each lane
five with their flops on ``rclk`` and one at the read side on ``clk_core``.
A lane's cluster holds three flops with asynchronous reset and set, 18 gates
and three tie cells, and from release 1.6 a top cluster also holds one more
inverter, AND2 and AND4, an XOR2 and an XNOR2 (23 gates). A cluster's inputs
sit on its own ties and its outputs are open. The spare flops are clock-tree
sinks, so the views and the clock figures include them. Instances are named
``spare_GROUP_N_KIND`` (for example ``spare_core_3_dff0``), and ``make
report-spares`` lists them by kind and group with their reach to each
region's registers. They are in no scan chain, and in release 1.6 none takes
part in the function, so the chip's tests and equivalence can leave them
out.

Hand-off views
==============

``make handoff-lane`` writes the lane's views into ``build/cdr_lane/handoff``
and ``make handoff-top`` those of the hand-off top, release 1.6.1, into
``build/cdr_top/handoff``; ``make signoff`` makes both. The views are
generated, so none is kept in the repository.

===============================  ============================================================
File                             Contents
===============================  ============================================================
``NAME.gds``                     layout; the top's holds the four lanes' layout
``NAME.lef``                     abstract with pins, obstructions and the supply pins on the
                                 level's top supply layer (M6 for the lane, M7 for the top)
``NAME_slow.lib``,               timing model at SS, TT and FF, one corner a session, from
``NAME_typical.lib``,            the functional SDC without its driving cells
``NAME_fast.lib``
``NAME.v``                       netlist of the final database; the top's file also holds
                                 the lane's module
``NAME.slow.spef``,              parasitics; the kit has one set of extraction rules, so
``NAME.fast.spef``               both files hold the same extraction
``NAME.MODE.CORNER.sdc``         each mode (``func``, ``shift``) at ``slow`` and ``fast``,
                                 standing alone
===============================  ============================================================

The SDC files are written by sign-off's timer (OpenSTA) from each mode's
constraints on the routed design. The top's functional files time
``rst_core_n`` through the clear of the register port's copy of the core
reset, so they turn on the timer's preset and clear arcs
(``sta::set_preset_clr_arcs_enabled 1``) and disable them again on every
other register. Another timer needs its own switch in place of that line. The port budgets there count from the clock arrival at a
register near each clock's mean, which a chip cannot name, so the hand-off
files carry that arrival as a number added to each budget, the early or the
late one as each check takes it. The numbers are listed at the head of each
file. Input slack is the same as against the register. Output slack reads
worse by the OCV on the clock path that the output's register shares with the
reference register (8 ps in the lane and up to 21 ps at the top's MIMO outputs
at SS). No file sources anything. The top's files constrain the top alone.
For flat timing, the lane's crossing bounds are read again under each lane
instance, as ``scripts/flat_timing.tcl`` does.

Each abstract obstructs every layer up to the level's top layer over the
die, and leaves the layers above free. The top's obstructions follow the L,
so the notch stays free for the management controller, and each register
port pin has a clear M4 lane, as wide as three wires, out to the notch's
edge. The abstracts carry no antenna values.

The timing models leave out the path exceptions given with ``-to`` or
``-through``, so a model can be tighter than its level.

Estimates and what was not run
==============================

The SRAM (``fakeregfile_64x64``) has a typical timing view only, which every
corner uses with its own delays derated by 10%. Every figure through an SRAM
at SS or FF is therefore an estimate: the top's setup and hold on the delay
lines, the top's slow and fast timing models on paths through them, and the
MIMO outputs' slack. The SRAMs' power is an assumed 2 mW each, so the top's
IR drop is an estimate as well. The kit ships no SRAM layout, so the SRAM
cells in the top's GDS are empty and the chip must merge the memory's own
layout.

Not run: no chip-level tool has read the hand-off views, and the top's
timing model has not been compared against flat timing. Flat timing is met
in both modes at both corners (run 13), with the PHY inputs' budget counted
from the lanes' registers. Dynamic drop and electromigration were not judged,
nor was crosstalk: sign-off's timing leaves it out, and the top's layout
takes no repair against it. The top's nets over the lanes and SRAMs are held
to a slew bound of 100 ps at SS and 75 um of wire over one block instead
(``make report-block-nets``), which the chip's own routing over the block
does not change.
