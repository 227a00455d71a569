===================
Run 25: release 1.6
===================

Run 25 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 985534c with an empty build folder, on 8 threads. It took 75
minutes and ended with exit status 0. The lane (25L) and the top
(25T) each passed their whole sign-off run in both modes at both corners::

  SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS cdr_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Top figures::

  power_mw=156.57 setup_slack_ns=0.019048 hold_slack_ns=0.000889 cell_area_um2=6155.6 die_area_um2=43621
  goals power_mw 156.57 (at most 156.61)
  faults 14 of 14 items passed

The lane's layout, netlist and figures equal release 1.5's (power 9.3602 mW
against its goal of 9.361 mW, setup +18.9 ps, hold +8.9 ps). Its control
mutants read 18 of 20 where release 1.5 read 19 of 20 with one more proved
equivalent: mutant 104, the same change as in release 1.5, was not proved
equivalent this time and counts as a survivor.

Run 25a, an earlier ``make signoff`` of a6fa916 (trial 24c's design), passed
both levels' sign-off but failed the exception report, the report on the
nets over the blocks and the activity report, and its ``make eq-top`` was
stopped after the equivalence tool had ended with no answer on the same
netlist in a trial. The fixes are in 9aeff73 to afd1ed3 and 76b8ac3
(runs/24-power.rst).

The merged source. Commit b2d48f3 applied ECO 2's three patches in place,
and every file of the patched copy that ``make eco2-src`` wrote at 86dd76c
was compared with the merged tree, 44 files in all: the 43 under rtl/, tb/,
model/, tests/ and doc/ are equal byte for byte, among them the six that the
patches change (doc/interface.rst, doc/spec.rst, rtl/top/cdr_regfile.sv,
model/cdr_model_pkg.sv, tb/cdr_tb.sv and, below, design.json), and
design.json is equal once the copy's paths into its own folder are taken
back to the project's root. The merged tree's bench and model then equal the
specification's locked files (``signoff lock``: LOCK PASS). Later commits of
release 1.6 change rtl/ and doc/ again, but not tb/ or model/.

The project's reports on run 25's layout (R11):

==========================================  ==========================================
Report                                      Result
==========================================  ==========================================
flat timing, func                           SS setup +4.7 ps, FF hold +7.4 ps
flat timing, shift                          SS setup +378.6 ps, hold +26.8 ps
``clk_core``, flat, SS                      281.3 ps, skew 53.2 ps
``rclk``, each lane, flat, SS               222.8 ps, skew 16.1 ps
Gray buses, SS                              worst bit 191.1 ps, spread 58.5 ps
static IR drop                              lane 0.41%, top 1.69%, sum 2.09%
SLVT share                                  0%
nets over the lanes and SRAMs               worst slew 86.6 ps, run 71.3 um
whole global route of the final netlist     no overflow
top utilization                             53.5% (cells 6,203 um2)
spares                                      406 at the top, reach 35.5 um
four-state reset                            XCHECK PASS
scan shift                                  SCAN PASS: all 52 chains, 20,292 flops
``make eq-top`` (gate copies folded)        EQUIVALENT (exit 0)
==========================================  ==========================================

Power by group from ``make report-power`` on 25T, against release 1.5 (run
23):

=========================  ============  ============  ==========
Group (mW)                 Release 1.5   Release 1.6   Change
=========================  ============  ============  ==========
SRAM clock pins            72.627        66.178        -6.449
SRAM accesses              1.000         1.217         +0.217
SRAM fixed (sign-off)      24.000        24.000        0
clock network              3.480         3.378         -0.102
register clock pins        8.708         7.347         -1.361
register data              1.713         1.718         +0.005
combinational logic        14.273        13.721        -0.552
leakage                    1.570         1.571         +0.001
lanes (4 x 9.360)          37.441        37.441        0
block                      164.812       156.571       -8.241
=========================  ============  ============  ==========

By unit the deskew fell from 105.32 to 98.69 mW, the crosstalk stage from
9.62 to 8.35 mW and the register file from 0.41 to 0.12 mW. The SRAM
accesses rose by 0.22 mW, which this split cannot place: it is what an
SRAM's power keeps with its clock pins held still, so with gated pins some
of the pins' share moves into it.

From the deskew's first start the SRAM ports are enabled on 98.4% of
cycles (``activity_cdr_top_running.txt``), against 91.1% over the whole
run, and lane 3's crosstalk queue gate never opens in the workload.

The run was made with ``--record``, as earlier releases were, and not with
``--release``. ``.ci/run`` on a clean clone of 985534c with an empty HOME
passed in 9 minutes 45 seconds on the same machine, beside the end of run 25.
runs/signoff.csv still holds release 1.5's rows of ``cdr_top_eco2``, whose
configuration left main with the merge.
