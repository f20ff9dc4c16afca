# Layer RC at four times the fitted values

# Every value is four times the one that the slice's fit gave, M7 taking M6's, so the global
# route's timing reads far worse than the extraction's
set_layer_rc -layer M2 -resistance 1.4710E-01 -capacitance 7.2028E-01
set_layer_rc -layer M3 -resistance 1.4620E-01 -capacitance 6.8305E-01
set_layer_rc -layer M4 -resistance 7.7783E-02 -capacitance 8.2047E-01
set_layer_rc -layer M5 -resistance 7.9336E-02 -capacitance 8.6380E-01
set_layer_rc -layer M6 -resistance 4.4873E-02 -capacitance 8.0525E-01
set_layer_rc -layer M7 -resistance 4.4873E-02 -capacitance 8.0525E-01
set_layer_rc -via V1 -resistance 1.4651E-01
set_layer_rc -via V2 -resistance 5.5786E-02
set_layer_rc -via V3 -resistance 6.7929E-02
set_layer_rc -via V4 -resistance 3.3273E-02
set_layer_rc -via V5 -resistance 6.2954E-02
set_layer_rc -via V6 -resistance 6.2954E-02
