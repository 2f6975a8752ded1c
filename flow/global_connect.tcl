# ==========================================================================
# global_connect.tcl
# Supply pins of cells added by repair
# ==========================================================================

# Buffers that repair adds after the power grid is built have their supply
# pins left open until the grid's connection rules are applied again
global_connect
