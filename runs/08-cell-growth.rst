=================================================
Run 08: cell growth after placement, by class
=================================================

Both levels met their utilization as placed and missed it as routed.
``make report-cells`` (scripts/cell_classes.tcl) classifies every cell of
each stage's database: taps, logic, clock tree, hold, setup and electrical
repair, port buffers, scan and the repair stage on the routed top. It
gives count and area placed and routed, the stage that added each cell, and
both utilizations by the floorplan check's measure. Fill and decap cells are
listed but not counted, and no cell was left unclassified. Counts leave out
taps.

Where the growth was
====================

On the layouts of runs 05 and 07 (before this work):

============  ==============================  ==============================
Class         Lane, placed to routed          Top, placed to routed
============  ==============================  ==============================
logic         10,784 to 10,781                33,529 to 32,725
clock tree    0 to 137                        4 to 164
setup         757 to 773                      7,650 to 8,972
hold          11 to 2,720                     240 to 5,303
electrical    0 to 0                          443 to 9,936
port          492 to 489                      1,687 to 1,686
utilization   54.4% to 60.0%                  51.5% to 58.6%
============  ==============================  ==============================

In the lane, hold cells were nearly all the growth (206 of 233 um2). Traced
from load to driver, 1,869 of them sat on the 2,161 scan hops whose two
flops hung under different clock gates, mostly two of the eight
elastic-buffer entry gates: the stitch cut each domain into location
stripes, so a chain went from entry to entry wherever their flops lay side
by side. Another 520 sat on the PHY sample registers and 220 on output
ports, from the port budgets and the 12 ps hold margin.

In the top, the ten thousand cells that the records had left open are the
global-route step's electrical repair: 9,885 buffers in 9,344 nets, for
1,256 long wires and 9,399 nets into or over blocks that the router wants
to have sharper edges (the log lines are in tools/). The blocks are the
lanes and the SRAMs, so these buffers serve nets that reach a macro pin or
cross a macro. Hold (377 um2, 3,225 of the cells on
the PHY inputs and SRAM pins) comes next.

What was cut
============

- Scan chains by clock gate: the stitch keeps each gate's flops together on
  one chain, in location order, and the ungated flops fill the chains to an
  even length. Chain lengths are unchanged and no lock-up latch is needed.
- Entry-gate copies along the chain (run 08's clock-tree record): chain
  neighbours share a copy, so a chain changes subtree only where a stretch
  of about 16 flops ends.
- The PHY inputs: a shorter ``rclk`` insertion and the top's resizing of
  their delay cells to the lane view's hold (run 08's clock-tree record).

The hold margin stayed at 12 ps. At 6 ps the lane still read 58.3% and its
hold fell to +3.5 ps at FF, less than the 4 to 6 ps by which hold inside a
block reads worse in the flat design, so that trial was dropped.

On the layout of run 08 (commit 30809e6, ``make report-cells``):

============  ==============================  ==============================
Class         Lane, placed to routed          Top, placed to routed
============  ==============================  ==============================
logic         10,857 to 10,966 (128 copies)   34,048 to 32,828
clock tree    0 to 95                         4 to 163
setup         690 to 603                      7,140 to 9,542
hold          8 to 851                        242 to 4,113
electrical    0 to 5                          515 to 9,883
port          491 to 491                      1,668 to 1,668
utilization   54.7% to 57.6%                  51.6% to 58.5%
============  ==============================  ==============================

The lane now meets 56% +/- 2 as routed. The top does not: its electrical
repair at global route is unchanged (9,380 buffers added there, 818 um2,
4.9 points), and no fix for it was tried in this run. It stays open in
signoff/pending, with the global route's overflow (45 tracks in 43 gcells,
39 before), which is measured on the same layout.

Not run: hold in ``shift`` as the flow repairs it (the flow repairs with the
functional constraints, and sign-off judges both modes), and the trials'
sign-off.
