# =============================================================================
# clock_slew.tcl : slew at every clock-tree pin of the final layout
# =============================================================================

source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# -----------------------------------------------------------------------------
# Parasitics of the final layout
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the one SPEF serves every
# corner. Parasitics extracted in a session are not the ones that it times
# with, so every corner reads them back from the file.
if {$::env(FLOW_STEP) eq "extract"} {
  read_def $::env(FLOW_DEF)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/cte.spef
  exit
}

# -----------------------------------------------------------------------------
# One corner and one mode
# -----------------------------------------------------------------------------

set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)

set typical_libs {}
foreach vt {LVT RVT SLVT} {
  lappend typical_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend typical_libs \
  $platform_dir/lib/NLDM/fakeram7_256x256.lib \
  $platform_dir/lib/NLDM/fakeram_256x64.lib

foreach lib [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] $corner] {
  read_liberty $lib
}
read_def $::env(FLOW_DEF)
read_spef $out/cte.spef
read_sdc $::env(FLOW_SDC_DIR)/cte_$mode.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Walk of each tree from its source port
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set result [open $out/slew_${corner}_${mode}.txt w]

proc record {clock_name kind pin} {
  puts $::result [format "pin %s %s %s %s %s" $clock_name $kind \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] [get_full_name $pin]]
}

proc has_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} { return 1 }
  }
  return 0
}

# A buffer or inverter passes the clock on, as does a cell without a clock
# pin of its own (a mux or an AND); an input with the clock property is a
# gate's. Registers and macros end the walk.
proc walk {clock_name net} {
  set pending [list $net]
  set seen [dict create [get_full_name $net] 1]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      record $clock_name port_out $port
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set master [$::block findInst [get_full_name $cell]]
      set lib_cell [get_lib_cells -of_objects $cell]
      if {$master ne "NULL" && [[$master getMaster] isBlock]} {
        record $clock_name macro $pin
        continue
      }
      if {[get_property $pin is_register_clock]} {
        record $clock_name register $pin
        continue
      }
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set kind buffer
      } elseif {[get_property $pin is_clock]} {
        set kind gate
      } elseif {![has_clock_pin $cell]} {
        set kind logic
      } else {
        record $clock_name data $pin
        continue
      }
      record $clock_name ${kind}_in $pin
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        record $clock_name ${kind}_out $output
        set next [get_nets -quiet -of_objects $output]
        if {$next eq "" || [dict exists $seen [get_full_name $next]]} continue
        dict set seen [get_full_name $next] 1
        lappend pending $next
      }
    }
  }
}

# The timer gives a port no net, so the database does.
proc source_net {source} {
  if {![get_property $source is_port]} { return [get_nets -of_objects $source] }
  set bterm [$::block findBTerm [get_full_name $source]]
  return [get_nets [[$bterm getNet] getName]]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    puts $result "clock $clock_name [get_full_name $source]"
    record $clock_name source $source
    walk $clock_name [source_net $source]
  }

  # The timer's own list of clock pins, which the walk must cover
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    puts $result "timed $clock_name [get_full_name $pin]"
  }
}
puts $result "end"
close $result
