=======================================
Run 09: make signoff from a clean clone
=======================================

Run 09 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 94d134c with an empty build folder, on 8 threads: synthesis, both
levels to GDS (the top's repair rounds included), the hand-off views, a
whole sign-off run of the lane and then of the top, the project's reports
and the routed floorplan checks. The layout came out identical to run 08's,
figure for figure (flat timing, cell counts and clock trees read the same).

The lane's run failed three checks, none of them on the layout::

  ERROR equiv   [[inserted]] hold: ICGx1_ASAP7_75t_R/SE matches no input port, INSTANCE/PIN or CELL/PIN of the final netlist
  ERROR rtl     (the same)
  FAIL  sdc     input_delay/shift: lane_ctrl[0] ... [-0.1497, 0.4503] ns against the mean clock arrival at SS
                (min at most -0.04, max at least 0.56)

The sign-off configuration still held the clock gates' test pins on ICGx1,
which the layout now replaces with ICGx5 copies, and the shift mode had
moved ``lane_ctrl``'s budget to the clock's edge with the functional mode,
although in shift no bound covers that port. Commit 45b6d7a mends both, in
files that the layout does not read, and the lane was signed off again on
the same build (run 09L), then the top (run 09T), whose first run had
failed only ``levels`` on the lane's failed run, and passed whole again
after it::

  FAIL  levels  cdr_lane: build/signoff/cdr_lane/report.json says FAIL
  SIGNOFF FAIL cdr_top (not signed off): 28 passed; failed: levels

Runs 09L and 09T::

  PASS  equiv        5 of 5 items passed
  PASS  sdc          23 of 23 items passed
  SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  PASS  drc          3 of 3 items passed, 1920 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS cdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both ran with ``--record`` and renewed runs/signoff.csv, so their record
check compared nothing; the next run compares against these figures.

===========================================  ==========================  ==========================
Figure                                       Lane (09L)                  Top (09T)
===========================================  ==========================  ==========================
setup, SS, worst of both modes               +35.5 ps                    +19.3 ps
hold, FF, worst of both modes                +9.0 ps                     +4.2 ps
power on the workload                        9.65 mW                     170.2 mW
static IR drop (share)                       0.66% (1%)                  1.79% (2%)
clock slew at TT, port skew                  42.0 ps, 5.3 ps             40.5 ps, 13.1 ps
DRC and router violations                    0, 0                        0, 0
cells (less taps), cell area                 13,065, 2,364 um2           59,040, 7,005 um2
coverage, lines and branches                 100%, 98.9%                 99.4%, 99.0%
mutants, all and control                     29/30, 17/20                27/30, 20/20
===========================================  ==========================  ==========================

The lane's surviving mutants are 17, 94 and 104, equivalent at the ports as
before, and 95, new with the event registers (``u_control.loss_pulse`` never
reset). That one shows only if a lane reset falls in the cycle in which a
loss is being registered, which no case of the bench aims at; it stays a
listed weakness and wants such a case. The top's survivors are 5 (equivalent
at 16, the bench's commit gives the argument), 15 and 26.

Gray buses in the flat design (``make report-gray``), lane 0; lanes 1 to 3
read the same::

  u_lane0/wr_ptr_gray  0    u_lane0/u_eb.wr_ptr_gray[0]$_DFFE_PP_                u_lane0/u_eb.u_sync_wr_ptr.stage1[0]$_DFF_PP0_           155.7
  u_lane0/wr_ptr_gray  1    u_lane0/u_eb.wr_ptr_gray[1]$_DFFE_PP_                u_lane0/u_eb.u_sync_wr_ptr.stage1[1]$_DFF_PP0_           152.6
  u_lane0/wr_ptr_gray  2    u_lane0/u_eb.wr_ptr_gray[2]$_DFFE_PP_                u_lane0/u_eb.u_sync_wr_ptr.stage1[2]$_DFF_PP0_           154.5
  u_lane0/wr_ptr_gray  3    u_lane0/u_eb.wr_ptr_gray[3]$_DFFE_PP_                u_lane0/u_eb.u_sync_wr_ptr.stage1[3]$_DFF_PP0_           156.0
  u_lane0/rd_ptr_gray  0    u_lane0/u_eb.rd_ptr_gray[0]$_DFFE_PP_                u_lane0/u_eb.u_sync_rd_ptr.stage1[0]$_DFF_PP0_           188.0
  u_lane0/rd_ptr_gray  1    u_lane0/u_eb.rd_ptr_gray[1]$_DFFE_PP_                u_lane0/u_eb.u_sync_rd_ptr.stage1[1]$_DFF_PP0_           136.6
  u_lane0/rd_ptr_gray  2    u_lane0/u_eb.rd_ptr_gray[2]$_DFFE_PP_                u_lane0/u_eb.u_sync_rd_ptr.stage1[2]$_DFF_PP0_           133.1
  u_lane0/rd_ptr_gray  3    u_lane0/u_eb.rd_ptr_gray[3]$_DFFE_PP_                u_lane0/u_eb.u_sync_rd_ptr.stage1[3]$_DFF_PP0_           155.9
  u_lane0/wr_ptr_gray  slow   worst bit  156.0 ps  spread    3.4 ps  pass
  u_lane0/rd_ptr_gray  slow   worst bit  188.0 ps  spread   54.9 ps  pass
  u_lane0/wr_ptr_gray  0    u_lane0/u_eb.wr_ptr_gray[0]$_DFFE_PP_                u_lane0/u_eb.u_sync_wr_ptr.stage1[0]$_DFF_PP0_            70.6
  u_lane0/wr_ptr_gray  1    u_lane0/u_eb.wr_ptr_gray[1]$_DFFE_PP_                u_lane0/u_eb.u_sync_wr_ptr.stage1[1]$_DFF_PP0_            69.2
  u_lane0/wr_ptr_gray  2    u_lane0/u_eb.wr_ptr_gray[2]$_DFFE_PP_                u_lane0/u_eb.u_sync_wr_ptr.stage1[2]$_DFF_PP0_            70.3
  u_lane0/wr_ptr_gray  3    u_lane0/u_eb.wr_ptr_gray[3]$_DFFE_PP_                u_lane0/u_eb.u_sync_wr_ptr.stage1[3]$_DFF_PP0_            71.3
  u_lane0/rd_ptr_gray  0    u_lane0/u_eb.rd_ptr_gray[0]$_DFFE_PP_                u_lane0/u_eb.u_sync_rd_ptr.stage1[0]$_DFF_PP0_            83.7
  u_lane0/rd_ptr_gray  1    u_lane0/u_eb.rd_ptr_gray[1]$_DFFE_PP_                u_lane0/u_eb.u_sync_rd_ptr.stage1[1]$_DFF_PP0_            62.7
  u_lane0/rd_ptr_gray  2    u_lane0/u_eb.rd_ptr_gray[2]$_DFFE_PP_                u_lane0/u_eb.u_sync_rd_ptr.stage1[2]$_DFF_PP0_            61.1
  u_lane0/rd_ptr_gray  3    u_lane0/u_eb.rd_ptr_gray[3]$_DFFE_PP_                u_lane0/u_eb.u_sync_rd_ptr.stage1[3]$_DFF_PP0_            71.3
  u_lane0/wr_ptr_gray  fast   worst bit   71.3 ps  spread    2.1 ps  pass
  u_lane0/rd_ptr_gray  fast   worst bit   83.7 ps  spread   22.6 ps  pass

The project's reports on this build: flat timing met in both modes at both
corners (func SS setup +7.0 ps, FF hold +9.0 ps), Gray buses within 188.0 ps
and 54.9 ps of spread at SS, loop latency 16 cycles measured and 21.8
budgeted, no SLVT cell, IR summed 2.46% (VDD) against 3%, the four-state
reset check and the scan shift through all 52 chains of the top (20,291
flops) and the lane's 10 passed, and each own script failed as expected on
its broken input (``make check-scripts-selftest``). ``check-top-final`` failed on
the top's routed utilization (58.5%), as listed. The IR report read the first
runs' report files, which the reruns then replaced; its figures are those of
the same layout.

Run 09 took 111 minutes in all on 8 threads. It ended with exit status 2,
from the two sign-off verdicts above and ``check-top-final``. Runs 09L and
09T took 10 and 33 minutes.
