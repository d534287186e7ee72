# Synthesis of kairouan_fbc

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# Slow corner first, macros last
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# Registers as written
# Keeping constant and equal registers lets sign-off pair every register with the RTL, for about 5% more cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources and constraints
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build
synthesize -stages $out/stages
write_netlist $out/$top.v

# Copy the constraints as one file
proc inline_sdc {path} {
  set text ""
  set channel [open $path r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^source (constraints/\S+)$} $line -> included]} {
      append text [inline_sdc $included]
    } else {
      append text $line \n
    }
  }
  close $channel
  return $text
}
set copy [open $out/$top.sdc w]
puts -nonewline $copy [inline_sdc $::env(SDC_FILE)]
close $copy

# Reports
report_cell_usage -flat
report_design_area
report_checks -path_count 20 -format end
report_checks -path_count 5
