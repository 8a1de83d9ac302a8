# Clock skew of each cfg_clk register that exchanges data with clk registers
#
# The cfg_clk chain (clock_chains.tcl) levels the mean arrival of the crossing registers
# with that of their clk partners. At 833.3 ps that left single registers up to 20 ps from
# their own partners' mean at SS (run r21), for two reasons. The clk partners of one
# register sit on other branches of the clk tree than those of the next, and spread over
# 25 ps at SS. And the cfg_clk path from its port is all cells, in a chain and a compact
# tree, while the clk tree's long wires keep their delay from FF to SS: with LVT chain
# buffers, cfg_clk levelled at FF came out about 9 ps late at SS.
#
# Here the chain is built of the grade's chain buffer (crossing_skew_chain_buffer): LVT in
# the 1.0 GHz grade, and in the 1.2 GHz grade SLVT, whose delay grows less from FF to SS.
# Each cfg_clk register gets a delay cell of its own on its clock pin, of the kind that
# brings it nearest its partners' mean at both corners.

# Clock pins of the registers on each side of the paths between cfg_clk and clk: each cfg_clk
# pin with the clk pins it exchanges data with; macros and clock gates' enables are left out
proc crossing_pairs {} {
  set partners [dict create]
  foreach {from to side} {cfg_clk clk start clk cfg_clk end} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
        -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
      set start [get_property [get_property $path startpoint] instance]
      set end [get_property [get_property $path endpoint] instance]
      if {$start eq "" || $end eq "" || [is_macro $start] || [is_macro $end]} {
        continue
      }
      set start_pin [get_pins -of_objects $start -filter "is_register_clock==1"]
      set end_pin [get_pins -of_objects $end -filter "is_register_clock==1"]
      if {$start_pin eq "" || $end_pin eq ""} {
        continue
      }
      if {$side eq "start"} {
        dict lappend partners $start_pin $end_pin
      } else {
        dict lappend partners $end_pin $start_pin
      }
    }
  }
  dict for {cfg_pin clk_pins} $partners {
    dict set partners $cfg_pin [lsort -unique $clk_pins]
  }
  return $partners
}

# Mean arrival of each cfg_clk pin's partners, late at the slow corner and early at the fast one
proc partner_aims {partners} {
  set aims [dict create]
  dict for {cfg_pin clk_pins} $partners {
    dict set aims $cfg_pin [list [mean_arrival $clk_pins arrival_max_rise] [mean_arrival $clk_pins arrival_min_rise]]
  }
  return $aims
}

# Difference of a cfg_clk pin from its partners' mean at each corner
proc crossing_difference {cfg_pin aims} {
  lassign [dict get $aims $cfg_pin] slow_aim fast_aim
  return [list [expr {[get_property $cfg_pin arrival_max_rise] - $slow_aim}] \
    [expr {[get_property $cfg_pin arrival_min_rise] - $fast_aim}]]
}

proc worst_crossing_difference {aims} {
  set worst {0.0 0.0}
  dict for {cfg_pin aim} $aims {
    lassign [crossing_difference $cfg_pin $aims] slow fast
    lassign $worst worst_slow worst_fast
    if {abs($slow) > abs($worst_slow)} {
      set worst_slow $slow
    }
    if {abs($fast) > abs($worst_fast)} {
      set worst_fast $fast
    }
    set worst [list $worst_slow $worst_fast]
  }
  return $worst
}

# A delay cell on each crossing register's clock pin, then the chain, then each cell's kind
# A whole cell is 12 to 60 ps at the slow corner, too coarse to place a register within a
# few ps of its partners. So every cfg_clk register first gets the first cell of the list,
# the chain takes that delay back, and the choice among the cells moves each register by a
# few ps at a time. Per register, the best common shift at the slow corner is about
# -(slow + fast) * 2 / 3, since a cell's delay at the slow corner is about twice that at the
# fast one; the chain, of the given buffers, serves the register that needs the earliest
# clock, less the margin.
proc set_crossing_skew {block cells margin chain_buffer} {
  global balance_buffer
  set partners [crossing_pairs]
  set aims [partner_aims $partners]
  lassign [worst_crossing_difference $aims] slow fast
  puts [format "Crossing skew: %d cfg_clk registers, worst %+.1f ps at the slow corner and %+.1f at the fast one from their partners' mean" \
    [dict size $aims] $slow $fast]

  # The first cell of the list on the clock pin of each cfg_clk register
  set others {}
  foreach pin [register_clock_pins cfg_clk] {
    if {![dict exists $aims $pin]} {
      lappend others $pin
    }
  }
  set buffers [dict create]
  foreach pin [concat [dict keys $aims] $others] {
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] \
      -buffer_name cfg_clk_skew -net_name cfg_clk_skewed]
    dict set buffers $pin [get_cells [get_full_name $buffer]]
  }

  # The chain, for the register that needs the earliest clock
  set earliest Inf
  dict for {cfg_pin aim} $aims {
    lassign [crossing_difference $cfg_pin $aims] slow fast
    set earliest [expr {min($earliest, -($slow + $fast) * 2.0 / 3.0)}]
  }
  set cfg_pins [dict keys $aims]
  set chain_aim [expr {[mean_arrival $cfg_pins arrival_max_rise] + $earliest - $margin}]
  set balance_before $balance_buffer
  set balance_buffer $chain_buffer
  foreach inst [chain_of $block cfg_clk] {
    replace_cell [get_cells [string map {\\ ""} [$inst getName]]] $chain_buffer
  }
  set_chain_arrival $block cfg_clk $cfg_pins [list arrival_max_rise $chain_aim]
  set balance_buffer $balance_before

  choose_crossing_kinds $buffers $aims $others $cells
}

# The kind of each register's cell: a crossing register's nearest its partners' mean, any
# other cfg_clk register's nearest the crossing registers' mean, so that the tree's skew
# stays that of the crossing registers
# The cells of one leaf load its net alike, so a change of one moves the others a little:
# the choice is made again until no cell changes, three rounds at most.
proc choose_crossing_kinds {buffers aims others cells} {
  set cfg_pins [dict keys $aims]
  for {set round 1} {$round <= 3} {incr round} {
    set level [list [mean_arrival $cfg_pins arrival_max_rise] [mean_arrival $cfg_pins arrival_min_rise]]
    set round_aims $aims
    foreach pin $others {
      dict set round_aims $pin $level
    }
    set changed 0
    dict for {cfg_pin buffer} $buffers {
      set best_error Inf
      set best_master ""
      set master_before [get_property $buffer ref_name]
      foreach master $cells {
        replace_cell $buffer $master
        lassign [crossing_difference $cfg_pin $round_aims] slow fast
        set error [expr {max(abs($slow), abs($fast))}]
        if {$error < $best_error} {
          set best_error $error
          set best_master $master
        }
      }
      replace_cell $buffer $best_master
      if {$best_master ne $master_before} {
        incr changed
      }
    }
    lassign [worst_crossing_difference $aims] slow fast
    puts [format "Crossing skew: round %d changed %d cells, worst %+.1f ps at the slow corner and %+.1f at the fast one" \
      $round $changed $slow $fast]
    if {$changed == 0} {
      break
    }
  }
  lassign [worst_crossing_difference $aims] slow fast
  puts [format "Crossing skew: %d delay cells, worst %+.1f ps at the slow corner and %+.1f at the fast one" \
    [dict size $buffers] $slow $fast]
}

# Choose each crossing delay cell's kind again on the routed and extracted wires
# The cells are chosen first as they are inserted, when their own nets have no wires yet.
# Routed, a delay cell's weak output drives its wire to the register and its input loads
# the leaf net, which put one cfg_clk register of the 1.0 GHz grade 40.5 ps late at SS
# (run r28) where the choice had judged every one within 9.4 ps. The nets stay as routed
# when only a cell's kind changes, so this choice sees their wires.
proc rechoose_crossing_skew {cells} {
  set buffers [dict create]
  foreach buffer [get_cells cfg_clk_skew*] {
    set output [get_pins -of_objects $buffer -filter "direction==output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "is_register_clock==1"] {
      dict set buffers $pin $buffer
    }
  }
  set aims [partner_aims [crossing_pairs]]
  set others {}
  foreach pin [dict keys $buffers] {
    if {![dict exists $aims $pin]} {
      lappend others $pin
    }
  }
  lassign [worst_crossing_difference $aims] slow fast
  puts [format "Crossing skew on the routed wires: %d delay cells, %d crossing registers, worst %+.1f ps at the slow corner and %+.1f at the fast one" \
    [dict size $buffers] [dict size $aims] $slow $fast]
  if {[dict size $buffers] != [llength [register_clock_pins cfg_clk]]} {
    error "[dict size $buffers] crossing delay cells for [llength [register_clock_pins cfg_clk]] cfg_clk registers"
  }
  choose_crossing_kinds $buffers $aims $others $cells
}

# Repair hold where it fails, with the hold uncertainty from clk to cfg_clk raised to the
# grade's crossing_hold_uncertainty where it gives one
# With each cfg_clk register level with its partners, those paths keep only the repair's
# margin, and the die may give cfg_clk a slower transition than clk at their ports, which
# clocks cfg_clk later still; the constraints are read again afterwards.
proc repair_hold {} {
  global hold_margin crossing_hold_uncertainty
  if {$crossing_hold_uncertainty ne ""} {
    set_clock_uncertainty -from [get_clocks clk] -to [get_clocks cfg_clk] -hold $crossing_hold_uncertainty
  }
  if {[worst_slack -min] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {$crossing_hold_uncertainty ne ""} {
    read_sdc $::env(FLOW_SDC)
  }
}
