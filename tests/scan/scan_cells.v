// Tap cell of the netlist, which has no signal pins.
module TAPCELL_ASAP7_75t_L;
endmodule
