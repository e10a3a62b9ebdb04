# via resistance
# The platform's parasitic settings, which every stage reads with its constraints, give each via a tenth of its
# resistance in the technology LEF. Wherever they are read, the LEF's figures follow them, so that every
# estimate and extraction of the flow counts the vias as sign-off does.
proc take_lef_via_resistance {command code result operation} {
    if {[file tail [lindex $command end]] ne "setRC.tcl"} {
        return
    }
    foreach {via ohms} $::via_resistance {
        set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
    }
}
trace add execution source leave take_lef_via_resistance
