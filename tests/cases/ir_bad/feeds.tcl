# Slice fed at its west end alone

# Feed every M6 pin over its westmost 2 um only, as if the top's M7 straps stopped there. Each strap
# then carries its row's current along the whole slice, and the sum must fail.
foreach {net bottom} {VDD 1.833 VSS 1.449} {
  set rectangles {}
  for {set strap 0} {$strap < 13} {incr strap} {
    set y [expr {$bottom + 5.4 * $strap}]
    lappend rectangles [list M6 1.08 $y 3.08 [expr {$y + 0.288}]]
  }
  dict set ir(feeds) $net $rectangles
}
