======================================
Run 23: release 1.5's power breakdown
======================================

Run 23 is ``make report-power`` and ``make report-activity`` at commit
c30ffe5, on release 1.5's routed lane and top and their sign-off runs from
run 22 (``POWER_RUN_LANE``, ``POWER_RUN_TOP`` and the DEF and LEF variables
pointed at run 22's build). The activity run is the workload on the merged
RTL, which equals release 1.5's patched copy file by file.

The breakdown reads the sign-off run's own activity, typical extraction and
macro views, defines no clock and gives the ports sign-off's drivers and
loads. Its groups add up to sign-off's figures exactly::

  top power on the workload, lanes included
  total 164.812 mW (sign-off run 164.812 mW)
  lane power on the workload
  total 9.360 mW (sign-off run 9.360 mW)

==========================  ==========  ==========
Group (mW)                  Top         Lane
==========================  ==========  ==========
SRAM clock pins             72.627      none
SRAM accesses               1.000       none
SRAM fixed (sign-off)       24.000      none
clock network               3.480       1.367
register clock pins         8.708       3.121
register data               1.713       1.382
combinational logic         14.273      3.487
leakage                     1.570       0.004
lanes (4 x 9.360)           37.441      none
total                       164.812     9.360
==========================  ==========  ==========

Top by unit, excluding the lanes and the fixed SRAM figure: deskew 81.3 mW
(SRAMs 75.2), crosstalk 9.6, input and strip registers 4.1, clock tree 3.5,
port buffers 2.2, loop filter 2.2, register file 0.41, spares 0.05, register
port 0.01. Lane by unit: slicer 2.37, elastic buffer 2.33, rotation 1.50,
clock tree 1.37, timing error 0.69, port buffers 0.51, input 0.49, the rest
under 0.03 each.

Activity, in share of ``clk_core`` cycles (``rclk`` in a lane):

=================================  ======  ============  ===========
Registers or port                  Bits    New value     Per bit
=================================  ======  ============  ===========
top input and strip registers      1,420   91.9%         43.4%
deskew (``mimo_data`` 768)         835     87.4%         41.2%
loop filter                        390     84.8%         29.0%
crosstalk stage                    2,594   43.4%         14.3%
register file                      267     0.1%          0.04%
register port (``clk_cfg``)        86      3.8%          1.4%
lane, all                          3,729   46.6%         21.2%
SRAM read ports (each)             64      91.11%        enabled
SRAM write ports (each)            64      91.12-91.14%  enabled
=================================  ======  ============  ===========

The crosstalk queues' entries take a new value on 38.6, 26.2, 13.9 and 0% of
cycles (lanes 0 to 3), and a query of the same dump found their write-or-pop
on exactly as many. The register file's write, access and lane-control
send come on 0.25, 0.93 and 0.41% of cycles. These figures set the plan's
estimate in the specification's power section.

Not checked: the split of a register's power between its clock pin and its
data is the timer's (the power lost with the clock pin held still), and the
leaf share of the clock network (60%) is an estimate. The activity window is
sign-off's: the whole run, reset included.

The first try ran in the layout tool, whose timer kept each clock-network
pin at its clock's activity whatever was set, so the lane's gated entries
counted as clocked every cycle (9.476 mW against 9.360 mW); the breakdown
runs in OpenROAD (tools/README.rst).
