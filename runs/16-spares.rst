================================================
Run 16: spare cells at both levels, release 1.4
================================================

Release 1.4 is the re-spin after ECO 1: the ECO's RTL and bench are in
rtl/ and tb/, both levels are built again from them, and both carry spare
cells for a later change in metal alone (the specification's spare-cell
section). The trials below were made on the working tree between commits
1508769 and 9e5ee5f in one build folder, each a rebuild of the level from
placement with the stated plan, and judged by the flow's final report, the
floorplan check and the spare report. Trial 16g is the layout of commit
a7299d0, which run 17 rebuilt from a clean clone.

Placement
=========

The hook runs after the scan stitch, in the flow's global placement, and
starts each cluster at a centre that a k-means of its group's registers gives,
moved to the middle of its members' bounding box and then onto the nearest
register. Legalization later puts the 24 cells into rows around it. Three
faults of the first trials shaped the script and the plan:

- Global placement still had some of the top's registers over the lanes, so
  five of the first twelve centres stood inside a lane, and legalization
  carried those clusters away from their registers (16b: reach up to 51.7 um
  against 45). Registers over a macro are no longer centres, nor are those in
  the south strip under the lanes, which holds the PHY inputs' hold delay.
- One flop of each lane cluster on ``clk_core`` spread that tree's sinks over
  the whole lane, and its mean insertion rose from 110 to 122.8 ps, outside the
  105 +/- 15 ps that the top balances against (16b). The lane's ``clk_core``
  spares now stand in one cluster among the read side's registers (108.8 ps).
- The spares took the lane to 58.2% (16c). Its hold repair had used plain
  buffers, 851 cells and 72 um2 at release 1.3, because the general bar on
  the kit's ``*xp*`` cells also bars its delay cells. From the tree on the
  lane now may use them, as the top does, and the lane came to 57.5% (16d).
  A first try (16a') also let the resizer swap 70 output-port buffers for
  HB1xp67, whose 230 ps slew at the 10 fF port load slows the lane's outputs,
  so the port buffers are held at their placed size from the tree on.

Results
=======

=====  ==============================  ========  ===========  ========  ==========  ==========  ==================
Trial  Plan                            Lane      Lane setup,  Top       Top setup,  Top hold,   Top global route
                                       routed    final rpt    routed    final rpt   FF, final   overflow
=====  ==============================  ========  ===========  ========  ==========  ==========  ==================
15     release 1.3, no spares          57.6%     +33.0 ps     53.8%     +6.6 ps     +4.5 ps     2 tracks
16a    top by region 2/1/4/2/3, lane   57.9%     +17.3 ps     not       +21.3 ps    +2.4 ps     1 track
       6 clusters                                             measured
16b    top port 2 and clk_core 12      not       +19.6 ps     53.7%     +27.4 ps    +1.9 ps     8 tracks
       with centres over the lanes,    measured
       lane 6 spread
16c    centres off the macros, lane    58.2%     +16.5 ps     54.7%     +6.0 ps     +2.9 ps     13 tracks
       5 + 1 on the read side
16d    lane: delay cells for hold,     57.5%     +18.5 ps     53.9%     +5.9 ps     +2.4 ps     34 tracks in 30
       port buffers held; top: no                                                               gcells
       centre in the south strip
16e    16d and no centre under the     57.5%     +18.5 ps     54.2%     +4.8 ps     +4.4 ps     39 tracks
       first SRAM pair
16f    16d again (commit 9e5ee5f)      57.5%     +18.5 ps     53.9%     +5.9 ps     +2.4 ps     34 tracks in 30
                                                                                                gcells
16g    16f with the ECO of commit      57.5%     +18.5 ps     53.9%     +5.9 ps     +1.6 ps     34 tracks in 30
       a7299d0                                                                                  gcells
=====  ==============================  ========  ===========  ========  ==========  ==========  ==================

Trial 16f reproduced 16d exactly, at 8 threads. The top's figures move more
between these trials than the spares' 39 um2 (0.23 points) would move them:
placement, repair and routing of the same netlist come out differently each
time the plan changes a few cells. Trial 16e kept every cluster away from the
column at x = 27.4 um that holds nearly all of 16d's overflow, and the
overflow grew, so the spares near it are not its cause.

Sign-off and the reports on 16f
===============================

A whole sign-off run of 16f's lane passed every check but the record, which
compares against release 1.3's figures: setup +18.9 ps and hold +8.9 ps,
against +35.5 and +9.0 at release 1.3. The lane's worst setup path is a PHY
input behind its hold delay, whose window the spares' 18 sinks on the lane's
trees moved by a few picoseconds. A sign-off run of 16f's top, stopped
before its rule deck, passed every check it reached, equivalence,
structure, crossings, clocks, electrical and power among them, with setup
+11.2 ps (release 1.3: +11.2) and hold +1.9 ps (+3.9), the hold at a lane's
scan input. Its timing read the path through the copy's clear arc from ``rst_core_n``
to ``req_toggle`` at 711.1 ps at SS (slack +151.1 ps against the bound of
888.9 ps) and 343.8 ps at FF (+532.9 ps). On release 1.3's top the same
constraints read 667.9 ps at SS and left every other slack figure as it was
(+11.2 ps setup, +3.9 ps hold). The three planted
faults of the register port each failed the bench (``--only faults``).

The project's reports on 16f failed in three places:

- Flat timing missed setup at SS by 2.5 ps on eight PHY inputs of lane 0,
  which run through the top's hold delay and then the lane's own
  (``HB4xp67``, 105 ps at SS). The lane view's hold at the lane's PHY pins
  counts from the port's edge, as the top's budget does, and flat timing,
  which counts from the lanes' registers, gave those pins 117 ps of hold at
  FF. The top's ECO trims the PHY chains while each pin keeps a set hold at
  FF, and keeping 3 ps there instead of 6 (1,151 cells made smaller, 782
  before) gave flat func setup +5.8 ps and FF hold +8.6 ps.
- One net over an SRAM (``net8685``, a BUFx3 driving a long two-pin route
  3.4 um over the SRAM) read 117.7 ps against the 100 ps bound, after the
  ECO's third round had routed it again. A fourth round now repairs what
  comes within 10% of the bound after the third (one net, three rerouted).
  The worst such net then read 90.2 ps.
- The global-route stage left 34 tracks of overflow in 30 gcells, against 2
  at release 1.2. ``global_route_top`` is back in signoff/pending.

Spare report
============

16g at the top, from ``make check-top-final``::

  port             75   45.0    12.2   10.5   10.8   14.0   13.5   14.1   13.7   14.3   13.0   13.4   12.6
  regfile         266   45.0    28.4   29.7   30.1   27.1   27.5   27.9   28.9   29.3   29.6   29.8   30.3
  xtalk          2495   45.0    31.6   32.7   32.5   35.1   34.8   33.9   33.7   34.2   33.2   32.2   33.9
  filter          390   45.0    28.3   29.4   29.3   29.9   29.8   29.6   30.2   29.8   30.1   29.9   30.2
  deskew         2222   45.0    34.3   35.7   36.2   36.0   35.7   34.6   34.4   34.0   33.3   34.3   35.3
  exempt           76      -   104.2 um to the nearest spare, at u_xtalk.g_lane\[1\].u_queue.entry\[230\]$_DFFE_PP_ (no bound)
  PASS: counts: 336 of 336 planned spares in place (2 groups, 14 clusters)
  PASS: flop clocks: 42 spare flops reach their planned clock port through 2 to 5 buffers and inverters
  spare report: PASS, 15 items

The lane's worst reach is 32.4 um (NOR2, elastic buffer) against 36. Each
kind's column is the largest distance, along x plus along y, from a register
of the region to the nearest spare of that kind.

Not checked
===========

- No metal-only change was tried on the spares, so the review's questions
  on timing at the reach, the mix and the flow of such a change (design
  review R12-1 and R12-3 to R12-8) stay open.
- The 76 registers in the south strip are outside every reach bound.
- The spares' effect on the top's global-route overflow was judged by one
  trial (16e); the overflow's cause in the band below the first SRAM pair
  was not found.
- Lane trials 16a and 16b were not put through the floorplan check, so their
  utilization is not known for 16b, and 16a's top was not measured.
