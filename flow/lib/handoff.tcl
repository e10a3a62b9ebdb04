source flow/lib/flow.tcl

# The netlists and parasitics are written from the final DEF on the kit's own LEFs, because the routed database
# holds the via resistances of the flow's wire estimates, which are a tenth of the technology LEF's.
set handoff $results/handoff
file mkdir $handoff
read_libraries
read_def $results/final.def

# netlists without the fill and decap cells, which have no signal pins
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lmap pin [$master getMTerms] {
            if {[$pin getSigType] in {POWER GROUND}} continue
            set pin
        }]
        if {[llength $signals] == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $handoff/$design.pg.v

# parasitics
# The kit's extraction rules describe the nominal interconnect alone.
set extraction_rules [file dirname $kit]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $handoff/${design}_nom.spef
