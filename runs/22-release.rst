==========================================
Run 22: make signoff for release 1.5
==========================================

Run 22 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 2d9c1dc with an empty build folder, on 8 threads: both levels to GDS
as release 1.4, ECO 2 on the routed top (runs/21-eco2.rst), the views of the
lane and of the ECO's top, a whole sign-off run of the lane (22L) and then
of the ECO's top (22T), the project's reports on the ECO's top (R10), the
ECO's equivalence run, the floorplan and spare checks and every selftest. It
ran from 02:52 to 04:03 UTC (71 minutes) and ended with exit status 0.

Both levels passed whole::

  SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cdr_top_eco2: 31 passed; not applicable: antenna, rebuilt, record

Release 1.4's lane and top came out equal to run 20's (their DEFs are the
same files byte for byte), and the ECO's top equals run 21's: every sign-off
figure of 22T but the bench's run time equals 21T's.

===========================================  ==========================  ==========================
Figure                                       Lane (22L)                  Top, ECO 2 (22T)
===========================================  ==========================  ==========================
setup, SS, worst of both modes               +18.9 ps                    +25.9 ps (release 1.4
                                                                         +26.3)
hold, FF, worst of both modes                +8.9 ps                     +0.30 ps
power on the workload                        9.36 mW                     164.8 mW (lanes included)
static IR drop (share)                       0.41% (1%)                  1.80% (2%)
clock slew at TT, port skew                  41.2 ps, 8.3 ps             42.1 ps, 8.5 ps
DRC and router violations                    0, 0                        0, 0
cell area, wire length                       2,361 um2, 75,618 um        6,151 um2, 437,395 um
coverage, lines and branches                 100%, 98.9%                 99.4%, 99.1%
mutants, all and control                     29/30, 19/20                27/30, 20/20
frozen: cells added, removed, moved,         n/a                         0, 0, 0, 0, 45 (goals 0,
resized, nets rerouted                                                   0, 0, 0 and 46)
loop latency measured, MIMO valid            17 cycles, 98.4%            17 cycles, 98.4%
die area, utilization                        4,284 um2, 57.5%            43,621 um2, 53.4%
===========================================  ==========================  ==========================

The project's reports on the ECO's top (R10) all passed. Flat timing met
in both modes at both corners (func SS setup +5.7 ps, FF hold +8.6 ps; shift
+378.6 ps and +8.6 ps), as in run 20. Gray buses (191.1 ps, spread 58.5 ps),
clocks (``clk_core`` 281.6 ps and 47.3 ps flat, ``rclk`` 222.9 ps and 16.1
ps), IR (sum 2.20%), SLVT
0%, nets over the blocks (worst slew 86.0 ps, run 71.3 um), the exception
table (26 exceptions in func, 16 in shift), the loop-latency budget (21.8
cycles) and the latency measured on the patched RTL (17), the four-state
reset on the patched RTL and the scan shift of all 52 chains of the top
(20,291 flops) and the lane's 10 passed. The spare report named the 25
used spares and found the other 311 on their ties, and the census counts
them apart. ``make eq-eco2`` proved the ECO's routed top equal to the
patched RTL::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one)

One whole global route of the hand-off design, at the top's global-route
settings (``make report-overflow-eco2``), left no overflow::

  ok: whole global route of the hand-off design: no overflow

That figure is not the one that signoff/pending held. The pending row
counted the base's global-route stage, which routes the netlist before the
repairs after global route and before the ECO, and left 1 track in 1 gcell
in run 20 and in this run's base. The same whole route of release 1.4's
final netlist also leaves none. The row is gone because the hand-off design
is judged by its own netlist.

Every selftest failed as expected, the ECO's start check included::

  selftest eco2: failed as expected: FAIL: start: net eco2_address4 is there already, so this is not release 1.4's top
  selftest spare_paths: failed as expected: FAIL: used spare spare_core_0_inv0: no setup path through spare_core_0_inv0/Y
  selftest spares_used: failed as expected: FAIL: used: 1 spares, each on its planned cell within 6.6 um of its cluster's tie, ...

``--record`` added the ECO's row to runs/signoff.csv, and the lane's and
release 1.4's rows are unchanged.

Not covered: run 22's cell census counted the used spares as used in
release 1.4's column too, since the list named them in both databases. The
census was mended in f891c55 and run again on run 22's build: release 1.4
holds 336 free spares, the ECO's top 25 used and 311 free, and no cell was
added, removed or resized.
