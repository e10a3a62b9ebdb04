source flow/lib/flow.tcl

set corners {slow fast}
set ::clock_tree_built 1
set count 10

# sign-off's setup slack at each endpoint, from its own table of the functional mode at the slow corner
set table $::env(FLOW_SLACK_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv
if {![file exists $table]} {
    error "missing $table"
}
set stream [open $table]
set rows {}
foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max" && [lindex $fields 2] in {setup {output setup}}} {
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            error "$table: unreadable row: $line"
        }
        lappend rows [list [lindex $fields 5] [lindex $fields 4] [lindex $fields 6]]
    }
}
close $stream
if {[llength $rows] < $count} {
    error "$table holds [llength $rows] setup endpoints, fewer than $count"
}
set worst [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]

# endpoints named besides the worst, each with its worst path in sign-off's table
set named {}
if {[info exists ::env(FLOW_SLACK_ENDPOINTS)]} {
    set named $::env(FLOW_SLACK_ENDPOINTS)
}
foreach endpoint $named {
    set found [lsearch -all -inline -index 0 $rows $endpoint]
    if {[llength $found] == 0} {
        error "$table has no setup row for $endpoint"
    }
    lappend worst [lindex [lsort -real -index 1 $found] 0]
}

# the flow's slack at the same endpoints, on its last database and its own extraction, scaled by corner as the
# last repair reads it
open_stage 10_final
read_corner_parasitics $results/final.spef
set output [open $::env(FLOW_SLACK_TABLE) w]
puts $output [join {endpoint startpoint sign-off flow difference} \t]
set failures 0
foreach row $worst {
    lassign $row endpoint signoff startpoint
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $endpoint]
    }
    set paths [expr {[llength $pins] == 1 ? [find_timing_paths -to $pins -path_delay max -corner slow] : {}}]
    if {[llength $paths] == 0} {
        puts "FAIL flow slack: no path to $endpoint in the flow's database"
        incr failures
        continue
    }
    set flow [get_property [lindex $paths 0] slack]
    puts $output [join [list $endpoint $startpoint [format %.3f $signoff] [format %.3f $flow] \
        [format %+.3f [expr {$flow - $signoff}]]] \t]
}
close $output
if {$failures > 0} {
    exit 1
}
puts "PASS flow slack: [llength $worst] endpoints compared"
