# The router's rule check in the region of the fix: the changed nets' wires and 5 um around
# them. The first session writes the region, and the check of release 2.2's layout reads it.
source [file join [file dirname [info script]] shapes.tcl]
read_db $::env(ECO_IN)
set block [ord::get_db_block]

if {[file exists $::env(ECO_REGION)]} {
  set region [string trim [read [open $::env(ECO_REGION)]]]
} else {
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set region {}
  foreach name [split [string trim [read [open $::env(ECO_NETS)]]] \n] {
    foreach shape [net_shapes [$block findNet $name]] {
      foreach box [shape_boxes $shape] {
        lassign $box layer x0 y0 x1 y1
        if {$region eq {}} {
          set region [list $x0 $y0 $x1 $y1]
        }
        lassign $region rx0 ry0 rx1 ry1
        set region [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
      }
    }
  }
  lassign $region rx0 ry0 rx1 ry1
  set region [list [expr {$rx0 - $margin}] [expr {$ry0 - $margin}] [expr {$rx1 + $margin}] [expr {$ry1 + $margin}]]
  set out [open $::env(ECO_REGION) w]
  puts $out $region
  close $out
}

if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
drt::check_drc -box $region -output_file $::env(ECO_DRC)
puts "eco check: region [lmap value $region {expr {$value / double([$block getDbUnitsPerMicron])}}] um checked"
