# =============================================================================
# cte_func.sdc : functional mode constraints
# =============================================================================

source constraints/cte_grade.sdc
set clk_period      $grade_clk_period
set pclk_period     5000
set test_mode_value 0
set tester_clocks   0

source constraints/cte_common.sdc

# scan_en is held low outside the shift mode.
set_case_analysis 0 [get_ports scan_en]
