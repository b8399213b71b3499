# cbfp_array synthesis, after the RTL is read

# The tile is a hardened block, left as a black box. Its instances drop their
# parameters, which the later stages' netlist reader does not take on a cell.
setparam -unset ACCUMULATORS -unset IB t:cbfp_tile
