# CLOCK FANOUT
# The tree builder drives up to 16 cluster buffers from the root of a small gated branch, and the
# kit's fanout limit of 8 holds on clock nets too. Such a net gets one more level: its loads, in
# order across the die, are shared among new buffers of the same cell, at most 8 each, placed at
# their loads' centre. Every load gets the same extra stage, so the branch stays balanced.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set buffer [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$group"]
    set group_net [odb::dbNet_create $block "[$net getName]_split$group"]
    $group_net setSigType CLOCK
    set x 0
    set y 0
    foreach member $members {
      set load [lindex $member 0]
      lassign [[$load getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      $load disconnect
      $load connect $group_net
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
  }
  incr split
}
utl::info FLW 990 "Clock nets split to at most 8 loads: $split"
