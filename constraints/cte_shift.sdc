# =============================================================================
# cte_shift.sdc : scan shift constraints
# =============================================================================

# The tester drives both clock ports at 100 MHz. scan_en is left free and is
# timed against both clocks, so shift and capture paths are both checked.
# The reset pins are tester inputs here, timed as scan_in.
source constraints/cte_grade.sdc
set clk_period      10000
set pclk_period     10000
set test_mode_value 1
set tester_clocks   1

source constraints/cte_common.sdc
