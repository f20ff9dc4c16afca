# On-chip variation and slew limit

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Keep every slew under a fifth of the core period, below the 227 ps pin limit of the SRAM views
set_max_transition 200 [current_design]
