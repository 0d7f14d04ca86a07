source flow/setup.tcl
read_db build/spares/mgu.odb
read_sdc constraints/mgu_flow.sdc
set_dont_use $dont_use
source $platform/setRC.tcl
set out build/global
file mkdir $out

# SYNTHESIS BUFFERS
# Synthesis leaves some 6,700 BUFx2 cells from its mapping and from joining nets. Timing-driven global placement
# rebuilds every buffer tree at its first timing step and took them out one at a time: that step alone ran for 27 of
# the stage's 35 minutes in run place-04, single-threaded. They are taken out here in one pass instead, and the
# placer's repair buffers the nets that need it. Buffers that touch a port stay, since taking one out joins the port to
# another net (all scan outputs joined one net in a trial), and the spare cells stay, being marked do-not-touch.
# remove_buffers takes the instance names as separate arguments; with one list it removes every buffer.
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L" || [$inst isDoNotTouch]} continue
  set ported 0
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      set ported 1
    }
  }
  if {!$ported} {
    lappend buffers [$inst getName]
  }
}
puts "global: [llength $buffers] synthesis buffers taken out"
remove_buffers {*}$buffers

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.65

# SCAN CHAINS
source flow/scan_chains.tcl

write_db $out/mgu.odb
