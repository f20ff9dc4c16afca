# Common steps of the RC checks

source [file join $::env(PROJECT) flow scripts load.tcl]
set step $::env(RC_STEP)
set tables $::env(RC_TABLES)
file mkdir $tables

# Load a routed database at the slow corner with the flow's SDC and the platform's RC, and the
# layer RC file on top where one is given
proc load_database {path {layer_rc ""}} {
  global tech
  if {![file exists $path]} {
    error "rc: $path does not exist"
  }
  set ::clock_tree_built 1
  read_db $path
  read_timing slow
  source $tech(set_rc)
  set_wire_rc -clock -layer M5
  if {$layer_rc ne ""} {
    source_layer_rc $layer_rc
  }
  read_constraints
  set_propagated_clock [all_clocks]
}

proc source_layer_rc {name} {
  if {![file exists $name]} {
    error "rc: layer RC file $name does not exist"
  }
  source $name
  puts "rc: layer RC from $name"
}

# Read the SPEF and return the nets with nodes that the netlist lacks. Such a node is read as a
# pin where an instance and a net share a name, so the net's parasitics are incomplete.
proc read_extraction {spef} {
  if {![file exists $spef]} {
    error "rc: $spef does not exist"
  }
  tee -variable log -quiet [list read_spef $spef]
  set nets {}
  set missing 0
  foreach {- node} [regexp -all -inline -line {STA-1652.* pin (\S+) not found} $log] {
    lappend nets [lindex [split $node :] 0]
    incr missing
  }
  if {$missing != [regexp -all -line {STA-1652} $log]} {
    error "rc: unparsed SPEF warnings in\n$log"
  }
  set nets [lsort -unique $nets]
  puts "rc: read $spef, $missing of its nodes in [llength $nets] nets are not in the netlist: [lrange $nets 0 9]"
  return $nets
}

proc write_table {name header rows} {
  set handle [open $name w]
  puts $handle "# $header"
  foreach row $rows {
    puts $handle $row
  }
  close $handle
  puts "rc: wrote [llength $rows] rows to $name"
}

# Read a table written by the global route step into an array of rows by their first field
proc read_table {name variable} {
  upvar 1 $variable table
  if {![file exists $name]} {
    error "rc: $name does not exist, so the global route step has not run"
  }
  set handle [open $name]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {![string match "# *" [lindex $lines 0]]} {
    error "rc: $name has no header"
  }
  foreach line [lrange $lines 1 end] {
    if {[llength $line] < 2} {
      error "rc: unreadable line in $name: $line"
    }
    set table([lindex $line 0]) [lrange $line 1 end]
  }
  return [string range [lindex $lines 0] 2 end]
}
