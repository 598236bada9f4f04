source [file join [file dirname [info script]] setup.tcl]
load_stage 3_scan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUP MIX
# One group holds the mix below, in LVT, and ties every input to its own two tie cells. The reset flops are one for
# each clock domain. The mux is the AO22 with one of the group's inverters on its select.
set mix {
  inv INVx2 2
  buf BUFx4 1
  delay HB1xp67 1
  nand2 NAND2x1 1
  nor2 NOR2x1 1
  and2 AND2x2 2
  or2 OR2x2 1
  and3 AND3x1 1
  or3 OR3x1 1
  ao21 AO21x1 1
  xor2 XOR2x1 1
  ao22 AO22x1 1
  flop DFFASRHQNx1 2
}
set tied_high {SETN}

proc master_of {cell} {
  set master [$::db findMaster ${cell}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "no library cell ${cell}_ASAP7_75t_L"
  }
  return $master
}

# GRID
# Square grid from the core's lower-left corner plus half a pitch. A pitch of 20 um keeps the centre of each square
# within 20 um of a corner group, which leaves 5 um of the 25 um reach for the spread of a group and for anchors
# that an obstruction pushed aside. An anchor whose nearest free site is more than half a pitch away is dropped.
set pitch 20.0
set drop_distance [expr {$pitch / 2}]

# FREE SITES
# Row by row, the spans taken by macros with their halo, placement blockages, fences and cells already placed.
set halo [expr {round(2.0 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

# Each row keeps its taken spans, sorted, so that a search reads only the rows near its point.
set row_spans {}
foreach row $rows {
  lassign $row x0 y0 x1 y1
  set spans {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
      lappend spans [list $ox0 $ox1]
    }
  }
  lappend row_spans [lsort -integer -index 0 $spans]
}

proc take_span {index x0 x1} {
  lset ::row_spans $index [lsort -integer -index 0 [concat [lindex $::row_spans $index] [list [list $x0 $x1]]]]
}

# The free site of a row nearest to x for a cell of the given width, or {} if the row has none.
proc nearest_in_row {index x width} {
  lassign [lindex $::rows $index] x0 y0 x1 y1 orient site
  set best {}
  set start $x0
  foreach span [concat [lindex $::row_spans $index] [list [list $x1 $x1]]] {
    lassign $span taken_start taken_end
    set stop [expr {min($taken_start, $x1) - $width}]
    if {$stop >= $start} {
      set want [expr {$x - $width / 2}]
      set place [expr {$x0 + round(double($want - $x0) / $site) * $site}]
      set first [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
      set last [expr {$x0 + (($stop - $x0) / $site) * $site}]
      if {$first <= $last} {
        set place [expr {min(max($place, $first), $last)}]
        set distance [expr {abs($place + $width / 2 - $x)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $place $distance]
        }
      }
    }
    set start [expr {max($start, $taken_end)}]
  }
  return $best
}

# The free spot nearest to a point, as x, row index and Manhattan distance.
proc nearest_free {x y width} {
  set order {}
  set index 0
  foreach row $::rows {
    lassign $row x0 y0 x1 y1
    lappend order [list $index [expr {abs(($y0 + $y1) / 2 - $y)}]]
    incr index
  }
  set best {}
  foreach entry [lsort -integer -index 1 $order] {
    lassign $entry index dy
    if {$best ne {} && $dy >= [lindex $best 2]} {
      break
    }
    set spot [nearest_in_row $index $x $width]
    if {$spot ne {} && ($best eq {} || $dy + [lindex $spot 1] < [lindex $best 2])} {
      set best [list [lindex $spot 0] $index [expr {$dy + [lindex $spot 1]}]]
    }
  }
  return $best
}

# GROUPS
set core [$block getCoreArea]
set step [expr {round($pitch * $dbu)}]
set groups 0
set spares 0
set spare_area 0
set anchors {}
for {set column 0} {[$core xMin] + $column * $step + $step / 2 < [$core xMax]} {incr column} {
  for {set row_index 0} {[$core yMin] + $row_index * $step + $step / 2 < [$core yMax]} {incr row_index} {
    set x [expr {[$core xMin] + $column * $step + $step / 2}]
    set y [expr {[$core yMin] + $row_index * $step + $step / 2}]
    set anchor [nearest_free $x $y [expr {4 * 54}]]
    if {$anchor eq {} || [lindex $anchor 2] > $drop_distance * $dbu} {
      puts "spares: grid point $column,$row_index at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] dropped"
      continue
    }
    set group spare_c${column}_r${row_index}
    set ax [expr {[lindex $anchor 0] + 2 * 54}]
    set anchor_row [lindex $rows [lindex $anchor 1]]
    set ay [expr {([lindex $anchor_row 1] + [lindex $anchor_row 3]) / 2}]
    lappend anchors [list $group [expr {$ax / double($dbu)}] [expr {$ay / double($dbu)}]]

    set low [odb::dbNet_create $block ${group}_lo]
    set high [odb::dbNet_create $block ${group}_hi]
    set cells [list [list tielo TIELOx1 1] [list tiehi TIEHIx1 1]]
    foreach {function cell count} $mix {
      lappend cells [list $function $cell $count]
    }
    foreach entry $cells {
      lassign $entry function cell count
      set master [master_of $cell]
      for {set index 0} {$index < $count} {incr index} {
        set name ${group}_${function}
        if {$count > 1} {
          append name _$index
        }
        set inst [odb::dbInst_create $block $master $name]
        set spot [nearest_free $ax $ay [$master getWidth]]
        if {$spot eq {}} {
          error "no free site for $name"
        }
        set row [lindex $rows [lindex $spot 1]]
        $inst setOrient [lindex $row 4]
        $inst setLocation [lindex $spot 0] [lindex $row 1]
        $inst setPlacementStatus FIRM
        take_span [lindex $spot 1] [lindex $spot 0] [expr {[lindex $spot 0] + [$master getWidth]}]

        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          set pin [$mterm getName]
          if {$function eq "tielo"} {
            $iterm connect $low
          } elseif {$function eq "tiehi"} {
            $iterm connect $high
          } elseif {[$mterm getIoType] eq "INPUT"} {
            $iterm connect [expr {$pin in $tied_high ? $high : $low}]
          }
        }
        $inst setDoNotTouch 1
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        incr spares
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr groups
  }
}
global_connect

# REPORT
set report [open [file join $flow_dir spare_groups.txt] w]
foreach anchor $anchors {
  puts $report [format "%s %.3f %.3f" {*}$anchor]
}
close $report
puts [format "spares: %d groups, %d cells, %.2f um2" $groups $spares [expr {$spare_area / double($dbu * $dbu)}]]
save_stage 3_spares
