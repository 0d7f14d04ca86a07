set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set final build/final

# ONE CORNER PER SESSION
# With both corners loaded, every view would take the slow clock-to-output.
foreach library [expr {$corner eq "ss" ? $::env(LIB_SS) : $::env(LIB_FF)}] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $final/mgu.odb
read_spef $final/mgu_$corner.spef

# CONSTRAINTS WITHOUT A DRIVING CELL
# write_timing_model counts the clock port's driving cell into every arc, so set_driving_cell is ignored while the
# functional constraints are read.
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/mgu_func.sdc
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell
set_propagated_clock [all_clocks]
read_spef $final/mgu_$corner.spef

# VIEWS
write_timing_model -library_name mgu_$corner -cell_name mgu $final/mgu_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $final/mgu.lef
}
