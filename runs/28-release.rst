=====================
Run 28: release 1.6.1
=====================

Release 1.6.1 is release 1.6 with two faults of the lane's start and control
after a lane reset mended, the hand-off SDC files written by sign-off's
timer, and the lane's PHY input floor in its sign-off raised to the derived
650 ps. Run 28 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 5b8bcf0 with an empty build folder, on 8 threads. It took 82
minutes and ended with exit status 0. The lane (28L) and the top (28T)
each passed their whole sign-off run in both modes at both corners::

  SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Figures as sign-off printed them::

  28L power_mw=9.3522 setup_slack_ns=0.024154 hold_slack_ns=0.008289 cell_area_um2=2353.2 die_area_um2=4251.6
  28T power_mw=156.72 setup_slack_ns=0.015964 hold_slack_ns=0.001111 cell_area_um2=6165.3 die_area_um2=43477
  28T goals power_mw 156.72 (at most 159.7); faults 14 of 14 items passed

The faults and their tests
==========================

Fault 1. The lane's ``lane_ctrl`` copy, its acknowledge and the toggle's
synchronizer were in the lane's PHY reset, while the top's toggle was in the
core reset. After a PHY reset the lane therefore took the top's value only
when the toggle stood at 1, and otherwise came up on the defaults (enable 1,
rotation 0) until the top's resend on the ``lane_up`` rise. They are now in
the core reset, through the lane's ``rst_core_n`` synchronizer on ``rclk``
that already clears the event toggles, and the top's sender no longer sends
at reset or on a ``lane_up`` rise (acf659f).

Fault 2. ``streaming`` was set by the elastic-buffer write at stage 5, and
loss is judged at stage 1, so a gap in the three stage 1 cycles after a
lane's first word was absorbed and the lane's words stood 2.7 to 3.9 words
from the other lanes'. ``streaming`` is now set when a valid word enters the
pipeline after the hold (acf659f). Every gap in a stream is then a loss, so
the level tracker's register that carried a word's update over a gap could
no longer be reached; it was removed (069d06b).

The testbench cases, written from the specification by a helper with no
part in the mend (4872a31):

=======================  =============================================  ===========  ===========
Case                     Checks                                         Before       After
=======================  =============================================  ===========  ===========
``lane_ctrl_phy_reset``  a disabled lane stays in restart through PHY   FAIL (16,    PASS (16,
                         resets at both toggle values; an enabled lane  24)          24)
                         at rotation 9 returns once from each; core
                         resets of 1.73 and 40.8 ns return both ends
                         to the defaults
``start_gap``            a two-slot gap swept over the window after a   FAIL         PASS
                         lane's first word, after a PHY reset, a loss
                         and a rotation change, is a loss or comes
                         before that word, and the lanes stay within
                         two words
``late_lane`` (mended)   each gap after a lane's first word sets that   FAIL         PASS
                         lane's loss flag
=======================  =============================================  ===========  ===========

First failing lines before the mend: ``phy1_phase moved to 74 while its lane
is out of the loop`` (and with ``+keep_going`` STATUS 0x6dd, LOOP_STARTS +2,
DESKEW_STARTS +1, STICKY 0x100, as the fault's report reads);
``deskew start numbers the lanes 4 words apart``; ``loss at the gap after
lane 1's first words: register 0x003 reads 0x00000000``.

The checks that held less than the design claimed
=================================================

The lane's sign-off floored its PHY inputs at 430 ps while its constraints
give 650 ps, so the lane alone would have passed a constraint set back to
430 ps. The floor is now 0.650 ns (8e74b6d), and 28L meets it.

The top's functional constraints time ``rst_core_n`` through the clear of
the register port's copy of the core reset only in a timer with a switch for
preset and clear arcs. The layout tool wrote the hand-off SDC files and has
no such switch, so ``cdr_top.func.slow.sdc`` and ``.fast.sdc`` held neither
the bound nor the ``set_disable_timing`` lines around it. Sign-off's timer
now writes every hand-off SDC file from the routed netlist and parasitics;
the top's functional files begin with the mode's reason and the switch as a
command, and ``make handoff-top`` reads each back with the routed top and
fails unless the bound times every register port flop that the copy reaches
(5d8d2ec). In run 28::

  PASS: 4 D pins of the register port timed through the copy's clear, worst slack 232.8 ps
  PASS: 4 D pins of the register port timed through the copy's clear, worst slack 566.0 ps

the first at SS and the second at FF.

The check fails on a file without the switch and on one whose bound names
the copy's second stage (``check-scripts-selftest``: ``clear_arc_off``,
``clear_arc_unbound``). Against the layout tool's files, sign-off's timer
reads the lanes' ``rclk`` reference arrival about 1.5 ps differently, so the
lane's PHY input budgets in the hand-off files move by that much.

Two faults of the make flow came to light on the way and are mended: the
lane's base-grade hand-off SDC files were named ``cdr_lane_base.*`` and
every mode's writer log overwrote one file (5d8d2ec), and the spare report
stopped at the kit's clock inverters (CKINVDC), which the new lane's ``rclk``
tree uses in pairs, and called 8 spare flops faulty (2c68587).

The project's reports on run 28's layout (R12):

==========================================  ==========================================
Report                                      Result
==========================================  ==========================================
flat timing, func                           SS setup +12.3 ps, FF hold +8.6 ps
flat timing, shift                          SS setup +359.6 ps, FF hold +8.6 ps
``clk_core``, flat, SS                      282.8 ps, skew 49.2 ps
``rclk``, each lane, flat, SS               228.4 ps, skew 21.4 ps
Gray buses, SS                              worst bit 200.1 ps, spread 40.8 ps
static IR drop                              lane 0.38%, top 1.67%, sum 2.05%
SLVT share                                  0%
nets over the lanes and SRAMs               worst slew 88.8 ps, run 70.8 um
whole global route of the final netlist     no overflow
top utilization                             53.5% (cells 6,212 um2)
spares                                      406 at the top, reach 41.0 um (45)
four-state reset                            XCHECK PASS
scan shift                                  SCAN PASS: all 52 chains, 20,276 flops
``make eq-top`` (gate copies folded)        EQUIVALENT (exit 0)
hand-off functional SDC, clear-arc bound    met at SS and FF (above)
every script's selftest                     each fails on its bad input
==========================================  ==========================================

Figures
=======

=====================================  ===============  ===============
Figure                                 Release 1.6      Release 1.6.1
                                       (run 25)         (run 28)
=====================================  ===============  ===============
lane setup, sign-off (SS)              +18.9 ps         +24.2 ps
lane hold, sign-off (FF)               +8.9 ps          +8.3 ps
top setup, sign-off (SS)               +19.0 ps         +16.0 ps
top hold, sign-off (FF)                +0.89 ps         +1.11 ps
flat func setup (SS) / hold (FF)       +4.7 / +7.4 ps   +12.3 / +8.6 ps
lane power, workload                   9.360 mW         9.352 mW
top power with lanes, workload         156.57 mW        156.72 mW
lane die, top die                      4,284, 43,621    4,252, 43,477
                                       um2              um2
lane coverage, lines and branches      100%, 98.9%      100%, 98.8%
top coverage, lines and branches       99.4%, 99.1%     99.4%, 99.1%
mutants, lane / top                    29/30, 18/20 /   29/30, 19/20 /
                                       27/30, 20/20     28/30, 20/20
clock gate enables, SS setup / FF      +53.1 / +104.9   +24.8 / +112.1
hold (flow's final report)             ps               ps
top global-route stage overflow        15 tracks        26 tracks
scan flops on 52 chains                20,292           20,276
=====================================  ===============  ===============

The power goals that sign-off holds are 9.547 mW a lane and 159.70 mW for
the top with its lanes, which the specification's speed grades set for both
grades' layouts. Against release 1.6's goals of the power recovery, 9.361
and 156.61 mW, the lane is under and the top 0.11 mW over. By group the top's
own part rose 0.18 mW (register clock pins +0.095, register data +0.026,
clock network +0.023, logic +0.016, SRAM accesses +0.017), which a new
synthesis and layout draw of the same top RTL less four registers gives; the
lanes fell 0.032 mW.

The lane's outline follows its synthesized area, which without the level
tracker's pending register and with the new control came out one row lower:
60.10 by 70.74 um (release 1.6 60.10 by 71.28). The top is therefore 266.60
by 163.08 um, and its west and notch pins stand 0.54 um lower; the south
pins are where they were. The integration notes give the new places.

Run 28a, the first ``make signoff`` of the repair (d69adef), built the same
design with the level tracker's pending register still in. Its lane passed
its whole sign-off (setup +15.9 ps, hold +7.9 ps, 9.420 mW) with line
coverage 96.7% and branch coverage 95.7%, the six lines and three branches
of the update over a gap never taken: the mend of fault 2 had made them
unreachable. The run was stopped during the top's sign-off, the register was
removed (069d06b), and run 28 was started from a clean clone. The working
tree's own build of d69adef had passed the top's whole sign-off apart from
the record check, whose excepted endpoints moved by 8 (11,634 recorded,
11,626 read), and every project report once the two make faults above were
mended.

After the run, the ``registers`` case was given a rotation over 23 on lane
0, which no run had sent (341c0e3): writes of 31, 27 and 31 to a lane
streaming at 23 must not restart it, and 9 must restart it once. It fails on
two copies of the lane with a broken clamp. Run B2, ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` of both levels on run 28's
build at that commit, passed: lane coverage 100% of lines and branches, top
99.4% and 99.4%, mutants lane 29 of 30 and 19 of 20, top 28 of 30 and 20 of
20, gate-level runs 24 of 24 at each level. Every run list passes at
``PD_SYMBOLS`` 8, 16 and 24.

Run S1, ``make check-scripts-selftest`` at 2a92cf6 on a copy of run 28's
build (the workload bench rebuilt, the layout read as it was), exited 0 in
340 s: all 19 selftests failed as expected, among them the new
``spares_clock``, a copy of the routed lane with one CKINVDCx5p33 in front
of ``spare_lane_0_dff0/CLK``, which the spare report fails with
``spare_lane_0_dff0/CLK inverted by 1 inverters``.

Run R13, ``make report-resets`` at 2115dab on the same copy, traced the
reset-domain crossings of both routed levels: 68 registers with an
asynchronous reset in 5 domains in the lane and 819 in 4 in the top, 21
kinds of crossing, which the specification's table holds. Design review
R-17 worked each through and found five minor points (R17-1 and R17-2 open
in the design). Run S2, ``make check-scripts-selftest`` at the same commit,
exited 0 in 306 s with 20 of 20 selftests failing as expected, ``resets``
among them (a copy of the lane with ``u_input.valid`` on the event reset).

The bench then gained ``core_reset_request`` (requests raised inside and
just after core resets of 1 to 20 ``clk_cfg`` cycles, at five registers of
every kind) and a ``start_gap`` that finds the lane's first word itself.
``core_reset_request`` first failed: after a core reset that holds no
``clk_cfg`` rising edge, the port reopens on the sixth edge after the rise,
not the fourth or fifth that the interface gave. The handshake was built so
and every request is still served once, so the interface was corrected
(86cd0f9) and the case expects the sixth edge there. Run B3, ``signoff run
--only lock,design,bench,coverage,mutants,gatesim`` of both levels on the
same copy at 86cd0f9, passed: lane coverage 100% and 100%, top 99.4% and
99.4%, mutants lane 29 of 30 and 19 of 20, top 28 of 30 and 20 of 20,
gate-level runs 24 of 24 at each level (262 s and 664 s on 8 threads).

``lane_rate`` then gained a second pass: after the first overflow's restart
the delays are committed for the new start and the case waits for that
pass's overflow too, with every MIMO word checked. A copy of the deskew
whose restart sets each lane's lead to all ones, not zero, passed every run
list before; it fails the new pass ("mimo_data unknown while mimo_valid is
high") at ``PD_SYMBOLS`` 8, 16 and 24, and the RTL passes at all three. The
check at a deskew start now takes the lanes' words 0 in receive time, not by
slot number, where the lanes' rates differ; a copy of the top that passes
lane 0 to the deskew through three more registers fails it (4.69 words
apart). A copy whose lines count a lane as written only from a lead of 2,
so that each common read waits one word longer, still passes every run
list at ``PD_SYMBOLS`` 16 (README, known weaknesses).

Run B4, ``signoff run --only lock,design,bench,coverage,mutants,gatesim``
of both levels at 51500f2, ran on a rebuild of run 28's layout: ``make`` in
a clean clone of 36041e2 (exit 0), whose flow's final report gives the clock
gate enables +24.8 ps at SS and +112.1 ps at FF and whose spare reports give
reaches of 41.0 um at the top and 33.9 um in a lane, as run 28's did. It
passed (392 s and 618 s on 8 threads)::

  cdr_lane  bench 16 of 16, coverage 100% / 100%, gatesim 24 of 24,
            mutants 29 of 30 and 19 of 20 (survivors 17 and 94)
  cdr_top   bench 20 of 20, coverage 99.418% / 99.375%, gatesim 24 of 24,
            mutants 28 of 30 and 20 of 20 (survivors 5 and 15)
  figures   bench_loop_latency_cycles=17 bench_mimo_valid_pct=98.43

Not run: the 1.2 GHz levels, whose configurations and pending rows are
unchanged and which ``make signoff`` runs only for a layout built with
``LAYOUT_GRADE=1200``. The top's global-route-stage congestion report was
read afterwards (README, open items); no fix was tried.
``.ci/run`` passed on clean clones of d69adef (753 s) and 5b8bcf0 (796 s)
with an empty HOME, each beside a ``make signoff``, and on 9485f1f, with the
bench's rotation check, in 696 s, on 873f693 (778 s) and 29cc212 (829 s)
after the document and selftest changes, and on 30334a6, with
``core_reset_request`` and the new ``start_gap``, in 1,024 s. On this
session's machine ``.ci/run`` passed on a clean clone of 51500f2 (the second
``lane_rate`` pass) in 1,395 s with exit 0, over the 20-minute aim: the
top's mutants took 402 s, its bench 86 s and coverage 109 s, the grade's
early check of the top 161 s; ``lane_rate``'s run is 0.65 s of the bench's
56 s of runs, and the largest are ``reset_core,core_reset_access,
core_reset_request`` (13.2 s) and the ``reset_phy`` list (11.1 s). A clean
clone of 36041e2, the commit before, passed on the same machine in 1,182 s
(exit 0), with the top's mutants at 326 s: the mutants that ``lane_rate``
caught there are caught by ``deskew_limits`` at 51500f2, and the step took
76 s more; which part of that the order of the runs makes was not measured.
The other steps differ by up to 22 s each either way between the two
runs. The reset-crossing report
and the selftests are not part of ``.ci/run``.
