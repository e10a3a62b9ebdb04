# Sign-off scales the nominal extraction's capacitance by 1.12 at the slow corner and by 0.88 at the fast one.
# The grade's last repairs read the same scaled copies of the routed layout's parasitics, so that wire-heavy
# paths meet their slack there and not only on the nominal figures.
proc read_corner_parasitics {spef} {
    set stream [open $spef]
    set text [read $stream]
    close $stream
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "$spef gives no capacitance unit of 1 PF"
        }
        set path [file rootname $spef]_$corner.spef
        set stream [open $path w]
        puts -nonewline $stream $scaled
        close $stream
        read_spef -corner $corner $path
    }
}
