==========================================
Run 19: make signoff for release 1.4
==========================================

Run 19 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ff93bf7 with an empty build folder, on 8 threads: both levels to GDS
with the spares, the views of both levels, a whole sign-off run of the lane
(19L) and then of the top (19T), the project's reports (R8), the top's
equivalence run, the floorplan and spare checks and every selftest. It ran
from 22:38 to 23:33 UTC (55 minutes) and ended with exit status 2, from the
global-route overflow report alone. The top came out as trial 18g
(runs/18-top-area.rst), in the flow's reports and in sign-off's slack.

Both levels passed whole::

  SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The top's die is release 1.2's outline again (43,621 um2 against the goal's
44,050 um2), and the routed top holds 53.4% of the plan's measure (cells
6,185 um2 with taps, SRAMs 2,809 um2, placeable 16,855 um2).

===========================================  ==========================  ==========================
Figure                                       Lane (19L)                  Top (19T)
===========================================  ==========================  ==========================
setup, SS, worst of both modes               +18.9 ps                    +8.0 ps
hold, FF, worst of both modes                +8.9 ps                     +0.07 ps
power on the workload                        9.36 mW                     164.8 mW (lanes included)
static IR drop (share)                       0.41% (1%)                  1.80% (2%)
clock slew at TT, port skew                  41.2 ps, 8.3 ps             39.8 ps, 12.1 ps
DRC and router violations                    0, 0                        0, 0
cell area, wire length                       2,361 um2, 75,618 um        6,138 um2, 446,779 um
coverage, lines and branches                 100%, 98.9%                 99.4%, 99.0%
mutants, all and control                     29/30, 19/20                27/30, 20/20
loop latency measured, MIMO valid            17 cycles, 98.4%            17 cycles, 98.4%
die area                                     4,284 um2                   43,621 um2 (goal 44,050)
===========================================  ==========================  ==========================

The lane's figures equal run 17's: its synthesis ran again with the changed
synthesis script and gave the same netlist. The top's setup slack fell from
+11.5 ps (17T) and +11.2 ps (release 1.3) to +8.0 ps, inside the +6.2 to
+20.0 ps that trials of one floorplan read in run 12; its worst path is the
crosstalk stage's ``in_word`` to ``half`` path of run 12, through a chain of
placement, length and slew buffers. Its hold slack is +0.07 ps, on a PHY
input (``phy2_data[82]`` into ``u_lane2``), and eight PHY pins read under
1.1 ps: the hold delay there is held between the lane view's hold at FF and
the flat design's setup at SS (runs/18-top-area.rst).

The project's reports (R8): flat timing met in both modes at both corners
(func SS setup +4.9 ps, FF hold +8.5 ps; shift +378.6 ps and +8.5 ps), Gray
buses (191.1 ps, spread 58.5 ps), clocks (``clk_core`` 285.9 ps and 52.3 ps
flat, ``rclk`` 222.9 ps and 16.1 ps), IR (sum 2.20%, from both levels' PASS
runs), SLVT 0%, nets over the blocks (worst slew 86.1 ps, run 71.3 um), the
exception table (26 exceptions in func, 16 in shift, at each level), the
loop-latency budget (21.8 cycles) and measured latency (17), four-state
reset, scan shift of all 52 chains of the top (20,291 flops) and of the
lane's 10, and the spare report at both levels (the top's largest reach
39.0 um against 45, a lane's 32.4 um against 36) passed. The global-route
overflow report failed: 15 tracks in 14 gcells at the top's global-route
stage (signoff/pending). ``make eq-top`` proved the routed top equal to its
RTL, the floorplan and spare checks of both routed levels passed, and every
selftest failed as expected.

The top's cell census by class against run 17 (``make report-cells``):

==========  ==============  ==============
Class       Run 17 (um2)    Run 19 (um2)
==========  ==============  ==============
logic       4,903.7         4,778.0
setup       810.0           666.4
hold        292.0           291.8
eco         29.7            24.3
spare       39.0            39.0
total less  6,408.0         6,137.7
taps
==========  ==============  ==============

Both runs renewed runs/signoff.csv (``--record``), which run 20 renewed
again; the top's pictures in runs/ are run 20's.
