# ECO 1 on release 1.2's routed top: the register port answers a core reset at once
#
# The clk_cfg side gets a copy of the core reset, asserted with rst_core_n and
# released on the third clk_cfg edge after it, and the port's take, send and
# acknowledge are qualified by it. The acknowledge is decided in cfg_ack alone,
# and pending, sent and wait_low follow the registered cfg_ack. Release 1.2's
# cells are found by name and by what they drive, and the script stops on a
# start that differs. Every start cell stays where it is, and only the nets
# that the change touches are routed again.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# start database
proc start_inst {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "start: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    fail "start: $name is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "start: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The port that drives a net through buffers alone, or "" if there is none.
proc buffered_port {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [pin_net [$driver getInst] A]
  }
  return ""
}

# The input net of a cell that reaches a given port through buffers.
proc input_from_port {inst port} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [buffered_port [$iterm getNet]] eq $port} {
      return [$iterm getNet]
    }
  }
  fail "start: no input of [$inst getName] comes from port $port"
}

# registers, and the sinks that a net reaches through logic
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc reached_sinks {net} {
  set sinks {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[is_register $inst] || [string match *__scan_mux $name]} {
        lappend sinks $name
        continue
      }
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [lsort -unique $sinks]
}

set flop DFFASRHQNx1_ASAP7_75t_R
set port_regs {pending {u_cfg_port.pending$_DFFE_PP0P_} sent {u_cfg_port.sent$_DFFE_PP0P_}
               req_toggle {u_cfg_port.req_toggle$_DFFE_PP0P_} wait_low {u_cfg_port.wait_low$_DFFE_PP0P_}
               cfg_ack {u_cfg_port.cfg_ack$_DFF_PP0_} ack_seen {u_cfg_port.ack_seen$_DFF_PP0_}
               core_up {u_cfg_port.u_sync_core_state.q$_DFF_PP0_}}
foreach {signal name} $port_regs {
  set reg($signal) [start_inst $name $flop]
  set inverted($signal) [pin_net $reg($signal) QN]
}
foreach signal {pending sent req_toggle wait_low cfg_ack} {
  set mux($signal) [start_inst "[dict get $port_regs $signal]_scan_mux" AO22x1_ASAP7_75t_R]
  if {[[pin_net $mux($signal) Y] getName] ne "[dict get $port_regs $signal]_scan_d"} {
    fail "start: [$mux($signal) getName] does not drive its register's D"
  }
  set old_next($signal) [pin_net $mux($signal) A1]
}

# Release 1.2's acknowledge, the functional input of cfg_ack's scan mux, also
# selects the read data and sets wait_low.
set ack_match $old_next(cfg_ack)
set expected [list [$mux(cfg_ack) getName] [$mux(wait_low) getName]]
for {set bit 0} {$bit < 32} {incr bit} {
  set rdata($bit) [start_inst "u_cfg_port.cfg_rdata\[$bit\]\$_DFFE_PP0P_" $flop]
  lappend expected "[$rdata($bit) getName]_scan_mux"
}
if {[reached_sinks $ack_match] ne [lsort $expected]} {
  fail "start: the acknowledge net [$ack_match getName] reaches [llength [reached_sinks $ack_match]] sinks, not cfg_ack, wait_low and the 32 read-data bits"
}
if {[$ack_match getWire] eq "NULL"} {
  fail "start: the acknowledge net [$ack_match getName] is not routed"
}

# the ports' branches beside the top's reset synchronizers
set cfg_reset_gate [[driver_of [pin_net [start_inst {u_rst_cfg.stage1$_DFF_PP0_} $flop] RESETN]] getInst]
set test_mode [input_from_port $cfg_reset_gate test_mode]
set core_reset_gate [[driver_of [pin_net [start_inst {u_rst_core.stage1$_DFF_PP0_} $flop] RESETN]] getInst]
set core_reset [input_from_port $core_reset_gate rst_core_n]
set cfg_clock [pin_net [start_inst {u_rst_cfg.stage1$_DFF_PP0_} $flop] CLK]
set request [[lindex [[[$block findBTerm cfg_req] getNet] getITerms] 0] getInst]
if {![regexp {^(BUF|HB)} [[$request getMaster] getName]]} {
  fail "start: cfg_req has no input buffer"
}
set request [pin_net $request Y]

foreach inst [$block getInsts] {
  if {[string match u_rst_core_cfg.* [$inst getName]] || [string match eco1_* [$inst getName]]} {
    fail "start: [$inst getName] is there already, so this is not release 1.2's top"
  }
}
puts "ECO1: start holds the register port of release 1.2"

# timing setup
set ::clock_tree_built 1
read_sdc $::env(BASE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# the top's global-route settings, as its flow sets them
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# gcells over capacity, as the global route last left them
proc report_overflow {label} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    fail "$label: no global-route grid"
  }
  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers $layer
    }
  }
  set over 0
  set over_cells 0
  for {set column 0} {$column < [llength [$grid getGridX]]} {incr column} {
    for {set row 0} {$row < [llength [$grid getGridY]]} {incr row} {
      foreach layer $layers {
        set excess [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
        if {$excess > 0} {
          set over [expr {$over + $excess}]
          incr over_cells
        }
      }
    }
  }
  puts "ECO1: $label: global-route overflow [expr {int($over)}] tracks in $over_cells gcells"
}

# timing of the start on its own extraction, as the patched top is timed below
proc report_timing_figures {label} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_DIR)/$label.spef
  read_spef -corner slow $::env(ECO_DIR)/$label.spef
  read_spef -corner fast $::env(ECO_DIR)/$label.spef
  puts "ECO1: $label: worst setup [sta::format_time [sta::worst_slack_cmd max] 2] ps,\
    worst hold [sta::format_time [sta::worst_slack_cmd min] 2] ps"
}

report_overflow "start, as routed at release 1.2"
report_timing_figures start

# every start cell as it stands
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
report_overflow "start, global route again"

# new cells and nets
set touched {}
set new_cells {}

# A new net takes its signal's name with _net, since a netlist reader can't
# hold a cell and a wire of one name.
proc net_for {name_or_net} {
  global block touched
  if {[regexp {_p_odb__dbNet$} $name_or_net]} {
    set net $name_or_net
  } else {
    set net [$block findNet ${name_or_net}_net]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name_or_net}_net]
    }
  }
  dict set touched [$net getName] $net
  return $net
}

proc add_cell {name master pins} {
  global block db new_cells
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    fail "no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    $iterm connect [net_for $net]
  }
  lappend new_cells $inst
  return $inst
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    net_for $old
  }
  $iterm disconnect
  $iterm connect [net_for $net]
}

# core reset on clk_cfg, released on the third edge after rst_core_n rises
add_cell eco1_core_reset_gate OR2x2_ASAP7_75t_R [list A $core_reset B $test_mode Y eco1_core_reset_gated_n]
add_cell eco1_tie_high TIEHIx1_ASAP7_75t_R {H eco1_one}
set stage_in eco1_one
foreach stage {1 2 3} {
  add_cell "u_rst_core_cfg.stage$stage\$_DFF_PP0_" $flop [list CLK $cfg_clock D $stage_in SETN eco1_one \
    RESETN eco1_core_reset_gated_n QN eco1_stage${stage}_n]
  if {$stage < 3} {
    add_cell eco1_stage$stage INVx1_ASAP7_75t_R [list A eco1_stage${stage}_n Y eco1_stage$stage]
    set stage_in eco1_stage$stage
  }
}
add_cell eco1_test_mode_n INVx1_ASAP7_75t_R [list A $test_mode Y eco1_test_mode_n]
add_cell eco1_core_hold NAND2x1_ASAP7_75t_R {A eco1_stage3_n B eco1_test_mode_n Y eco1_core_hold_n}

# the port's state, true
foreach signal {core_up pending sent wait_low cfg_ack} {
  add_cell eco1_$signal INVx1_ASAP7_75t_R [list A $inverted($signal) Y eco1_$signal]
}
add_cell eco1_core_open AND2x2_ASAP7_75t_R {A eco1_core_up B eco1_core_hold_n Y eco1_core_open}
# The kit's fast library gives its XOR and XNOR cells no arcs, so the
# comparison and the toggle's flip are made of AO22 cells.
foreach signal {ack_seen req_toggle} {
  add_cell eco1_$signal INVx1_ASAP7_75t_R [list A $inverted($signal) Y eco1_$signal]
}
add_cell eco1_toggles_equal AO22x1_ASAP7_75t_R [list A1 eco1_ack_seen A2 eco1_req_toggle \
  B1 $inverted(ack_seen) B2 $inverted(req_toggle) Y eco1_toggles_equal]

# take and send
add_cell eco1_take AND4x1_ASAP7_75t_R [list A $request B eco1_core_open C $inverted(wait_low) D $inverted(pending) \
  Y eco1_take]
add_cell eco1_send_wanted AO21x1_ASAP7_75t_R [list A1 eco1_pending A2 $inverted(sent) B eco1_take Y eco1_send_wanted]
add_cell eco1_send AND3x1_ASAP7_75t_R {A eco1_send_wanted B eco1_toggles_equal C eco1_core_open Y eco1_send}

# next states
add_cell eco1_pending_next AO21x1_ASAP7_75t_R [list A1 eco1_pending A2 $inverted(cfg_ack) B eco1_take Y eco1_pending_next]
add_cell eco1_sent_kept AO21x1_ASAP7_75t_R [list A1 eco1_sent A2 $inverted(cfg_ack) B eco1_send Y eco1_sent_kept]
add_cell eco1_sent_next AND2x2_ASAP7_75t_R {A eco1_sent_kept B eco1_core_up Y eco1_sent_next}
add_cell eco1_send_n INVx1_ASAP7_75t_R {A eco1_send Y eco1_send_n}
add_cell eco1_toggle_flip AO22x1_ASAP7_75t_R [list A1 eco1_req_toggle A2 eco1_send_n B1 $inverted(req_toggle) \
  B2 eco1_send Y eco1_toggle_flip]
add_cell eco1_req_toggle_next AND2x2_ASAP7_75t_R {A eco1_toggle_flip B eco1_core_up Y eco1_req_toggle_next}
add_cell eco1_wait_low_next OA21x2_ASAP7_75t_R [list A1 eco1_cfg_ack A2 eco1_wait_low B $request Y eco1_wait_low_next]

# The old acknowledge keeps its loads as the read data's select, ack_ready,
# which now excludes the cycle of cfg_ack. The acknowledge itself also needs
# the core reset's copy.
reconnect [[driver_of $ack_match] getInst] [[[driver_of $ack_match] getMTerm] getName] eco1_ack_match
add_cell eco1_ack_ready AND2x2_ASAP7_75t_R [list A eco1_ack_match B $inverted(cfg_ack) Y $ack_match]
add_cell eco1_ack_take AND2x2_ASAP7_75t_R [list A $ack_match B eco1_core_hold_n Y eco1_ack_take]

# The scan muxes are held from repair, so they are freed for the change alone.
foreach {signal net} {pending eco1_pending_next sent eco1_sent_next req_toggle eco1_req_toggle_next
                      wait_low eco1_wait_low_next cfg_ack eco1_ack_take} {
  set held [$mux($signal) isDoNotTouch]
  $mux($signal) setDoNotTouch 0
  reconnect $mux($signal) A1 $net
  $mux($signal) setDoNotTouch $held
}
puts "ECO1: [llength $new_cells] cells added"

# Logic that no longer drives anything goes, down to the registers.
# Only drivers of touched nets are looked at, so that nothing else goes.
set removed {}
set swept 1
while {$swept} {
  set swept 0
  set drivers {}
  foreach net [dict values $touched] {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend drivers [$driver getInst]
    }
  }
  foreach inst [lsort -unique $drivers] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $inst] || [$master getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr outputs
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$outputs == 0 || $loads > 0} {
      continue
    }
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        dict set touched [$net getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set swept 1
  }
}
puts "ECO1: [llength $removed] dead cells removed: [join [lsort $removed] { }]"

# Each new cell starts at the mean of the cells it joins and is legalized
# with every start cell locked, so only new cells take free sites.
proc joined_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [$peer isPlaced]} {
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

lassign [$reg(cfg_ack) getLocation] port_x port_y
foreach pass {1 2 3} {
  foreach inst $new_cells {
    set centre [joined_centre $inst]
    if {$centre eq ""} {
      set centre [list $port_x $port_y]
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]]} {
    $inst setPlacementStatus [dict get $held [$inst getName]]
  }
}
check_placement -verbose

set dbu [$block getDefUnits]
set farthest 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "ECO1: new cells placed within %.1f um of cfg_ack's register" $farthest]

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] &&
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  fail "$moved start cells moved"
}

# The router keeps a touched net's old wires, so those go first.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO1: [dict size $touched] nets routed again"
global_route -end_incremental
report_overflow "ECO's global route"
detailed_route -output_drc $::env(ECO_DIR)/eco1_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -save_guide_updates -verbose 1

# fill and supplies, as the flow leaves them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing of the patched top on its own extraction, with the reset copy's bound
read_sdc $::env(ECO1_SDC)
report_timing_figures patched
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -through [get_pins eco1_*/Y] -group_path_count 12 -format end
report_checks -path_delay min -to [get_pins u_rst_core_cfg.stage*/D] -format end
report_checks -path_delay max -to [get_pins u_rst_core_cfg.stage*/RESETN] -format end

write_db $::env(ECO_DB)
