set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)
set final build/final
set handoff build/handoff
file mkdir $handoff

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

# TIMING MODEL
write_timing_model -library_name mgu_$corner -cell_name mgu $final/mgu_$corner.lib

if {$corner eq "ss"} {
  # ABSTRACT
  # The tool covers every occupied layer whole, M9 and the implants included, which would hide the supply pins.
  write_abstract_lef -bloat_occupied_layers $final/mgu.lef

  # HAND-OFF ABSTRACT
  # The chip must reach the supply pins and route nothing over the macro below them, so the copy gets one cover on
  # each routing layer under the lowest supply pin and none elsewhere.
  set block [ord::get_db_block]
  set supply_level 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$supply_level == 0 || $level < $supply_level} {
          set supply_level $level
        }
      }
    }
  }
  if {$supply_level < 2} {
    error "the supply pins of $final/mgu.odb lie on no routing layer above M1"
  }
  set handle [open $final/mgu.lef]
  set abstract [read $handle]
  close $handle
  if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $abstract -> width height]} {
    error "$final/mgu.lef gives no SIZE"
  }
  set covers "  OBS\n"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $supply_level} {
      append covers "    LAYER [$layer getName] ;\n      RECT 0 0 $width $height ;\n"
    }
  }
  append covers "  END\n"
  set macro_end [string first "\nEND mgu\n" $abstract]
  if {$macro_end < 0} {
    error "$final/mgu.lef holds no macro mgu"
  }
  set obstructions [string first "\n  OBS\n" $abstract]
  if {$obstructions < 0} {
    set obstructions $macro_end
  }
  set handle [open $handoff/mgu.lef w]
  puts -nonewline $handle [string range $abstract 0 $obstructions]
  puts -nonewline $handle $covers
  puts -nonewline $handle [string range $abstract [expr {$macro_end + 1}] end]
  close $handle

  # DATAPATH SLOTS
  # The scripted registers are the only cells that the flow fixes as FIRM. Names are written as in the netlist.
  set dbu [$block getDbUnitsPerMicron]
  set registers {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      lassign [$inst getLocation] x y
      set name [string map {\\ {}} [$inst getName]]
      lappend registers [list $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
    }
  }
  if {![llength $registers]} {
    error "no datapath register is fixed in $final/mgu.odb"
  }
  set slots [open $handoff/datapath_slots.tsv w]
  puts $slots "instance\tx_um\ty_um\torient"
  foreach register [lsort -dictionary -index 0 $registers] {
    puts $slots [join $register \t]
  }
  close $slots

  # NETLISTS
  # The physical cells have no Liberty view, so write_verilog -remove_cells cannot name them and they are deleted.
  write_verilog $handoff/mgu_physical.v
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      odb::dbInst_destroy $inst
    }
  }
  write_verilog $handoff/mgu.v
}
