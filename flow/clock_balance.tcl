# Caracara-CSR clock balancing

# Recognise clock gates and tree buffers
proc clock_gate { inst } {
  return [string match *lgcp* [[$inst getMaster] getName]]
}

proc tree_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# List the loads of a net
proc net_loads { net } {
  return [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
}

# Give the register clock pins and the clock gates below a tree pin
proc below { iterm } {
  set inst [$iterm getInst]
  if { [clock_gate $inst] } {
    return [list {} [list $inst]]
  }
  if { [tree_buffer $inst] } {
    set registers {}
    set gates {}
    foreach load [net_loads [[$inst findITerm X] getNet]] {
      lassign [below $load] more_registers more_gates
      lappend registers {*}$more_registers
      lappend gates {*}$more_gates
    }
    return [list $registers $gates]
  }
  set pin [sta_pin $iterm]
  if { [get_property $pin is_register_clock] } {
    return [list [list $pin] {}]
  }
  return [list {} {}]
}

# Give the place of the load nearest the centre of a group
# A group's centre can fall inside a macro, from where legalisation moves a
# cell hundreds of um. Loads are {iterm x y}.
proc central_load { placed } {
  set count [llength $placed]
  set centre_x [expr {[::tcl::mathop::+ {*}[lmap load $placed { lindex $load 1 }]] / double($count)}]
  set centre_y [expr {[::tcl::mathop::+ {*}[lmap load $placed { lindex $load 2 }]] / double($count)}]
  set best ""
  foreach load $placed {
    lassign $load iterm x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

# Give the register clock pins whose first clock is the named one
proc clock_registers { clock } {
  set pins {}
  foreach pin [register_clock_sinks] {
    if { [get_full_name [lindex [get_property $pin clocks] 0]] eq $clock } {
      lappend pins $pin
    }
  }
  return $pins
}

# Give the register clock pins below a tree pin or a net, through clock gates
proc registers_at { iterm } {
  lassign [below $iterm] registers gates
  foreach gate $gates {
    lappend registers {*}[registers_below [[$gate findITerm GCLK] getNet]]
  }
  return $registers
}

proc registers_below { net } {
  set registers {}
  foreach load [net_loads $net] {
    lappend registers {*}[registers_at $load]
  }
  return $registers
}

# Lift the subtrees at the first branching below a clock root
# The earliest subtree gets one cell at its input at a time, until every
# subtree's mean register arrival at the slow corner is within half a step of
# the latest. Each new cell is named prefix_N. Gives the latest mean arrival
# and the cells added.
proc lift_subtrees { root cell step prefix } {
  set net $root
  while { [llength [set loads [net_loads $net]]] == 1 && [tree_buffer [[lindex $loads 0] getInst]] } {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  set groups {}
  foreach load $loads {
    set pins [registers_at $load]
    if { [llength $pins] } {
      lappend groups [list $load $pins]
    }
  }
  for { set added 0 } { $added < 12 } { incr added } {
    set means [lmap group $groups { mean_arrival [lindex $group 1] }]
    set latest [tcl::mathfunc::max {*}$means]
    set earliest [tcl::mathfunc::min {*}$means]
    if { $latest - $earliest < $step / 2 } break
    set load [lindex $groups [lsearch -exact -real $means $earliest] 0]
    lassign [$load getAvgXY] ok x y
    insert_buffer -buffer_cell $cell -load_pins [list [sta_pin $load]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${prefix}_$::balance_count -net_name ${prefix}_$::balance_count
    incr ::balance_count
    estimate_parasitics -placement
  }
  return [list $latest $added]
}
# Give the register clock pin nearest a point, as a database pin
proc nearest_register { pins x y } {
  set nearest ""
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if { $nearest eq "" || $distance < $nearest_distance } {
      set nearest $iterm
      set nearest_distance $distance
    }
  }
  return $nearest
}

# Give the tree net above a register that arrives by a target time
# The walk goes up from the register's net and skips the nets below a clock
# gate, which are gated. It gives the first net whose driver arrives at the
# slow corner by the target, or the highest one found.
proc tree_net_before { iterm target } {
  set chain {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } break
    if { [clock_gate [$driver getInst]] } {
      set chain {}
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    lappend chain [list $net [dict get [rise_arrivals [sta_pin $driver]] slow]]
    if { ![tree_buffer [$driver getInst]] } break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach link $chain {
    lassign $link candidate arrival
    if { $arrival <= $target } {
      return $candidate
    }
  }
  return [lindex $chain end 0]
}
set ::balance_count 0
