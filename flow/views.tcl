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

# PORT CONSTRAINTS
# The hand-off constraints count the port budgets from a register inside the macro, which the chip cannot name. Here
# they are counted from the clock pins, as the chip counts them at the macro's pins.
set handle [open $handoff/mgu_func.sdc]
set constraints [read $handle]
close $handle
regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\] } $constraints {} constraints
if {[string match *-reference_pin* $constraints]} {
  error "$handoff/mgu_func.sdc holds a reference pin in a form that is not taken out"
}
set handle [open $final/mgu_func_ports.sdc w]
puts -nonewline $handle $constraints
close $handle

# The driving cells are held back until the model is written, because write_timing_model would count the clock
# port's driver into every arc.
rename set_driving_cell set_driving_cell_held
set drivers {}
proc set_driving_cell {args} {
  lappend ::drivers $args
}
read_sdc $final/mgu_func_ports.sdc
rename set_driving_cell {}
rename set_driving_cell_held set_driving_cell

# NOMINAL MODEL
# write_timing_model leaves the derates out. flow/views_derate.tcl moves its arcs by the slacks below.
write_timing_model -library_name mgu_$corner -cell_name mgu $final/mgu_${corner}_nominal.lib

# SLACKS AT THE PORTS
# write_timing_model leaves the output nets without their parasitics, so they are read again.
source flow/port_timing.tcl
write_output_parasitics $final/mgu_$corner.spef $final/mgu_${corner}_outputs.spef
read_spef $final/mgu_${corner}_outputs.spef
foreach arguments $drivers {
  set_driving_cell {*}$arguments
}
write_port_slacks $final/mgu_${corner}_block.tsv \
  [port_slacks [model_loads $final/mgu_${corner}_nominal.lib] $final/mgu_${corner}_outputs.spef]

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
