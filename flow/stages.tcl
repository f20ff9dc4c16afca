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

# Setup margin of repair after the clock tree in ps
#
# The tree is built from here on, but every wire is still estimated from placement. Global route's
# detours cost about 20 ps on the long nets, so repair after the tree aims 30 ps past the clock.
set margin(cts) 30

# Hold margin in ps, at every stage that repairs hold
#
# The slice is timed alone here, and hold inside a block reads 4 to 6 ps worse when the top is timed
# flat. Extraction moves the short hold paths by a few ps more.
set margin(hold) 10

# Clock tree
# Lead of the SRAM clock pins over the mean flop arrival, in ps
set cts(macro_lead) {60 100}
# Build the tree without the double-spaced rule on its root nets. With it, global route spent over
# 30 minutes dropping the rule net by net to relieve congestion and did not finish.
# Keep the clusters small. The clock gates of the input registers take their enable from a port,
# and every ps that a gate's clock runs ahead of the flops comes out of that port's 270 ps. Clusters
# of 10 sinks within 20 um brought the beat input gate from 187 to 153 ps ahead of the mean flop
# arrival, and the spread of the flops from 150 to 78 ps.
set cts(options) {-sink_clustering_size 10 -sink_clustering_max_diameter 20
  -macro_clustering_size 2 -macro_clustering_max_diameter 20 -apply_ndr none}
# Limits of the clock report in ps at each corner: spread and latest arrival of the flops, clock
# pin slew, and at the slow corner the macros' lead
set cts(limits,slow) {skew 100 insertion 500 slew 60 lead {60 100}}
set cts(limits,fast) {skew 80 insertion 350 slew 60}
set cts(limits,typ) {skew 90 insertion 400 slew 60}

# Hold repair
# Hold buffers allowed, in percent of the instances. Every port input needs a few, because the top
# launches at the mean clock arrival and the early and late derates of 5% open about 40 ps on an
# insertion delay of 400 ps.
set hold(max_buffer_percent) 40

# Setup margin of repair at global route in ps
#
# Global route sees every wire's layer and detour but not the vias and jogs of detailed routing or
# the coupling that extraction adds, which move the long nets by about 10 ps.
set margin(route) 15

# Global route
# Share of each layer's tracks held back from the router. The platform's 0.25 left 1,769 overflows
# above the queue that the router could not clear, and 0.15 left 26. With the hold buffers of the
# beat inputs fewer, 0.15 left 126 overflows in 99 places, nearly all at the top of the channel
# between the low pair of queue macros on M3 and M5, and 0.10 left none.
set route(adjustment) {M2-M6 0.10}
# Worst slack in ps from which detailed routing may start. The slice's worst paths at global route
# are beat inputs that hold repair padded with two delay cells each, which cost up to 220 ps at the
# slow corner, and one cone from the writeback command register to lane 3's converter, launched
# from an ungated flop about 90 ps later than its gated capture flops (-63.9 ps on four endpoints,
# TNS -418 ps, run R15). Both are left to the ECO stage on the routed database.
set route(start_slack) 70

# Detailed route
# Rounds of antenna repair, each followed by another detailed route
set route(antenna_rounds) 3
