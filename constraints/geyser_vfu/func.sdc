# Geyser-VFU functional mode
set mode func
set core_period 1000
set ring_period 5000
source [file join [file dirname [info script]] top.sdc]
