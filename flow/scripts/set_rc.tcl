# Wire and via parasitics for the flow's estimates, by corner
#
# Sign-off extracts with the kit's rules, takes 20 ohm for every cut from Via1 to Via4, and scales
# the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one. The platform's file
# has a tenth of that via resistance and no corner scaling. On route 4 the routed wires came out at
# 0.44 ohm/um on Metal2 to Metal5 (a fit over 54,332 nets of the sign-off parasitics), while the
# global-route estimate of the nets over 50 fF was within 5% of the extracted capacitance at the
# typical corner. So the platform's capacitance stays, scaled per corner, and the resistance is
# the extracted one.

set corner_scale {slow 1.12 fast 0.88}
set layer_cap {Metal1 1e-10 Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05}

# A session with one corner takes the slow corner's values
set corners {}
foreach {corner scale} $corner_scale {
    if {[sta::find_scene $corner] ne "NULL"} {
        lappend corners [list -corner $corner] $scale
    }
}
if {![llength $corners]} {
    set corners [list {} [dict get $corner_scale slow]]
}

foreach {corner scale} $corners {
    # Signal layers
    dict for {layer cap} $layer_cap {
        set_layer_rc {*}$corner -layer $layer -resistance 0.44E-03 -capacitance [expr {$cap * $scale}]
    }

    # Estimates before global routing
    set_wire_rc {*}$corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc {*}$corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]

    # Cuts
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc {*}$corner -via $via -resistance 20.0E-3
    }
    set_layer_rc {*}$corner -via TopVia1 -resistance 4.0E-3
    set_layer_rc {*}$corner -via TopVia2 -resistance 2.2E-3
}
