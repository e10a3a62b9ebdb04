source flow/lib/flow.tcl

# Reading the constraints already stops at one that matches nothing.
open_stage 5_global_place
set block [ord::get_db_block]
set failures {}

# unconstrained endpoints
set report $results/ci.unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set stream [open $report]
set lines [lsearch -all -inline -not -regexp [split [read $stream] "\n"] {^\s*(#.*)?$}]
close $stream
if {[llength $lines] > 0} {
    lappend failures "unconstrained endpoints, listed in $report"
}

# macros
# Each macro is placed and fixed inside the core, on the manufacturing grid, in an orientation that the
# floorplan allows, and overlaps no other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [block_instances]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
        || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "$name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni $macro_orientations} {
        lappend failures "$name is turned [$macro getOrient]"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set one [$first getBBox]
        set other [$second getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] \
            && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend failures "[$first getName] overlaps [$second getName]"
        }
    }
}

# supplies
if {[catch {check_supplies global} message]} {
    lappend failures $message
}

foreach failure $failures {
    puts "check failed: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "checks passed: constraints, endpoints, [llength $macros] macros, supplies"
