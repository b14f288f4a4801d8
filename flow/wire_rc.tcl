# Wire parasitics for estimates

# The values are printed by scripts/wire_rc_fit.py, fitted to the sign-off
# extraction of route-5 (record correlation-1) per um of global route and per
# via that the estimate counts. Capacitance at slow is the extraction's times
# 1.12 and at fast times 0.88, as the sign-off scales its SPEF. Every line
# names its corner, so that the database's cut resistances are left alone.

# Routing layers at the slow corner
set_layer_rc -corner slow -layer Metal2 -resistance 5.24e-4 -capacitance 1.20e-4
set_layer_rc -corner slow -layer Metal3 -resistance 4.77e-4 -capacitance 1.77e-4
set_layer_rc -corner slow -layer Metal4 -resistance 4.57e-4 -capacitance 1.78e-4
set_layer_rc -corner slow -layer Metal5 -resistance 4.71e-4 -capacitance 2.02e-4

# Routing layers at the fast corner
set_layer_rc -corner fast -layer Metal2 -resistance 5.24e-4 -capacitance 9.44e-5
set_layer_rc -corner fast -layer Metal3 -resistance 4.77e-4 -capacitance 1.39e-4
set_layer_rc -corner fast -layer Metal4 -resistance 4.57e-4 -capacitance 1.40e-4
set_layer_rc -corner fast -layer Metal5 -resistance 4.71e-4 -capacitance 1.59e-4

# Vias. The global-route estimate counts a Via1 at nearly every pin (850,000
# against 448,000 cuts routed), so Via1 and Via2 come out below the 20 ohm
# of the tech LEF.
set_layer_rc -corner slow -via Via1 -resistance 1.45e-2
set_layer_rc -corner slow -via Via2 -resistance 1.47e-2
set_layer_rc -corner slow -via Via3 -resistance 1.81e-2
set_layer_rc -corner slow -via Via4 -resistance 1.96e-2
set_layer_rc -corner fast -via Via1 -resistance 1.45e-2
set_layer_rc -corner fast -via Via2 -resistance 1.47e-2
set_layer_rc -corner fast -via Via3 -resistance 1.81e-2
set_layer_rc -corner fast -via Via4 -resistance 1.96e-2

# Placement estimates, per um of Steiner length, vias included
set_wire_rc -corner slow -signal -resistance 1.30e-3 -capacitance 2.10e-4
set_wire_rc -corner slow -clock -resistance 1.44e-3 -capacitance 1.87e-4
set_wire_rc -corner fast -signal -resistance 1.30e-3 -capacitance 1.65e-4
set_wire_rc -corner fast -clock -resistance 1.44e-3 -capacitance 1.47e-4
