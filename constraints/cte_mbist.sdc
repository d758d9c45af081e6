# =============================================================================
# cte_mbist.sdc : memory BIST mode constraints
# =============================================================================

# The BIST runs at the functional clk period over the same ports, so only the
# BIST bus at the macro inputs differs from func, and that comes from RTL.
source constraints/cte_grade.sdc
set clk_period      $grade_clk_period
set pclk_period     5000
set test_mode_value 0
set tester_clocks   0

source constraints/cte_common.sdc

# scan_en is held low outside the shift mode.
set_case_analysis 0 [get_ports scan_en]
