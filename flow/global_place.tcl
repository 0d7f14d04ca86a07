source flow/setup.tcl
read_db build/spares/mgu.odb
read_sdc constraints/mgu_flow.sdc
set_dont_use $dont_use
source $platform/setRC.tcl
set out build/global
file mkdir $out

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.65

# SCAN CHAINS
source flow/scan_chains.tcl

write_db $out/mgu.odb
