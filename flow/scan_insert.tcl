source [file join [file dirname [info script]] setup.tcl]
load_stage 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Plain flops take the scan twin of the same drive and threshold voltage. The kit has no scan
# flop with an asynchronous set or reset, so those keep their flop and get an AO22 scan mux on D.
# SI is tied to the flop's own QN until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

proc iterm_of {inst pin} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  error "[$inst getName] has no pin $pin"
}

proc master_or_fail {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no library cell $name"
  }
  return $master
}

set swapped 0
set muxed 0
set scan_enable_low "NULL"
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[iterm_of $inst $pin] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [master_or_fail SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    foreach pin {CLK D QN} {
      [iterm_of $scan $pin] connect [dict get $nets $pin]
    }
    [iterm_of $scan SE] connect $scan_enable
    [iterm_of $scan SI] connect [dict get $nets QN]
    if {$status ne "NONE"} {
      $scan setLocation {*}$location
      $scan setOrient $orientation
      $scan setPlacementStatus $status
    }
    incr swapped
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    if {$scan_enable_low eq "NULL"} {
      set scan_enable_low [odb::dbNet_create $block scan_en_low]
      set inverter [odb::dbInst_create $block [master_or_fail INVx2_ASAP7_75t_$vt] scan_en_inverter]
      [iterm_of $inverter A] connect $scan_enable
      [iterm_of $inverter Y] connect $scan_enable_low
    }
    set name [$inst getName]
    set data [iterm_of $inst D]
    set data_net [$data getNet]
    set mux_out [odb::dbNet_create $block ${name}_scan_d]
    set mux [odb::dbInst_create $block [master_or_fail AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
    if {[$inst getGroup] ne "NULL"} {
      [$inst getGroup] addInst $mux
    }
    $data disconnect
    $data connect $mux_out
    [iterm_of $mux Y] connect $mux_out
    [iterm_of $mux A1] connect $scan_enable
    [iterm_of $mux A2] connect [[iterm_of $inst QN] getNet]
    [iterm_of $mux B1] connect $scan_enable_low
    [iterm_of $mux B2] connect $data_net
    incr muxed
  } elseif {[regexp {^(DFF|SDF)} $master_name] && ![regexp {^SDF[HL]x} $master_name]} {
    error "[$inst getName]: $master_name has no scan twin"
  }
}
puts "scan: $swapped flops swapped to scan flops, $muxed asynchronous flops given a scan mux"

global_connect
save_stage 3_scan
