# LAYER RC
# Fitted to sign-off's slow extraction of the routed pair (runs/parasitics-correlation.rst): the
# platform's values read Metal2 and Metal3 resistance five times too high, Metal5 capacitance at
# half and via resistance at a tenth, so long nets and the clock trunk were estimated 2.3 to 2.7
# times too slow. Metal1 and the top metals keep the platform's values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal2 -resistance 3.64948E-04 -capacitance 1.41140E-04
set_layer_rc -layer Metal3 -resistance 3.64790E-04 -capacitance 1.72766E-04
set_layer_rc -layer Metal4 -resistance 3.57434E-04 -capacitance 1.28252E-04
set_layer_rc -layer Metal5 -resistance 3.64469E-04 -capacitance 1.77239E-04
set_wire_rc -signal -resistance 6.38898E-04 -capacitance 2.05290E-04
set_wire_rc -clock -resistance 5.80447E-04 -capacitance 1.78473E-04
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.53893E-02
}
