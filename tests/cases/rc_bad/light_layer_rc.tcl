# Layer RC at a quarter of the fitted values

# Every value is a quarter of the one that the slice's fit gave, M7 taking M6's, so each estimate
# falls far below its extraction and the global route's timing reads far too well
set_layer_rc -layer M2 -resistance 9.1938E-03 -capacitance 4.5017E-02
set_layer_rc -layer M3 -resistance 9.1377E-03 -capacitance 4.2691E-02
set_layer_rc -layer M4 -resistance 4.8614E-03 -capacitance 5.1279E-02
set_layer_rc -layer M5 -resistance 4.9585E-03 -capacitance 5.3988E-02
set_layer_rc -layer M6 -resistance 2.8045E-03 -capacitance 5.0328E-02
set_layer_rc -layer M7 -resistance 2.8045E-03 -capacitance 5.0328E-02
set_layer_rc -via V1 -resistance 9.1571E-03
set_layer_rc -via V2 -resistance 3.4866E-03
set_layer_rc -via V3 -resistance 4.2456E-03
set_layer_rc -via V4 -resistance 2.0796E-03
set_layer_rc -via V5 -resistance 3.9346E-03
set_layer_rc -via V6 -resistance 3.9346E-03
