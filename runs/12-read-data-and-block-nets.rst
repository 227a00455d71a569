======================================================================
Run 12: the read data under the SRAM row, and the nets over the blocks
======================================================================

Release 1.1 (run 11) ended the top's final global route with 15 tracks of
overflow in 15 gcells, 12 of them in the band under the SRAM row (y = 124 to
135 um). These trials start from run 11's synthesized netlist and lane,
which did not change, with the flow on 8 threads, and were judged at global
route. The lane was not rebuilt.

What puts the read data into the band
=====================================

Each SRAM's read-data pins sit at the foot of its pin column (y = 135.2 to
141.2 um), and every bit runs to a MIMO output register and from there to
its pin on the west edge. In run 11 the pins took the whole west edge from
y = 75.6 to 163.6 um, so the upper half of the bus stood beside the SRAM row,
and the placer drew the registers up towards the row: the registers of SRAMs
5 to 11 stood at y = 121 to 159 um (medians), and their read data turned west
in the band or over the row, where only M6 is free. At x = 49.5 um, 264 of the
band's 439 nets were read data, 250 of them rebuffered on the way.

Two changes followed from that:

- The MIMO pins end at the SRAM row's foot (y = 135.07 um), in the same bit
  order, so no bit has to pass the row. The 48 um that the bus needs fit in
  the 59.5 um below the row.
- Each SRAM's 64 registers stand in a fence on the west edge that spans the
  run of their own pins, about 5 um tall, so that each read-data wire can
  turn west at the height of its pin. The fence also takes the inverter
  behind each register's QN and the port buffer, which are on the same path
  (the hook joins the port buffers before detailed placement, since the
  buffers are made after the fences).

Trial 12b showed why the fence must take the whole path: with the registers
alone fenced, the inverter and port buffer stood east of the fence and each
bit crossed its edge three times, and the column at the fence's edge
overflowed by 106 tracks.

An earlier tap of the SRAMs' clock branch, so that their hold would need
fewer buffers in the band, could not be had: the branch from the trunk point reaches the SRAM pins at 255 to 265 ps at SS
with no delay buffer at all (12e), against 289 ps for the registers' mean,
so a larger lead would mean delaying every register and lane, which was not
tried.

Trials at global route
======================

=====  =====================================================  ================
Trial  Change (on run 11 unless given)                        Overflow (tracks,
                                                              gcells)
=====  =====================================================  ================
11     release 1.1                                            15, 15
12a    registers fenced by pin run, pins as before            17, 15
12b    12a with the pins below the SRAM row                   106, 98
12c    12b with fences that admit other cells                 114, 111
12d    12c with the inverter and port buffer in the fence     5, 4
12e    12d with the SRAM clock lead aimed at 85 ps            5, 4 (no change)
12f    12d with the notch corner at half density              22, 20
12g    12d with the MIMO bit order reversed                   26, 24
12h    12d with M5 straps at a 5.68 um pitch                  12, 11
12i    12d with the read data kept to M4 and above            8, 8
12j    12h and 12f                                            26, 26
12k    12i and 12h                                            15, 13
12l    12d, the repair of the nets over the blocks, and one   1, 1
       whole global route at the stage's end
12m    12l with the notch corner at half density              26, 25
12n    12l with small blockages under the MY pin corners      23, 21
12o    12l, the repair at global route to 80 ps with buffers  2, 2
       only, and the ECO's repair with 10% in hand
12p    12o with 30% in hand in the ECO                        2, 2
12q    12p with the ECO's third round for the nets near the   2, 2
       bound (the release's layout)
12r    12q with no wire-length bound in the block-net repair  3, 3
=====  =====================================================  ================

Trials 12f to 12k and 12m to 12n each moved one further thing. They show
that the band and the strip's top rows now sit within a few tracks of their
capacity, so that any change of placement moves single tracks of overflow
between the M5 strap column under the west SRAM's pin corner (x = 27.4 um),
the notch's corner and the strip's top rows. None of them was taken.

The flow's repairs after global route end with incremental routes of three
passes each, which left 5 tracks in 12d; one whole global route of the same
netlist at the end of the stage, with up to 100 rounds, left 1 (12l). The
stage now ends with that route.

Nets over the lanes and SRAMs
=============================

Release 1.1 left the nets over the lanes and SRAMs neither repaired nor
judged. On run 11's routed top, 1,103 nets ran over a block, and 22 of them
broke the specification's new bound (100 ps at SS, 75 um over one block).
The worst were the scan inputs that cross a lane from the south edge to its
north pins, driven by hold delay cells (HB1xp67) at 163 to 213 ps.

The flow now repairs the nets whose route guides run over a block, with
every other net held, after global route (to 80 ps, since the global-route
estimate read up to a quarter below extraction in trial 12l) and in the
ECO's first round with extracted parasitics (to 70 ps). Both calls use
buffers only: in 12l a hold delay cell that the repair had put on a long
path cost 10 ps of setup. With 10% in hand in the ECO one net read 114 ps
(12o), and with 30% one read 103.5 ps (12p), each because the ECO's second
round, which routes some 1,500 nets again, took it over an SRAM. A third
round that repaired the nets found by their guides made one such net worse
(158.9 ps), because the detailed router leaves the guides as they were. So
after the second round the ECO finds the routed nets that reach into a
block by the box of their wires, and repairs those within 10% of the bound,
alone, to half of it (12q: 58 nets, 88 cells).

Results
=======

Trial 12q is the layout that release 1.2 rebuilt (run 13). Its figures on
the flow's and sign-off's timing (``signoff run --only slack,electrical``):

===============================  ==============  ==============
Figure                           run 11          12q
===============================  ==============  ==============
global route overflow            15, 15 gcells   2, 2 gcells
router markers                   0               0
utilization, placed and routed   51.3%, 53.4%    51.8%, 53.8%
flow setup at SS, hold at FF     +24.4, +5.4 ps  +6.6, +4.5 ps
sign-off setup, hold             +34.2, +4.3 ps  +11.2, +3.9 ps
nets over a block, worst slew    213.4 ps (22    90.1 ps (none
                                 over 100)       over 100)
cells added for the bound        none            163 at global
                                                 route, 208 in
                                                 the ECO
===============================  ==============  ==============

The two tracks left lie at the M5 strap column under the west SRAM's pin
corner (M4, x = 27.36 um, y = 132.81 um) and at the notch's corner (M6,
x = 155.61 um, y = 105.45 um). Setup fell to +11.2 ps. The worst path lies
inside the crosstalk stage (a held weight into a half-sum register), and
the trials of this floorplan read +6.2 to +20.0 ps at sign-off (12l +10.5,
12o +20.0, 12p +11.2, 12r +6.2), so the figure moves with the placement.
Trial 12r left out the repair's wire-length bound, whose buffer chains lie
on that path, and read +6.2 ps and 3 tracks, so it was not taken.

Not run on the trials: the whole sign-off runs, the flat reports, and the
lane, which did not change.
