source flow/setup.tcl
set out build/floorplan
file mkdir $out

# VIEWS AND NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_verilog build/synth/mgu.v
link_design mgu
set_dont_use $dont_use
read_sdc constraints/mgu_flow.sdc

# OUTLINE
# Fixed at RTL freeze (commit 8874131). The core then held that netlist's 10,178 um2 of cells and 2,809 um2 of SRAM
# at 53.9% (54% asked), and the die is 1.6 times as wide as tall: 453 rows of 0.27 um and 3,648 sites of 0.054 um
# inside a margin of 1.08 um. Later netlists keep the outline, and the report gives their starting utilization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin 1.08
set row_height 0.27
set site_width 0.054
set core_rows 453
set core_sites 3648
set die_height [expr {$core_rows * $row_height + 2.0 * $margin}]
set die_width [expr {$core_sites * $site_width + 2.0 * $margin}]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set core_area [expr {($core_right - $margin) * ($core_top - $margin)}]
set report [open $out/floorplan.rpt w]
puts $report [format "cell_area_um2      %10.1f" $cell_area]
puts $report [format "macro_area_um2     %10.1f" $macro_area]
puts $report [format "die_um             %10.3f x %.3f" $die_width $die_height]
puts $report [format "core_um            %10.3f x %.3f" [expr {$core_right - $margin}] [expr {$core_top - $margin}]]
puts $report [format "aspect             %10.4f" [expr {$die_width / $die_height}]]
puts $report [format "utilization_pct    %10.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [exec cat $out/floorplan.rpt]

# MACROS, TAPS, GRID AND PINS
source flow/macros.tcl

# Rows shorter than ten sites between a macro halo and the core edge would hold cells too far from any tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width [expr {10 * $site_width}]

source flow/pdn.tcl
source flow/pins.tcl

write_db $out/mgu.odb
