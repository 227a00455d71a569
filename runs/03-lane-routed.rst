==============================
Run 03: the lane routed to GDS
==============================

The lane now goes from its netlist to GDS and hand-off views in one ``make``.
After global placement the ten scan chains are stitched by location (chains 0
to 7 take 425 or 426 ``rclk`` flops each, chains 8 and 9 take 144 and 143
``clk_core`` flops). Both clock trees are sized with M5's wire values and a
skew bound of 40 ps, the constraints are read again once the tree stands so
that the port budgets count from the real mean arrival, and timing is
repaired at both corners. Routing uses M2 to M6. The final report reads the
extracted parasitics for each corner on its own. The tree builder logged
these two trees (``clk_core`` first, then ``rclk``)::

  [INFO CTS-0901]  Latency 116.0 - 119.7 ps, skew 3.7 ps, largest slew at a register 47.2 ps, wire 721 um
  [INFO CTS-0901]  Latency 215.1 - 229.6 ps, skew 14.5 ps, largest slew at a register 56.4 ps, wire 7509 um

Global routing ended with no overflow (24% of the tracks in use, the
tightest spot at 81%) and detailed routing with no violation, so no routing
setting was changed. Three whole sign-off runs decided the rest.

The first run failed ``electrical:port_buffers`` on six ports, among them
``phase_code[0]``, and ``record``. The placer's port buffering leaves a port
alone whose loads are kept as placed, and ``phase_code`` feeds the scan
multiplexers of the asynchronous-reset ``phy_phase`` flops directly. The
stitching step now buffers such ports itself. In the second run ``scan_en``
still failed, because repair had taken that new buffer out again and hung a
scan flop's SE pin and its own buffers on the port. The nets of the ports that
get a buffer there are now kept as they are, and the third run passed::

  PASS  electrical   13 of 13 items passed, 107 s
  SIGNOFF PASS cdr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first run also had only 5.4 ps of hold at FF, on the scan paths between
gated elastic-buffer entries (``u_eb.g_entry[2].entry[225]`` to
``u_eb.g_entry[3].entry[225]``). Hold inside a block reads 4 to 6 ps worse in
flat timing than alone, so the hold margin of the repairs went from 8 to
12 ps. That gave 9.0 ps at sign-off for about 1,050 more hold buffers, nearly
all on scan paths, at 1.8 points of utilization.

=====  =====================  ========  ========  =========  ========  ===  ==========  ================
Run    Change                 WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Sign-off
=====  =====================  ========  ========  =========  ========  ===  ==========  ================
03a    first route            +14.1     0         +5.4       0         0    2,386       FAIL electrical,
                                                                                        record
03b    hold margin 12 ps,     +11.0     0         +8.3       0         0    2,461       FAIL electrical
       inputs buffered
03c    buffered port nets     +14.7     0         +9.0       0         0    2,465       PASS
       kept
=====  =====================  ========  ========  =========  ========  ===  ==========  ================

Slack is sign-off's, setup at SS and hold at FF. Area counts cells without
fill, decap and taps. In 03c sign-off read a ``clk_core`` mean arrival of
102 ps and an ``rclk`` mean of 204 ps at SS, a clock skew of 13 ps, 37 ps of
clock slew at the typical corner and 0.73% of static drop.

The routed lane holds 14,952 cells at 60.0% of its placeable area, against
the 56% to which its outline was sized, so the floorplan check fails on the
routed database while the placed one stays at 54.4%. The clock trees, the hold
buffers of the scan paths and the port buffers make the difference. Metal
fill was not added, since the platform gives the flow no fill rules. The
equivalence tool proved the routed netlist equal to the RTL with ``scan_en``
held low (301 points, no difference). The chains' shift was not simulated and
the lane was not timed flat with the top.
