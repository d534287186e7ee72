# Repair on the routed block
# Extracted wires give slews and delays that the estimates before routing did not see. This stage times
# the routed block on extracted parasitics, repairs slew, load, setup and hold, legalizes only the new and
# resized cells, and routes again the nets that the repairs touched.

source flow/setup.tcl
read_libraries
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock met3-$MAX_ROUTING_LAYER
set_placement_padding -global -left 1 -right 1

# Read every mode at both corners with the tree built
set ::clock_tree_built 1
set_mode func
foreach mode {shift capture} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [concat $::env(SLOW_LIB) $::env(MACRO_LIBS)]
  define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAST_LIB) $::env(MACRO_LIBS)]
}
foreach mode {func shift capture} {
  set_mode $mode
  read_constraints $mode
  set_propagated_clock [all_clocks]
}
set_mode func
run_hook eco

# Extract the routed wires for each corner
# As in the finishing stage: maximum RC rules for the slow scenes, minimum for the fast ones, with the
# test controls' case analysis lifted so that their nets are extracted and repaired too.
proc extract_corners {label} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {side scenes} {max {slow shift_slow capture_slow} min {fast shift_fast capture_fast}} {
    extract_parasitics -ext_model_file $rules.$side.calibre
    set spef $::env(RESULTS_DIR)/eco_${label}_$side.spef
    write_spef $spef
    foreach scene $scenes {
      read_spef -corner $scene $spef
    }
  }
}

# Count slew, load and fanout violators
proc count_violators {label} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set pins [regexp -all -line {\(VIOLATED\)} $text]
  puts "eco $label: $pins pins over a slew, load or fanout limit"
  return $pins
}

# Report worst slack per mode
proc report_modes {label} {
  foreach {mode slow fast} {func slow fast shift shift_slow shift_fast capture capture_slow capture_fast} {
    foreach {check scene} [list max $slow min $fast min $slow] {
      with_output_to_variable worst {report_checks -path_delay $check -scenes $scene -format slack_only}
      foreach line [split $worst \n] {
        if {[regexp {^(\S.*?)\s+(-?[0-9.]+)$} $line -> group slack]} {
          puts [format "eco %-7s %-8s %-4s %-13s %-14s wns %8.3f" $label $mode $check $scene $group $slack]
        }
      }
    }
  }
}

# Note each instance's master and place, and each net's pins
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
proc net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

unset_case_analysis [get_ports {scan_en scan_mode}]
extract_corners before
set before_violators [count_violators before]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_modes before
unset_case_analysis [get_ports {scan_en scan_mode}]

set cells_before [snapshot]
set nets_before [net_pins]

# Rebalance the clock taps on the extracted wires
# The taps were padded by estimates before routing. A padded tap whose latest register now comes later
# than the latest register of any tap without padding, in its domain at the slow corner, gives back that
# many stages of padding, from the tap's end of its chain. Antenna diodes that routing hung on a spine
# are not taps and are passed over.
global_route -start_incremental
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set pad_stage 0.18
set pads [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clock_delay_\d+_\d+_(.+)$} [$inst getName] -> tap]} {
    dict incr pads $tap
  }
}
set natural [dict create]
set latest [dict create]
foreach net [$block getNets] {
  if {![regexp {^clock_[a-z]+_spine_} [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] || [string match *_relay $name] || [[$iterm getInst] findITerm X] eq "NULL"} {
      continue
    }
    regexp {^clock_delay_\d+_\d+_(.+)$} $name -> name
    dict set latest $name [tap_latest $name slow]
  }
}
dict for {tap time} $latest {
  set domain [tap_domain $tap]
  if {![dict exists $pads $tap] && (![dict exists $natural $domain] || $time > [dict get $natural $domain])} {
    dict set natural $domain $time
  }
}
set removed 0
dict for {tap time} $latest {
  set domain [tap_domain $tap]
  if {![dict exists $pads $tap] || ![dict exists $natural $domain]} {
    continue
  }
  set stages [expr {min([dict get $pads $tap], int(ceil(($time - [dict get $natural $domain]) / $pad_stage)))}]
  set tap_inst [$block findInst $tap]
  $tap_inst setDoNotTouch 0
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [$tap_inst findITerm A]
    set net [$input getNet]
    set pad [[$net getFirstOutput] getInst]
    if {![string match clock_delay_* [$pad getName]]} {
      error "the tap $tap has no padding left in front of it"
    }
    $pad setDoNotTouch 0
    set upstream [[$pad findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $net
    $input connect $upstream
    incr removed
  }
  $tap_inst setDoNotTouch 1
}
dict for {domain time} $natural {
  puts [format "eco: latest register below an unpadded %s tap at %.3f ns" $domain $time]
}
puts "eco: $removed padding buffers taken out of the clock taps"
unset_case_analysis [get_ports {scan_en scan_mode}]

# Take out the buffers on tied nets
# Earlier repair buffered some tie nets across the die, and a buf_2 there drove 500 um of wire at 1.06 ns of
# slew in sign-off, over the 1.0 ns limit, where the flow's own extraction saw less. A constant needs no
# buffer, and each load gets a tie cell of its own below. A chain of buffers goes one stage a round.
for {set round 0} {$round < 8} {incr round} {
  set tied_buffers {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {__buf_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *__conb_* [[[$driver getInst] getMaster] getName]]} {
      lappend tied_buffers [$inst getName]
    }
  }
  if {![llength $tied_buffers]} {
    break
  }
  remove_buffers {*}$tied_buffers
  puts "eco: [llength $tied_buffers] buffers taken off tied nets"
}

# Give every tie load a tie cell of its own
# One tie cell fed the reset synchronizers' first stages across the die, and its net was 6 ps over the
# slew limit at sign-off.
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO

# Repair slew, load and fanout, then setup and hold
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
unset_case_analysis [get_ports {scan_en scan_mode}]

# Legalize the new and resized cells only
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed_cells $name
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect
puts "eco: [llength $changed_cells] new or resized cells"

# Route again the nets whose pins changed or moved
set cells_after [snapshot]
set nets_after [net_pins]
set moved {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets taken off for routing again"
global_route -end_incremental
set drc_report $::env(RESULTS_DIR)/5_3_eco.drc
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER \
  -verbose 1

# Repair antennas on the rerouted nets
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas]
  puts "eco antenna round $round: $antennas nets break the rule"
  if {$antennas == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_placement
  global_connect
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -verbose 1
}

# Cross-check antennas with the open tool's rules
# This check counts the driver's diffusion on a wire piece that reaches the driver only through a higher
# layer, and sign-off does not: a net into an SRAM pin passed here at a side-area ratio of 903 against 2956
# and failed sign-off at 874 against 400 on met3. Each net that the open tool flags gets a diode beside the
# flagged gate, and is routed again.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
for {set round 1} {$round <= 3} {incr round} {
  set check_def $::env(RESULTS_DIR)/5_3_antenna_check.def
  set check_report $::env(RESULTS_DIR)/5_3_antenna_check.rpt
  file delete $check_report
  write_def $check_def
  exec env ANTENNA_DEF=$check_def ANTENNA_REPORT=$check_report openroad -no_splash -exit flow/antenna_cross.tcl \
    >@ stdout 2>@ stderr
  if {![file exists $check_report]} {
    error "eco: the antenna cross-check wrote no report"
  }

  # Read the flagged gates
  set flagged {}
  set report [open $check_report]
  foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
      dict set flagged $pin_name $net_name
    }
  }
  close $report
  puts "eco antenna cross-check round $round: [dict size $flagged] gates break the rule"
  if {![dict size $flagged]} {
    break
  }

  # Put a diode beside each flagged gate
  set placed_before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      dict set placed_before [$inst getName] 1
    }
  }
  global_route -start_incremental
  set count 0
  dict for {pin_name net_name} $flagged {
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "eco: the cross-check names $pin_name on $net_name, which the block does not hold"
    }
    set diode [odb::dbInst_create $block $diode_master antenna_cross_${round}_$count]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  detailed_placement
  foreach name [dict keys $placed_before] {
    [$block findInst $name] setPlacementStatus PLACED
  }
  check_placement
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER \
    -verbose 1
}
if {[dict size $flagged]} {
  error "eco: [dict size $flagged] gates still break the open tool's antenna rules"
}
file delete $check_def
save_stage 5_3_eco

# Time the repaired block on its new extraction
unset_case_analysis [get_ports {scan_en scan_mode}]
extract_corners after
set after_violators [count_violators after]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_modes after
puts "eco done: slew, load and fanout violators $before_violators before, $after_violators after"
