// ECP5 DP16KD block RAM for the Icarus four-state run, from sim/ecp5
//
// The model itself is sim/ecp5/DP16KD.sv, which the Verilator runs read with
// the other primitive models. The Verilator netlist build defines TB_NETLIST
// and reads this file as well, so it is empty there. Icarus resolves the
// include from the repository root, where scripts/four_state.sh runs.
`ifndef TB_NETLIST
`include "sim/ecp5/DP16KD.sv"
`endif
