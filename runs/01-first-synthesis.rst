=============================================
Run 01: first synthesis and the lane's stages
=============================================

The first synthesis of the lane (commit e22854f, slow corner, ideal clocks) gave
11,462 cells, 3,922 registers and 1,966 um2. Synthesis's own estimate put the
lane 20 ps short of the clock, but timed with the constraints' 5% late derate
the stages read as below. The estimate had been built without that derate,
because synthesis leaves it out unless it is given as a layout figure.

===================  ===============  ==============
Stage                Slack before     Slack after
===================  ===============  ==============
2 rotation           +178.4 ps        +212.0 ps
3 slicer             +28.8 ps         +74.7 ps
level accumulator    +18.4 ps         +60.2 ps
4 adder tree         -39.9 ps         +62.9 ps
elastic-buffer read  +114.4 ps        +175.5 ps
===================  ===============  ==============

The adder tree carried 32 products through eight compressor levels in stage 4.
We moved the products and three compressor levels into stage 3, compared
samples by their ones' complement so that the slicer needs no negation, and let
the level tracker keep 3A, A-1 and 3A-1 beside its accumulator so that no adder
follows the vote (commit a4275d9). The synthesis script now gives the 5% derate
and aims at 95% of the period. The lane came to 10,911 cells and 3,725
registers. The new lane was run side by side with the old one for 300,000
``rclk`` cycles per seed with random data, gaps, overflows, resets and control
changes, with no difference at any port.

The crosstalk stage of the top was synthesized alone in the same way. It
missed by 132 ps (24,421 cells) in its first form, where lag selection, the
product select and a 27-operand tree shared one cycle, and by 79 ps in the loop
filter's mean. Both were rebuilt on 2-bit decision codes with 4:2 compressors,
copies of the queue-ready flags and a carry-save mean, and reached +6 ps and
+9 ps with the locked uncertainty, about +38 ps and +47 ps of margin. Their
outputs matched the first form on every cycle of the unit comparison.
