=======================================
Run 13: make signoff from a clean clone
=======================================

Run 13 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 625dd10 with an empty build folder, on 8 threads: synthesis, both
levels to GDS (the top's ECO included), the hand-off views, a whole sign-off
run of the lane (13L) and then of the top (13T), the project's reports (R5)
and the routed floorplan checks. It took 108 minutes and ended with exit
status 0. The top's layout
came out as trial 12q's (run 12's record): the same
global route, slack, cell area and nets over the blocks. The lane's came out
as run 11's. signoff/pending still holds the global-route overflow, so the
run was made without ``--release``.

A first clean run of commit 70af356 was stopped in the top's sign-off, whose
placement check ended without a verdict::

  ERROR placement    3 of 4 items passed, 50 s
          error legal: check_placement gave no verdict
  RESULT 1 vector::_M_range_check: __n (which is 337) >= this->size() (which is 336)

OpenROAD's check_placement, which that check runs, stops so on a database
that holds any of the twelve MIMO fences (each one alone gave the same
error), and passes on the same database without them. The ECO now leaves
the fences out of the routed database (625dd10); no cell moves.

Both levels passed whole::

  PASS  mutants      2 of 2 items passed, 737 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  PASS  drc          3 of 3 items passed, 2092 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS cdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both ran with ``--record`` and renewed runs/signoff.csv, so their record
check compared nothing; the next run compares against these figures.

===========================================  ==========================  ==========================
Figure                                       Lane (13L)                  Top (13T)
===========================================  ==========================  ==========================
setup, SS, worst of both modes               +35.5 ps                    +11.2 ps
hold, FF, worst of both modes                +9.0 ps                     +3.9 ps
power on the workload                        9.58 mW                     166.3 mW (lanes included)
static IR drop (share)                       0.65% (1%)                  1.80% (2%)
clock slew at TT, port skew                  42.0 ps, 5.3 ps             39.5 ps, 7.3 ps
DRC and router violations                    0, 0                        0, 0
cell area, wire length                       2,364 um2, 75,970 um        6,215 um2, 442,825 um
coverage, lines and branches                 100%, 98.9%                 99.4%, 99.0%
mutants, all and control                     29/30, 18/20                27/30, 20/20
loop latency measured, MIMO valid            17 cycles, 98.4%            17 cycles, 98.4%
===========================================  ==========================  ==========================

Against run 11 the top's setup fell from +34.2 to +11.2 ps and its hold from
+4.3 to +3.9 ps; the worst setup path lies inside the crosstalk stage (run
12). Its cell area rose from 6,148 to 6,215 um2 (the block-net repair's 371
cells) and its wire length from 418,752 to 442,825 um, with the read data
now running down the pin channels to the MIMO pins' own heights. Power on
the workload moved from 165.5 to 166.3 mW. The final global route ends with
2 tracks of overflow in 2 gcells (15 in run 11). The mutant survivors are
those of run 11, lane 17, 94 and 104 and top 5, 15 and 26.

The project's reports on this build: flat timing met in both modes at both
corners (func SS setup +6.6 ps, FF hold +8.0 ps; shift SS setup +381.6 ps),
flat ``clk_core`` insertion 283.0 ps and skew 47.5 ps at SS (50.5 ps in run
11), each lane's ``rclk`` 217.0 ps and 20.7 ps, Gray buses within 188.0 ps
and 54.9 ps of spread at SS, loop latency 17 cycles measured and 21.8
budgeted, no SLVT cell, IR summed 2.45% (VDD) against 3%, the top's 1,171
nets over the lanes and SRAMs within the bound (worst 90.1 ps at SS, 71.3 um
over one lane), and the four-state reset check and the scan shift through
all 52 chains of the top (20,291 flops) and the lane's 10 passed. Each own
script failed as expected on its broken input (``make
check-scripts-selftest``), the new block-net report on a copy of the routed
top whose buffers are all hold delay cells (1,238 ps). ``check-lane-final``
and ``check-top-final`` passed, the latter with the MIMO pins below the SRAM
row and all 768 MIMO registers beside their own runs of pins. The top's
cells less taps came to 48,869, the whole design to 101,129.

Not run: the first clean run's remaining checks after it was stopped, and a
third-party read of the hand-off views.
