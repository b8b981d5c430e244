// ==============================================================================
// tfm_net_probe.sv             Empty probe of the netlist harness
// ==============================================================================

// The macro access check compiles its own probe of the macro pins in place
// of this one
module tfm_net_probe;
endmodule
