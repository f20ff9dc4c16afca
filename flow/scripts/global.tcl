# Global placement and scan stitching
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_stage 2_pdn

# Keep the fast Vt out until timing repair
set_dont_use [get_lib_cells *_ASAP7_75t_$tech(vt_fast)]

# Hold the cell density down where the plan leaves room for wires
set sparse {}
if {[info exists plan(sparse_regions)]} {
  foreach region $plan(sparse_regions) {
    lassign $region x0 y0 x1 y1 density
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setMaxDensity $density
    lappend sparse $blockage
    puts "stage: cells held to $density% from ($x0, $y0) to ($x1, $y1)"
  }
}

# Place timing-driven with the ports fixed
set modes -timing_driven
if {$place(routability,$level)} {
  lappend modes -routability_driven
}
global_placement {*}$modes -density $place(density) -pad_left $place(padding) -pad_right $place(padding)

# Drop the density limits, which the legaliser would take for full blockages
foreach blockage $sparse {
  odb::dbBlockage_destroy $blockage
}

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
