# PARTITION CLOCK TRUNK
# From the clk port a riser climbs to a trunk that runs along the top of the band, under the
# partitions' south edges, with a buffer at each partition's clock pin x and at most
# TRUNK_PITCH apart between them. At each pin a branch buffer drives the partition's clk pin. A
# partition's registers sit its own insertion delay after that pin (the slow view's clock tree
# path, midway between its shortest and longest), so each branch is padded until the pin's arrival
# plus that insertion meets the mean arrival of the top's core registers, gated ones included. Where the trunk alone
# is later than that, the top's own tree is delayed at its root instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_pitch 500
set trunk_drop 50
set tolerance 0.03

# The slow view's clock tree path, midway between its shortest and longest
set handle [open $::env(ABSTRACT_DIR)/ctp_quad_slow.lib]
set view [read $handle]
close $handle
set paths {}
foreach kind {min max} {
  set start [string first "timing_type : ${kind}_clock_tree_path;" $view]
  if {$start < 0 || ![regexp {values\("([0-9.]+)"\)} [string range $view $start [expr {$start + 200}]] -> value]} {
    utl::error FLW 985 "The partition view has no $kind clock tree path."
  }
  lappend paths $value
}
set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]

proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  return $output_net
}

# A buffer in front of the given loads, which then hang from its output
proc pad_loads {name master loads x y} {
  set input_net [[lindex $loads 0] getNet]
  set output_net [clock_buffer $name $master $x $y $input_net]
  foreach load $loads {
    $load disconnect
    $load connect $output_net
  }
  return $output_net
}

# PLACES
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set port_net [$port getNet]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ctp_quad"} {
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    lappend partitions [list [$inst getName] $pin [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$pin_box yMin]]
  }
}
set pin_y [lindex [lsort -integer -index 3 $partitions] 0 3]
set trunk_y [expr {$pin_y - $trunk_drop * $dbu}]

# TRUNK
set root_net [clock_buffer clktrunk_root sg13g2_buf_16 $port_x [expr {$port_y + 10 * $dbu}] $port_net]
set riser_net [clock_buffer clktrunk_riser sg13g2_buf_16 $port_x $trunk_y $root_net]
set branches {}
foreach side {west east} {
  set stops {}
  foreach partition $partitions {
    set x [lindex $partition 2]
    if {($side eq "west") == ($x <= $port_x)} {
      lappend stops [list [expr {abs($x - $port_x)}] $partition]
    }
  }
  set at $port_x
  set net $riser_net
  set count 0
  foreach stop [lsort -integer -index 0 $stops] {
    set partition [lindex $stop 1]
    set x [lindex $partition 2]
    set steps [expr {int(ceil(abs($x - $at) / double($trunk_pitch * $dbu)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set net [clock_buffer clktrunk_${side}_[incr count] sg13g2_buf_16 \
        [expr {$at + ($x - $at) * $step / $steps}] $trunk_y $net]
    }
    set at $x
    set branch [clock_buffer clktrunk_branch_[lindex $partition 0] sg13g2_buf_8 $x \
      [expr {[lindex $partition 3] - 15 * $dbu}] $net]
    [lindex $partition 1] disconnect
    [lindex $partition 1] connect $branch
    lappend branches $partition
  }
}
estimate_parasitics -placement

# BALANCE
# The top's tree moves first, if any pin is already too late for it, then each branch is padded.
proc pin_arrival {partition} {
  return [arrival [lindex $partition 1]]
}
set tree_pads 0
while {[tcl::mathfunc::max {*}[lmap partition $branches {pin_arrival $partition}]] + $insertion > [mean_of $core_registers] \
    && $tree_pads < 20} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[[$iterm getInst] getName] ne "clktrunk_root"} {
      lappend loads $iterm
    }
  }
  pad_loads clktrunk_tree_[incr tree_pads] sg13g2_buf_16 $loads $port_x [expr {$port_y + 20 * $dbu}]
  estimate_parasitics -placement
}
if {$tree_pads >= 20} {
  utl::error FLW 996 "The top's tree would need more than 20 delay stages to meet the partition trunk."
}
set target [expr {[mean_of $core_registers] - $insertion}]
utl::info FLW 993 "Partition clock pins aim at [format %.3f $target] ns: top registers at [format %.3f [mean_of $core_registers]] ns, partition insertion [format %.3f $insertion] ns, $tree_pads buffers ahead of the top's tree"

# Padding goes ahead of the branch buffer, which keeps driving the partition's pin. The last pad
# stays only if it brings the pin nearer the target.
set pads 0
foreach partition $branches {
  set branch_input [[$block findInst clktrunk_branch_[lindex $partition 0]] findITerm A]
  while {[pin_arrival $partition] < $target - $tolerance && $pads < 200} {
    set before [pin_arrival $partition]
    set input_net [$branch_input getNet]
    set pad_net [pad_loads clktrunk_pad_[incr pads] sg13g2_buf_4 [list $branch_input] [lindex $partition 2] \
      [expr {[lindex $partition 3] - 25 * $dbu}]]
    estimate_parasitics -placement
    if {[pin_arrival $partition] - $target > $target - $before} {
      $branch_input disconnect
      $branch_input connect $input_net
      odb::dbInst_destroy [$block findInst clktrunk_pad_$pads]
      odb::dbNet_destroy $pad_net
      incr pads -1
      estimate_parasitics -placement
      break
    }
  }
  if {$pads >= 200} {
    utl::error FLW 997 "Padding of the partition branches ran past 200 buffers."
  }
  utl::info FLW 994 "[lindex $partition 0]/clk at [format %.3f [pin_arrival $partition]] ns, its registers at about [format %.3f [expr {[pin_arrival $partition] + $insertion}]] ns"
}
utl::info FLW 995 "Partition trunk: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clktrunk_*]] buffers, $pads of them padding"

# The partitions' pins left the placeholder net from before the tree, so it goes.
set placeholder [$block findNet clk_partitions]
if {$placeholder ne "NULL"} {
  if {[llength [$placeholder getITerms]] || [llength [$placeholder getBTerms]]} {
    utl::error FLW 998 "clk_partitions still connects [llength [$placeholder getITerms]] pins after the trunk."
  }
  odb::dbNet_destroy $placeholder
}
