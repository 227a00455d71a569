======================================================
Run 27: first layout of the 1.2 GHz grade (attempt 1)
======================================================

Attempt 1 of the speed grade's plan (the specification's speed grades),
after the design review's R-15 rows: both levels synthesized, placed and
routed against the 1.2 GHz constraints with SLVT open to the flow's timing
repairs, and registers, latches and clock gates barred from SLVT. The
working tree was commit 29863cc with the SLVT bar on registers in the
Makefile and the revised goals, which land with this record. Synthesis still
maps to RVT and LVT. The power goals were raised to the 2% bound (R15-8)
while this layout was being built, before any power figure of it was read;
the lane's figure misses the first goal (9.54 mW) and the raised one alike. The lanes' ``rclk`` root and level-one buffers stayed
RVT: that part of the plan was not written for this attempt, and the tree
came out at 185.4 ps mean insertion at SS (release 1.6 182.3 ps).

Figures (27L and 27T are ``signoff run --only slack``, the lane's also
with power, each level at both grades; 27F is the project's flat timing):

=================================  ==============  ======================  ===============
Figure                             Release 1.6     27, base                27, 1.2 GHz
=================================  ==============  ======================  ===============
lane setup, sign-off               +18.9 ps        +56.2 ps                +11.0 ps
lane hold, sign-off (FF)           +8.9 ps         -0.16 ps                -0.16 ps
top setup, sign-off                +19.0 ps        +88.3 ps                +34.4 ps
top hold, sign-off (FF)            +0.89 ps        +0.23 ps                +0.23 ps
flat func setup (SS)               +4.7 ps         +35.2 ps                -19.6 ps
flat func hold (FF)                +7.4 ps         +8.4 ps                 +8.4 ps
lane power, workload (goal)        9.360 mW        9.600 mW (9.547)        workload fails
SLVT share, lane, top, whole       0%              7.4%, 20.3%, 13.5%      (one layout)
top global-route stage overflow    15 tracks       36 tracks, 32 gcells    (one layout)
=================================  ==============  ======================  ===============

Every logic class of run 26 closed at the grade. The only flat misses left
are 164 PHY input registers (-19.6 ps, -745 ps in all; 381 ps of delay cells
on the worst path, launch 220.6 ps, capture 181.0 ps). The lane's hold miss
of 0.16 ps is on phy_data[173] at FF, at both grades.

Three results stop this layout from release:

- The lane's power on the workload at the base clocks is 9.600 mW against
  its goal of 9.547 mW. The repairs put 1,006 cells of each lane and 9,851
  of the top into SLVT, against the design review's 165 and 4,546, because
  the placement and tree repairs swapped freely at the 1.2 GHz period. The
  top's power was not measured in this attempt.
- The lane's flow report fails its ``clk_core`` target: mean insertion
  126.9 ps at SS against 105 +/- 15 ps, which the top's tree is balanced to.
- At 1.2 GHz the lane's power check stops on the workload itself:
  ``mimo_valid`` is high on 92.27% of 3,000 cycles against 98%. The locked
  testbench drives every ``rclk`` at its own nominal 0.9035 ns whatever
  ``+period_ns`` gives ``clk_core``, so at 0.8333 ns the lanes deliver
  a word on 0.8333 / 0.9035 = 92.2% of core cycles. The bench cannot run the
  grade's 28.33 GBd lanes. 27B, ``--only bench`` on the grade's lane level,
  fails the same way (``workload_slow`` 92.23%) and reads the bench's
  ``rclk`` periods 0.9032 to 0.9049 ns against the grade's 0.8467 ns. Every
  check of the grade's levels that runs the workload misses by construction
  (signoff/pending).

Not run in this attempt: whole sign-off of any level, the top's power, the
project's reports other than flat timing and the SLVT share, equivalence,
DRC and LVS with SLVT cells in the GDS. The flat table at 1.2 GHz by
``scripts/grade_table.py``:

::

  failing setup endpoints by class and unit
  source: flat timing of run 27 at SS, 1.2 GHz, func mode
  endpoints: 164, total negative slack -745.0 ps
  
  class                                  unit                                                  count  worst ps    TNS ps
  lane input and rotation                (all)                                                   164     -19.6    -745.0
                                         lane u_input.data[]                                     163     -19.6    -742.5
                                         lane u_input.valid                                        1      -2.5      -2.5
  
  worst path of each class, taken apart (ps): cells by threshold voltage, the kit's delay cells,
  macros, wire, stages, and the clock network delay at launch and capture
  
  class                                    slack    rvt    lvt   slvt  delay  macro   wire stages  launch capture  path
  lane input and rotation                  -19.6    0.0    0.0    0.0  381.1    0.0    0.5      6   220.6   181.0  phy0_data[20] -> u_lane0/u_input.data[20]$_DFF_P_

``.ci/run`` on a clean clone of 554b303 with an empty HOME passed in 16 min
14 s on 8 threads (exit status 0). It now also routes the lane and writes
its views at both grades before the top's placement, which took it from
about 10 to 16 minutes.
