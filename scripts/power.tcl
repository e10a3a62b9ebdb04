set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set parasitics $::env(POWER_PARASITICS)
set out $::env(POWER_OUT)

proc need_file {path} {
    if {![file readable $path]} {
        error "power: missing input $path"
    }
    return $path
}

set_thread_count $::env(POWER_THREADS)

# SRAM masters of the level, derivative R2's lanes holding the 16-bit one as well
set srams RM_IHPSG13_2P_256x32_c2_bm_bist
if {[info exists ::env(POWER_SRAMS)] && $::env(POWER_SRAMS) ne ""} {
    set srams $::env(POWER_SRAMS)
}

# typical corner, macros and the lane view last
read_lef [need_file $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
read_lef [need_file $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach sram $srams {
    read_lef [need_file $kit/sg13g2_sram/lef/$sram.lef]
}
set cell_liberty [need_file $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
read_liberty $cell_liberty
foreach sram $srams {
    read_liberty [need_file $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib]
}
set block_masters {}
foreach lef $::env(POWER_BLOCK_LEFS) {
    read_lef [need_file $lef]
    set stream [open $lef]
    foreach {line master} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $stream]] {
        lappend block_masters $master
    }
    close $stream
}
foreach lib $::env(POWER_BLOCK_LIBS) {
    read_liberty [need_file $lib]
}
read_def [need_file $::env(POWER_DEF)]
read_sdc [need_file $::env(POWER_SDC)]

# Until the block is routed and extracted, the wires are estimated from the placement with the platform's
# layer resistance and capacitance.
if {$parasitics eq "extracted"} {
    read_spef [need_file $::env(POWER_SPEF)]
} elseif {$parasitics eq "estimated"} {
    source [need_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    estimate_parasitics -placement
} else {
    error "power: POWER_PARASITICS is '$parasitics', not extracted or estimated"
}
file mkdir $out
set parasitic_report $out/[[ord::get_db_block] getName].parasitics.txt
report_parasitic_annotation > $parasitic_report

# clock gates of the cell library, by their Liberty attribute
set stream [open $cell_liberty]
set gate_cells {}
foreach {match cell} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*clock_gating_integrated_cell} [read $stream]] {
    lappend gate_cells $cell
}
close $stream
if {$gate_cells eq {}} {
    error "power: $cell_liberty names no clock gate"
}

proc power_sum {instances} {
    set sum {0.0 0.0 0.0 0.0}
    foreach instance $instances {
        set sum [lmap total $sum part [sta::instance_power $instance [sta::cmd_scene]] {expr {$total + $part}}]
    }
    return $sum
}

proc cells_of {masters} {
    set found {}
    foreach master $masters {
        lappend found {*}[get_cells -quiet -filter "ref_name == $master"]
    }
    return $found
}

# Power by group, in watts: internal, switching, leakage and total. The clock gates are part of the clock
# group and the hardened blocks part of the macro group, each line with its instance count.
proc write_groups {path gate_cells block_masters} {
    set design [sta::design_power [sta::cmd_scene]]
    set stream [open $path w]
    puts $stream "group internal_w switching_w leakage_w total_w instances"
    foreach {group first} {total 0 register 4 combinational 8 clock 12 macro 16 pad 20} {
        puts $stream "$group [lrange $design $first [expr {$first + 3}]] -"
    }
    set gates [cells_of $gate_cells]
    puts $stream "clock_gates [power_sum $gates] [llength $gates]"
    set blocks [cells_of $block_masters]
    puts $stream "blocks [power_sum $blocks] [llength $blocks]"
    close $stream
}

# Power of each SRAM instance, in watts, for the table of the lane macros' accesses (POWER_MACRO_TABLE).
set macro_table [expr {[info exists ::env(POWER_MACRO_TABLE)] && $::env(POWER_MACRO_TABLE) eq "1"}]
proc write_macros {path srams} {
    set stream [open $path w]
    puts $stream "instance master internal_w switching_w leakage_w total_w"
    foreach master $srams {
        foreach instance [cells_of $master] {
            puts $stream "[get_full_name $instance] $master [sta::instance_power $instance [sta::cmd_scene]]"
        }
    }
    close $stream
}

# one report for each run and instance
# POWER_RUNS gives, for each report, its name, the instance of the bench's design that holds the block, and the
# dump of that run. A dump read later replaces the activity of every pin that it covers.
foreach {name scope vcd} $::env(POWER_RUNS) {
    read_vcd -scope $scope [need_file $vcd]
    set source [open $out/$name.source.txt w]
    puts $source "def $::env(POWER_DEF)"
    puts $source "parasitics $parasitics"
    puts $source "vcd $vcd"
    puts $source "scope $scope"
    puts $source "parasitic_report $parasitic_report"
    close $source
    report_activity_annotation > $out/$name.annotation.txt
    report_power -digits 6 -format json > $out/$name.power.json
    write_groups $out/$name.groups.txt $gate_cells $block_masters
    if {$macro_table} {
        write_macros $out/$name.macros.txt $srams
    }
    puts "power: $name from $scope"
    report_power -digits 4
}
