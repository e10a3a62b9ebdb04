source flow/lib/flow.tcl

# last repairs of the ECO's own cells on the routed and extracted layout
# Sign-off's slow corner takes 12% more wire capacitance than the flow's extraction, so setup repair keeps a
# margin. The released cells keep their places and sizes: repair can size the ECO's cells and add buffers.
set corners {slow fast}
set ::clock_tree_built 1
open_stage 12_eco_route
set block [ord::get_db_block]

set eco_cells {}
foreach name [split [string trim [read [open $results/eco_cells.txt]]] "\n"] {
    dict set eco_cells $name 1
}
set released {}
foreach inst [$block getInsts] {
    if {![dict exists $eco_cells [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        dict set released [$inst getName] [$inst getPlacementStatus]
        $inst setDoNotTouch 1
    }
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/12_eco_route.spef
read_spef $results/12_eco_route.spef
report_placed_timing 12_eco_route {}

remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports [list $scan_enable test_mode]]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports [list $scan_enable test_mode]]
repair_timing -setup -setup_margin $eco_timing_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

dict for {name status} $released {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose
dict for {name status} $released {
    set inst [$block findInst $name]
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
}

# the nets of every ECO cell are routed again
set touched {}
set stream [open $results/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        continue
    }
    puts $stream [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
close $stream
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $results/13_eco_timing.drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
save_stage 13_eco_timing
