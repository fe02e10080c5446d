# The block as DEF, with what DEF does not carry: don't-touch marks, the block's properties and its
# global supply connections (without them a later global_connect leaves new cells unpowered)
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
write_def $::env(VIEW_DIR)/block.def

set out [open $::env(VIEW_DIR)/attributes.tcl w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $out [list dont_touch_inst [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $out [list dont_touch_net [$net getName]]
  }
}
foreach property [odb::dbProperty_getProperties $block] {
  set name [$property getName]
  switch [$property getType] {
    0 { puts $out [list string_property $name [[odb::dbStringProperty_find $block $name] getValue]] }
    1 { puts $out [list bool_property $name [[odb::dbBoolProperty_find $block $name] getValue]] }
    3 { puts $out [list double_property $name [[odb::dbDoubleProperty_find $block $name] getValue]] }
    default { utl::error FLW 1023 "partition view: block property $name of type [$property getType]" }
  }
}
foreach connection [$block getGlobalConnects] {
  set region [$connection getRegion]
  if {$region ne "NULL"} {
    utl::error FLW 1025 "partition view: global connection of [[$connection getNet] getName] in region [$region getName]"
  }
  puts $out [list global_connection [[$connection getNet] getName] [$connection getInstPattern] [$connection getPinPattern]]
}
close $out
