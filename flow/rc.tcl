# Wire resistance and capacitance for estimated parasitics

# Set each routing layer for the global-route estimate
# Extracted long signal nets couple more than the platform's values assume, most on M3 in the centre band and on
# M6 and M7, so capacitance is raised there. M4 and M5 also carry the clock trunks, whose coupling is lower, so M4
# gets only its extracted capacitance per micron and M5 keeps the platform's. Resistance stays the platform's.
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.882E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.878E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 2.097E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.096E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.882E-01

# Set the cuts, V2 and V3 at two and three times their resistance
# The detailed router places about twice as many V2 and three times as many V3 vias on signal nets as the global
# routes show, so each estimated via stands for that many.
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V2 -resistance 3.44E-02
set_layer_rc -via V3 -resistance 5.16E-02
set_layer_rc -via V4 -resistance 1.18E-02
set_layer_rc -via V5 -resistance 1.18E-02
set_layer_rc -via V6 -resistance 8.20E-03
set_layer_rc -via V7 -resistance 8.20E-03
set_layer_rc -via V8 -resistance 6.30E-03

# Set the placement estimate's wires
# Steiner wires come out shorter than the routed ones and carry no coupling, so their capacitance is raised by about a
# third. Clock nets are routed on M4 and above, whose resistance lies below the platform's clock value, so theirs is
# lowered.
set_wire_rc -signal -resistance 3.749E-02 -capacitance 2.357E-01
set_wire_rc -clock -resistance 4.317E-02 -capacitance 1.908E-01
