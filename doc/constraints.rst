=====================
Dalat-CDR constraints
=====================

Each level has one SDC file per mode in ``constraints/``: ``cdr_lane.func.sdc``,
``cdr_lane.shift.sdc``, ``cdr_top.func.sdc`` and ``cdr_top.shift.sdc``. Times
are in ps and loads in fF, as the ASAP7 libraries use. The same files serve
synthesis, the layout flow and sign-off. Sign-off reads the layout flat, so the
exceptions name flat register instances such as ``u_eb.wr_ptr_gray[0]``.

Clocks and modes
================

All clocks are asynchronous to each other in both modes. No clock groups are
declared, so every path between two clocks is either bounded by an exception
below or timed as an ordinary path, and nothing is left out by accident.

======================  ======================  ============  =======================  =============
Clock                   Port                    Period, func  Setup uncertainty, func  Period, shift
======================  ======================  ============  =======================  =============
``clk_core``            ``clk_core``            888.9         26.7                     10000
``rclk0`` to ``rclk3``  ``rclk0`` to ``rclk3``  903.2         27.1                     10000
``rclk`` (lane)         ``rclk``                903.2         27.1                     10000
``clk_cfg``             ``clk_cfg``             10000         300                      10000
======================  ======================  ============  =======================  =============

Setup uncertainty in shift is 300 ps on every clock, and hold uncertainty is
10 ps everywhere. Both modes derate cell and net delays by 5% early and late.
The deskew SRAM (``fakeregfile_64x64``) has only a typical view, so its own
delays take 10% instead.

===============  =========================  ========================================
Setting          ``func``                   ``shift``
===============  =========================  ========================================
``scan_en``      free, bounded to 888.9 ps  held at 1
``test_mode``    held at 0                  held at 1
port budgets     as below                   the same values
reset bounds     every reset input          only ``rst_core_n`` and ``phy{n}_rst_n``
                                            to the lane pins at the top
crossing bounds  every crossing             all but ``lane_ctrl`` in the lane and the
                                            read data at the top
===============  =========================  ========================================

The functional files leave ``scan_en`` free, because the flow reads them too
and must repair hold on the shift paths as well. It is static in use and
changes only between shift and capture with the clocks held, so it is bounded
to one core period at every register, with no hold check. The top takes
488.9 ps of that period to a lane's pin, so a lane bounds its own part to
400 ps. ``test_mode`` is 0 in
functional use and is held there, which also leaves the clock gates' test pins
constant. Left free, they would end in a gating check that no clock launches.
In shift, ``test_mode`` holds every reset synchronizer off, so the reset inputs reach no register inside a level and a
bound there would match no path. At the top, ``rst_core_n`` and
``phy{n}_rst_n`` still reach the lane pins as plain wires, and keep their
bounds.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF,
clocks and scan ports included.

Speed grades
------------

Each mode's file serves two speed grades, chosen by ``CDR_GRADE`` (a Tcl
variable set by the caller, else the environment): ``base``, the default,
is the mission's 1.125 GHz above, and ``1200`` the 1.2 GHz grade of the
specification's speed grades. The grades differ only in these values (ps):

==============================================  ========  ========
Value                                           base      1200
==============================================  ========  ========
``clk_core`` period                             888.9     833.3
``rclk`` period                                 903.2     846.7
``clk_core`` setup uncertainty                  26.7      25.0
``rclk`` setup uncertainty                      27.1      25.4
bound on crossings and asynchronous inputs      888.9     833.3
==============================================  ========  ========

Hold uncertainty, derates, port budgets and every exception's reason are the
same at both grades. Any other value of ``CDR_GRADE`` stops the file.

Top port budgets
================

The budgets count from the mean clock arrival at the port registers, which
the sign-off command's ``at_mean_arrival`` procedure gives once the clock tree
is built.

====================================================  ============  ==============  ========
Ports                                                 Clock         Max (ps)        Min (ps)
====================================================  ============  ==============  ========
``phy{n}_data``, ``phy{n}_valid``                     ``rclk{n}``   400 in          0
``phy{n}_phase``                                      ``clk_core``  450 out         0
``mimo_data``, ``mimo_valid``                         ``clk_core``  310 out         0
``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``  ``clk_cfg``   5000 in         0
``cfg_ack``, ``cfg_rdata``                            ``clk_cfg``   5000 out        0
``scan_in``, ``scan_out``                             per chain     100 in and out  0
====================================================  ============  ==============  ========

Scan bits 10n to 10n+7 belong to lane n's ``rclk`` chains, and bits 10n+8 and
10n+9 to its ``clk_core`` chains. The top's own chains take bits 40 to 50 on
``clk_core`` and bit 51 on ``clk_cfg``. The scan ports are static in functional
mode, and 100 ps keeps them timed there without steering repair.

Lane port budgets
=================

The lane is timed alone against budgets that we derive from the top's and from
the floorplan. Its south pins face the top's 4 um south strip, and its north
pins face the strip under the notch and the west block.

*PHY samples.* The top gives ``phy{n}_data`` 400 ps of input delay on
``rclk{n}``, and the lane takes that plus 250 ps for the top's own path at SS,
650 ps in all (design review R1-2). At the top ``rclk{n}`` reaches no
register, so the budget counts from the port's edge, and the samples must
still reach the lane's input registers after their clock at FF. The top
therefore adds the hold delay that the lane's ``rclk`` insertion asks at FF,
which with the port buffer and the south strip takes up to 250 ps at SS. The
flat design counts the same 400 ps from the lanes' registers, so the lane
keeps only what the top leaves it. The minimum stays at 0 ps, since the
samples never reach the lane's pins ahead of ``rclk``.

*Phase code.* The top gives ``phy{n}_phase`` 450 ps of output delay. The code
leaves the lane's south pin through a port buffer and 4 um of strip, which we
count as 30 ps, so the lane's output delay is 480 ps. That leaves
888.9 - 26.7 - 480 = 382.2 ps from the lane's mean ``clk_core`` arrival to its
pin. The lane's mean and the top's mean coincide, because the top's tree
reaches each lane's ``clk_core`` pin earlier by the lane's own insertion
delay.

*Top interface.* Every signal between a lane and the top is registered on
``clk_core`` at both ends, so one path has 888.9 - 26.7 = 862.2 ps. The lane
takes 302.2 ps (clock-to-output, up to 78 um to its north edge and a port
buffer) and the top 560 ps. The top's share is larger because its wires are
longer. For example, lane 3's north edge (x = 220 to 286 um) lies about 100 um
from the crosstalk stage at the west end of the strip, and lane 0's words
travel into the west block. Both directions therefore carry 560 ps of port
delay at the lane. For hold, each side assumes that the other level's register
may be clocked up to 50 ps away from the common mean, half of the 100 ps
``clk_core`` skew target, and credits 10 ps of the other side's
clock-to-output or wire. That gives a minimum of -40 ps.

*Resets.* A reset bound is at most one core period from the top's reset pin to
the synchronizer. Of that, the top takes up to 488.9 ps to the lane's
``phy_rst_n`` and ``core_rst_n`` pins, and the lane 400 ps from its pin to its
synchronizers.

The lane's timing model checks ``lane_ctrl``, ``lane_ctrl_toggle`` and
``phy_rst_n`` against ``rclk``, and ``core_rst_n`` against ``clk_core``. At
the top these pins therefore carry the whole bound of one core period, from
the top's register or reset pin through the model to the lane's first
register, and the lane's own SDC holds the lane's part.

==============================================================================  ============  ========================  ========
Lane ports                                                                      Clock         Max (ps)                  Min (ps)
==============================================================================  ============  ========================  ========
``phy_data``, ``phy_valid``                                                     ``rclk``      650 in                    0
``phy_phase``                                                                   ``clk_core``  480 out                   0
``phase_code``, ``lane_ctrl``, ``lane_ctrl_toggle``                             ``clk_core``  560 in                    -40
``lane_word``, ``lane_valid``, ``lane_up``, ``lane_status``, ``lane_ctrl_ack``  ``clk_core``  560 out                   -40
``scan_in``, ``scan_out``                                                       per chain     100 in and out            0
``phy_rst_n``, ``core_rst_n``                                                   none          400 to the synchronizers  none
==============================================================================  ============  ========================  ========

``lane_ctrl`` and ``lane_ctrl_toggle`` cross into ``rclk`` inside the lane.
Their bound counts from the top's register, so it includes the 560 ps of input
delay and leaves the lane 328.9 ps to its ``rclk`` capture registers.

Crossing exceptions
===================

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` and has
its hold check removed by ``set_false_path -hold``, both from the source
registers to the first register of the other domain. The bound is 600 ps for
the Gray pointers and one core period (888.9 ps) for everything else. A
project script reports each Gray bit and the bit-to-bit spread at both
corners.

The exceptions name pins, never whole cells. They start at the clock pin
(``CLK``) of each source register or at a port, and end at the data pin
(``D``) of the capture register, at the reset pin of a reset synchronizer, or
at a lane pin. A cell pattern such as ``u_control.ctrl*`` would also take the
scan mux in front of each flop with an asynchronous reset and the tie cells
named after the flop, and on a scan flop (``SDFH``) it would take ``SI`` and
``SE`` as well. The reset bounds end at ``RESET*``, which matches the reset pin
both before synthesis (``RESET``) and in the netlist (``RESETN``).

In shift, ``scan_en`` selects the scan input of every scan mux. The lane's
``u_control.ctrl`` and ``u_control.ctrl_restart`` flops and the top's
``u_cfg_port.cfg_rdata`` flops keep an asynchronous reset and sit behind
such a mux, so no path from ``lane_ctrl`` or from ``u_regfile.ack_rdata``
reaches a register, and the shift files leave those two bounds out.

=====  ================================  =======================================  ==========  ========================================
Level  From                              To                                       Bound (ps)  Reason
=====  ================================  =======================================  ==========  ========================================
top    port ``scan_en``                  every ``SE`` pin and scan mux            888.9       static test control, functional mode
                                                                                              only (see Clocks and modes)
lane   port ``scan_en``                  every ``SE`` pin and scan mux            400         the lane's part of the top's 888.9 ps,
                                                                                              as for the resets
lane   ``u_eb.wr_ptr_gray``              ``u_eb.u_sync_wr_ptr.stage1``            600         Gray pointer, one bit changes per word
lane   ``u_eb.rd_ptr_gray``              ``u_eb.u_sync_rd_ptr.stage1``            600         Gray pointer, one bit changes per word
lane   ``u_eb.g_entry*.entry``           ``u_eb.read_word``                       888.9       an entry is written on the edge that
                                                                                              moves the write pointer, and read after
                                                                                              that pointer has passed its synchronizer
lane   ``u_control.wr_hold``             ``u_sync_wr_hold.stage1``                888.9       restart level into a two-flop
                                                                                              synchronizer
lane   ``u_read_control.rd_hold``        ``u_sync_rd_hold.stage1``                888.9       restart level into a two-flop
                                                                                              synchronizer
lane   ``u_control.overflow_event``,     ``u_sync_status.stage1``                 888.9       event toggles into a two-flop
       ``u_control.loss_event``                                                               synchronizer
lane   ``u_control.ctrl_ack``            ``u_sync_ctrl_ack.stage1``               888.9       acknowledge toggle into a two-flop
                                                                                              synchronizer
lane   port ``lane_ctrl_toggle``         ``u_sync_ctrl_toggle.stage1``            888.9       toggle from a top register into a
                                                                                              two-flop synchronizer
lane   port ``lane_ctrl``                ``u_control.ctrl``,                      888.9       changed with the toggle and held until
                                         ``u_control.ctrl_restart``                           acknowledged, and taken only after the
                                                                                              synchronized toggle
lane   ports ``phy_rst_n``,              ``u_rst_rclk.stage*``,                   400         asynchronous reset into its synchronizer
       ``core_rst_n``                    ``u_rst_core.stage*``,
                                         ``u_rst_event.stage*``
top    ``u_cfg_port.req_toggle``         ``u_regfile.u_sync_req.stage1``          888.9       request toggle into a two-flop
                                                                                              synchronizer
top    ``u_cfg_port.req_addr``,          ``u_regfile.access_addr``,               888.9       changed with the toggle and held until
       ``req_we``, ``req_wdata``         ``access_we``, ``access_wdata``                      the acknowledge, and taken only after
                                                                                              the synchronized toggle
top    ``u_cfg_port.cfg_state``          ``u_regfile.u_sync_cfg_state.stage1``    888.9       reset state level into a two-flop
                                                                                              synchronizer
top    ``u_regfile.ack_toggle``          ``u_cfg_port.u_sync_ack.stage1``         888.9       acknowledge toggle into a two-flop
                                                                                              synchronizer
top    ``u_regfile.ack_rdata``           ``u_cfg_port.cfg_rdata``                 888.9       changed with the toggle and held until
                                                                                              the next access, and taken only after
                                                                                              the synchronized toggle
top    ``u_regfile.core_state``          ``u_cfg_port.u_sync_core_state.stage1``  888.9       reset state level into a two-flop
                                                                                              synchronizer
top    ports ``rst_core_n``,             ``u_rst_core.stage*``,                   888.9       asynchronous reset into its synchronizer
       ``rst_cfg_n``                     ``u_rst_cfg.stage*``
top    ports ``rst_core_n``,             lane pins ``core_rst_n``, ``phy_rst_n``  888.9       asynchronous reset, through the lane's
       ``phy{n}_rst_n``                                                                       timing model to its synchronizer
top    ``u_regfile.lane_ctrl``,          lane pins ``lane_ctrl``,                 888.9       toggle and the fields that change with
       ``u_regfile.lane_ctrl_toggle``    ``lane_ctrl_toggle``                                 it, through the lane's timing model to
                                                                                              its first ``rclk`` register
=====  ================================  =======================================  ==========  ========================================

The register port's copy of the core reset on ``clk_cfg`` (``u_rst_core_cfg``)
takes ``rst_core_n`` like the other reset synchronizers: 888.9 ps into its
``stage*`` reset pins, with no hold check. In the shift mode ``test_mode``
holds that synchronizer off, so the shift constraints have no line for it.

Register port: the copy's clear arc
-----------------------------------

The copy must hold the port's take, send and acknowledge at the first
``clk_cfg`` edge that comes one core period or more after ``rst_core_n``
falls (the interface's reset table). The path runs from the ``rst_core_n``
pin into the reset pin of the copy's last stage, through that flop's
asynchronous clear to its QN, and through the port's next-state logic to the
D pins of ``pending``, ``sent``, ``req_toggle`` and ``cfg_ack``. It is bounded
at 888.9 ps from the pin, with the setup of the capturing flop and no clock
latency, so a fall that far ahead of an edge at the ``clk_cfg`` pin is seen
at that edge, and it has no hold check.

The timer leaves every preset and clear arc untimed by default, so a bound
through one matches no path. The functional constraints therefore turn the
arcs on and disable them again with ``set_disable_timing`` on every register
with an asynchronous reset or set but the copy's last stage. The rest of the
design is timed exactly as before: the disabled arcs are the ones that were
off. Turning the arcs on without that would time each register's reset
assertion into its fan-out as a ``clk_core`` path, which is not a real path
because a synchronizer's output asserts only through its own clear. The
block runs only in a timer that has the switch (sign-off's), and the
layout tool, synthesis and the project's exception report skip it, so those
do not time or list this bound. The hand-off functional files are written by
sign-off's timer and carry the block as that timer resolved it, after the
switch as a command of its own, so a timer without the switch stops on that
line rather than leave the bound out. ``make handoff-top`` reads each of them
back with the routed top and fails unless it times ``rst_core_n`` through the
clear into every register port flop that the copy reaches, within the bound.

There are no other exceptions: no false paths between clocks, no clock
groups and no multicycle paths. No exception lies inside one clock domain,
so none needs a proof or an assertion.

Endpoints covered
=================

The table below gives, for each exception, the timing endpoints (pins) that
its paths reach on the routed layout of its level, and their kind. A bound
and its hold exception cover the same endpoints and share a row. The
``scan_en`` rows count every ``SE`` pin and every flop behind a scan mux, and
at the top also the lanes' ``scan_en`` pins and, from release 1.6, the test
pins of the top's clock gates. The top's rows that end at lane
pins count the pins of all four lanes.

``make report-exceptions`` runs ``scripts/exception_endpoints.tcl`` once for
each level and mode and writes this table. It fails when an exception names
a whole cell or a pin that none of its paths reaches, when it matches no path,
when an endpoint is not a synchronizer's first stage, a qualified capture, a
reset synchronizer or a scan enable, or when this table differs from the one
it writes.

.. Written by make report-exceptions (build/reports/exceptions.rst); do not edit by hand.

=====  ========================================================================  ==============================================================================  ===============================  ====  =======
Level  From                                                                      To                                                                              Kind                             func  shift
=====  ========================================================================  ==============================================================================  ===============================  ====  =======
lane   ``scan_en``                                                               any                                                                             scan enable                      3692  not set
lane   ``phy_rst_n``                                                             ``u_rst_rclk.stage*``                                                           reset synchronizer               2     not set
lane   ``core_rst_n``                                                            ``u_rst_core.stage*``                                                           reset synchronizer               2     not set
lane   ``core_rst_n``                                                            ``u_rst_event.stage*``                                                          reset synchronizer               2     not set
lane   ``u_eb.wr_ptr_gray``                                                      ``u_eb.u_sync_wr_ptr.stage1``                                                   synchronizer                     4     4
lane   ``u_eb.g_entry.entry``                                                    ``u_eb.read_word``                                                              qualified capture                264   264
lane   ``u_control.wr_hold``                                                     ``u_sync_wr_hold.stage1``                                                       synchronizer                     1     1
lane   ``u_control.overflow_event``, ``u_control.loss_event``                    ``u_sync_status.stage1``                                                        synchronizer                     2     2
lane   ``u_control.ctrl_ack``                                                    ``u_sync_ctrl_ack.stage1``                                                      synchronizer                     1     1
lane   ``u_eb.rd_ptr_gray``                                                      ``u_eb.u_sync_rd_ptr.stage1``                                                   synchronizer                     4     4
lane   ``u_read_control.rd_hold``                                                ``u_sync_rd_hold.stage1``                                                       synchronizer                     1     1
lane   ``lane_ctrl_toggle``                                                      ``u_sync_ctrl_toggle.stage1``                                                   synchronizer                     1     1
lane   ``lane_ctrl``                                                             ``u_control.ctrl``, ``u_control.ctrl_restart``                                  qualified capture                10    not set
top    ``scan_en``                                                               any                                                                             scan enable                      5612  not set
top    ``rst_core_n``                                                            ``u_rst_core.stage*``                                                           reset synchronizer               2     not set
top    ``rst_core_n``                                                            ``u_lane{n}/core_rst_n``                                                        reset synchronizer               4     4
top    ``rst_core_n``                                                            ``u_rst_core_cfg.stage*``                                                       reset synchronizer               3     not set
top    ``rst_cfg_n``                                                             ``u_rst_cfg.stage*``                                                            reset synchronizer               2     not set
top    ``phy{n}_rst_n``                                                          ``u_lane{n}/phy_rst_n``                                                         reset synchronizer               4     4
top    ``u_regfile.lane_ctrl``, ``u_regfile.lane_ctrl_toggle``                   ``u_lane{n}/lane_ctrl``, ``u_lane{n}/lane_ctrl_toggle``                         qualified capture, synchronizer  40    40
top    ``u_cfg_port.req_toggle``                                                 ``u_regfile.u_sync_req.stage1``                                                 synchronizer                     1     1
top    ``u_cfg_port.req_addr``, ``u_cfg_port.req_we``, ``u_cfg_port.req_wdata``  ``u_regfile.access_addr``, ``u_regfile.access_we``, ``u_regfile.access_wdata``  qualified capture                27    27
top    ``u_cfg_port.cfg_state``                                                  ``u_regfile.u_sync_cfg_state.stage1``                                           synchronizer                     1     1
top    ``u_regfile.ack_toggle``                                                  ``u_cfg_port.u_sync_ack.stage1``                                                synchronizer                     1     1
top    ``u_regfile.ack_rdata``                                                   ``u_cfg_port.cfg_rdata``                                                        qualified capture                32    not set
top    ``u_regfile.core_state``                                                  ``u_cfg_port.u_sync_core_state.stage1``                                         synchronizer                     1     1
=====  ========================================================================  ==============================================================================  ===============================  ====  =======
