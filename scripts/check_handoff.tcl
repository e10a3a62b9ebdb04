set folder $::env(HANDOFF_FOLDER)
set block $::env(HANDOFF_BLOCK)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set constraints $folder/${block}_$mode.sdc

proc fail {text} {
    puts "FAIL handoff $::block $::mode $::corner: $text"
    exit 1
}

# The constraints stand alone, without a file of their own to source.
set stream [open $constraints]
set text [read $stream]
close $stream
if {[regexp -line {^[ \t]*source[ \t].*$} $text line]} {
    fail "the constraints source a file ($line)"
}

# views of the hand-off alone
# Every message while they are read is a fault, since it leaves part of the netlist, parasitics or constraints
# unread or unmatched.
# The command gives an error's text as its result, so the body's last line marks a complete read.
set read_all 0
set result [with_output_to_variable messages {
    foreach library $::env(HANDOFF_LIBERTY) {
        read_liberty $library
    }
    read_verilog $::folder/$::block.v
    link_design $::block
    read_spef $::folder/${::block}_nom.spef
    read_sdc $::constraints
    set ::read_all 1
}]
if {!$read_all} {
    fail $result
}
set faults [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
if {[llength $faults] > 0} {
    fail "[llength $faults] messages, the first: [lindex $faults 0]"
}
if {[llength [all_clocks]] == 0} {
    fail "no clock"
}
puts "PASS handoff $block $mode $corner: views read without a message, clocks\
    [join [lmap clock [all_clocks] { get_name $clock }] {, }]"
