# Clock arrival chains

proc pin_of {iterm} {
  return [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      return $iterm
    }
  }
  error "no $direction pin on [$inst getName]"
}

proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc is_macro {instance} {
  set master [[ord::get_db] findMaster [get_property $instance ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

# Clock pins of a clock's registers, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    if {![is_macro [get_property $pin instance]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock pins of the macros on a clock
proc macro_clock_pins {block clock} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]] -filter "is_clock==1"] {
      if {[get_full_name [lindex [get_property $pin clocks] 0]] eq $clock} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Clock pins of the registers on paths between two clocks, on the side of the first, macros left out
proc crossing_clock_pins {clock other} {
  set pins {}
  foreach {from to side} [list $clock $other start $other $clock end] {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 10000 -endpoint_path_count 1] {
      set instance [get_property [get_property $path ${side}point] instance]
      if {$instance ne "" && ![is_macro $instance]} {
        lappend pins {*}[get_pins -of_objects $instance -filter "is_register_clock==1"]
      }
    }
  }
  return [lsort -unique $pins]
}

# Buffers of a chain, from the port to the head of its subtree
proc chain_of {block name} {
  set chain {}
  foreach inst [$block getInsts] {
    if {[string match ${name}_delay* [$inst getName]]} {
      lappend chain $inst
    }
  }
  set ordered {}
  foreach inst $chain {
    set driver_net [[signal_iterm $inst input] getNet]
    if {[llength [$driver_net getBTerms]] > 0} {
      set first $inst
    }
  }
  if {[llength $chain] == 0 || ![info exists first]} {
    error "no chain of delay buffers named ${name}_delay from a port"
  }
  set inst $first
  while {$inst ne ""} {
    lappend ordered $inst
    set next ""
    foreach load [[[signal_iterm $inst output] getNet] getITerms] {
      if {[string match ${name}_delay* [[$load getInst] getName]] && [$load isInputSignal]} {
        set next [$load getInst]
      }
    }
    set inst $next
  }
  return $ordered
}

# Set the mean arrival at a subtree's pins by buffers added to or taken from its chain
# The number of buffers comes from the delay of the chain's first buffer, so that one pass
# serves on placed and on routed wires alike. Aims are given as {property arrival ...}; the
# first sets the number of buffers, and all of them judge the trim below.
proc set_chain_arrival {block name pins aims} {
  global balance_buffer
  lassign $aims property aim
  set chain [chain_of $block $name]
  set first [lindex $chain 0]
  replace_cell [get_cells [string map {\\ ""} [$first getName]]] $balance_buffer
  set step [expr {[get_property [pin_of [signal_iterm $first output]] $property]
    - [get_property [pin_of [signal_iterm $first input]] $property]}]
  set before [mean_arrival $pins $property]
  set count [expr {int(round(($aim - $before) / max($step, 1.0)))}]
  if {$count > 0} {
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $balance_buffer -load_pins [list [pin_of [signal_iterm $first input]]] \
        -buffer_name ${name}_delay -net_name ${name}_delayed
      set first [lindex [chain_of $block $name] 0]
    }
  } else {
    set count [expr {-min(-$count, [llength $chain])}]
    foreach inst [lrange $chain 0 [expr {-$count - 1}]] {
      set input_net [[signal_iterm $inst input] getNet]
      set output [signal_iterm $inst output]
      set output_net [$output getNet]
      foreach load [$output_net getITerms] {
        if {$load ne $output} {
          $load disconnect
          $load connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
  }
  puts [format "Chain %s: %+d buffers of %.1f ps for %.1f ps, from %.1f ps" $name $count $step \
    [expr {$aim - $before}] $before]
  trim_chain $block $name $pins $aims
}

# Trim the rest of a chain's error by the cell of its first buffer
# A whole buffer is a step of 13 to 21 ps. The first buffer's cell, a buffer or a delay
# cell, moves the arrival by a few ps, and the one that leaves the smallest error over
# all aims is kept. The platform keeps its delay cells out of repairs, so they are placed
# here by hand.
proc trim_chain {block name pins aims} {
  global balance_trim_cells
  set first [lindex [chain_of $block $name] 0]
  set cell [get_cells [string map {\\ ""} [$first getName]]]
  set best_master [[$first getMaster] getName]
  set best_error Inf
  foreach master [lsort -unique [concat [list $best_master] $balance_trim_cells]] {
    replace_cell $cell $master
    set error 0.0
    foreach {property aim} $aims {
      set error [expr {max($error, abs([mean_arrival $pins $property] - $aim))}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best_master $master
    }
  }
  replace_cell $cell $best_master
  puts [format "Chain %s: first buffer %s, %.1f ps from its aims" $name $best_master $best_error]
}

# Set the macros ahead of the registers and cfg_clk level with clk where they cross
# The macros' aim is an early arrival at the fast corner, where their hold binds. The
# crossing registers are levelled at both corners.
proc set_clock_chains {block} {
  global macro_clock_advance
  set aim [expr {[mean_arrival [register_clock_pins clk] arrival_min_rise] - $macro_clock_advance}]
  set_chain_arrival $block clk_macro [macro_clock_pins $block clk] [list arrival_min_rise $aim]
  set partners [crossing_clock_pins clk cfg_clk]
  set aims {}
  foreach property {arrival_min_rise arrival_max_rise} {
    lappend aims $property [mean_arrival $partners $property]
  }
  set_chain_arrival $block cfg_clk [crossing_clock_pins cfg_clk clk] $aims
}

# Delay the clk registers clocked more than the limit ahead of the latest, at the slow corner
# Each gets a buffer of its own, which adds 10 to 20 ps; one buffer in front of a whole
# leaf net made those registers the latest by far (run r28).
proc trim_early_registers {limit cell} {
  set pins [register_clock_pins clk]
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  set latest [tcl::mathfunc::max {*}$times]
  set count 0
  foreach pin $pins time $times {
    if {$time < $latest - $limit} {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name clk_trim_$count -net_name clk_trim_$count
      incr count
    }
  }
  puts [format "Register trim: %d clk registers over %.1f ps ahead of the latest (%.1f ps) get a buffer" \
    $count $limit $latest]
}

# Report the clock arrivals at the registers, the macros and the crossing registers
proc report_clock_chains {block file} {
  set out [open $file w]
  puts $out "Generated by the layout flow: clock arrival in ps, late at the slow corner, early at the fast one"
  puts $out [format "%-36s %6s %8s %8s %8s %8s %8s %8s" "clock pins" count "slow min" mean max "fast min" mean max]
  foreach {label pins} [list \
      "clk registers" [register_clock_pins clk] \
      "clk macros" [macro_clock_pins $block clk] \
      "clk registers crossing to cfg_clk" [crossing_clock_pins clk cfg_clk] \
      "cfg_clk registers crossing to clk" [crossing_clock_pins cfg_clk clk] \
      "cfg_clk registers" [register_clock_pins cfg_clk]] {
    set line [format "%-36s %6d" $label [llength $pins]]
    foreach property {arrival_max_rise arrival_min_rise} {
      set times [lmap pin $pins {get_property $pin $property}]
      append line [format " %8.1f %8.1f %8.1f" [tcl::mathfunc::min {*}$times] [mean_arrival $pins $property] \
        [tcl::mathfunc::max {*}$times]]
    }
    puts $out $line
  }
  close $out
}
