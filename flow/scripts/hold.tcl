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

proc repair_hold_sparing_setup {margin} {
  global plan
  if {![info exists plan(hold_spares_setup)] || !$plan(hold_spares_setup)} {
    repair_hold
    return
  }
  set held [setup_critical_nets $margin]
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "timing: hold repair leaves [llength $held] nets of paths under $margin ps of setup slack alone"
  repair_hold
  foreach net $held {
    $net setDoNotTouch 0
  }
}
