# Flat timing of geyser_vfu

# The SDC runs at global level and sets mode, budget and other names of its own
set session_mode $::env(FLAT_MODE)
set session_corner $::env(FLAT_CORNER)
set session "$session_mode $session_corner"
set reports $::env(FLAT_REPORTS)
set path_count $::env(FLAT_PATHS)
set started [clock seconds]
sta::set_thread_count 2

proc progress {text} {
  global session started
  puts "flat: $session: $text ([expr {[clock seconds] - $started}] s)"
}

proc stop {text} {
  global session
  puts "flat: $session: FAIL $text"
  exit 1
}

# Return what a command prints. This stands in for with_output_to_variable, which runs its body
# in a scope of its own and drops any error.
proc capture {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set log [sta::redirect_string_end]
  if {$code} {
    stop "[string trim $log]\n$message"
  }
  return $log
}

# Check the inputs
set inputs [dict create setup $::env(FLAT_SETUP) config $::env(FLAT_CONFIG) \
  top_netlist $::env(FLAT_TOP_NETLIST) top_spef $::env(FLAT_TOP_SPEF) \
  slice_netlist $::env(FLAT_SLICE_NETLIST) slice_spef $::env(FLAT_SLICE_SPEF)]
set extra_sdc {}
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  set extra_sdc [file normalize $::env(FLAT_EXTRA_SDC)]
  dict set inputs extra_sdc $extra_sdc
}
dict for {name path} $inputs {
  if {![file isfile $path]} {
    stop "missing $name: $path"
  }
}
if {$session_corner ni {slow fast typ}} {
  stop "unknown corner $session_corner"
}
file mkdir $reports
set prefix [file join $reports ${session_mode}_$session_corner]

# Find the mode's SDC files in the sign-off configuration
set handle [open [dict get $inputs config]]
set config [read $handle]
close $handle
set blocks {}
set table ""
foreach line [split $config "\n"] {
  set line [string trim $line]
  if {[string match {\[*} $line]} {
    set table $line
    if {$table eq {[[mode]]}} {
      lappend blocks {}
    }
  } elseif {$table eq {[[mode]]} && ![regexp {^(#.*)?$} $line]} {
    lset blocks end [concat [lindex $blocks end] [list $line]]
  }
}
set mode_sdc {}
foreach block $blocks {
  if {[lsearch -exact $block "name = \"$session_mode\""] < 0} {
    continue
  }
  foreach line $block {
    if {[regexp {^sdc = \[(.*)\]$} $line -> list]} {
      foreach {-> path} [regexp -all -inline {"([^"]+)"} $list] {
        lappend mode_sdc $path
      }
    } elseif {![string match "name = *" $line]} {
      stop "mode $session_mode has a setting that this script does not apply: $line"
    }
  }
}
if {![llength $mode_sdc]} {
  stop "mode $session_mode has no SDC in [dict get $inputs config]"
}
foreach path $mode_sdc {
  if {![file isfile $path]} {
    stop "missing SDC of mode $session_mode: $path"
  }
}

# Read the corner's cells and the SRAMs' typical views
source [dict get $inputs setup]
set typical_only {fakeram7_64x256 fakeram7_128x64}
suppress_msg 1212
foreach lib [concat $tech(${session_corner}_libs) $tech(${session_corner}_driver_libs)] {
  read_liberty $lib
}
foreach name $typical_only {
  read_liberty [file join $tech(platform_dir) lib NLDM $name.lib]
}
progress "read [llength [get_libs *]] libraries"

# Link the top with the slice's own netlist
read_verilog [dict get $inputs top_netlist]
read_verilog [dict get $inputs slice_netlist]
link_design geyser_vfu
if {[llength [get_lib_cells -quiet */vfu_slice]]} {
  stop "a Liberty view of vfu_slice is loaded"
}
set slices [get_cells -quiet -filter "ref_name == vfu_slice" *]
if {[llength $slices] != 8} {
  stop "found [llength $slices] vfu_slice instances, not 8"
}
set slice_cells [llength [get_cells [get_full_name [lindex $slices 0]]/*]]
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    stop "[get_full_name $slice] is not bound to the slice netlist"
  }
}
progress "linked [llength [get_cells -hierarchical *]] instances, [llength $slices] slices of $slice_cells cells each"

# Read the top's parasitics, then each slice copy's
proc read_parasitics {path spef} {
  if {$path eq ""} {
    set log [capture { read_spef $spef }]
  } else {
    set log [capture { read_spef -path $path $spef }]
  }
  return [lsearch -all -inline -regexp [split $log "\n"] {^(Warning|Error)}]
}
set spef_warnings [read_parasitics "" [dict get $inputs top_spef]]
foreach slice $slices {
  set spef_warnings [concat $spef_warnings [read_parasitics [get_full_name $slice] [dict get $inputs slice_spef]]]
}
progress "read 1 top and [llength $slices] slice SPEF files, [llength $spef_warnings] warnings"
foreach line [lrange $spef_warnings 0 9] {
  puts "  $line"
}

# Count loaded nets without parasitics; a driver with nothing to drive needs none
set log [capture { report_parasitic_annotation -report_unannotated }]
set unannotated {}
set partial {}
set section ""
foreach line [split $log "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    lappend $section $name
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    stop "unread line of report_parasitic_annotation: $line"
  }
}
set unannotated_loaded {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    stop "report_parasitic_annotation names $name, which is neither a pin nor a port"
  }
  if {[llength [get_fanout -from $pin -pin_levels 1 -flat]] > 1} {
    lappend unannotated_loaded $name
  }
}
progress "[llength $unannotated_loaded] loaded nets unannotated, [llength $partial] partly annotated\
  ([expr {[llength $unannotated] - [llength $unannotated_loaded]}] unloaded drivers left out)"
foreach name [lrange [concat $unannotated_loaded $partial] 0 9] {
  puts "  $name"
}

# Read the mode's constraints, and stop on any name that matches nothing
proc read_constraints {path} {
  set log [capture { read_sdc $path }]
  set misses [lsearch -all -inline -regexp [split $log "\n"] {not found|matches nothing|no .* objects}]
  if {[llength $misses]} {
    puts [join [lrange $misses 0 9] "\n"]
    stop "[llength $misses] names in $path match nothing"
  }
}
set clock_tree_built 1
foreach path $mode_sdc {
  read_constraints $path
}
if {$extra_sdc ne ""} {
  read_constraints $extra_sdc
}
set_propagated_clock [all_clocks]
progress "read [join [concat $mode_sdc $extra_sdc] {, }]"

# In the shift mode, hold the scan flops' enables at 1 rather than the scan_en port. Held through
# the port, the clock gates' test enables are constant 1 too, and OpenSTA then passes no rising edge
# through the gates, so every flop behind one goes unclocked, although the gate passes the clock in
# shift. The gates' test enables are then timed as data from the port, which gets the input delay
# that the flow's constraints give it (0 from the core clock's mean arrival, in the shift period).
if {$session_mode eq "scan_shift"} {
  if {![info exists core_outside]} {
    stop "the shift mode's SDC set no core_outside for the scan_en input delay"
  }
  set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
  if {![llength $scan_flops]} {
    stop "no scan flops found for the shift mode"
  }
  unset_case_analysis [get_ports scan_en]
  set enables [get_pins -of_objects $scan_flops -filter "direction == input" -quiet]
  set enables [lsearch -all -inline -glob [lmap pin $enables {get_full_name $pin}] */SE]
  if {[llength $enables] != [llength $scan_flops]} {
    stop "found [llength $enables] scan enable pins on [llength $scan_flops] scan flops"
  }
  set_case_analysis 1 [get_pins $enables]
  set_input_delay {*}$core_outside 0 [get_ports scan_en]
  progress "scan enable held at 1 on [llength $enables] scan flops, not at the port"
}
foreach reference [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $reference ,] clock pin
  puts "  port budgets of $clock count from $pin"
}

# Derate the SRAMs by 10%, as the slice's own constraints do, because their views are typical only.
# The top's constraints derate every cell by 5%, the SRAMs inside the slices too.
foreach name $typical_only {
  set cell [get_lib_cells */$name]
  set_timing_derate -early 0.90 -cell_delay $cell
  set_timing_derate -late 1.10 -cell_delay $cell
  set_timing_derate -early 1.10 -cell_check $cell
  set_timing_derate -late 1.10 -cell_check $cell
}

# Time recovery and removal with setup and hold
set sta_recovery_removal_checks_enabled 1

# Find endpoints that no clock reaches, inside the slices and at the top
set log [capture { check_setup -verbose -unconstrained_endpoints }]
set unconstrained {}
foreach line [split $log "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained $name
  }
}
set unconstrained_inside [lsearch -all -inline $unconstrained u_slice_*]
progress "[llength $unconstrained_inside] unconstrained endpoints inside the slices,\
  [expr {[llength $unconstrained] - [llength $unconstrained_inside]}] at the top"
foreach name [lrange $unconstrained_inside 0 9] {
  puts "  $name"
}


# Read worst and total slack of each check
set results [dict create]
foreach {check side} {setup max hold min} {
  set log [capture { report_worst_slack -$side -digits 1 }]
  if {![regexp "worst slack $side (\\S+)" $log -> worst] || ![string is double -strict $worst]} {
    stop "unread worst slack: $log"
  }
  set log [capture { report_tns -$side -digits 1 }]
  if {![regexp "tns $side (\\S+)" $log -> total] || ![string is double -strict $total]} {
    stop "unread total negative slack: $log"
  }
  dict set results ${check}_wns $worst
  dict set results ${check}_tns $total
}
progress "setup WNS [dict get $results setup_wns] TNS [dict get $results setup_tns],\
  hold WNS [dict get $results hold_wns] TNS [dict get $results hold_tns] ps"

# Group the paths that cross the slice edges, and those inside each slice copy, from its
# registers and SRAMs to its own
set slice_inputs [get_pins -of_objects $slices -filter "direction == input"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
group_path -name into_slices -through $slice_inputs
group_path -name out_of_slices -through $slice_outputs
set sequential [dict create]
foreach cell [all_registers -cells] {
  if {[regexp {^(u_slice_\d+)/} [get_full_name $cell] -> slice]} {
    dict lappend sequential $slice $cell
  }
}
set kinds {all into_slices out_of_slices}
foreach slice $slices {
  set name [get_full_name $slice]
  if {![dict exists $sequential $name]} {
    stop "$name has no registers"
  }
  set cells [concat [dict get $sequential $name] [get_cells -quiet -filter "ref_name =~ fakeram7_*" $name/*]]
  group_path -name inside_$name -from $cells -to $cells
  lappend kinds inside_$name
}

# Find the worst paths of every group in one search a check, sort them by where they start and
# end, and keep their full reports
set options {-format full_clock_expanded -digits 1}
sta::parse_report_path_options report_checks options full 0
foreach {check side} {setup max hold min} {
  set found [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack] {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set from_slice ""
    set to_slice ""
    regexp {^(u_slice_\d+)/} $from -> from_slice
    regexp {^(u_slice_\d+)/} $to -> to_slice
    set end_kinds all
    if {$from_slice ne "" && $from_slice eq $to_slice} {
      lappend end_kinds inside_$from_slice
    } else {
      if {$to_slice ne ""} {
        lappend end_kinds into_slices
      }
      if {$from_slice ne ""} {
        lappend end_kinds out_of_slices
      }
    }
    foreach kind $end_kinds {
      if {![dict exists $found $kind] || [llength [dict get $found $kind]] < $path_count} {
        dict lappend found $kind [list $end [get_property $end slack] $from $to]
      }
    }
  }
  set report ""
  foreach kind $kinds {
    if {![dict exists $found $kind]} {
      dict set results ${kind}_$check none
      puts "  $kind $check: no path"
      continue
    }
    set paths [dict get $found $kind]
    if {[string match inside_* $kind]} {
      set paths [lrange $paths 0 0]
    }
    dict set results ${kind}_$check [format %.1f [lindex $paths 0 1]]
    puts "  $kind $check: worst [dict get $results ${kind}_$check] ps"
    foreach path $paths {
      lassign $path end slack from to
      puts [format "    %8.1f  %s -> %s" $slack $from $to]
    }
    append report "# $kind\n" [capture { sta::report_path_ends [lmap path $paths {lindex $path 0}] }]
  }
  set handle [open $prefix.$check.rpt w]
  puts $handle $report
  close $handle
  progress "reported $check paths in $prefix.$check.rpt"
}

# Judge the session
dict set results spef_warnings [llength $spef_warnings]
dict set results unannotated [llength $unannotated_loaded]
dict set results partly_annotated [llength $partial]
dict set results unconstrained_inside [llength $unconstrained_inside]
set failures {}
foreach key {spef_warnings unannotated partly_annotated unconstrained_inside} {
  if {[dict get $results $key] > 0} {
    lappend failures "$key [dict get $results $key]"
  }
}
dict for {key value} $results {
  if {$value eq "none"} {
    lappend failures "$key has no timed path"
  } elseif {[string match *_wns $key] && $value < 0} {
    lappend failures "$key $value ps"
  }
}
dict set results verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
dict set results failures [join $failures ", "]
dict set results seconds [expr {[clock seconds] - $started}]
set handle [open $prefix.result w]
dict for {key value} $results {
  puts $handle "$key $value"
}
close $handle
if {[llength $failures]} {
  stop [join $failures ", "]
}
progress PASS
