package require json

set count 5

proc ns {seconds} {
    if {$seconds eq ""} {
        return -
    }
    format %.3f [expr {$seconds * 1e9}]
}

# merged table of one level
# The sessions' rows are joined by path, and each path keeps its worst slack with every mode and corner that
# comes within half a picosecond of it.
if {[info exists ::env(WORST_TABLE)]} {
    set folder $::env(WORST_TABLE)
    set level [file tail $folder]
    set sessions [lmap file [lsort [glob -nocomplain -directory $folder *.tsv]] { file rootname $file }]
    if {[llength $sessions] != 9} {
        puts stderr "$level: [llength $sessions] of 9 sessions wrote their paths"
        exit 1
    }
    proc rows {file width} {
        set stream [open $file]
        set rows [lmap line [split [string trimright [read $stream] \n] \n] { split $line \t }]
        close $stream
        foreach row $rows {
            if {[llength $row] != $width} {
                puts stderr "$file: unreadable row: [join $row \t]"
                exit 1
            }
        }
        return $rows
    }
    set rows {}
    set groups {}
    foreach session $sessions {
        lappend rows {*}[rows $session.tsv 19]
        dict set groups [file tail $session] [rows $session.groups 3]
    }

    set figures {}
    if {[info exists ::env(WORST_SIGNOFF_REPORT)]} {
        set stream [open $::env(WORST_SIGNOFF_REPORT)]
        set figures [dict get [json::json2dict [read $stream]] figures]
        close $stream
    }

    set failures 0
    foreach check {setup hold} {
        set paths {}
        foreach row [lsort -real -index 4 [lsearch -all -inline -index 1 $rows $check]] {
            lassign $row - - mode corner slack - - - - - - - - - - - - key lane
            if {![dict exists $paths $key]} {
                dict set paths $key [list $row {} {}]
            }
            lassign [dict get $paths $key] worst places lanes
            if {$slack - [lindex $worst 4] < 0.0005} {
                lappend places "$mode $corner"
            }
            lappend lanes $lane
            dict set paths $key [list $worst $places $lanes]
        }
        if {[dict size $paths] == 0} {
            puts stderr "$level: no $check paths"
            exit 1
        }

        puts "$level, $check: the $count worst paths over every mode and corner"
        puts [format "%8s  %-22s  %-24s  %s" slack "mode, corner" class "startpoint -> endpoint"]
        foreach key [lrange [dict keys $paths] 0 [expr {$count - 1}]] {
            lassign [dict get $paths $key] row places lanes
            lassign $row - - - - slack start end class group data launch capture crpr kind stage delay detail
            set places [lsort -unique $places]
            set modes [lsort -unique [lmap place $places { lindex $place 0 }]]
            set corners [lsort -unique [lmap place $places { lindex $place 1 }]]
            if {[llength $places] == [llength $modes] * [llength $corners]} {
                set where "[join $modes /], [join $corners /]"
            } else {
                set where [join $places /]
            }
            set source [expr {[string match port* $class] ? "input arrival" : "launch clock"}]
            puts [format "%+8.3f  %-22s  %-24s  %s -> %s" $slack $where $class $start $end]
            puts [format "%10s group %s, data %s ns, %s %s ns, capture clock %s ns, CRPR %s ns" "" $group $data \
                $source $launch $capture $crpr]
            puts [format "%10s largest stage: %s %s, %s ns%s" "" $kind $stage $delay \
                [expr {$detail eq "" ? "" : " ($detail)"}]]
            set lanes [lsort -unique [lsearch -all -inline -not -exact $lanes -]]
            if {[llength $lanes] > 1} {
                puts [format "%10s also in %s" "" [join [lsearch -all -inline -not -exact $lanes [lindex $row 18]] ", "]]
            }
        }

        # Each session's worst slack must equal the level's own sign-off figure within a picosecond, which shows
        # that the sessions read what sign-off read.
        if {[dict size $figures] > 0} {
            puts "against sign-off's figures:"
            foreach session $sessions {
                lassign [split [file tail $session] _] mode corner
                set key [lsearch -inline [dict keys $figures] ${check}_slack_${mode}_${corner}_*_ns]
                set slacks [lmap row [dict get $groups [file tail $session]] {
                    if {[lindex $row 0] ne $check} {
                        continue
                    }
                    lindex $row 2
                }]
                if {$key eq "" || [llength $slacks] == 0} {
                    puts "  $mode, $corner: not compared, since [expr {$key eq "" ? "sign-off gave no figure" : \
                        "the session found no path"}]"
                    incr failures
                    continue
                }
                set here [tcl::mathfunc::min {*}$slacks]
                set figure [dict get $figures $key]
                set agrees [expr {abs($here - $figure) < 0.001}]
                puts [format "  %s, %s: %+.4f ns here, %+.4f ns at sign-off%s" $mode $corner $here $figure \
                    [expr {$agrees ? "" : ", which differs"}]]
                if {!$agrees} {
                    incr failures
                }
            }
        }
        puts ""
    }
    exit [expr {$failures > 0}]
}

# one session: a level, a mode and a corner
proc side {name lanes core} {
    if {[string first / $name] < 0} {
        return port
    }
    foreach lane $lanes {
        if {[string match $lane/* $name]} {
            return $lane
        }
    }
    return $core
}

proc latency {clock_path} {
    if {[llength $clock_path] == 0} {
        return ""
    }
    expr {[dict get [lindex $clock_path end] arrival] - [dict get [lindex $clock_path 0] arrival]}
}

set level $::env(WORST_LEVEL)
set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set session $::env(WORST_SESSION)

# libraries by corner, as sign-off reads them
# Sign-off times the cells with the flow platform's copy of the kit's Liberty (WORST_CELL_LIBS), which is an
# older revision than the kit's own and gave the lane 0.1 ns more setup slack in the first full pass.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C slow}
    typ {typ_1p20V_25C typ_1p20V_25C typ}
    fast {fast_1p32V_m40C fast_1p32V_m55C fast}
}
lassign [dict get $corners $corner] corner_name sram_corner view_corner
set libraries [list $::env(WORST_CELL_LIBS)/sg13g2_stdcell_$corner_name.lib]
# SRAM masters, derivative R2's lanes holding the 16-bit one as well
set srams RM_IHPSG13_2P_256x32_c2_bm_bist
if {[info exists ::env(WORST_SRAMS)] && $::env(WORST_SRAMS) ne ""} {
    set srams $::env(WORST_SRAMS)
}
foreach sram $srams {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# netlists and parasitics of the level's own sign-off run, or of both runs for the flat design
set lane_run $::env(WORST_LANE_RUN)
set top_run $::env(WORST_TOP_RUN)
switch $level {
    ra_lane {
        set design ra_lane
        set runs [list $lane_run]
        set constraints $::env(WORST_LANE_CONSTRAINTS)
    }
    lewes_ra {
        set design lewes_ra
        set runs [list $top_run]
        set constraints $::env(WORST_TOP_CONSTRAINTS)
        lappend libraries $::env(WORST_LANE_VIEWS)/ra_lane_$view_corner.lib
    }
    flat {
        set design lewes_ra
        set runs [list $lane_run $top_run]
        set constraints $::env(WORST_TOP_CONSTRAINTS)
    }
    default {
        error "unknown level $level"
    }
}
# A level is read from its sign-off run's own database, as sign-off reads it. Read from the netlist instead, the
# grade's top gave a mean clock arrival 1.2 ps off sign-off's, and its port budgets moved with it.
set netlists [lmap run $runs { file join $run layout final.[expr {$level eq "flat" ? "v" : "odb"}] }]
set parasitics [lmap run $runs { file join $run parasitics $corner_name.spef }]
foreach file [concat $libraries $netlists $parasitics] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

foreach library $libraries {
    read_liberty $library
}
if {$level eq "flat"} {
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design $design
} else {
    read_db [lindex $netlists 0]
}

# parasitics, constraints on the built tree, then the design's own parasitics again
# A port load set after the SPEF is timed wrongly until the SPEF is read again.
set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == ra_lane" *] { get_name $cell }]]
if {$level eq "flat"} {
    if {[llength $lanes] != 4} {
        error "the top holds [llength $lanes] lanes, planned 4"
    }
    foreach lane $lanes {
        read_spef -path $lane [lindex $parasitics 0]
    }
}
read_spef [lindex $parasitics end]
set clock_tree_built 1
read_sdc $constraints/$mode.sdc
read_spef [lindex $parasitics end]

# worst paths each way
# Copies of one path in the four lanes share a key, so that the five are five different paths. Each copy is
# listed, and only the worst is reported in full. Each reported path is paired with a path of the search at the
# same endpoint and slack. The search gives the slack to the femtosecond and the report the rest.
set copies [expr {max(1, [llength $lanes])}]
set placeholders [concat {*}[lmap lane $lanes { list $lane/ */ }]]
set table [open $session.tsv w]
set groups [open $session.groups w]
set report [open $session.rpt w]
foreach {check side} {setup max hold min} {
    set search [list -path_delay $side -group_path_count [expr {$count * $copies}] -sort_by_slack]
    with_output_to_variable text [list report_checks {*}$search -format json]

    # a later search frees these paths, so only their names and slacks are kept
    # Paths of equal slack may come out of the two searches in another order, and the last ones reported may
    # tie with paths beyond the count, so the second search takes twice as many, and each reported path takes
    # the unused one at its endpoint nearest to its slack.
    set wider [list -path_delay $side -group_path_count [expr {2 * $count * $copies}] -sort_by_slack]
    set found {}
    foreach path_end [find_timing_paths {*}$wider] {
        dict lappend found [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }

    # the search's warnings come out ahead of the paths and go to the log
    set first [string first "\{\"checks\"" $text]
    if {$first < 0} {
        error "no $check paths: [string range $text 0 200]"
    }
    puts -nonewline [string range $text 0 $first-1]
    set paths [dict get [json::json2dict [string range $text $first [string last \} $text]]] checks]
    set found_count [llength [concat {*}[dict values $found]]]
    if {[llength $paths] == 0 || [llength $paths] > $found_count} {
        error "$check: [llength $paths] paths reported, $found_count found"
    }

    set keys {}
    set ends {}
    set worst {}
    foreach path $paths {
        set start [dict get $path startpoint]
        set end [dict get $path endpoint]
        if {![dict exists $found $end] || [llength [dict get $found $end]] == 0} {
            error "$check: the report has a path to $end that the search does not"
        }
        # the report gives four digits, and one endpoint may end paths of several groups
        set reported [expr {[dict get $path slack] * 1e9}]
        set candidates [dict get $found $end]
        set nearest 0
        for {set index 1} {$index < [llength $candidates]} {incr index} {
            if {abs([lindex $candidates $index] - $reported) < abs([lindex $candidates $nearest] - $reported)} {
                set nearest $index
            }
        }
        set slack [lindex $candidates $nearest]
        dict set found $end [lreplace $candidates $nearest $nearest]
        if {abs($reported - $slack) > 0.0005 * abs($slack) + 0.0005} {
            error "$check: the report gives $reported ns to $end and the search $slack ns"
        }
        set group [dict get $path path_group]
        if {![dict exists $worst $group]} {
            dict set worst $group $slack
            puts $groups [join [list $check $group $slack] \t]
        }
        if {$end in $ends} {
            continue
        }
        lappend ends $end
        set key [string map $placeholders "$start -> $end"]
        set full [expr {$key ni $keys}]
        if {$full} {
            if {[llength $keys] == $count} {
                continue
            }
            lappend keys $key
        }

        # clock latencies, and the data path from the launching clock pin or the input port
        set launch_path [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]
        set capture_path [expr {[dict exists $path target_clock_path] ? [dict get $path target_clock_path] : {}}]
        set points [dict get $path source_path]
        if {[llength $launch_path] > 0} {
            set previous [lindex $launch_path end]
            set launch [latency $launch_path]
        } else {
            set previous [lindex $points 0]
            set launch [dict get $previous arrival]
        }
        set data [expr {[dict get $path data_arrival_time] - [dict get $previous arrival]}]

        # the largest stage of the data path
        # A cell's arc ends at its output pin and a wire at the next cell's input pin.
        set largest {- - 0.0 ""}
        foreach point $points {
            set delay [expr {[dict get $point arrival] - [dict get $previous arrival]}]
            set instance [dict get $point instance]
            if {$point eq [lindex $points 0]} {
                if {[llength $launch_path] > 0} {
                    set stage [list "clock to output" "$instance ([dict get $point cell])"]
                } else {
                    set stage [list "input delay" [dict get $point pin]]
                }
            } elseif {$instance ne "" && $instance eq [dict get $previous instance]} {
                set stage [list cell "$instance ([dict get $point cell])"]
            } else {
                set wire [dict get $point pin]
                if {[dict exists $point net]} {
                    set wire "[dict get $point net] to $wire"
                }
                set stage [list wire $wire]
            }
            if {$delay > [lindex $largest 2]} {
                set detail [list "slew [ns [dict get $point slew]] ns"]
                if {[dict exists $point capacitance]} {
                    lappend detail [format "load %.1f fF" [expr {[dict get $point capacitance] * 1e15}]]
                }
                set largest [list {*}$stage $delay [join $detail ", "]]
            }
            set previous $point
        }

        set from [side $start $lanes $design]
        set to [side $end $lanes $design]
        set class [expr {$from eq $to ? $from : "$from to $to"}]
        set lane [expr {$from in $lanes ? $from : ($to in $lanes ? $to : "-")}]
        lassign $largest kind stage delay detail
        puts $table [join [list $level $check $mode $corner [format %.4f $slack] $start $end $class $group \
            [ns $data] [ns $launch] [ns [latency $capture_path]] [ns [dict get $path crpr]] $kind $stage \
            [ns $delay] $detail $key $lane] \t]

        # the worst copy in full, with input pins so that wires and cells stand apart
        if {$full} {
            set target [get_pins -quiet $end]
            if {[llength $target] == 0} {
                set target [get_ports $end]
            }
            with_output_to_variable text [list report_checks -to $target -path_delay $side \
                -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 3]
            puts $report "$check path [llength $keys] of $count, $mode mode, $corner corner"
            foreach line [split $text \n] {
                if {[string match "Warning *" $line]} {
                    puts $line
                } else {
                    puts $report $line
                }
            }
        }
    }
}
close $table
close $groups
close $report
