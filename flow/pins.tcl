# Pins by edge

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($micron)}]
set middle [expr {$die_width / 2.0}]

# List port names by pattern
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# North: pipeline port over the middle half
set_io_pin_constraint -pin_names [port_names pipe_*] \
  -region top:[expr {$die_width / 4.0}]-[expr {3.0 * $die_width / 4.0}]

# South: PHY port over the middle third
set_io_pin_constraint -pin_names [port_names dfi_*] \
  -region bottom:[expr {$die_width / 3.0}]-[expr {2.0 * $die_width / 3.0}]

# West: host, ring and test ports
set west [port_names {host_* ring_* scan_mode scan_en scan_domain scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west -region left:*

# East: display port
set_io_pin_constraint -pin_names [port_names disp_*] -region right:*

# South mid-edge: clocks and resets, 10 um apart
set offset -30.0
foreach name {rst_ring_n rst_core_n clk_ring clk_core scan_clk clk_mem rst_mem_n} {
  place_pin -pin_name $name -layer $IO_PLACER_V -location [list [expr {$middle + $offset}] 0] -force_to_die_boundary
  set offset [expr {$offset + 10.0}]
}

place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V
