proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# SOUTH-WEST CORNER
# Clocks, resets and APB enter the south edge at the corner, clk first, where the GPU clock spine ends. The pins take
# every other M5 track from the core edge and skip the tracks under the grid's M5 straps, so they are placed after the
# grid.
set corner_pins [concat {clk rst_n pclk presetn} [port_names {apb_*}]]
set dbu [$block getDbUnitsPerMicron]
set south_reach [expr {round(($margin + $sram_height + $halo_y) * $dbu)}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire yMin] >= $south_reach} continue
      lappend straps [list [$wire xMin] [$wire xMax]]
    }
  }
}
set track_offset 0.012
set track_pitch 0.048
set pin_width 0.024
set pin_depth 0.084
set clearance [expr {round((0.5 * $pin_width + 0.024) * $dbu)}]
set track [expr {int(ceil(($margin - $track_offset) / $track_pitch))}]
set corner_report {}
foreach name $corner_pins {
  while {1} {
    set x [expr {round(($track_offset + $track * $track_pitch) * $dbu)}]
    set free 1
    foreach strap $straps {
      if {$x + $clearance > [lindex $strap 0] && $x - $clearance < [lindex $strap 1]} {
        set free 0
        break
      }
    }
    if {$free} break
    incr track
  }
  place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $dbu}] [expr {0.5 * $pin_depth}]] \
    -pin_size [list $pin_width $pin_depth]
  lappend corner_report [format "%-16s %8.3f" $name [expr {double($x) / $dbu}]]
  # Every other track, as for the other pins.
  incr track 2
}
set handle [open $out/corner_pins.rpt w]
puts $handle [join $corner_report \n]
close $handle

# SOURCE STREAM
# The source pins enter in the channel between the two SRAM rows.
set source_bottom [expr {$margin + $sram_height + $halo_y}]
set source_top [expr {$north_y - $halo_y}]
set_io_pin_constraint -region "left:$source_bottom-$source_top" -group -order -pin_names [port_names {src_*}]

# RESULT STREAM AND SCAN
set_io_pin_constraint -region "right:*" -group -order -pin_names [port_names {res_*}]
set_io_pin_constraint -region "top:*" -pin_names [port_names {scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
