# Geyser-VFU slice scan shift mode
set mode scan_shift
set core_period 10000
source [file join [file dirname [info script]] slice.sdc]
