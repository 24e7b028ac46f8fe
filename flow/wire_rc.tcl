# Wire parasitics for estimates

# Per-layer values fitted to the kit's extraction rules
# The kit's flow settings come from other designs' correlation and read
# Metal5 at half the capacitance that extraction gives, and the thin metals
# at 1.4 to 5.8 times their resistance. A least-squares fit of the extracted
# nets of 100 um and over (run 5, 10,485 nets, nominal rules) against their
# routed length on each layer and their via count gives the values below.
# Each corner takes the sign-off corner's scaling of nominal RC, 1.12 at slow
# and 0.88 at fast. Units are kohm and pF per micrometre, and kohm per via.
set wire_rc_nominal {
    Metal2 0.434e-3 0.1258e-3
    Metal3 0.440e-3 0.1611e-3
    Metal4 0.435e-3 0.1552e-3
    Metal5 0.441e-3 0.1799e-3
}
set wire_rc_via 20.0e-3
set wire_rc_signal {0.440e-3 0.158e-3}

foreach {corner factor} {slow 1.12 fast 0.88} {
    set_layer_rc -corner $corner -layer Metal1 -resistance [expr {8.54576e-3 * $factor}] -capacitance 1e-10
    foreach {layer resistance capacitance} $wire_rc_nominal {
        set_layer_rc -corner $corner -layer $layer \
            -resistance [expr {$resistance * $factor}] -capacitance [expr {$capacitance * $factor}]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance [expr {$wire_rc_via * $factor}]
    }
    lassign $wire_rc_signal resistance capacitance
    set_wire_rc -corner $corner -signal -resistance [expr {$resistance * $factor}] -capacitance [expr {$capacitance * $factor}]
    set_wire_rc -corner $corner -clock -resistance [expr {$resistance * $factor}] -capacitance [expr {$capacitance * $factor}]
}
