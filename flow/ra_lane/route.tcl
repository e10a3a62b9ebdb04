# The top level's wires end at the lane's pins, and the lane's abstract holds no antenna values, so a diode
# stands beside each input pin.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box [$bterm getBBox]
    add_diode [$bterm getNet] [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]_diode [microns [$box xMin]] 3.78
}
