source flow/lewes_ra_150b/setup.tcl

# the technology LEF's via resistance in every stage, in ohms a cut
set via_resistance {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2}
source flow/lib/via_resistance.tcl
