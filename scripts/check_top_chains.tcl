if {[info exists ::env(CHAIN_ODB)]} {
  read_db $::env(CHAIN_ODB)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  utl::error FLW 965 "No design is loaded: set CHAIN_ODB or read the stitched top first."
}

# The scan elements behind a net, past any buffers and hold delay cells
proc scan_loads {net index} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$index\]"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$master eq "ctp_quad" && $pin eq "scan_in\[$index\]"} {
        lappend found [list partition $inst]
      } elseif {[string match *buf* $master] || [string match *dlygate* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# DESIGN
# The spare flops are never clocked and stay out of the chains
source [file join [file dirname [info script]] spare_flops.tcl]
set flops 0
set spares 0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    if {[is_spare_flop $inst]} {
      incr spares
    } else {
      incr flops
    }
  } elseif {[[$inst getMaster] getName] eq "ctp_quad"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set property [odb::dbStringProperty_find $block scan_chain_lengths]
if {[llength $partitions] == 0 || $property eq "NULL"} {
  utl::error FLW 965 "[$block getName] is no stitched top: [llength $partitions] partitions, no recorded chains."
}
set recorded [$property getValue]

# CHAINS
set visited [dict create]
set lengths {}
for {set index 0} {$index < [llength $recorded]} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 966 "Chain $index has no connected port scan_in\[$index\]."
  }
  set net [$port getNet]
  set last "scan_in\[$index\]"
  set length 0
  set passed {}
  while {1} {
    set loads [scan_loads $net $index]
    if {[llength $loads] != 1} {
      utl::error FLW 966 "Chain $index has [llength $loads] scan loads after $last."
    }
    lassign [lindex $loads 0] kind element
    if {$kind eq "port"} {
      break
    }
    set last [$element getName]
    if {$kind eq "partition"} {
      if {$last in $passed} {
        utl::error FLW 966 "Chain $index enters $last twice."
      }
      lappend passed $last
      set net [[$element findITerm "scan_out\[$index\]"] getNet]
    } else {
      if {[dict exists $visited $element]} {
        utl::error FLW 966 "$last is in chain $index and chain [dict get $visited $element]."
      }
      dict set visited $element $index
      incr length
      set net [[$element findITerm Q] getNet]
    }
    if {$net eq "NULL"} {
      utl::error FLW 966 "Chain $index stops at $last."
    }
  }
  if {$passed ne $partitions} {
    utl::error FLW 967 "Chain $index passes [join $passed {, }] instead of [join $partitions {, }]."
  }
  lappend lengths $length
}

# TOTALS
if {[dict size $visited] != $flops || $lengths ne $recorded} {
  utl::error FLW 968 "The chains hold [dict size $visited] of $flops scan flops, in chains of $lengths\
    against the recorded $recorded."
}
utl::info FLW 969 "[llength $lengths] chains of [join $lengths {, }] top flops, each through [join $partitions {, }];\
  $spares spare flops left out."
