====
Runs
====

One row for each run that decided something. Slack figures are at SS with 5%
derates and the locked uncertainties. "Placed" runs use ideal clocks and
placement parasitics. Sign-off runs give sign-off's slack, hold at FF; "GDS,
flow" rows give the flow's final report with its own extraction. Overflow is
the final global route's, DRC the detailed router's markers, and area the
cells' without fill, taps and macros. B runs are testbench runs of the
sign-off command. R runs are the project's own reports on the layout of run 07
(R1: flat timing at SS for setup and FF for hold, Gray buses, clocks, SLVT
share, latency and four-state reset; R2: scan shift through all 52 chains).

===  =======  ========================  ===============  ========  ========  =========  ========  =====  ===============
Run  Commit   Level                     Stage reached    WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
===  =======  ========================  ===============  ========  ========  =========  ========  =====  ===============
01   e22854f  lane                      synthesis        -39.9     n/a       n/a        n/a       n/a    1,966
01   a4275d9  lane                      synthesis        +60.2     0         n/a        n/a       n/a    1,885
02   41cfbfc  lane                      placement        0         0         -8.9       n/a       n/a    2,273
02   93977ba  top, before repair        placement        -135.5    -9,540    n/a        n/a       n/a    6,220
02   41cfbfc  top                       placement        0         0         n/a        n/a       n/a    5,880
B1   feff48c  top and lanes             testbench        n/a       n/a       n/a        n/a       n/a    n/a
03a  -        lane                      GDS, sign-off    +14.1     0         +5.4       0         0      2,386
03b  -        lane                      GDS, sign-off    +11.0     0         +8.3       0         0      2,461
03c  -        lane                      GDS, sign-off    +14.7     0         +9.0       0         0      2,465
04a  -        top, first route          GDS, flow        +2.4      0         +4.8       30        158    n/a
04b  -        top, pins in 48 nm        GDS, flow        -2.4      -5.4      +9.3       n/a       79     n/a
04c  -        top, pins in 96 nm        GDS, flow        -0.2      -0.2      +9.2       21        0      n/a
04d  -        top, M4 band, margin      GDS, flow        +5.4      0         +8.0       57        0      n/a
04e  5e9ed74  top, setup margin         GDS, flow        +1.8      0         +7.9       39        0      n/a
05   d1119cb  lane                      sign-off, whole  +14.7     0         +9.0       0         0      2,465
06   5e9ed74  top (04e, no ECO)         sign-off, whole  +6.6      0         +7.8       39        0      7,026
07   a2ff0df  top (04e and ECO)         sign-off, whole  +6.6      0         +7.8       39        0      7,027
R1   a2ff0df  both, flat and reports    own reports      -115.4    n/a       +7.9       n/a       n/a    n/a
R2   98c8acc  both, scan shift          own simulation   n/a       n/a       n/a        n/a       n/a    n/a
08   30809e6  lane, gate copies         GDS, flow        +33.0     0         +9.9       0         0      2,364
08   30809e6  top, repair rounds        GDS, flow        +7.0      0         +4.4       45        0      7,005
R3   30809e6  both, flat                own reports      +7.0      0         +9.0       n/a       n/a    n/a
09   94d134c  both, clean make signoff  sign-off, whole  +19.3     0         +4.2       45        0      7,005
09L  45b6d7a  lane (09's build)         sign-off, whole  +35.5     0         +9.0       0         0      2,364
09T  45b6d7a  top (09's build)          sign-off, whole  +19.3     0         +4.2       45        0      7,005
10a  -        top, GR repair off        GDS, flow        +21.8     0         +5.6       42        0      6,308
10b  -        top, mask ties split      global route     n/a       n/a       n/a        31        n/a    n/a
10c  -        top, mask ties kept       GDS, flow        +24.4     0         +5.4       15        0      6,148
10T  -        top (10c)                 sign-off, whole  +34.2     0         +4.3       15        0      6,148
10d  -        top, MIMO order reversed  global route     n/a       n/a       n/a        14        n/a    n/a
11   3bcd20b  both, clean make signoff  sign-off, whole  +34.2     0         +4.3       15        0      6,148
11L  3bcd20b  lane (11's build)         sign-off, whole  +35.5     0         +9.0       0         0      2,364
11T  3bcd20b  top (11's build)          sign-off, whole  +34.2     0         +4.3       15        0      6,148
R4   3bcd20b  both, flat                own reports      +24.4     0         +8.9       n/a       n/a    n/a
12d  -        top, MIMO fences          global route     n/a       n/a       n/a        5         n/a    n/a
12l  -        top, block nets, reroute  global route     n/a       n/a       n/a        1         n/a    n/a
12o  -        top, ECO 10% in hand      sign-off, slack  +20.0     0         +3.9       2         0      n/a
12q  -        top, ECO third round      sign-off, slack  +11.2     0         +3.9       2         0      n/a
12r  -        top, no length bound      sign-off, slack  +6.2      0         +3.1       3         0      n/a
13   625dd10  both, clean make signoff  sign-off, whole  +11.2     0         +3.9       2         0      6,215
13L  625dd10  lane (13's build)         sign-off, whole  +35.5     0         +9.0       0         0      2,364
13T  625dd10  top (13's build)          sign-off, whole  +11.2     0         +3.9       2         0      6,215
R5   625dd10  both, flat                own reports      +6.6      0         +8.0       n/a       n/a    n/a
14T  afb7b76  top, ECO 1 (13's base)    sign-off, whole  +11.2     0         +3.9       0         0      6,217
15   2879d43  both, clean make signoff  sign-off, whole  +11.2     0         +3.9       0         0      6,217
15L  2879d43  lane (15's build)         sign-off, whole  +35.5     0         +9.0       0         0      2,364
15T  2879d43  top, ECO 1 (15's build)   sign-off, whole  +11.2     0         +3.9       0         0      6,217
R6   2879d43  both, flat, ECO 1 top     own reports      +6.6      0         +8.0       0         n/a    n/a
16a  working  both, spares by region    GDS, flow        +21.3     0         +2.4       1         0      not measured
16b  working  both, 2 + 12 clusters     GDS, flow        +27.4     0         +1.9       8         0      6,428
16c  working  both, centres off macros  GDS, flow        +6.0      0         +2.9       13        0      6,589
16d  working  both, lane delay cells    GDS, flow        +5.9      0         +2.4       34        0      6,461
16e  working  both, SRAM keep-out       GDS, flow        +4.8      0         +4.4       39        0      6,505
16f  9e5ee5f  both (16d again)          GDS, flow        +5.9      0         +2.4       34        0      6,461
16L  9e5ee5f  lane (16f's build)        sign-off, whole  +18.9     0         +8.9       0         0      2,361
16T  9e5ee5f  top (16f's build)         sign-off, part   +11.2     0         +1.9       n/a       n/a    n/a
16g  a7299d0  both, ECO trim and round  GDS, flow        +5.9      0         +1.6       34        0      6,456
17   a7299d0  both, clean make signoff  sign-off, whole  +11.5     0         +0.3       34        0      6,408
17L  a7299d0  lane (17's build)         sign-off, whole  +18.9     0         +8.9       0         0      2,361
17T  a7299d0  top (17's build)          sign-off, whole  +11.5     0         +0.3       34        0      6,408
R7   a7299d0  both, flat                own reports      +5.8      0         +8.6       34        n/a    n/a
18s  15a66fb  top, locked outline       GDS, flow        +2.1      0         +1.9       16        0      6,416
18a  working  top, slack for area       GDS, flow        +7.9      0         +1.6       21        0      6,302
18b  working  top, 18a, area rate 1     GDS, flow        +3.7      0         +1.9       26        0      6,348
18c  working  top, high-effort synth.   GDS, flow        +4.3      0         +1.2       22        0      6,356
18d  working  top, 18a and high effort  GDS, flow        +4.9      0         +1.9       16        0      6,248
18e  working  top, 18d, few-cell fixes  GDS, flow        +5.5      0         -0.8       15        0      6,138
18e  working  top (18e's build)         sign-off, part   +3.2      0         -1.5       n/a       n/a    n/a
18f  working  top, 18e, ECO margins     GDS, flow        +9.0      0         +3.1       15        0      6,140
18f  working  top (18f's build)         sign-off, part   +8.0      0         +1.1       n/a       n/a    n/a
18g  ff93bf7  top, ECO last hold round  GDS, flow        +9.7      0         +1.7       15        0      6,138
18g  ff93bf7  top (18g's build)         sign-off, part   +8.0      0         +0.07      n/a       n/a    n/a
19   ff93bf7  both, clean make signoff  sign-off, whole  +8.0      0         +0.07      15        0      6,138
19L  ff93bf7  lane (19's build)         sign-off, whole  +18.9     0         +8.9       0         0      2,361
19T  ff93bf7  top (19's build)          sign-off, whole  +8.0      0         +0.07      15        0      6,138
R8   ff93bf7  both, flat                own reports      +4.9      0         +8.5       15        n/a    n/a
18h  b5084b6  top, south strip cleared  GDS, flow        +21.1     0         +0.8       1         0      6,151
18h  b5084b6  top (18h's build)         sign-off, part   +26.3     0         +0.30      n/a       n/a    n/a
20   b5084b6  both, clean make signoff  sign-off, whole  +26.3     0         +0.30      1         0      6,151
20L  b5084b6  lane (20's build)         sign-off, whole  +18.9     0         +8.9       0         0      2,361
20T  b5084b6  top (20's build)          sign-off, whole  +26.3     0         +0.30      1         0      6,151
R9   b5084b6  both, flat                own reports      +5.7      0         +8.6       1         n/a    n/a
21a  -        top, ECO 2 first mapping  sign-off, whole  n/a       n/a       n/a        n/a       0      6,151
21b  -        top, ECO 2, renamed flop  sign-off, part   n/a       n/a       n/a        n/a       n/a    6,151
21   a4d4292  top, ECO 2                ECO, flow        +21.1     0         +0.8       n/a       0      6,151
21T  a4d4292  top, ECO 2 (21's build)   sign-off, whole  +25.9     0         +0.30      n/a       0      6,151
22   2d9c1dc  both, clean make signoff  sign-off, whole  +25.9     0         +0.30      0         0      6,151
22L  2d9c1dc  lane (22's build)         sign-off, whole  +18.9     0         +8.9       0         0      2,361
22T  2d9c1dc  top, ECO 2 (22's build)   sign-off, whole  +25.9     0         +0.30      0         0      6,151
R10  2d9c1dc  both, flat                own reports      +5.7      0         +8.6       0         n/a    n/a
23   c30ffe5  both, power, 22's build   own reports      n/a       n/a       n/a        n/a       n/a    n/a
24   b2d48f3  top, merged base          GDS, flow        +12.0     0         +1.9       13        0      6,074
24a  -        top, first gates          GDS, flow        +19.7     0         +1.4       33        0      6,198
24b  -        top, line-buffered gates  GDS, flow        +16.2     0         +1.1       n/a       0      6,264
24c  -        top, area goal            GDS, flow        +12.2     0         +1.5       31        0      6,133
24c  -        top (24c)                 sign-off, part   +16.8     0         +0.23      n/a       n/a    n/a
24d  -        top, copies as leaves     GDS, flow        +12.2     0         +1.5       31        0      6,133
24e  -        top, gates off channels   clock tree       n/a       n/a       n/a        n/a       n/a    n/a
24f  -        top, ICGx8DC SRAM gates   GDS, flow        +12.8     0         +1.2       15        0      6,156
25a  a6fa916  both, clean make signoff  sign-off, whole  +16.8     0         +0.23      0         0      6,133
25   985534c  both, clean make signoff  sign-off, whole  +19.0     0         +0.89      0         0      6,156
25L  985534c  lane (25's build)         sign-off, whole  +18.9     0         +8.9       0         0      2,361
25T  985534c  top (25's build)          sign-off, whole  +19.0     0         +0.89      0         0      6,156
R11  985534c  both, flat                own reports      +4.7      0         +7.4       0         n/a    n/a
26L  87229ea  lane at 1.2 GHz (1.6)     sign-off, slack  -35.9     -4,846    +8.9       n/a       n/a    n/a
26T  87229ea  top at 1.2 GHz (1.6)      sign-off, slack  -34.9     -3,575    +0.89      n/a       n/a    n/a
26F  87229ea  both, flat, 1.2 GHz       own report       -50.1     -22,728   +7.4       n/a       n/a    n/a
26S  87229ea  lane trial, SLVT swap     sign-off, slack  -35.0     n/a       -4.6       n/a       n/a    n/a
27L  29863cc  lane at 1.2 GHz (27)      sign-off, slack  +11.0     0         -0.16      n/a       n/a    n/a
27L  29863cc  lane at base (27)         sign-off, slack  +56.2     0         -0.16      n/a       n/a    n/a
27T  29863cc  top at 1.2 GHz (27)       sign-off, slack  +34.4     0         +0.23      36        n/a    n/a
27T  29863cc  top at base (27)          sign-off, slack  +88.3     0         +0.23      36        n/a    n/a
27F  29863cc  both, flat, 1.2 GHz       own report       -19.6     -745      +8.4       n/a       n/a    n/a
28a  d69adef  lane, first make signoff  sign-off, whole  +15.9     0         +7.9       n/a       0      2,371
28   5b8bcf0  both, clean make signoff  sign-off, whole  +16.0     0         +1.11      0         0      6,165
28L  5b8bcf0  lane (28's build)         sign-off, whole  +24.2     0         +8.3       0         0      2,353
28T  5b8bcf0  top (28's build)          sign-off, whole  +16.0     0         +1.11      0         0      6,165
R12  5b8bcf0  both, flat                own reports      +12.3     0         +8.6       0         n/a    n/a
B2   341c0e3  both, bench, 28's build   testbench        n/a       n/a       n/a        n/a       n/a    n/a
S1   2a92cf6  both, selftests, 28's      own selftests    n/a       n/a       n/a        n/a       n/a    n/a
R13  2115dab  both, reset crossings     own report       n/a       n/a       n/a        n/a       n/a    n/a
S2   2115dab  both, selftests, 28's      own selftests    n/a       n/a       n/a        n/a       n/a    n/a
B3   86cd0f9  both, bench, 28's build   testbench        n/a       n/a       n/a        n/a       n/a    n/a
B4   51500f2  both, bench, 28 rebuilt   testbench        n/a       n/a       n/a        n/a       n/a    n/a
===  =======  ========================  ===============  ========  ========  =========  ========  =====  ===============

Records: 01-first-synthesis.rst, 02-trial-placement.rst, 03-lane-routed.rst,
04-top-routed.rst, 05-signoff.rst, 08-rclk-tree.rst (the lane's clock tree and
the PHY inputs' hold delay, with the trials e1 to e17), 08-cell-growth.rst
(cells added after placement, by class), 09-release.rst (``make signoff``
from a clean clone, and the reruns of both levels' sign-off on its build),
10-top-repair-and-route.rst (the top's repair at global route, the
write-mask ties and the global-route overflow), 11-release.rst (``make
signoff`` from a clean clone of 3bcd20b), 12-read-data-and-block-nets.rst
(the read data under the SRAM row and the nets over the blocks, with the
trials 12a to 12r), 13-release.rst (``make signoff`` from a clean clone of
625dd10), 14-eco1.rst (ECO 1 on release 1.2's routed top; its overflow is
the ECO's final global route), 15-release.rst (``make signoff`` from a clean
clone of 2879d43, release 1.3), 16-spares.rst (the spare cells and the trials
16a to 16g), 17-release.rst (``make signoff`` from a clean clone of a7299d0;
the top failed its die-area goal), 18-top-area.rst (the top's cell area on
the locked outline and its south strip, with the trials 18a to 18h),
19-release.rst (``make signoff`` from a clean clone of ff93bf7),
20-release.rst (``make signoff`` from a clean clone of b5084b6),
21-eco2.rst (ECO 2 on release 1.4's routed top, release 1.5's change),
22-release.rst (``make signoff`` from a clean clone of 2d9c1dc),
23-power-breakdown.rst (release 1.5's power by group and unit, and the
register activity), 24-power.rst (the clock gates of release 1.6, with the
trials 24a to 24f), 25-release.rst (``make signoff`` from a clean clone of
985534c, release 1.6).
R3 is the project's reports (flat timing, Gray buses, clocks, IR, latency,
SLVT share, four-state reset and scan shift) on the layout of run 08,
which run 09 rebuilt identically and ran them on. Runs 03a to 03c and 04a to 04d were made on
trees that were not committed as such; the lane's changes landed in 54a63a8
and the top's in 5e9ed74. Runs 10a to 10d were made the same way, and their
changes landed in 3bcd20b; 10T is the top's sign-off run on 10c's build,
whose lane had no run of its own there. R4 is the project's reports on the
layout of run 11. Trials 12a to 12r were made on trees that were not
committed as such, on run 11's netlist; their changes landed in b6eedca to
625dd10, and 12o to 12r give sign-off's slack alone (``--only
slack,electrical``). R5 is the project's reports on the layout of run 13.
Trials 16a to 16e were made on trees that were not committed as such; their
changes landed in 9e5ee5f. 16T is a top sign-off run on 16f's build that was
stopped after its timing, equivalence and power checks, before the rule deck.
R7 is the project's reports in run 17; its overflow is the global-route
stage's. Rows 16a to 16g give the flow's final report at the top. Run 18's
trials (18-top-area.rst) were made in working trees of 15a66fb, each with a
build folder of its own; 18s is 15a66fb itself rebuilt on this machine,
the overflow is the global-route stage's, and the "sign-off, part" rows are
``signoff run --only slack,electrical`` (18e also clocks). Their changes
landed in 841ea4b, 8843510 and ff93bf7, and 18h's in b5084b6. R8 and R9 are the project's reports in runs 19 and
20; their overflow is the global-route stage's. Runs 21 and 22 are release 1.5, ECO 2
on release 1.4's routed top (runs/21-eco2.rst). Trials 21a (the first
mapping of the change, with its flop renamed) and 21b (the final mapping,
flop renamed, ``--only frozen,goals``) were made on trees that were not
committed as such; their changes landed in a4d4292. 21a's sign-off folder
was overwritten by later runs, so only its failed goals and the layout
tool's figures on its parasitics are recorded. The overflow of runs 22 and
R10 is one whole global route of the hand-off design, not a global-route
stage's figure. Run 23 is the power breakdown and the register
activity of release 1.5 (runs/23-power-breakdown.rst), on run 22's
databases and sign-off runs. Run 24 is the merged base of release 1.6 built
with release 1.4's scripts (b2d48f3), and trials 24a to 24f of the clock
gates were made in a working tree of 16519f2 with a build folder of its own;
their changes landed in f8dc030 to a6fa916 and, for 24f, after run 25a. Their overflow is the
global-route stage's, and 24c's sign-off row is ``--only
slack,electrical,power``. Run 25a was a first ``make signoff`` of a6fa916;
it passed both levels' sign-off, failed three of the project's reports and
was stopped before its equivalence check (runs/25-release.rst). Runs 25 and
R11 are release 1.6; the overflow of 25a, 25, 25T and R11 is one whole global
route of the final netlist. Run 26 is
release 1.6's routed design timed with the 1.2 GHz constraints, and 26S a
trial copy of its lane with cells swapped to SLVT (runs/26-grade-timing.rst). Run 27 is
the first layout of the 1.2 GHz grade, from 29863cc with the registers'
SLVT bar that landed with its record (runs/27-grade-attempt1.rst); its
overflow is the global-route stage's. Run 28 is release 1.6.1
(runs/28-release.rst); run 28a was a first ``make signoff`` of d69adef, the
same design with the level tracker's unreachable update over a gap, stopped
during the top's sign-off once the lane had passed. The overflow of 28, 28T
and R12 is one whole global route of the final netlist. B2 is ``signoff run
--only lock,design,bench,coverage,mutants,gatesim`` of both levels at 341c0e3
on run 28's build, after the ``registers`` case took a rotation over 23.
S1, R13, S2, B3 and B4 are recorded in runs/28-release.rst; B4 ran on a
rebuild of run 28's layout, made with ``make`` in a clone of 36041e2.
