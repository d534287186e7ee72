# Electrical repair and detailed placement

source flow/setup.tcl
read_libraries
read_db $::env(GLOBAL_DB)
read_constraints func
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
run_hook place

# Place the register clock gates beside their words, then the spare cells
source flow/clock_gates.tcl
source flow/spares.tcl

# A buffer at every port that switches
# buffer_ports leaves out the ports under case analysis in this mode (scan_en, scan_mode), which switch in the
# test modes, so a second pass puts a buffer on each input that still drives more than one buffer.
# Clock ports feed the clock controllers, whose trees begin there.
set clock_ports {clk_core clk_mem clk_ring scan_clk}
buffer_ports -inputs -outputs
proc is_buffer {inst} {
  string match {*__buf_*} [[$inst getMaster] getName]
}
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports
      || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} {
    continue
  }
  if {[llength $iterms] == 0} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4
  incr added
}

# The scan outputs are stitched to the chains' last flops after synthesis, and buffer_ports leaves
# them as they are, so each output port whose net holds anything but one buffer's output gets its own.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] && [is_buffer [[lindex $iterms 0] getInst]]} {
    continue
  }
  # The port keeps its net, so that the netlist and the parasitics name it alike, and the logic moves
  # to a new net in front of the buffer.
  set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set logic_net [odb::dbNet_create $block port_${name}_logic]
  set buffer [odb::dbInst_create $block $buffer_master port_${name}_buffer]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $logic_net
  }
  [$buffer findITerm A] connect $logic_net
  [$buffer findITerm X] connect $net
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
puts "buffer_ports done; $added further port buffers inserted"

# Repair slew, load and fanout
# scan_en and scan_mode are held by case analysis in this mode, yet they fan out to every scan flop and reset.
estimate_parasitics -placement
repair_design -case_ports
save_stage 3_2_repair

# Legalize
# Tie cells next to some gates break a well rule, so they keep a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
save_stage 3_3_detail
write_verilog -remove_cells [list $TAP_CELL_NAME] $::env(RESULTS_DIR)/3_3_detail.v
