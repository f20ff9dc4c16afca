# Geyser-VFU slice functional mode
set mode func
set core_period 1000
source [file join [file dirname [info script]] slice.sdc]
