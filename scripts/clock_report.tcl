# Caracara-CSR clock arrival report

# Collect the register clock pins of each clock
# Clock gates pass the clock on and are no sinks, and the SRAMs are
# reported on their own below.
set sinks [dict create]
foreach pin [register_clock_sinks] {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_property $clock full_name] $pin
  }
}

# Report latency and skew of each clock at each corner
set register_arrival [dict create]
puts [format "%-8s %-5s %6s %8s %8s %8s %8s" clock corner sinks min_ns mean_ns max_ns skew_ns]
dict for {clock pins} $sinks {
  set by_corner [dict create]
  foreach pin $pins {
    dict for {corner arrival} [rise_arrivals $pin] {
      dict lappend by_corner $corner $arrival
      dict set register_arrival $corner [get_full_name $pin] $arrival
    }
  }
  dict for {corner values} $by_corner {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-8s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $values] \
      [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
  }
}

# Report each SRAM clock pin against the registers of its wrapper
# A negative offset means that the macro is clocked ahead of them.
puts [format "%-12s %-11s %-5s %8s %8s %8s" macro pin corner macro_ns regs_ns offset_ns]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set wrapper [file dirname [get_full_name $macro]]
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if { ![string match *CLK $pin_name] } continue
    dict for {corner arrival} [rise_arrivals $pin] {
      set values {}
      dict for {register value} [dict get $register_arrival $corner] {
        if { [string match $wrapper/* $register] } {
          lappend values $value
        }
      }
      if { ![llength $values] } continue
      set mean [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "%-12s %-11s %-5s %8.3f %8.3f %8.3f" [file tail $wrapper] $pin_name $corner \
        [expr {$arrival * 1e9}] [expr {$mean * 1e9}] [expr {($arrival - $mean) * 1e9}]]
    }
  }
}
