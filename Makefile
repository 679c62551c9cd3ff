# ============================================================================
# Makefile
# Kerikeri-ILB implementation flow
# ============================================================================

# ---------------------------------------------------------------- settings
THREADS   ?= 6
BUILD     ?= build
PARTITION := ilb_link
TOP       := kerikeri_ilb
LEVELS    := $(if $(LEVEL),$(LEVEL),$(PARTITION) $(TOP))
CORNERS   := SS TT FF

export THREADS
export TMPDIR := /tmp

YOSYS    := yosys
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

# RTL lists come from each level's design description.
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

FLOW_LIB := flow/lib/platform.tcl flow/lib/common.tcl

.PHONY: all synth floorplan place cts route final views abstract scan-shift ci-flow check-floorplan clean FORCE
.DELETE_ON_ERROR:

all: place

synth:     $(addsuffix .synth,$(LEVELS))
floorplan: $(addsuffix .floorplan,$(LEVELS))
place:     $(addsuffix .place,$(LEVELS))
cts:       $(addsuffix .cts,$(LEVELS))
route:     $(addsuffix .route,$(LEVELS))
final:     $(addsuffix .final,$(LEVELS))
scan-shift: $(addsuffix .scan-shift,$(LEVELS))
views:     $(BUILD)/$(PARTITION)/$(PARTITION).lef $(foreach corner,$(CORNERS),$(BUILD)/$(PARTITION)/$(PARTITION)_$(corner).lib $(BUILD)/$(PARTITION)/$(PARTITION)_shift_$(corner).lib)
abstract:  $(BUILD)/$(PARTITION)/$(PARTITION).lef

# ---------------------------------------------------------------- content stamps
# A stage reruns when the content of its inputs changes, not their dates.
# Each stage keeps a checksum list of its inputs, rewritten only when it
# differs, and the stage's output depends on that list.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ---------------------------------------------------------------- stage rules
# $(1) level, $(2) extra synthesis inputs, $(3) extra floorplan inputs, $(4) extra placement
# inputs, $(5) settings for the GDS merge, $(6) its extra inputs, $(7) the
# database of the last repair round (5_eco unless the level routes it again)
# and $(8) that stage's extra inputs
define level_rules
$(1)_ENV := LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)

.PHONY: $(1).synth $(1).floorplan $(1).place $(1).cts
$(1).synth:     $(BUILD)/$(1)/1_synth.v
$(1).floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1).place:     $(BUILD)/$(1)/3_place.odb
$(1).cts:       $(BUILD)/$(1)/4_cts.odb

$(BUILD)/$(1)/1_synth.sum: $(call design_files,$(1)) flow/synth/synth.tcl \
    flow/synth/ilb_clock_gate.v flow/lib/platform.tcl flow/$(1)/setup.tcl $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) $(YOSYS) -q -l $$(@D)/logs/1_synth.log -c flow/synth/synth.tcl
	@grep -h -A3 "Number of cells\|Chip area" $$(@D)/reports/synth_stat.txt | head -20

$(BUILD)/$(1)/2_floorplan.sum: $(BUILD)/$(1)/1_synth.v $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl constraints/$(1).func.sdc $(3) FORCE
	$$(stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.sum
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) $(OPENROAD) -log $$(@D)/logs/2_floorplan.log flow/lib/floorplan.tcl
	scripts/check_log.sh $$(@D)/logs/2_floorplan.log

$(BUILD)/$(1)/3_place.sum: $(BUILD)/$(1)/2_floorplan.odb $(FLOW_LIB) flow/lib/place.tcl flow/lib/checks.tcl \
    flow/$(1)/setup.tcl $(wildcard flow/$(1)/place.tcl) constraints/$(1).func.sdc $(4) FORCE
	$$(stamp)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/3_place.sum
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) $(OPENROAD) -log $$(@D)/logs/3_place.log flow/lib/place.tcl
	scripts/check_log.sh $$(@D)/logs/3_place.log

$(BUILD)/$(1)/4_cts.sum: $(BUILD)/$(1)/3_place.odb $(FLOW_LIB) flow/lib/cts.tcl flow/lib/checks.tcl flow/lib/tree.tcl flow/lib/scan.tcl \
    flow/$(1)/setup.tcl $(wildcard flow/$(1)/cts.tcl) constraints/$(1).func.sdc $(4) FORCE
	$$(stamp)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/4_cts.sum
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) $(OPENROAD) -log $$(@D)/logs/4_cts.log flow/lib/cts.tcl
	scripts/check_log.sh $$(@D)/logs/4_cts.log

$(BUILD)/$(1)/5_route.sum: $(BUILD)/$(1)/4_cts.odb $(FLOW_LIB) flow/lib/route.tcl flow/lib/checks.tcl \
    flow/$(1)/setup.tcl $(wildcard flow/$(1)/route.tcl flow/$(1)/rebalance.tcl) constraints/$(1).func.sdc $(4) FORCE
	$$(stamp)

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/5_route.sum
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) $(OPENROAD) -log $$(@D)/logs/5_route.log flow/lib/route.tcl
	scripts/check_log.sh $$(@D)/logs/5_route.log

# The repair round on the routed database runs once in each mode, then in
# shift again for hold alone on the shift round's routed parasitics, then in
# func again, which rechecks setup and hold after the shift repairs. Each
# session routes only the nets that it changed and hands the parasitics of
# its result to the next. The cleanup round (ECO_MODE=clean) is not in the
# chain: in run P8 two of them took sign-off's routing count only from 131
# to 127, for 45 minutes and 0.1 ps of setup. LEVEL_ECO_SPEF (for example ilb_link_ECO_SPEF)
# may name sign-off's parasitics of the routed database, CORNER standing
# for the corner, for the first session in place of the flow's extraction.
$(BUILD)/$(1)/5_eco.sum: $(BUILD)/$(1)/5_route.odb $(FLOW_LIB) flow/lib/eco.tcl flow/lib/checks.tcl \
    flow/$(1)/setup.tcl $(wildcard flow/$(1)/eco.tcl flow/$(1)/rebalance.tcl) constraints/$(1).func.sdc constraints/$(1).shift.sdc $(4) $(8) FORCE
	$$(stamp)

$(BUILD)/$(1)/5_route.spef: $(BUILD)/$(1)/5_eco.sum
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) ECO_MODE=extract ECO_FROM=5_route ECO_TO=5_route \
	  $(OPENROAD) -log $$(@D)/logs/5_eco_extract.log flow/lib/eco.tcl
	scripts/check_log.sh $$(@D)/logs/5_eco_extract.log

$(BUILD)/$(1)/5_eco_func.odb: $(BUILD)/$(1)/5_route.spef
	$$($(1)_ENV) $$($(1)_ROUND) ECO_MODE=func ECO_FROM=5_route ECO_TO=5_eco_func ECO_SPEF=$$($(1)_ECO_SPEF) \
	  $(OPENROAD) -log $$(@D)/logs/5_eco_func.log flow/lib/eco.tcl
	scripts/check_log.sh $$(@D)/logs/5_eco_func.log

$(BUILD)/$(1)/5_eco_shift.odb: $(BUILD)/$(1)/5_eco_func.odb
	$$(if $$($(1)_MERGE),$$($(1)_ENV) ECO_MODE=merge ECO_FROM=5_eco_func ECO_TO=5_eco_func \
	  $(OPENROAD) -log $$(@D)/logs/5_eco_func_merge.log flow/lib/eco.tcl)
	$$(if $$($(1)_MERGE),scripts/check_log.sh $$(@D)/logs/5_eco_func_merge.log)
	$$($(1)_ENV) $$($(1)_NEXT_ROUND) ECO_MODE=shift ECO_FROM=5_eco_func ECO_TO=5_eco_shift ECO_SPEF= \
	  $(OPENROAD) -log $$(@D)/logs/5_eco_shift.log flow/lib/eco.tcl
	scripts/check_log.sh $$(@D)/logs/5_eco_shift.log

$(BUILD)/$(1)/5_eco_hold.odb: $(BUILD)/$(1)/5_eco_shift.odb
	$$(if $$($(1)_MERGE),$$($(1)_ENV) ECO_MODE=merge ECO_FROM=5_eco_shift ECO_TO=5_eco_shift \
	  $(OPENROAD) -log $$(@D)/logs/5_eco_shift_merge.log flow/lib/eco.tcl)
	$$(if $$($(1)_MERGE),scripts/check_log.sh $$(@D)/logs/5_eco_shift_merge.log)
	$$($(1)_ENV) $$($(1)_NEXT_ROUND) ECO_MODE=hold ECO_FROM=5_eco_shift ECO_TO=5_eco_hold ECO_SPEF= \
	  $(OPENROAD) -log $$(@D)/logs/5_eco_hold.log flow/lib/eco.tcl
	scripts/check_log.sh $$(@D)/logs/5_eco_hold.log

$(BUILD)/$(1)/$(7).odb: $(BUILD)/$(1)/5_eco_hold.odb
	$$(if $$($(1)_MERGE),$$($(1)_ENV) ECO_MODE=merge ECO_FROM=5_eco_hold ECO_TO=5_eco_hold \
	  $(OPENROAD) -log $$(@D)/logs/5_eco_hold_merge.log flow/lib/eco.tcl)
	$$(if $$($(1)_MERGE),scripts/check_log.sh $$(@D)/logs/5_eco_hold_merge.log)
	$$($(1)_ENV) $$($(1)_NEXT_ROUND) ECO_MODE=func ECO_FROM=5_eco_hold ECO_TO=$(7) ECO_SPEF= \
	  $(OPENROAD) -log $$(@D)/logs/$(7).log flow/lib/eco.tcl
	scripts/check_log.sh $$(@D)/logs/$(7).log

$(BUILD)/$(1)/6_final.sum: $(BUILD)/$(1)/5_eco.odb $(FLOW_LIB) flow/lib/final.tcl flow/lib/tree.tcl flow/lib/stream.py \
    flow/$(1)/setup.tcl $(wildcard flow/$(1)/final.tcl) constraints/$(1).func.sdc $(4) $(6) FORCE
	$$(stamp)

$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/6_final.sum
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) $(OPENROAD) -log $$(@D)/logs/6_final.log flow/lib/final.tcl
	scripts/check_log.sh $$(@D)/logs/6_final.log
	$$($(1)_ENV) $(5) klayout -zz -r flow/lib/stream.py > $$(@D)/logs/6_stream.log 2>&1 \
	  || (tail -20 $$(@D)/logs/6_stream.log; exit 1)

.PHONY: $(1).route $(1).eco $(1).final
$(1).route: $(BUILD)/$(1)/5_route.odb
$(1).eco:   $(BUILD)/$(1)/5_eco.odb
$(1).final: $(BUILD)/$(1)/6_final.odb
endef

PARTITION_VIEWS := $(BUILD)/$(PARTITION)/$(PARTITION).lef \
                   $(foreach corner,$(CORNERS),$(BUILD)/$(PARTITION)/$(PARTITION)_$(corner).lib) \
                   $(foreach corner,$(CORNERS),$(BUILD)/$(PARTITION)/$(PARTITION)_shift_$(corner).lib)

# The top's flow reads the abstract and the timing views of both modes.
PARTITION_FLOW_VIEWS := $(BUILD)/$(PARTITION)/$(PARTITION).lef \
                        $(foreach corner,$(CORNERS),$(BUILD)/$(PARTITION)/$(PARTITION)_$(corner).lib)

$(eval $(call level_rules,$(PARTITION),,,,,,5_eco_last,flow/lib/reroute.tcl))
PARTITION_STREAM := STREAM_GDS=$(BUILD)/$(PARTITION)/6_final.gds STREAM_LEFS=$(BUILD)/$(PARTITION)/$(PARTITION).lef

# The top's rounds leave the nets that they change to the full route after
# the last of them (ECO_ROUTE=guides), and a session before each round
# after the first merges the parasitics of its input: those nets on their
# global routes, the rest on their extracted wires (ECO_MODE=merge). With a
# detailed route in each, T37's four rounds took 3 h 7 min at 12 threads,
# most of it in the router (38 min 45 s of the first round's 55 min), which
# kept a whole run from one session.
$(TOP)_ROUND      := ECO_ROUTE=guides
$(TOP)_NEXT_ROUND := ECO_ROUTE=guides
$(TOP)_MERGE      := 1
$(eval $(call level_rules,$(TOP),$(BUILD)/$(PARTITION)/$(PARTITION)_SS.lib,$(PARTITION_FLOW_VIEWS),$(PARTITION_FLOW_VIEWS),$(PARTITION_STREAM),$(BUILD)/$(PARTITION)/6_final.odb $(BUILD)/$(TOP)/5_vt.odb,5_eco_last,flow/lib/reroute.tcl))

# The top's flow reads the partition's views from this build, not from the
# build/ folder that flow/kerikeri_ilb/setup.tcl assumes when run by hand.
$(TOP)_ENV += PARTITION_VIEWS=$(BUILD)/$(PARTITION)

# The rounds route only the nets that they change, against the rest held
# as special wiring. At the top they left sign-off 1,514 routing violations
# in run T37 (S20), in the partition 168 (S9 on run P10), nearly all corner
# spacing between a net that a round routed and one that it held. The last
# round's database is routed again in full from its guides
# (flow/lib/reroute.tcl), which at the top ended with none in run T38 and
# in sign-off S21.
define reroute_rule
$(BUILD)/$(1)/5_eco.odb: $(BUILD)/$(1)/$$($(1)_REROUTE_FROM).odb
	$$($(1)_ENV) REROUTE_FROM=$$($(1)_REROUTE_FROM) REROUTE_TO=5_eco \
	  $(OPENROAD) -log $$(@D)/logs/5_reroute.log flow/lib/reroute.tcl
	scripts/check_log.sh $$(@D)/logs/5_reroute.log
endef
# In the partition each constant pin gets its own tie cell ahead of the full
# route (flow/ilb_link/ties.tcl).
$(PARTITION)_REROUTE_FROM := 5_tie
$(TOP)_REROUTE_FROM       := 5_eco_last

$(BUILD)/$(PARTITION)/5_tie.sum: $(BUILD)/$(PARTITION)/5_eco_last.odb $(FLOW_LIB) flow/ilb_link/ties.tcl FORCE
	$(stamp)

$(BUILD)/$(PARTITION)/5_tie.odb: $(BUILD)/$(PARTITION)/5_tie.sum
	$($(PARTITION)_ENV) TIES_FROM=5_eco_last TIES_TO=5_tie \
	  $(OPENROAD) -log $(@D)/logs/5_tie.log flow/ilb_link/ties.tcl
	scripts/check_log.sh $(@D)/logs/5_tie.log

$(foreach level,$(PARTITION) $(TOP),$(eval $(call reroute_rule,$(level))))

# The top's routed database takes threshold swaps for its last setup misses,
# which need no routing (flow/kerikeri_ilb/vt_eco.tcl), and its final stage
# starts from them (flow/kerikeri_ilb/final.tcl).
$(BUILD)/$(TOP)/5_vt.sum: $(BUILD)/$(TOP)/5_eco.odb $(FLOW_LIB) flow/kerikeri_ilb/vt_eco.tcl \
    flow/$(TOP)/setup.tcl constraints/$(TOP).func.sdc $(PARTITION_FLOW_VIEWS) FORCE
	$(stamp)

$(BUILD)/$(TOP)/5_vt.odb: $(BUILD)/$(TOP)/5_vt.sum
	$($(TOP)_ENV) VT_FROM=5_eco VT_TO=5_vt \
	  $(OPENROAD) -log $(@D)/logs/5_vt.log flow/kerikeri_ilb/vt_eco.tcl
	scripts/check_log.sh $(@D)/logs/5_vt.log
	$($(TOP)_ENV) VT_FROM=5_eco VT_TO=5_vt VT_APPLY=1 \
	  $(OPENROAD) -log $(@D)/logs/5_vt_apply.log flow/kerikeri_ilb/vt_eco.tcl
	scripts/check_log.sh $(@D)/logs/5_vt_apply.log

# ---------------------------------------------------------------- partition views
# The top is built against the routed partition: an abstract LEF and one
# timing view per corner, each written in a session of its own. That view
# carries both modes, the functional clocks' arcs and scan_clk's, because
# the top's sign-off reads one view per corner in every mode. The shift
# view holds scan_clk's arcs alone and goes to the hand-off.
ABSTRACT_STAGE ?= 6_final

$(BUILD)/$(PARTITION)/views.sum: $(BUILD)/$(PARTITION)/$(ABSTRACT_STAGE).odb $(FLOW_LIB) \
    flow/lib/abstract.tcl $(wildcard constraints/$(PARTITION).*.sdc) $(wildcard flow/$(PARTITION)/view.sdc) FORCE
	$(stamp)

$(BUILD)/$(PARTITION)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/views.sum
	@mkdir -p $(@D)/logs
	LEVEL=$(PARTITION) BUILD_DIR=$(@D) STAGE=$(ABSTRACT_STAGE) VIEW=lef \
	  $(OPENROAD) -log $(@D)/logs/view_lef.log flow/lib/abstract.tcl
	scripts/check_log.sh $(@D)/logs/view_lef.log

$(BUILD)/$(PARTITION)/$(PARTITION)_shift_%.lib: $(BUILD)/$(PARTITION)/views.sum
	@mkdir -p $(@D)/logs
	LEVEL=$(PARTITION) BUILD_DIR=$(@D) STAGE=$(ABSTRACT_STAGE) VIEW=$* MODE=shift \
	  $(OPENROAD) -log $(@D)/logs/view_shift_$*.log flow/lib/abstract.tcl
	scripts/check_log.sh $(@D)/logs/view_shift_$*.log

$(BUILD)/$(PARTITION)/$(PARTITION)_%.lib: $(BUILD)/$(PARTITION)/views.sum
	@mkdir -p $(@D)/logs
	LEVEL=$(PARTITION) BUILD_DIR=$(@D) STAGE=$(ABSTRACT_STAGE) VIEW=$* MODE=both \
	  $(OPENROAD) -log $(@D)/logs/view_$*.log flow/lib/abstract.tcl
	scripts/check_log.sh $(@D)/logs/view_$*.log

# ---------------------------------------------------------------- scan shift
# Flushes a pattern through every chain of the stitched netlist.
SCAN_STAGE ?= 6_final

.PHONY: $(PARTITION).scan-shift $(TOP).scan-shift
$(PARTITION).scan-shift:
	THREADS=$(THREADS) BUILD=$(BUILD) SCAN_SHIFT_REPORT=$(SCAN_SHIFT_REPORT) \
	  tclsh scripts/scan_shift/scan_shift.tcl $(PARTITION) $(SCAN_STAGE)

$(TOP).scan-shift:
	THREADS=$(THREADS) BUILD=$(BUILD) SCAN_SHIFT_REPORT=$(SCAN_SHIFT_REPORT) \
	  tclsh scripts/scan_shift/scan_shift.tcl $(TOP) $(SCAN_STAGE) $(SCAN_STAGE)

# ---------------------------------------------------------------- congestion map
# Track usage per 5 um tile and layer from the global-route guides saved
# ahead of detailed routing, one panel per layer.
.PHONY: congestion-map
congestion-map: $(foreach level,$(LEVELS),$(BUILD)/$(level)/5_global.congestion.png)

$(BUILD)/%/5_global.congestion.png: $(BUILD)/%/5_global.odb scripts/congestion_map.tcl scripts/congestion_picture.py
	ODB=$< GRID=$(@D)/5_global.congestion.grid $(OPENROAD) scripts/congestion_map.tcl
	GRID=$(@D)/5_global.congestion.grid IMAGE=$@ $(PYTHON_EXE) scripts/congestion_picture.py

# ---------------------------------------------------------------- checks
check-floorplan: $(BUILD)/$(PARTITION)/3_place.odb $(BUILD)/$(TOP)/3_place.odb
	LEVEL=$(PARTITION) BUILD_DIR=$(BUILD)/$(PARTITION) $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=$(TOP) BUILD_DIR=$(BUILD)/$(TOP) $(OPENROAD) scripts/check_floorplan.tcl

# CI takes the partition through global placement in a build folder of its own.
CI_BUILD := $(BUILD)/ci

ci-flow:
	$(MAKE) BUILD=$(CI_BUILD) LEVEL=$(PARTITION) $(PARTITION).floorplan
	@mkdir -p $(CI_BUILD)/$(PARTITION)/logs
	LEVEL=$(PARTITION) BUILD_DIR=$(CI_BUILD)/$(PARTITION) STOP_AFTER=global \
	  $(OPENROAD) -log $(CI_BUILD)/$(PARTITION)/logs/3_global.log flow/lib/place.tcl
	scripts/check_log.sh $(CI_BUILD)/$(PARTITION)/logs/3_global.log
	LEVEL=$(PARTITION) BUILD_DIR=$(CI_BUILD)/$(PARTITION) STAGE=3_global \
	  $(OPENROAD) scripts/check_floorplan.tcl

# ---------------------------------------------------------------- checks outside the flow
include model/model.mk
include tests.mk
include signoff.mk

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP) $(CI_BUILD)

FORCE:
