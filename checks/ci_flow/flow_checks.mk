# Placed layout held to its constraints, macros and supplies, in every mode
# Include after the Makefile, which defines FLOW and the layout command.

# the grade files set clk_isp figures for the modes and are no mode of their own
CI_FLOW_MODES := $(filter-out grade_%,$(patsubst constraints/mar_%.sdc,%,$(wildcard constraints/mar_*.sdc)))
CI_FLOW_LOGS := build/ci/$(if $(filter mar2k,$(BLOCK)),flow2k,flow)

.PHONY: flow-checks $(addprefix flow-check-,$(CI_FLOW_MODES))
flow-checks: $(addprefix flow-check-,$(CI_FLOW_MODES))

$(addprefix flow-check-,$(CI_FLOW_MODES)): flow-check-%: $(FLOW)/placed.def
	@mkdir -p $(CI_FLOW_LOGS)
	@CHECK_MODE=$* $(call layout,checks/ci_flow/placed.tcl) > $(CI_FLOW_LOGS)/$*.log 2>&1 \
		|| { grep -E "^FAIL|Error" $(CI_FLOW_LOGS)/$*.log; exit 1; }
	@grep -E "^ci flow $*:" $(CI_FLOW_LOGS)/$*.log
	@grep -q "^ci flow $*: PASS" $(CI_FLOW_LOGS)/$*.log
