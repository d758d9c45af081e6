# =============================================================================
# clock_report.tcl : clock insertion delay and skew by corner
# =============================================================================

# Arrival of the rising clk edge at every register clock pin, midway between
# early and late, from report_arrival. Clock gates and macros are left out of
# the register figures and listed on their own.
proc clock_pin_arrivals {clock_name corner pins} {
  set head "($clock_name ^) r "
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} continue
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# Greater of the rising and falling slew at each pin, from report_slews.
proc clock_pin_slews {corner pins} {
  set found {}
  foreach pin $pins {
    with_output_to_variable text [list report_slews -scenes $corner -digits 1 $pin]
    if {[regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
      dict set found [get_full_name $pin] [expr {max($rise, $fall)}]
    }
  }
  return $found
}

# Registers on port paths by clock: the stream ports for clk, APB and the
# interrupt for pclk
proc port_registers {clock_name} {
  if {$clock_name eq "clk"} {
    set inputs  [get_ports {encap_in_t* decap_in_t* encap_out_tready decap_out_tready}]
    set outputs [get_ports {encap_out_t* decap_out_t* encap_in_tready decap_in_tready}]
  } else {
    set inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
    set outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
  }
  set names {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne ""} { dict set names $name 1 }
  }
  return [dict keys $names]
}

proc report_clock_arrivals {file_name {window_ps 30.0}} {
  set gates {}
  set macros {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gates [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  set registers {}
  foreach clock_name {clk pclk} {
    dict set registers $clock_name {}
    foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $master]} {
        lappend macros $pin
      } else {
        dict lappend registers $clock_name $pin
      }
    }
  }

  # Register groups keep the names that earlier reports and the run records
  # used: registers and port_regs are clk's.
  set file [open $file_name w]
  puts $file [format "%-6s %-14s %8s %8s %8s %8s %8s" corner group count min_ps mean_ps max_ps spread_ps]
  foreach corner {slow fast} {
    foreach clock_name {clk pclk} {
      set arrivals [clock_pin_arrivals $clock_name $corner [dict get $registers $clock_name]]
      set times [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set min  [tcl::mathfunc::min {*}$times]
      set max  [tcl::mathfunc::max {*}$times]
      set prefix [expr {$clock_name eq "clk" ? "" : "pclk_"}]
      puts $file [format "%-6s %-14s %8d %8.1f %8.1f %8.1f %8.1f" $corner ${prefix}registers \
        [llength $times] $min $mean $max [expr {$max - $min}]]

      # Port registers against the clock's own mean
      set port_cells [port_registers $clock_name]
      set port_times {}
      set outside {}
      dict for {pin time} $arrivals {
        if {[file dirname $pin] ni $port_cells} continue
        lappend port_times $time
        if {abs($time - $mean) > $window_ps} { lappend outside [format "%s %.1f" $pin [expr {$time - $mean}]] }
      }
      if {[llength $port_times]} {
        puts $file [format "%-6s %-14s %8d %8.1f %8s %8.1f %8.1f" $corner ${prefix}port_regs [llength $port_times] \
          [expr {[tcl::mathfunc::min {*}$port_times] - $mean}] "" \
          [expr {[tcl::mathfunc::max {*}$port_times] - $mean}] \
          [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]]
      }
      puts $file [format "%-6s %-14s %8d   outside +-%.0f ps of the mean" $corner ${prefix}port_regs [llength $outside] $window_ps]
      foreach line [lrange $outside 0 19] { puts $file "         $line" }
    }

    foreach group {gates macros} {
      set group_times [dict values [clock_pin_arrivals clk $corner [set $group]]]
      if {![llength $group_times]} continue
      puts $file [format "%-6s %-14s %8d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $group_times] \
        [tcl::mathfunc::min {*}$group_times] \
        [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times]}] \
        [tcl::mathfunc::max {*}$group_times] \
        [expr {[tcl::mathfunc::max {*}$group_times] - [tcl::mathfunc::min {*}$group_times]}]]
    }
  }
  set registers [concat {*}[dict values $registers]]

  # Clock pin slew
  puts $file ""
  puts $file [format "%-6s %-14s %8s %8s" corner group count max_slew_ps]
  foreach corner {slow fast} {
    set all_slews {}
    foreach group {registers gates macros} {
      set slews [clock_pin_slews $corner [set $group]]
      if {![dict size $slews]} continue
      puts $file [format "%-6s %-14s %8d %8.1f" $corner $group [dict size $slews] \
        [tcl::mathfunc::max {*}[dict values $slews]]]
      set all_slews [dict merge $all_slews $slews]
    }
    set slowest [lrange [lsort -real -decreasing -stride 2 -index 1 $all_slews] 0 19]
    foreach {pin slew} $slowest { puts $file [format "         %6.1f %s" $slew $pin] }
  }

  puts $file ""
  foreach command {{report_clock_skew -setup} {report_clock_skew -hold} report_clock_latency} {
    with_output_to_variable text [concat $command -digits 1]
    puts $file $text
  }
  close $file
}
