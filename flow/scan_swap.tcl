# Scan flop swap

# Plain flop and its scan twin, by cell family; drive strengths match one to one
# Synthesis is barred from the other flop families, so a flop that is not listed here stops the swap.
set scan_twin {
  dfxtp sdfxtp
  dfrtp sdfrtp
  dfstp sdfstp
  edfxtp sedfxtp
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# Find the clock controllers by their merge gate
# Their own flops switch the clocks between modes, so they stay out of the chains.
set controllers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.u_merge\.u_cell$} [$inst getName] -> path]} {
    lappend controllers $path.
  }
}
if {[llength $controllers] != 2} {
  error "scan swap: expected two clock controllers, found [llength $controllers]"
}

# Swap each flop
# The scan data pin takes the flop's own output until the chains are stitched, so the flop holds in shift.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$} [$master getName] -> family drive]} {
    continue
  }
  if {![dict exists $scan_twin $family]} {
    error "scan swap: [$inst getName] is a [$master getName], which has no scan twin in the table"
  }
  set controller_flop 0
  foreach path $controllers {
    if {[string first $path $name] == 0} {
      set controller_flop 1
    }
  }
  if {$controller_flop} {
    incr kept
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twin $family]_$drive]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for [[$inst getMaster] getName]"
  }
  set scan_inst [odb::dbInst_create $block $twin ${name}__scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set output [[$scan_inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}__q]
    [$scan_inst findITerm Q] connect $output
  }
  [$scan_inst findITerm SCD] connect $output
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept controller flops kept plain"
