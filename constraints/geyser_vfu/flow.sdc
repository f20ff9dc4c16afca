# Geyser-VFU implementation constraints

# Time the functional clocks with scan_en free, so that shift paths get hold repair too
set mode flow
set core_period 1000
set ring_period 5000
source [file join [file dirname [info script]] top.sdc]
