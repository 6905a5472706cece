# Layer RC with Metal3 capacitance 20% high
# The other lines are the values that the earlier fit gave for run route-3,
# so Metal3 must fail on any later block. Other layers may fail as well
# (Metal1 and Metal5 do on route-10), which corr-tests does not read.
set_layer_rc -layer Metal1 -resistance 6.89617E-04 -capacitance 1.19156E-04
set_layer_rc -layer Metal2 -resistance 4.45379E-04 -capacitance 1.59772E-04
set_layer_rc -layer Metal3 -resistance 4.42460E-04 -capacitance 2.27294E-04
set_layer_rc -layer Metal4 -resistance 4.34653E-04 -capacitance 1.67076E-04
set_layer_rc -layer Metal5 -resistance 4.38955E-04 -capacitance 1.94382E-04
set_layer_rc -via Via1 -resistance 2.0071E-02
set_layer_rc -via Via2 -resistance 2.0028E-02
set_layer_rc -via Via3 -resistance 2.0116E-02
set_layer_rc -via Via4 -resistance 2.0215E-02
