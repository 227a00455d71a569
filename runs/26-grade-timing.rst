=================================================
Run 26: release 1.6's layout timed at 1.2 GHz
=================================================

Commit 87229ea rebuilt release 1.6's lane and top (run 25, commit 985534c)
with the constraint files that serve both grades. At the base grade the
routed DEFs and the lane's slow view came out byte for byte equal to run 25's,
so the files' grade block changes nothing there. The routed design was then
timed with the 1.2 GHz constraints (``CDR_GRADE=1200``), with no other change:

- 26L: ``signoff run signoff/cdr_lane_1200.toml --only slack``: setup -35.9
  ps (phy_data[144] to u_input.data[144]; 200 of 11,184 endpoints miss, 4.85
  ns in all), hold +8.9 ps.
- 26T: ``signoff run signoff/cdr_top_1200.toml --only slack``, the lanes by
  views written at 1.2 GHz: setup -34.9 ps (u_xtalk.at_floor[1] to
  u_xtalk.u_correct_1.corrected[1]; 216 of 16,964 endpoints, 3.58 ns), hold
  +0.89 ps, and min_period on each lane's ``rclk`` pin -27.4 ps.
- 26F: ``scripts/flat_timing.tcl`` with ``FLAT_ENDPOINTS``, the table below
  by ``scripts/grade_table.py``: func SS setup -50.1 ps, func FF hold +7.4
  ps with no failing endpoint; shift SS setup +378.6 ps, FF hold +7.4 ps.
  ``clk_core`` flat insertion 281.3 ps and skew 53.2 ps, ``rclk`` 222.8 and
  16.1 ps (SS), as at the base grade.
- 26S: the SLVT trial. A copy of the routed lane with every cell on its 300
  worst setup paths at the grade swapped to SLVT (2,675 cells, no
  dont-touch port buffers) and ``--only slack`` on it: sign-off's timer read
  the SLVT cells with the kit's SLVT views (setup -35.0 ps, still the PHY
  inputs; hold -4.6 ps at FF on the scan path u_timing_error.out_word[246]
  to [245], which the swap made worse). The timer's own power report on the
  copy at TT and default activity: internal power 12.0 to 13.7 mW, leakage
  3.8 to 38 uW.
- 26E: with ``CDR_GRADE=1200`` in the environment, ``signoff run
  signoff/cdr_lane.toml --only slack`` on the trial copy read period 0.8889
  ns: the configuration's variable wins over the environment, as the
  constraint files intend.

Flat setup at SS, by class (26F; ``python3 scripts/grade_table.py --report
ENDS --check max``):

::

  failing setup endpoints by class and unit
  source: flat timing (scripts/flat_timing.tcl) of release 1.6's routed lane and top (commit 985534c, run 25's layout rebuilt byte for byte at 87229ea) at SS with the 1.2 GHz constraints, func mode
  endpoints: 1086, total negative slack -22728.3 ps
  
  class                                  unit                                                  count  worst ps    TNS ps
  lane input and rotation                (all)                                                   753     -50.1  -16704.7
                                         lane u_input.data[]                                     749     -50.1  -16595.7
                                         lane u_input.valid                                        4     -28.7    -109.0
  slicer and level tracker               (all)                                                    48     -19.7    -375.8
                                         lane u_slicer.votes_q[]                                  16     -19.7    -140.5
                                         lane u_slicer.out_rows[]                                 32     -18.3    -235.3
  timing error                           (all)                                                    20     -27.1    -176.8
                                         lane u_timing_error.out_word[]                           20     -27.1    -176.8
  crosstalk queues and cross terms       (all)                                                   120     -34.9   -2511.5
                                         u_xtalk.g_pair[].u_xterm.half[]                          32     -34.9    -893.0
                                         u_xtalk.g_pair[].u_xterm.held_rows[]                     88     -34.5   -1618.5
  coefficient multiply and correction    (all)                                                    69     -41.1   -1925.8
                                         u_xtalk.u_correct_1.corrected[]                          16     -41.1    -553.7
                                         u_xtalk.u_correct_1.corrected_zero                        1     -40.2     -40.2
                                         u_xtalk.u_correct_2.corrected[]                          16     -37.6    -490.6
                                         u_xtalk.u_correct_3.corrected[]                          16     -32.9    -361.0
                                         u_xtalk.u_correct_0.corrected[]                          15     -32.3    -395.8
                                         u_xtalk.u_correct_2.corrected_zero                        1     -29.6     -29.6
                                         u_xtalk.u_correct_0.corrected_zero                        1     -28.8     -28.8
                                         u_xtalk.u_correct_3.corrected_zero                        1     -23.2     -23.2
                                         u_xtalk.coef_up[]                                         1      -1.5      -1.5
                                         u_xtalk.at_low[]                                          1      -1.3      -1.3
  loop filter                            (all)                                                    60     -27.4    -804.4
                                         u_loop_filter.integral_lane[]                            36     -27.4    -404.6
                                         u_loop_filter.mean[]                                     16     -26.1    -340.8
                                         u_loop_filter.integral_common[]                           8     -16.6     -59.1
  phase code                             (all)                                                    15     -32.2    -228.5
                                         u_loop_filter.phase_acc[]                                15     -32.2    -228.5
  deskew and SRAM paths                  (all)                                                     1      -0.8      -0.8
                                         u_deskew.g_line[].u_line.g_ram[].u_read_gate.u_icg        1      -0.8      -0.8
  
  worst path of each class, taken apart (ps): cells by threshold voltage, the kit's delay cells,
  macros, wire, stages, and the clock network delay at launch and capture
  
  class                                    slack    rvt    lvt   slvt  delay  macro   wire stages  launch capture  path
  lane input and rotation                  -50.1    0.0    0.0    0.0  413.4    0.0    1.1      5   216.2   181.6  phy1_data[8] -> u_lane1/u_input.data[8]$_DFF_P_
  slicer and level tracker                 -19.7  532.3  251.4    0.0    0.0    0.0    4.0     16   216.7   174.1  u_lane0/u_rotate.out_samples[95]$_DFF_P_ -> u_lane0/u_slicer.votes_q[10]$_DFF_P_
  timing error                             -27.1   72.7  716.5    0.0    0.0    0.0    2.8     16   214.5   174.8  u_lane0/u_slicer.out_rows[25]$_DFF_P_ -> u_lane0/u_timing_error.out_word[251]$_DFF_P_
  crosstalk queues and cross terms         -34.9    0.0  792.4    0.0    0.0    0.0    6.6     25   275.9   226.4  u_xtalk.g_lane[2].u_queue.ready[5]$_DFF_PP0_ -> u_xtalk.g_pair[2].u_xterm.half[7]$_DFF_P_
  coefficient multiply and correction      -41.1    0.0  789.3    0.0    0.0    0.0    6.8     25   268.8   223.9  u_xtalk.at_floor[1]$_DFF_PP0_ -> u_xtalk.u_correct_1.corrected[1]$_DFF_P_
  loop filter                              -27.4   39.1  761.2    0.0    0.0    0.0    5.9     22   273.6   231.5  u_regfile.loop_gain[15]$_DFFE_PP1P_ -> u_loop_filter.integral_lane[83]$_DFFE_PP0P_
  phase code                               -32.2   87.2  710.4    0.0    0.0    0.0    3.8     18   274.6   226.8  u_loop_filter.integral_common[2]$_DFFE_PP0P_ -> u_loop_filter.phase_acc[71]$_DFFE_PP0P_
  deskew and SRAM paths                     -0.8   70.1  386.5    0.0  110.3    0.0    4.3     15   266.9   138.6  u_deskew.lead[0]$_DFFE_PP0P_ -> u_deskew.g_line[3].u_line.g_ram[2].u_read_gate.u_icg
