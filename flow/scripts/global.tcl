# Global placement and scan stitching
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage 2_pdn

# Keep the fast Vt out until timing repair
set_dont_use [get_lib_cells *_ASAP7_75t_$tech(vt_fast)]

# Place timing-driven with the ports fixed
set modes -timing_driven
if {$place(routability,$level)} {
  lappend modes -routability_driven
}
global_placement {*}$modes -density $place(density) -pad_left $place(padding) -pad_right $place(padding)

# Stitch the level's own flops into chains by location, one clock a chain
foreach {first count clock} $plan(chains) {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  stitch_chains $flops $first $count
}

estimate_parasitics -placement
report_timing_summary global
save_stage 3_global
