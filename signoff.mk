# ============================================================================
# signoff.mk
# Final reports, sign-off run and hand-off views
# ============================================================================

REPORTS      := $(BUILD)/reports
SIGNOFF_OUT  := $(BUILD)/signoff
HANDOFF      := $(BUILD)/handoff
SIGNOFF_JOBS ?= $(THREADS)
MODES        := func shift

.PHONY: reports signoff handoff

# ---------------------------------------------------------------- final parasitics and constraints
# Reports take the final database as it stands and never start a flow
# stage, so its content is stamped here without a rule behind it.
# $(1) level
define final_views
$(BUILD)/$(1)/extract.sum: $(FLOW_LIB) flow/lib/extract.tcl FORCE
	@test -s $(BUILD)/$(1)/6_final.odb || { echo "extract: no database $(BUILD)/$(1)/6_final.odb (make $(1).final)"; exit 1; }
	@sha256sum $(BUILD)/$(1)/6_final.odb $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi

$(foreach corner,$(CORNERS),$(BUILD)/$(1)/6_final_$(corner).spef) &: $(BUILD)/$(1)/extract.sum
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) $(OPENROAD) -log $$(@D)/logs/6_extract.log flow/lib/extract.tcl
	scripts/check_log.sh $$(@D)/logs/6_extract.log

$(BUILD)/$(1)/6_final.%.sdc: $(BUILD)/$(1)/6_final_SS.spef flow/lib/resolve_sdc.tcl constraints/$(1).%.sdc
	@mkdir -p $$(@D)/logs
	$$($(1)_ENV) MODE=$$* $(OPENROAD) -log $$(@D)/logs/6_sdc_$$*.log flow/lib/resolve_sdc.tcl
	scripts/check_log.sh $$(@D)/logs/6_sdc_$$*.log
endef

$(foreach level,$(PARTITION) $(TOP),$(eval $(call final_views,$(level))))

final_spef = $(foreach corner,$(2),$(BUILD)/$(1)/6_final_$(corner).spef)

# ---------------------------------------------------------------- reports
# Every report runs even when another fails, and each leaves its text in
# $(REPORTS) with the verdict on its last line.
REPORT_NAMES := xcheck_rtl.$(PARTITION) xcheck_rtl.$(TOP) xcheck.$(PARTITION) xcheck.$(TOP) \
                vt_share utilization scan_shift.$(PARTITION) scan_shift.$(TOP) \
                flat_timing clock_report gray_report ir_sum reserved_tracks

# Both levels flat: the top's netlist, then the partition's, with the
# partition's parasitics read under every instance.
FLAT := --netlist $(BUILD)/$(TOP)/6_final.v --netlist $(BUILD)/$(PARTITION)/6_final.v --top $(TOP) \
        --spef '$(BUILD)/$(TOP)/6_final_{corner}.spef' \
        --partition-spef '$(BUILD)/$(PARTITION)/6_final_{corner}.spef'
FLAT_SPEF := $(call final_spef,$(TOP),SS FF) $(call final_spef,$(PARTITION),SS FF)

report_summary = for name in $(REPORT_NAMES); do \
	  if [ -s $(REPORTS)/$$name.txt ]; then verdict=$$(tail -n 1 $(REPORTS)/$$name.txt); else verdict="not written"; fi; \
	  printf '%-28s %s\n' $$name "$$verdict"; \
	done

reports:
	@mkdir -p $(REPORTS)
	@rm -f $(foreach name,$(REPORT_NAMES),$(REPORTS)/$(name).txt)
	@$(MAKE) --no-print-directory --keep-going $(addprefix reports.,$(REPORT_NAMES)) \
	  || { $(report_summary); echo "reports: FAIL"; exit 1; }
	@$(report_summary)
	@echo "reports: PASS"

.PHONY: $(addprefix reports.,$(REPORT_NAMES))

# Icarus 13 stops at the selector's constant selects in always_comb
# blocks, so the RTL is elaborated by Yosys first and Icarus simulates
# the elaborated design in four states (XCHECK_FRONTEND=rtl reads it raw).
# The layout netlists run on cell models that Yosys writes from the kit's
# Liberty into a folder under TMPDIR, the top with the partition's netlist
# under each instance. XCHECK_STAGE names another stage while the final
# one is not built.
XCHECK_FRONTEND ?= yosys
XCHECK_STAGE    ?= 6_final

define xcheck_report
reports.xcheck_rtl.$(1):
	python3 scripts/reports/xcheck.py --level $(1) --frontend $(XCHECK_FRONTEND) --output $(REPORTS)/xcheck_rtl.$(1).txt

reports.xcheck.$(1):
	python3 scripts/reports/xcheck.py --level $(1) --frontend netlist --build $(BUILD) --stage $(XCHECK_STAGE) \
	  --timeout 900 --output $(REPORTS)/xcheck.$(1).txt
endef

$(foreach level,$(PARTITION) $(TOP),$(eval $(call xcheck_report,$(level))))

reports.vt_share:
	python3 scripts/reports/vt_share.py --level $(PARTITION)=$(BUILD)/$(PARTITION)/6_final.odb \
	  --level $(TOP)=$(BUILD)/$(TOP)/6_final.odb \
	  --output $(REPORTS)/vt_share.txt

reports.utilization:
	python3 scripts/reports/utilization.py --jobs $(THREADS) \
	  --level $(PARTITION)=$(BUILD)/$(PARTITION)/2_floorplan.odb,$(BUILD)/$(PARTITION)/6_final.odb \
	  --level $(TOP)=$(BUILD)/$(TOP)/2_floorplan.odb,$(BUILD)/$(TOP)/6_final.odb \
	  --output $(REPORTS)/utilization.txt

# The flush writes its report, verdict last, whether it passes or not.
define scan_shift_report
reports.scan_shift.$(1):
	$(MAKE) --no-print-directory SCAN_SHIFT_REPORT=$(REPORTS)/scan_shift.$(1).txt $(1).scan-shift
endef

$(foreach level,$(PARTITION) $(TOP),$(eval $(call scan_shift_report,$(level))))

reports.flat_timing: $(FLAT_SPEF)
	python3 scripts/reports/flat_timing.py $(FLAT) --modes $(MODES) --corners SS FF --jobs $(THREADS) \
	  --output $(REPORTS)/flat_timing.txt

reports.clock_report: $(FLAT_SPEF)
	python3 scripts/reports/clock_report.py $(FLAT) --corners SS FF --jobs $(THREADS) \
	  --output $(REPORTS)/clock_report.txt

reports.gray_report: $(FLAT_SPEF)
	python3 scripts/reports/gray_report.py $(FLAT) --corners SS FF --jobs $(THREADS) \
	  --output $(REPORTS)/gray_report.txt

# The drop of each level comes from its last sign-off run.
reports.ir_sum:
	python3 scripts/reports/ir_sum.py --level $(PARTITION)=$(SIGNOFF_OUT)/$(PARTITION)/report.json \
	  --level $(TOP)=$(SIGNOFF_OUT)/$(TOP)/report.json --output $(REPORTS)/ir_sum.txt

# The GDS check imports the klayout module, which the Python named by
# PYTHON_EXE provides. Over each partition instance only the top's own
# metal is judged.
PYTHON_EXE ?= python3

reports.reserved_tracks:
	$(PYTHON_EXE) scripts/check_reserved_tracks.py --partition $(PARTITION)=$(BUILD)/$(PARTITION)/6_final.gds \
	  --top $(TOP)=$(BUILD)/$(TOP)/6_final.gds --output $(REPORTS)/reserved_tracks.txt

# ---------------------------------------------------------------- sign-off
# Both levels are judged and the reports written before the target fails,
# so one run shows every miss. The top's levels check reads the
# partition's run, which therefore goes first. An open verdict exits 0.
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt

signoff:
	$(MAKE) --no-print-directory $(PARTITION).final views
	$(MAKE) --no-print-directory $(TOP).final
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/$(PARTITION).toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(PARTITION) \
	  || echo "$(PARTITION) sign-off" >> $(SIGNOFF_FAILED)
	signoff run signoff/$(TOP).toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(TOP) \
	  || echo "$(TOP) sign-off" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory reports || echo "reports" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL in $$(paste -s -d, $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: both levels pass or stay open, every report passes"

# ---------------------------------------------------------------- hand-off
# The hand-off takes the final databases as they stand and never starts a
# flow stage, so a missing database stops it with the name of the file.
# The partition's views are taken as the top was built against them.
HANDOFF_TOP    := $(BUILD)/$(TOP)
HANDOFF_PART   := $(BUILD)/$(PARTITION)
HANDOFF_CHECKS := $(BUILD)/handoff_checks
HANDOFF_ENV    := LEVEL=$(TOP) BUILD_DIR=$(HANDOFF_TOP) PARTITION_VIEWS=$(HANDOFF_PART)

block_lib = $(HANDOFF_TOP)/$(TOP)$(if $(filter func,$(1)),,_$(1))_$(2).lib
part_lib  = $(HANDOFF_PART)/$(PARTITION)$(if $(filter func,$(1)),,_$(1))_$(2).lib

BLOCK_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(call block_lib,$(mode),$(corner))))
PART_LIBS  := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(call part_lib,$(mode),$(corner))))
PHY_VIEWS  := $(HANDOFF_TOP)/$(TOP)_phy.v $(HANDOFF_TOP)/$(TOP)_phy_late.lib $(HANDOFF_TOP)/$(TOP)_phy_early.lib
HANDOFF_REPORTS := $(addprefix $(HANDOFF_CHECKS)/,block_lef.txt block_lef_blocked.txt gds_merge.txt phy_views.txt)

# $(1) files read as they stand, stamped with the scripts that read them
define handoff_stamp
	@for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty (make signoff builds it)"; exit 1; }; done
	@sha256sum $(1) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# ---------------------------------------------------------------- block abstract
# The abstract is written with every used layer blocked, and the reserved
# M6 tracks over the partitions are then cut out where the merged GDS shows
# no metal of the block.
$(HANDOFF_TOP)/block_lef.sum: $(FLOW_LIB) flow/lib/block_views.tcl flow/$(TOP)/setup.tcl FORCE
	$(call handoff_stamp,$(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.gds $(HANDOFF_PART)/$(PARTITION).lef)

$(HANDOFF_TOP)/$(TOP).lef: $(HANDOFF_TOP)/block_lef.sum scripts/handoff/open_reserved_tracks.py \
    scripts/handoff/layout_text.py scripts/check_reserved_tracks.py
	@mkdir -p $(@D)/logs
	$(HANDOFF_ENV) VIEW=lef LEF_FILE=$(@D)/$(TOP).blocked.lef $(OPENROAD) -log $(@D)/logs/view_lef.log flow/lib/block_views.tcl
	scripts/check_log.sh $(@D)/logs/view_lef.log
	$(PYTHON_EXE) scripts/handoff/open_reserved_tracks.py --top $(TOP) --lef $(@D)/$(TOP).blocked.lef \
	  --gds $(@D)/6_final.gds --output $@

# ---------------------------------------------------------------- block timing views
# One corner and mode per session, as for the partition. The view's clock
# insertion is then put together with the partition's own trees.
$(HANDOFF_TOP)/block_lib.sum: $(FLOW_LIB) flow/lib/block_views.tcl flow/$(TOP)/setup.tcl FORCE
	$(call handoff_stamp,$(HANDOFF_TOP)/6_final.odb $(PART_LIBS))

# $(1) mode, $(2) corner
define block_view
$(call block_lib,$(1),$(2)): $(HANDOFF_TOP)/block_lib.sum $(HANDOFF_TOP)/6_final_$(2).spef $(HANDOFF_TOP)/6_final.$(1).sdc \
    scripts/handoff/clock_insertion.py scripts/handoff/liberty_text.py
	@mkdir -p $$(@D)/logs
	$(HANDOFF_ENV) VIEW=$(2) MODE=$(1) $(OPENROAD) -log $$(@D)/logs/view_$(1)_$(2).log flow/lib/block_views.tcl
	scripts/check_log.sh $$(@D)/logs/view_$(1)_$(2).log
	python3 scripts/handoff/clock_insertion.py --model $$(basename $$@).model.lib --sinks $$(basename $$@).sinks \
	  --partition-lib $(call part_lib,$(1),$(2)) --output $$@ --summary $$(basename $$@).insertion
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call block_view,$(mode),$(corner)))))

# ---------------------------------------------------------------- pins and PHY views
$(HANDOFF_TOP)/$(TOP).pins.tsv: $(HANDOFF_TOP)/6_final.def scripts/handoff/pin_order.py scripts/handoff/layout_text.py
	python3 scripts/handoff/pin_order.py --top $(TOP) --def $< --partition-lef $(HANDOFF_PART)/$(PARTITION).lef --output $@

$(PHY_VIEWS) &: $(HANDOFF_TOP)/$(TOP).pins.tsv $(HANDOFF_TOP)/6_final.func.sdc scripts/handoff/phy_views.py
	python3 scripts/handoff/phy_views.py --top $(TOP) --pins $< --sdc $(HANDOFF_TOP)/6_final.func.sdc \
	  --verilog $(word 1,$(PHY_VIEWS)) --late $(word 2,$(PHY_VIEWS)) --early $(word 3,$(PHY_VIEWS))

# ---------------------------------------------------------------- checks
# A failing check leaves its report and lets the other views be built.
# handoff.py reads every verdict and fails the hand-off on any miss, or on
# a report that a crashed check never wrote.
$(HANDOFF_CHECKS)/block_lef.txt: $(HANDOFF_TOP)/$(TOP).lef $(HANDOFF_TOP)/6_final.def scripts/check_block_lef.py
	@mkdir -p $(@D)
	@rm -f $@
	-python3 scripts/check_block_lef.py --top $(TOP) --lef $< --def $(HANDOFF_TOP)/6_final.def \
	  --partition-lef $(HANDOFF_PART)/$(PARTITION).lef --output $@

# The same check on the abstract before the tracks are cut out must fail.
$(HANDOFF_CHECKS)/block_lef_blocked.txt: $(HANDOFF_TOP)/$(TOP).lef $(HANDOFF_TOP)/6_final.def scripts/check_block_lef.py
	@mkdir -p $(@D)
	@rm -f $@
	-python3 scripts/check_block_lef.py --top $(TOP) --lef $(HANDOFF_TOP)/$(TOP).blocked.lef \
	  --def $(HANDOFF_TOP)/6_final.def --partition-lef $(HANDOFF_PART)/$(PARTITION).lef --output $@ > /dev/null
	@tail -n 1 $@

.PHONY: check-block-lef-fails
check-block-lef-fails: $(HANDOFF_CHECKS)/block_lef_blocked.txt
	@test "$$(tail -n 1 $<)" = "BLOCK_LEF FAIL" || { echo "check_block_lef: the fully blocked abstract did not fail"; exit 1; }

$(HANDOFF_CHECKS)/gds_merge.txt: $(HANDOFF_TOP)/6_final.gds $(HANDOFF_PART)/6_final.gds scripts/handoff/check_gds.py
	@mkdir -p $(@D)
	@rm -f $@
	-$(PYTHON_EXE) scripts/handoff/check_gds.py --top $(TOP)=$(HANDOFF_TOP)/6_final.gds \
	  --partition $(PARTITION)=$(HANDOFF_PART)/6_final.gds --abstract-only fakeregfile_128x64 --output $@

$(HANDOFF_CHECKS)/phy_views.txt: $(PHY_VIEWS) $(call block_lib,func,TT) scripts/handoff/check_phy_views.py
	@mkdir -p $(@D)
	@rm -f $@
	-python3 scripts/handoff/check_phy_views.py --top $(TOP) --verilog $(word 1,$(PHY_VIEWS)) \
	  --late $(word 2,$(PHY_VIEWS)) --early $(word 3,$(PHY_VIEWS)) --block-lib $(call block_lib,func,TT) \
	  --sdc $(HANDOFF_TOP)/6_final.func.sdc --work $(@D)/phy_views --output $@

# ---------------------------------------------------------------- collection
# Every session on the top loads its whole database, so the inputs are
# built one after another even under make -j.
HANDOFF_INPUTS := $(foreach level,$(PARTITION) $(TOP),$(call final_spef,$(level),$(CORNERS)) \
                    $(foreach mode,$(MODES),$(BUILD)/$(level)/6_final.$(mode).sdc)) \
                  $(HANDOFF_TOP)/$(TOP).lef $(BLOCK_LIBS) $(HANDOFF_TOP)/$(TOP).pins.tsv $(PHY_VIEWS) \
                  $(HANDOFF_REPORTS) check-block-lef-fails

.NOTPARALLEL: handoff

handoff: $(HANDOFF_INPUTS)
	python3 scripts/handoff.py --build $(BUILD) --output $(HANDOFF) --checks $(HANDOFF_CHECKS) \
	  --partition $(PARTITION) --top $(TOP) --corners $(CORNERS) --modes $(MODES)
