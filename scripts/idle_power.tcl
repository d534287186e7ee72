# Idle power of a routed block

source flow/setup.tcl
set vcd_file $::env(IDLE_VCD)
set vcd_scope idle_power_tb/u_dut
set work $::env(IDLE_WORK)
file mkdir $work

# Refuse a window that does not describe the clocked block
# Every pin of the netlist is dumped, so nearly all carry an activity of their own. Clock gating may stop
# most registers in idle, so each functional clock need only reach some registers at its full rate.
set least_annotated 0.95
set functional_clocks {clk_core clk_mem clk_ring}
set rate_tolerance 0.02

proc refuse {reason} {
  puts "IDLE POWER FAIL: $reason"
  exit 1
}

foreach input [list $::env(IDLE_DB) $vcd_file] {
  if {![file readable $input]} {
    refuse "$input cannot be read"
  }
}
puts "idle power of $::env(IDLE_DB) from $vcd_file, work folder $work"

# Read the typical views
# Idle power is quoted at the typical corner, where the workload's power is judged.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(TYPICAL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(IDLE_THREADS)
read_db $::env(IDLE_DB)

# Read the functional constraints with the trees propagated
# scan_clk is held low in functional use, as in the window. Pins right at a clock port take the activity of
# the clock's definition, so the port is held low here as well.
read_constraints func
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_clk]

# Read the activity of the idle window
puts "reading $vcd_file under $vcd_scope"
read_vcd -scope $vcd_scope $vcd_file

# Count the pins by the source of their activity
with_output_to_variable annotation {report_activity_annotation}
set pins_by_source [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
    dict set pins_by_source $source $count
  }
}
if {![dict exists $pins_by_source unannotated]} {
  puts $annotation
  refuse "the annotation report has no count of unannotated pins"
}
set all_pins [tcl::mathop::+ {*}[dict values $pins_by_source]]
set annotated [expr {[dict exists $pins_by_source vcd] ? [dict get $pins_by_source vcd] : 0}]
set annotated_share [expr {$all_pins ? double($annotated) / $all_pins : 0.0}]
puts [format "activity annotation: %d of %d pins from the window (%.2f%%), by source: %s" \
  $annotated $all_pins [expr {100.0 * $annotated_share}] $pins_by_source]
if {$annotated_share < $least_annotated} {
  refuse [format "only %.2f%% of the pins have an activity from the window, %.0f%% are needed" \
    [expr {100.0 * $annotated_share}] [expr {100.0 * $least_annotated}]]
}

# Count the register clock pins at each functional clock's rate
# Pins right at a clock port take their activity from the clock's definition, not from the window, and do
# not count.
set clock_pins [all_registers -clock_pins]
set defined_pins 0
set still_pins 0
set pins_at_rate [dict create]
set rates [dict create]
foreach clock $functional_clocks {
  dict set pins_at_rate $clock 0
  dict set rates $clock [expr {2.0 / ([get_property [get_clocks $clock] period] * 1e-9)}]
}
foreach pin $clock_pins {
  lassign [get_property $pin activity] density duty source
  if {$source ne "vcd"} {
    incr defined_pins
    continue
  }
  if {$density == 0.0} {
    incr still_pins
    continue
  }
  dict for {clock rate} $rates {
    if {abs($density - $rate) <= $rate_tolerance * $rate} {
      dict incr pins_at_rate $clock
    }
  }
}
puts "register clock pins: [llength $clock_pins] in all, $defined_pins with the activity of a clock definition,\
  $still_pins without a transition in the window"
set clocks_missing {}
dict for {clock count} $pins_at_rate {
  set frequency [expr {1000.0 / [get_property [get_clocks $clock] period]}]
  puts [format "  %-9s %6d register clock pins at %.1f MHz" $clock $count $frequency]
  if {$count == 0} {
    lappend clocks_missing $clock
  }
}
if {[llength $clocks_missing]} {
  refuse "no register clock pin runs at the rate of [join $clocks_missing {, }] in the window"
}

# Extract the wires or read the given parasitics
# Timing and power see an extraction only once it has been written and read back.
if {[info exists ::env(IDLE_SPEF)] && $::env(IDLE_SPEF) ne ""} {
  if {![file readable $::env(IDLE_SPEF)]} {
    refuse "$::env(IDLE_SPEF) cannot be read"
  }
  puts "reading the parasitics $::env(IDLE_SPEF)"
  read_spef $::env(IDLE_SPEF)
} else {
  set spef [file join $work nominal.spef]
  puts "extracting the wires with the kit's nominal rules into $spef"
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
  write_spef $spef
  read_spef $spef
}

# Report the power by group
# The SRAMs stand in the macro group, from their typical view alone.
with_output_to_variable report {report_power -digits 5}
puts $report
set groups {Sequential register Combinational combinational Clock clock Macro macro Pad pad Total total}
set power [dict create]
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[0-9.]+%$} $line -> group internal switching leakage total]
      && [dict exists $groups $group]} {
    dict set power [dict get $groups $group] [expr {$total * 1e3}]
  }
}
foreach group [dict values $groups] {
  if {![dict exists $power $group]} {
    refuse "the power report has no $group row"
  }
}

# Count the SRAMs for the sign-off allowance
# Sign-off adds 8 mW for each SRAM to the workload's power, beyond what their typical view gives.
set sram_allowance 8.0
set srams 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[string match sky130_sram_* [[$instance getMaster] getName]]} {
    incr srams
  }
}
set total [dict get $power total]
set with_allowance [expr {$total + $srams * $sram_allowance}]

# Print the parseable lines
foreach group {clock register combinational macro pad} {
  puts [format "idle_power_group_mw %s %.3f" $group [dict get $power $group]]
}
puts [format "idle_power_srams %d" $srams]
puts [format "idle_power_mw %.3f" $total]
puts [format "idle_power_with_sram_allowance_mw %.3f" $with_allowance]
