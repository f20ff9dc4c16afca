# Stage settings

# Setup margin of placement repair in ps
#
# Placement has no clock tree, an estimate of every wire and cells that legalisation will still move.
# The tree costs about 30 ps of skew and the global route's detours about 20 ps on the long nets, so
# repair at placement aims 60 ps past the clock.
set margin(place) 60

# Global placement
set place(density) 0.62
set place(padding) 1
# The top's congestion is the beat trunk's wires, which inflating cells cannot relieve, so only the
# slice places routability-driven
set place(routability,vfu_slice) 1
set place(routability,geyser_vfu) 0

# Fanout limit for repair, which keeps the flow's free scan_en and the reset from becoming chains
set place(max_fanout) 20
# Longest unbuffered wire in um, just above the 151 um that the resizer finds best for the kit
set place(max_wire_length) 160
