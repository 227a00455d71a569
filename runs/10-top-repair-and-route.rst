=======================================================================
Run 10: the top's growth at global route, and its global-route overflow
=======================================================================

Run 08 left the routed top at 58.5% of its placeable area (52% +/- 2) and
its final global route at 45 tracks of overflow against the 15% reserve.
These runs rebuild the top from placement on the lane of run 09, which did
not change, with the flow's thread count at 8.

The electrical repair at global route
=====================================

The router's repair at global route added 9,882 buffers in 9,289 nets, 818
um2 or 4.9 points of utilization. It gives its reason as nets into or over
the hardened blocks that need sharper edges: a repair against switching
neighbours, applied to every net that reaches or crosses a lane or an SRAM.
Only one net broke a slew limit and 1,156 a wire length. None of the top's
limits asks for this repair, and sign-off's timing leaves crosstalk out, so
it is turned off for the top from global route on, by a router setting that
stands with the other tool files in tools/ and that the database keeps for
the later steps. The log lines are in tools/.

Run 10a, with only that change: the repair at global route added one
buffer, the top came to 54.4% as routed, and the overflow went from 45 to 42
tracks.

The SRAMs' write masks
======================

Every SRAM's 64 write-mask pins are tied high. The tie repair of the
floorplan gives each pin a tie cell of its own, so the top had 768 tie cells
for the masks. The pin channels hold no rows, so those ties stood at the
row's foot or west of the row, and each sent its own wire to its pin: 64
wires a SRAM up its channel, and for the west pair across the west SRAM.
Counted by their pins, 111 of the 1,155 nets that cross x = 27.65 um with a
pin between y = 120 and 164 um were these ties.

The floorplan hook now joins each SRAM's mask pins on one tie net, which the
router reaches with one wire along the pin column. In run 10b the repair at
placement split them again, one tie a pin (756 added back), and the overflow
came to 31 tracks from the changed placement alone. In run 10c the joined
nets are kept from the repairs, 12 mask ties remain, and the final global
route ends with 15 tracks of overflow in 15 gcells. The top came to 53.4% as
routed.

===========================  ============  ============  ============  ============
Top, final global route      run 08        10a           10b           10c
===========================  ============  ============  ============  ============
buffers of the GR repair     9,882         1             1             1
write-mask tie cells         768           768           768           12
overflow (tracks, gcells)    45, 43        42, 40        31, 30        15, 15
utilization, routed          58.5%         54.4%         n/a           53.4%
cells less taps, routed      59,040        49,485        n/a           48,270
setup, hold (flow, SS, FF)   +7.0, +4.4    +21.8, +5.6   n/a           +24.4, +5.4
router markers               0             0             n/a           0
===========================  ============  ============  ============  ============

What is left of the overflow
============================

In run 10c, 12 of the 15 tracks lie in the band just below the SRAM row
(y = 124 to 135 um), at the pin corners of the MY SRAMs (x = 27.4, 49.0 and
72.4 um), two over the west SRAM, and one at the notch's corner. The band
below the row carries the SRAMs' read data west to the MIMO registers on the
west edge: of the nets that cross x = 49.5 um with a pin above y = 120 um, 637
of 770 are read data, and the band's horizontal tracks are 95% to 100% used
from x = 24 to 75 um. The column at x = 27.4 um also holds a pair of the
grid's M5 straps, whose via stacks down to the M2 rails take part of its M4
tracks, and the west SRAM's pin corner.

Horizontal tracks used at the final global route of run 10c, by gcell column
(usage counts blockages, so the SRAM's M2 and M4 count as full)::

  x (um)   y 110-124       y 124-135.1     y 135.1-163.6 (over the SRAMs: M6 only free)
  23.94    568 of 889      569 of 676      M6 391 of 445
  27.36    662 of 889      654 of 676      M6 418 of 445
  28.50    555 of 889      581 of 676      (pin channel) 731 of 1777
  49.02    634 of 889      670 of 676      M6 345 of 445
  72.39    496 of 889      664 of 676      M6 363 of 445
  99.75    526 of 889      516 of 676      (over R0 SRAM) 678 of 1777

Trial 10d reversed the MIMO pins' order on the west edge (lane 0 at the
north), so that the far lanes' data would cross the west block lower down.
The hot spots at x = 49 and 72 um went away, but the column at x = 27.4 um
kept its overflow, and the notch's corner rose to three tracks: 14 tracks in
14 gcells. One track does not pay for moving the pin order that the
integration notes give, so the trial was not taken.

The overflow stays open in signoff/pending. Attempts so far: a region
adjustment (run 04d, worse), the repair and the ties (this run, 45 to 15),
and the pin order (10d, 15 to 14).

Sign-off of run 10c
===================

The top's whole sign-off run on run 10c's build (the lane of run 09, whose
own sign-off run was not repeated on that build) passed every check but two.
``levels`` failed because no lane run had judged that build's lane GDS, and
``record`` because the figures moved from those of release 1.0 in
runs/signoff.csv::

  FAIL  levels       0 of 1 items passed
  FAIL  record       14 of 17 items passed
        fail cell_area_um2: 6147.8, recorded as 7005.2 (within 140)
        fail power_mw: 127.44, recorded as 170.18 (within 3.4)
        fail wire_length_um: 4.1875e+05, recorded as 4.8269e+05 (within 9.65e+03)

Setup came to +34.2 ps at SS (+19.3 in run 09T) and hold to +4.3 ps at FF
(+4.2), with no DRC marker. The power figure of this run, 127.4 mW, leaves
out the four lanes, whose power sign-off takes from the lane's own run, and
there was none on this build. With the lanes (4 x 9.58 mW) run 11 reads
165.5 mW on the same layout, against 170.2 mW in run 09T, so the top's own
cells fell by about 4 mW. Both failures are for the release run to settle:
run 11 rebuilds both levels from a clean clone and records the new figures.

Not run: sign-off of runs 10a, 10b and 10d; trial 10d went only to global
route.
