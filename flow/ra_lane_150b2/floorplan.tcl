# outline
# The lane's outline follows release 1.0's rule on rev B's scan-inserted netlist: the macros, the column and the
# strap pitch set the width, and the height grows until the cells fill 54% of the core less the macros.
source flow/ra_lane/floorplan.tcl

# write registers
# The registers that drive the macros' data pins are the merge loop's last stage (context_4). They leave the
# strips and stand with the merge logic, since their wires to the data pins have most of a period to spare. So do
# the write-address registers (index_4), which drive all four macros and the bypass compare, but which the last
# macro's strip alone held, in the south channel.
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
                if {[$load getInst] eq $macro && [regexp {^B_(DIN|ADDR)} [[$load getMTerm] getName]]} {
                    $group removeInst $cell
                    incr freed
                    break
                }
            }
        }
    }
    puts "[$macro getName]: $freed write registers left free"
}
