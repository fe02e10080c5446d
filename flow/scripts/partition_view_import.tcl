# The block again from its DEF on the libraries of VIEW_LEFS, which hold the partition's new
# abstract: a database keeps the abstract it was made with, and reading a second one beside it
# leaves that in place.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DIR)/block.def
set block [ord::get_db_block]

proc dont_touch_inst {name} {
  [$::block findInst $name] setDoNotTouch 1
}
proc dont_touch_net {name} {
  [$::block findNet $name] setDoNotTouch 1
}
proc string_property {name value} {
  odb::dbStringProperty_create $::block $name $value
}
proc bool_property {name value} {
  odb::dbBoolProperty_create $::block $name $value
}
proc double_property {name value} {
  odb::dbDoubleProperty_create $::block $name $value
}
proc global_connection {net instances pins} {
  add_global_connection -net $net -inst_pattern $instances -pin_pattern $pins
}
source $::env(VIEW_DIR)/attributes.tcl
if {![llength [$block getGlobalConnects]]} {
  utl::error FLW 1026 "partition view: no global supply connection carried over"
}
write_db $::env(VIEW_ODB)
