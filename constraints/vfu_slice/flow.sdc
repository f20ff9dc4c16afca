# Geyser-VFU slice implementation constraints

# Time the functional clock with scan_en free, so that shift paths get hold repair too
set mode flow
set core_period 1000
source [file join [file dirname [info script]] slice.sdc]
