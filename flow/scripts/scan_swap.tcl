# Scan flop swap
#
# Each DFFHQN becomes the SDFH of its drive and Vt. Both have only an inverted
# output, so the chains invert. ASAP7 has no scan flop with an asynchronous
# reset, so those flops keep their cell and get an AO22 scan mux in front of D.
# Synchronizer stages stay plain flops and never join a chain. Until the chains
# are stitched, each SI is parked on its own flop's QN.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 901 "Scan swap: the design has no scan_en port."
}
set scan_enable [$scan_enable_port getNet]

proc is_synchronizer {name} {
  expr {[regexp {(^|[./])u_sync_[^./]*[./](stage1|q)(\\?[\[$]|$)} $name]
    || [regexp {(^|[./])u_rst_[^./]*[./]} $name]}
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# one inverted scan enable serves every scan mux
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
set scan_enable_n [odb::dbNet_create $block scan_en_n]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_n

set swapped 0
set muxed 0
set synchronizers 0
set insts [$block getInsts]
foreach inst $insts {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set plain [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]
  set with_reset [regexp {^DFFASRHQNx\d_ASAP7_75t_(\w+)$} $master_name -> reset_vt]
  if {!$plain && !$with_reset} {
    continue
  }
  if {[is_synchronizer $name]} {
    incr synchronizers
    continue
  }

  if {$plain} {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [output_net $scan_flop]
    incr swapped
  } else {
    set data [$inst findITerm D]
    set data_net [$data getNet]
    set muxed_net [odb::dbNet_create $block "${name}_scan_d"]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$reset_vt] "${name}_scan_mux"]
    $data disconnect
    $data connect $muxed_net
    [$mux findITerm A1] connect $data_net
    [$mux findITerm A2] connect $scan_enable_n
    [$mux findITerm B1] connect [output_net $inst]
    [$mux findITerm B2] connect $scan_enable
    [$mux findITerm Y] connect $muxed_net

    # timing repair rebuilds logic cones, and would merge the mux into the
    # function in front of it, so the chain could no longer be stitched to it
    $mux setDoNotTouch 1
    incr muxed
  }
}

puts "Scan swap: $swapped flops to SDFH, $muxed asynchronous-reset flops with a scan mux, $synchronizers synchronizer stages left plain"

# The swapped flops are new instances, which have dropped out of the timing
# exceptions that named them, so the constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
