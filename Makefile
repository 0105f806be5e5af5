include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route final views equiv equiv-synth early check bench model ci clean eco-src eco-synth eco-patch eco eco-views eco-bench FORCE

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# DESIGN
field = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
DESIGN := $(call field,["top"])
RTL := $(call field,["files"])
MACROS := $(call field,["macros"])

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
       $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
# SPEED GRADES
# One layout serves both grades: it is closed against the faster one's
# constraints (clk at 7.692 ns, 130 MHz) and signed off against each.
GRADES := 115 130
SDC := constraints/func_130.sdc
SDC_115 := constraints/func.sdc
SDC_130 := constraints/func_130.sdc
SDC_FILES := $(SDC) constraints/func_common.sdc
# Synthesis maps for 115 MHz, as in release 1.3, so the netlist that the
# ECO's patch reads its nets from stays the same; the layout's repair
# closes 130 MHz.
SYNTH_SDC := $(SDC_115)
SYNTH_SDC_FILES := $(SYNTH_SDC) constraints/func_common.sdc
SHIFT_SDC := constraints/shift.sdc

# OUTLINES
# The delivered outline, at 50% starting utilization of scan cells and
# macros, and the compact derivative at 65% (OUTLINE=compact), from the same
# netlist, constraints and pins. Each has its own build folder and sign-off
# configurations; the derivative's floorplan settings are in
# flow/outline_compact.tcl.
OUTLINE ?= delivered
ifeq ($(OUTLINE),delivered)
CONFIG := $(DESIGN)
else ifeq ($(OUTLINE),compact)
CONFIG := $(DESIGN)_compact
else
$(error OUTLINE is delivered or compact, not $(OUTLINE))
endif
export OUTLINE
OUTLINE_SETTINGS := $(if $(filter compact,$(OUTLINE)),flow/outline_compact.tcl)
OUTLINE_FILL_RULES := $(if $(filter compact,$(OUTLINE)),flow/fill_rules_compact.json)

SIGNOFF := signoff/$(CONFIG).toml
SIGNOFF_130 := signoff/$(CONFIG)_130.toml
SIGNOFF_COMMON := signoff/$(DESIGN).common.toml
SIGNOFF_SUPPLY := signoff/$(CONFIG).supply.toml
SIGNOFF_INPUTS := $(SIGNOFF) $(SIGNOFF_130) $(SIGNOFF_COMMON) $(SIGNOFF_SUPPLY) \
    $(wildcard signoff/$(CONFIG).limits.toml signoff/$(DESIGN)_130.limits.toml signoff/$(DESIGN)*.modes.toml) \
    design.json $(SDC_115) $(SDC_130) constraints/func_common.sdc $(SHIFT_SDC)

BUILD := build/$(CONFIG)
FLOORPLAN_SETTINGS := flow/settings.tcl $(OUTLINE_SETTINGS)
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py $(addprefix --settings ,$(FLOORPLAN_SETTINGS))
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN := $(BUILD)/floorplan/$(DESIGN).odb
FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN).def
PLACED := $(BUILD)/place/$(DESIGN).odb
PLACED_DEF := $(BUILD)/place/$(DESIGN).def
CHAINS := $(BUILD)/place/scan_chains.txt
LATER_STAGES := flow/floorplan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl flow/finish.tcl flow/views.tcl flow/eco.tcl flow/fill.tcl
FILL_INPUTS := flow/fill.tcl flow/fill_rules.json $(OUTLINE_FILL_RULES) scripts/fill_gds.py
BACKEND_COMMON := flow/backend.tcl $(LAYOUT_HOOKS)
FLOW_COMMON := $(filter-out $(LATER_STAGES) $(BACKEND_COMMON) flow/outline_%.tcl,$(wildcard flow/*.tcl flow/*.mk)) $(OUTLINE_SETTINGS)
CTS_DB := $(BUILD)/cts/$(DESIGN).odb
ROUTED := $(BUILD)/route/$(DESIGN).odb
ROUTED_DEF := $(BUILD)/route/$(DESIGN).def
FINAL_DIR := $(BUILD)/final
FINAL := $(FINAL_DIR)/$(DESIGN).odb
FINAL_DEF := $(FINAL_DIR)/$(DESIGN).def
FINAL_GDS := $(FINAL_DIR)/$(DESIGN).gds
VIEWS_DIR := $(BUILD)/views
VIEW_FILES := .gds .lef .v _func.sdc _func_130.sdc _shift.sdc $(foreach corner,slow typ fast,_$(corner).lib _$(corner).spef)
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),$(VIEW_FILES))

all: place

# CONTENT STAMPS
# A stamp lists the sums of a stage's inputs and is rewritten only when they
# change, so a file that is touched but not changed redoes nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(THREADS) $(1)'; sha256sum Makefile tools/tools.mk $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(DESIGN),design.json $(RTL) $(SYNTH_SDC_FILES) $(LIBERTY) $(LEF) tools/synth.tcl scripts/cell_count.py)

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl)

$(STAMPS)/place.sha: $(FLOORPLAN) FORCE
	$(call stamp,,$(FLOORPLAN) $(SDC_FILES) $(FLOW_COMMON) flow/place.tcl)

$(STAMPS)/cts.sha: $(PLACED) FORCE
	$(call stamp,,$(PLACED) $(SDC_FILES) $(SHIFT_SDC) $(FLOW_COMMON) $(BACKEND_COMMON) flow/cts.tcl scripts/clock_report.tcl)

$(STAMPS)/route.sha: $(CTS_DB) FORCE
	$(call stamp,,$(CTS_DB) $(SDC_FILES) $(SHIFT_SDC) $(FLOW_COMMON) $(BACKEND_COMMON) flow/route.tcl scripts/clock_report.tcl)

$(STAMPS)/final.sha: $(ROUTED) FORCE
	$(call stamp,,$(ROUTED) $(SDC_FILES) $(SHIFT_SDC) $(FLOW_COMMON) $(BACKEND_COMMON) flow/finish.tcl $(FILL_INPUTS) scripts/merge_gds.py \
	    scripts/power_sources.py scripts/layout_picture.tcl $(SIGNOFF_SUPPLY))

$(STAMPS)/views.sha: $(FINAL) FORCE
	$(call stamp,,$(FINAL) $(FINAL_GDS) $(SDC_FILES) $(SDC_115) $(FLOW_COMMON) $(BACKEND_COMMON) flow/views.tcl)

$(STAMPS)/equiv-synth.sha: $(NETLIST) FORCE
	$(call stamp,,$(NETLIST) $(RTL) tools/equiv.sh)

$(STAMPS)/equiv.sha: $(PLACED) $(NETLIST) FORCE
	$(call stamp,,$(PLACED) $(NETLIST) $(RTL) tools/equiv.sh)

$(STAMPS)/early.sha: $(PLACED_DEF) FORCE
	$(call stamp,,$(PLACED_DEF) $(SIGNOFF_INPUTS))

$(STAMPS)/check.sha: $(PLACED_DEF) FORCE
	$(call stamp,,$(FLOORPLAN_DEF) $(PLACED_DEF) $(CHAINS) $(FLOORPLAN_SETTINGS) scripts/check_floorplan.py)

$(STAMPS)/bench.sha: FORCE
	$(call stamp,,$(SIGNOFF_INPUTS) $(RTL) $(shell find tb tests model -type f -not -path '*/__pycache__/*' | sort))

$(STAMPS)/model.sha: FORCE
	$(call stamp,,$(shell find model tests -name '*.py' -not -path '*/__pycache__/*' | sort))

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha
	@echo "synthesis: $@"
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages
	@DESIGN_TOP=$(DESIGN) RTL_FILES='$(RTL)' LIBERTY='$(LIBERTY)' LEF='$(LEF)' SDC=$(SYNTH_SDC) \
	    SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@python3 scripts/cell_count.py $@ $(addprefix --liberty ,$(LIBERTY)) $(addprefix --macro ,$(MACROS)) \
	    --json $(SYNTH_DIR)/cells.json > $(SYNTH_DIR)/report.txt
	@cat $(SYNTH_DIR)/timing.txt >> $(SYNTH_DIR)/report.txt
	@sed -n '/^Group/,/^without/p' $(SYNTH_DIR)/report.txt

# LAYOUT
# A stage fails on its exit code, and also on any error line in its log.
LAYOUT_ENV := DESIGN_DIR=$(BUILD) NETLIST=$(NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(THREADS)
define layout
	@echo "$(1): $@"
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) $(PNR) flow/$(1).tcl > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }
	@if grep -E '^(\[ERROR|ERROR)' $(@D)/$(1).log; then exit 1; fi
endef

floorplan: $(FLOORPLAN)

$(FLOORPLAN) $(FLOORPLAN_DEF) &: $(STAMPS)/floorplan.sha
	$(call layout,floorplan)
	@test -s $(FLOORPLAN) && test -s $(FLOORPLAN_DEF)

place: $(PLACED)

$(PLACED) $(PLACED_DEF) $(CHAINS) &: $(STAMPS)/place.sha
	$(call layout,place)
	@test -s $(PLACED) && test -s $(PLACED_DEF) && test -s $(CHAINS)

# CLOCK TREE, ROUTING AND FINISHING
# Skew and insertion are reported at each corner by the project's own
# script, after the tree and again on the extracted routes.
KLAYOUT_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LEF := $(KLAYOUT_TECH)/lef/sg13g2_tech.lef $(KLAYOUT_TECH)/lef/sg13g2_stdcell.lef
MACRO_LEF := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
LAYOUT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)

define clock_report
	@for corner in slow fast; do \
	    $(3) CLOCK_CORNER=$$corner CLOCK_DB=$(1) CLOCK_PARASITICS=$(2) CLOCK_REPORT=$(@D)/clock_$$corner.txt SDC=$(SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	        $(PNR) scripts/clock_report.tcl > $(@D)/clock_$$corner.log 2>&1 || { tail -30 $(@D)/clock_$$corner.log; exit 1; }; \
	    sed -n '/ port registers lie/p; / lead /p; /^leaves/p' $(@D)/clock_$$corner.txt; \
	done
endef

cts: $(CTS_DB)

$(CTS_DB) &: $(STAMPS)/cts.sha
	$(call layout,cts)
	@test -s $(CTS_DB)
	$(call clock_report,$(CTS_DB),placement)

route: $(ROUTED)

$(ROUTED) $(ROUTED_DEF) &: $(STAMPS)/route.sha
	$(call layout,route)
	@test -s $(ROUTED) && test -s $(ROUTED_DEF)
	$(call clock_report,$(ROUTED),$(@D)/$(DESIGN)_$$corner.spef)

final: $(FINAL_GDS)

$(FINAL) $(FINAL_DEF) $(FINAL_GDS) &: $(STAMPS)/final.sha
	$(call layout,finish)
	@python3 scripts/merge_gds.py $(FINAL_DEF) --technology $(KLAYOUT_TECH)/sg13g2.lyt --layer-map $(KLAYOUT_TECH)/sg13g2.map \
	    $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEF)) $(addprefix --gds ,$(LAYOUT_GDS)) --out $(FINAL_GDS)
	@python3 scripts/fill_gds.py $(FINAL_GDS) --report $(FINAL_DIR)/front_end_fill.json
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE=$(FINAL_DIR)/$(DESIGN).png \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	@python3 scripts/power_sources.py $(FINAL_DEF) --check $(SIGNOFF_SUPPLY)
	@test -s $(FINAL) && test -s $(FINAL_GDS) && test -s $(FINAL_DIR)/$(DESIGN).png

# VIEWS
# The corner-free views come from one session for each mode, each corner's
# Liberty and parasitics from a session of its own. The functional
# constraints come at each grade (_func.sdc at 115 MHz, _func_130.sdc at
# 130 MHz); the timing models' arcs do not depend on the period, and their
# sessions read the 130 MHz constraints.
views: $(VIEWS) $(ECO_VIEWS)

define write_views
	@echo "views: $(1)"
	@mkdir -p $(1)
	@for view in func func_130 shift slow typ fast; do \
	    case $$view in func) mode=func; corner=; sdc=$(SDC_115) ;; func_130) mode=func_130; corner=; sdc=$(SDC_130) ;; \
	        shift) mode=shift; corner=; sdc=$(SHIFT_SDC) ;; *) mode=func; corner=$$view; sdc=$(SDC_130) ;; esac; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$$sdc DESIGN_DIR=$(2) NETLIST=$(3) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	        THREADS=$(THREADS) $(PNR) flow/views.tcl > $(1)/views_$$view.log 2>&1 \
	        || { tail -30 $(1)/views_$$view.log; exit 1; }; \
	    if grep -E '^(\[ERROR|ERROR)' $(1)/views_$$view.log; then exit 1; fi; \
	done
	@cp $(2)/final/$(DESIGN).gds $(1)/$(DESIGN).gds
	@for view in $(4); do test -s $$view || { echo "views: $$view is missing"; exit 1; }; done
endef

$(VIEWS) &: $(STAMPS)/views.sha
	$(call write_views,$(VIEWS_DIR),$(BUILD),$(NETLIST),$(VIEWS))

# EQUIVALENCE
# The synthesized netlist is compared with the RTL, and so is the placed one,
# with scan, in functional mode.
EQUIV_ENV := DESIGN_TOP=$(DESIGN) RTL_FILES='$(RTL)' LIBERTY='$(LIBERTY)' THREADS=$(THREADS)

equiv-synth: $(BUILD)/equiv/synth.pass
equiv: $(BUILD)/equiv/place.pass

$(BUILD)/equiv/synth.pass: $(STAMPS)/equiv-synth.sha
	@echo "equivalence: $(NETLIST)"
	@rm -f $@
	@$(EQUIV_ENV) $(EQUIV) $(BUILD)/equiv/synth $(NETLIST) $(SYNTH_DIR)/stages
	@touch $@

$(BUILD)/equiv/place.pass: $(STAMPS)/equiv.sha
	@echo "equivalence: $(PLACED)"
	@rm -f $@
	@$(EQUIV_ENV) $(EQUIV) $(BUILD)/equiv/place $(PLACED) $(SYNTH_DIR)/stages scan
	@touch $@

# CHECKS
early: $(BUILD)/early.pass

$(BUILD)/early.pass: $(STAMPS)/early.sha
	@rm -f $@
	signoff run $(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/$(CONFIG)-early -j $(THREADS)
	signoff run $(SIGNOFF_130) --early $(PLACED_DEF) --out build/signoff/$(CONFIG)-early-130 -j $(THREADS)
	@touch $@

check: $(BUILD)/check.pass

$(BUILD)/check.pass: $(STAMPS)/check.sha
	@rm -f $@
	$(CHECK_FLOORPLAN) --floorplan $(FLOORPLAN_DEF) --chains $(CHAINS) $(PLACED_DEF)
	@touch $@

bench: $(BUILD)/bench.pass

$(BUILD)/bench.pass: $(STAMPS)/bench.sha
	@rm -f $@
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)
	@touch $@

model: $(BUILD)/model.pass

$(BUILD)/model.pass: $(STAMPS)/model.sha
	@rm -f $@
	python3 -m pytest -q model
	@touch $@

# ECO SOURCES
# The ECO revision's RTL and bench are the base's with the patches in eco/
# applied, in a copy under the ECO's build folder.
ECO := $(CONFIG)-eco
ECO_BUILD := build/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json

$(ECO_BUILD)/stamps/eco-src.sha: FORCE
	$(call stamp,,design.json $(RTL) $(wildcard tb/*) $(ECO_PATCHES) scripts/eco_sources.py)

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_BUILD)/stamps/eco-src.sha
	@echo "eco sources: $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 scripts/eco_sources.py $(ECO_SRC)

# ECO SYNTHESIS
# The patched RTL goes through the base's synthesis script unchanged. Its
# netlist is what the ECO's cones are taken from, and what the final ECO
# netlist is proved against.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

$(ECO_BUILD)/stamps/eco-synth.sha: $(ECO_DESIGN) FORCE
	$(call stamp,$(DESIGN),$(ECO_DESIGN) $(ECO_RTL) $(SYNTH_SDC_FILES) $(LIBERTY) $(LEF) tools/synth.tcl scripts/cell_count.py)

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_BUILD)/stamps/eco-synth.sha
	@echo "eco synthesis: $@"
	@mkdir -p $(ECO_SYNTH_DIR)
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@DESIGN_TOP=$(DESIGN) RTL_FILES='$(ECO_RTL)' LIBERTY='$(LIBERTY)' LEF='$(LEF)' SDC=$(SYNTH_SDC) \
	    SYNTH_DIR=$(ECO_SYNTH_DIR) THREADS=$(THREADS) $(SYNTH) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@python3 scripts/cell_count.py $@ $(addprefix --liberty ,$(LIBERTY)) $(addprefix --macro ,$(MACROS)) \
	    --json $(ECO_SYNTH_DIR)/cells.json > $(ECO_SYNTH_DIR)/report.txt
	@cat $(ECO_SYNTH_DIR)/timing.txt >> $(ECO_SYNTH_DIR)/report.txt
	@sed -n '/^Group/,/^without/p' $(ECO_SYNTH_DIR)/report.txt

# ECO LAYOUT
# The ECO is a metal-only stage on the routed base: the patch script maps
# the netlist patch onto the base's spare cells, and the ECO stage rewires
# and routes them with every cell in its place.
ECO_SIGNOFF := signoff/$(ECO).toml
ECO_SIGNOFF_130 := signoff/$(CONFIG)_130-eco.toml
ECO_PATCH := $(ECO_BUILD)/eco/patch.tcl
ECO_FINAL_DIR := $(ECO_BUILD)/final
ECO_FINAL := $(ECO_FINAL_DIR)/$(DESIGN).odb
ECO_FINAL_DEF := $(ECO_FINAL_DIR)/$(DESIGN).def
ECO_FINAL_GDS := $(ECO_FINAL_DIR)/$(DESIGN).gds
ECO_VIEWS_DIR := $(ECO_BUILD)/views
ECO_VIEWS := $(addprefix $(ECO_VIEWS_DIR)/$(DESIGN),$(VIEW_FILES))
ECO_CHAINS := $(ECO_FINAL_DIR)/scan_chains.txt
ECO_LIBERTY := $(LIBERTY)
ECO_NETLIST_PATCH := eco/netlist_patch.py

$(ECO_BUILD)/stamps/eco-patch.sha: $(FINAL) $(ECO_NETLIST) FORCE
	$(call stamp,,$(FINAL_DIR)/$(DESIGN).v $(FINAL_DEF) $(ECO_NETLIST) $(ECO_NETLIST_PATCH) scripts/eco_spares.py scripts/netlist_sim.py \
	    scripts/spare_sites_check.py $(FLOORPLAN_SETTINGS))

$(ECO_BUILD)/stamps/eco.sha: $(ECO_PATCH) FORCE
	$(call stamp,,$(ECO_PATCH) $(FINAL) $(CHAINS) $(SDC_FILES) $(SHIFT_SDC) $(FLOW_COMMON) $(BACKEND_COMMON) flow/eco.tcl $(FILL_INPUTS) scripts/clock_report.tcl \
	    scripts/merge_gds.py scripts/power_sources.py scripts/layout_picture.tcl $(SIGNOFF_SUPPLY))

$(ECO_BUILD)/stamps/eco-views.sha: $(ECO_FINAL) FORCE
	$(call stamp,,$(ECO_FINAL) $(ECO_FINAL_GDS) $(SDC_FILES) $(SDC_115) $(SHIFT_SDC) $(FLOW_COMMON) $(BACKEND_COMMON) flow/views.tcl)

eco-patch: $(ECO_PATCH)

$(ECO_PATCH): $(ECO_BUILD)/stamps/eco-patch.sha
	@echo "eco patch: $@"
	@mkdir -p $(@D)
	@python3 scripts/eco_spares.py $(FINAL_DIR)/$(DESIGN).v $(ECO_NETLIST) --def $(FINAL_DEF) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	    --patch $(ECO_NETLIST_PATCH) --tcl $@.new --report $(@D)/patch.json > $(@D)/patch.log 2>&1 || { tail -5 $(@D)/patch.log; exit 1; }
	@cat $(@D)/patch.log
	@python3 scripts/spare_sites_check.py $@.new $(addprefix --settings ,$(FLOORPLAN_SETTINGS))
	@mv -f $@.new $@

eco: $(ECO_FINAL_GDS)

$(ECO_FINAL) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_CHAINS) &: $(ECO_BUILD)/stamps/eco.sha
	@echo "eco: $(ECO_FINAL)"
	@mkdir -p $(ECO_FINAL_DIR)
	@DESIGN_DIR=$(ECO_BUILD) BASE_DIR=$(BUILD) ECO_PATCH=$(ECO_PATCH) NETLIST=$(ECO_NETLIST) SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) \
	    LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(THREADS) $(PNR) flow/eco.tcl > $(ECO_FINAL_DIR)/eco.log 2>&1 \
	    || { tail -30 $(ECO_FINAL_DIR)/eco.log; exit 1; }
	@if grep -E '^(\[ERROR|ERROR)' $(ECO_FINAL_DIR)/eco.log; then exit 1; fi
	@sed -n '/^base /,$$p' $(ECO_FINAL_DIR)/eco.txt
	@python3 scripts/merge_gds.py $(ECO_FINAL_DEF) --technology $(KLAYOUT_TECH)/sg13g2.lyt --layer-map $(KLAYOUT_TECH)/sg13g2.map \
	    $(addprefix --lef ,$(CELL_LEF) $(MACRO_LEF)) $(addprefix --gds ,$(LAYOUT_GDS)) --out $(ECO_FINAL_GDS)
	@python3 scripts/fill_gds.py $(ECO_FINAL_GDS) --report $(ECO_FINAL_DIR)/front_end_fill.json
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE=$(ECO_FINAL_DIR)/$(DESIGN).png \
	    openroad -no_splash -exit scripts/layout_picture.tcl > $(ECO_FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_FINAL_DIR)/picture.log; exit 1; }
	@python3 scripts/power_sources.py $(ECO_FINAL_DEF) --check $(SIGNOFF_SUPPLY)
	@test -s $(ECO_FINAL) && test -s $(ECO_FINAL_GDS) && test -s $(ECO_CHAINS)
	$(call clock_report,$(ECO_FINAL),$(@D)/$(DESIGN)_$$corner.spef,CLOCK_AFTER_ECO=1)

eco-views: $(ECO_VIEWS)

$(ECO_VIEWS) &: $(ECO_BUILD)/stamps/eco-views.sha
	$(call write_views,$(ECO_VIEWS_DIR),$(ECO_BUILD),$(ECO_NETLIST),$(ECO_VIEWS))

# The ECO revision's bench on its patched sources
eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/eco-bench -j $(THREADS)

# SIGN-OFF
# Both revisions from the sources to GDS and views, the sign-off command on
# each configuration, and the project's own checks on each routed netlist.
# Every step runs and prints one verdict line; the target fails if any did.
# The whole-deck DRC runs are apart (make deck), as each takes an hour and a
# half.
.PHONY: signoff deck
SIGNOFF_JOBS := 8
# Each outline's steps log into a folder of its own.
STEPS_DIR := build/signoff/$(CONFIG)-steps
# SIGNOFF_FLAGS=--release holds both configurations to the release bars.
SIGNOFF_FLAGS ?=
SUB_MAKE := $(MAKE) --no-print-directory
CLOCK_LINES := $(BUILD)/route/clock_slow.txt $(BUILD)/route/clock_fast.txt
ECO_CLOCK_LINES := $(ECO_FINAL_DIR)/clock_slow.txt $(ECO_FINAL_DIR)/clock_fast.txt
SIGNOFF_STEPS := \
    "base layout and views|$(SUB_MAKE) final views" \
    "ECO layout and views|$(SUB_MAKE) eco eco-views" \
    "sign-off of base and ECO, 115 MHz|$(SUB_MAKE) signoff-pair PAIR='$(SIGNOFF) $(ECO_SIGNOFF)'" \
    "sign-off of base and ECO, 130 MHz|$(SUB_MAKE) signoff-pair PAIR='$(SIGNOFF_130) $(ECO_SIGNOFF_130)'" \
    "scan shift, routed base|$(SUB_MAKE) scan-sim NETLIST=$(FINAL_DIR)/$(DESIGN).v SCAN_DIR=build/scan-sim/$(CONFIG)" \
    "scan shift, routed ECO|$(SUB_MAKE) scan-sim NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v CHAINS=$(ECO_CHAINS) SCAN_DIR=build/scan-sim/$(ECO)" \
    "clock gates, routed base|$(SUB_MAKE) gate-netlist-check NETLIST=$(FINAL_DIR)/$(DESIGN).v" \
    "clock gates, routed ECO|$(SUB_MAKE) gate-netlist-check NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v" \
    "unknowns after reset, routed base|$(SUB_MAKE) xcheck NETLIST=$(FINAL_DIR)/$(DESIGN).v XCHECK_DIR=build/xcheck/$(CONFIG)" \
    "unknowns after reset, routed ECO|$(SUB_MAKE) xcheck NETLIST=$(ECO_FINAL_DIR)/$(DESIGN).v XCHECK_DIR=build/xcheck/$(ECO)" \
    "floorplan, scan and fill, routed base|$(CHECK_FLOORPLAN) --floorplan $(FLOORPLAN_DEF) --chains $(CHAINS) $(FINAL_DEF)" \
    "floorplan, scan and fill, routed ECO|$(CHECK_FLOORPLAN) --floorplan $(FLOORPLAN_DEF) --chains $(ECO_CHAINS) $(ECO_FINAL_DEF)" \
    "clock at the port registers, base|python3 scripts/clock_figures.py $(CLOCK_LINES)" \
    "clock at the port registers, ECO|python3 scripts/clock_figures.py $(ECO_CLOCK_LINES)" \
    "ECO cells, macros and DMA registers|python3 scripts/eco_check.py $(FINAL_DEF) $(ECO_FINAL_DEF) --budget 0 --frozen '^u_dma\\.'"

signoff:
	@mkdir -p $(STEPS_DIR)
	@rm -f $(STEPS_DIR)/verdicts.txt
	@start=$$(date +%s); failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    name=$${step%%|*}; command=$${step#*|}; log=$(STEPS_DIR)/$$(echo "$$name" | tr -c 'A-Za-z0-9\n' '_').log; \
	    begin=$$(date +%s); \
	    if eval "$$command" > $$log 2>&1; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	    detail=$$(grep -E '^SIGNOFF |^eco check: [0-9]|passed in|checks passed|failed:|^clock: ' $$log | tail -1); \
	    printf '%-4s %-40s %5d s  %s\n' $$verdict "$$name" $$(( $$(date +%s) - begin )) "$$detail" | tee -a $(STEPS_DIR)/verdicts.txt; \
	done; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$([ $$failed = 0 ] && echo passed || echo failed)" | tee -a $(STEPS_DIR)/verdicts.txt; \
	exit $$failed

# The base and ECO configurations of one grade run side by side, each on
# half the jobs, and the pair passes when both print SIGNOFF PASS.
.PHONY: signoff-pair
signoff-pair:
	@test -n "$(PAIR)" || { echo "signoff-pair: name two configurations in PAIR"; exit 1; }
	@for config in $(PAIR); do \
	    signoff run $$config $(SIGNOFF_FLAGS) -j $$(( $(SIGNOFF_JOBS) / 2 )) > build/signoff/$$(basename $$config .toml).log 2>&1 & \
	done; wait; \
	passed=0; for config in $(PAIR); do \
	    log=build/signoff/$$(basename $$config .toml).log; cat $$log; \
	    tail -1 $$log | grep -q '^SIGNOFF PASS' && passed=$$(( passed + 1 )); \
	done; \
	test $$passed = $(words $(PAIR))

deck:
	signoff run signoff/$(CONFIG)-deck.toml --only drc --out build/signoff/$(CONFIG)-deck -j 6
	signoff run signoff/$(ECO)-deck.toml --only drc --out build/signoff/$(ECO)-deck -j 6

# CI
CI_STEPS := model synth equiv-synth floorplan place equiv early check scan-sim xcheck xcheck-placed bench eco-bench compact-place

# The compact derivative's synthesis, placement and their checks.
.PHONY: compact-place
compact-place:
	@$(SUB_MAKE) OUTLINE=compact synth floorplan place equiv early check scan-sim xcheck-placed

ci:
	@for step in $(CI_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	    echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	done

clean:
	rm -rf $(BUILD) build/signoff/$(CONFIG)-early build/signoff/$(CONFIG)-early-130 build/signoff/bench
include checks.mk
