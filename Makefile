# Scallop-MAR build: synthesis and layout through placement
#
# Each stage runs again only when the content of its inputs changes: a stage's stamp
# holds the sha256 of its inputs and settings, and is rewritten only when that differs.

FLOW := build/flow
SOLVE_CYCLES ?= 4
SDC_FILES := constraints/mar_common.tcl $(wildcard constraints/mar_*.sdc)
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl

include tools/tools.mk

# The real RTL once it exists, else the stand-in top, sized as the planned 48,000 cells.
ifneq ($(wildcard rtl/mar_top.sv),)
RTL_FILES := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LEAST_CELL_AREA ?= 0
else
RTL_FILES := $(FLOW)/stub/mar_stub.sv
LEAST_CELL_AREA ?= 6570
endif
export LEAST_CELL_AREA

.PHONY: all synth floorplan place picture check early clean versions FORCE
all: place picture check

define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(FLOW)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,SOLVE_CYCLES=$(SOLVE_CYCLES))

$(FLOW)/synth/synth.v: $(FLOW)/stamps/synth
	@mkdir -p $(FLOW)/synth $(FLOW)/logs
	$(call synthesize,$(RTL_FILES),constraints/mar_func.sdc,$(FLOW)/synth,SOLVE_CYCLES=$(SOLVE_CYCLES)) \
		> $(FLOW)/logs/synth.log 2>&1 || { tail -30 $(FLOW)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area|worst slack" $(FLOW)/logs/synth.log
	@awk '$$1 ~ /_ASAP7_75t_/ { n++; if ($$1 ~ /_SL$$/) s++ } \
		END { printf "synth: %d cells, SLVT %.1f%%\n", n, 100*s/n; if (s > 0.35*n) { print "synth: SLVT share over 35%"; exit 1 } }' $@

synth: $(FLOW)/synth/synth.v

# floorplan, power grid and scan flops
$(FLOW)/stamps/floorplan: $(FLOW)/synth/synth.v FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl,LEAST_CELL_AREA=$(LEAST_CELL_AREA))

$(FLOW)/floorplan.def: $(FLOW)/stamps/floorplan
	@mkdir -p $(FLOW)/logs
	$(call layout,flow/floorplan.tcl) > $(FLOW)/logs/floorplan.log 2>&1 || { tail -30 $(FLOW)/logs/floorplan.log; exit 1; }
	@grep -E "^(floorplan|scan swap):" $(FLOW)/logs/floorplan.log

floorplan: $(FLOW)/floorplan.def

# placement
$(FLOW)/stamps/place: $(FLOW)/floorplan.def FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_SCRIPTS) flow/place.tcl,FLOW_THREADS=$(FLOW_THREADS))

$(FLOW)/placed.def: $(FLOW)/stamps/place
	$(call layout,flow/place.tcl) > $(FLOW)/logs/place.log 2>&1 || { tail -30 $(FLOW)/logs/place.log; exit 1; }
	@grep -E "^place:" $(FLOW)/logs/place.log

place: $(FLOW)/placed.def

# picture of the placed layout
$(FLOW)/stamps/picture: $(FLOW)/placed.def FORCE
	$(call stamp,$< flow/picture.tcl,)

$(FLOW)/placed.png: $(FLOW)/stamps/picture
	rm -f $@
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1 \
		|| { tail -20 $(FLOW)/logs/picture.log; exit 1; }
	@test -s $@

picture: $(FLOW)/placed.png

# floorplan and scan targets
check: $(FLOW)/placed.def
	python3 flow/check_floorplan.py --def $(FLOW)/placed.def --netlist $(FLOW)/synth/synth.v --settings flow/settings.tcl

# constraints and taps at sign-off, before routing
early: $(FLOW)/placed.def
	signoff run signoff/mar.toml --early $(FLOW)/placed.def --out build/signoff-early

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(FLOW)/synth $(FLOW)/stamps $(FLOW)/logs $(FLOW)/place $(FLOW)/floorplan.* $(FLOW)/placed.* build/signoff-early
