# Runs the floorplan script with its SRAM keep-out changed and writes the result's rows to FAULT_DIR/rows.tsv:
# FAULT_HALO=zero gives tapcell a keep-out of 0, FAULT_HALO=unset drops the halo arguments, as a floorplan script
# without them would. The script text is changed in memory only, and each change must match once.
set fault_dir $::env(FAULT_DIR)
set handle [open flow/floorplan.tcl]
set script [read $handle]
close $handle
set halo_arguments {-halo_width_x $halo_x -halo_width_y $halo_y}
switch $::env(FAULT_HALO) {
  zero {
    set replacement {-halo_width_x 0 -halo_width_y 0}
  }
  unset {
    set replacement {}
  }
  default {
    error "FAULT_HALO must be zero or unset"
  }
}
foreach {old new} [list $halo_arguments $replacement {set out build/floorplan} [list set out $fault_dir]] {
  set count [regsub -all -- [string map {$ \\$ - \\-} $old] $script $new script]
  if {$count != 1} {
    error "the floorplan script holds '$old' $count times, expected once"
  }
}
eval $script

set handle [open $fault_dir/rows.tsv w]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  puts $handle [join [list [$box xMin] [$box yMin] [$row getSiteCount] [$row getOrient]] \t]
}
close $handle
puts "FAULT floorplan with keep-out '$::env(FAULT_HALO)': [llength [[ord::get_db_block] getRows]] rows"
