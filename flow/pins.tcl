proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# SOUTH-WEST CORNER
# Clocks, resets and APB enter east of the south SRAM row, where the GPU clock spine ends.
set corner_start [expr {$sram_east + 1.0}]
set corner_end [expr {$corner_start + 30.0}]
set_io_pin_constraint -region "bottom:$corner_start-$corner_end" -group -order \
  -pin_names [concat {clk rst_n pclk presetn} [port_names {apb_*}]]

# SOURCE STREAM
# The source pins enter in the channel between the two SRAM rows.
set source_bottom [expr {$margin + $sram_height + $halo_y}]
set source_top [expr {$north_y - $halo_y}]
set_io_pin_constraint -region "left:$source_bottom-$source_top" -group -order -pin_names [port_names {src_*}]

# RESULT STREAM AND SCAN
set_io_pin_constraint -region "right:*" -group -order -pin_names [port_names {res_*}]
set_io_pin_constraint -region "top:*" -pin_names [port_names {scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
