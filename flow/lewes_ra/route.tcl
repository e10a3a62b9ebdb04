# The lanes' abstracts hold no antenna values, so every gate that a lane output drives gets a diode beside it.
set diodes 0
foreach lane [instances_of ra_lane] {
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} {
                continue
            }
            set box [[$load getInst] getBBox]
            add_diode $net [$lane getName]_diode_$diodes [microns [$box xMin]] [microns [$box yMin]]
            incr diodes
        }
    }
}
puts "diodes at lane outputs: $diodes"
