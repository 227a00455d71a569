===================================================
Run 02: trial placement of both levels at 1.125 GHz
===================================================

Both levels were synthesized and placed with the designed floorplans, the scan
flops swapped in, and timed at SS with 5% derates and the locked uncertainties
(setup 26.7 ps on ``clk_core``, 27.1 ps on ``rclk``, hold 10 ps), with ideal
clocks and placement parasitics.

The first placement of the top, without timing repair after placement, missed
by 82.8 ps and then, with the rebuilt crosstalk stage, by 135.5 ps (the same
RTL as commit 93977ba but with ten scan chains of the top's own). The worst
path ran from a top input register through a fan-out of 160 ps of buffering
and 23 cells of lag selection and carry-save logic into the cross-term rows::

  worst path 1: slack -135.507812 ps, 25 cells after the launch,
    in_word[477]$_DFF_P_/QN -> u_xtalk.g_pair[3].u_xterm.half[8]$_DFF_P_/D

Most of the cells on it were of the smallest drive, because placement had only
sized for slew and capacitance. We added the flow's timing repair after
detailed placement to the placement stage. It resized about 34,800 cells and
rebuilt 1,503 cones of logic, took 15 s, and left the top at +23 ps with 0.3%
less area. With the top's twelve scan chains the final placement came to
+11.4 ps, its worst path in the coefficient step of the correction.
Timing repair would also have rebuilt the scan multiplexers of the
asynchronous-reset flops into the logic in front of them, so those are now
kept as placed by the scan swap. The floorplan check caught that, and also
failed at first on hold buffers between a multiplexer and its flop, which it
now follows.

==========  ==========  ==========  ==========  =============  =============
Level       WNS (ps)    TNS (ps)    Worst (ps)  Placed cells   Utilization
==========  ==========  ==========  ==========  =============  =============
lane        0           0           +38.3       12,060         54.9%
top         0           0           +11.4       45,432         51.3%
==========  ==========  ==========  ==========  =============  =============

The worst paths left are the slicer rows in the lane (14 cells) and the
coefficient step into the corrected error in the top (25 cells). Hold before
the clock tree reads -8.9 ps in the lane and is left to the clock-tree stage.
The floorplan check measures the top's utilization as the plan counts it (the
review's finding DR-10): top cells and SRAMs over the L-shaped core less the
lane outlines, channels, margins and SRAM pin channels. It was seen to fail on
bad inputs, once on a copy of the top's DEF with an SRAM turned to R90 and once
on a copy of the top's settings with a 60% target::

  FAIL: utilization 51.3% (cells 5880 um2, SRAMs 2809 um2, placeable 16941 um2), target 60% +/- 2

The placed lane is proved equal to its RTL by the equivalence tool (301
points, none open). Not run here: clock trees, routing, parasitic extraction
and the sign-off timing, which are the next stage.
