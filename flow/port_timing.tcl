# Worst slack at each port, by clock, transition and check, in picoseconds. Outputs are timed at the loads of the
# constraints and then at each load given, with the output nets' parasitics read again at each. A pin of the model can
# hold checks against both clocks, so each endpoint gives more than its worst path.
proc port_slacks {loads {parasitics ""}} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach side {max min} {
        set paths [find_timing_paths -${transition}_from $port -path_delay $side -group_path_count 10000 \
          -endpoint_path_count 10]
        set slacks [keep_worst $slacks $paths [list input $name] $transition $side constraints]
      }
    }
  }

  foreach load [concat constraints $loads] {
    if {$load ne "constraints"} {
      set_load -pin_load $load [all_outputs]
      if {$parasitics ne ""} {
        read_spef $parasitics
      }
    }
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach transition {rise fall} {
        foreach side {max min} {
          set paths [find_timing_paths -${transition}_to $port -path_delay $side -group_path_count 10000 \
            -endpoint_path_count 10]
          set slacks [keep_worst $slacks $paths [list output $name] $transition $side $load]
        }
      }
    }
  }
  return $slacks
}

proc keep_worst {slacks paths port transition side load} {
  foreach path $paths {
    set clock [$path target_clk]
    set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set key [list {*}$port $clock $transition $side $load]
    set slack [sta::time_sta_ui [$path slack]]
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  return $slacks
}

proc write_port_slacks {file slacks} {
  set handle [open $file w]
  puts $handle "direction\tport\tclock\ttransition\tcheck\tload\tslack_ps"
  dict for {key slack} $slacks {
    puts $handle "[join $key \t]\t[format %.4f $slack]"
  }
  close $handle
}

proc read_port_slacks {file} {
  set handle [open $file]
  set lines [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  set slacks {}
  foreach line $lines {
    set fields [split $line \t]
    dict set slacks [lrange $fields 0 end-1] [lindex $fields end]
  }
  if {![dict size $slacks]} {
    error "$file holds no port slacks"
  }
  return $slacks
}

# The loads of the model's output tables.
proc model_loads {library} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set loads {}
  foreach {match index} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
    foreach load [split $index ,] {
      lappend loads [string trim $load]
    }
  }
  return [lsort -unique -real $loads]
}

# A top level around one mgu cell of the model, with a port of the same name on every signal pin. The supply pins
# are plain inputs in the model and stay unconnected.
proc write_wrapper {file} {
  set directions {}
  set widths {}
  foreach pin [get_lib_pins mgu/*] {
    set name [get_full_name $pin]
    if {$name in {VDD VSS}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict set directions $bus [get_property $pin direction]
      if {![dict exists $widths $bus] || [dict get $widths $bus] < $bit} {
        dict set widths $bus $bit
      }
    } elseif {![dict exists $directions $name]} {
      dict set directions $name [get_property $pin direction]
    }
  }
  set names [lsort [dict keys $directions]]
  set handle [open $file w]
  puts $handle "module mgu_wrapper ([join $names {, }]);"
  set connections {}
  foreach name $names {
    set range [expr {[dict exists $widths $name] ? "\[[dict get $widths $name]:0\] " : ""}]
    puts $handle "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  puts $handle "  mgu u_mgu ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
}

# The port constraints of a macro-level SDC, applied around the model. Constraints on objects inside the macro
# match nothing there, and its derates are already in the model.
proc read_port_constraints {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set command ""
  foreach line $lines {
    append command $line \n
    if {![info complete $command] || [string index $line end] eq "\\"} continue
    if {![regexp {get_cells|get_pins|get_lib_cells|^current_design|^set_timing_derate} $command]} {
      uplevel #0 $command
    }
    set command ""
  }
}

# The parasitics of the nets that drive output ports, cut from a SPEF with the names that they use. Reading them
# again drops what OpenSTA has reduced for those nets at the previous load.
proc write_output_parasitics {spef file} {
  set input [open $spef]
  set header {}
  set names {}
  set nets {}
  set section header
  while {[gets $input line] >= 0} {
    if {$section eq "skip"} {
      if {[string match {\*D_NET *} $line]} {
        set section net
        set net [list $line]
        set drives_port 0
      }
    } elseif {$section eq "net"} {
      lappend net $line
      if {[string match {\*P * O*} $line]} {
        set drives_port 1
      } elseif {$line eq "*END"} {
        if {$drives_port} {
          lappend nets [join $net \n]
        }
        set section skip
      }
    } elseif {$section eq "names"} {
      if {[string match {\*PORTS*} $line]} {
        set section skip
      } elseif {[scan $line {*%d %s} index name] == 2} {
        dict set names $index $line
      }
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set section names
    } else {
      lappend header $line
    }
  }
  close $input
  if {![llength $nets]} {
    error "$spef holds no net that drives an output port"
  }

  set used {}
  foreach index [regexp -all -inline {\*\d+} [join $nets \n]] {
    dict set used [string range $index 1 end] 1
  }
  set output [open $file w]
  puts $output [join $header \n]
  puts $output "*NAME_MAP"
  foreach index [lsort -integer [dict keys $used]] {
    if {[dict exists $names $index]} {
      puts $output [dict get $names $index]
    }
  }
  puts $output ""
  puts $output [join $nets \n\n]
  close $output
}
