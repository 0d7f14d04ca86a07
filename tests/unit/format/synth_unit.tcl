yosys -import

set unit $::env(UNIT)
set build $::env(BUILD)
set lib_dir $build/lib

foreach lib [glob $lib_dir/*.lib] {
  read_liberty -lib $lib
}
read_slang --top $unit {*}$::env(SOURCES)
hierarchy -check -top $unit

# The wrapper's ICG stays as instantiated, so its clock gating is timed as in the block.
synth -top $unit -flatten
opt_clean -purge

dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use *x1p*_ASAP7* -dont_use SDF* -dont_use ICG*

# ABC gets the combinational libraries only, with the full dont_use list. Its
# mapper crashes with the sequential library or without the SDF and ICG entries.
set abc_libraries {}
foreach group {SIMPLE AO OA INVBUF} {
  lappend abc_libraries -liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_*.lib]
}
set constraints [open $build/$unit.abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D $::env(ABC_DELAY_PS) {*}$abc_libraries -constr $build/$unit.abc.constr -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
set stat_libraries {}
foreach lib [glob $lib_dir/*.lib] {
  lappend stat_libraries -liberty $lib
}
tee -o $build/$unit.cells.rpt stat {*}$stat_libraries
write_verilog -noattr -noexpr $build/$unit.netlist.v
