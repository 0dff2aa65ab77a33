// ------------------------------------------------------------------------------
// stitched_chains.sv    Reset simulation option for the final netlist
// ------------------------------------------------------------------------------

`define RESET_STITCHED_CHAINS
