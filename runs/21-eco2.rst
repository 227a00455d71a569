=====================================================
Run 21: ECO 2, an address-error flag in metal alone
=====================================================

Release 1.5 gives the register port an address-error flag: ``STICKY`` bit 10
is set when the register file serves an access, read or write, to an address
that the map does not list, and is cleared by a write of 1 to it (the
interface's register map and sticky-flag table). The change is ECO 2 on
release 1.4's routed top, made from spare cells in metal alone. rtl/ and the
base scripts are release 1.4's, so ``make`` still rebuilds its databases. The
interface, RTL and bench changes are the patches in eco/, which ``make
eco2-src`` applies to a copy, and ``make eco2`` changes the routed top. The
design review worked the flag through before its RTL was written (R13-1 to
R13-12), and its three medium findings were fixed in the interface, the
specification and the spare and floorplan checks.

Run 21 is the ECO in the working build of commit a4d4292 on release 1.4 as
``make`` builds it (the top's DEF equals run 20's byte for byte), and 21T is
a whole sign-off run of the ECO's top in that build. Trials 21a and 21b
came before it in the same build. Run 22 repeats the ECO and its sign-off
from a clean clone and gave the same figures (runs/22-release.rst).

The change
==========

``flow/scripts/top_eco2.tcl`` finds the register file's flops by name
(``access_addr``, ``access_valid``, ``access_we``, ``access_wdata[10]``,
``ack_rdata[10]`` and the ten flags) and the two ``clk_core`` spare clusters
nearest the address flops by the clusters' tie cells. It stops unless the
ten flags hang on one reset tree and one clock tree, the spare flop is on
that clock tree, each spare it takes still has every input on its own
cluster's ties and its output open, and no net of the change is there yet.
Run on its own output it stops so::

  FAIL: start: net eco2_address4 is there already, so this is not release 1.4's top

All the address decode that taps a register file flop stands in the nearer
cluster, so that those flops' x1 outputs gain the shortest wire. In the first
mapping (trial 21a, 22 spares) the decode of address bits 2 to 5 stood in
the far cluster, and the address flops' outputs ran up to 45 um to it. The register
file's worst setup slack then fell from +121.2 to +35.4 ps (the layout
tool's timer on sign-off's parasitics, at ``ack_rdata[6]`` behind
``access_addr[4]``, whose load rose from 3.3 to 12.3 fF and its slew from 65
to 195 ps). Moving every tap into the nearer cluster cost two more gates and
left +72.3 ps. The far
cluster takes the flag and the gates that only the change's own nets feed.
The decode was checked against the patched RTL's map for all 1,024 addresses
and every value of the other inputs before the script was written.

=============  ==============================  ===========================================
Cluster        Place, distance                 Cells taken
=============  ==============================  ===========================================
spare_core_6   130.0, 119.2 um; 16.2 um from   AND4, three AND2, NOR2, OR2, three INV, two
               the address flops               AO22, two AO21, OA21 (14); keeps three flops,
                                               an INV, two NAND2 and an AND3
spare_core_7   114.8, 94.1 um; 24.2 um from    the flag's flop ``spare_core_7_dff0``, AND4,
               the address flops, about 40 um  AND3, three AND2, three INV, NAND2, AO21 (11);
               from spare_core_6               keeps two flops, an INV, NAND2, NOR2, OR2,
                                               AO21, two AO22 and an OA21
=============  ==============================  ===========================================

``ack_rdata[10]``'s old next state, which release 1.4 leaves 0 for the
``STICKY`` address, is ORed with the flag by an OA21 whose B pin goes from
the cluster's tie-low to its tie-high. The flag's flop takes the reset net
of the nearest flag and keeps its clock. No cell is added, removed, moved,
resized or renamed, and no fill cell moves.

The flop keeps its spare name. Trials 21a and 21b renamed it
``u_regfile.sticky[10]$_DFF_PP0_``, as synthesis names the patched RTL's
register. Sign-off's ``frozen`` items passed, but its figures counted the
rename as one cell removed and one added, so 21a's whole sign-off failed its
goals on that alone, and in 21b an ``except`` on the two names was refused
because it matched no change. Unrenamed, sign-off's ``equiv`` and ``rtl``
and ``make eq-eco2`` (eqcheck, registers paired by function) prove the
netlist equal to the patched RTL, the crossing check accepts the flop, and
no constraint names it.

The route
=========

The router moves the neighbours of the nets it routes, so
``top_eco2_route.tcl`` holds every net that the change did not touch (53,110
nets) as special wires, with their 934,371 shapes, and routes only the 45
touched nets, on M2 to M4. ``eco_splice_def.py`` puts their wiring into the
patched DEF and keeps every other line, and ``top_eco2_check.tcl`` reads it
back, holds every cell to the start's DEF, puts back the dont_touch marks
that DEF does not carry, checks the wiring and times the result. The route
took 3 s and left no violation; the whole ECO with the finish stage took 33 s.

=====================================  ===========================================
Item                                   ECO 2
=====================================  ===========================================
nets rerouted (``frozen`` figure)      45: 25 new (24 gate outputs and the flag's
                                       QN), 15 that gained a pin (ten address
                                       bits, valid, direction, data bit 10,
                                       ``ack_rdata[10]``'s old next state, the
                                       flags' reset) and 5 tie nets; goal 46
new wire                               705 um (M2 13, M3 376, M4 315), 788 vias
layers changed                         M1 to M4 and V1 to V3 (via landings on
                                       M1)
layers held (``frozen`` layers)        V4, M5, V5, M6, V6, M7, V7, M8, V8, M9,
                                       V9, Pad: 0 changes; sign-off's M5, M6
                                       and M7 wire lengths equal release 1.4's
cells added, removed, moved, resized   0, 0, 0, 0
=====================================  ===========================================

Results
=======

Sign-off of the ECO's top (21T) passed every check but ``record``, which
needed its first ``--record`` (run 22)::

  SIGNOFF FAIL cdr_top_eco2 (not signed off): 31 passed; failed: record; not applicable: antenna, rebuilt

=====================================  ===================  ===================
Figure (sign-off)                      Release 1.4 (20T)    ECO 2 (21T)
=====================================  ===================  ===================
setup, SS, worst of both modes         +26.3 ps             +25.9 ps
hold, FF, worst of both modes          +0.30 ps             +0.30 ps
register file, worst setup at SS       +121.2 ps            +72.3 ps
``ack_rdata[10]`` D, setup SS, hold    +262.2, +55.6 ps     +147.4, +80.9 ps
FF
flag's D, setup SS, hold FF            n/a                  +316.5, +41.5 ps
flag's reset, recovery SS, removal FF  n/a                  +513.6, +94.4 ps
R-12: ``rst_core_n`` through the       +261.9 ps            +261.9 ps
copy to the port's D pins, SS
R-12: ``rst_core_n`` to the copy's     +603.5, +748.5 ps    +603.5, +748.5 ps
clear pins, SS and FF
request fields into the access         +632.5 ps            +632.0 ps
registers, SS
port's synchronizers, SS               +693.0 ps            +693.0 ps
power on the workload                  164.81 mW            164.81 mW
cell area, wire length                 6,151 um2,           6,151 um2,
                                       436,775 um           437,395 um
registers                              5,526                5,527
coverage, lines and branches           99.4%, 99.0%         99.4%, 99.1%
mutants, all and control               27/30, 20/20         27/30, 20/20
=====================================  ===================  ===================

The top's worst paths lie in the crosstalk stage and the PHY inputs, so the
change moved setup by 0.4 ps and hold not at all. The register file lost
48.9 ps of its margin on ``ack_rdata[6]``, a read path that the change does
not touch: ``access_addr[4]``'s x1 output now also drives three spare inputs
about 16 um away, and its slew rose. The port's paths, R-12's bound and the
crossings are unchanged. The flag's own paths have over 300 ps of setup
slack and 41.5 ps of hold.

Each used spare's stage, on its worst path at SS with sign-off's parasitics
(``make report-spare-paths-eco2``): a gate beside its driver and its load
takes 19 to 63 ps (INVx1 19 to 32, NAND2x1 20, AND2x2 33 to 38, AO21x1 33 to
57, AO22x1 49, OA21x2 54, AND3x1 59, AND4x1 63), and one that drives the
40 um to the other cluster 63 to 119 ps with its wire (AND2x2 63 to 83,
NOR2x1 90, INVx1 90, AO22x1 92, AND4x1 119 into 6.4 fF). The spare flop's
clock to output is 106 ps.

Tests
=====

``unlisted_address`` reads and writes 34 addresses on both sides of every
edge of the map and with high address bits set, checks the whole ``STICKY``
word after each, and works the flag through each reset alone, an unlisted
access in flight at each reset and one in the first cycle after each reset
ends. On release 1.4's RTL it fails::

  BENCH FAIL unlisted_address: unlisted read of 0x01b: STICKY 0x000, expected 0x400 under 0xffffffff

``registers`` now expects bit 10 after its unlisted accesses. The bench
passes on the patched RTL and on the ECO's routed netlist at every seed
(sign-off's gate simulation, 24 of 24). Sign-off's faults check plants
release 1.4's register file, 0x01B decoded as listed, the flag set on writes
only, bit 10 cleared by any ``STICKY`` write and address bit 9 ignored, and
the bench catches each. The scan chains keep their stitching record, the
floorplan check passes with the flag's flop counted as a used spare off the
chains, and the spare report names the 25 used spares and finds the other
311 on their ties.

What the change left
====================

The reach to a free spare of each kind, without a bound, after the change:
the register file's worst is now 40.6 um (AND4), and in the crosstalk stage
and the deskew the AND2, AND3 and AND4 reach 45.0 to 47.2 um, past the
plan's 45 um. The two clusters keep no AND2 or AND4, so a second change in
the register file takes those from a third cluster, 40 um or more away.

Not covered
===========

- The flag's flop is on no chain. Its state and the faults of the gates that
  feed only it are not tested by scan, and a capture that serves a read of
  ``STICKY`` brings its unknown state into ``ack_rdata[10]``.
- Whether an unlisted access that a port reset cuts had reached the register
  file is not visible at the ports. The bench pins only the two ends of the
  window and asks that a later cut never leaves less done.
- A core reset that falls within one core period of the edge that raises an
  unlisted access's ``cfg_ack`` is not aimed at, since a zero-delay
  simulation acts at once (R13-1 rests on reasoning).
- The bench cannot see the cycle in which the flag sets, only that a read
  after the access shows it.
- The spare stage delays come from the layout tool's timer on sign-off's
  parasitics. On ``ack_rdata[10]`` it read about 17 ps below sign-off in a
  first build, in two cells that the change does not touch.
