yosys -import

set platform $::env(PLATFORM_DIR)
set out build/synth
file mkdir $out/lib

# LIBERTY AT SS
# ABC reads no compressed Liberty, so the views are unpacked into the build folder.
set libraries {}
foreach view $::env(SYNTH_LIBS) {
  set name [file rootname [file tail [string map {.gz ""} $view]]]
  set plain $out/lib/$name.lib
  exec gzip -dcf $view > $plain
  lappend libraries $plain
}
foreach library $libraries {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $library
}
read_liberty -lib -ignore_miss_dir -setattr blackbox $platform/lib/NLDM/fakeram7_256x32.lib

# ELABORATION
read_slang --keep-hierarchy --top mgu {*}$::env(RTL_FILES)
hierarchy -check -top mgu

# UNITS KEPT APART FOR THE CELL REPORT
# Every unit instance is mapped as its own module and flattened only after mapping, so each cell keeps its
# unit's prefix. The elaborator names each instance's module MODULE$mgu.INSTANCE.
set units {mgu_decode mgu_filter_lane mgu_renorm mgu_encode mgu_level_buffers mgu_read_issue mgu_source_writer
  mgu_output_counter mgu_result_fifo mgu_apb_bridge mgu_registers mgu_skid_buffer mgu_sync mgu_reset_sync}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 "$unit\$mgu.*"
}

# GENERIC SYNTHESIS
synth -top mgu -flatten -run :fine
opt -full
synth -top mgu -run fine:check
opt_clean

# STABLE REGISTER NAMES
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# MAPPING
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set sequential [lsearch -inline -glob $libraries *SEQ_LVT*]
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $sequential {*}$dont_use_args
opt_clean

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# TIES AND CLEAN-UP
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
tee -q -o $out/units.stat stat

setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
opt_clean -purge
check -assert -mapped

tee -q -o $out/stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/mgu.v

# CELLS PER UNIT
# Each unit instance is still a module of its own in the statistics taken before flattening.
set groups {
  decode {u_decode_*}
  lanes {u_lane_*}
  renorm_encode {u_renorm u_encode}
  buffers_issue_output {u_level_buffers u_read_issue u_source_writer u_output_counter u_result_fifo}
  apb_registers {u_apb_bridge u_registers}
}
set counts [dict create]
foreach {group patterns} $groups {
  dict set counts $group 0
}
dict set counts top_and_ports 0
set module ""
set handle [open $out/units.stat]
while {[gets $handle line] >= 0} {
  if {[regexp {^=== (\S+) ===} $line -> module]} continue
  if {$module eq "" || ![regexp {^\s+(\d+)(?:\s+\S+)?\s+cells$} $line -> count]} continue
  set unit [lindex [split [lindex [split $module $] 1] .] 1]
  set found top_and_ports
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {$unit ne "" && [string match $pattern $unit]} {
        set found $group
      }
    }
  }
  dict incr counts $found $count
  set module ""
}
close $handle

set total 0
set report [open $out/units.rpt w]
puts $report [format "%-22s %8s" unit cells]
dict for {group count} $counts {
  if {$count == 0} {
    error "no cell counted for unit group $group"
  }
  puts $report [format "%-22s %8d" $group $count]
  incr total $count
}
puts $report [format "%-22s %8d" total $total]
close $report
puts [exec cat $out/units.rpt]
