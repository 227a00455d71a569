===========================================================
Run 18: the top's cell area on the locked outline
===========================================================

Release 1.4 needs the routed top within the plan's 52% +/- 2 on release
1.2's outline, which the specification's die area holds (commit 32c2ca3). Run
17's flow on that outline read 55.0%. The trials below were made in
separate working trees of commit 15a66fb, each with its own build folder and
a copy of the same routed lane, on 8 threads, and judged by the flow's final
report, the routed floorplan check and the cell census
(``make report-cells``). Trials 18e to 18h also got sign-off's slack
check (``signoff run --only``). Trial 18g is the layout of commit ff93bf7,
which run 19 rebuilt from a clean clone, and trial 18h that of commit
b5084b6, which run 20 rebuilt.

Where the area goes
===================

The starting point, rebuilt here from 15a66fb with an empty build folder,
read as run 17's working build did::

  FAIL: utilization 55.0% (cells 6463 um2, SRAMs 2809 um2, placeable 16855 um2), target 52% +/- 2

Standard-cell area (taps, fill and macros left out) after each of the flow's
stages, read from each stage's database:

=======================================  ==========  ===================================
Stage                                    Area (um2)  What was added
=======================================  ==========  ===================================
synthesis                                4,909.7
floorplan                                5,391.0     scan flops and muxes, ties, the
                                                     floorplan's sizing
global placement                         5,998.7     5,562 buffers (478.7 um2) that
                                                     timing-driven placement put in
placement repair                         6,031.0     3,078 cones of logic rebuilt
clock tree and its repairs               6,326.7     hold delay (PHY inputs), setup
                                                     repair, clock buffers
global route and its repairs             6,421.7     setup repair sized every cell
routed, after the ECO                    6,416.3
=======================================  ==========  ===================================

The placement's buffers, traced back to their drivers: 760 (66.5 um2) on
``scan_en``, about 900 (80 um2) on the SRAMs' read data, 581 (52 um2) on the
lanes' outputs and 1,555 single buffers (127 um2) on other nets. The
``scan_en`` tree met its 888.9 ps bound with 208 ps to spare; it was left as
it is, since the bound is the constraints' and a tree for 6,322 loads needs
most of those buffers for slew alone.

Synthesis of the merged source gave 36,646 cells and 17,107 um2, against
35,174 and 16,975 um2 for release 1.2's source: 409 fewer full adders and
about 330 more majority, 580 more XNOR and XOR and 488 more AO32 cells. Release
1.2's source synthesized with today's constraints gave release 1.2's
figures again, so the constraints (the R-12 block among them) are not the
cause; the draw of gatesyn's medium effort is (its help gives some 2% either
way for a change of the text).

After the tree and after global route, the flow's setup repair resized every
cell together, for slack and area: in trial 18c five failing ends at global
route brought 9,967 cells resized (6,883 up) and 1,064 buffers, and the
worst slack went to 32 ps against a target of 20. The hold delay on the PHY
inputs (189 um2 of 284 um2 of hold cells in trial 18a) is what the lanes'
views ask at FF, and the SRAMs' write data take 25 um2 of it.

Trials
======

Area is the routed top's cells less taps; setup (SS) and hold (FF) are the
flow's final report; overflow is the global-route stage's.

=====  ========================================  ===========  ========  =========  ==========  ==========
Trial  Change (on 15a66fb)                       Utilization  Area      Setup,     Hold,       Overflow
                                                              (um2)     flow (ps)  flow (ps)   (tracks)
=====  ========================================  ===========  ========  =========  ==========  ==========
18s    none (run 17's flow, locked outline)      55.0%        6,416     +2.1       +1.9        16 in 16
18a    placement gives slack beyond the target   54.3%        6,302     +7.9       +1.6        21 in 21
       back as area
18b    18a and a lower rate of area for period   54.6%        6,348     +3.7       +1.9        26 in 23
       in placement (1 in place of 3)
18c    top synthesized at high effort (the lane  54.7%        6,356     +4.3       +1.2        22 in 22
       too, by mistake: placeable 16,837 um2)
18d    18a with the top at high effort, lane     54.0%        6,248     +4.9       +1.9        16 in 15
       as run 17's
18e    18d, and the repairs after placement      53.4%        6,138     +5.5       -0.8        15 in 14
       change only the cells of failing paths
18f    18e, the ECO keeps 12 ps of setup (was    53.4%        6,140     +9.0       +3.1        15 in 14
       5) and 3 ps of hold in its third round
18g    18f with the third round back at 1 ps     53.4%        6,138     +9.7       +1.7        15 in 14
       and a last hold round where one misses
18h    18g, and cells that placement would put   53.4%        6,151     +21.1      +0.8        1 in 1
       into the south strip go above the lanes
=====  ========================================  ===========  ========  =========  ==========  ==========

18b was worse than 18a, so the rate was left at the router's default. 18c
changed the lane's synthesis as well (the effort was a setting of the shared
script), which moved its layout and views; 18d made the effort the top's
alone, and the lane was not built again. The top's high-effort build gave
35,794 cells and 17,103 um2, and the estimate met the clock by 20 ps, against
2 ps at medium.

In 18e the post-placement repairs changed no cell at the tree (148 ends under
the 20 ps target, the worst by 13.9 ps) and resized 872 cells at global
route, where 18d
had added 920 setup cells and resized 6,672 logic cells (+90.5 um2). The
routed top's census, 18d against 18e:

==========  ==============  ==============
Class       18d (um2)       18e (um2)
==========  ==============  ==============
logic       4,835.3         4,777.6
setup       731.1           666.3
hold        290.7           291.8
electrical  73.0            79.4
eco         20.1            24.3
total       6,295.4         6,184.7
==========  ==============  ==============

Sign-off's slack check (``--only slack,electrical,clocks`` or ``--only
slack,electrical``):

=====  ============================  ============================  =====================
Trial  Setup, SS (worst mode)        Hold, FF (worst mode)         Other
=====  ============================  ============================  =====================
18e    +3.2 ps, ``in_word[461]`` to  -1.5 ps, ``phy2_data[160]``   electrical and clocks
       ``u_xtalk.g_pair[3].``        (4 of 12,003 ends miss)       pass
       ``u_xterm.half[8]``
18f    +8.0 ps                       +1.1 ps                       electrical pass;
                                                                   clocks stopped
18g    +8.0 ps                       +0.07 ps, ``phy2_data[82]``   electrical pass
                                     (eight PHY pins under 1.1
                                     ps)
18h    +26.3 ps                      +0.30 ps                      electrical pass
=====  ============================  ============================  =====================

18e's 23 ends under 15 ps all run from ``in_word`` registers into the
crosstalk stage's ``half`` and ``held_rows`` registers, through a chain of
placement, length and slew buffers (the path of run 12). The ECO's setup
repair on extracted wires now keeps 12 ps for them. 18e's hold miss came
from the ECO's third round, whose own routing moved a PHY pin from +1.3 to
-0.8 ps. In 18f that round kept 3 ps, and the flat design's setup at SS
then missed by 1.3 ps on two PHY inputs (``phy1_data[22]``), since a buffer
there adds about three times as much delay at SS as at FF. In 18g the
round keeps 1 ps again and a last round mends the pins that still miss (one
round of two nets in 18g); flat timing: func SS setup +4.9 ps, FF hold
+8.5 ps, shift SS +378.6 ps and FF +8.5 ps, all met.

The south strip
===============

Run 19's worst setup path (+8.0 ps) started at ``in_word[461]``, which
stood in the south strip under lane 1 (y = 1.1 um): its data came from the
lane's north pin (y = 76 um) and went back up to the crosstalk stage above
the lanes, through a chain of placement, length and slew buffers (75 um of
wire each way). Run 19's placement held 64 registers in the strip (26 input
words, 16 crosstalk queue entries, 19 held weights and rows, 3 spare flops),
none of which the PHY side needs there. Global placement leaves cells over
the lanes, and detailed placement puts those over a lane's lower half into
the strip. Trial 18h's hook (``flow/scripts/top_south_strip.tcl``) moves,
after global placement and before the scan stitch, every cell in the strip
or over a lane to the same x just above the lanes, unless a south-edge port
or a lane pin on a lane's lower half holds it, directly or through nets of
at most eight pins: of 1,347 such cells 1,106 stayed and 241 moved (91
registers), and no functional register was left in the strip. A first
version that moved only the cells already in the strip moved 78 (43
registers); detailed placement then put 19 registers from over the lanes
into the strip again, and sign-off read +17.1 ps setup, +0.15 ps hold and
19 tracks of overflow. With 18h sign-off read +26.3 ps setup and +0.30 ps
hold, the flat design +5.7 ps setup at SS and +8.6 ps hold at FF, and the
global-route stage 1 track of overflow in 1 gcell (M4, x = 27.36 um, y =
132.81 um, the first SRAM's pin edge).

Not run on the trials: the whole sign-off runs, the project's other
reports, and the lane, which did not change (its synthesis ran again and
gave the same netlist, so its layout was not redone).
