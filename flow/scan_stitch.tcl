# Scan chain stitching

# Eight chains, each inside one clock domain, shared out by flop count
set chain_count 8
set block [ord::get_db_block]

# Group the scan flops by the net that roots their clock
# Before the clock tree every flop of a domain hangs on its controller's output or on the ring clock mux,
# directly or through a register clock gate.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *__sdlclkp_* [[[$driver getInst] getMaster] getName]]
        || [regexp {^u_(core|mem|ring)_clock\.} [[$driver getInst] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
}
set domains {}
set gated 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set root [clock_root $clock]
  if {$root ne $clock} {
    incr gated
  }
  dict lappend domains [$root getName] $inst
}
puts "scan stitch: $gated scan flops behind register clock gates"
if {[dict size $domains] != 3} {
  error "scan stitch: expected three clock domains, found [dict keys $domains]"
}

# Share the chains out
# Every domain gets one chain, and the rest go to the largest domain per chain.
set flops_total 0
set chains {}
dict for {clock flops} $domains {
  dict set chains $clock 1
  incr flops_total [llength $flops]
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set fullest ""
  set most 0
  dict for {clock flops} $domains {
    set per_chain [expr {[llength $flops] / double([dict get $chains $clock])}]
    if {$per_chain > $most} {
      set most $per_chain
      set fullest $clock
    }
  }
  dict incr chains $fullest
}

# Order a group of flops
# The chain runs east through the south strip and back west through the north strip,
# so that it starts and ends near the scan pins on the west edge.
proc serpentine {flops middle} {
  set south {}
  set north {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$y < $middle} {
      lappend south [list $x $inst]
    } else {
      lappend north [list $x $inst]
    }
  }
  set order {}
  foreach entry [lsort -real -index 0 $south] {
    lappend order [lindex $entry 1]
  }
  foreach entry [lsort -real -decreasing -index 0 $north] {
    lappend order [lindex $entry 1]
  }
  return $order
}

# Find the scan_out gate behind a port, through buffers
proc scan_out_gate {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: $port has no driver"
    }
    set inst [$driver getInst]
    if {[string match *and2* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Cut the domains into chains by position and stitch each one
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set index 0
dict for {clock flops} $domains {
  set count [dict get $chains $clock]
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x [lsort -real -index 0 $by_x]
  set size [expr {int(ceil([llength $by_x] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set group {}
    foreach entry [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
      lappend group [lindex $entry 1]
    }
    set order [serpentine $group $middle]

    # No chain may end on a synchronizer's first stage, whose output is not yet settled
    set last [expr {[llength $order] - 1}]
    while {[string match *stage1* [[lindex $order $last] getName]]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    # Head from scan_in, links from Q to SCD, tail into the scan_out gate
    set source [[$block findBTerm scan_in\[$index\]] getNet]
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $source
      set source [[$inst findITerm Q] getNet]
    }
    if {$source eq "NULL"} {
      error "scan stitch: the last flop of chain $index drives nothing"
    }
    set gate_input [[scan_out_gate scan_out\[$index\]] findITerm A]
    $gate_input disconnect
    $gate_input connect $source
    set root [[[$block findNet $clock] getFirstOutput] getInst]
    puts [format "scan chain %d: %5d flops clocked by %s" $index [llength $order] [$root getName]]
    incr index
  }
}
