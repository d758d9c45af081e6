# =============================================================================
# report_endpoints.tcl : setup slack of every clk endpoint at placement
# =============================================================================

source flow/settings.tcl
set out  $::env(FLOW_OUT)
set mode $::env(FLOW_MODE)
set slack_max_ps $::env(FLOW_SLACK_MAX_PS)
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_PLACED_DB)
if {[info exists ::env(FLOW_CLK_PERIOD_PS)]} {
  set grade_clk_period $::env(FLOW_CLK_PERIOD_PS)
}
read_sdc constraints/cte_$mode.sdc

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# One line per endpoint of the clk group below the slack bound
# -----------------------------------------------------------------------------

set file [open $out/endpoints_${mode}.txt w]
puts $file [format "# mode %s clk %.1f ps, endpoints of clk below %s ps, worst path each" \
  $mode [get_property [get_clocks clk] period] $slack_max_ps]
set paths [find_timing_paths -path_delay max -path_group clk -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $slack_max_ps -sort_by_slack]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $file [format "%.1f %s %s" [get_property $path slack] $end $start]
}
close $file
puts "[llength $paths] clk endpoints below $slack_max_ps ps in mode $mode"
