# CLOCK TAPS
# The tree builder balances the registers on the root's own leaves. Clock gates reach their
# registers through more tree of their own, and arrive late: their branch is built below them, and
# the register-clock gate has a second level of gates under it. Each gate is moved to the tree
# buffer output of its own clock domain whose arrival lets its registers meet the mean arrival of
# the ungated registers. A gate takes only outputs within 600 um (at 200 um, on the first route,
# the event builder's and trigger queue's gates stayed 0.6 to 0.9 ns late). The register-clock gate
# and the gates of the registers that capture the event buffers' read data at the ends of the band
# take outputs up to 1,500 um away. Outer gates go first, then the gates below them. The
# partitions have a trunk of their own (clock_trunk.tcl).
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Register clock pins below a clock output, through buffers and gates
proc registers_below {iterm} {
  set found {}
  foreach load [[$iterm getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[is_gate $inst] || [string match *buf* [$master getName]] || [string match *inv* [$master getName]]} {
      set output [output_of $inst]
      if {$output ne ""} {
        lappend found {*}[registers_below $output]
      }
    } elseif {[$master isSequential]} {
      lappend found $load
    }
  }
  return $found
}

# Whether any of the registers captures a macro output
proc reads_macro {registers} {
  foreach register $registers {
    set data [[$register getInst] findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$data getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc mean_of {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# The gate or root that a clock net hangs from, through buffers
proc domain_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return root
    }
    if {[is_gate [$driver getInst]]} {
      return [[$driver getInst] getName]
    }
    set input ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set input $candidate
      }
    }
    if {$input eq ""} {
      return root
    }
    set net [$input getNet]
  }
  return root
}

# Tree buffer outputs, each with its clock domain
proc tree_outputs {} {
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
      continue
    }
    set output [output_of $inst]
    if {$output ne ""} {
      lappend outputs [list $output [domain_of [$output getNet]]]
    }
  }
  return $outputs
}

# A sink moves to the tree buffer output of its own clock domain, within reach and with a free
# load, whose arrival is nearest the target. A gate's own branch is a domain of its own, so a sink
# never hangs from its own branch.
proc move_tap {iterm target distance outputs} {
  set sink [$iterm getInst]
  lassign [$sink getLocation] sink_x sink_y
  set reach [expr {$distance * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set domain [domain_of [$iterm getNet]]
  set best [$iterm getNet]
  set best_error [expr {abs([arrival $iterm] - $target)}]
  foreach entry $outputs {
    lassign $entry driver driver_domain
    if {$driver_domain ne $domain || [$driver getNet] eq [$iterm getNet]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $sink_x) + abs($y - $sink_y) > $reach} {
      continue
    }
    # The kit's fanout limit of 8 holds on clock nets too.
    if {[llength [[$driver getNet] getITerms]] > 8} {
      continue
    }
    set time [arrival $driver]
    set error [expr {abs($time - $target)}]
    if {$error < $best_error} {
      set best [$driver getNet]
      set best_error $error
    }
  }
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
    return 1
  }
  return 0
}

# REFERENCE
set core_registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend core_registers $iterm
  }
}

# A gate's own registers, and whether another gate lies above it
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
proc gate_depth {inst} {
  set depth 0
  set clock [$inst findITerm CLK]
  while {1} {
    set driver ""
    foreach candidate [[$clock getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return $depth
    }
    if {[is_gate $driver]} {
      incr depth
      set clock [$driver findITerm CLK]
    } else {
      set input ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
          set input $candidate
        }
      }
      if {$input eq ""} {
        return $depth
      }
      set clock $input
    }
  }
}

set gated_registers {}
foreach gate $gates {
  foreach iterm [registers_below [$gate findITerm GCLK]] {
    dict set gated_registers [$iterm getId] 1
  }
}
set reference {}
foreach iterm $core_registers {
  if {![dict exists $gated_registers [$iterm getId]]} {
    lappend reference $iterm
  }
}
# GATES, OUTER FIRST
# Each move loads the tree's upper buffers and so delays every register, so the moves are made in
# two rounds, each against the mean arrival of the ungated registers at its start (the first round
# of the first route left that mean 0.27 ns later than its target).
set levels {}
foreach gate $gates {
  dict lappend levels [gate_depth $gate] $gate
}
set ::gate_reach 600

for {set round 1} {$round <= 2} {incr round} {
  set target [mean_of $reference]
  set outputs [tree_outputs]
  utl::info FLW 981 "Round $round: [llength $reference] ungated core_clk registers, mean arrival [format %.3f $target] ns"
  foreach depth [lsort -integer [dict keys $levels]] {
    set moved 0
    foreach gate [dict get $levels $depth] {
      set registers [registers_below [$gate findITerm GCLK]]
      if {![llength $registers]} {
        continue
      }
      set late [expr {[mean_of $registers] - $target}]
      set clock [$gate findITerm CLK]
      set distance [expr {[$gate getName] eq "u_register_clock.u_gate.u_cell" || [reads_macro $registers] ? 1500 : $::gate_reach}]
      incr moved [move_tap $clock [expr {[arrival $clock] - $late}] $distance $outputs]
    }
    utl::info FLW 982 "Round $round, clock gates at depth $depth: $moved of [llength [dict get $levels $depth]] moved"
    estimate_parasitics -placement
  }
}

# TREE BUFFERS LEFT WITHOUT SINKS
# A move can leave a buffer whose net now has no load. Such buffers go, up the tree as far as they
# free their drivers too.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output [output_of $inst]
    if {$output eq ""} {
      continue
    }
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [[$output getNet] getBTerms]] == 0} {
      set net [$output getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
utl::info FLW 989 "Removed $removed tree buffers left without sinks"
estimate_parasitics -placement

# RESULT
set register_mean [mean_of [lmap pin [all_registers -clock reg_clk -clock_pins] {sta::sta_to_db_pin $pin}]]
utl::info FLW 987 "Mean arrival after the taps: ungated core_clk [format %.3f [mean_of $reference]] ns, reg_clk [format %.3f $register_mean] ns"
