# =============================================================================
# handoff_timing.tcl : port slacks of the layout or of its timing model
# =============================================================================

source flow/settings.tcl
set out    $::env(FLOW_OUT)
set corner $::env(FLOW_CORNER)
set_thread_count $thread_count

# -----------------------------------------------------------------------------
# Routed layout or timing model at one corner
# -----------------------------------------------------------------------------

# One corner a session, as sign-off times it: the register that stands for
# the mean clock arrival is chosen at that corner alone.
if {$corner ni {slow fast}} { error "FLOW_CORNER must be slow or fast, not $corner" }
if {$::env(FLOW_SIDE) eq "layout"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib [set ${corner}_libs] { read_liberty $lib }
  read_def $::env(FLOW_DEF)
  read_spef $::env(FLOW_SPEF)
} else {
  read_lef $tech_lef
  read_lef $::env(FLOW_ABSTRACT)
  read_liberty $::env(FLOW_MODEL)
  read_verilog $::env(FLOW_WRAPPER)
  link_design cte_model
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------

# Only the sign-off constraints define at_mean_arrival. A standalone file
# names its references itself, so this step is skipped for it.
if {[llength [info commands at_mean_arrival]]} {
  set references [open $out.references w]
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} { error "no reference register for clock [get_name $clock]" }
    puts $references "[get_name $clock] [get_full_name [lindex $words $at+1]] [mean_clock_arrival [get_name $clock]]"
  }
  close $references
}

# -----------------------------------------------------------------------------
# Port slacks
# -----------------------------------------------------------------------------

# A port without a timed path reads INF. The slack property of a port is not
# used, because it reads a negative number for an input that reaches nothing.
# The clock that captures the worst path is given beside its slack, and a
# dash where a bound without a clock ends the path.
proc port_slack {port delay} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst {INF -}
  foreach path [find_timing_paths $side $port -path_delay $delay] {
    set slack [get_property $path slack]
    if {[lindex $worst 0] eq "INF" || $slack < [lindex $worst 0]} {
      set clock [get_property $path endpoint_clock]
      set worst [list $slack [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]]
    }
  }
  return $worst
}

# Clock ports start every path of their clock, so the worst slack of the
# whole design stands for them.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set slacks [open $out.ports w]
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output} || [get_full_name $port] in $clock_ports} continue
  lassign [port_slack $port max] setup setup_clock
  lassign [port_slack $port min] hold hold_clock
  puts $slacks "[get_full_name $port] [get_property $port direction] $setup $hold $setup_clock $hold_clock"
}
puts $slacks "design all [sta::worst_slack -max] [sta::worst_slack -min] - -"
close $slacks
