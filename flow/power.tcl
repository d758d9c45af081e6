# =============================================================================
# power.tcl : extracted typical-corner power of one activity window
# =============================================================================

source flow/settings.tcl
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# -----------------------------------------------------------------------------
# Parasitics of the final layout
# -----------------------------------------------------------------------------

# The layout database of the router is not readable here, so the DEF is.
if {$::env(FLOW_STEP) eq "extract"} {
  read_def $::env(FLOW_DEF)
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/cte.spef
  exit
}

# -----------------------------------------------------------------------------
# Static IR drop of one window
# -----------------------------------------------------------------------------

# Every instance takes the power listed for it in FLOW_POWERS, so no Liberty
# is read: with the cell libraries loaded, the solver read drops of over 100%
# on this grid from the same powers and resistances.
if {$::env(FLOW_STEP) eq "ir"} {
  read_def $::env(FLOW_DEF)

  # The kit's LEF gives no layer resistance, and the solver reads ohms per
  # square from the database. The kit's RC table gives ohms per micron at
  # each layer's minimum width, so it is scaled by that width. M8 and M9 are
  # not in the table and take the extraction rules' 8.45 and 8.89 ohm/um.
  set rc_table [open $platform_dir/setRC.tcl]
  set rc_text [read $rc_table]
  close $rc_table
  set kohm_per_um [dict create M8 8.44656e-03 M9 8.89465e-03]
  foreach {- layer value} [regexp -all -inline -line {^set_layer_rc -layer (M\d) -resistance (\S+)} $rc_text] {
    dict set kohm_per_um $layer $value
  }
  set tech [ord::get_db_tech]
  dict for {layer value} $kohm_per_um {
    set routing [$tech findLayer $layer]
    $routing setResistance [expr {$value * 1000.0 * [$routing getWidth] / [$tech getDbUnitsPerMicron]}]
  }
  foreach {- via value} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $rc_text] {
    [$tech findLayer $via] setResistance [expr {$value * 1000.0}]
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    puts [format "resistance %-3s %8.4f ohm" $layer [[$tech findLayer $layer] getResistance]]
  }

  set_pdnsim_net_voltage -net VDD -voltage $::env(FLOW_VOLTS)
  set_pdnsim_net_voltage -net VSS -voltage 0

  set listed [dict create]
  set power_file [open $::env(FLOW_POWERS)]
  while {[gets $power_file line] >= 0} { dict set listed {*}$line }
  close $power_file
  set scale $::env(FLOW_SCALE)
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $listed $name]} { error "no power listed for instance $name" }
    set watts [expr {[dict get $listed $name] * $scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
  }
  puts [format "instances %d listed %d power_w %.6e" [llength [[ord::get_db_block] getInsts]] \
    [dict size $listed] $total]

  set label $::env(FLOW_LABEL)
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(FLOW_SOURCES)_$net.csv -voltage_file $out/ir_${label}_$net.csv
  }
  exit
}

# -----------------------------------------------------------------------------
# Netlist at the typical corner
# -----------------------------------------------------------------------------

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
foreach lib $typical_libs { read_liberty $lib }

read_verilog $::env(FLOW_NETLIST)
link_design cte
read_spef $out/cte.spef
read_sdc constraints/cte_func.sdc
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Activity and power
# -----------------------------------------------------------------------------

set window $::env(FLOW_WINDOW)
read_vcd -scope $::env(FLOW_SCOPE) $::env(FLOW_ACTIVITY)
report_activity_annotation > $out/annotation_$window.rpt
report_power -digits 6 > $out/power_$window.rpt
report_power -instances [get_cells *] -digits 6 > $out/instances_$window.rpt
