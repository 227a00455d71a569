===================================================
Run 14: ECO 1, the register port and a core reset
===================================================

Release 1.2's register port learned of a core reset only through the
synchronized core state, so for up to three ``clk_cfg`` cycles after
``rst_core_n`` fell it could still take a request and raise ``cfg_ack`` for
an access that the reset had undone. The hand-off design of release 1.3
takes no request and raises no acknowledge from the first ``clk_cfg`` edge of
a core reset, and serves a request that was in flight once after it (the
interface's reset table). The design review worked the cases through the
proposed change before its RTL was written (R11-1 to R11-9), and its fixes for
a hang (R11-2) and a replayed request (R11-3) are in the patch.

The change is ECO 1 on release 1.2's routed top. rtl/ and the base scripts
are as they were, so ``make`` still rebuilds release 1.2's databases. The RTL
and bench changes are patches in eco/, which ``make eco1-src`` applies to a
copy, and ``flow/scripts/top_eco1.tcl`` changes the routed top. Run 14T is a
whole sign-off of the ECO's top (commit afb7b76, on run 13's rebuilt base);
run 15 repeats it from a clean clone and gave the same figures.

The change
==========

The script finds the port's seven registers and five scan muxes by name, and
release 1.2's acknowledge net as the functional input of ``cfg_ack``'s scan
mux. It stops unless that net reaches exactly ``cfg_ack``, ``wait_low`` and
the 32 read-data registers and is routed, unless the reset and
``test_mode`` branches trace to their ports through buffers, and if any of
its own cells is already there. Run on its own output it stops so::

  FAIL: start: the acknowledge net eco1_ack_take_net reaches 1 sinks, not
  cfg_ack, wait_low and the 32 read-data bits

======================================  =====  ==========================================
Cells                                   Count  Place
======================================  =====  ==========================================
core reset copy: three flops, tie,      9      x = 141 to 148 um, y = 78 to 100 um,
gate of ``rst_core_n`` and                     between the core's reset synchronizer
``test_mode``, two inverters, release          and the port
NAND and ``test_mode`` inverter
port logic: inverters of the state,     21     x = 148 to 153 um, y = 112 to 120 um,
take, send, next states of                     among the port's registers
``pending``, ``sent``, ``req_toggle``,
``wait_low``, ``ack_ready`` and
``ack_take``
removed: release 1.2's next-state       9
logic of ``pending`` and ``wait_low``
======================================  =====  ==========================================

The old acknowledge keeps its 34 loads and now carries ``ack_ready``, which
selects the read data. The fast library gives its XOR and XNOR cells no arcs,
so the toggle comparison and flip are AO22 cells. Each new cell starts at the
mean of the cells it joins and is legalized with every start cell locked.
The copy stands up to 45 um from ``cfg_ack``'s register, because its gate
joins the ``rst_core_n`` branch at the core's synchronizer. 48 nets lost their
wires and were routed again. The fill came back as it was.

Results
=======

==========================================  ==================  ==================
Figure                                      Release 1.2 (13T)   ECO 1 (14T, 15T)
==========================================  ==================  ==================
cells added, removed, moved, resized        n/a                 30, 9, 0, 0
nets rerouted (frozen check)                n/a                 61
setup, SS, worst of both modes (sign-off)   +11.2 ps            +11.2 ps
hold, FF, worst of both modes (sign-off)    +3.9 ps             +3.9 ps
flat setup, func, SS                        +6.6 ps             +6.6 ps
flat hold, func, FF                         +8.0 ps             +8.0 ps
setup and hold, ECO's own extraction        +6.62, +4.53 ps     +6.62, +4.53 ps
new hold paths, worst at FF                 n/a                 +21.8 ps (copy's
                                                                stage 2)
``rst_core_n`` to the copy's reset pins     n/a                 235.6 ps of 888.9
global route overflow                       2 tracks, 2 gcells  0
cell area, wire length                      6,215 um2,          6,217 um2,
                                            442,825 um          443,020 um
power on the workload                       166.3 mW            166.3 mW
static IR drop, VDD                         1.80%               1.80%
==========================================  ==================  ==================

The worst paths of both modes lie elsewhere, so slack is unchanged. The
release 1.2 column of the overflow row is the global route that the start
database holds, from its global-route stage. The ECO's global route starts
with a whole global route of the routed netlist at the flow's settings
(0 tracks), and routes the touched nets on it (0 tracks). Both are
global routes of the final netlist, which differs from the one that the
base's stage routed, so the two figures do not compare like for like. The
routed database had no router marker before or after.

Sign-off of the ECO's top (14T) passed every check but ``record``, which
needed its first ``--record`` (run 15). ``frozen`` held ports, pins, pin
order, the outline and every start cell's placement, with the nine removed
cells listed. ``equiv`` and ``rtl`` prove the netlist against the patched RTL,
``crossings`` accepts the copy as a reset synchronizer, and the project's own
equivalence run (``make eq-eco1``) passes in 15 s; a copy with one new gate
swapped and release 1.2's routed top both fail it on ``cfg_ack``.

Tests
=====

``core_reset_access`` sweeps 186 falls of ``rst_core_n`` across a write and
a read (a 2.37 ns grid and pairs 40 ps around every ``clk_cfg`` edge), short
pulses, resets of 5 to 100 ns, ``rst_cfg_n`` inside some core resets and a
controller that holds ``cfg_req`` past the acknowledge. On release 1.2's
RTL it fails::

  BENCH FAIL core_reset_access: write, rst_core_n low 25.040 ns after cfg_req
  for 30.000 ns: cfg_ack from the clk_cfg edge at 13843.390 ns, 19.960 ns
  after rst_core_n fell at 13823.430 ns (first edge after the fall at
  13833.390 ns, reset still low)

Sign-off's faults check plants release 1.2's port in the patched copy, an
acknowledge without the copy and ``wait_low`` set on ``cfg_ack``; the bench
catches each. Mutants on the patched RTL: 27 of 30 and 20 of 20, with the
survivors of release 1.2 (5, 15 and 26); none of the 30 fell in the port.

Not covered
===========

- A two-stage copy passes the bench. The third stage is needed only where a
  fall is caught one edge late, which a zero-delay simulation cannot show,
  so it rests on the review's reasoning (R11-9).
- Holding the send alone with ``core_up`` in place of ``core_open`` is not
  seen at the ports: the toggle goes to a core in reset and is cleared when
  ``core_up`` falls. No fault was planted for it.
- The asynchronous path from ``rst_core_n`` through the copy's clear to the
  port's flops is not timed. The 1.2 ns in the interface is an estimate, and
  splits of a fall inside an edge's window rest on reasoning (R11-8).
- The bench raises no new request during a reset, and a request taken into
  ``pending`` inside the reset is not distinguishable at the ports from one
  taken after it.
- The project's exception report, cell census and loop-latency report were
  not run on the ECO's top; the latency path does not pass through the port.
