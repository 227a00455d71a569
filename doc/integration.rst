======================
Dalat-CDR integration
======================

Dalat-CDR is handed to chip integration as one hard block, ``cdr_top``, which
holds four copies of the hardened lane partition ``cdr_lane`` and twelve
``fakeregfile_64x64`` SRAMs. The ports and registers are in the interface
document (*Dalat-CDR interface*) and the constraints, with the reason for each
crossing exception, in *Dalat-CDR constraints*.

Outline and pins
================

The block is an L-shaped outline of 266.65 by 164.70 um whose north-east
corner, from x = 156.38 um and y = 105.84 um, is left to the management
controller. The outline follows from the synthesized area, so it moves a
little with each trial synthesis (the specification's floorplan section gives
the current one).

=====================================  ========================================
Pins                                   Edge
=====================================  ========================================
``phy{n}_*``, ``rclk{n}``              south, straight below the lane pin that
                                       each reaches
``clk_core``, ``rst_core_n``           south, in the channel between lanes 1
                                       and 2
``scan_en``, ``scan_in``               south, in the channel between lanes 0
                                       and 1
``test_mode``, ``scan_out``            south, in the channel between lanes 2
                                       and 3
``mimo_data``, ``mimo_valid``          west, in bit order from the south, even
                                       bits on M4 and odd bits on M6
``cfg_*``, ``clk_cfg``, ``rst_cfg_n``  the notch's west edge, on M4
=====================================  ========================================

The block uses metal up to M7. Its supplies are VDD and VSS on M7 straps,
which the chip's grid reaches from M8.

Clocks and resets
=================

``clk_core`` must be delivered to the block's pin with the rest of the chip's
core clock, and the block balances its own tree to the lanes behind that pin.
The four recovered clocks and ``clk_cfg`` are asynchronous to ``clk_core`` and
to each other, and every crossing inside the block is synchronized. All
resets are asynchronous, active low, and synchronized inside the block. The
reset of each domain alone is allowed at any time, with the effects that the
specification's reset table gives.

Modes
=====

The block is timed in two modes. In ``func`` the test controls are static at
0. In ``shift`` every clock runs at 100 MHz and ``scan_en`` and ``test_mode``
are 1. The block has 52 scan chains, and the chip's scan controller connects
``scan_in`` and ``scan_out`` bit by bit. Lane ``n``'s ten chains are bits
``10n`` to ``10n+9`` (eight on its recovered clock, two on ``clk_core``), and
the top's own are bits 40 to 50 on ``clk_core`` and bit 51 on ``clk_cfg``.
ASAP7's scan flop has only an inverted output, so a chain can invert its
pattern.

Views
=====

The flow builds the layout views of both levels from a clean checkout. At
this stage of the project the views are those of the placed design: the lane's
LEF and its slow, typical and fast timing views are written from the placed
lane, with estimated wires and ideal clocks, and serve the top's placement
only. The routed views (GDS, LEF, Liberty for each corner, netlist, SPEF and
SDC) are not built yet.
