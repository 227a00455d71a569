# Insertion delay and skew of each clock at its register pins
#
# Each pin counts midway between its early and late arrival, as the port
# budgets' mean arrival does.
# Sourced into a session that has the design, the constraints and parasitics
# loaded. Prints one line a clock and corner, and keeps the figures in
# ::clock_figures by clock and corner.
set ::clock_figures [dict create]
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] is_macro]} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
    if {[llength $arrivals] == 0} {
      puts "clock $name $corner: no register pins"
      continue
    }
    set lowest [tcl::mathfunc::min {*}$arrivals]
    set highest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set ::clock_figures $name $corner [dict create lowest $lowest highest $highest mean $mean \
      skew [expr {$highest - $lowest}]]
    puts [format "clock %s %s: %d register pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
      $name $corner [llength $arrivals] $lowest $highest $mean [expr {$highest - $lowest}]]
  }
}
