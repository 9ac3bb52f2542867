`verilator_config
// Yosys's black boxes of the ECP5 cells have no bodies
lint_off -file "*/ecp5/cells_bb.v"
// nor is the block RAM model held to the RTL's lint rules
lint_off -file "*/sim/ecp5/DP16KD.sv"
