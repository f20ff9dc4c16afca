# Technology set-up

# Usage: tclsh technology.tcl LEVEL OUTPUT_DIR
lassign $argv level output_dir
if {$level ni {vfu_slice geyser_vfu}} {
  puts stderr "technology: unknown level '$level'"
  exit 1
}
file mkdir $output_dir
set flow_home $::env(FLOW_HOME)

# Ask the platform for its own values
set vts {LVT SLVT}
# RVT comes in only as the ports' driver model that the SDC names
set driver_vt RVT
set probe [file join $output_dir platform_probe.mk]
set handle [open $probe w]
puts $handle "export PLATFORM = asap7"
puts $handle "export DESIGN_NAME = $level"
puts $handle "export ASAP7_USE_VT = $vts $driver_vt"
close $handle

set names {
  PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS PLACE_SITE DONT_USE_CELLS
  WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES TC_NLDM_LIB_FILES
  WC_TEMPERATURE WC_VOLTAGE BC_TEMPERATURE BC_VOLTAGE
  TAP_CELL_NAME TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT HOLD_BUF_CELL FILL_CELLS
  MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER MAKE_TRACKS SET_RC_TCL PLATFORM_TCL
  RCX_RULES GDS_FILES KLAYOUT_TECH_FILE GDS_ALLOW_EMPTY
}
set targets {}
foreach name $names {
  lappend targets print-$name
}
set text [exec make -s -f $flow_home/Makefile DESIGN_CONFIG=$probe WORK_HOME=$output_dir/probe {*}$targets]
foreach line [split $text "\n"] {
  if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
    set platform($name) [string trim $value]
  }
}
foreach name $names {
  if {![info exists platform($name)]} {
    puts stderr "technology: the platform gives no $name"
    exit 1
  }
}
puts "technology: platform at $platform(PLATFORM_DIR)"

# Read the routing layers of the technology LEF
set handle [open $platform(TECH_LEF)]
set lef [read $handle]
close $handle
set layers {}
set current ""
foreach line [split $lef "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> name]} {
    set current $name
  } elseif {$current ne "" && [regexp {^\s*TYPE ROUTING} $line]} {
    if {$current ni $layers} {
      lappend layers $current
    }
  } elseif {$current in $layers && [regexp {^\s*DIRECTION (\S+)} $line -> direction]} {
    set direction_of($current) [string tolower $direction]
  } elseif {[regexp {^END } $line]} {
    set current ""
  }
}
puts "technology: routing layers $layers"

proc layer_index {name} {
  global layers
  set index [lsearch -exact $layers $name]
  if {$index < 0} {
    puts stderr "technology: layer $name is not in the technology LEF"
    exit 1
  }
  return $index
}

# Restrict the layer ranges to the level
if {$level eq "vfu_slice"} {
  set top_signal M6
  set power_layers {M1 M2 M5 M6}
} else {
  set top_signal M7
  set power_layers {M1 M2 M7 M8 M9}
}
if {[layer_index $top_signal] > [layer_index $platform(MAX_ROUTING_LAYER)]} {
  set top_signal $platform(MAX_ROUTING_LAYER)
}
set signal_layers [list $platform(MIN_ROUTING_LAYER) $top_signal]
set clock_layers [list $platform(MIN_CLK_ROUTING_LAYER) $top_signal]
foreach name $power_layers {
  layer_index $name
}

# Extend the platform's don't-use list
set primary [string map {VT ""} [lindex $vts 0]]
set fast [string map {VT ""} [lindex $vts 1]]
set dont_use $platform(DONT_USE_CELLS)
lappend dont_use DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*

# Find libraries by corner, primary Vt first
proc libraries {files} {
  set result {}
  foreach file $files {
    if {![file exists $file]} {
      puts stderr "technology: missing library $file"
      exit 1
    }
    lappend result $file
  }
  return $result
}
foreach {corner name} {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES} {
  set ${corner}_libs {}
  set ${corner}_driver_libs {}
  foreach file [libraries $platform($name)] {
    if {[string match "*_${driver_vt}_*" [file tail $file]]} {
      if {[string match "*INVBUF*" [file tail $file]]} {
        lappend ${corner}_driver_libs $file
      }
    } else {
      lappend ${corner}_libs $file
    }
  }
}
set cell_lefs {}
foreach lef [concat $platform(SC_LEF) $platform(ADDITIONAL_LEFS)] {
  if {![string match "*_[string map {VT ""} $driver_vt]_1x_*" [file tail $lef]]} {
    lappend cell_lefs $lef
  }
}

# Collect the cells that the libraries offer
set offered {}
foreach file $slow_libs {
  if {[file extension $file] eq ".gz"} {
    set text [exec gzip -dc $file]
  } else {
    set handle [open $file]
    set text [read $handle]
    close $handle
  }
  foreach {- cell} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
    lappend offered $cell
  }
}

proc usable {cell} {
  global dont_use offered
  if {$cell ni $offered} {
    return 0
  }
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} {
      return 0
    }
  }
  return 1
}

proc pick {cells} {
  set result {}
  foreach cell $cells {
    if {![usable $cell]} {
      puts stderr "technology: $cell is not offered or is barred"
      exit 1
    }
    lappend result $cell
  }
  return $result
}

# Choose the clock-tree, hold-fix and port cells
set cts_buffers [pick [list BUFx4_ASAP7_75t_$primary BUFx8_ASAP7_75t_$primary BUFx12_ASAP7_75t_$primary]]
set cts_root [pick BUFx12_ASAP7_75t_$primary]
set hold_cells [pick [list $platform(HOLD_BUF_CELL) BUFx3_ASAP7_75t_$primary BUFx4_ASAP7_75t_$primary]]

# Add the kit's delay cells for hold repair alone. The platform bars every *xp* cell, but these
# give 50 ps a stage at the slow corner against 15 ps for BUFx2, so the port inputs need a third as
# many hold cells.
set hold_delay_cells {}
foreach cell [list HB1xp67_ASAP7_75t_$primary HB2xp67_ASAP7_75t_$primary HB3xp67_ASAP7_75t_$primary HB4xp67_ASAP7_75t_$primary] {
  if {$cell ni $offered} {
    puts stderr "technology: $cell is not offered"
    exit 1
  }
  lappend hold_delay_cells $cell
}
set port_buffer [pick BUFx4_ASAP7_75t_$primary]
set clock_gate [lsearch -inline -all $offered ICGx1_ASAP7_75t_$primary]
if {$clock_gate eq ""} {
  puts stderr "technology: no ICGx1 cell in the primary Vt"
  exit 1
}
# Fill with the cells of the Vts in use, since the filler needs one of each Vt beside its cells
set fill_cells {}
foreach cell $platform(FILL_CELLS) {
  foreach vt $vts {
    if {[string match "*_ASAP7_75t_[string map {VT ""} $vt]" $cell]} {
      lappend fill_cells $cell
    }
  }
}
if {$fill_cells eq ""} {
  puts stderr "technology: no fill cells in the Vts $vts"
  exit 1
}

# Stream the cells of the Vts in use
set gds_files {}
foreach file $platform(GDS_FILES) {
  foreach vt $vts {
    if {[string match "*_[string map {VT ""} $vt]_*" [file tail $file]]} {
      lappend gds_files $file
    }
  }
}
if {[llength $gds_files] != [llength $vts]} {
  puts stderr "technology: found [llength $gds_files] cell GDS files for the Vts $vts"
  exit 1
}

set scan_flops {}
foreach drive {1 2 3} {
  set plain DFFHQNx${drive}_ASAP7_75t_$primary
  set scan SDFHx${drive}_ASAP7_75t_$primary
  if {$plain in $offered && $scan in $offered} {
    lappend scan_flops $plain $scan
  }
}

# Write the set-up for the openroad stages
set handle [open [file join $output_dir technology.tcl] w]
puts $handle "# Technology set-up of $level, written by flow/setup/technology.tcl"
foreach {key value} [list \
  platform_dir $platform(PLATFORM_DIR) \
  tech_lef $platform(TECH_LEF) \
  cell_lefs $cell_lefs \
  site $platform(PLACE_SITE) \
  slow_libs $slow_libs \
  fast_libs $fast_libs \
  typ_libs $typ_libs \
  slow_driver_libs $slow_driver_libs \
  fast_driver_libs $fast_driver_libs \
  typ_driver_libs $typ_driver_libs \
  dont_use $dont_use \
  vt_primary $primary \
  vt_fast $fast \
  vt_fast_limit 0.28 \
  signal_layers $signal_layers \
  clock_layers $clock_layers \
  power_layers $power_layers \
  routing_layers $layers \
  cts_buffers $cts_buffers \
  cts_root $cts_root \
  hold_cells $hold_cells \
  hold_delay_cells $hold_delay_cells \
  port_buffer $port_buffer \
  clock_gate $clock_gate \
  scan_flops $scan_flops \
  tap_cell $platform(TAP_CELL_NAME) \
  tie_high $platform(TIEHI_CELL_AND_PORT) \
  tie_low $platform(TIELO_CELL_AND_PORT) \
  fill_cells $fill_cells \
  make_tracks $platform(MAKE_TRACKS) \
  set_rc $platform(SET_RC_TCL) \
  liberty_messages $platform(PLATFORM_TCL) \
  rcx_rules $platform(RCX_RULES) \
  gds_files $gds_files \
  klayout_tech $platform(KLAYOUT_TECH_FILE) \
  gds_allow_empty $platform(GDS_ALLOW_EMPTY) \
] {
  puts $handle [list set tech($key) $value]
}
foreach name $layers {
  puts $handle [list set tech(direction,$name) $direction_of($name)]
}
close $handle

# Write the settings that synthesis takes on make's command line
set handle [open [file join $output_dir synth.mk] w]
puts $handle "# Synthesis set-up of $level, written by flow/setup/technology.tcl"
puts $handle "SETUP_DONT_USE := $dont_use"
puts $handle "SETUP_VT := [lindex $vts 0]"
close $handle

puts "technology: $level signal $signal_layers, clock $clock_layers, power $power_layers"
puts "technology: [llength $dont_use] don't-use patterns, Vt $primary with $fast below 28%"
puts "technology: wrote $output_dir/technology.tcl and synth.mk"
