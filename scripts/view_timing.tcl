# Usage: VIEW_LEFS lists the kit's technology, cell and macro LEFs that the timer needs to link a
# netlist, VIEW_LIBS one corner's Liberty files, VIEW_NETLIST, VIEW_SPEF and VIEW_SDC name the
# hand-off netlist, that corner's parasitics and one mode's constraints view. Prints the worst setup
# and hold slack in ps. The constraints view must stand alone, so nothing may be sourced from it.
foreach file $::env(VIEW_LEFS) {
  read_lef $file
}
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_verilog $::env(VIEW_NETLIST)
link_design dpd_lse
read_spef $::env(VIEW_SPEF)

rename source source_before_view
proc source {args} {
  error "the constraints view sources $args"
}
read_sdc $::env(VIEW_SDC)
rename source {}
rename source_before_view source

puts "VIEW clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
foreach clock [all_clocks] {
  puts "VIEW period [get_name $clock] [get_property $clock period]"
}
puts "VIEW setup [sta::worst_slack_cmd max]"
puts "VIEW hold [sta::worst_slack_cmd min]"
