==========================================
Run 20: make signoff for release 1.4
==========================================

Run 20 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit b5084b6 with an empty build folder, on 8 threads: both levels to GDS
with the spares, the views of both levels, a whole sign-off run of the lane
(20L) and then of the top (20T), the project's reports (R9), the top's
equivalence run, the floorplan and spare checks and every selftest. It ran
from 23:49 to 00:49 UTC (59 minutes) and ended with exit status 2, from the
global-route overflow report alone (1 track). It differs from run 19 (commit
ff93bf7, runs/19-release.rst) by the hook that keeps the top's south strip
to the PHY side (runs/18-top-area.rst, trial 18h), and the top came out as
trial 18h.

Both levels passed whole::

  SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

===========================================  ==========================  ==========================
Figure                                       Lane (20L)                  Top (20T)
===========================================  ==========================  ==========================
setup, SS, worst of both modes               +18.9 ps                    +26.3 ps
hold, FF, worst of both modes                +8.9 ps                     +0.30 ps
power on the workload                        9.36 mW                     164.8 mW (lanes included)
static IR drop (share)                       0.41% (1%)                  1.80% (2%)
clock slew at TT, port skew                  41.2 ps, 8.3 ps             42.1 ps, 8.5 ps
DRC and router violations                    0, 0                        0, 0
cell area, wire length                       2,361 um2, 75,618 um        6,151 um2, 436,775 um
coverage, lines and branches                 100%, 98.9%                 99.4%, 99.0%
mutants, all and control                     29/30, 19/20                27/30, 20/20
loop latency measured, MIMO valid            17 cycles, 98.4%            17 cycles, 98.4%
die area                                     4,284 um2                   43,621 um2 (goal 44,050)
utilization, plan's measure                  57.5%                       53.4% (cells 6,199 um2,
                                                                         SRAMs 2,809 um2, placeable
                                                                         16,855 um2)
===========================================  ==========================  ==========================

The lane equals runs 17 and 19 (its placement hook changed, and its layout
came out the same). The top's setup slack rose from +8.0 ps (run 19) to
+26.3 ps, above release 1.3's +11.2 ps: its worst path no longer crosses a
lane twice. The hold slack is +0.30 ps, on the PHY inputs, whose hold delay
stands between the lane view's hold at FF and the flat design's setup at SS.

The project's reports (R9): flat timing met in both modes at both corners
(func SS setup +5.7 ps, FF hold +8.6 ps; shift +378.6 ps and +8.6 ps), Gray
buses (191.1 ps, spread 58.5 ps), clocks (``clk_core`` 281.6 ps and 47.3 ps
flat, ``rclk`` 222.9 ps and 16.1 ps), IR (sum 2.20%, from both levels' PASS
runs), SLVT 0%, nets over the blocks (worst slew 86.0 ps, run 71.3 um), the
exception table (26 exceptions in func, 16 in shift, at each level), the
loop-latency budget (21.8 cycles) and measured latency (17), four-state
reset, scan shift of all 52 chains of the top (20,291 flops) and of the
lane's 10, and the spare report at both levels passed. The top's largest
reach is 37.8 um against 45 and a lane's 32.4 um against 36, and no
register of the top lies in the south strip any more (61 in run 19, up to
102.7 um from a spare). The global-route overflow report failed: 1 track in
1 gcell (M4, x = 27.36 um, y = 132.81 um, at the first SRAM's pin edge),
which stays in signoff/pending. ``make eq-top`` proved the routed top equal
to its RTL, the floorplan and spare checks of both routed levels passed,
and every selftest failed as expected.

The top's cell census by class against run 19 (``make report-cells``):

==========  ==============  ==============
Class       Run 19 (um2)    Run 20 (um2)
==========  ==============  ==============
logic       4,778.0         4,864.3
setup       666.4           584.8
hold        291.8           295.7
electrical  79.4            86.7
eco         24.3            22.4
spare       39.0            39.0
total less  6,137.7         6,151.4
taps
==========  ==============  ==============

Both runs renewed runs/signoff.csv (``--record``); the file is run 20's. The
top's pictures in runs/ are this run's layout.
