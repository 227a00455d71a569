# Power of each cell on the workload, split by group, with the unit that it serves

foreach name {POWER_LEFS POWER_DEF POWER_LIBS POWER_DRIVER POWER_LOAD_PF POWER_SPEF POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [list $::env(POWER_DEF) $::env(POWER_SPEF) $::env(POWER_ACTIVITY) {*}$::env(POWER_LIBS) {*}$::env(POWER_LEFS)] {
  if {![file exists $file]} {
    puts "FAIL: no $file"
    exit 1
  }
}

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)
# The extraction names nets with its own divider, which the reader must share.
set spef_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $spef_divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm

# ports as sign-off's configuration gives them
# No clock is defined, so that every pin, clock pins too, keeps the activity
# that the workload gave it.
set_driving_cell -lib_cell $::env(POWER_DRIVER) -pin Y [all_inputs]
set_load $::env(POWER_LOAD_PF) [all_outputs]

# workload activity
# The activity file holds each pin's transition density (per second) and duty
# from the sign-off run's workload simulation. The clock pins take theirs as
# well, so that a gated or stopped clock counts.
namespace eval ::so {}
set loaded 0
set activity_file [open $::env(POWER_ACTIVITY)]
while {[gets $activity_file line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
    incr loaded
  }
}
close $activity_file
if {$loaded == 0} {
  puts "FAIL: no pin activity in $::env(POWER_ACTIVITY)"
  exit 1
}

set annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  } elseif {[get_property $pin direction] ne "internal" && ![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
    lappend missing $name
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)] && [get_property $port direction] eq "input"} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts "activity: $annotated pins annotated, [llength $missing] connected pins without a figure"
if {[llength $missing] > 0} {
  puts "FAIL: no activity for [lrange $missing 0 9]"
  exit 1
}

# classes
proc cell_class {inst} {
  set master [[$inst getMaster] getName]
  if {[string match fakeregfile* $master]} { return sram }
  if {[[$inst getMaster] isBlock]} { return block }
  if {[string match ICG* $master]} { return clock }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} { return register }
  if {[string match TAP* $master] || [string match FILLER* $master] || [string match DECAP* $master]} { return physical }
  return logic
}

proc clock_pins {inst} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $::sta_of($inst)] {
    if {[get_property $pin lib_pin_name] in {CLK rclk wclk}} { lappend pins $pin }
  }
  return $pins
}

set block [ord::get_db_block]
foreach sta_inst [sta::network_leaf_instances] {
  set ::sta_of([sta::sta_to_db_inst $sta_inst]) $sta_inst
}
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set class($inst) [cell_class $inst]
}

# clock network
# Buffers and inverters are followed back from every register, SRAM and clock
# gate clock pin to the clock port.
set nets {}
foreach inst [$block getInsts] {
  if {$class($inst) ni {register sram clock block}} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK rclk wclk clk_core} && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    if {[info exists seen($net)]} continue
    set seen($net) 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {$class($source) eq "logic" && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set class($source) clock
      } elseif {$class($source) ne "clock"} {
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
          lappend next [$iterm getNet]
        }
      }
    }
  }
  set nets $next
}

# units
# Registers and SRAMs are named after their RTL unit. Every other cell is
# given the unit of the nearest register or SRAM that its output reaches,
# by a search backwards from all of them at once.
proc unit_of_name {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
  if {[string match spare_* $name]} { return spares }
  return top_level
}

set queue {}
foreach inst [$block getInsts] {
  if {$class($inst) in {register sram}} {
    set unit($inst) [unit_of_name [$inst getName]]
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[info exists unit($source)] || $class($source) in {register sram block}} continue
        set unit($source) $unit($inst)
        lappend next $source
      }
    }
  }
  set queue $next
}

# power, then again with every register and SRAM clock pin held still
set power_out [open $::env(POWER_OUT) w]
puts $power_out "instance\tcell\tclass\tunit\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
set held {}
foreach inst [$block getInsts] {
  if {$class($inst) in {register sram}} {
    lappend held {*}[clock_pins $inst]
  }
}
foreach inst [$block getInsts] {
  set sta_inst $::sta_of($inst)
  set power($inst) [lrange [sta::instance_power $sta_inst $scene] 0 2]
}
foreach pin $held {
  sta::set_power_pin_activity $pin 0 0
}
foreach inst [$block getInsts] {
  if {$class($inst) ni {register sram}} continue
  set sta_inst $::sta_of($inst)
  set still($inst) [lindex [sta::instance_power $sta_inst $scene] 0]
}
foreach inst [$block getInsts] {
  if {$class($inst) eq "physical"} continue
  lassign $power($inst) internal switching leakage
  set clock_pin 0.0
  if {[info exists still($inst)]} {
    set clock_pin [expr {$internal - $still($inst)}]
  }
  set cell_unit [expr {[info exists unit($inst)] ? $unit($inst) : "ports"}]
  if {$class($inst) eq "clock"} { set cell_unit clock_tree }
  puts $power_out [join [list [$inst getName] [[$inst getMaster] getName] $class($inst) $cell_unit \
    $internal $switching $leakage $clock_pin] \t]
}
close $power_out
puts "held clock pins: [llength $held]"
puts "BREAKDOWN DONE"
