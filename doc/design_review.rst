=====================
Design review results
=====================

The plan was reviewed against the requirements by reviews that had no part in
it, each working concrete cases through it. The first review's findings are
DR-1 to DR-16. A second reading of the plan gave six more cases, RC-1 to RC-6.
Every fix below is in the specification. Simulation tests are runs of the
top-level testbench (``+test=NAME``); layout findings are covered by runs of
the flow, recorded in runs/.

First review
============

=====  ========  ==========================================  ==============================================  ==========================
ID     Severity  Failing case                                Fix                                             Test or run
=====  ========  ==========================================  ==============================================  ==========================
DR-1   serious   With D = (0, 12, 40, 60) the first common   ``mimo_valid`` stays low until the read count   ``deskew_limits``
                 read takes lane 3's unwritten address 4     reaches the largest D(i), and while the
                 and marks it valid.                         delays are stale.
DR-2   serious   A restart moves a lane's word 0 by one      Delays and lags are marked stale at every       ``reset_phy``
                 word through the synchronizers, so a D(i)   start and cleared only by a commit with the
                 from an earlier start is 24 UI wrong.       current start count.
DR-3   serious   Cross terms pair symbols sampled up to      Words are numbered from a start taken in a      ``workload``
                 1.5 words apart, so coefficients carry      cycle where every lane delivers, and signed
                 noise.                                      pair lags put the neighbor on lane i's
                                                             receive-time grid.
DR-4   serious   Two ``lane_ctrl`` changes one core cycle    The lane returns an acknowledge toggle, the     ``reset_phy``
                 apart make a pulse that ``rclk`` misses,    top changes the control only after it and
                 and a lane reset loses an even count of     resends it whenever ``lane_up`` rises.
                 updates.
DR-5   serious   At rotation 23 a phase wrap repeats 23      The rotation is a register that a wrap never    ``workload``
                 samples, or needs a word never sent.        moves, and a rotation change restarts the
                                                             lane.
DR-6   serious   The kit's SRAM model is single-port and     The SRAM wrapper carries the project's own      ``workload``,
                 ORs writes into the old word.               two-port model, which returns X for a read of   ``deskew_limits``
                                                             the address being written.
DR-7   serious   A core reset during an access makes the     Both toggle pairs clear together by either      ``reset_core``,
                 port acknowledge at once with stale data,   port reset, synchronously in each domain, and   ``reset_cfg``
                 or replay the last write.                   a request cut short by a core reset is taken
                                                             again after it.
DR-8   serious   Lanes at +300 and -300 ppm overflow the     The 300 ppm is a common offset. A lane-to-lane  ``workload``,
                 delay lines within 3 us.                    rate difference restarts the lines and sets     ``workload_slow``,
                                                             the sticky flag.                                ``lane_rate``
DR-9   serious   D = 60 needs 66 entries, so the earliest    D(i) runs from 0 to 58.                         ``deskew_limits``
                 lane overwrites the word being read.
DR-10  serious   The top reaches only 40% counted over the   Utilization is counted over the area where the  floorplan check on the
                 core less the lane outlines.                top can place.                                  placed top (runs/)
DR-11  serious   About 600 nets cross x = 145 over about     The strip under the notch is 30 um tall.        global route of the top
                 560 tracks in a 22 um strip.                                                                (runs/)
DR-12  minor     A request still high one cycle after        A new request is taken only after ``cfg_req``   ``registers``
                 ``cfg_ack`` is served twice.                has been seen low.
DR-13  minor     The overflow flag crosses with no           A toggle synchronizer into ``lane_status``.     crossing check
                 synchronizer.
DR-14  minor     ``phy_rst_n`` does not reach the read       The restart protocol carries the write side's   ``reset_phy``
                 side of the elastic buffer.                 hold into ``clk_core``.
DR-15  minor     The top's cell budget leaves out port and   The size table carries them and
                 hold buffers.                               ``PD_SYMBOLS`` is set from the placed count.    runs/
DR-16  none      The phase-code budget seemed to lose the    No fix. Port budgets count from the mean clock  timing sign-off
                 clock insertion.                            arrival.
=====  ========  ==========================================  ==============================================  ==========================

Second review
=============

=====  ==========================================  ==============================================  ==========================
ID     Failing case                                Fix                                             Test or run
=====  ==========================================  ==============================================  ==========================
RC-1   ``lane_up`` rose on reset alone, so a lane  ``lane_up`` rises with the first word read out  ``late_lane``
       whose valid came 40 cycles late was         of the elastic buffer, and a start is taken
       numbered 45 words apart from the others.    only in a cycle where every lane delivers.
RC-2   One low ``phy_valid`` cycle misaligned a    A low ``phy_valid`` while streaming is loss:    ``deskew_limits``
       lane for good with ``mimo_valid`` high.     the lane restarts and ``lane_up`` falls.
RC-3   A lane reset cleared ``clk_core`` signals   Foreign resets act only synchronously, through  ``lane_reset_edge``
       between clock edges while the top ran.      the elastic buffer's restart protocol and the
                                                   register port's reset-state synchronizers.
RC-4   Delays measured for an earlier start        Start counters and commit registers that clear  ``registers``
       cleared the stale marks of a later one.     a stale mark only for the current start.
RC-5   The lag separated a lane's decisions from   Lane i keeps its own decisions with its error,  ``workload``
       its error, or broke the latency bound.      and only the neighbor is shifted, by a signed
                                                   pair lag. The latency table counts the
                                                   rotation hold-back and the neighbor's next
                                                   word (21.8 of 22 cycles).
RC-6   With one lane down the plan both stopped    The loops have their own start over the lanes   ``lane_down``
       and ran the other lanes' loops.             that are up. The four-lane start serves the
                                                   deskew only.
=====  ==========================================  ==============================================  ==========================

Later review
============

=====  ========  ==========================================  ==============================================  ==========================
ID     Severity  Failing case                                Fix                                             Test or run
=====  ========  ==========================================  ==============================================  ==========================
R-4    serious   ``PD_SYMBOLS = 24`` does not elaborate in   Slot -1 takes the own symbol 23 of word n-1,    ``make elaborate``,
                 the cross terms, and at 8 a pair lag of 19  and a window one place wider reads zero         ``workload`` at 8
                 or more takes late neighbor symbols one     outside, which leaves x odd at a lag of -24.
                 span short, so ``x_ij`` is wrong.           The late rows stop at the word's 24 symbols,
                                                             and a late row picks among all symbols one
                                                             span apart. The netlist at 16 is unchanged.
R-5    serious   After an odd number of overflows on lane    The event toggles are cleared by a second       ``reset_status``,
                 n, a ``phy{n}_rst_n`` pulse returns its     synchronizer of the core reset on ``rclk``,     ``loss_reset_edge``,
                 toggle to 0 and sets the overflow flag      never by the lane's reset, so they clear only   ``overflow_reset_edge``
                 with no overflow. A core reset alone        together with their synchronizer and
                 restarts the synchronizer at 0 against      ``STICKY``. Events reach the toggles through
                 the toggle's 1, and sets it too.            registers in the lane's reset, which that
                                                             reset can only clear.
R1-1   high      One root that drives every entry-gate       The level-one buffers of the tree builder       runs/06, trial e17
                 copy and leaf buffer carries 330 to 600 fF  carry the copies like leaf buffers, so every
                 and passes the slew limit.                  register is three cells from the pin. The own
                                                             two-level tree was built once to check: 778 ps
                                                             of slew at its root, so it was dropped.
R1-2   high      The lane's 430 ps PHY budget leaves the     The lane's budget is the top's 400 ps plus      lane sign-off,
                 top 30 ps at SS, but the top's path with    250 ps for the top's path at SS.                ``make report-flat``
                 its hold delay takes about 170 ps, so both
                 levels pass while flat timing fails.
R1-3   medium    A view written with a driving cell on the   None needed: the views are written one corner   ``make views-lane``
                 clock port counts its delay into every      a session from constraints without driving
                 arc, about 20 ps of hold at FF.             cells. The plan now says so.
R1-4   medium    An earlier input bank was said to lose in   Not taken. A branch of its own gains at most    ``make report-flat``
                 flat setup what it saves in hold, but with  about 10 to 20 ps of flat setup and needs a
                 wire-made earliness it gains about          hold buffer on each of the bank's outputs.
                 1.3 ps for each ps at FF.                   The plan gives the figures.
R1-5   low       The port window was quoted as 30 ps; it is  Quoted as 45.2 ps.                              sign-off clocks check
                 the larger of 5% of the period and 30 ps,
                 45.2 ps for ``rclk``.
R1-6   low       The copies' size was not given, and an      The copies are ICGx5, about 16 flops each.      sign-off clocks check
                 ICGx2 with 24 flops passes 60 ps of slew
                 at TT.
R1-7   low       The 350 ps and 80 ps ``rclk`` limits were   The flat clock report gives each ``rclk``       ``make report-clocks``
                 measured from the lane's pin, not from the  from the top's port at SS and FF.
                 top's port.
R1-8   low       The trimming of hold delay was called an    It is a scripted step of the top's own flow on  ``make route-top``
                 ECO, which the requirements keep for a      the routed database, with no [frozen]
                 requested change of a frozen design.        configuration, and the plan calls it so.
=====  ========  ==========================================  ==============================================  ==========================
