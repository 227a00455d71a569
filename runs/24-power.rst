======================================
Run 24: the clock gates of release 1.6
======================================

Run 24 is the trial layouts of release 1.6's power recovery, made in a
working tree of commit 16519f2 with a build folder of its own, each with the
RTL and scripts that landed in f8dc030 to a6fa916, and in the commit after
run 25a for 24f, except where the table says otherwise. The merged base is ``make all`` at b2d48f3: release 1.4's
scripts on the source with ECO 2 merged, and no gate. Figures are the flow's
final report at SS (setup) and FF (hold) unless marked as sign-off's.

=====  ===========================================  =========  ========  ========  ==========  ========
Trial  Change                                       Setup      Hold FF   SRAM      Overflow,   Util.
                                                    (ps)       (ps)      lead      stage
                                                                         (ps)
=====  ===========================================  =========  ========  ========  ==========  ========
base   merged source, no gate                       +12.0      +1.9      +28.2     13          53.0%
24a    first gates: ICGx2 behind each SRAM's        +19.7      +1.4      -57       33          53.7%
       buffer, copies in database order
24b    reviewed RTL, one ICGx5 per SRAM pin, one    +16.2      +1.1      +23.7     n/a         54.1%
       buffer per delay line
24c    24b with synthesis's area goal               +12.2      +1.5      +20.0     31          53.3%
24c    sign-off's slack and power on 24c            +16.8      +0.229    n/a       n/a         n/a
24d    24c with the copies marked as the tree's     +12.2      +1.5      +20.0     31          53.3%
       leaves (laypnr's -leaf_gates)
24e    24c with each SRAM gate 2.5 um inside its    stopped    n/a       +17.6     n/a         n/a
       SRAM's shadow                                after CTS
24f    24c with an ICGx8DC for each SRAM pin        +12.8      +1.2      +28.8     15          53.5%
=====  ===========================================  =========  ========  ========  ==========  ========

The SRAM lead is the SRAM clock pins' mean arrival ahead of the top
registers' mean, at SS after the tree with placement parasitics; in 24a it
is the final report's (SRAM pins at 320 to 335 ps, registers' mean 270 ps).

Between 24a and 24b the SRAM branch was tried after the tree alone (the
clock step stops when the lead leaves its window): an ICGx8DC for every pin
on one row buffer came -18.9 ps (its clock pin loads 5.6 fF, 24 of them on
one net), ICGx5 on two row buffers +21.9 ps, ICGx8DC on two +18.8 ps, ICGx5
on one buffer per line +23.7 ps, and ICGx5 on the branch's root alone -6.6
ps. The gate stage takes 62 to 87 ps at SS, against about 40 ps for the
BUFx12f it replaces, because each gate drives a 28 um wire up its SRAM's
pin channel to a 25 fF pin::

  SRAM branch at SS: root 49.0 ps, line buffer 125.8 ps, gate 188.2 ps, pin 274.9 ps
  SRAM clock pins 20.0 ps ahead of the registers' mean

The merged base itself came 28.2 ps ahead, outside the 30 to 60 ps that the
specification then named, so the clock step holds the lead at 20 to 60 ps.
24c sits at that floor. The layout commit's message gives 23.7 ps for 24c;
that is 24b's figure.

24b failed the floorplan check's utilization, 54.1% against 52% +/- 2. The
balanced synthesis of the gated source came out 200 um2 larger than the
merged base's (17,131 against 16,931 um2, more XNOR, NAND2 and OAI cells and
fewer AO32), a new draw rather than the gates' own cells (32 um2). Four tries
of the balanced goal kept the same draw; the area goal gave 17,035 um2 with
the clock met by synthesis's estimate, and 24c routed at 53.3% (cells 6,180
um2, release 1.5 6,199 um2). The top's synthesis takes the area goal from
5083f85.

24d left every figure as 24c's: the tree builder already puts each copy's
flops on the mean, by the time behind the gates. In 24c the 1,228 gated
flops reach their pins at 239.9 to 275.5 ps (mean 267.8 ps) and the 4,272
ungated ones at 263.5 to 282.2 ps (mean 272.2 ps), so R14-4's late gated
flops did not occur. Its setting was not kept. 24e moved the gates off the
foot of the pin channels, where 24c's global-route overflow sits, but cost
2.4 ps of lead, and was not kept either.

Sign-off's worst setup path on 24c (``--only slack,electrical,power``) runs
from a queue entry behind a gate copy to a cross term::

  u_xtalk.g_lane[2].u_queue.entry[34] (clock 269.0 ps) -> u_xtalk.g_pair[2].u_xterm.half[6] (clock 229.9 ps)
  slack 0.0168 ns

Its capture register is clocked 41 ps ahead of the mean, which the tree
builder chose within its 40 ps skew limit. The review's query on the merged
base, before any gate, read +16.7 ps on the same path, so the loss against
release 1.5's +25.9 ps came with the merged source's new draw, and lies
within one floorplan's spread (+6.2 to +20.0 ps in run 12).

Power on 24c, from ``make report-power`` on that sign-off run (the lanes,
which had no run of their own in the trial, are left out, and release 1.5's
top is given the same way):

=====================  ============  ============  ==========
Group (mW)             Release 1.5   Trial 24c     Change
=====================  ============  ============  ==========
SRAM clock pins        72.627        66.178        -6.449
SRAM accesses          1.000         1.222         +0.222
SRAM fixed             24.000        24.000        0
clock network          3.480         3.310         -0.170
register clock pins    8.708         7.349         -1.359
register data          1.713         1.717         +0.004
combinational logic    14.273        13.642        -0.631
leakage                1.570         1.570         0
top's own cells        127.371       118.988       -8.383
=====================  ============  ============  ==========

By unit the deskew fell from 105.32 to 98.64 mW, the crosstalk stage from
9.62 to 8.32 mW and the register file from 0.41 to 0.12 mW. With the lanes
unchanged (4 x 9.360 mW) the block comes to 156.43 mW against the goal of
156.61 mW. The SRAM, queue and register-file savings match the plan (6.45,
1.23 and 0.27 mW); the clock network saved 0.17 mW of the plan's 0.3, the
gates' own power included, and synthesis's new draw saved 0.63 mW of logic,
which the plan did not count.

Run 25a, a first ``make signoff`` of 24c's commit (a6fa916) from a clean
clone, passed both levels' sign-off but failed two of the project's
reports: the exception report, which took the clock gates' test pins on
``scan_en`` for endpoints of no meant kind, and the report on the nets over
the blocks, where each ICGx5 drove its 28 um wire to the SRAM pin at up to
101.8 ps of slew at SS, past the 100 ps bound. 24f takes an ICGx8DC for each
SRAM pin. With one buffer for each delay line its 5.6 fF clock pin costs the
branch little, and the stronger gate brings the pins 28.8 ps ahead of the
registers' mean, as release 1.5's buffers did, and the global-route stage's
overflow down to 15 tracks. Every net over a block then meets the bound, at
9 um2 more area (53.5%). The exception report now counts those test pins as
``scan_en``'s.

Not checked in the trials: sign-off's other checks, which the release run
makes. The global-route stage's overflow (31 tracks in 29 gcells, 27 of them
at the west SRAM's pin edge, x = 27.36 um, and in its channel) was not
brought down; one whole global route of 24c's final netlist leaves none.
