# release 1.6: derivative Q, release 1.5's block in a slot of 1,728.00 x 2,457.00 um, with the lanes in two rows
# of two and the spine between them. Only the top's layout is new: its netlist, constraints, design description
# and bench are release 1.5's, and its lane is release 1.5's routed lane, whose stages this file never runs.
# Its folder is build/lewes_ra_150q, and make GRADE=150q runs the top's level targets on it.

REL16 := $(BUILD)/lewes_ra_150q

.PHONY: rel16 rel16-designs

# release 1.5's sources and design description, which the derivative's checks read
rel16-designs: rel15-designs

# the top to GDS, on release 1.5's lane views and top netlist, which release 1.5's build writes
rel16: rel16-designs
	$(MAKE) GRADE=150b2 lane-gds lane-abstract top-synth
	$(MAKE) GRADE=150q top-gds top-global-route
