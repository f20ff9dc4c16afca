# Hold repair that leaves the nets of setup-critical paths alone, on a level whose plan asks for it
#
# repair_timing -hold puts its delay where one cell mends the most hold endpoints, which is often the
# stem of a net whose other branches carry the level's worst setup paths. On the top's tree stage
# with the core reset synchroniser clocked 220 ps early, hold repair put two delay cells of 81 and
# 93 ps on the synchroniser's output ahead of its whole fan-out, one of 119 ps on the op_valid input
# ahead of the operand gate enables, and one of 73 ps on the l1rsp_valid input ahead of the L1
# return's select registers; setup TNS at the slow corner went from -15.1 to -28.6 ns in that repair
# (run R27, trial B). With those nets held, the delay goes on the branches that need it.
proc setup_critical_nets {margin} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set slack ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set slack [get_property $pin slack_max]
        }
        break
      }
    }
    if {$slack eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set slack [get_property [get_ports -quiet [$bterm getName]] slack_max]
        }
      }
    }
    if {[string is double -strict $slack] && $slack < $margin} {
      lappend held $net
    }
  }
  return $held
}

# Repair hold, leaving alone the nets whose setup slack at the slow corner is under the stage's
# margin plus the plan's headroom in ps. Hold repair weighs its delay against setup at the corner
# that it repairs: held off only below the stage margin of 30 ps, it still put 174 ps of delay
# cells on the reset synchroniser's output, whose paths had more than that margin, and setup TNS
# went from -15.1 to -21.9 ns (run R27, trial C).
#
# mend: whether to mend the endpoints left afterwards (see below). The repair after the tree does
# not: its 362 cells there, judged on estimated wires, went into a global route whose setup repair
# ended at -134.7 ps, against -61.3 ps from the same tree without them (run R27, trial D).
proc repair_hold_sparing_setup {margin mend} {
  global plan
  if {![info exists plan(hold_spares_setup)]} {
    repair_hold
    return
  }
  set limit [expr {$margin + $plan(hold_spares_setup)}]
  set held [setup_critical_nets $limit]
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "timing: hold repair leaves [llength $held] nets of paths under $limit ps of setup slack alone"
  repair_hold
  foreach net $held {
    $net setDoNotTouch 0
  }
  if {$mend} {
    mend_hold_endpoints
  }
}

# Mend the hold endpoints that the held nets leave, each with one cell in front of its pin alone, so
# that the other loads of its net keep their timing: step the cell from the fastest buffer to the
# slowest delay cell while hold misses the margin and setup stays met. A scan input's net also feeds
# the functional paths of its flop's neighbour, which the held nets protect (run R27, trial D: 312
# hold endpoints left after the tree, most of them scan inputs). An endpoint with less setup slack
# than the fastest buffer takes (about 20 ps) is left as it is.
proc mend_hold_endpoints {} {
  global tech margin
  set sizes [concat [lreverse $tech(hold_cells)] $tech(hold_delay_cells)]
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $margin(hold)] {
    lappend endpoints [get_property $path endpoint]
  }
  unset_dont_use [get_lib_cells $sizes]
  set mended 0
  set left 0
  foreach pin $endpoints {
    if {[get_property $pin slack_max] < 20.0} {
      incr left
      continue
    }
    set name [get_full_name [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins [get_full_name $pin] \
      -buffer_name hold_mend -net_name hold_mend_net]]
    set size 0
    while {[get_property $pin slack_min] < $margin(hold) && $size < [llength $sizes] - 1} {
      incr size
      replace_cell $name [lindex $sizes $size]
      if {[get_property $pin slack_max] < 0} {
        incr size -1
        replace_cell $name [lindex $sizes $size]
        break
      }
    }
    incr mended
  }
  set_dont_use $tech(dont_use)
  set_dont_use [get_lib_cells *_ASAP7_75t_R]
  puts "timing: [llength $endpoints] hold endpoints under the margin, $mended mended by a cell of their own, $left without the setup slack for one"
}
