# Run rc-1 fitted each layer's extracted capacitance and resistance to the
# global-route lengths of 2,855 nets of route-11 (the 855 nets of the 200
# worst setup paths and 2,000 drawn at random). Against the platform's
# values extraction read 0.58 (M2), 0.85, 1.03, 0.73, 1.24 and 1.10 (M7)
# times the capacitance and 0.79, 0.81, 0.98, 0.79, 1.44 and 0.96 times the
# resistance, and each value below is the platform's scaled by its ratio.
# With them the estimate on route-11's global-route database read -12.8 ps
# setup WNS at SS against -14.1 ps extracted (-6.2 ps with the platform's).
# M1 carries no global-route wire, so it keeps the platform's value.
set_layer_rc -layer M2 -resistance 3.642E-02 -capacitance 1.068E-01
set_layer_rc -layer M3 -resistance 2.929E-02 -capacitance 1.303E-01
set_layer_rc -layer M4 -resistance 1.999E-02 -capacitance 1.950E-01
set_layer_rc -layer M5 -resistance 1.521E-02 -capacitance 1.256E-01
set_layer_rc -layer M6 -resistance 1.702E-02 -capacitance 2.183E-01
set_layer_rc -layer M7 -resistance 1.207E-02 -capacitance 1.623E-01

# Placement estimates: the layer values averaged over the same nets'
# global-route length. Clock wires take M5's value in set_parasitics_estimate.
set_wire_rc -signal -resistance 2.347E-02 -capacitance 1.608E-01
