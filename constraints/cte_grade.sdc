# =============================================================================
# cte_grade.sdc : clk period of the speed grade
# =============================================================================

# The func and mbist clk period in ps, which also bounds crossings and
# asynchronous resets in those modes. 800 ps is the 1.25 GHz grade of
# release 1.4. A sign-off mode's vars, or a Tcl session before sourcing the
# mode file, may set grade_clk_period to build another grade from the same
# files; release 1.3's 1.1 GHz grade (909 ps) is built from its own commit.
if {![info exists grade_clk_period]} {
  set grade_clk_period 800
}
