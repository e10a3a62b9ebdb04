source flow/lib/flow.tcl

open_stage 2_floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set scan_net [$block findNet $scan_enable]

# registers of the clocks that scan leaves out
set unscanned [unscanned_registers]
puts "left out of scan: [dict size $unscanned] registers on $unscanned_clocks"

# flop swap
# A flop is rebuilt on its scan twin in place, with the same name and nets, and the scan enable on SCE. Until
# the chains are stitched, each flop's scan data input takes its own output, so shift holds its value.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_equivalent [[$inst getMaster] getName]]
    if {$twin eq "" || [dict exists $unscanned $inst]} {
        continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_net
    if {[dict exists $connections Q]} {
        set hold_net [dict get $connections Q]
    } else {
        set hold_net [odb::dbNet_create $block ${name}_scan_hold]
        [$scan_flop findITerm Q] connect $hold_net
    }
    [$scan_flop findITerm SCD] connect $hold_net
    incr swapped
}
puts "scan swap: $swapped flops"

# clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. Every gate takes the scan enable instead, so
# that shift clocks every flop.
set tied {}
foreach gate [instances_of $clock_gate_cell] {
    set test_enable [$gate findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq $scan_net} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_net
    if {$net ne "NULL"} {
        dict set tied [$net getName] $net
    }
}
puts "clock gates on the scan enable: [llength [instances_of $clock_gate_cell]]"

# tie cells left without loads
foreach net [dict values $tied] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}

save_stage 3_scan
