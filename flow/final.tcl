# Final database and netlist of wrasse_pmv

source [file join [file dirname [info script]] common.tcl]
read_settings route

# Take the second ECO round's routed database, or another routed stage that
# FINAL_INPUT names, such as 8_detail_route
set ::clock_tree_built 1
set input 8_2_eco
if {[info exists ::env(FINAL_INPUT)] && $::env(FINAL_INPUT) != ""} {
  set input $::env(FINAL_INPUT)
}
load_stage $::build/$input.odb

# Check the supplies and the routes
connect_supplies
check_antennas -report_file $::env(REPORTS)/antennas_final.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# Write the database, the DEF for the GDS and the netlist without fill
save_stage 9_final
write_def $::build/9_final.def
write_verilog -remove_cells $::flow(fill_cells) $::build/9_final.v
write_sdc $::build/9_final.sdc
report_design_area
