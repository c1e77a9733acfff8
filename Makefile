# Scallop-MAR build: synthesis, layout, GDS and sign-off
#
# Each stage runs again only when the content of its inputs changes: a stage's stamp
# holds the sha256 of its inputs and settings, and is rewritten only when that differs.

SHELL := /bin/bash
SOLVE_CYCLES ?= 8

# block: mar (mar_top, the base) or mar2k (mar2k_top, the 2K derivative); the flow's
# settings and scripts take it from FLOW_BLOCK
BLOCK ?= mar
ifeq ($(BLOCK),mar)
FLOW := build/flow
TOP := mar_top
MACRO_MASTERS := fakeram_256x128 fakeram7_256x32
VIEWS := build/views
GRADES := 1060 1200
PIN_LIST := flow/pins.txt
# The base closes synthesis and layout at the 1.2 GHz grade.
SYNTH_GRADE := constraints/mar_grade_1200.sdc
else ifeq ($(BLOCK),mar2k)
FLOW := build/flow2k
TOP := mar2k_top
MACRO_MASTERS := fakeram7_256x256 fakeram_256x64
VIEWS := build/views2k
GRADES := 1060 1200
PIN_LIST := flow/pins_2k.txt
# Release 1.6: the derivative, too, closes synthesis and layout at the 1.2 GHz grade.
SYNTH_GRADE := constraints/mar_grade_1200.sdc
else
$(error BLOCK is $(BLOCK); it must be mar or mar2k)
endif
export FLOW_BLOCK := $(BLOCK)

SDC_FILES := constraints/mar_common.tcl $(wildcard constraints/mar_*.sdc)
FLOW_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/scenes.tcl

include tools/tools.mk
FLOW_SCRIPTS += $(LAYOUT_FILES)
# wall time and peak memory of each layout step, at the end of its log
STAGE_TIME := /usr/bin/time -f "stage: %e s, peak %M KB"
include tools/equivalence.mk

# packages first; the included files count for the stamp
RTL_FILES := $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES := $(sort $(wildcard rtl/*.svh))

.PHONY: all synth floorplan place picture check early cts route gds final picture-routed signoff clean versions FORCE
all: final check

define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(FLOW)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) $(RTL_INCLUDES) $(SDC_FILES) tools/synth.tcl,SOLVE_CYCLES=$(SOLVE_CYCLES) SYNTH_GRADE=$(SYNTH_GRADE))

$(FLOW)/synth/synth.v: $(FLOW)/stamps/synth
	@mkdir -p $(FLOW)/synth $(FLOW)/logs
	$(call synthesize,$(RTL_FILES),$(SYNTH_GRADE) constraints/mar_func.sdc,$(FLOW)/synth,SOLVE_CYCLES=$(SOLVE_CYCLES),$(TOP),$(MACRO_MASTERS)) \
		> $(FLOW)/logs/synth.log 2>&1 || { tail -30 $(FLOW)/logs/synth.log; exit 1; }
	@$(call synth_summary,$(FLOW)/logs/synth.log)
	@! $(call synth_sdc_failed,$(FLOW)/logs/synth.log) || { echo "synth: constraints not read"; rm -f $@; exit 1; }
	@awk '$$1 ~ /_ASAP7_75t_/ { n++; if ($$1 ~ /_SL$$/) s++ } \
		END { printf "synth: %d cells, SLVT %.1f%%\n", n, 100*s/n; if (s > 0.35*n) { print "synth: SLVT share over 35%"; exit 1 } }' $@

synth: $(FLOW)/synth/synth.v

# floorplan, power grid and scan flops
$(FLOW)/stamps/floorplan: $(FLOW)/synth/synth.v FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/fence.tcl flow/pdn.tcl flow/scan_swap.tcl $(PIN_LIST),)

$(FLOW)/floorplan.def: $(FLOW)/stamps/floorplan
	@mkdir -p $(FLOW)/logs
	$(STAGE_TIME) $(call layout,flow/floorplan.tcl) > $(FLOW)/logs/floorplan.log 2>&1 || { tail -30 $(FLOW)/logs/floorplan.log; exit 1; }
	@grep -aE "^(floorplan|scan swap|stage):" $(FLOW)/logs/floorplan.log

floorplan: $(FLOW)/floorplan.def

# placement
$(FLOW)/stamps/place: $(FLOW)/floorplan.def FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_SCRIPTS) flow/place.tcl flow/path_classes.tcl flow/fence.tcl flow/scan_stitch.tcl flow/spares.tcl,FLOW_THREADS=$(FLOW_THREADS))

$(FLOW)/placed.def: $(FLOW)/stamps/place
	$(STAGE_TIME) $(call layout,flow/place.tcl) > $(FLOW)/logs/place.log 2>&1 || { tail -30 $(FLOW)/logs/place.log; exit 1; }
	@grep -aE "^(place|path classes|stage):" $(FLOW)/logs/place.log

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

# clock tree, with setup and hold repair in every mode at SS and FF
$(FLOW)/stamps/cts: $(FLOW)/placed.def FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_SCRIPTS) flow/report.tcl flow/slack.tcl flow/cts.tcl $(wildcard flow/clock_*.tcl) flow/scan_reorder.tcl flow/spares.tcl,FLOW_THREADS=$(FLOW_THREADS))

$(FLOW)/cts.def: $(FLOW)/stamps/cts
	$(STAGE_TIME) $(call layout,flow/cts.tcl) > $(FLOW)/logs/cts.log 2>&1 || { tail -30 $(FLOW)/logs/cts.log; exit 1; }
	@grep -aE "^(cts|stage)[: ]" $(FLOW)/logs/cts.log
	@$(call slack_by_mode,cts)

cts: $(FLOW)/cts.def

# routing, fill and the final database, netlists and parasitics
$(FLOW)/stamps/route: $(FLOW)/cts.def FORCE
	$(call stamp,$< $(SDC_FILES) $(FLOW_SCRIPTS) flow/report.tcl flow/slack.tcl flow/fence.tcl flow/route.tcl flow/extract.tcl flow/spares.tcl,FLOW_THREADS=$(FLOW_THREADS))

$(FLOW)/final.def: $(FLOW)/stamps/route
	$(STAGE_TIME) $(call layout,flow/route.tcl) > $(FLOW)/logs/route.log 2>&1 || { tail -30 $(FLOW)/logs/route.log; exit 1; }
	@grep -aE "^(grt|route|stage):" $(FLOW)/logs/route.log
	openroad -no_init -exit flow/extract.tcl > $(FLOW)/logs/extract.log 2>&1 || { tail -30 $(FLOW)/logs/extract.log; exit 1; }
	@grep -aE "^extract:" $(FLOW)/logs/extract.log
	@$(call slack_by_mode,final)

route: $(FLOW)/final.def

# slack of each mode at SS and FF on a saved stage: $(call slack_by_mode,stage)
slack_by_mode = for mode in $(MODES); do \
	SLACK_STAGE=$(1) SLACK_MODE=$$mode SLACK_MODES="$(MODES)" $(call layout,flow/slack.tcl) \
		> $(FLOW)/logs/slack_$(1)_$$mode.log 2>&1 || { tail -30 $(FLOW)/logs/slack_$(1)_$$mode.log; exit 1; }; \
	grep -aE "^$(1) " $(FLOW)/logs/slack_$(1)_$$mode.log; done
MODES := func mbist tap shift capture

# hold buffers of a saved stage, by the endpoint of their worst hold path: HOLD_STAGE=cts or final
HOLD_STAGE ?= final
hold-report: $(FLOW)/$(HOLD_STAGE).def
	HOLD_STAGE=$(HOLD_STAGE) HOLD_OUT=$(CHECKS)/hold_buffers $(call layout,checks/hold_buffers.tcl) \
		> $(FLOW)/logs/hold_buffers_$(HOLD_STAGE).log 2>&1 || { tail -30 $(FLOW)/logs/hold_buffers_$(HOLD_STAGE).log; exit 1; }
	@grep -a "^hold_buffers:" $(FLOW)/logs/hold_buffers_$(HOLD_STAGE).log
.PHONY: hold-report

# hold buffers of the routed layout against the budget of the specification, Releases
HOLD_BUFFER_LIMIT := 1000
check-hold-buffers: $(FLOW)/final.def
	$(MAKE) hold-report HOLD_STAGE=final
	python3 checks/hold_budget.py $(CHECKS)/hold_buffers/buffers_final.tsv --limit $(HOLD_BUFFER_LIMIT)
.PHONY: check-hold-buffers

# hold of the flow's extracted layout against sign-off's, endpoint by endpoint, in the
# repair scenes (tap and shift at SS and FF); HOLD_SIGNOFF is the sign-off folder of the
# layout's own grade
HOLD_SIGNOFF ?= build/signoff/$(if $(filter mar2k,$(BLOCK)),mar2k1200,mar1200)
check-hold-agreement: $(FLOW)/final.def
	@mkdir -p $(CHECKS)/hold_agreement
	status=0; for mode in tap shift; do for corner in ss ff; do \
	    HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_OUT=$(CHECKS)/hold_agreement/$${mode}_$$corner.tsv \
	      $(call layout,flow/hold_ends.tcl) > $(CHECKS)/hold_agreement/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(CHECKS)/hold_agreement/$${mode}_$$corner.log; exit 1; }; \
	    python3 flow/hold_agreement.py $(CHECKS)/hold_agreement/$${mode}_$$corner.tsv \
	      $(HOLD_SIGNOFF)/timing/$$mode/$${corner^^}/sta.tsv --label "$$mode $${corner^^}" \
	      > $(CHECKS)/hold_agreement/$${mode}_$$corner.txt || status=1; \
	    tail -1 $(CHECKS)/hold_agreement/$${mode}_$$corner.txt; done; done; exit $$status
.PHONY: check-hold-agreement

# power at the all-band rows by unit and by kind, from the folder of a sign-off power check
POWER_SIGNOFF ?= build/signoff-power
POWER_GRADE ?= constraints/mar_grade_1060.sdc
POWER_LIMITS ?= signoff/mar.limits.toml
POWER_OUT ?= $(CHECKS)/power_breakdown
power-breakdown: $(FLOW)/final.def
	@mkdir -p $(POWER_OUT)
	POWER_SIGNOFF=$(POWER_SIGNOFF) POWER_GRADE=$(POWER_GRADE) POWER_LIMITS=$(POWER_LIMITS) POWER_OUT=$(POWER_OUT) \
		POWER_DESIGN=$(FLOW)/final.def POWER_HOLD_LIST=$(CHECKS)/hold_buffers/buffers_final.tsv POWER_MACROS="$(MACRO_MASTERS)" \
		timeout 1800 openroad -no_init -exit checks/power_breakdown.tcl > $(POWER_OUT)/power_breakdown.log 2>&1; status=$$?; \
		grep -a '^power_breakdown' $(POWER_OUT)/power_breakdown.log; exit $$status
.PHONY: power-breakdown

# GDS: the kit's cells merged into the routed DEF; the SRAM macros have no layout and stay black boxes
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach name,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(name).lef)
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLACK_BOXES := $(MACRO_MASTERS)

$(FLOW)/stamps/gds: $(FLOW)/final.def FORCE
	$(call stamp,$< flow/gds.py $(GDS_LEFS) $(GDS_CELLS),BLACK_BOXES=$(BLACK_BOXES))

$(FLOW)/final.gds: $(FLOW)/stamps/gds
	rm -f $@
	klayout -zz -r flow/gds.py -rd platform_lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(FLOW)/final.def \
		-rd gds_file=$@ -rd top=$(TOP) -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
		-rd black_boxes="$(BLACK_BOXES)" -rd lyt_file=$(FLOW)/mar.lyt > $(FLOW)/logs/gds.log 2>&1 \
		|| { tail -20 $(FLOW)/logs/gds.log; exit 1; }
	@grep -aE "^gds:" $(FLOW)/logs/gds.log
	@test -s $@

gds: $(FLOW)/final.gds

# picture of the routed layout
$(FLOW)/stamps/picture-routed: $(FLOW)/final.def FORCE
	$(call stamp,$< flow/picture.tcl,)

$(FLOW)/routed.png: $(FLOW)/stamps/picture-routed
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=routed openroad -no_init -no_splash -exit flow/picture.tcl \
		> $(FLOW)/logs/picture_routed.log 2>&1 || { tail -20 $(FLOW)/logs/picture_routed.log; exit 1; }
	@test -s $@

picture-routed: $(FLOW)/routed.png

# the routed picture with the spare groups (circles) and revision tie pairs (squares) marked,
# 720 pixels wide for the documents
$(FLOW)/routed_spares.png: $(FLOW)/routed.png flow/picture_marks.py
	python3 flow/picture_marks.py $< $(FLOW)/spares.tsv $(FLOW)/final.def $@ 720

final: $(FLOW)/final.gds $(FLOW)/routed.png $(FLOW)/routed_spares.png

# the documents' copy of that picture
doc-picture: $(FLOW)/routed_spares.png
	cp $< doc/images/routed_spares$(if $(filter mar2k,$(BLOCK)),_2k).png
.PHONY: doc-picture

# hand-off views for the chip
VIEW_CORNERS := SS TT FF
VIEW_THREADS ?= 4
VIEW_SCRIPTS := flow/abstract.tcl flow/scan_view.tcl flow/mode_sdc.tcl flow/icg_liberty.py flow/timing_model.tcl
VIEW_CHECK_ARGS := --top $(TOP) --grades $(GRADES) --stitch $(FLOW)/scan_chains.txt
# one layout session for the views: $(call view_step,script,log name,settings)
view_step = $(3) VIEW_DIR=$(VIEWS) VIEW_THREADS=$(VIEW_THREADS) $(STAGE_TIME) $(call layout,$(1)) \
	> $(VIEWS)/logs/$(2).log 2>&1 || { tail -30 $(VIEWS)/logs/$(2).log; exit 1; }; \
	grep -E "^(abstract|scan_view|mode_sdc|timing_model|stage):" $(VIEWS)/logs/$(2).log

# The mode constraints take one session for each grade, mode and corner, as sign-off
# times them, and run side by side: $(call mode_sdc_sessions,layout folder,views folder).
# They read the sequential libraries with the clock gates' enabled arc unconditional.
VIEW_JOBS ?= 8
mode_sdc_sessions = mkdir -p $(2)/liberty; for corner in $(VIEW_CORNERS); do for vt in R L SL; do \
	name=asap7sc7p5t_SEQ_$${vt}VT_$${corner}_nldm_220123.lib; \
	python3 flow/icg_liberty.py $(PLATFORM_DIR)/lib/NLDM/$$name $(2)/liberty/$$name > /dev/null || exit 1; done; done; \
	for grade in $(GRADES); do for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
	echo $$grade $$mode $$corner; done; done; done | xargs -P $(VIEW_JOBS) -L 1 bash -c \
	'log=$(2)/logs/sdc_$$0_$$1_$$2.log; VIEW_FROM=$(1) VIEW_DIR=$(2) VIEW_THREADS=1 VIEW_GRADE=$$0 VIEW_MODE=$$1 \
	VIEW_CORNER=$$2 FLOW_BLOCK=$(BLOCK) $(STAGE_TIME) openroad -no_init -exit flow/mode_sdc.tcl > $$log 2>&1 \
	|| { tail -30 $$log; exit 1; }; grep -E "^mode_sdc:" $$log'

$(VIEWS)/stamps/views: $(FLOW)/final.def $(FLOW)/final.gds FORCE
	$(call stamp,$(addprefix $(FLOW)/,final.odb final.def final.v final.spef final.gds scan_chains.txt) $(SDC_FILES) \
		$(FLOW_SCRIPTS) $(VIEW_SCRIPTS) checks/views.py doc/tables.py,VIEW_CORNERS=$(VIEW_CORNERS) GRADES=$(GRADES))

$(VIEWS)/check.txt: $(VIEWS)/stamps/views
	rm -f $@ $(VIEWS)/mar*
	@mkdir -p $(VIEWS)/logs
	@$(call view_step,flow/abstract.tcl,abstract,)
	@$(call view_step,flow/scan_view.tcl,scan_view,)
	@$(call mode_sdc_sessions,$(FLOW),$(VIEWS))
	@for corner in $(VIEW_CORNERS); do $(call view_step,flow/timing_model.tcl,model_$$corner,VIEW_CORNER=$$corner); done
	cp $(FLOW)/final.v $(VIEWS)/$(TOP).v
	cp $(FLOW)/final.spef $(VIEWS)/$(TOP).spef
	cp $(FLOW)/final.gds $(VIEWS)/$(TOP).gds
	python3 checks/views.py $(VIEWS) $(VIEW_CHECK_ARGS) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mkdir -p $(VIEWS)/tables
	python3 doc/tables.py chains $(VIEWS)/$(TOP).scan_chains > $(VIEWS)/tables/chains.rst
	python3 doc/tables.py pins $(VIEWS)/$(TOP).lef --top $(TOP) > $(VIEWS)/tables/pins.rst
	python3 doc/tables.py clocks $(VIEWS) --top $(TOP) --grades $(GRADES) > $(VIEWS)/tables/clocks.rst
	python3 doc/tables.py references $(VIEWS) --top $(TOP) --grades $(GRADES) > $(VIEWS)/tables/references.rst
	@mv $@.new $@; cat $@

views: $(VIEWS)/check.txt
.PHONY: views

# Sign-off of both blocks from their sources. The stamps rebuild every stage that a
# checkout lacks or that changed. The base's layout serves levels mar (1.06 GHz) and
# mar1200 (1.2 GHz), the derivative's level mar2k; OWN_CHECKS lists the project's own
# check targets, which run once on each layout after the sign-off command.
OWN_CHECKS ?= check-floorplan scan-check check-bist check-xprop check-slvt check-clocks check-power-sources \
	check-hold-buffers check-spares check-revision check-hold-agreement check-views
SIGNOFF_ARGS ?=
# The hold-buffer tables come first, since planted faults of the sign-off runs damage them.
signoff:
	$(MAKE) BLOCK=mar final views
	$(MAKE) BLOCK=mar2k final views
	$(MAKE) BLOCK=mar hold-report HOLD_STAGE=final
	$(MAKE) BLOCK=mar2k hold-report HOLD_STAGE=final
	status=0; \
	signoff run signoff/mar.toml --out build/signoff/mar $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/mar1200.toml --out build/signoff/mar1200 $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/mar2k.toml --out build/signoff/mar2k $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/mar2k1200.toml --out build/signoff/mar2k1200 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) BLOCK=mar -k $(OWN_CHECKS) || status=1; \
	$(MAKE) BLOCK=mar2k -k $(OWN_CHECKS) || status=1; \
	$(MAKE) BLOCK=mar power-breakdown POWER_SIGNOFF=build/signoff/mar POWER_GRADE=constraints/mar_grade_1060.sdc \
		POWER_LIMITS=signoff/mar.limits.toml POWER_OUT=build/checks/power_breakdown/mar || status=1; \
	$(MAKE) BLOCK=mar power-breakdown POWER_SIGNOFF=build/signoff/mar1200 POWER_GRADE=constraints/mar_grade_1200.sdc \
		POWER_LIMITS=signoff/mar1200.limits.toml POWER_OUT=build/checks/power_breakdown/mar1200 || status=1; \
	$(MAKE) BLOCK=mar2k power-breakdown POWER_SIGNOFF=build/signoff/mar2k POWER_GRADE=constraints/mar_grade_1060.sdc \
		POWER_LIMITS=signoff/mar2k.limits.toml POWER_OUT=build/checks2k/power_breakdown/mar2k || status=1; \
	$(MAKE) BLOCK=mar2k power-breakdown POWER_SIGNOFF=build/signoff/mar2k1200 POWER_GRADE=constraints/mar_grade_1200.sdc \
		POWER_LIMITS=signoff/mar2k1200.limits.toml POWER_OUT=build/checks2k/power_breakdown/mar2k1200 || status=1; \
	exit $$status

# unit benches of the TAP, the register file and the BIST
unit-control:
	$(MAKE) -C tests/unit/control run
.PHONY: unit-control

# the testbench with the solver multipliers at four stages, and two copies whose
# multipliers and schedule disagree, which must fail
unit-latency:
	$(MAKE) -C tests/unit/latency run
.PHONY: unit-latency

# the alpha port of each block across a clk_isp reset, from an unknown and a zero start,
# and a copy of the derivative with the slice's skid valid bit out of the reset, which
# must fail
unit-ports:
	$(MAKE) -C tests/unit/ports run
.PHONY: unit-ports

# floorplan and scan targets
check: $(FLOW)/placed.def
	python3 flow/check_floorplan.py --def $(FLOW)/placed.def --netlist $(FLOW)/synth/synth.v --settings flow/settings.tcl

# constraints and taps at sign-off, before routing: each block at both grades
early: $(FLOW)/placed.def
ifeq ($(BLOCK),mar)
	signoff run signoff/mar.toml --early $(FLOW)/placed.def --out build/signoff-early
	signoff run signoff/mar1200.toml --early $(FLOW)/placed.def --out build/signoff-early-1200
else
	signoff run signoff/mar2k.toml --early $(FLOW)/placed.def --out build/so2k-early
	signoff run signoff/mar2k1200.toml --early $(FLOW)/placed.def --out build/so2k-early-1200
endif

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(FLOW)/synth $(FLOW)/stamps $(FLOW)/logs $(FLOW)/place $(FLOW)/floorplan.* $(FLOW)/placed.* build/signoff-early build/signoff-early-1200 \
		$(FLOW)/cts $(FLOW)/cts.* $(FLOW)/route $(FLOW)/grt.* $(FLOW)/route.* $(FLOW)/final.* $(FLOW)/final_pg.v \
		$(FLOW)/mar.lyt $(FLOW)/routed.png build/signoff/mar build/signoff/mar1200

# values of the own checks for each block; the derivative's write to build/checks2k and build/scan2k
ifeq ($(BLOCK),mar2k)
CHECKS := build/checks2k
SCAN := build/scan2k
REVISION_ID := 4D320108
REVISION_IDCODE := 14D32001
# the grade that the layout closes at, which the clock report and the drop estimate read
LAYOUT_GRADE := constraints/mar_grade_1200.sdc
# two spare flops in each of 48 groups
SPARE_FLOPS := 96
# width 12, height 11, threshold 8, epsilon and alpha core
DECODE_FLOPS := 54
# macro power added to the Liberty views in the drop estimate, as the locked limits add it
IR_MACRO_MW := fakeram7_256x256 9.5 fakeram_256x64 0.4
else
CHECKS := build/checks
SCAN := build/scan
REVISION_ID := 4D410308
REVISION_IDCODE := 24D41001
LAYOUT_GRADE := constraints/mar_grade_1200.sdc
# two spare flops in each of 38 groups
SPARE_FLOPS := 76
# width 11, height 11, threshold 8, epsilon and alpha core
DECODE_FLOPS := 53
IR_MACRO_MW := fakeram_256x128 3.0 fakeram7_256x32 0.0
endif

# scan chains: balance, and a shift simulation of the stitched netlist
scan-check: $(FLOW)/final.def
	python3 checks/chain_balance.py $(FLOW)/scan_chains.txt
	python3 checks/scan_shift/run.py --netlist $(FLOW)/final.v --chains $(FLOW)/scan_chains.txt --top $(TOP) \
		--work $(SCAN)/sim --simulate '$(call simulate,$(SCAN)/sim/files.f,scan_tb,1)'
.PHONY: scan-check

# the project's own checks on the final layout and netlist
.PHONY: check-floorplan check-bist check-xprop check-slvt check-clocks check-ir check-power-sources check-spares
check-floorplan: check

# March C- at each grade's clk_isp period
check-bist: $(FLOW)/final.def
	CHECK_OUT=$(CHECKS)/bist_netlist CHECK_TOP=$(TOP) checks/bist_netlist $(FLOW)/final.v
	$(if $(filter 1200,$(GRADES)),CHECK_OUT=$(CHECKS)/bist_netlist_1200 CHECK_TOP=$(TOP) \
		checks/bist_netlist $(FLOW)/final.v +isp_period_ns=0.833)
	python3 doc/tables.py tap $(CHECKS)/bist_netlist/random.tap > $(CHECKS)/bist_netlist/tap_sequence.rst

check-xprop: $(FLOW)/final.def
	CHECK_OUT=$(CHECKS)/xprop CHECK_TOP=$(TOP) checks/xprop rtl
	CHECK_OUT=$(CHECKS)/xprop CHECK_TOP=$(TOP) checks/xprop $(FLOW)/final.v

# ID and IDCODE of the final netlist, and of a copy for each revision bit moved to its other tie cell
check-revision: $(FLOW)/final.def
	CHECK_OUT=$(CHECKS)/revision_netlist CHECK_TOP=$(TOP) \
		checks/revision_netlist $(FLOW)/final.v $(REVISION_ID) $(REVISION_IDCODE)
.PHONY: check-revision

check-slvt: $(FLOW)/final.def
	python3 checks/slvt_share.py $(FLOW)/final.def

# spare groups and revision tie pairs of the routed layout
check-spares: $(FLOW)/final.def
	python3 checks/spares.py --def $(FLOW)/final.def --netlist $(FLOW)/final.v --chains $(FLOW)/scan_chains.txt \
		--settings flow/settings.tcl --decode-flops $(DECODE_FLOPS)

# insertion delay, skew and slew of every clock tree pin, each mode at each corner
check-clocks: $(FLOW)/final.def
	@mkdir -p $(CHECKS)
	@printf '%s\n' $(foreach mode,$(MODES),$(foreach corner,SS TT FF,$(mode)_$(corner))) | xargs -P $(CHECK_JOBS) -n 1 sh -c \
	  'CLOCK_DESIGN=$(FLOW)/final.def CLOCK_MODE=$${0%_*} CLOCK_CORNER=$${0#*_} CLOCK_SPEF=$(FLOW)/final.spef \
	  CLOCK_SPARES_OFF=$(SPARE_FLOPS) CLOCK_GRADE=$(LAYOUT_GRADE) CLOCK_MACROS="$(MACRO_MASTERS)" \
	  CLOCK_OUT=$(CHECKS)/clock_report timeout 1800 openroad -no_init -exit checks/clock_report.tcl \
	  > $(CHECKS)/clock_$$0.log 2>&1'; status=$$?; \
	for mode in $(MODES); do for corner in SS TT FF; do \
	  grep '^clock_report' $(CHECKS)/clock_$${mode}_$${corner}.log | grep -v ' over '; done; done; exit $$status
CHECK_JOBS ?= 5

# static drop at placement with the bump feed points, the project's own estimate
check-ir: $(FLOW)/placed.def
	@mkdir -p $(CHECKS)
	python3 checks/power_sources.py $< --toml $(CHECKS)/power_sources.toml --list $(CHECKS)/power_sources.txt
	IR_DEF=$< IR_SOURCES=$(CHECKS)/power_sources.txt IR_OUT=$(CHECKS)/ir_floorplan IR_GRADE=$(LAYOUT_GRADE) \
		IR_MACRO_MW="$(IR_MACRO_MW)" timeout 1800 openroad -no_init -exit checks/ir_floorplan.tcl \
		> $(CHECKS)/ir_floorplan.log 2>&1; status=$$?; grep '^ir_floorplan' $(CHECKS)/ir_floorplan.log; exit $$status

# the committed feed points of the sign-off configuration follow the layout's bump grid
check-power-sources: $(FLOW)/placed.def
	@mkdir -p $(CHECKS)
	python3 checks/power_sources.py $< --toml $(CHECKS)/$(BLOCK).power.toml --list $(CHECKS)/power_sources.txt
	@diff <(grep -v '^#' $(CHECKS)/$(BLOCK).power.toml) <(grep -v '^#' signoff/$(BLOCK).power.toml) > /dev/null \
		|| { echo "signoff/$(BLOCK).power.toml differs from the layout's bump grid: regenerate it"; exit 1; }

# agreement of the hand-off views, with the SDC set of each grade of the block, and the
# reference registers of their port budgets against sign-off's at each grade, mode and corner
VIEW_SIGNOFF ?= $(if $(filter mar2k,$(BLOCK)),1060=build/signoff/mar2k 1200=build/signoff/mar2k1200,1060=build/signoff/mar 1200=build/signoff/mar1200)
check-views:
	python3 checks/views.py $(VIEWS) --top $(TOP) --grades $(GRADES) --signoff $(VIEW_SIGNOFF)
.PHONY: check-views

# Metal-only ECO on the routed layout. A release that takes one commits its source patch,
# the new logic in spare-cell gates, the spare map and a sign-off level; the patch applies
# to a copy of the sources under build/eco/src, and rtl/, model/, tb/ and tests/ stay as
# they are. Release 1.3's inputs stay at its tag. None of this is part of make signoff.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCH ?= eco/change.patch
ECO_LOGIC ?= eco/gates.txt
ECO_MAP ?= eco/spare_map.tsv
ECO_LEVEL ?= signoff/mar_meco.toml
ECO_ID ?=
ECO_IDCODE ?=
ECO_SOURCE_FILES := $(shell find rtl model tb tests -type f -not -name '*.pyc' | sort)

ECO_CHECKS ?= check-eco-map check-eco-frozen eco-scan-check eco-check-bist eco-check-xprop eco-check-slvt \
	eco-check-clocks eco-check-revision
ECO_GOALS := eco-sources eco-synth eco-map eco-route eco-final eco-views eco-checks $(ECO_CHECKS)
ECO_MISSING := $(foreach file,$(ECO_PATCH) $(ECO_LOGIC) $(ECO_MAP) $(ECO_LEVEL),$(if $(wildcard $(file)),,$(file)))
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
ifneq ($(strip $(ECO_MISSING)),)
$(error metal-only ECO: no $(strip $(ECO_MISSING)); set ECO_PATCH, ECO_LOGIC, ECO_MAP and ECO_LEVEL to the inputs of the ECO)
endif
endif

$(ECO)/stamps/sources: FORCE
	$(call stamp,$(ECO_SOURCE_FILES) $(ECO_PATCH),)

$(ECO_SRC)/applied: $(ECO)/stamps/sources
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	@find $(ECO_SRC) -name '*.orig' -delete
	@touch $@

eco-sources: $(ECO_SRC)/applied
.PHONY: eco-sources eco-synth eco-map eco-route eco-final eco-views

# synthesis of the patched RTL, the reference of the ECO's equivalence checks
ECO_RTL = $(filter %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

$(ECO)/stamps/synth: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL) $(SDC_FILES) tools/synth.tcl,SOLVE_CYCLES=$(SOLVE_CYCLES))

$(ECO)/synth/synth.v: $(ECO)/stamps/synth
	@mkdir -p $(ECO)/synth $(ECO)/logs
	$(call synthesize,$(ECO_RTL),constraints/mar_grade_1200.sdc constraints/mar_func.sdc,$(ECO)/synth,SOLVE_CYCLES=$(SOLVE_CYCLES)) \
		> $(ECO)/logs/synth.log 2>&1 || { tail -30 $(ECO)/logs/synth.log; exit 1; }
	@grep -aE "^cells|^area" $(ECO)/logs/synth.log

eco-synth: $(ECO)/synth/synth.v

# the ECO's logic on the spare cells of the routed base, written again and compared with
# the committed map
ECO_LIBS = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
$(ECO)/spare_map.tsv: $(FLOW)/final.def $(ECO_LOGIC) flow/meco_map.py
	@mkdir -p $(ECO)
	python3 flow/meco_map.py --netlist $(FLOW)/final.v --def $(FLOW)/final.def --lib $(ECO_LIBS) \
		--logic $(ECO_LOGIC) --out $@
	@$(MAKE) --no-print-directory check-eco-map

eco-map: $(ECO)/spare_map.tsv

# The metal-only ECO on the routed base: the committed map's branches and new nets are
# routed on M1-M4 in a scratch layout that holds every other shape, spliced into the
# base's DEF, checked, and written with netlists and parasitics (flow/meco_route.py,
# flow/meco_route.tcl, flow/meco.tcl). The comparison with the base and the slack of
# the changed nets before and after come last.
ECO_TABLE := $(ECO_MAP)
ECO_TRIES := 1 2 3 4
ECO_ROUNDS := 1 2 3 4 5 6
$(ECO)/stamps/route: $(FLOW)/final.def $(ECO)/spare_map.tsv FORCE
	$(call stamp,$(FLOW)/final.def $(FLOW)/final.v $(ECO_TABLE) $(FLOW_SCRIPTS) flow/meco_route.py flow/meco_route.tcl \
		flow/meco.tcl flow/meco_slack.tcl,FLOW_THREADS=$(FLOW_THREADS))

$(ECO)/final.def: $(ECO)/stamps/route
	@mkdir -p $(ECO)/logs
	rm -f $(ECO)/avoid.txt $(ECO)/reroute.txt $(ECO)/logs/route.log $(ECO)/final.* $(ECO)/spliced.def $(ECO)/scratch_routed.def
	cp $(FLOW)/final.def $(ECO)/base.def
	@# A branch whose start pin the held metal shuts in (router exit 3), or whose start the
	@# rule check of the result names, starts from the net's next pin in the next round.
	@for round in $(ECO_ROUNDS); do \
		for try in $(ECO_TRIES); do \
			python3 flow/meco_route.py prepare --base $(ECO)/base.def --table $(ECO_TABLE) --out $(ECO) \
				--avoid $(ECO)/avoid.txt --reroute $(ECO)/reroute.txt --log $(ECO)/logs/route.log || exit 1; \
			MECO_DIR=$(ECO) $(STAGE_TIME) $(call layout,flow/meco_route.tcl) > $(ECO)/logs/route.log 2>&1; status=$$?; \
			[ $$status -eq 3 ] || break; done; \
		[ $$status -eq 0 ] || { tail -30 $(ECO)/logs/route.log; exit 1; }; \
		grep -aE "^(meco_route|stage):" $(ECO)/logs/route.log; \
		python3 flow/meco_route.py splice --patched $(ECO)/patched.def --routed $(ECO)/scratch_routed.def \
			--routes $(ECO)/routes.tsv --out $(ECO)/spliced.def > $(ECO)/splice.txt || exit 1; \
		MECO_DIR=$(ECO) $(STAGE_TIME) $(call layout,flow/meco.tcl) > $(ECO)/logs/meco.log 2>&1; status=$$?; \
		grep -aE "^(meco|stage):" $(ECO)/logs/meco.log; \
		[ $$status -eq 0 ] && break; \
		python3 flow/meco_route.py avoid --drc $(ECO)/drc.rpt --routes $(ECO)/routes.tsv --avoid $(ECO)/avoid.txt \
			--cuts $(ECO)/cuts.tsv --reroute $(ECO)/reroute.txt || break; \
	done; [ $$status -eq 0 ] || { tail -30 $(ECO)/logs/meco.log; rm -f $(ECO)/final.def; exit 1; }
	@cat $(ECO)/splice.txt
	python3 flow/meco_route.py compare --base $(ECO)/base.def --final $(ECO)/final.def --table $(ECO_TABLE) \
		--cuts $(ECO)/cuts.tsv --base-netlist $(FLOW)/final.v --final-netlist $(ECO)/final.v \
		> $(ECO)/compare.txt || { cat $(ECO)/compare.txt; rm -f $(ECO)/final.def; exit 1; }
	@cat $(ECO)/compare.txt
	@for label in base eco; do dir=$(ECO); [ $$label = base ] && dir=$(FLOW); \
		MECO_DIR=$(ECO) MECO_SLACK=$$label MECO_SLACK_DIR=$$dir MECO_MODES="tap shift" $(call layout,flow/meco_slack.tcl) \
			> $(ECO)/logs/slack_$$label.log 2>&1 || { tail -30 $(ECO)/logs/slack_$$label.log; rm -f $(ECO)/final.def; exit 1; }; done
	@paste $(ECO)/slack_base.tsv $(ECO)/slack_eco.tsv | awk -F'\t' -v OFS='\t' \
		'NR == 1 { print "# net", "pin", "scene", "setup before", "setup after", "hold before", "hold after"; next } \
		$$1 != $$6 || $$2 != $$7 || $$3 != $$8 { print "meco: slack rows differ at " NR; exit 1 } \
		{ print $$1, $$2, $$3, $$4, $$9, $$5, $$10 }' > $(ECO)/slack.tsv; status=$$?; \
		[ $$status -eq 0 ] || { rm -f $(ECO)/final.def; exit 1; }
	@cp $(FLOW)/scan_chains.txt $(ECO)/scan_chains.txt

eco-route: $(ECO)/final.def

$(ECO)/stamps/gds: $(ECO)/final.def FORCE
	$(call stamp,$< flow/gds.py $(GDS_LEFS) $(GDS_CELLS),BLACK_BOXES=$(BLACK_BOXES))

$(ECO)/final.gds: $(ECO)/stamps/gds
	rm -f $@
	klayout -zz -r flow/gds.py -rd platform_lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(ECO)/final.def \
		-rd gds_file=$@ -rd top=mar_top -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
		-rd black_boxes="$(BLACK_BOXES)" -rd lyt_file=$(ECO)/mar.lyt > $(ECO)/logs/gds.log 2>&1 \
		|| { tail -20 $(ECO)/logs/gds.log; exit 1; }
	@grep -aE "^gds:" $(ECO)/logs/gds.log
	@test -s $@

eco-final: $(ECO)/final.gds

# the project's own checks on the ECO's final layout and netlist
.PHONY: check-eco-map check-eco-frozen eco-checks eco-scan-check eco-check-bist eco-check-xprop eco-check-slvt \
	eco-check-clocks eco-check-revision
eco-checks: $(ECO_CHECKS)

# the committed map is the one that the base gives
check-eco-map:
	@test -s $(ECO)/spare_map.tsv || { echo "eco map: no $(ECO)/spare_map.tsv (make eco-map): FAIL"; exit 1; }
	@diff -q <(grep -v '^#' $(ECO)/spare_map.tsv) <(grep -v '^#' $(ECO_MAP)) > /dev/null \
		&& echo "eco map: $(ECO_MAP) equals the map of this base: PASS" \
		|| { echo "eco map: $(ECO_MAP) differs from the map of this base ($(ECO)/spare_map.tsv): FAIL"; exit 1; }

# The new flops of the map are those that the level's frozen clock tree excepts, and every
# spare flop that its crossings name is one of them.
check-eco-frozen: $(ECO_MAP) $(ECO_LEVEL)
	@python3 -c 'import sys, tomllib; \
	  config = tomllib.load(open(sys.argv[1], "rb")); \
	  rows = [l.rstrip("\n").split("\t") for l in open(sys.argv[2]) if not l.startswith("#")]; \
	  flops = {r[1] for r in rows if r[5].split()[1:2] == ["SDFH"]}; \
	  listed = set(config.get("frozen", {}).get("except", [])); \
	  named = {name for c in config.get("crossing", []) for name in c["from"] if name.startswith("spare_")}; \
	  ok = flops == listed and named <= flops; \
	  print("eco frozen: %d new flops in the map, %d excepted, %d named in crossings, %d of them not new: %s" \
	        % (len(flops), len(listed), len(named), len(named - flops), "PASS" if ok else "FAIL")); \
	  sys.exit(0 if ok else 1)' $(ECO_LEVEL) $(ECO_MAP)

eco-scan-check: $(ECO)/final.def
	python3 checks/chain_balance.py $(ECO)/scan_chains.txt
	python3 checks/scan_shift/run.py --netlist $(ECO)/final.v --chains $(ECO)/scan_chains.txt \
		--work $(SCAN)/eco --simulate '$(call simulate,$(SCAN)/eco/files.f,scan_tb,1)'

eco-check-bist: $(ECO)/final.def
	CHECK_OUT=build/checks/eco/bist_netlist checks/bist_netlist $(ECO)/final.v

eco-check-xprop: $(ECO)/final.def $(ECO_SRC)/applied
	CHECK_OUT=build/checks/eco/xprop RTL_DIR=$(ECO_SRC)/rtl checks/xprop rtl
	CHECK_OUT=build/checks/eco/xprop checks/xprop $(ECO)/final.v

eco-check-slvt: $(ECO)/final.def
	python3 checks/slvt_share.py $(ECO)/final.def

# the map's new flops now hang on clock leaves
eco-check-clocks: $(ECO)/final.def
	@mkdir -p build/checks/eco
	@flops=$$(awk -F'\t' '!/^#/ && split($$6, words, " ") > 1 && words[2] == "SDFH" && !($$2 in seen) { seen[$$2]; count++ } \
		END { print count + 0 }' $(ECO_MAP)); \
	printf '%s\n' $(foreach mode,$(MODES),$(foreach corner,SS TT FF,$(mode)_$(corner))) | xargs -P $(CHECK_JOBS) -n 1 sh -c \
	  'CLOCK_DESIGN=$(ECO)/final.def CLOCK_MODE=$${0%_*} CLOCK_CORNER=$${0#*_} CLOCK_SPEF=$(ECO)/final.spef \
	  CLOCK_SPARES_OFF=$$(($(SPARE_FLOPS) - '$$flops')) CLOCK_OUT=build/checks/eco/clock_report \
	  timeout 1800 openroad -no_init -exit checks/clock_report.tcl > build/checks/eco/clock_$$0.log 2>&1'; status=$$?; \
	for mode in $(MODES); do for corner in SS TT FF; do \
	  grep '^clock_report' build/checks/eco/clock_$${mode}_$${corner}.log | grep -v ' over '; done; done; exit $$status

# the ECO's ID and IDCODE, and each revision bit moved once more
eco-check-revision: $(ECO)/final.def
	@[ -n "$(ECO_ID)" ] && [ -n "$(ECO_IDCODE)" ] || { echo "eco revision: set ECO_ID and ECO_IDCODE (hex, as REVISION_ID): FAIL"; exit 1; }
	CHECK_OUT=build/checks/eco/revision_netlist checks/revision_netlist $(ECO)/final.v $(ECO_ID) $(ECO_IDCODE)

# hand-off views from the ECO's final database
ECO_VIEWS := $(ECO)/views
eco_view_step = $(3) VIEW_FROM=$(ECO) VIEW_DIR=$(ECO_VIEWS) VIEW_THREADS=$(VIEW_THREADS) $(STAGE_TIME) $(call layout,$(1)) \
	> $(ECO_VIEWS)/logs/$(2).log 2>&1 || { tail -30 $(ECO_VIEWS)/logs/$(2).log; exit 1; }; \
	grep -E "^(abstract|scan_view|mode_sdc|timing_model|stage):" $(ECO_VIEWS)/logs/$(2).log

$(ECO_VIEWS)/stamps/views: $(ECO)/final.def $(ECO)/final.gds FORCE
	$(call stamp,$(addprefix $(ECO)/,final.odb final.def final.v final.spef final.gds scan_chains.txt) $(SDC_FILES) \
		$(FLOW_SCRIPTS) $(VIEW_SCRIPTS) checks/views.py doc/tables.py,VIEW_CORNERS=$(VIEW_CORNERS) GRADES=$(GRADES))

$(ECO_VIEWS)/check.txt: $(ECO_VIEWS)/stamps/views
	rm -f $@ $(ECO_VIEWS)/mar*
	@mkdir -p $(ECO_VIEWS)/logs
	@$(call eco_view_step,flow/abstract.tcl,abstract,)
	@$(call eco_view_step,flow/scan_view.tcl,scan_view,)
	@$(call mode_sdc_sessions,$(ECO),$(ECO_VIEWS))
	@for corner in $(VIEW_CORNERS); do $(call eco_view_step,flow/timing_model.tcl,model_$$corner,VIEW_CORNER=$$corner); done
	cp $(ECO)/final.v $(ECO_VIEWS)/mar_top.v
	cp $(ECO)/final.spef $(ECO_VIEWS)/mar_top.spef
	cp $(ECO)/final.gds $(ECO_VIEWS)/mar_top.gds
	python3 checks/views.py $(ECO_VIEWS) --stitch $(ECO)/scan_chains.txt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mkdir -p $(ECO_VIEWS)/tables
	python3 doc/tables.py chains $(ECO_VIEWS)/mar_top.scan_chains > $(ECO_VIEWS)/tables/chains.rst
	python3 doc/tables.py pins $(ECO_VIEWS)/mar_top.lef > $(ECO_VIEWS)/tables/pins.rst
	python3 doc/tables.py clocks $(ECO_VIEWS) > $(ECO_VIEWS)/tables/clocks.rst
	python3 doc/tables.py references $(ECO_VIEWS) > $(ECO_VIEWS)/tables/references.rst
	@mv $@.new $@; cat $@

eco-views: $(ECO_VIEWS)/check.txt
