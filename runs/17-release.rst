==========================================
Run 17: make signoff for release 1.4
==========================================

Run 17 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit a7299d0 with an empty build folder, on 8 threads: both levels to GDS
with the spares, the views of both levels, a whole sign-off run of the lane
(17L) and then of the top (17T), the project's reports (R7), the top's
equivalence run, the floorplan and spare checks and every selftest. It ran from
19:03 to 21:02 UTC (119 minutes) and ended with exit status 2, from the
top's sign-off and the overflow report. Both levels came out as trial 16g (runs/16-spares.rst), bit for
bit in the flow's reports.

The lane passed whole, and the top failed one goal::

  SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL cdr_top (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, record
  fail die_area_um2: 44197 (at most 44050)

The top's outline is derived from the synthesized area, and synthesis of
the merged RTL gave 36,646 cells and 17,107 um2, against 35,174 and 16,975
um2 at release 1.2, about 130 um2 more than ECO 1's 30 cells explain. The
floorplan hook then made the west block one row pair taller (88.02 to 90.18
um above the lanes) and the die 266.60 by 165.78 um. Commit 32c2ca3 holds
the outline at release 1.2's. On that outline the routed top (the same
flow, in a working build) read::

  FAIL: utilization 55.0% (cells 6463 um2, SRAMs 2809 um2, placeable 16855 um2), target 52% +/- 2

so release 1.4 needs about 170 um2 of the top's cells recovered before it
can be made. One trial on the locked outline repaired setup to 10 ps instead
of 20 and read 55.1% (6,474 um2), so the setup margin is not what holds the
area. No sign-off run of the locked outline was made.

The top's three register-port faults each failed the bench, and ``equiv``
and ``rtl`` proved the routed netlist, spares included, against the RTL.
Both runs renewed runs/signoff.csv (``--record``).

===========================================  ==========================  ==========================
Figure                                       Lane (17L)                  Top (17T)
===========================================  ==========================  ==========================
setup, SS, worst of both modes               +18.9 ps                    +11.5 ps
hold, FF, worst of both modes                +8.9 ps                     +0.3 ps
power on the workload                        9.36 mW                     166.0 mW (lanes included)
static IR drop (share)                       0.41% (1%)                  1.79% (2%)
clock slew at TT, port skew                  41.2 ps, 8.3 ps             40.1 ps, 11.8 ps
DRC and router violations                    0, 0                        0, 0
cell area, wire length                       2,361 um2, 75,618 um        6,408 um2, 461,164 um
coverage, lines and branches                 100%, 98.9%                 99.4%, 99.0%
mutants, all and control                     29/30, 18/20                27/30, 20/20
loop latency measured, MIMO valid            17 cycles, 98.4%            17 cycles, 98.4%
die area                                     4,284 um2                   44,197 um2 (goal 44,050)
===========================================  ==========================  ==========================

The top's hold is set by the PHY pins of the lanes (``u_lane2/phy_data[137]``
at +0.3 ps), whose hold delay the ECO trims to 3 ps by its own timer so that
flat setup is met.

The project's reports (R7): flat timing met in both modes at both corners
(func SS setup +5.8 ps, FF hold +8.6 ps), Gray buses (191.1 ps, spread
58.5 ps), clocks (``clk_core`` 285.4 ps and 47.3 ps flat, ``rclk`` 222.9 ps
and 16.1 ps), IR (sum 2.20%, read from a top run whose verdict was FAIL),
SLVT 0%, nets over the blocks (90.2 ps, 71.3 um), the exception table
(26 exceptions in func, 16 in shift, at each level), the loop-latency budget
(21.8 cycles) and measured latency (17), four-state reset, scan shift of the
lane's 10 chains, and the spare report at both levels all passed. The
global-route overflow report failed (34 tracks, pending). The top's cell
census by class against release 1.3 (runs/15-release.rst's build):

==========  ==============  ==============
Class       Release 1.3     Run 17
==========  ==============  ==============
logic       4,877.9 um2     4,903.7 um2
setup       712.4 um2       810.0 um2
hold        272.7 um2       292.0 um2
eco         21.0 um2        29.7 um2
spare       none            39.0 um2
total less  6,214.8 um2     6,408.0 um2
taps
==========  ==============  ==============

The setup repair grew most, by about 98 um2, which is where the locked
outline's area has to come from.

Scan shift passed through all 52 chains of the top (20,291 flops) and the
lane's 10, ``make eq-top`` proved the routed top equal to its RTL, and the
floorplan and spare checks of both routed levels passed. Every selftest failed as
expected, the spare and overflow checks' new ones among them.

