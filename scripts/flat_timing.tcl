set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set lane_run $::env(FLAT_LANE_RUN)
set top_run $::env(FLAT_TOP_RUN)
set report_file $::env(FLAT_REPORT)
# the top's constraints by mode, of the grade that the runs build
set constraints $::env(FLAT_CONSTRAINTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# SRAM masters, derivative R2's lanes holding the 16-bit one as well
set srams RM_IHPSG13_2P_256x32_c2_bm_bist
if {[info exists ::env(FLAT_SRAMS)] && $::env(FLAT_SRAMS) ne ""} {
    set srams $::env(FLAT_SRAMS)
}

# the specification's clock tree limits, measured flat from the clk pin, and the least setup and hold slack
# A release whose targets ask for more gives its own figures in FLAT_SETUP_LIMIT, FLAT_HOLD_LIMIT and
# FLAT_SKEW_LIMIT, in ns.
set insertion_limit 5.1
set skew_limit 0.7
set setup_limit 0.0
set hold_limit 0.0
foreach {name variable} {setup_limit FLAT_SETUP_LIMIT hold_limit FLAT_HOLD_LIMIT skew_limit FLAT_SKEW_LIMIT} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        if {![string is double -strict $::env($variable)]} {
            puts "FAIL flat $mode $corner limits: $variable is '$::env($variable)', not a figure in ns"
            exit 1
        }
        set $name $::env($variable)
    }
}

# corners as sign-off names them, after the kit's Liberty files
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] corner_name sram_corner
set failures 0

proc report {status item text} {
    puts [format "%s flat %s %s %s: %s" $status $::mode $::corner $item $text]
    if {$status ne "PASS"} {
        incr ::failures
    }
}

proc verdict {pass} {
    expr {$pass ? "PASS" : "FAIL"}
}

# inputs
set netlists [list $lane_run/layout/final.v $top_run/layout/final.v]
set lane_spef $lane_run/parasitics/$corner_name.spef
set top_spef $top_run/parasitics/$corner_name.spef
set missing [lmap file [concat $netlists $lane_spef $top_spef] {
    if {[file exists $file]} continue
    set file
}]
if {[llength $missing] > 0} {
    report FAIL inputs "missing [join $missing {, }]"
    exit 1
}

# A session that stops part way fails, since what it did not reach has not passed.
if {[catch {
    # flat design
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
    foreach sram $srams {
        read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
    }
    foreach netlist $netlists {
        read_verilog $netlist
    }
    link_design lewes_ra

    # parasitics, then the mode's constraints on the built tree
    # The constraints take the mean register arrival from the parasitics, and the top's SPEF is read again after
    # them, because a port load set after a SPEF is timed wrongly until the SPEF is read again.
    set lanes [lsort [lmap cell [get_cells -filter "ref_name == ra_lane" *] { get_name $cell }]]
    if {[llength $lanes] != 4} {
        error "the top holds [llength $lanes] lanes, planned 4"
    }
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }
    read_spef $top_spef
    set clock_tree_built 1
    read_sdc $constraints/$mode.sdc
    read_spef $top_spef

    # every loaded net annotated
    # Outputs that drive no load, such as the unused read port of a write-only macro port, carry no parasitics and
    # are left out.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set summaries [regexp -all -inline -line {^Found (\d+) (?:partially )?unannotated drivers\.$} $annotation]
    if {[llength $summaries] != 4} {
        report FAIL parasitics "unreadable annotation report"
    } else {
        set open {}
        foreach line [split $annotation "\n"] {
            if {![string match " *" $line]} {
                continue
            }
            set name [string trim $line]
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                lappend open $name
            } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
                lappend open $name
            }
        }
        report [verdict [expr {[llength $open] == 0}]] parasitics \
            [format "%d lanes and the top, %d loaded drivers not fully annotated%s" [llength $lanes] [llength $open] \
                [expr {[llength $open] ? " (first [lindex $open 0])" : ""}]]
    }

    # setup and hold
    set stream [open $report_file w]
    foreach {check side limit} [list setup max $setup_limit hold min $hold_limit] {
        set worst [worst_slack -$side]
        set total [total_negative_slack -$side]
        report [verdict [expr {$worst >= $limit}]] $check [format "WNS %+.3f ns, TNS %.3f ns, limit %+.2f ns" $worst \
            $total $limit]
        with_output_to_variable paths [list report_checks -path_delay $side -group_path_count 5 \
            -format full_clock_expanded -digits 3]
        puts $stream $paths
    }
    close $stream

    # clock arrivals at every flop and macro clock pin that clk reaches, in the lanes and the top, each of the
    # edge that the pin samples on, early and late
    set clock [get_clocks clk]
    set falling_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]
    set latencies {}
    set early_arrivals {}
    foreach {edge sinks} [list rise [all_registers -rise_clock $clock -clock_pins] \
        fall [all_registers -fall_clock $clock -clock_pins]] {
        foreach pin $sinks {
            set arrival [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {![string is double -strict $arrival] || ![string is double -strict $early]} {
                error "no arrival at [get_full_name $pin]"
            }
            if {$edge eq "fall"} {
                set arrival [expr {$arrival - $falling_edge}]
                set early [expr {$early - $falling_edge}]
            }
            lappend latencies [list [get_full_name $pin] $arrival]
            lappend early_arrivals [list [get_full_name $pin] $early]
        }
    }

    # insertion delay and skew of the clk tree
    # The skew is the spread of the late arrivals.
    if {$mode eq "func"} {
        if {[llength $latencies] == 0} {
            report FAIL insertion "clk reaches no register"
        } else {
            set latencies [lsort -real -index 1 $latencies]
            lassign [lindex $latencies end] latest_pin latest
            lassign [lindex $latencies 0] earliest_pin earliest
            report [verdict [expr {$latest <= $insertion_limit}]] insertion \
                [format "%.3f ns at most (%s), limit %.1f ns, over %d clk sinks" $latest $latest_pin $insertion_limit \
                    [llength $latencies]]
            set skew [expr {$latest - $earliest}]
            report [verdict [expr {$skew <= $skew_limit}]] skew \
                [format "%.3f ns (%.3f ns at %s to %.3f ns), limit %.2f ns" $skew $earliest $earliest_pin $latest \
                    $skew_limit]
        }
    }

    # spread from the earliest early to the latest late arrival, with both derates, for information
    if {[llength $latencies] == 0} {
        error "clk reaches no register, so the early-to-late spread is unknown"
    }
    lassign [lindex [lsort -real -index 1 $latencies] end] latest_pin latest
    lassign [lindex [lsort -real -index 1 $early_arrivals] 0] earliest_pin earliest
    set spread [format "early_late_spread: %.3f ns (earliest early %.3f ns at %s, latest late %.3f ns at %s)" \
        [expr {$latest - $earliest}] $earliest $earliest_pin $latest $latest_pin]
    puts "INFO flat $mode $corner $spread"
    set stream [open $report_file a]
    puts $stream "clk $spread"
    close $stream
} message]} {
    report FAIL session "cannot run: [lindex [split $message "\n"] 0]"
}

if {$failures > 0} {
    exit 1
}
