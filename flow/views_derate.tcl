set corner $::env(VIEW_CORNER)
set final build/final
set nominal_library $final/mgu_${corner}_nominal.lib
source flow/port_timing.tcl

# NOMINAL MODEL AROUND ONE CELL
foreach library [expr {$corner eq "ss" ? $::env(LIB_SS) : $::env(LIB_FF)}] {
  read_liberty $library
}
read_liberty $nominal_library
write_wrapper $final/mgu_wrapper.v
read_verilog $final/mgu_wrapper.v
link_design mgu_wrapper
read_port_constraints $final/mgu_func_ports.sdc
set nominal [port_slacks [model_loads $nominal_library]]
set block [read_port_slacks $final/mgu_${corner}_block.tsv]

# SHIFTS
# Each constraint and each point of a delay table moves by the slack that the nominal model gives in excess of the
# block's, at the same port and load.
proc slack {slacks name key} {
  if {![dict exists $slacks $key]} {
    error "no slack for {$key} in $name"
  }
  return [dict get $slacks $key]
}

# A longer clock-to-output delay gives more hold slack at the output, so the shortest arc moves the other way.
proc shift {key sign} {
  set amount [expr {$sign * ([slack $::nominal "the nominal model" $key] - [slack $::block "the block" $key])}]
  lappend ::shifts([lindex $key 0],[lindex $key 4]) $amount
  return $amount
}

proc shift_tables {lines direction pin clock side sign} {
  set shifted {}
  foreach line $lines {
    if {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table template]} {
      set loads constraints
    }
    if {[regexp {index_1\("([^"]*)"\)} $line -> index]} {
      set loads {}
      foreach load [split $index ,] {
        lappend loads [string trim $load]
      }
    }
    if {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent values]
        && [regexp {^(cell|)_?(rise|fall)(_constraint|)$} $table -> delay transition constraint]} {
      set numbers {}
      foreach value [split $values ,] load $loads {
        set key [list $direction $pin $clock $transition $side $load]
        lappend numbers [format %.5f [expr {$value + [shift $key $sign]}]]
      }
      set line "${indent}values(\"[join $numbers ,]\");"
    }
    lappend shifted $line
  }
  return $shifted
}

# write_timing_model gives one clock-to-output arc, from the longest path, and the chip would take it as the
# shortest too. A second arc carries the shortest path. OpenSTA merges arcs that differ in their tables only, so the
# second one gets an SDF condition of the functional mode. A when condition would not serve, because case analysis
# on scan_en then disables the unconditional arc.
proc derate_group {pin lines} {
  set text [join $lines \n]
  if {![regexp {related_pin : "([^"]+)"} $text -> clock]} {
    set clock none
  }
  regexp {timing_type : (\w+)} $text -> type
  switch $type {
    setup_rising {
      return [shift_tables $lines input $pin $clock max 1]
    }
    hold_rising {
      return [shift_tables $lines input $pin $clock min 1]
    }
    rising_edge {
      set shortest {}
      foreach line [shift_tables $lines output $pin $clock min -1] {
        lappend shortest $line
        if {[string match "*timing_type : rising_edge;" $line]} {
          lappend shortest "        sdf_cond : \"scan_en == 1'b0\";"
        }
      }
      return [concat [shift_tables $lines output $pin $clock max 1] $shortest]
    }
    min_clock_tree_path -
    max_clock_tree_path {
      return $lines
    }
    default {
      error "$::nominal_library: no rule for the $type arc of $pin"
    }
  }
}

# DERATED MODEL
set handle [open $nominal_library]
set lines [split [read $handle] \n]
close $handle
set derated {}
set group {}
foreach line $lines {
  regexp {^    pin\("([^"]+)"\)} $line -> pin
  if {$line eq "      timing() \{"} {
    set group [list $line]
  } elseif {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      lappend derated {*}[derate_group $pin $group]
      set group {}
    }
  } else {
    lappend derated $line
  }
}
if {[llength $group] || ![array exists shifts]} {
  error "$nominal_library is not laid out as write_timing_model writes it"
}
set handle [open $final/mgu_$corner.lib w]
puts -nonewline $handle [join $derated \n]
close $handle

foreach name [lsort [array names shifts]] {
  set amounts [lsort -real $shifts($name)]
  puts [format "%s: %d values shifted by %.2f to %.2f ps" $name [llength $amounts] [lindex $amounts 0] \
    [lindex $amounts end]]
}
