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

# Cells on a path from one of a loop's registers back to another, through logic alone
proc loop_cells {patterns} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {![dict exists $registers [$inst getName]]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend flops $inst
        break
      }
    }
  }
  foreach direction {forward backward} {
    set seen [dict create]
    set queue $flops
    while {[llength $queue] > 0} {
      set inst [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isClocked] || ([$net getSigType] in {POWER GROUND CLOCK})} {
          continue
        }
        if {($direction eq "forward") != [$iterm isOutputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          set next [$other getInst]
          if {$next eq $inst || [dict exists $seen [$next getName]] || [[$next getMaster] isBlock]
              || [dict exists $registers [$next getName]]} {
            continue
          }
          if {($direction eq "forward") == [$other isInputSignal]} {
            dict set seen [$next getName] $next
            lappend queue $next
          }
        }
      }
    }
    set cone($direction) $seen
  }
  set members $flops
  dict for {name inst} $cone(forward) {
    if {[dict exists $cone(backward) $name]} {
      lappend members $inst
    }
  }
  return [list [llength $flops] $members]
}

# Hold each one-cycle loop of the plan in one box, so that its logic does not follow the registers
# it reads across the die
set loops {}
if {[info exists plan(loop_regions)]} {
  foreach entry $plan(loop_regions) {
    lassign $entry name patterns box
    lassign [loop_cells $patterns] flop_count members
    if {$flop_count == 0} {
      error "stage: no registers match $patterns for region $name"
    }
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
    lappend loops $group $region
    puts "stage: $name holds $flop_count registers and [expr {[llength $members] - $flop_count}] logic cells in ($x0, $y0) to ($x1, $y1)"
  }
}

# Place timing-driven with the ports fixed
set modes -timing_driven
if {$place(routability,$level)} {
  lappend modes -routability_driven
}
set density $place(density)
if {[info exists plan(place_density)]} {
  set density $plan(place_density)
}
global_placement {*}$modes -density $density -pad_left $place(padding) -pad_right $place(padding)

# Drop the density limits, which the legaliser would take for full blockages
foreach blockage $sparse {
  odb::dbBlockage_destroy $blockage
}

# Drop the loop regions as well, since the legaliser keeps every other cell out of a region and
# could not move the repair's buffers out of the channel
foreach {group region} $loops {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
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
