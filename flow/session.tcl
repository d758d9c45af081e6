# =============================================================================
# session.tcl : two-corner design load for the late stages
# =============================================================================

# -----------------------------------------------------------------------------
# Design at the slow and fast corners
# -----------------------------------------------------------------------------

proc open_design {database mode} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs platform_dir

  define_corners slow fast
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib $slow_libs { read_liberty -corner slow $lib }
  foreach lib $fast_libs { read_liberty -corner fast $lib }
  read_db $database

  read_mode_constraints $mode
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# The mode file is read again once the tree stands, so that the port budgets
# follow the registers' mean clock arrival.
proc read_mode_constraints {mode} {
  set ::clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  read_sdc constraints/cte_$mode.sdc
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# -----------------------------------------------------------------------------
# Test controls free
# -----------------------------------------------------------------------------

# Repair works on the func constraints with the shift relations added, since
# a session holds one mode. scan_en is a clk input at the mean clock arrival
# with ten clk periods for setup, so that its tree is buffered and the shift
# paths get hold repair; it changes only at the 10 ns shift pace, and its pclk
# delay goes because the crossing bound would hold it to one clk period.
# test_mode is freed so that the reset bypass of shift is repaired too. The
# timer follows the synchronizers' clear arcs here, which it does not do by
# default, so that repair sees the func path from rst_n to the handshake
# ports that the own check reset_ports holds to 440 ps.
proc free_test_controls {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold  9  -from [get_ports scan_en]
  set ::sta_preset_clear_arcs_enabled 1
  set_max_delay $::grade_clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {
    encap_in_tready decap_in_tready encap_out_tvalid decap_out_tvalid
  }]
}

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------

proc connect_supplies {} {
  global_connect
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr floating
      }
    }
  }
  if {$floating} { error "$floating supply pins are unconnected" }
}
