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
DR-4   serious   Two ``lane_ctrl`` changes one core cycle    The lane returns an acknowledge toggle, the     ``reset_phy``,
                 apart make a pulse that ``rclk`` misses,    top changes the control only after it, and      ``lane_ctrl_phy_reset``
                 and a lane reset loses an even count of     both ends of the handshake are in the core
                 updates.                                    reset, so a lane reset keeps the lane's copy.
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

Register-port reset review
==========================

This review worked the reset cases through the proposed change of the register
port, before its RTL was written. E1, E2 and so on are the ``clk_cfg`` edges
after ``rst_core_n`` falls and F1 the first after it rises, and
``core_reset_access`` sweeps the fall across a whole write and read at steps
finer than one ``clk_cfg`` period.

=====  ========  ==========================================  ==============================================  ==========================
ID     Severity  Failing case                                Fix                                             Test or run
=====  ========  ==========================================  ==============================================  ==========================
R11-1  high      Release 1.2. The core finishes a write of   A copy of the core reset on ``clk_cfg``         ``core_reset_access``
                 ``LOOP_GAIN`` (16'h1234) and ``ack_sync``   (``core_hold_n``, three stages) holds
                 catches its toggle at E0. ``rst_core_n``    ``take``, ``send`` and ``ack_take`` from the
                 falls 0.5 ns before E1 and                  first edge after the fall. The access is
                 ``core_state``'s fall is caught only at     served once after the reset, against the
                 E2, so ``core_up`` is still high at E3 and  defaults.
                 ``cfg_ack`` rises 20.5 ns after the fall.
                 ``LOOP_GAIN`` then reads 16'hC6C6. An
                 acknowledge due at E1 or E2 comes the same
                 way.
R11-2  high      The proposed change sets ``wait_low`` from  At an edge where ``cfg_ack`` is high,           ``registers``, with a
                 the registered ``cfg_ack``. A controller    ``wait_low`` loads ``cfg_req``. The state       controller that drops
                 that drops ``cfg_req`` in the ``cfg_ack``   after the ``cfg_ack`` cycle then equals         ``cfg_req`` in the
                 cycle and raises its next request in the    release 1.2's. Only ``pending`` and ``sent``    ``cfg_ack`` cycle, and
                 following cycle never has it taken,         still clear one edge later, which no            ``core_reset_access``
                 because ``wait_low`` is set after the low   controller can see.
                 cycle and only a low ``cfg_req`` clears
                 it. Release 1.2 takes it at the next edge.
                 A controller that holds ``cfg_req``
                 through the ``cfg_ack`` cycle sees no
                 change in throughput.
R11-3  medium    The proposed change clears ``sent`` and     ``sent`` and ``req_toggle`` are cleared while   ``core_reset_access`` for
                 ``req_toggle`` while ``core_open`` is low.  ``core_up`` is low, as in release 1.2, and the  the clearing. A pulse that
                 A short ``rst_core_n`` pulse that clears    copy only holds ``take``, ``send`` and          reaches one synchronizer
                 the copy and not ``u_rst_core`` clears      ``ack_take``. Both toggles then clear only      only is covered by
                 ``req_toggle`` while the core keeps         after the core's own reset. The interface       reasoning only, no test.
                 ``req_seen`` and ``ack_toggle``, so the     gives a minimum low time for ``rst_core_n`` of
                 core runs the last request's fields again   one ``clk_core`` period.
                 (a loop restart or a ``STICKY`` clear with
                 no request). The interface gives no
                 minimum low time for ``rst_core_n``.
R11-4  medium    Outcome 1 asks for no ``cfg_ack`` from the  The outcome is stated from the second edge      ``core_reset_access``
                 first ``clk_cfg`` edge after the fall. The  after the fall, or from the first when the      (zero delay, so no
                 copy reaches the port's D pins about 1.2    fall comes at least 2 ns before it. A           ``cfg_ack`` at E1). The
                 ns after ``rst_core_n`` falls, so a fall    ``cfg_ack`` at the first edge is for an access  delay is reasoning only,
                 closer than that to E1 still gives          done before the reset. The specification        no test.
                 ``cfg_ack`` at E1 for a write that the      derives the copy's assertion delay.
                 reset undoes. The path runs through a
                 clear arc, which timing analysis does not
                 time by default.
R11-5  medium    ``rst_cfg_n`` during a core reset, or both  Outcome 2 holds unless ``rst_cfg_n`` falls      ``core_reset_access`` with
                 resets together, clears ``pending``, so     before the request's ``cfg_ack``. A row for     ``rst_cfg_n`` pulses
                 the request held over the core reset gets   overlapping resets gives the ``rst_cfg_n``      inside some core resets,
                 no ``cfg_ack``. Outcome 2 says that every   outcome with the registers at their defaults.   ``reset_cfg``
                 request gets exactly one, and the           The request in flight is dropped, and a new
                 interface has no row for overlapping        one is taken once both resets have ended.
                 resets. ``rst_cfg_n`` alone keeps its
                 outcome, because the copy is not in that
                 reset.
R11-6  medium    The proposed change loads ``cfg_rdata``     Accepted, because a controller that latches     ``core_reset_access``
                 from ``ack_rdata`` on ``ack_ready`` during  ``cfg_rdata`` with ``cfg_ack`` never sees it.
                 a core reset with no ``cfg_ack`` (at E1,    The interface says that a core reset can
                 and up to E3 with the clearing of R11-3).   change ``cfg_rdata`` before the acknowledge of
                 The interface says that ``cfg_rdata``       the access it interrupts, and the monitor is
                 holds its value until the next              relaxed from the fall to the next ``cfg_ack``.
                 acknowledge, and the testbench monitor      A held copy loaded on ``cfg_ack`` (32 flops)
                 fails on such a change.                     would keep the old sentence.
R11-7  low       The copy acts on ``clk_cfg`` logic          A crossing row for the copy (reset              crossings check, scan
                 asynchronously, which the specification's   synchronizer, three flops, 0.8889 ns into its   shift simulation
                 Register port section and the fix of RC-3   reset pins) with a written reason for its
                 exclude, and the crossing table has no row  assertion into the port's next-state logic.
                 or written reason for it. The change is     The ``test_mode`` sentence is corrected. Scan
                 also said to leave the port as release      is unaffected, because the stages stay off the
                 1.2's in ``test_mode``, but only the reset  chains and ``test_mode`` holds the copy high.
                 reaction is, and the acknowledge follows
                 the registered ``cfg_ack``.
R11-8  none      A fall inside the window of a take edge or  None needed: every split ends with one          Reasoning only for the
                 an acknowledge edge, where ``pending``,     ``cfg_ack``, valid ``cfg_rdata`` with it and    splits. RTL assertions
                 ``sent``, ``req_toggle`` and ``cfg_ack``    the held fields, because ``load`` and           that no ``cfg_ack`` rises
                 may each see the copy high or low, or go    ``ack_ready`` do not contain the copy. The      once the copy is low and
                 metastable. Every split was worked          specification gives about 4 ns of settling for  that it lasts one cycle,
                 through, with and without the change of     ``cfg_ack``, not 10 ns, because of the 5 ns     and ``core_reset_access``.
                 R11-3.                                      output budget.
R11-9  none      A core reset pulse that ends before E1,     None needed: three stages, as proposed. The     ``core_reset_access`` with
                 while ``core_state``'s fall is caught only  copy is low up to E3 and ``core_up`` is low     pulses of the minimum low
                 at E2, leaves ``core_up`` high at E3. A     from E4, because the core's fall reaches its    time and 5, 10, 20 and 100
                 copy of two stages would be high there      synchronizer in under 3 ns. After a long reset  ns, and
                 too, and with the clearing of R11-3 the     a request is taken at F4 or F5, zero to two     ``core_reset_request``. A
                 access would be acknowledged at E3.         cycles after release 1.2. After a pulse of up   fall caught one edge late
                                                             to about two cycles the handshake of the reset  cannot arise in a
                                                             states sets the reopening, as before.           zero-delay simulation. A
                                                                                                             two-stage copy fails
                                                                                                             ``core_reset_request``
                                                                                                             only by reopening the port
                                                                                                             one edge early after a
                                                                                                             long reset, so the hazard
                                                                                                             behind the third stage
                                                                                                             rests on reasoning.
=====  ========  ==========================================  ==============================================  ==========================

Spare cells (R-12)
==================

Before the spare-cell layout, a review that had no part in the plan worked three metal-only changes of ECO 1's size through the
spare-cell plan, in the register port, the crosstalk stage and a lane, and
recomputed the plan's utilization and clock-tree budgets. Delays are estimates
from the kit's SS tables for RVT cells and the platform's wire estimate, not
from a layout run.

======  ========  ==============================================  ==============================================  ==============================
ID      Severity  Failing case                                    Fix                                             Test or run
======  ========  ==============================================  ==============================================  ==============================
R12-1   high      Change (b) in the crosstalk stage, where the    The plan counts the reach at 115 to 155 ps a    Not covered. A trial change on
                  top's worst setup paths lie at +11.2 ps (+6.6   spare at 45 um and 80 to 110 ps at 32 um, and   a copy of the routed release
                  ps flat). A spare AND2x2 put between two        states for each region the slack that a         1.4 top, one spare put into
                  ``clk_core`` registers at the 45 um reach,      metal-only change needs. For the crosstalk      one of the stage's hundred
                  behind an x1 flop, takes 240 ps from the clock  stage it either gives stronger spares (x2       worst paths and timed by
                  to the next D pin, against 125 ps beside them.  gates and a BUFx4) in denser clusters at its    sign-off, would cover it,
                  An INVx1 or NAND2x1 adds about 155 ps and an    critical registers, or says that a change       recorded in runs/.
                  AO22x1 130 ps, and at the lane's 32 um reach    there is metal-only only on paths with that
                  80 to 110 ps. The wire alone is about 6 ps a    slack and a re-spin otherwise.
                  net, which is the plan's 10 ps, and the rest
                  is the x1 drivers' load. Tapping a net there
                  also adds about 8 fF to its driver, so its
                  existing paths slow by up to 55 ps. The plan
                  gives no slack for the paths that such a
                  change would touch.
R12-2   high      Utilization on the plan's own figures. The      Area is recovered at its cause before the       Utilization of each level's
                  top's 14 clusters hold 39.0 um2, 0.23 points    spares go in, at least 0.5 points at each       routed database with the
                  of either 17,190 um2 (the plan) or 17,025 um2   level (about 85 um2 at the top and 21 um2 a     spares counted, in the spare
                  (the floorplan section), so the routed 53.8%    lane), and the plan names the cause and the     report and the release run.
                  becomes 54.03% against a limit of 54%. The      figure. The plan and the floorplan section use
                  lane's six hold 16.7 um2 of 4,143 um2, 0.40     one placeable area for the top.
                  points, so 57.6% becomes 58.0%, at its limit
                  with no margin rather than a small one. Leaf
                  buffers that the trees may add for the 42 and
                  18 new sinks, and the spread between rebuilds,
                  come on top.
R12-3   medium    Change (a) of ECO 1's size in the register      The reach is measured to the nearest set of     The spare report gives for
                  port. ECO 1 took 3 flops, 5 inverters, an OR2,  spares that together hold ECO 1's mix, or a     each region the largest
                  a NAND2, a tie and 19 AND, AO and OA gates. A   cluster holds that whole mix (6 inverters and   distance from a register to
                  cluster holds 3 flops, 4 inverters and 10 AND,  20 AND, AO and OA gates, about 3.9 um2).        the nearest spares that hold
                  AO and OA gates, 21 cells, which is not about   Either costs area that R12-2 must find.         ECO 1's mix.
                  ECO 1's mix. The change therefore takes both
                  of the port's clusters (19 of their 20 AND, AO
                  and OA gates and 5 of 8 inverters), and a
                  second change there finds one such gate left.
                  The flops have only QN and the mix has no AOI
                  or OAI, so each flop used costs an inverter as
                  a rule. The reach bounds only the nearest
                  spare of each kind, so the distance to the
                  second cluster is bounded at no level. At 90
                  um, where clusters stand 45 um apart, an
                  AND2x2 adds about 240 ps.
R12-4   medium    Change (c) on the elastic buffer's read side.   Spare flops are one kind for each clock in the  The spare report with a reach
                  The read register (264 flops) stands under its  reach. The lane's read region holds every       for each clock's flops, seen
                  ``lane_word`` pins along the lane's 59 um       ``clk_core`` register, its cluster is placed    failing on the present lane
                  north edge, and the one ``clk_core`` cluster    at the read register's median, and a second     regions.
                  is placed at the middle of the bounding box of  one is added if the 32 um reach is not met.
                  the read control, the read register and
                  ``phy_phase``. The read register's ends are
                  then 29.5 um away in x alone, and further if
                  ``phy_phase`` stands by its south pins. The
                  reach takes flops of any clock as one kind, so
                  an ``rclk`` spare meets it, and the lane's
                  read region leaves out the read register, the
                  read pointer and its synchronizer. At the top
                  a ``clk_core`` spare flop meets the port's
                  flop reach in the same way.
R12-5   medium    Change (a) on the port's take, send or          The plan gives the slack of R-12's path and of  Sign-off's timing of R-12's
                  acknowledge, as ECO 1 was. These paths are not  the port's crossings at release 1.4, and        bound at both corners on a
                  held to the 10 ns ``clk_cfg`` period but to     places the port's clusters beside ``pending``,  trial change. Not covered
                  R-12's bound of 0.8889 ns from the              ``cfg_ack`` and the copy, so that a change      until then.
                  ``rst_core_n`` pin through the copy's clear,    there stays within that slack.
                  and the request and acknowledge crossings have
                  the same bound. One spare at the 45 um reach
                  adds 115 to 155 ps (R12-1) to a path that the
                  interface put at about 1.2 ns before release
                  1.4 bounds it. The plan's port margin is not
                  given.
R12-6   low       A change needs a flop on another clock than     The plan allows a spare flop's clock to move    The lane's final report
                  its cluster's, for example a fourth             to a leaf of another tree within 30 um, with    (``clk_core`` insertion
                  ``clk_core`` flop on the lane's read side. The  the lane's clock report run again, and the      window) and sign-off's clock
                  plan has no answer, and a metal change touches  spare report lists each spare flop's clock.     checks on the changed lane.
                  no clock net only when the clock matches.
                  Moving an ``rclk`` spare's clock pin to a
                  ``clk_core`` leaf 30 um away is metal only. By
                  the platform's clock-wire estimate it adds
                  about 4 ps at that sink and 7 to 16 ps at the
                  leaf's other sinks (BUFx4 to BUFx2), inside
                  the lane's 30 ps skew if the tree has that
                  much left, and it delays those sinks against
                  the insertion that the top balances against
                  (105 +/- 15 ps). At the top ``clk_cfg`` has
                  leaves only at the port.
R12-7   medium    What the metal change must touch. A change      The plan states the metal-only flow. It clears  The ECO configuration's
                  that needs a buffer, a hold delay, a larger     ``dont_touch`` on the used spares and their     ``[frozen]`` ``base_layers``
                  drive, or a cell that legalization or filler    cluster's tie nets, connects, routes the        judgment and eqcheck on a
                  insertion moves, is refused by the              changed nets incrementally and runs no repair,  trial change.
                  ``base_layers`` judgment, and a cluster holds   placement or filler step, and it maps the
                  no buffer or delay cell (only AND2x2, OR2x2     spare names to the patched RTL's registers. A
                  and OA21x2 drive at x2). A flow that runs the   repair that the change needs uses spare gates
                  repairs, detailed placement or filler           (an AND2x2 with a tied input as a buffer,
                  insertion after the change alters cells. The    inverter pairs as delay).
                  used spares and their tie nets are
                  ``dont_touch``, and the database refuses to
                  connect or disconnect a pin of such an
                  instance or net (ODB-0369, 0370, 0372, 0373).
                  Used spares keep names such as
                  ``spare_core_3_dff0``, which the constraints'
                  named registers, the crossing check and
                  equivalence against the patched RTL must
                  match.
R12-8   medium    A used spare flop is on no chain. The           The plan says whether a used spare flop joins   Scan shift simulation and the
                  specification puts every flop but the           a chain. If it does, the change's cells         floorplan check's chain trace
                  synchronizer stages on a chain, and ECO 1's     include the mux and the ECO rewrites the        on the changed database.
                  three flops were synchronizer stages, so it     stitching record. If not, the plan gives the
                  set no precedent. Joining a chain in metal      reason and the chain check accepts the used
                  needs a scan mux for each flop (an AO22 and an  spares by name.
                  inverted ``scan_en``, where a cluster has two
                  AO22 for three flops) and a cut in the chain.
                  The chain's length and polarity then differ
                  from its stitching record by one flop and one
                  inversion (QN), which the scan shift
                  simulation compares.
R12-9   low       XOR and XNOR. The reason given is not borne     The plan names the view and run in which the    Spare report counts by kind,
                  out by the installed kit, whose FF NLDM views   arcs are missing, or adds one XOR2x1 and one    and sign-off's hold at FF on a
                  carry timing arcs for XOR2x1, XOR2x2, XNOR2x1   XNOR2x1 a cluster (0.35 um2, which R12-2 must   trial change through an XOR
                  and XNOR2x2 at all three Vt, while XOR2xp5 is   find).                                          spare.
                  on the platform's stock dont-use list. Without
                  them a cluster makes one XOR from NAND2 and
                  OA21, one XNOR from NOR2 and AO21, and two
                  more from AO22 and two inverters each, which
                  takes the inverters that the QN flops need.
                  Each takes two levels. The port's toggle
                  compares, the crosstalk stage's sign XOR and
                  coefficient steps, and the read side's Gray
                  pointer and compare use them, and a change of
                  about eight XORs to the 4-bit Gray read
                  pointer takes two to four of the lane's six
                  clusters.
R12-10  none      Worked and held. Every spare input is its own   None needed, beyond comparing the lane's        Spare report (ties, chains,
                  pin on its cluster's tie net, so a change       ``clk_core`` spares with that tree's 300        clocks), the lane's final
                  disconnects it alone. In metal the tie net is   sinks, not with all 3,700 registers.            report and sign-off's clock
                  one routed tree over 42 gate pins, so a cut                                                     checks.
                  may break a branch, which the router rejoins,
                  still in metal. For a set instead of a reset,
                  DFFASRHQNx1 has SETN and RESETN on the
                  tie-high cell, either lifted alone, with
                  recovery and removal arcs at both corners. A
                  clock pin is 0.43 fF, 1.3 fF a cluster. The
                  spares add 0.7% of the top's ``clk_core``
                  sinks, about 7% of ``clk_cfg``'s 90 and 1% of
                  the lane's 300 ``clk_core`` sinks, and among
                  the registers they move neither skew nor the
                  lane's 105 ps insertion. The kit's technology
                  LEF has no antenna rules, so long new nets
                  need no diode.
======  ========  ==============================================  ==============================================  ==============================

Release 1.4 answers two of these rows in its layout. For R12-2, the lane's
hold repair may use the kit's delay cells from the clock tree on, with the
port buffers held at their placed size, which took the routed lane from 58.2%
to 57.5% with the spares in (run 16). The top on its locked outline read
55.0% with the spares; its area was recovered at three causes (placement's
buffering and sizing past the setup target, repairs after placement that
sized every cell, the merged source's synthesis draw), and it holds 53.4% in
the release run, 0.6 points inside the tolerance rather than the 0.5 points
asked for before the spares (runs 18 and 20). Its routed utilization moved
between 53.7% and 54.7% over the trials of run 16, so that margin is not
held against another draw.
R12-9's reason was wrong and is gone from the specification, and the mix
still has no XOR. The spare report covers R12-10 and the counts, ties,
chains, clocks and reach in CI and in ``make signoff``.

ECO 2 (release 1.5, runs/21-eco2.rst) is the first change made on the spares
in metal alone, in the register file. It answers the open rows by
measurement as follows.

======  ========  ============================================================
ID      Status    Figure or reason
======  ========  ============================================================
R12-1   closed    A spare gate beside its driver and load takes 19 to 63 ps at
                  SS with sign-off's parasitics, and 63 to 119 ps with its
                  wire when it drives the 40 um to another cluster. A tap on a
                  register's x1 output 16 um away cost that register's paths
                  49 ps. The specification's spare section now gives these
                  figures and, for each region, what a metal-only change
                  there can take against its worst slack at release 1.4.
R12-3   closed    The change took 14 gates of ``spare_core_6`` (16.2 um from
                  the address flops) and the flop and 10 gates of
                  ``spare_core_7`` (24.2 um, about 40 um from the first).
                  They keep 3 and 2 flops, no AND2 or AND4, and the register
                  file's worst reach to a free spare rose to 40.6 um.
R12-4   open      The lane is not changed by ECO 2, so its read side was not
                  tried.
R12-5   closed    R-12's path has +261.9 ps at SS before and after the change,
                  and at least +581.8 ps at FF, where the port's D pins' worst
                  path starts at ``scan_en``. The copy's clear pins keep
                  +603.5 and +748.5 ps, the request fields +632.0 ps and the
                  port's synchronizers +693.0 ps at SS.
R12-6   open      The lane is not changed by ECO 2, and the change needed no
                  flop on another clock.
R12-7   closed    The metal-only flow is written (``flow/scripts/top_eco2*``)
                  and was run: dont_touch cleared and set again around the
                  rewiring, no repair, placement, tree or filler step, every
                  other net held while 45 nets route on M2 to M4. ``frozen``
                  holds ``base_layers`` and the layers from V4 up. The used
                  flop keeps its spare name, which the constraints, the
                  crossing check and both equivalence checks accept.
R12-8   closed    The flag's flop stays off the chains (the specification's
                  scan section gives the reason and the coverage lost). The
                  floorplan check counts it as a used spare, and the scan
                  shift simulation passes all 52 chains on the changed top.
======  ========  ============================================================

Release 1.6 merges ECO 2 into the source and leaves the lane as release 1.5
built it, so R12-4 and R12-6 stay open: no metal-only change is made in the
lane. The flag is the RTL's own register on a scan chain (R12-8), and the
top's clusters now carry an XOR2 and an XNOR2 and one more inverter, AND2
and AND4 (R12-9, R13-11); the lane's clusters keep their mix. The scripts of
R12-7 stay at release 1.5's commit.

Address-error flag (R-13)
=========================

A review that had no part in the change worked release 1.5's address-error
flag (ECO 2) through the requirements, the change request, the specification
and the interface, and through a trial of the change's metal edit on a copy of
a trial layout of the top that differs from release 1.4's. In that layout
``spare_core_7`` was the nearer cluster; on release 1.4's routed top it is
``spare_core_6``, and run 21 gives that layout's figures. The listed set is
0x000 to 0x008, 0x010 to 0x01A, 0x020 to 0x025 and 0x028 to 0x02B, 30
addresses. E1 is the first ``clk_cfg`` edge after ``rst_core_n`` falls. Delays
are estimates from the kit's SS and FF tables with the platform's wire
estimate from placement, not layout figures.

======  ========  ==================================================  ==============================================  ==============================
ID      Severity  Failing case                                        Fix                                             Test or run
======  ========  ==================================================  ==============================================  ==============================
R13-1   medium    An unlisted read of 0x009 is served by the core,    The row gives its outcome for a fall at least   ``unlisted_address`` with
                  which sets bit 10, and its acknowledge toggle is    one core period before the acknowledge edge,    ``rst_core_n`` swept across an
                  back, so ``ack_take`` is high before E1.            and says that for a later fall the ``cfg_ack``  unlisted read. The window is
                  ``rst_core_n`` falls 0.5 ns before E1. The          at E1 belongs to an access that the reset       reasoning only, because a
                  interface's port section says that such a fall may  undid, so bit 10 ends clear and the controller  zero-delay simulation acts at
                  act from E2 only, so ``cfg_ack`` rises at E1,       is not told.                                    E1.
                  ``pending`` clears and the access is not served
                  again. The core reset clears bit 10, which then
                  reads 0 although the fall came before the access's
                  ``cfg_ack``. The sticky table's row says that the
                  access is served after the reset and sets bit 10
                  then.
R13-2   low       With ``phy0_rst_n`` held low, the controller reads  The row says that a lane reset itself neither   ``unlisted_address`` with an
                  0x009. The port and the register file are not in    sets nor clears bit 10 and that an unlisted     unlisted read while
                  that reset, so the access sets bit 10, but the row  access during it sets it as usual. The          ``phy0_rst_n`` is low and in
                  for ``phy{n}_rst_n`` says that bit 10 neither sets  first-cycle row covers each of the three        the first cycle after it
                  nor clears while it is low. The row for an access   resets.                                         rises.
                  in the first cycle after a reset names either
                  reset, and no row gives the outcome of an access
                  in the first cycle after ``phy{n}_rst_n`` ends.
R13-3   low       A write to ``ID`` (0x000), ``STATUS``,              One sentence under the register map says that   ``unlisted_address``, with a
                  ``LOOP_STARTS`` or ``PHASE[n]``, a read of          only the address decides, so a write to a       write to every read-only and a
                  ``LAG_COMMIT`` (0x006) or ``DELAY_COMMIT``, and a   read-only register, a read of a write-only one  read of every write-only
                  write of bits 31 to 16 are all accesses that the    and unused fields of a listed register set no   address.
                  map does not serve, yet they touch listed           flag, and that a read of a write-only register
                  addresses. The RTL and the metal change leave bit   returns 0.
                  10 clear for them and a read of 0x006 returns 0,
                  while the interface states neither outcome, so a
                  testbench written from it cannot check them.
R13-4   none      Worked and held. Every boundary (0x008/0x009,       None needed.                                    ``unlisted_address`` over both
                  0x00F/0x010, 0x01A/0x01B, 0x01F/0x020,                                                              sides of each boundary and
                  0x025/0x026, 0x027/0x028, 0x02B/0x02C, 0x3FF) and                                                   0x040, 0x203 and 0x3FF.
                  all 1,024 addresses were worked through the RTL                                                     eqcheck of the changed netlist
                  decode and through the 21 gates of the metal                                                        against the patched RTL.
                  change. Both flag exactly the 994 addresses
                  outside the listed set. The high bits cannot alias
                  a block (0x040, 0x203, 0x3FF), because both
                  decodes take a9 to a6 low, and the ``STICKY``
                  select needs all ten bits.
R13-5   none      Worked and held. A set needs an unlisted address    None needed.                                    ``unlisted_address``, with a
                  and a clear needs 0x003, which is listed, so they                                                   write of 1 to bit 10 right
                  are exclusive as functions of ``access_addr``                                                       after an unlisted access, and
                  alone and never fall in one cycle. The metal                                                        eqcheck.
                  change still lets the set win (AO21 with the set
                  on its B input), as the change request asks, and
                  equivalence does not depend on the order.
R13-6   none      Worked and held. ``rst_core_n`` alone, a fall at    None needed.                                    ``unlisted_address`` with each
                  least one core period before the edge, mid-traffic                                                  reset alone, during an
                  and overlapping ``rst_cfg_n`` give the rows'                                                        unlisted access and in the
                  outcomes. The flag's reset pin goes to the net of                                                   first cycle after it ends, and
                  the ten other flags (one reset root), so it clears                                                  the four-state reset
                  and releases with them, and the first access after                                                  simulation.
                  the reset is served at F4 or F5, many core cycles
                  after the release. For ``rst_cfg_n`` alone, a
                  request whose toggle is already in the core's
                  synchronizer may be served or dropped, as a write
                  is in the port's table.
R13-7   none      Worked and held. The change takes 21 gates and one  None needed.                                    eqcheck of the changed netlist
                  flop: 2 AND4, 2 NOR2, 1 AND3, 4 INV, 3 AND2, 4                                                      against the patched RTL, and
                  AO21, 2 NAND2, 1 OR2 and 2 AO22. A cluster holds                                                    the ``base_layers`` judgment
                  one AND4, one NOR2 and two AO21, so two clusters                                                    of the ECO's sign-off.
                  are needed, as they are for an independent mapping
                  (three AND4 terms, two NOR2 and four AO21 from the
                  QN outputs). ``spare_core_7`` (13 um from the
                  address flops) gives the flop and 17 gates and
                  keeps only 2 flops and an OA21, and
                  ``spare_core_6`` gives an AND4, a NOR2 and two
                  AO21, 38 um from ``spare_core_7``. The flop must
                  come from a ``clk_core`` cluster, because the
                  port's clusters are on ``clk_cfg`` and the flag
                  would then need a crossing. ``spare_core_7_dff0``
                  is on the flags' clock tree and is renamed
                  ``u_regfile.sticky[10]$_DFF_PP0_``.
R13-8   none      Worked and held. The longest new path runs from     None needed, though the slack left on the       Sign-off's setup and hold at
                  ``access_addr[4]`` through an INV and an AO22 in    address paths is small.                         both corners on the routed ECO
                  ``spare_core_7``, 38 um to an AO21x1 in                                                             database.
                  ``spare_core_6``, 38 um back and through four more
                  gates to the flag, 534 ps of data path and +295 ps
                  of slack at SS against the 888.9 ps period.
                  ``ack_rdata[10]`` gains one AO21 (44 ps) at +95
                  ps, and hold at FF is +42 ps on the flag and +46
                  ps on ``ack_rdata[10]``. The address flops' x1
                  outputs now run to both clusters, so existing
                  paths through them lose 22 to 79 ps, and the worst
                  (``access_addr[0]`` to ``u_xtalk.coef_up[19]``)
                  falls from +64 to +27 ps by the same estimate,
                  about the top's worst slack.
R13-9   medium    The used flop is on no chain, but the               The specification states that the flag stays    Floorplan check and scan shift
                  specification's scan section still puts every flop  off the chains, because joining needs a scan    simulation of all 52 chains on
                  but the synchronizer stages on a chain, and no      mux (an AO22 and an inverted ``scan_en``), no   the changed database.
                  document gives the reason, as R12-8 asked. The      AO22 is left in ``spare_core_7``, and the
                  floorplan check's flop census lists                 chain's length and polarity would change. The
                  ``u_regfile.sticky[10]$_DFF_PP0_``, a               floorplan check accepts that flop by name. The
                  ``DFFASRHQNx1`` that is neither a spare by name     52 chains keep their stitching records and
                  nor behind a ``_scan_mux``, among the flops left    must still shift.
                  out, and fails. The flag's faults and those of the
                  gates that feed only the flag (about 150 stuck-at
                  faults, about 0.05% of the top's) cannot be tested
                  by scan, and the flag is an X into
                  ``ack_rdata[10]`` in a capture with
                  ``access_valid`` high at 0x003.
R13-10  medium    The spare report on the trial's database fails 4    The ECO's configuration gives the report the    Spare report on the routed ECO
                  of 15 items: counts (335 of 336,                    list of used spares and the renamed flop,       database in ``make signoff``.
                  ``spare_core_7_dff0`` missing after its rename),    which it judges as used, connected and off the
                  tie inputs (660 of 711), tie nets (the flag's SETN  ties, and it judges every other spare as
                  on ``spare_core_7_hi``) and outputs (21 spares      before.
                  drive loads). ``make signoff`` runs that report on
                  the routed top, so the release cannot pass.
R13-11  low       The report's reach still counts used spares, so it  The reach counts free spares only, and the      Spare report on the routed ECO
                  prints 31.9 to 36.9 um for the register file after  specification says that the register file's     database.
                  the change. Counting only free spares, the nearest  reach is about 48 um for those kinds after ECO
                  AND4, AO21 and NOR2 are about 47, 48 and 46 um      2.
                  from the farthest register-file registers, past
                  the plan's 45 um, and ``spare_core_7`` keeps only
                  two flops and an OA21. A next change in the
                  register file pays for that distance (R12-1).
R13-12  none      Worked and held. The clear is ``access_valid``,     None needed.                                    ``unlisted_address``, with a
                  address 0x003, ``access_we`` and                                                                    read of ``STICKY`` before and
                  ``access_wdata[10]``, from the flops' QN through a                                                  after a clear.
                  NOR2 and a NAND2. The read term ``access_valid``
                  and address 0x003 and the flag is ORed into
                  ``ack_rdata[10]``'s next state, which release 1.4
                  leaves 0 for that address and holds when no access
                  is served. A read of ``STICKY`` then shows bit 10
                  from the access after the one that set it.
======  ========  ==================================================  ==============================================  ==============================

The change as made differs from the trial that this review saw in three
ways. The gates that tap the register file's flops all stand in the nearer
cluster, the flag's flop keeps its spare name, and the OR into
``ack_rdata[10]`` is an OA21 with one pin on the cluster's tie-high. Run 21
gives the figures.

Power recovery (R-14)
=====================

A review that had no part in the plan worked release 1.6's power recovery (the
specification's power section) through the RTL, the constraints and the
scripts of the top's clock, before any RTL was written. It took every gate
through each reset alone, mid-traffic and in the first cycle after it, scan
shift and capture, a lane whose ``rclk`` stops and restarts, the delay lines at
D = 0 and 58, across a ``DELAY`` write and a restart, and the enables' timing at
both corners, and it recomputed the estimate from run 23. Delays come from the
kit's SS and FF tables and from timing queries, with extracted parasitics, on
the top's merged base layout built with release 1.4's scripts, so they are
estimates for release 1.6. Activity is counted from run 23's workload dump
(7,321 ``clk_core`` cycles).

======  ========  ==================================================  ==============================================  ==============================
ID      Severity  Failing case                                        Fix                                             Test or run
======  ========  ==================================================  ==============================================  ==============================
R14-1   high      The top's clock script takes every SRAM clock pin   The script takes each SRAM gate's clock pin     ``make report-clocks`` with
                  off its net before the tree, and the step after     off the net instead, and the SRAM branch        that line, seen to fail on
                  the tree hangs each SRAM's ``wclk`` and ``rclk``    drives the gates. The clock report names the    release 1.5's top. Sign-off's
                  on one BUFx12f. With the gates in the RTL those     driver of every SRAM clock pin and fails when   rtl and equiv checks.
                  pins sit on the gates' outputs, so the script       it is not a gate.
                  lifts them off, the gates drive nothing and their
                  clock pins join the register tree as sinks. The
                  SRAMs then run ungated, 6.4 of the 8.2 mW is lost,
                  and only sign-off's rtl check, which compares
                  macros at their pins, sees it after routing.
R14-2   high      Each SRAM gate is the wrapper's ICGx1, which the    Each pin's gate replaces the SRAM's buffer and  ``make report-clocks`` (SRAM
                  flow may not resize because its dont-use list       stands under its pin, swapped by the clock      pins at both corners),
                  holds every ICG. Driving one 25 fF pin it takes     script to ICGx8DC (50 ps at SS, 11 ps ahead of  sign-off's slack and
                  203 ps with 399 ps of slew at SS (86 ps at FF).     the buffer) or ICGx5 (14 ps behind it). The     electrical checks, and the
                  Behind the BUFx12f the pins then move 175 ps later  branch loop fails when the pins lie outside 30  first layout's record with the
                  at SS and 74 ps at FF, and even an ICGx5 there      to 60 ps ahead of the registers, on either      read data and SRAM input
                  adds 48 and 26 ps. Today the pins lead the          side.                                           figures.
                  registers' mean by 28 to 38 ps at SS (237.0 to
                  247.0 ps against 275.2 ps) and 10 to 20 ps at FF,
                  with no delay buffer on the branch, and the branch
                  loop can only add delay. Read data into
                  ``mimo_data`` has +37.6 ps at SS, so it ends at
                  -13 ps (ICGx5) to -146 ps (ICGx1). At FF 510 of
                  the 936 SRAM inputs hold by less than 50 ps (worst
                  +21.9 ps), so about 5 (ICGx5) to 750 (ICGx1) of
                  them need more hold delay.
R14-3   high      Where the pins keep their arrival, a gate's clock   Gate ``rclk`` by ``running & (&written)`` and   Sign-off's slack at SS and FF,
                  pin is one gate delay (about 60 ps at SS) ahead of  each line's ``wclk`` by its ``valid[i]``,       with the worst gate enable
                  them, and its enable needs 70 to 80 ps of setup     which are one or two gates from registers. On   checks in the record. ``make
                  against the macro's 50 ps. ``read`` reaches         the workload they are high on exactly as many   report-activity`` for each
                  ``ren_in`` with +58.0 ps at SS and ``write[i]``     cycles as ``read`` (6,670 of 7,321) and within  gate's enable share.
                  reaches ``wen_in`` with +85.7 ps, through the       one cycle of each ``write[i]``, so the saving
                  lead, delay and restart logic, so at the gates      stays. The ports keep ``read`` and
                  they come to about -26 ps and +2 ps.                ``write[i]``, so a clocked idle cycle changes
                                                                      nothing. Hold at FF is positive, because each
                                                                      gate's clock pin is ahead of every register
                                                                      that launches its enable.
R14-4   medium    The top's worst setup paths start at registers      The top's copies are made before the tree, as   ``make report-clocks`` at both
                  that the plan gates: the queue entries to the       the lane's are, with their gated nets skipped,  corners and sign-off's slack
                  cross terms at +16.7 ps at SS, the settings to the  so that each copy stands in for a leaf buffer.  at SS on the first layout.
                  loop filter at +28.6 ps (``loop_gain`` to           In the lane the builder put all 2,112 gated     Reasoning only until then.
                  ``integral_lane``) and the access fields to the     flops three cells from the pin, as deep as the
                  coefficients at +57.2 ps (``access_addr`` to        rest. An ICGx5 with 16 flops takes 58 ps at SS
                  ``coef_up``). A copy that the tree builder takes    against 54 to 64 ps for today's leaf buffers
                  as a plain sink hangs under a leaf buffer and       with 42 to 46 flops. The record compares the
                  clocks its 16 flops one gate delay later, about 58  gated flops' arrival with that of their
                  ps at SS, which fails the first two.                ungated neighbours.
R14-5   low       The lane's copy step orders a gate's flops along    The top's copy step follows a flop's scan mux   The copy step's log (groups
                  their SI pins. The settings and ``lane_ctrl`` are   as the stitch does, or groups by place, and     and their spans) in the first
                  DFFASRHQNx1 flops with a scan mux and no SI (the    leaves the SRAM gates alone.                    layout's record. Sign-off's
                  55 settings flops of the placed top spread over 52                                                  slack.
                  by 23 um), so no chain order is found and the
                  groups of 16 are cut in database order. A copy
                  then stands at the centre of flops up to 50 um
                  apart, on paths with +28.6 ps. The step also takes
                  every ICG, so it would copy the SRAM gates, which
                  have no flops.
R14-6   medium    The gate of the access fields and ``ack_rdata``     Every gated register keeps its own load         Sign-off's crossings check on
                  opens on ``access_start`` or ``access_valid``,      condition: the access fields on                 that build (``--only``).
                  wider than either group's own load. If the RTL      ``access_start``, ``ack_rdata`` on              ``registers`` and
                  leans on the gate for the load, ``ack_rdata``       ``access_valid``, each setting on its own       ``core_reset_access``.
                  takes the read data of the previous address in the  write, ``lane_ctrl[n]`` on ``ctrl_send[n]``
                  ``access_start`` cycle, and the access fields lose  and entry e on its load or a pop. The gate
                  the load mux that marks the qualified crossing      only adds the clock enable. The crossing check
                  from ``req_*``. A gated register at the capture     is run on the first gated build, before its
                  end of a crossing is new here, since the lane's     layout.
                  gated entries only launch.
R14-7   medium    Of the 651 cycles on which the SRAM ports idle in   The power section gives both figures, the       ``make report-activity`` with
                  the workload, 543 come before the deskew start      window's for the goal and the running one, and  a window from the deskew
                  (482 ns into the 6,508 ns window, with the reset    the README's power comparison says which is     start, which the report needs
                  over at 20.6 ns), and only 108, 1.6% of the         which. The weighing against 10% uses the        as a new option, beside the
                  running cycles, come while the lines run. In        running figure.                                 whole run.
                  running use the SRAM saving is about 1.2 mW, not
                  6.4 mW, and the plan's total about 3.0 mW (1.8%),
                  not 8.2 mW (5.0%). The goal is judged on the same
                  window and can be met, but the figure that the
                  customer compares is mostly the bench's start-up.
R14-8   medium    The lane's goal is 9.361 mW against release 1.5's   The plan states that the lane's RTL, spares     The lane's goals check in the
                  9.36023 mW, a margin of 0.8 uW. One spare flop on   and layout inputs stay as release 1.5's, and    release run, and a comparison
                  the lane's tree costs about 0.84 uW of clock pin    the record shows the lane's final netlist       of the lane's final netlist
                  power (3.121 mW over 3,729 registers), and 1% of    unchanged. If the lane's spares change, the     with release 1.5's in the
                  the lane's clock network is 14 uW. The change       lane's goal carries their estimated cost        record.
                  request revises the spare mix, which the lane       before its first layout.
                  shares, so any change of the lane's layout can
                  miss the goal with no cause in the plan, and a
                  goal is never moved after a run.
R14-9   low       Every gated register keeps its own load and every   One RTL assertion for each gate ties its        Sign-off's mutants check, and
                  macro its port enables, so a gate changes only      enable to the loads that it serves, from both   ``[[fault]]`` rows in the
                  power. A mutant that widens an enable (a term held  sides, so that a widened or narrowed enable     top's configuration that drop
                  at 1, or ``running & (&written)`` cut to            fails the bench.                                each enable term in turn
                  ``running``) passes every bench run, and the                                                        (``fails = "bench"``).
                  sample of 20 control mutants at 70% can draw
                  several.
R14-10  none      Worked and held. From run 23, the SRAM clock pins'  None needed.                                    ``make report-power`` and
                  72.627 mW idle on 8.89% (read) and 8.87% (write)                                                    ``make report-activity`` on
                  of cycles gives 6.45 mW. The queues' 1,024 flops                                                    the first gated layout, and
                  at 1.555 uW each (8.708 mW over 5,599 bits), shut                                                   the top's goals check.
                  on 61.5, 73.8, 86.1 and 100% of cycles, give 1.28
                  mW. The register file's 192 gated bits give 0.30
                  mW, and the plan's own leaf share gives 0.38 mW
                  for the clock nets against its 0.3 mW. The sum is
                  8.4 mW against the plan's 8.2 mW, and 156.61 mW is
                  164.812 mW less 8.2 mW. Sign-off's power check
                  follows gated clocks from the simulation, as the
                  lane's 9.360 mW with its gated entries shows.
R14-11  none      Worked and held. Every assignment of every gated    None needed.                                    ``workload``,
                  register was taken through its gate. Queue entry e                                                  ``workload_slow``,
                  loads on ``write`` with ``kept == e`` or moves on                                                   ``registers``,
                  ``pop``, has no reset, and a flush blocks both                                                      ``deskew_limits``,
                  push and pop. The settings load only on write                                                       ``lane_ahead`` and the
                  decodes that all contain ``write``, and their                                                       ``[[fault]]`` rows of R14-9.
                  reset is asynchronous. The access fields load on
                  ``access_start``, ``ack_rdata`` on
                  ``access_valid`` and ``lane_ctrl[n]`` on
                  ``ctrl_send[n]``. Each SRAM's ``wen_in`` and
                  ``ren_in`` stay the exact enables, and the model's
                  read of the written address looks at ``wen_in`` at
                  the ``rclk`` edge whatever ``wclk`` does, so that
                  X case is unchanged.
R14-12  none      Worked and held. Under ``rst_core_n`` every enable  None needed.                                    ``reset_core``,
                  comes from registers that reset to a shut gate                                                      ``core_reset_access``,
                  (``access_valid``, ``core_state``, ``loop_set_q``,                                                  ``reset_cfg``,
                  ``running``, ``in_valid`` and ``strip_valid``),                                                     ``unlisted_address``,
                  except that of ``lane_ctrl``, which opens while                                                     ``reset_phy``,
                  ``ctrl_pending`` is set on flops that the                                                           ``lane_reset_edge``,
                  asynchronous reset holds. After the release every                                                   ``late_lane`` and
                  gate stays shut until its first load.                                                               ``lane_down``.
                  ``rst_cfg_n`` alone drops ``cfg_up`` and so
                  ``access_start``, and an access already started
                  ends with its gate. ``phy{n}_rst_n`` drops
                  ``lane_up``, which takes ``write`` and ``read`` to
                  0 in the same cycle through the restart, and the
                  loop set's change stops pushes and pops by the
                  next cycle. Foreign resets act only synchronously,
                  and a latch-based gate cannot glitch while its
                  clock is low.
R14-13  none      Worked and held. Every enable is a ``clk_core``     None needed.                                    ``registers`` (``rclk0`` held
                  signal, and a stopped ``rclk`` reaches the top                                                      after an overflow),
                  only through the read side's ``lane_valid`` and                                                     ``reset_phy`` (``rclk3``
                  ``lane_up``. With ``rclk0`` held, lane 0's lead                                                     stopped in its reset),
                  drains until reads stop, the other lines fill                                                       ``overflow_reset_edge`` and
                  until a full line restarts them, and after that                                                     ``deskew_limits``.
                  restart the read gates stay shut and ``wen_in``
                  low until lane 0 delivers again. The write gates
                  of R14-3 keep clocking the running lanes' macros
                  with ``wen_in`` low meanwhile, which costs power
                  only. At D = 0 a lane may lead by up to 63 words
                  and at D = 58 by up to 5 before a write restarts
                  the lines, and a ``DELAY`` write or a restart
                  changes only which cycles enable the ports. The
                  lane's own gates restart clean whichever phase
                  ``rclk`` stopped in.
R14-14  none      Worked and held. In shift ``scan_en`` opens every   None needed.                                    The scan shift simulation of
                  gate and the gated flops shift. The stitch keeps                                                    all 52 chains, the floorplan
                  each gate's flops whole on one chain in place                                                       check's chain trace and
                  order, and the four queue groups of 256 and the                                                     sign-off's shift mode timing
                  register file's three fit the eleven ``clk_core``                                                   on the first gated layout.
                  chains under 600. In capture (``scan_en`` low,
                  ``test_mode`` high) each gate follows its enable,
                  which comes from chain flops, and each gated flop
                  keeps its own hold mux. An SRAM gate clocks its
                  macro in shift as the plain branch does today.
R14-15  none      Worked and held. The gate model's latch starts      None needed.                                    ``make sim-xcheck``,
                  unknown and takes its enable in the first low                                                       sign-off's gatesim (three
                  clock phase, and the four-state check holds every                                                   random starts and all ones),
                  reset from time 0, so each enable is known from                                                     and ``workload`` and
                  the edge that resets the synchronizers. Before                                                      ``deskew_limits`` on the RTL
                  that an unknown gated clock reaches only flops in                                                   and the netlists.
                  reset, registers with no reset, or SRAM ports
                  whose unknown enables neither write nor read. In
                  zero-delay simulation the gated ``rclk`` edge
                  falls in the same time step as ``clk_core``'s,
                  before any nonblocking update, so the model reads
                  the old address and enable and ``mimo_data`` takes
                  the old read data, as the lane's gated entries
                  already take data from ungated registers in the
                  locked bench.
R14-16  none      Worked and held, given R14-2 and R14-4.             None needed.                                    ``make report-clocks`` and
                  ``clk_core`` reaches the registers at 237.1 to                                                      sign-off's clocks and slack
                  282.0 ps with 45.0 ps of flat skew at SS and at                                                     checks at both corners.
                  140.6 to 167.4 ps with 26.8 ps at FF, against 600
                  ps and 100 ps. Copies at the leaf level move a
                  gated flop by about 10 ps, and the SRAM pins are
                  not in the skew figure. The queues' load select
                  reaches the entries' muxes by 940 ps at SS through
                  a fan-out of 256, where a copy needs its enable by
                  about 985 ps with a sixteenth of that fan-out, and
                  the register file's enables come from a few local
                  flops. Hold on each enable at FF is positive by
                  about 60 ps, because the gate's clock pin is ahead
                  of the registers that launch it. ``scan_en``
                  reaches the test pins within its one-period bound
                  (at most 680 ps at SS today).
R14-17  none      Worked and held. The timer checks each gate's       None needed.                                    Sign-off's sdc, constrained,
                  enable and test pin by the kit's own setup and                                                      exceptions, equiv and rtl
                  hold arcs for the cell, so no constraint is added.                                                  checks, and the floorplan
                  ``scan_en`` already has its one-period bound with                                                   check's utilization.
                  no hold check, and ``test_mode`` stays at 0 in
                  functional mode. The copies share the gate's
                  enable, test and clock nets, as the lane's do, so
                  the equivalence checks see one gate. The copies
                  and SRAM gates add about 25 um2 net (0.15 points
                  of 17,025 um2), plus any hold cells of R14-2.
======  ========  ==================================================  ==============================================  ==============================

The change as made differs from the plan that this review saw in five ways,
each from a row above or from the first trial layouts (runs/24-power.rst).
The SRAM gates take the wider enables of R14-3, and the ports keep their own.
Each SRAM pin's gate is an ICGx8DC below its SRAM, and one buffer for each
delay line drives that line's six gates. With one buffer for all 24 gates
the ICGx8DC's clock pins (5.6 fF each) made the pins 19 ps late, and an
ICGx5 with line buffers left the pins 20.0 ps ahead, but drove them at 101.8
ps of slew over the SRAMs, past the floorplan's 100 ps bound (run 25a). With
the ICGx8DC and line buffers the pins reach 28.8 ps ahead of the registers'
mean at SS after the tree, as the merged base's buffers did (28.2 ps), so
the clock step holds them 20 to 60 ps ahead rather than the 30 to 60 ps of
R14-2, which the merged base itself missed. Flops with no scan input pin are
grouped by place (R14-5). The gates
of the settings and of ``lane_ctrl``, whose flops have a reset, also open
while the core reset is asserted: the first testbench run in the sign-off
command's simulator, which starts each signal at 0 or 1, saw no edge on the
core reset and left the settings unreset, so ``registers`` read 0x000 for
``CONTROL`` (R14-12 counted on the reset's edge). R14-9's assertions check
one side only, that each load comes with its gate open, and the faults of
R14-9 drop or shut each enable and drop the reset term.

1.2 GHz speed grade (R-15)
==========================

A review that had no part in the plan worked the speed grade's plan (the
specification's speed grades) through before any layout of it: each failing
class's fix against its paths at SS, hold at FF after SLVT, the Gray buses
and crossings at the grade's bound, the latency budget, scan shift and the
clock gates' enables, the SLVT share and the power estimates. Its figures
come from flat timing of release 1.6's routed design with the 1.2 GHz
constraints, with cells swapped in the timer alone (no placement, sizing or
new extraction), so every swap gain is an estimate for a new layout. The
base-grade and power figures are reasoning only, and the review ran no flow,
sign-off, Gray-bus or power report.

=======  ========  ==============================================  ==========================================  ============================
ID       Severity  Failing case                                    Fix                                         Test or run
=======  ========  ==============================================  ==========================================  ============================
R15-1    high      Logic classes: SLVT on a third of a path's      The plan counts the swap by endpoint cone,  ``make report-flat`` at both
                   cells does not close them. The Liberty ratios   not by path: about 170 cells a lane and     grades (per class),
                   hold (LVT to SLVT 15 to 20% less delay at SS,   4,500 at the top to reach 0 ps, more at     sign-off's slack at SS on
                   RVT to SLVT 32 to 41%), but each failing        the flow's margin. The repair must be free  the first layout, ``make
                   endpoint has many paths within a few ps of its  to swap whole fan-in cones (multiplier and  report-vt``.
                   worst. Measured flat at SS at the grade, every  cross-term trees: XNOR2, FAx1, AO22). The
                   combinational cell of the worst path to SLVT:   share and power rows below follow from
                   slicer -19.7 to +75.0, timing error -27.1 to    these counts.
                   +10.5, cross terms -34.9 to -23.5, correction
                   -41.1 to -33.3 ps. The third of its cells with
                   the most delay: -7.0, -17.0, -31.4, -39.1 ps.
                   Swapping every cell on the five worst paths of
                   each failing endpoint, repeated until met,
                   closed the lane's classes at 165 cells a lane
                   and the top's at 4,546 cells in five passes (0
                   ps margin, no sizing).
R15-2    high      Lane inputs (-50.1 ps flat, -35.9 ps in the     Build the PHY inputs' hold delay from SLVT  Sign-off's slack at SS and
                   lane). The hold explanation is right: the flat  delay cells (HB1xp67 to HB4xp67 in SLVT)    FF of both levels and both
                   FF hold slack of the worst path is +113.2 ps    at both levels. Measured on the worst       grades (the top's PHY hold,
                   (+72.1 ps over every PHY input), while the      path, SLVT cells give 245.9 ps at SS for    the lane's ``phy_data``),
                   top's check from the port edge leaves +1.0 ps   105.8 at FF (ratio 2.32), LVT 306.6 for     ``make report-flat`` at both
                   against the lane view's 45.4 ps hold time, so   119.6 (2.56). At the same FF delay the      grades.
                   the delay serves only the top's check. The      chain costs about 336 ps at SS, about 78
                   root and level-one estimate is sound but        ps less (estimate; LVT about 44). With the
                   short. Measured, 14 ``rclk`` buffers a lane to  root and level-one swap that is about 110
                   SLVT: FF clock arrival at the input register    ps against the 50.1 ps miss. The second
                   108.2 to 97.7 ps (-10.5, plan 12), flat SS      attempt's clock move is bounded by the
                   setup -50.1 to -40.7 ps with the delay cells    grade's port rule, 42.3 ps on ``rclk``
                   kept. The path's delay cells take 414.5 ps at   (41.7 on ``clk_core``), not 45.2.
                   SS for 144.6 ps at FF (ratio 2.87), so 10.5 ps
                   less at FF is about 30 ps at SS, about 40 ps
                   in all. A plain SLVT swap of the path's delay
                   cells is no fix: FF delay falls 38.8 ps and
                   the top's hold fails.
R15-3    medium    Hold at FF after SLVT. Combinational swaps      Keep flops, clock gates and the kit's       Sign-off's hold at FF in
                   cost little: the 5,206 cells of R15-1 moved     delay cells of other paths out of the Vt    both modes at both grades,
                   the flat FF hold from +7.4 to +5.7 ps, with no  swap (a dont-swap list), and run hold       lane and top, against +8.9
                   failing endpoint. A swapped flop does not: the  repair on the shift mode too. Base-grade    and +0.89 ps.
                   scan path ``u_timing_error.out_word[246]`` to   hold is judged against release 1.6 as the
                   ``[245]`` went from +12.0 to -1.7 ps with its   job states.
                   launch flop in SLVT (SDFHx1 clock to output at
                   FF 47.3 ps RVT, 32.5 SLVT), the cause of trial
                   26S's -4.6 ps. The top's hold is +0.89 ps
                   today.
R15-4    low       Gray buses and crossings at 833.3 ps. Measured  None needed for the bound. The reset        ``make report-gray`` at both
                   flat at SS: write pointers slack 412.3 ps of    synchronizers' paths are the ones to watch  corners and grades,
                   600 (about 188 ps of delay), read pointers      after repair.                               sign-off's slack at SS on
                   378.6, elastic-buffer words 422.1. Closest:                                                 the bounded paths.
                   the lane's core reset synchronizers +60.0
                   (``u_rst_core``) and +61.4 ps
                   (``u_rst_event``), ``scan_en`` +97.1,
                   ``lane_ctrl`` +97.4, ``cfg_rdata`` +201.4.
                   Every other crossing is over 300 ps. The top's
                   share of the reset and ``scan_en`` bounds fell
                   from 488.9 to 433.3 ps while the lane keeps
                   400 ps. Bit-to-bit spread was not measured.
R15-5    none      Latency budget worked again. ``rclk`` to        None needed.                                The bench's ``FIGURE
                   ``clk_core`` is 846.7 / 833.3 = 1.016, the                                                  loop_latency_cycles``.
                   same as 903.2 / 888.9, so the lane rows stay
                   5.08 and 1.0. The synchronizer's 600 ps is
                   0.72 cycles, so the write pointer row is 4.72.
                   5.08 + 1.0 + 4.72 + 11 = 21.80 cycles of 22
                   (the plan's 21.82 uses the rounded 5.1). The
                   clock ratio is the same at both grades, so the
                   bench's cycle count cannot differ.
R15-6    low       Scan shift and gate enables. Shift runs at 10   Swap the LVT cells of the ``lead`` to       Sign-off's slack at SS and
                   ns at both grades and met at the grade (26F:    read-gate path, and leave the gates         FF on the gate enables at
                   SS +378.6, FF +7.4 ps). Gate enables measured   themselves (ICGx8DC) out of the swap so     both grades, ``make
                   flat at the grade: SS worst -0.8 ps             that the SRAM clock lead window stays as    report-clocks`` (SRAM lead),
                   (``u_deskew`` read gate, line 3 SRAM 2, from    derived. Record the worst enable at both    scan shift simulation.
                   ``u_deskew.lead[0]``), and three more read      grades and corners.
                   gates within +1.5 ps, queue entry gates +25.2.
                   FF hold worst +102.9 (lane entry gate copy)
                   and +104.9 ps (SRAM write gate). The base
                   grade gains about 54 ps at SS (estimate).
R15-7    low       SLVT share. The plan expects 3% a lane and 3    State the share from the cone count: about  ``make report-vt`` per level
                   to 5% at the top. Measured to 0 ps: 165 cells   2% a lane, 10% at the top, 10% for the      and for the whole design.
                   a lane (1.3% of 13,065) and 4,546 at the top    whole design.
                   (9.4% of 48,270). With 56 clock buffers and
                   SLVT delay cells on the PHY inputs (about
                   4,600, estimate) the whole design is near 10%,
                   well under 35%.
R15-8    high      Power goals can be missed by the plan itself.   Estimate again before the goals are set:    Sign-off's power at TT at
                   Base figures check (9.3602 + 0.18 = 9.540,      swap counts from R15-1, the PHY delay       both grades on the first
                   156.57 + 1.10 + 0.72 = 158.39, within 9.547     cells of R15-2 and a stated draw            layout, ``make
                   and 159.70). But the top swap is 4,546 cells,   allowance, held within 2% (9.547, 159.70).  report-power``.
                   not 2,000: at 0.3 uW a cell that is 1.36 mW,    Round the grade goals up from the scaled
                   0.76 above the plan, so 159.15 mW against a     estimate.
                   goal of 158.39. The PHY delay cells, a new
                   synthesis draw (0.55 mW in release 1.6) and a
                   lane rebuilt for the first time since release
                   1.5 have no allowance. The lane grade goal
                   10.17 is below the plan's own (9.54 - 0.01) x
                   1.0667 + 0.01 = 10.175.
R15-9    medium    Top launch skew. In the worst correction path,  Balance or split the heavily loaded leaves  ``make report-clocks`` at
                   ``u_xtalk.at_floor[1]`` (asynchronous reset,    at the top (or SLVT leaf buffers on the     both corners, sign-off's
                   not gated) is clocked at 268.8 ps through a     failing classes' launch leaves), with any   slack at SS and FF at the
                   level-one BUFx16f and a leaf BUFx8 with 31      skew stated as a bound. ``clk_core`` skew   top.
                   sinks (72.9 ps). The capturing scan flop gets   is 53.2 of 100 ps. Check hold, which is
                   220.7 ps through a BUFx24 and a BUFx6f with 26  +0.89 ps.
                   sinks (50.0). That is 48 ps against a 41.1 ps
                   miss, with only 13.3 ps of common path. The
                   plan's cause (the gates of release 1.6) does
                   not fit this path.
R15-10   medium    Lane budgets the plan leaves out. The lane      Add both to the plan: derive again the      Sign-off's slack and
                   misses -7.2 and -1.1 ps on ``phase_code`` to    split of the 808.3 ps between lane and      min_period at SS, lane and
                   ``phy_phase`` (the 560 ps budget leaves the     top, or fix the lane path. The lane's       top, at both grades.
                   lane 248.3 ps at the grade, 302.2 at the        logic swap (R15-1) must close the model's
                   base). The top's min_period check of each       min_period with margin.
                   lane's ``rclk`` pin misses by 27.4 ps (874.1
                   against 846.7 ps), which is the lane's own
                   slowest register path.
=======  ========  ==============================================  ==========================================  ============================

The plan was changed before its first layout in four ways, from R15-1, R15-3
and R15-8: registers, latches and clock gates are kept out of SLVT, the
timing repairs swap whole paths and not a third of each, the SLVT share is
expected near 10%, and the power goals were derived again with the measured
swap counts and a draw allowance, at the 2% bound. R15-2's SLVT delay cells
on the PHY inputs and R15-9's leaf balance are the second attempt's, and
R15-10's lane budgets are in the timing table.

Lane control across resets (R-16)
=================================

A review that had no part in the change worked release 1.6.1's lane control
and lane start through: the lane's ``lane_ctrl`` copy, acknowledge and toggle
synchronizer in the core reset, the top sending only after a write, streaming
from the first word in, and the level tracker without its update over a gap.
It worked core resets of one and two core periods with ``rclk`` running and
stopped and the PHY reset high and low, a core reset over a send in flight,
PHY resets with writes during them, scan mode, every restart cause with the
new streaming rule and ``PD_SYMBOLS`` 24's use of the previous word, and ran
two such core-reset cases on the testbench at ``PD_SYMBOLS`` 16 and 24. It
ran no gate-level, four-state or scan simulation and estimated no MTBF.

=======  ========  ==============================================  ==========================================  ============================
ID       Severity  Failing case                                    Fix                                         Test or run
=======  ========  ==============================================  ==========================================  ============================
R16-1    minor     A core reset near an ``rclk`` edge clears the   None in release 1.6.1. Every outcome        None: RTL simulation cannot
                   toggle synchronizer and ``ctrl_ack``            without metastability is harmless (one      show it. The reset-crossing
                   asynchronously, so ``capture`` can glitch into  more restart, or the restart that           report lists its path
                   ``ctrl_restart``, which the PHY reset alone     ``rd_hold`` forces). The register's paths   (review R-17). Listed as
                   clears. If that register goes metastable and    to every register it feeds have at least    open in the README.
                   resolves late, ``armed`` can fall while         248 ps of slack at SS (run 28's lane), the
                   ``wr_hold`` stays low; ``write_clear`` then     time it has to resolve. A later release
                   never fires and the read side can take stale    can qualify its input with the copy's
                   entries after the hold.                         reset, or list the crossing with an MTBF.
=======  ========  ==============================================  ==========================================  ============================

The other cases showed no fault. The specification's ``lane_ctrl`` crossing
states R16-1; the comment in ``cdr_lane.sv`` still names only the pipeline
as what the early assertion can disturb.

Reset-domain crossings (R-17)
=============================

A review that had no part in the RTL took each row of the reset-crossing table
of run 28's netlists (the specification's reset-domain crossings) and worked
through what happens when that reset asserts at any time against the
target's clock, with a metastable target and a pulse shorter than a clock
cycle. It read the RTL, the documents and the routed lane netlist, ran no
simulation or timer, and estimated no MTBF. It found the report following
the scan muxes' scan inputs, which added two scan-only targets to the lane's
row into ``u_rst_rclk`` registers. The report now leaves them out.

=======  ========  ==============================================  ==========================================  ============================
ID       Severity  Failing case                                    Fix                                         Test or run
=======  ========  ==============================================  ==========================================  ============================
R17-1    minor     A PHY reset clears the registers that form the  None in release 1.6.1. A timing check on    None: RTL simulation cannot
                   lane's ``write`` at any time. If the change     the routed lane that rules out the overlap  show it, and no such timing
                   meets the elastic-buffer entry gates' latches   of the two capture windows, or a later      check exists. Listed as open
                   at a rising edge, the entry can load a mix of   release that lets the PHY reset reach       in the README.
                   words while the write pointer still steps, and  ``write`` only at ``rclk`` edges.
                   if the Gray bit reaches ``clk_core`` an edge
                   before ``wr_hold`` does, the read side reads
                   that entry once. One corrupted ``lane_word``
                   then reaches the top with ``lane_valid`` and
                   ``lane_up`` high. It disturbs the crosstalk
                   stage and the loop filter once (under 0.01
                   code of phase) and never the MIMO bus.
R17-2    minor     The lane's ``read_clear`` is formed from        None in release 1.6.1. A later release      None: no check guards the
                   ``rd_hold`` and ``settle_count``, which the     forms the clear in one register, whose      cell order. Listed as open
                   core reset sets together. If ``rd_hold``        only change at a reset is from 1 to 0 with  in the README.
                   changes first, the clear pulses and can clear   the pointer already 0.
                   several bits of the Gray read pointer at once,
                   and the write side can then see a full buffer
                   and set a false overflow flag after a short
                   core reset. In run 28's netlist one more
                   inverter on ``rd_hold``'s side makes the race
                   go the safe way, which rests on the
                   synthesized cells.
R17-3    minor     The documents did not say which outputs change  The interface names the outputs that        Document review.
                   at a reset's assertion, the integration notes   change at any time when their reset
                   said that the gates cannot glitch, and no       asserts and gives every reset a minimum
                   minimum low time was given for                  low time of one period of its own clock,
                   ``phy{n}_rst_n`` and ``rst_cfg_n``.             and the integration notes limit the gates'
                                                                   claim to their timed enables.
R17-4    minor     The specification said that the register        The specification names the three flops     Document review.
                   port's take is decided in one flop. It reaches  and why every mix serves the request once,
                   ``pending``, ``sent`` and ``req_toggle``,       and the interface names the read data that
                   which can resolve differently, and one mix      ``cfg_rdata`` can take.
                   lets ``cfg_rdata`` take the last served
                   access's read data during a core reset without
                   ``cfg_ack``.
R17-5    minor     The specification named only the pipeline and   The ``lane_ctrl`` crossing names both. The  Document review.
                   the restart compare as what a core reset's      ``wr_hold`` path is harmless and the other
                   early assertion reaches through the             has R16-1's outcome.
                   ``lane_ctrl`` copy. The copy's enable also
                   reaches ``wr_hold``, and the top's clear of
                   ``lane_ctrl`` reaches the restart compare in a
                   capture cycle.
=======  ========  ==============================================  ==========================================  ============================

The other rows showed no fault. Not established: whether the two capture
windows of R17-1 can overlap, the margin of R17-2's race, and how the SRAM
model behaves on a runt clock.
