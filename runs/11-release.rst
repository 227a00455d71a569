=======================================
Run 11: make signoff from a clean clone
=======================================

Run 11 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 3bcd20b with an empty build folder, on 8 threads: synthesis, both
levels to GDS (the top's repair rounds included), the hand-off views, a
whole sign-off run of the lane (11L) and then of the top (11T), the
project's reports (R4) and the routed floorplan checks. The top's layout
came out identical to run 10c's (the same slack, cell area, wire length and
overflow), and the lane's to run 09's.

Both levels passed whole::

  PASS  bench        16 of 16 items passed, 452 s
  PASS  mutants      2 of 2 items passed, 652 s
  SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  PASS  mutants      2 of 2 items passed, 2309 s
  PASS  drc          3 of 3 items passed, 2318 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS cdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both ran with ``--record`` and renewed runs/signoff.csv, so their record
check compared nothing; the next run compares against these figures.

===========================================  ==========================  ==========================
Figure                                       Lane (11L)                  Top (11T)
===========================================  ==========================  ==========================
setup, SS, worst of both modes               +35.5 ps                    +34.2 ps
hold, FF, worst of both modes                +9.0 ps                     +4.3 ps
power on the workload                        9.58 mW                     165.5 mW (lanes included)
static IR drop (share)                       0.65% (1%)                  1.80% (2%)
clock slew at TT, port skew                  42.0 ps, 5.3 ps             39.1 ps, 6.6 ps
DRC and router violations                    0, 0                        0, 0
cells (less taps), cell area                 13,065, 2,364 um2           48,270, 6,148 um2
coverage, lines and branches                 100%, 98.9%                 99.4%, 99.0%
mutants, all and control                     29/30, 18/20                27/30, 20/20
loop latency measured, MIMO valid            17 cycles, 98.4%            17 cycles, 98.4%
===========================================  ==========================  ==========================

Against run 09 the top's setup rose from +19.3 to +34.2 ps, its cell area
fell from 7,005 to 6,148 um2 and its wire length from 482,690 to 418,750
um, with the router's crosstalk repair off and one tie for each SRAM's
write mask (run 10). Power on the workload moved from 170.2 to 165.5 mW.
The testbench's new case ``loss_reset_edge`` kills lane mutant 95, which
survived run 09; the survivors are lane 17, 94 and 104 and top 5, 15 and
26, as listed in the README. The measured loop latency reads 17 cycles (16
in run 09), because the loop cases now hold the filter off until the loop
start, which moves the workload's timing by a cycle; the bound is 22.

The project's reports on this build: flat timing met in both modes at both
corners (func SS setup +24.4 ps, FF hold +8.9 ps; shift SS setup +381.6 ps),
flat ``clk_core`` insertion 282.6 ps and skew 50.5 ps at SS (64.2 ps in run
09), each lane's ``rclk`` 217.0 ps and 20.7 ps, Gray buses within 188.0 ps
and 54.9 ps of spread at SS, loop latency 17 cycles measured and 21.8
budgeted, no SLVT cell, IR summed 2.45% (VDD) against 3%, and the four-state
reset check and the scan shift through all 52 chains of the top (20,291
flops) and the lane's 10 passed. Each own script failed as expected on its
broken input (``make check-scripts-selftest``), and ``check-lane-final`` and
``check-top-final`` passed, the top at 53.4% against 52% +/- 2. The top's
final global route ended with 15 tracks of overflow in 15 gcells, as in run
10c; it stays in signoff/pending (run 10's record). The pictures
runs/cdr_top_placed.png and runs/cdr_top_routed.png are from this build
(``make pictures``); the lane's are unchanged from run 09.

Run 11 took 119 minutes on 8 threads and ended with exit status 0.
