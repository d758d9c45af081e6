# =============================================================================
# cts_leaf_gates.tcl : leaf gates for the layout tool's tree builder
# =============================================================================

# The tree ends at these gates, which drive their registers themselves.
set_cts_config -leaf_gates $leaf_gates
