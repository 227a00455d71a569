=====================================
Run 04: the top from placement to GDS
=====================================

The top was taken from its placement to GDS against the lane's routed views,
with its own twelve scan chains stitched by location after global placement,
a hand-built ``clk_core`` trunk and routing to M7. The trunk runs from the
port buffer up the channel between lanes 1 and 2 to a trunk point at the foot
of the strip, where three buffers split it: the register tree, which the tree
builder grows below it, an H of two buffers to the four lanes' ``clk_core``
pins, and a branch to the SRAM clock pins. The lane and SRAM branches are
delayed by buffers until the lanes' flops (pin arrival plus the clock-tree
delay of the lane's timing view) fall on the top registers' mean, and the
SRAM pins 30 to 60 ps ahead of it.

Getting there took four faults out of the first attempts. Hung on the
register tree, the SRAM clock pins drew 100 um wires from its buffers to the
SRAM row and made 469 registers up to 1.1 ns late, so they got their own
branch. The SRAMs' M4 pins and the lanes' M5 pins lay off the top's track grid
(DRT-0073 on 2,132 and 2,024 pins), so the SRAM row now stands on the M4
tracks and the lanes on whole M5 pitches. Hold repair put 7,133 buffers in,
5,467 of them on the PHY inputs in the 4 um south strip, and global routing
ended with 4,479 tracks of overflow there. Its tightest area, from (26.2,
3.4) to (28.5, 5.7) um, asked 162% of what detailed routing can fill (the
log line is in tools/).

From the clock tree on, the top may use the kit's delay cells, which took the
hold buffers to 3,225, and M4 to M7 keep 15% of their tracks for detailed
routing in place of 25%. The PHY inputs need this delay because the lane's
view asks for about 45 ps of hold at its ``phy_data`` pins at FF, while the
top's budget counts from the clock port, since no top register is on
``rclk``.

The first complete route (04a) left 158 router markers, all on M4 at the
register port's pins on the notch's west edge::

  violation type: Short
    srcs: net:cfg_ack obstruction:
    bbox = (156.3830, 106.2240) - (156.3850, 106.2480) on Layer M4

The router takes the area outside the L as a wide obstruction, so a pin that
ends on the notch's edge touches it. With the pins ending 48 nm short of the
edge (04b), 79 markers were left as metal spacing, because M4 keeps 72 nm from
wide metal. At 96 nm (04c) detailed routing was clean. Setup then read
-0.2 ps at SS in the final report, so setup is now repaired to a 10 ps margin
(04e, +1.8 ps). In 04d the M4 reserve was also dropped in a band around each
SRAM's pin column, where the final global route had overflowed by a track
per gcell. That lowered M4's capacity instead and raised the overflow from
21 to 57 tracks, so the change was taken out again.

=========================  ========  ========  ========  ========  ========  ==========
Figure                     04a       04b       04c       04d       04e       limit
=========================  ========  ========  ========  ========  ========  ==========
change                     first     pins in   pins in   M4 band,  setup
                           route     48 nm     96 nm     margin    margin
WNS, SS (ps)               +2.4      -2.4      -0.2      +5.4      +1.8      0
hold, FF (ps)              +4.8      +9.3      +9.2      +8.0      +7.9      0
final global-route         30        n/a       21        57        39        0
overflow (tracks)
router markers             158       79        0         0         0         0
``clk_core`` skew, SS      32.3      38.5      38.9      42.3      40.5      100
(ps, top and lanes)
=========================  ========  ========  ========  ========  ========  ==========

The figures are the flow's final report with its own extraction, at the
slow corner for setup and the fast for hold. The global route still ends with
a few dozen tracks of overflow against the 15% reserve, at the west SRAM's
pin column (x = 27.4 um, y = 124 to 163 um) and along the SRAM row's foot, and
detailed routing resolves it with no marker. That overflow is open. Run 06
is the first whole sign-off run on 04e.
