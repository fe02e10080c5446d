read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set design [$block getName]
set out_dir $::env(SCAN_OUT)
file mkdir $out_dir

# RECORDED CHAINS
set property [odb::dbStringProperty_find $block scan_chain_lengths]
if {$property eq "NULL"} {
  utl::error FLW 971 "$::env(SCAN_ODB) has no scan chains: the design was not stitched."
}
set lengths [$property getValue]

# A flop outside the chains would go unseen by the shift test; the spare flops are never clocked
source [file join [file dirname [info script]] .. spare_flops.tcl]
set flops 0
set spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    if {[is_spare_flop $inst]} {
      incr spares
    } else {
      incr flops
    }
  }
}
if {$flops != [tcl::mathop::+ {*}$lengths]} {
  utl::error FLW 972 "$design has $flops scan flops and $spares spare flops, but its chains hold [tcl::mathop::+ {*}$lengths]."
}
utl::info FLW 1027 "$design: $flops scan flops in the chains, $spares spare flops left out"

# PARTITIONS AHEAD OF THE TOP CHAINS
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
    incr partitions
  }
}
set totals $lengths
if {$partitions > 0} {
  if {![info exists ::env(PARTITION_LENGTHS)]} {
    utl::error FLW 973 "$design holds $partitions partitions: PARTITION_LENGTHS must name their chain lengths."
  }
  set file [open $::env(PARTITION_LENGTHS)]
  set partition_lengths [string trim [read $file]]
  close $file
  if {[llength $partition_lengths] != [llength $lengths]} {
    utl::error FLW 974 "The partition has [llength $partition_lengths] chains, $design has [llength $lengths]."
  }
  set totals [lmap own $lengths inner $partition_lengths {expr {$own + $partitions * $inner}}]
}

# NETLIST
write_verilog $out_dir/$design.v
set file [open $out_dir/$design.lengths w]
puts $file $totals
close $file

# PORTS
set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set width 1
  if {[regexp {^(.*)\[(\d+)\]$} $name match name bit]} {
    set width [expr {$bit + 1}]
  }
  if {[dict exists $ports $name]} {
    set width [expr {max($width, [lindex [dict get $ports $name] 1])}]
  }
  dict set ports $name [list [$bterm getIoType] $width]
}
foreach name {clk scan_en test_mode scan_in scan_out} {
  if {![dict exists $ports $name]} {
    utl::error FLW 975 "$design has no port $name."
  }
}
if {[lindex [dict get $ports scan_in] 1] != [llength $lengths]
    || [lindex [dict get $ports scan_out] 1] != [llength $lengths]} {
  utl::error FLW 976 "The scan ports of $design do not match its [llength $lengths] chains."
}

# DESIGN WRAPPER
# Resets are held inactive and scan mode on; the other inputs are low and the outputs open.
set connections {}
foreach name [lsort [dict keys $ports]] {
  lassign [dict get $ports $name] direction width
  if {$name in {clk scan_in scan_out}} {
    set value $name
  } elseif {$name in {scan_en test_mode} || [string match *rst_n $name]} {
    set value "1'b1"
  } elseif {$direction eq "INPUT"} {
    set value "'0"
  } elseif {$direction eq "OUTPUT"} {
    set value ""
  } else {
    utl::error FLW 977 "Port $name of $design is $direction."
  }
  lappend connections "    .$name ($value)"
}

set file [open $out_dir/scan_shift_design.sv w]
puts $file "package scan_shift_design_pkg;"
puts $file "  localparam int CHAINS = [llength $totals];"
puts $file "  localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $totals {, }]};"
puts $file "endpackage"
puts $file ""
puts $file "module scan_shift_dut ("
puts $file "  input  logic clk,"
puts $file "  input  logic \[[expr {[llength $totals] - 1}]:0\] scan_in,"
puts $file "  output logic \[[expr {[llength $totals] - 1}]:0\] scan_out"
puts $file ");"
puts $file ""
puts $file "  $design u_design ("
puts $file [join $connections ",\n"]
puts $file "  );"
puts $file ""
puts $file "endmodule"
close $file

utl::info FLW 978 "$design: chains of [join $totals {, }] flops through $partitions partitions, netlist in $out_dir."
