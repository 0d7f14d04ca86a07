source flow/corners.tcl
set mode $::env(VIEW_MODE)
read_db build/final/mgu.odb
file mkdir build/handoff

# MODE CONSTRAINTS AGAINST THE BUILT TREE
# Both corners are loaded, so that each port budget refers to the register nearest the mean clock arrival at both.
read_spef -corner ss build/final/mgu_ss.spef
read_spef -corner ff build/final/mgu_ff.spef
set ::clock_tree_built 1
read_sdc constraints/mgu_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp build/handoff/mgu_$mode.sdc
