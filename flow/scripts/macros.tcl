# Macro placement and taps
source [file join [file dirname [info script]] load.tcl]
load_stage 2_pins

# Find each macro by its master and instance pattern
set block [ord::get_db_block]
set placed {}
foreach entry $plan(macros) {
  lassign $entry slot pattern master orient x y
  set matches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [string map {\\ ""} [$inst getName]]] && $inst ni $placed} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "macros: $slot ($pattern, $master) matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts "macros: $slot [$inst getName] $orient at $x $y"
}

# Every macro must have a place in the plan
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed} {
    error "macros: [$inst getName] has no place in the plan"
  }
}
check_macros

# Cut the rows around the macros and add the taps
set halo $plan(macro_halo)
tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
  -halo_width_x $halo -halo_width_y $halo

save_stage 2_macros
