# =============================================================================
# reset_ports.tcl : reset paths the sign-off timer does not follow
# =============================================================================

source flow/settings.tcl
set out    $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_def $::env(FLOW_DEF)
read_spef $::env(FLOW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_DIR)/cte_$mode.sdc
set_propagated_clock [all_clocks]

set result [open $out/reset_ports_${mode}_$corner.txt w]
set starts [get_pins -quiet {u_reset_sync.*/CLK u_preset_sync.*/CLK}]
puts $result "synchronizer_flops [llength $starts]"

# -----------------------------------------------------------------------------
# func: rst_n to the handshake ports through the clear arc
# -----------------------------------------------------------------------------

# The fall of rst_n reaches the four ports only through the clear arc of
# u_reset_sync, which the timer leaves out unless told to follow it.
if {$mode eq "func"} {
  set sta_preset_clear_arcs_enabled 1
  foreach name {encap_in_tready decap_in_tready encap_out_tvalid decap_out_tvalid} {
    set path [lindex [find_timing_paths -path_delay max -from [get_ports rst_n] -to [get_ports $name]] 0]
    if {$path eq ""} {
      puts $result "port $name none"
    } else {
      set last [lindex [get_property $path points] end]
      puts $result [format "port %s %.1f" $name [get_property $last arrival]]
    }
  }
}

# -----------------------------------------------------------------------------
# shift: the synchronizers drive nothing timed
# -----------------------------------------------------------------------------

# test_mode at 1 selects the pins at the bypass, so no path may leave a
# synchronizer, apart from its own first stage to its second. This is the
# proof behind shift's hold false path to their clear pins.
if {$mode eq "shift"} {
  set leaving 0
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -from $starts -group_path_count 100 \
                    -endpoint_path_count 1 -unconstrained] {
      set end [get_full_name [get_property $path endpoint]]
      if {![string match u_reset_sync.* $end] && ![string match u_preset_sync.* $end]} {
        puts $result "leaving $delay $end"
        incr leaving
      }
    }
  }
  puts $result "synchronizer_paths_out $leaving"
}

puts $result end
close $result
