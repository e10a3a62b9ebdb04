source flow/ra_lane_150/floorplan.tcl

# write-data registers
# The registers that drive the macros' data pins are the merge loop's last stage (context_4). They leave the
# strips and stand with the merge logic, since their wires to the data pins have most of a period to spare.
set block [ord::get_db_block]
foreach macro $macros {
    set group [$block findGroup "[$macro getName]_pins"]
    set freed 0
    foreach cell [$group getInsts] {
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] eq $macro && [string match B_DIN* [[$load getMTerm] getName]]} {
                    $group removeInst $cell
                    incr freed
                    break
                }
            }
        }
    }
    puts "[$macro getName]: $freed write-data registers left free"
}
