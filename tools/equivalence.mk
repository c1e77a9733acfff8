# Equivalence of the synthesized and the placed netlist with the RTL
# Include after the Makefile, which defines FLOW, RTL_FILES and SOLVE_CYCLES.

EQ_STAGES ?= $(FLOW)/synth/stages

.PHONY: equivalence equivalence-synth

equivalence-synth: $(FLOW)/synth/synth.v
	tools/equivalence.sh synth $(FLOW)/synth/synth.v $(EQ_STAGES) "SOLVE_CYCLES=$(SOLVE_CYCLES)" $(RTL_FILES)

# With scan_en held low every scan flop takes its D input, so the chains and their lockup
# latch drop out of the comparison.
equivalence: $(FLOW)/placed.def
	tools/equivalence.sh placed $(FLOW)/placed.v $(EQ_STAGES) "SOLVE_CYCLES=$(SOLVE_CYCLES)" $(RTL_FILES)
