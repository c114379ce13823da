# Wire and via parasitics for the flow's estimates, by corner
#
# Sign-off extracts with the kit's rules, takes 20 ohm for every cut from Via1 to Via4, and scales
# the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one. The values below are
# fitted to sign-off's typical extraction of route 7 eco (26,952 routed signal and clock nets, least
# squares over each net's length per layer): 0.44 ohm/um on every layer and 20 ohm a cut, and
# 0.136, 0.171, 0.156 and 0.162 fF/um on Metal2 to Metal5. The platform's file has 0.086 fF/um on
# Metal5, which carries 40% of the long nets' length, and route 6 lost 0.64 ns of setup between the
# global-route estimate and sign-off. Before global routing, nets of 300 to 1,000 um, the ones that repairs act on, came out at
# 1.21 ohm/um and 0.158 fF/um with their cuts (clock nets 1.61 ohm/um and 0.146 fF/um); the platform
# estimates 2.07 and 2.49 ohm/um.

set corner_scale {slow 1.12 fast 0.88}
set layer_cap {Metal1 1e-10 Metal2 1.36E-04 Metal3 1.71E-04 Metal4 1.56E-04 Metal5 1.62E-04}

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
    set_wire_rc {*}$corner -signal -resistance 1.21E-03 -capacitance [expr {1.58E-04 * $scale}]
    set_wire_rc {*}$corner -clock -resistance 1.61E-03 -capacitance [expr {1.46E-04 * $scale}]

    # Cuts
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc {*}$corner -via $via -resistance 20.0E-3
    }
    set_layer_rc {*}$corner -via TopVia1 -resistance 4.0E-3
    set_layer_rc {*}$corner -via TopVia2 -resistance 2.2E-3
}
