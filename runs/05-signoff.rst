=====================================================
Runs 05 to 07: whole sign-off runs of both levels
=====================================================

Each run is ``signoff run signoff/NAME.toml`` with every check, both modes
(``func`` and ``shift``) and both corners (SS with maximum RC, FF with
minimum RC), on the layout that ``make`` builds from the named commit.

Run 05: the lane
================

The lane passed whole at commit d1119cb, with the same layout and figures as
run 03c (the layout rebuilt exactly from the committed scripts)::

  PASS  slack        36 of 36 items passed, 88 s
  PASS  electrical   13 of 13 items passed, 84 s
  PASS  clocks       16 of 16 items passed, 270 s
  PASS  gatesim      24 of 24 items passed, 566 s
  PASS  drc          3 of 3 items passed, 617 s
  PASS  mutants      2 of 2 items passed, 687 s
  SIGNOFF PASS cdr_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup is +14.7 ps at SS, hold +9.0 ps at FF, 9.33 mW on the workload, and
the mutants check left three survivors (17, 94 and 103), which are
equivalent at the ports (the bench's commit message gives the argument).

Run 06: the top, first whole run
================================

Run 06 was made on layout 04e, with no ECO stage yet::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[16], ...
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst load_slew34002/A 0.3517 ns (at most 0.32), load_slew25900/Y 0.3484 ns (at most 0.32)
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=workload: fails from seed1, seed2, seed3: %Error: cdr_lane.sv:233: Assertion failed in cdr_tb.dut.u_u_lane0.lane_up_with_word
  SIGNOFF FAIL cdr_top (not signed off): 25 passed; failed: gatesim, structure, electrical, levels, record

Setup was +6.6 ps at SS and hold +7.8 ps at FF, at 168.7 mW. Four causes
were found and fixed:

- The register port never reads ``cfg_wdata[31:16]``, since no writable field
  lies above bit 15. The bits are now listed with that reason.
- The slew misses sat on one 73 um wire of ``test_mode`` up the channel
  between lanes 2 and 3, driven by a delay cell. Case analysis holds
  ``test_mode``, so the flow's timer gave the net no slew and no repair saw
  it. The new ECO stage times the routed top without case analysis and
  repairs it with the delay cells barred.
- From random start values the simulator sampled the lane's assertions at the
  first clock edge, before any reset had acted. They are now off in reset,
  and the bench raises each reset for 10 ps before asserting it, so that
  asynchronous resets act at once.
- ``levels`` failed only because the lane's RTL had changed during the run,
  and ``record`` because the top had no row in runs/signoff.csv yet.

Run 07: the top after the ECO stage
===================================

Run 07 was made at commit a2ff0df, on the layout of 04e taken through the new
ECO stage, which resized 8 cells, added 4 buffers and routed 21 nets again::

  PASS  electrical   13 of 13 items passed, 416 s
  PASS  slack        42 of 42 items passed, 420 s
  PASS  gatesim      24 of 24 items passed, 1011 s
  PASS  ir           2 of 2 items passed, 1103 s
  PASS  clocks       16 of 16 items passed, 1303 s
  PASS  mutants      2 of 2 items passed, 1976 s
  PASS  drc          3 of 3 items passed, 2063 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS cdr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================  ==========  ==========  ===================
Figure                     run 06      run 07      limit
=========================  ==========  ==========  ===================
setup, SS                  +6.6 ps     +6.6 ps     0
hold, FF                   +7.8 ps     +7.8 ps     0
slew misses                2           0           Liberty's
``clk_core`` skew          21.0 ps     21.0 ps     (top registers)
port skew, ``clk_core``    10.9 ps     10.9 ps     44.4 ps
clock slew, TT             42.1 ps     42.1 ps     60 ps
static drop                1.79%       1.79%       2%
power on the workload      168.7 mW    168.7 mW
=========================  ==========  ==========  ===================

The top is timed by the lanes' Liberty views, so its slack leaves out the
paths inside the lanes, and its clock skew counts only its own registers.
The project's flat timing (run R1) times both levels together: it meets
hold everywhere and setup everywhere but on the PHY data inputs at SS, where
it misses by 115.4 ps (signoff/pending, ``flat_timing``). The figures for
paths that touch an SRAM rest on its typical view.

Runs R1 and R2: the project's own reports
=========================================

R1 ran the reports at a2ff0df on the layout of run 07, one corner a session.
Flat timing reads both routed netlists with each lane's parasitics under its
instance, the top's constraints and the lane's own crossing bounds::

  clk_core, top and lanes      6683 sinks  insertion  286.2 ps  skew   40.5 ps  limits 600/100  pass
  rclk1                        3420 sinks  insertion  278.3 ps  skew   13.1 ps  limits 350/80  pass
  setup  worst slack   -115.4 ps  FAIL      (func, SS)
  hold   worst slack      7.9 ps  pass      (func, FF)
  rd_ptr_gray  slow   worst bit  160.9 ps  spread   42.0 ps  pass
  whole (4 lanes + top)    84259   35171       0  119430    0.0%  pass
  XCHECK PASS: no unknown control output in 600 clk_core cycles after reset, 3 reads, ID 43445201

The setup miss is on the PHY data inputs (``phy0_data[77]`` to
``u_lane0/u_input.data[77]`` and eleven more). At the top, ``rclk`` reaches no
top register, so its budgets count from the port, and hold at the lane view's
pins at FF takes about 170 ps of delay cells on each input. Flat timing counts
the budget from the lanes' registers, as the specification does, and there
the same cells cost about 380 ps at SS. Delay cells and plain buffers both
slow by about 2.2 times from FF to SS, so the choice of cell does not help.
The miss is open.

R2 is ``make sim-scan`` at 98c8acc on the same layout. All 52 chains of the top
(20,283 flops, the lanes' gates included) and the lane's own ten shift with
the expected length and polarity::

  chain 3: 425 flops inverted on rclk0 (u_lane0 chain 3, ...), shifted out after 425 cycles  pass
  chain 51: 66 flops true on clk_cfg (own flops of cdr_top), shifted out after 66 cycles  pass
  chains hold all 20283 scan flops of the netlist
  SCAN PASS

With two flops of the lane swapped, the top's run fails chains 0, 10, 20
and 30 (``SCAN FAIL: 4 faults``).
