# Cut one scan chain link

# Tie the scan input of chain 2's 700th flop from scan_out to 0. The chain is found by tracing,
# so the cut stays on chain 2 however placement orders its flops.
set chain 2
set depth 700

lassign $argv input output
if {$input eq "" || $output eq ""} {
  puts "usage: tclsh cut.tcl NETLIST COPY"
  exit 2
}
set file [open $input]
set text [read $file]
close $file

# Index the cells, the nets that their outputs drive, and the assigns
set drivers [dict create]
set cells [dict create]
foreach {statement master name pins} [regexp -all -inline -lineanchor {^ (\w+) +(\\\S+ |\S+) *\(((?:[^;])*)\);} $text] {
  set name [string trim $name]
  set connections [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(([^(),]*)\)} $pins] {
    set net [string trim $net]
    dict set connections $pin $net
    if {$pin in {Y QN}} {
      dict set drivers $net $name
    }
  }
  dict set cells $name [list $master $connections]
}
set sources [dict create]
foreach {statement target source} [regexp -all -inline -line {^ assign (\S+(?: )?) = (\S+(?: )?);} $text] {
  dict set sources [string trim $target] [string trim $source]
}
puts "cut: [dict size $cells] cells read"

# Walk back from the port through buffers and flops
set net "scan_out\[$chain\]"
set flops 0
for {set step 0} {$step <= [dict size $cells]} {incr step} {
  if {[dict exists $sources $net]} {
    set net [dict get $sources $net]
    continue
  }
  if {![dict exists $drivers $net]} {
    puts "cut: $net has no driver after $flops flops"
    exit 1
  }
  set cell [dict get $drivers $net]
  lassign [dict get $cells $cell] master connections
  if {[string match SDF* $master]} {
    incr flops
    if {$flops == $depth} {
      break
    }
    set net [dict get $connections SI]
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [dict get $connections A]
  } else {
    puts "cut: $net is driven by $cell ($master), which is not on a chain"
    exit 1
  }
}
if {$flops != $depth} {
  puts "cut: the trace from scan_out\[$chain\] loops"
  exit 1
}

# Tie that flop's scan input low
set start [string first " $master $cell " $text]
if {$start < 0} {
  puts "cut: cannot find $cell in the netlist text"
  exit 1
}
set end [string first ";" $text $start]
set statement [string range $text $start $end]
set link [dict get $connections SI]
if {[regsub {\.SI\([^()]*\)} $statement {.SI(1'b0)} statement] != 1} {
  puts "cut: no SI pin in $cell"
  exit 1
}
set text [string replace $text $start $end $statement]
puts "cut: chain $chain, flop $flops from scan_out ($cell) now takes 0 in place of $link"

# Write the copy
set file [open $output w]
puts -nonewline $file $text
close $file
