# Damage a routed design for the clock check's negative test
# Each damage swaps clock buffers to the same cells in RVT, which have the same outline
# and pins as the LVT and SLVT ones, so the wiring stays whole and the layout can be extracted;
# only the buffers' delays change.

read_db $::env(DAMAGE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set damage $::env(DAMAGE_KIND)

# Swap the given instances from LVT or SLVT to RVT
proc slow_down {db instances what} {
  set swapped 0
  foreach inst $instances {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] && ![string match *_ASAP7_75t_SL $name]} {
      continue
    }
    set slower [$db findMaster [regsub {_S?L$} $name _R]]
    if {$slower eq "NULL"} {
      error "no RVT twin of $name"
    }
    $inst swapMaster $slower
    incr swapped
  }
  if {$swapped == 0} {
    error "no LVT or SLVT $what to damage"
  }
  puts "Swapped $swapped $what to RVT"
}

switch $damage {
  registers_late {
    # Every clock tree buffer but those of the macros' own tree, so that the registers'
    # clock arrives late and the macros' advance over them grows
    set buffers {}
    foreach inst [$block getInsts] {
      if {[string match clkbuf_* [$inst getName]]} {
        set out_net NULL
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set out_net [$iterm getNet]
          }
        }
        if {$out_net ne "NULL" && ![string match *clk_macro* [$out_net getName]]} {
          lappend buffers $inst
        }
      }
    }
    slow_down $db $buffers "register clock tree buffers"
  }
  cfg_chain_slow {
    # The delay chain in front of the cfg_clk tree, so cfg_clk arrives late at the
    # registers that cross to and from clk
    set chain {}
    foreach inst [$block getInsts] {
      if {[string match cfg_clk_delay* [$inst getName]]} {
        lappend chain $inst
      }
    }
    slow_down $db $chain "cfg_clk chain buffers"
  }
  default {
    error "unknown damage $damage"
  }
}
write_db $::env(DAMAGE_OUTPUT)
