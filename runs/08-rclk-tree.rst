===========================================================
Run 08: the lane's rclk tree and the PHY inputs' hold delay
===========================================================

Run R1 left flat setup in ``func`` at SS 115.4 ps short on the PHY data
inputs (``phy0_data[77]`` to ``u_lane0/u_input.data[77]`` and eleven more).
At the top, ``rclk`` reaches no register, so the sign-off command counts the
400 ps PHY budget from the port's edge, and the top must meet the hold that
the lane's view asks at its pins at FF. That hold is the insertion from the
top's port to the lane's input registers, and the top met it with chains of
delay cells, which cost about 2.2 times as much again at SS. The flat design
counts the same budget from the lanes' registers, so there the delay is pure
loss. The worst path at R1, at SS::

   271.5  271.5   clock network delay (propagated)
   400.0  671.5 v input external delay
   ...    1058.4 v hold41194/Y (HB1xp67_ASAP7_75t_R)        top: 384 ps of buffer and delay cells
   ...    1199.6 v u_lane0/u_input.data[77]$_DFF_P_/D      lane: 141 ps
   227.3 1130.5   clock network delay (propagated)
          -109.4   slack (VIOLATED)

At FF the same input had 44.3 ps of hold to spare at the top, and 162 ps in
the flat design.

Clock-tree trials
=================

Each trial rebuilt the lane's trees from the placed lane of run 05 and timed
them on placement parasitics, one corner a session. Arrivals are the late
ones, which the port budgets' mean sits close to. Hold cells are those the
flow's repair added after the tree.

=====  =================================================  ========  ========  ========  ========  =========
Trial  Change from the stock tree                         rclk SS   inputs    inputs    slew SS   hold
                                                          mean ps   SS ps     FF ps     ps        cells
=====  =================================================  ========  ========  ========  ========  =========
run05  stock tree (BUFx16f root, BUFx4 level, 8 ICGx1)    239.0     238.6     123.0     55        2,331
e1     slew aim 80 ps                                     235.3     233.9     121.8     80        2,269
e2     gates ICGx4                                        230.2     229.5     121.4     55        2,018
e3     BUFx24 root, BUFx8 to BUFx24 only, slew 70 ps      224.3     223.7     120.8     67        2,431
e4     e3 with clusters of 64 within 40 um                222.5     214.4     116.3     69        2,015
e9     gates copied, 32 flops each, ICGx4, no tree below  208.6     202.4     109.4     128       1,066
e10    as e9, 24 flops each                               205.8     204.3     112.6     107       990
e11    as e9, ICGx5, 16 flops each                        214.8     214.4     120.0     74        1,422
e12    as e3, ICGx8DC copies of 24 flops                  210.3     207.9     110.7     62        1,361
e13    stock buffers, ICGx8DC copies of 24 flops          209.9     209.6     118.3     62        1,537
e15    four quadrant roots driven by the pin              239.4     206.5     108.9     61        1,457
e17    own two-level tree: one root, 25 leaves, 40 gates  366.3     213.5     121.8     103       2,613
=====  =================================================  ========  ========  ========  ========  =========

The stock tree put each entry gate at the first level and two buffer levels
under it, because each of the eight gates drives 264 flops spread over the
whole lane, and balanced the ungated flops to that depth. Bigger buffers,
slew aims and a bigger root moved the insertion by 15 ps at most. Copies of
each gate placed among their flops and driving them directly (e9 to e13) cut
the gated depth by one level, and the tree builder then balanced everything
about 30 ps earlier. The copies' size bounds the slew at the flops: ICGx4
with 24 flops gave 107 ps at SS, against the 60 ps limit at TT. An own tree
whose root drives every leaf and gate (e17) gave 778 ps of slew on the root
net, as the design review predicted, and quadrant roots (e15) left the north
half 40 ps late. Neither was kept.

The copies cost area and, cut by location, put a chain's neighbours under
different copies. Cut instead along the scan chain, which the stitch now
lays through each gate's flops in location order, the hold cells at the
tree step fell from 1,537 (e13, copies by location) to 624, and the routed
lane from 58.8% to 57.6%.

The lane as routed
==================

=============================  ===============  ============================
Routed lane                    run 05           this run (commit 30809e6)
=============================  ===============  ============================
``rclk`` insertion, SS         216.7 to 230.1   172.2 to 190.9 ps
``rclk`` insertion, FF         107.0 to 121.0   89.6 to 106.3 ps
setup SS, flow                 +10.6 ps         +33.0 ps
hold FF, flow                  +9.0 ps          +9.9 ps
hold cells                     2,720            851
utilization, routed            60.0%            57.6%
=============================  ===============  ============================

The routed lanes of the trials, all from the committed netlist of d4cf15b:
ICGx8DC copies of 24 by location (58.8%, hold +8.3 ps), the same with a
6 ps hold margin (58.3%, hold +3.5 ps, dropped), ICGx5 copies of 16 by
location (58.0%), and ICGx5 copies of 16 along the chain (57.6%, kept).

Two lane constraints moved with it. The capture of ``lane_ctrl`` read
-2.7 ps: the lane counted the top's 560 ps from its mean clock arrival
although the bound ignores clock latency, so the lane's own insertion came
off its share; those two inputs now count from the clock's edge. And
``scan_en`` had the whole 888.9 ps in the lane as well as at the top, so the
flat design read -58 ps on a chain of six BUFx3 that the lane's repair had
built to meet 888.9; the lane now takes 400 ps of it, as for its resets, and
flat timing keeps the top's whole bound on those paths.

The top
=======

The ``rclk`` port buffers are BUFx16f, so the lane's pin sees the edge at
19.4 to 21.2 ps at FF (27 ps before). After routing, the repair stage makes
each PHY input's buffers and delay cells smaller, on extracted wires, while
the lane view's hold at FF keeps 6 ps; a first version also took cells out,
judged on the old wires, and the routing that followed left hold 12 ps short
on five inputs, so only resizing stayed. The same stage's setup repair met
the loop filter's paths once it weighed area at 30 per period; at its
default rate it stopped at -11 ps.

=========================================  ==================  ==================
PHY inputs                                 R1 (run 07 layout)  this run
=========================================  ==================  ==================
lane view's hold at ``phy_data[77]``, FF   55.2 ps             50.5 ps
top's ``rclk`` to the lane's pin, FF       26.8 ps             21.2 ps
top hold at the PHY pins, FF               19 to 44 ps         4.4 ps worst,
                                                               10.8 ps mean
buffers and delay cells on the inputs      not counted         2,806 (3.6 a pin)
flat setup, PHY paths, SS                  -115.4 ps           +47.3 ps
flat setup, func, SS, worst                -115.4 ps           +7.0 ps
flat hold, FF, worst                       +18.7 ps            +9.0 ps
top setup SS / hold FF, flow               +6.6 / +7.8 ps      +7.0 / +4.4 ps
flat ``clk_core`` skew, SS                 40.5 ps             64.2 ps
=========================================  ==================  ==================

Flat ``shift`` is met at both corners (+381.6 ps and +9.0 ps). The top's
final global route still ends with overflow (45 tracks in 43 gcells), and
its routed utilization is 58.5%, both open (the cell-growth record).

Not run here: sign-off on this layout (the release run, run 09, does it),
the lane's clock slew at TT (the sign-off clocks check judges it), and the
trials' figures after routing other than those named.
