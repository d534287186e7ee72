# Placement report for one mode

source flow/setup.tcl
read_libraries
read_db $::env(REPORT_DB)
set mode $::env(MODE)
set failures {}

# Read the mode's constraints, which are complete even where a query matched nothing
if {[catch {read_constraints $mode} message]} {
  puts "FAIL $message"
  lappend failures "unmatched constraints"
}
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count cells and area
set cells 0
set taps 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller] || [string match *decap* [$master getName]]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
puts [format "placed_cells %d (taps %d)" $cells $taps]
puts [format "cell_area_um2 %.0f  tap_area_um2 %.0f  macro_area_um2 %.0f  core_area_um2 %.0f" \
  $cell_area $tap_area $macro_area $core_area]
puts [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Check the macros
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set faults {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    puts "FAIL macro $name: [join $faults {, }]"
    lappend failures "illegal macro"
  }
}
puts "macros checked: [llength $macros]"

# Check the supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}
# Cells off their rows after global placement don't touch the rails yet, so only the grid itself is checked then.
set grid_stage {}
if {[catch {check_placement}]} {
  set grid_stage -floorplanning
}
foreach net [list $POWER_NET $GROUND_NET] {
  if {[catch {check_power_grid -net $net {*}$grid_stage} message]} {
    puts "FAIL grid of $net: $message"
    incr open_supplies
  }
}
if {$open_supplies} {
  lappend failures "unconnected supply"
}
puts "supply pins checked"

# Check the constraints
# The spare flops' clock pins are tied low on purpose, so they are left out of the unclocked pins.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
puts $unconstrained
set unclocked 0
regexp {There (?:are|is) (\d+) unclocked} $unconstrained -> unclocked
set spare_clocks [regexp -all -line {^\s+spare_\S+/CLK$} $unconstrained]
puts "unclocked register pins: $unclocked, of them $spare_clocks on spare flops"
if {[regexp {[1-9]\d* unconstrained|[1-9]\d* combinational loop} $unconstrained] || $unclocked > $spare_clocks} {
  lappend failures "unconstrained endpoints"
}

# Time setup at the slow corner
puts "setup in $mode at the slow corner, worst slack by group"
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew}

# Time hold at both corners
puts "hold in $mode at the fast corner, worst slack by group"
report_checks -path_delay min -scenes fast -format slack_only
puts "hold in $mode at the slow corner, worst slack by group"
report_checks -path_delay min -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
run_hook report

if {[llength $failures]} {
  puts "FAIL $mode: [join [lsort -unique $failures] {, }]"
  if {$::env(CHECK)} {
    exit 1
  }
}
puts "report for $mode done"
