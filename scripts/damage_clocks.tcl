# Damage a routed design for the clock check's negative test

read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
set damage $::env(DAMAGE_KIND)

# Find the chain buffers and the port net of a clock
proc chain_buffers {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match ${name}_delay* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no ${name}_delay buffers to damage"
  }
  return $found
}

proc port_net {block port} {
  return [[$block findBTerm $port] getNet]
}

switch $damage {
  macro_bypass {
    # Hang every macro clock pin straight on the clk port, ahead of its tree
    set moved 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match *clk_macro* [$net getName]]} {
          $iterm disconnect
          $iterm connect [port_net $block clk]
          incr moved
        }
      }
    }
    puts "Moved $moved macro clock pins onto the clk port"
  }
  chain_removed {
    # Take the delay chain of cfg_clk out, so its tree starts at the port
    set chain [chain_buffers $block cfg_clk]
    foreach inst $chain {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output_net [$iterm getNet]
        }
      }
      foreach load [$output_net getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect [port_net $block cfg_clk]
        }
      }
    }
    foreach inst $chain {
      odb::dbInst_destroy $inst
    }
    puts "Removed [llength $chain] buffers of the cfg_clk chain"
  }
  default {
    error "unknown damage $damage"
  }
}
write_db $::env(DAMAGE_OUTPUT)
