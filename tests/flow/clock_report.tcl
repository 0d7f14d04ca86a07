set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/cts/mgu.odb"}]
set platform $::env(PLATFORM_DIR)
set latency_limit 350.0
set skew_limit 80.0
set latency_target 300.0
set skew_target 60.0

# DESIGN AT SS
foreach library $::env(LIB_SS) {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/mgu_flow.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# A routed database takes the SPEF written beside it, a placed one is estimated with clock wires on M5.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  read_spef [file rootname $database]_ss.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CLOCK SINKS
# The core clock is followed from its port through buffers, inverters and clock gates to every register and SRAM.
set sinks {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {($master eq "fakeram7_256x32" && $pin eq "clk") || $pin eq "CLK"} {
      lappend sinks "[$inst getName]/$pin"
    } else {
      error "unexpected load $master/$pin of clock net [$net getName]"
    }
  }
}
set srams [llength [lsearch -all $sinks *u_ram/clk]]
if {$srams != 8} {
  error "$srams SRAM clock pins on the core clock, expected 8"
}

# INSERTION DELAY AND SKEW
set latest -1e9
set earliest 1e9
foreach name $sinks {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at $name"
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
}
set skew [expr {$latest - $earliest}]
puts [format "clk at SS: %d sinks (%d SRAM), insertion %.1f ps at %s, earliest %.1f ps at %s, skew %.1f ps" \
  [llength $sinks] $srams $latest $latest_pin $earliest $earliest_pin $skew]

set failures 0
if {$latest > $latency_limit} {
  puts [format "FAIL insertion delay %.1f ps over the limit of %.0f ps" $latest $latency_limit]
  incr failures
} elseif {$latest > $latency_target} {
  puts [format "insertion delay %.1f ps misses the target of %.0f ps" $latest $latency_target]
}
if {$skew > $skew_limit} {
  puts [format "FAIL skew %.1f ps over the limit of %.0f ps" $skew $skew_limit]
  incr failures
} elseif {$skew > $skew_target} {
  puts [format "skew %.1f ps misses the target of %.0f ps" $skew $skew_target]
}
if {$failures} {
  exit 1
}
