set project [file normalize [file dirname [info script]]/../..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set database $::env(PARTITION_ODB)
set corner $::env(CORNER)
set output [file normalize $::env(ABSTRACT_DIR)]
file mkdir $output

# LIBRARIES
# One corner in each session: with several loaded, the fast view gets the slow clock-to-output.
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $project/build/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $project/build/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $project/build/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib]]
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_db $database
source $platform/setRC.tcl

# LEF
write_abstract_lef -bloat_occupied_layers $output/ctp_quad.lef

# CONSTRAINTS
# The driving cell on the clock port would be counted into every arc of the view, so the views
# are written from a copy of the partition's constraints without set_driving_cell. Scan enable
# stays free, as in the flow, so that the shift paths keep their arcs.
set handle [open $project/constraints/ctp_quad.sdc]
set constraints [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell.*$} $constraints {} constraints
set view_sdc $output/ctp_quad_views.sdc
set handle [open $view_sdc w]
puts $handle $constraints
close $handle
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $view_sdc

# TIMING VIEW
if {![regexp {^(\d)_} [file tail $database] match stage] || $stage < 3} {
  utl::error FLW 921 "The timing view needs a placed partition database, not $database."
}
# A routed partition is timed with the parasitics that sign-off extracts at this corner (maximum RC
# at the slow corner, minimum at the fast one), when given.
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set parasitics [file rootname $database].spef
if {$stage >= 6 && [info exists ::env(PARTITION_SPEF_DIR)]} {
  set parasitics $::env(PARTITION_SPEF_DIR)/[dict get $corner_names $corner].spef
  if {![file exists $parasitics]} {
    utl::error FLW 922 "No parasitics for the $corner view: $parasitics"
  }
  read_spef $parasitics
} elseif {$stage >= 6 && [file exists $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ctp_quad_$corner -cell_name ctp_quad $output/ctp_quad_$corner.lib
