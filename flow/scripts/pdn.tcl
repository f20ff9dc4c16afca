# Power grid
source [file join [file dirname [info script]] load.tcl]
load_stage 2_macros

# Connect every supply pin to the one supply
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, straps and the vias between them
define_pdn_grid -name core -voltage_domains CORE -pins $plan(supply_pins)
foreach layer $plan(rails) {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
foreach strap $plan(straps) {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach pair $plan(connects) {
  add_pdn_connect -grid core -layers $pair {*}[dict get $plan(cut_pitch) $pair]
}

# Reach each macro's own supply pins from the straps above them
set halo $plan(macro_halo)
foreach master $plan(macro_masters) {
  define_pdn_grid -name macro_$master -voltage_domains CORE -macro -cells $master \
    -halo [list $halo $halo $halo $halo]
  foreach pair $plan(macro_connects) {
    add_pdn_connect -grid macro_$master -layers $pair {*}[dict get $plan(cut_pitch) $pair]
  }
}
pdngen

# Stop on any supply pin left unconnected
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [report_file pdn_$net.rpt]
}
puts "power: grid checked on VDD and VSS"

# Cover each macro on the layer that its route view leaves open, after the grid has reached its pins
if {[info exists plan(macro_cover_layer)]} {
  set layer [[ord::get_db_tech] findLayer $plan(macro_cover_layer)]
  set covered 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $plan(macro_masters)} {
      set box [$inst getBBox]
      odb::dbObstruction_create [ord::get_db_block] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr covered
    }
  }
  puts "macros: $covered macros covered on $plan(macro_cover_layer)"
}

# Keep the router's vias off the macros' east and west edge pins (plan macro_edge_blocks)
set edge_boxes [macro_edge_boxes]
foreach box $edge_boxes {
  lassign $box name x0 y0 x1 y1
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $name] $x0 $y0 $x1 $y1
}
if {[llength $edge_boxes] > 0} {
  puts "macros: [llength $edge_boxes] edge blocks on [lsort -unique [lmap box $edge_boxes {lindex $box 0}]]"
}

save_stage 2_pdn
