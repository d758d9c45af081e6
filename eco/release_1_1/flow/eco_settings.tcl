# =============================================================================
# eco_settings.tcl : settings of the release 1.1 ECO stage
# =============================================================================

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

# Release 1.0 bars every *xp* cell, the delay cells among them. The ECO frees
# the delay cells for hold repair, so that short paths take one cell of
# delay where a chain of buffers would cost area and setup slack.
set eco_hold_cells     {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# The goal is 10 ps at FF in every mode at sign-off. Estimates on global
# routes read up to 2 ps above the extracted timing, so repair aims at 14.
set eco_hold_margin_ps 14

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------

# The first build hung all 48 map flops on the nearest leaf of the
# configuration clock, whose buffer then drove 69.7 ps at SS against the
# 60 ps clock-path limit. Each leaf now takes at most three new flops.
# Spread so, some flops hung up to 57 um from their leaf buffer, and the
# registers' clock arrivals spread over 72 ps at SS against 32 ps. The
# flops are then pulled to their leaf with four times the weight of one
# data neighbour.
set eco_leaf_new_sinks 3
set eco_leaf_pull      4
