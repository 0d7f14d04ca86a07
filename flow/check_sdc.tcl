set platform $::env(PLATFORM_DIR)
set mode $::env(VIEW_MODE)
set sdc build/handoff/mgu_$mode.sdc

# NETLIST AT SS
foreach library $::env(LIB_SS) {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_verilog build/handoff/mgu.v
link_design mgu

# CONSTRAINTS READ ALONE
# The tools only warn on an object that matches nothing, so any message while reading counts as a failure. The
# output is caught directly, because with_output_to_variable also swallows errors.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$failed} {
  error "$sdc cannot be read: $error"
}
if {[string trim $messages] ne ""} {
  error "$sdc reads with messages:\n$messages"
}

# CLOCKS
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
if {$clocks ne {clk pclk}} {
  error "$sdc defines the clocks {$clocks}, not clk and pclk"
}

# TIMING GRAPH
# Loops, overlapping clocks and generated clocks fail. Endpoints without a check are counted only, because in scan
# shift a clock gate with SE held at 1 passes no edge in OpenSTA and the registers behind it are left untimed.
sta::redirect_string_begin
check_setup -verbose -multiple_clock -loops -generated_clocks
set problems [sta::redirect_string_end]
if {[string trim $problems] ne ""} {
  error "$sdc gives timing problems:\n$problems"
}
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
if {![regexp {There are (\d+) unconstrained} $unconstrained -> count]} {
  set count 0
}
puts "$sdc: clocks $clocks, [llength [get_cells *]] cells, $count unconstrained endpoints"
