=======================================
Run 15: make signoff for release 1.3
=======================================

Run 15 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 2879d43 with an empty build folder, on 8 threads: both levels to GDS,
ECO 1 on the routed top (runs/14-eco1.rst), the views of the lane and of the
ECO's top, a whole sign-off run of the lane (15L) and then of the ECO's top
(15T), the project's reports on the ECO's top (R6), its equivalence run and
the floorplan checks and selftests. It took 97 minutes and ended with exit
status 0. The lane came out as run 13's, and the ECO's top as run 14T's.

A first clean run of fad00e5 was stopped after the lane's sign-off: ``make
signoff`` did not build the patched copy or its synthesis, so every check of
the ECO's sign-off that reads the design stopped on a missing design.json.
2879d43 builds both ahead of the ECO.

Both levels passed whole::

  SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cdr_top_eco1: 31 passed; not applicable: antenna, rebuilt, record

The ECO's top passed ``frozen`` against release 1.2's routed top (30 cells
added, 9 removed, 0 moved or resized, 61 nets rerouted, all within its
goals), ``equiv`` and ``rtl`` against the patched RTL, and ``faults`` (three
planted faults of the change, each caught by the bench). Both ran with
``--record`` and renewed runs/signoff.csv, so their record check compared
nothing.

===========================================  ==========================  ==========================
Figure                                       Lane (15L)                  ECO's top (15T)
===========================================  ==========================  ==========================
setup, SS, worst of both modes               +35.5 ps                    +11.2 ps
hold, FF, worst of both modes                +9.0 ps                     +3.9 ps
power on the workload                        9.58 mW                     166.3 mW (lanes included)
static IR drop (share)                       0.65% (1%)                  1.80% (2%)
clock slew at TT, port skew                  42.0 ps, 5.3 ps             39.5 ps, 7.3 ps
DRC and router violations                    0, 0                        0, 0
cell area, wire length                       2,364 um2, 75,970 um        6,217 um2, 443,020 um
coverage, lines and branches                 100%, 98.9%                 99.4%, 99.0%
mutants, all and control                     29/30, 18/20                27/30, 20/20
loop latency measured, MIMO valid            17 cycles, 98.4%            17 cycles, 98.4%
===========================================  ==========================  ==========================

The project's reports on the ECO's top (R6) all passed: flat timing in both
modes at both corners (func SS setup +6.6 ps, FF hold +8.0 ps, as at run 13),
Gray buses (188.0 ps, spread 54.9 ps), clocks (``clk_core`` 283.0 ps and
47.5 ps flat, ``rclk`` 217.0 ps and 20.7 ps), IR (sum 2.45%), SLVT 0%, nets
over the blocks (90.1 ps, 71.3 um), four-state reset, scan shift through all
52 chains (20,291 flops) and the lane's 10, and the ECO's final global route
(0 tracks). ``make eq-eco1`` proved the ECO's netlist equal to the patched
RTL (3,470 points, no difference). Every selftest failed as expected, the
ECO's start check on its own output among them.

Not run on the ECO's top: the exception endpoints, the cell census and the
loop-latency budget, whose figures stay release 1.2's (run 13). ``make
bench-sizes`` runs release 1.2's bench, not the ECO's.
