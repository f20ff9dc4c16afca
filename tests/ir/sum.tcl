# IR drop of both levels, added per rail

lassign $argv slice_report top_report
set limit_pct 3.0

# Each level's share of it, from the level's limits (ir_drop_pct)
proc share {level} {
  set file [file join [file dirname [info script]] .. .. signoff $level.limits.toml]
  if {![file exists $file]} {
    puts "ir-sum: no limits file $file"
    exit 1
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} $text -> pct]} {
    puts "ir-sum: no ir_drop_pct in $file"
    exit 1
  }
  return $pct
}
set share_pct(vfu_slice) [share vfu_slice]
set share_pct(geyser_vfu) [share geyser_vfu]

# Read a level's figures, and stop on a missing file or a line that is not a figure
proc read_figures {file} {
  if {![file exists $file]} {
    puts "ir-sum: no report $file"
    exit 1
  }
  set handle [open $file]
  set figures [dict create]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {![regexp {^(\w+) (.+)$} $line -> key value]} {
      puts "ir-sum: unread line '$line' in $file"
      exit 1
    }
    dict set figures $key $value
  }
  close $handle
  return $figures
}

proc figure {figures key file} {
  if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
    puts "ir-sum: no figure $key in $file"
    exit 1
  }
  return [dict get $figures $key]
}

set slice [read_figures $slice_report]
set top [read_figures $top_report]
foreach {figures file name} [list $slice $slice_report vfu_slice $top $top_report geyser_vfu] {
  if {[dict get $figures level] ne $name} {
    puts "ir-sum: $file is not a report of $name"
    exit 1
  }
}

# Both levels must see the same supply
set supply [figure $slice supply_v $slice_report]
if {abs([figure $top supply_v $top_report] - $supply) > 1e-6} {
  puts "ir-sum: the levels were analysed at different supplies"
  exit 1
}
puts [format "ir-sum: supply %.3f V, slice %.2f mW each, top %.2f mW with its slices" \
  $supply [figure $slice power_mw $slice_report] [figure $top power_mw $top_report]]
if {[dict get $top placed_only]} {
  puts "ir-sum: note: the top is placed only, so its wires are estimated and its figure is an estimate"
}
puts "ir-sum: slice fed from [dict get $slice in_place_source]"

# Add the slice in place to the top's worst, rail by rail
set failed 0
set share_failed 0
puts [format "ir-sum: %-4s %22s %22s %22s %18s %14s" rail "slice alone" "slice in place" "top" "top at slices" "sum"]
foreach rail {VDD VSS} {
  set own [figure $slice own_${rail}_mv $slice_report]
  set in_place [figure $slice in_place_${rail}_mv $slice_report]
  set top_drop [figure $top own_${rail}_mv $top_report]
  set at_slices [figure $top at_slices_${rail}_mv $top_report]
  set sum [expr {$in_place + $top_drop}]
  set sum_pct [expr {100 * $sum / ($supply * 1e3)}]
  set cells {}
  foreach value [list $own $in_place $top_drop] {
    lappend cells [format "%7.2f mV %6.3f%%" $value [expr {100 * $value / ($supply * 1e3)}]]
  }
  set verdict pass
  if {$sum_pct > $limit_pct} {
    set verdict FAIL
    incr failed
  }
  puts [format "ir-sum: %-4s %22s %22s %22s %15.2f mV %6.3f%% %s" $rail {*}$cells $at_slices $sum_pct $verdict]
  # Each level within its share: the slice in place, and the top with the slices' current taken
  # where its vias land on their pins
  foreach {level value} [list vfu_slice $in_place geyser_vfu $top_drop] {
    set pct [expr {100 * $value / ($supply * 1e3)}]
    if {$pct > $share_pct($level)} {
      puts [format "ir-sum: %-4s %s at %.3f%%, over its share of %s%%" $rail $level $pct $share_pct($level)]
      incr share_failed
    }
  }
}

if {$failed > 0 || $share_failed > 0} {
  puts "ir-sum: FAIL, $failed rails over $limit_pct% of the supply, $share_failed level figures over their shares"
  exit 1
}
puts "ir-sum: PASS, both rails within $limit_pct% of the supply, and each level within its share"
