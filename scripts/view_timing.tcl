# technology, cell and macro LEFs
foreach file $::env(VIEW_LEFS) {
  read_lef $file
}

# one corner's Liberty files
foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}

# hand-off netlist and its parasitics
read_verilog $::env(VIEW_NETLIST)
link_design dpd_lse
read_spef $::env(VIEW_SPEF)

# Make source an error while one mode's constraints view is read, because the view must stand
# alone and take nothing from another file.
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
