# Spare cell clusters

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cluster mix, largest cells first, so that the flops take the spots nearest the target
set spare_mix {
  dfrtp_2 2
  mux2_2 1
  a21oi_2 1
  o21ai_2 1
  buf_4 1
  nand2_2 2
  nor2_2 2
  inv_2 2
  conb_1 2
}
set spare_pitch [expr {200 * $micron}]
set spare_per_strip 29
set spare_reach [expr {150 * $micron}]

# Find the macro row and the two strips beside it
set macro_boxes {}
set row_bottom [$core yMax]
set row_top [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend macro_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set row_bottom [expr {min($row_bottom, [lindex $macro_boxes end 1])}]
  set row_top [expr {max($row_top, [lindex $macro_boxes end 3])}]
}
if {![llength $macro_boxes]} {
  error "spares: no macros, so no strips to place the clusters in"
}
set strips [dict create \
  south [expr {([$core yMin] + $row_bottom) / 2}] \
  north [expr {($row_top + [$core yMax]) / 2}]]

# Find the ends of the core beyond the macro row
set row_west [$core xMax]
set row_east [$core xMin]
foreach box $macro_boxes {
  set row_west [expr {min($row_west, [lindex $box 0])}]
  set row_east [expr {max($row_east, [lindex $box 2])}]
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Index the rows by height
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] $row]
}

# Collect what already takes room, by row height
# Every cell keeps two free sites to its neighbours from the clock tree stage on, so each obstacle is widened
# by that gap. Cells that global placement left between rows block both rows that they touch.
set gap [expr {2 * $site_width}]
set taken [dict create]
proc take_room {x_low y_low x_high y_high} {
  global taken rows row_height gap
  dict for {y entries} $rows {
    if {$y < $y_high && $y_low < $y + $row_height} {
      dict lappend taken $y [list [expr {$x_low - $gap}] [expr {$x_high + $gap}]]
    }
  }
}
foreach box $macro_boxes {
  take_room {*}$box
}
# Soft blockages only keep global placement out of the channels between macros, so spares may stand there.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  take_room [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  take_room [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Bucket the cells by row height before taking their room, since take_room walks every row
set cells_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {[$core yMin] + ([$box yMin] - [$core yMin]) / $row_height * $row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]]
  }
}

# Find the free spot nearest a point for a cell of a given width
# Rows are searched from the target's height outwards, until a row lies farther than the best spot found.
proc free_spot {x_target y_target width} {
  global rows taken site_width row_height spare_reach
  set order {}
  dict for {y entries} $rows {
    lappend order [list [expr {abs($y + $row_height / 2 - $y_target)}] $y]
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $order] {
    lassign $candidate dy y
    if {$dy > $spare_reach || ($best ne {} && $dy >= [lindex $best 0])} {
      break
    }
    set obstacles {}
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$high > $x_target - $spare_reach - $width && $low < $x_target + $spare_reach + $width} {
          lappend obstacles $span
        }
      }
    }
    set obstacles [lsort -integer -index 0 $obstacles]
    foreach entry [dict get $rows $y] {
      lassign $entry row_low row_high orient
      set start $row_low
      foreach span [concat $obstacles [list [list $row_high $row_high]]] {
        lassign $span low high
        set stop [expr {min($low, $row_high)}]

        # Take the site in this stretch nearest the target
        set x [expr {max($x_target - $width / 2, $start)}]
        set x [expr {$row_low + ($x - $row_low + $site_width - 1) / $site_width * $site_width}]
        if {$x + $width > $stop} {
          set x [expr {$row_low + ($stop - $width - $row_low) / $site_width * $site_width}]
        }
        if {$x >= $start && $x + $width <= $stop} {
          set distance [expr {hypot($x + $width / 2 - $x_target, $dy)}]
          if {$distance <= $spare_reach && ($best eq {} || $distance < [lindex $best 0])} {
            set best [list $distance $x $y $orient]
          }
        }
        set start [expr {max($start, $high)}]
        if {$start >= $row_high} {
          break
        }
      }
    }
  }
  return $best
}

# List the cluster targets
# One line along the middle of each strip. The ends beyond the macro row are the core's full height, so they
# take a line along the core's middle as well, at half the strips' pitch, which keeps every point of an end,
# up to the macro row's halo, within 250 um of a cluster.
set targets {}
set first_x [expr {[$core xMin] + ([$core dx] - ($spare_per_strip - 1) * $spare_pitch) / 2}]
foreach strip {south north} {
  for {set index 0} {$index < $spare_per_strip} {incr index} {
    lappend targets [format "spare_%s_%02d" $strip $index] [expr {$first_x + $index * $spare_pitch}] \
      [dict get $strips $strip]
  }
}
set end_index [dict create west 0 east 0]
for {set index 0} {$index < 2 * $spare_per_strip - 1} {incr index} {
  set x [expr {$first_x + $index * $spare_pitch / 2}]
  if {$x < $row_west} {
    set end west
  } elseif {$x > $row_east} {
    set end east
  } else {
    continue
  }
  lappend targets [format "spare_%s_%02d" $end [dict get $end_index $end]] $x $core_middle
  dict incr end_index $end
}

# Add one cluster in the middle of each channel between two macros
# The middle of a channel lies more than 250 um from either strip's line, and the channels hold logic.
set channel_index 0
set previous {}
foreach box [lsort -integer -index 0 $macro_boxes] {
  if {$previous ne {} && [lindex $box 0] > [lindex $previous 2]} {
    lappend targets [format "spare_channel_%02d" $channel_index] \
      [expr {([lindex $previous 2] + [lindex $box 0]) / 2}] $core_middle
    incr channel_index
  }
  set previous $box
}

# Place the clusters
set report_rows {}
set spare_count 0
set db [ord::get_db]
foreach {cluster x_target y_target} $targets {
  set members {}
  foreach {cell count} $spare_mix {
    set master [$db findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} {
      error "spares: no master sky130_fd_sc_hd__$cell"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set spot [free_spot $x_target $y_target [$master getWidth]]
      if {$spot eq {}} {
        error [format "spares: no free room for %s of %s within %.0f um of (%.1f, %.1f) um" $cell $cluster \
          [expr {$spare_reach / double($micron)}] [expr {$x_target / double($micron)}] [expr {$y_target / double($micron)}]]
      }
      lassign $spot distance x y orient
      set inst [odb::dbInst_create $block $master ${cluster}_${cell}_$copy]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list [expr {$x - $gap}] [expr {$x + [$master getWidth] + $gap}]]
      lappend members $inst
    }
  }

  # Tie every input low through the cluster's two tie cells, one for the gates and one for the flops
  # The flops' clock and reset are tied too, so that they stay cleared and the tree builder never sees them.
  set gate_net [odb::dbNet_create $block ${cluster}_tie_net]
  set flop_net [odb::dbNet_create $block ${cluster}_flop_tie_net]
  set ties [lrange $members end-1 end]
  [[lindex $ties 0] findITerm LO] connect $gate_net
  [[lindex $ties 1] findITerm LO] connect $flop_net
  foreach inst $members {
    set net [expr {[string match *dfrtp* [[$inst getMaster] getName]] ? $flop_net : $gate_net}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
        $iterm connect $net
      }
    }
  }

  # Keep the cluster from repair
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  $gate_net setDoNotTouch 1
  $flop_net setDoNotTouch 1

  # Note where the cluster stands
  set x_sum 0
  set y_sum 0
  set spread 0
  foreach inst $members {
    set box [$inst getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x_mean [expr {$x_sum / double([llength $members])}]
  set y_mean [expr {$y_sum / double([llength $members])}]
  foreach inst $members {
    set box [$inst getBBox]
    set spread [expr {max($spread, hypot(([$box xMin] + [$box xMax]) / 2 - $x_mean, ([$box yMin] + [$box yMax]) / 2 - $y_mean))}]
  }
  lappend report_rows [format "%-16s %9.2f %8.2f %5d %8.2f" $cluster [expr {$x_mean / $micron}] [expr {$y_mean / $micron}] \
    [llength $members] [expr {$spread / $micron}]]
  incr spare_count [llength $members]
}
global_connect

# Write the cluster list
set spare_report $::env(RESULTS_DIR)/spares.txt
set channel [open $spare_report w]
puts $channel "# Spare cell clusters written by flow/spares.tcl: centre of each cluster in um, cells, farthest cell from the centre in um"
puts $channel [format "%-16s %9s %8s %5s %8s" cluster x y cells spread]
foreach line $report_rows {
  puts $channel $line
}
close $channel
puts "spares: [llength $report_rows] clusters of [expr {$spare_count / [llength $report_rows]}] cells, $spare_count cells, listed in $spare_report"
