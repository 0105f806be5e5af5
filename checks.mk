# SCAN SHIFT AND RESET CHECKS
# NETLIST given on the command line is the gate netlist under test (the
# routed one, say). Without it scan-sim takes a netlist written from the
# placed DEF, and xcheck runs the RTL.
.PHONY: scan-sim xcheck

CHECK_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST))
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

# The verdict is the testbench's closing line as well as the exit code, so
# a run that stops early does not pass.
define check_run
	@start=$$(date +%s); \
	$(call sim_check,$(1),$(2),$(3)) $(4) > $(5) 2>&1; status=$$?; \
	grep -E '^(scan|xcheck|gate|gatenet): ' $(5); \
	if [ $$status -ne 0 ] || ! grep -qx '$(6)' $(5); then \
	    grep -v -E '^(scan|xcheck|gate|gatenet): ' $(5) | tail -10; echo "$@: failed, see $(5)"; exit 1; \
	fi; \
	echo "$@: passed in $$(( $$(date +%s) - start )) s"
endef

# SCAN SHIFT
SCAN_DIR := build/scan-sim/$(CONFIG)-placed
SCAN_NETLIST := $(or $(CHECK_NETLIST),$(SCAN_DIR)/$(DESIGN).v)

scan-sim:
	@mkdir -p $(SCAN_DIR)
	@test -s $(CHAINS) || { echo "scan-sim: no chain list $(CHAINS)"; exit 1; }
ifeq ($(CHECK_NETLIST),)
	@test -s $(PLACED_DEF) || { echo "scan-sim: no placed layout $(PLACED_DEF)"; exit 1; }
	@LAYOUT_DEF=$(PLACED_DEF) LAYOUT_NETLIST=$(SCAN_NETLIST) $(PNR) scripts/layout_netlist.tcl \
	    > $(SCAN_DIR)/netlist.log 2>&1 || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }
endif
	@test -s $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@echo "scan-sim: $(SCAN_NETLIST)"
	@python3 scripts/scan_chains.py $(CHAINS) > $(SCAN_DIR)/chains.args
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_NETLIST) tb/scan_tb.sv > $(SCAN_DIR)/files.f
	$(call check_run,scan_tb,$(SCAN_DIR)/files.f,gates,$$(cat $(SCAN_DIR)/chains.args),$(SCAN_DIR)/scan.log,scan: every chain passed)

# UNKNOWNS AFTER RESET
XCHECK_DIR := build/xcheck/$(if $(CHECK_NETLIST),gates,rtl)

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@for file in $(or $(CHECK_NETLIST),$(RTL)); do test -s $$file || { echo "xcheck: no file $$file"; exit 1; }; done
	@echo "xcheck: $(or $(CHECK_NETLIST),RTL)"
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(or $(CHECK_NETLIST),$(RTL)) tb/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	$(call check_run,xcheck_tb,$(XCHECK_DIR)/files.f,$(if $(CHECK_NETLIST),gates,rtl),,$(XCHECK_DIR)/xcheck.log,xcheck: no output unknown after reset)

# The placed netlist that scan-sim wrote is checked for unknowns as well.
.PHONY: xcheck-placed
xcheck-placed:
	@test -s $(SCAN_DIR)/$(DESIGN).v || { echo "xcheck-placed: run scan-sim first"; exit 1; }
	@$(MAKE) --no-print-directory xcheck NETLIST=$(SCAN_DIR)/$(DESIGN).v

# CLOCK GATES ON THE RTL
# Every gate of the gating table stays still in idle, opens in shift, wakes
# on each port event, and the macro enables fall on the first edge of a
# reset in scan mode.
.PHONY: gate-check
GATE_DIR := build/gate-check

gate-check:
	@mkdir -p $(GATE_DIR)
	@for file in $(RTL); do test -s $$file || { echo "gate-check: no file $$file"; exit 1; }; done
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL) tb/gate_tb.sv > $(GATE_DIR)/files.f
	$(call check_run,gate_tb,$(GATE_DIR)/files.f,rtl,,$(GATE_DIR)/gate.log,gate: every check passed)

CI_STEPS += gate-check

# ECO CHECK ON BAD INPUTS
# The ECO check runs on small DEFs made for each of its rules, and the spare
# sites check on small patch reports and settings; each must pass the good
# ones and fail every bad one.
.PHONY: eco-check-inputs
eco-check-inputs:
	@python3 tests/eco_check_inputs.py
	@python3 tests/spare_sites_inputs.py

CI_STEPS += eco-check-inputs

# PRUNE TERM AND BEAM LOOP PATHS
# The worst setup (slow) and hold (fast) path through each base net that the
# ECO hands to a spare, and into the beam loop's registers (best, threshold,
# accumulators), on the routed base and on the ECO, with the views' SPEF of
# that corner; on the ECO also through the output of every spare it uses.
# Run after make views and make eco-views.
.PHONY: eco-paths
ECO_PATHS_DIR := $(ECO_BUILD)/paths
BEAM_LOOP_ENDS := u_beam.best_score*/D u_beam.threshold*/D u_beam.group_score*/D
eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@replaced=$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["replaced"]))' $(ECO_BUILD)/eco/patch.json) \
	    && test -n "$$replaced" || { echo "eco-paths: no replaced nets in $(ECO_BUILD)/eco/patch.json"; exit 1; }; \
	spares=$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["new_nets"]))' $(ECO_BUILD)/eco/patch.json); \
	for revision in $(BUILD) $(ECO_BUILD); do \
	    nets="$$replaced"; [ $$revision = $(ECO_BUILD) ] && nets="$$replaced $$spares"; \
	    for corner in slow fast; do \
	        log=$(ECO_PATHS_DIR)/$$(basename $$revision)_$$corner.log; \
	        PATH_CORNER=$$corner PATH_DB=$$revision/final/$(DESIGN).odb PATH_SPEF=$$revision/views/$(DESIGN)_$$corner.spef \
	            PATH_NETS="$$nets" PATH_ENDS="$(BEAM_LOOP_ENDS)" SDC=$(SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) scripts/prune_paths.tcl > $$log 2>&1 \
	            || { tail -5 $$log; exit 1; }; \
	        test $$(grep -c '^path ' $$log) -eq $$(echo $$nets | wc -w) || { echo "eco-paths: $$log lacks paths"; exit 1; }; \
	        grep -E '^(path|end) ' $$log | sed "s|^|$$(basename $$revision) |"; \
	    done; \
	done

# PICTURE OF THE ECO'S CELLS
# The routed ECO with the spares in yellow and every cell that the base lacks
# or that the patch uses in red, over the macros and a shade of the base's
# cells.
.PHONY: eco-picture
eco-picture:
	@python3 scripts/eco_picture.py $(FINAL_DEF) $(ECO_FINAL_DEF) $(addprefix --lef ,$(MACRO_LEF)) \
	    --patch $(ECO_BUILD)/eco/patch.json --out $(ECO_FINAL_DIR)/eco_cells.png

# ALWAYS-ON POWER
# An estimate at one frame every 10 ms for each routed revision at each
# grade, against the specification's 3.0 mW at 115 MHz and the same limit
# scaled to 3.39 mW at 130 MHz: the idle
# run's activity through the typical corner's power report, and the
# workload energy of the sign-off run of the same revision (make signoff
# first) with the fill's power of make fill-effect added, since the views'
# SPEF counts fill and the sign-off extraction does not. The power report
# runs in OpenROAD: the place-and-route tool's
# report_power gave each flop's clock pin half the internal power that its
# Liberty tables hold.
.PHONY: always-on
ALWAYS_ON_DIR := build/always-on
always-on:
	@mkdir -p $(ALWAYS_ON_DIR)
	@sed 's/CLK_PERIOD = 8\.695;/CLK_PERIOD = 7.692;/' tb/idle_tb.sv > $(ALWAYS_ON_DIR)/idle_tb_130.sv
	@grep -q 'CLK_PERIOD = 7.692;' $(ALWAYS_ON_DIR)/idle_tb_130.sv || { echo "always-on: the idle bench's period was not found"; exit 1; }
	@for revision in $(CONFIG) $(ECO); do for grade in $(GRADES); do \
	    dir=build/$$revision; \
	    if [ $$grade = 130 ]; then \
	        name=$${revision/$(CONFIG)/$(CONFIG)_130}; bench=$(ALWAYS_ON_DIR)/idle_tb_130.sv; sdc=$(SDC_130); fill_json=fill_power_130.json; limit=3.39; \
	    else \
	        name=$$revision; bench=tb/idle_tb.sv; sdc=$(SDC_115); fill_json=fill_power.json; limit=3.0; \
	    fi; \
	    out=$(ALWAYS_ON_DIR)/$$name; mkdir -p $$out; \
	    report=build/signoff/$$name/report.json; \
	    test -s $$report || { echo "always-on: no sign-off report $$report (run make signoff)"; exit 1; }; \
	    test -s $$dir/final/$(DESIGN).v || { echo "always-on: no routed netlist in $$dir/final"; exit 1; }; \
	    printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $$dir/final/$(DESIGN).v $$bench > $$out/files.f; \
	    $(call sim_idle,$$out/files.f) +vcd=$$out/idle.vcd > $$out/idle.log 2>&1 \
	        && grep -qx 'idle: window dumped' $$out/idle.log || { tail -10 $$out/idle.log; echo "always-on: idle run of $$name failed"; exit 1; }; \
	    grep '^idle: window to' $$out/idle.log; \
	    QT_QPA_PLATFORM=offscreen POWER_DEF=$$dir/final/$(DESIGN).def POWER_SPEF=$$dir/views/$(DESIGN)_typ.spef POWER_SCOPE=idle_tb/dut \
	        POWER_VCD=$$out/idle.vcd SDC=$$sdc LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	        openroad -no_splash -exit scripts/idle_power.tcl > $$out/power.log 2>&1 || { tail -10 $$out/power.log; exit 1; }; \
	    grep -q '^Annotated' $$out/power.log || { echo "always-on: no activity was annotated for $$name"; exit 1; }; \
	    rm -f $$out/idle.vcd; \
	    echo "always-on: $$name"; grep '^idle flops' $$out/power.log; \
	    fill=build/fill-effect/$$revision/$$fill_json; \
	    test -s $$fill || { echo "always-on: no fill power $$fill (run make fill-effect)"; exit 1; }; \
	    python3 scripts/always_on.py $$out/power.log $$report --frames tests/cases/workload/meta.hex --fill-power $$fill --limit-mw $$limit || exit 1; \
	done; done

# ARC PINS IN THE LANE GATES
# Whenever an arc memory pin register of a lane is high, its gate is open
# through another term of the enable (the token clear that every arc load
# starts, or the pass), so the arc terms change no gated edge.
.PHONY: arc-clear-check
ARC_CLEAR_DIR := build/arc-clear

arc-clear-check:
	@mkdir -p $(ARC_CLEAR_DIR)
	@for file in $(RTL); do test -s $$file || { echo "arc-clear-check: no file $$file"; exit 1; }; done
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(RTL) tb/arc_clear_tb.sv > $(ARC_CLEAR_DIR)/files.f
	$(call check_run,arc_clear_tb,$(ARC_CLEAR_DIR)/files.f,rtl,,$(ARC_CLEAR_DIR)/arc_clear.log,arcclear: every arc pin cycle is covered by another gate term ([0-9]* cycles))
	@grep '^arcclear: ' $(ARC_CLEAR_DIR)/arc_clear.log | grep -v ', cycle [0-9]*$$'

CI_STEPS += arc-clear-check

# SPARE CELL LIST
# Written into doc/ for the integration notes, from the routed base and the
# ECO's patch report.
.PHONY: spare-list
spare-list:
	@python3 scripts/spare_list.py $(FINAL_DIR)/$(DESIGN).v $(FINAL_DEF) $(addprefix --liberty ,$(LIBERTY)) \
	    --patch $(ECO_BUILD)/eco/patch.json --csv doc/spare_cells.csv --summary doc/spare_cells.rst

# LAYERS OF THE STEPPING
# The GDS layers whose shapes differ between the routed base and the routed
# ECO, fill included.
.PHONY: eco-layers
eco-layers:
	@python3 scripts/eco_layers.py $(FINAL_GDS) $(ECO_FINAL_GDS)

# DENSITY FIGURES
# Each layer's global density and its lowest and highest window on both
# filled GDS files. The rules themselves are judged by the sign-off
# command's density run (signoff/kws_decoder-density.toml).
.PHONY: density
density:
	@for gds in $(FINAL_GDS) $(ECO_FINAL_GDS); do \
	    test -s $$gds || { echo "density: no GDS $$gds"; exit 1; }; \
	    python3 scripts/density_report.py $$gds --jobs 4 --json $$(dirname $$gds)/density.json \
	        > $$(dirname $$gds)/density.txt || exit 1; \
	    cat $$(dirname $$gds)/density.txt; \
	done

# FILL PICTURE
# The filled base from its GDS, for the README (runs/layout.png).
.PHONY: fill-picture
fill-picture:
	@test -s $(FINAL_GDS) || { echo "fill-picture: no GDS $(FINAL_GDS)"; exit 1; }
	@QT_QPA_PLATFORM=offscreen python3 scripts/fill_picture.py $(FINAL_GDS) --out $(FINAL_DIR)/$(DESIGN)_fill.png

# DENSITY RULES
# The sign-off command's run with the kit's density rules on each filled
# GDS, apart from make signoff, since each takes about half an hour. The
# global TopMetal2 rule (TM2.c) is the chip's and stands in signoff/pending,
# so a run passes with no check failed.
.PHONY: density-rules
density-rules:
	@mkdir -p build/signoff
	@for revision in $(CONFIG) $(ECO); do \
	    log=build/signoff/density-$$revision.log; \
	    signoff run signoff/$(CONFIG)-density.toml -D build=build/$$revision --only drc \
	        --out build/signoff/density-$$revision -j 4 > $$log 2>&1; \
	    grep -E '^[A-Z]+ +drc|^ +(fail|open|pending)|^SIGNOFF' $$log; \
	    grep -q '^SIGNOFF ' $$log || { echo "density-rules: the run of $$revision gave no verdict"; exit 1; }; \
	    if grep -q '^FAIL' $$log; then echo "density-rules: $$revision failed"; exit 1; fi; \
	done

# FILL IN THE EXTRACTION
# One net's capacitance with and without fill shapes beside it, by the
# flow's extraction and by OpenROAD's, which the sign-off command runs.
.PHONY: fill-extraction
FILL_EXTRACTION_DIR := build/fill-extraction

fill-extraction:
	@mkdir -p $(FILL_EXTRACTION_DIR)/flow $(FILL_EXTRACTION_DIR)/openroad
	@python3 scripts/fill_extraction.py $(FINAL_DEF) --out $(FILL_EXTRACTION_DIR)/rects.txt
	@FILL_DEF=$(FINAL_DEF) FILL_RECTS=$(FILL_EXTRACTION_DIR)/rects.txt FILL_OUT=$(FILL_EXTRACTION_DIR)/flow \
	    $(PNR) scripts/fill_extraction.tcl > $(FILL_EXTRACTION_DIR)/flow/extraction.log 2>&1 \
	    || { tail -20 $(FILL_EXTRACTION_DIR)/flow/extraction.log; exit 1; }
	@FILL_DEF=$(FINAL_DEF) FILL_RECTS=$(FILL_EXTRACTION_DIR)/rects.txt FILL_OUT=$(FILL_EXTRACTION_DIR)/openroad \
	    openroad -no_splash -threads $(THREADS) -exit scripts/fill_extraction.tcl > $(FILL_EXTRACTION_DIR)/openroad/extraction.log 2>&1 \
	    || { tail -20 $(FILL_EXTRACTION_DIR)/openroad/extraction.log; exit 1; }
	@python3 scripts/fill_extraction.py --rects $(FILL_EXTRACTION_DIR)/rects.txt \
	    --compare $(FILL_EXTRACTION_DIR)/flow $(FILL_EXTRACTION_DIR)/openroad

# FILL AND THE SIGN-OFF FIGURES
# The sign-off extraction does not count fill (run 28). For each revision
# the timer lists every endpoint's slack with the flow's parasitics of the
# filled layout and of the same layout with its metal fill taken out, at
# each grade's constraints, and each endpoint's loss is added to the
# sign-off command's own slack of that endpoint, at both grades. The added
# capacitance times each grade's workload activity gives the fill's power.
.PHONY: fill-effect
FILL_EFFECT_DIR := build/fill-effect

fill-effect:
	@for revision in $(CONFIG) $(ECO); do \
	    dir=build/$$revision/final; out=$(FILL_EFFECT_DIR)/$$revision; mkdir -p $$out; \
	    signoff_115=build/signoff/$$revision; signoff_130=build/signoff/$${revision/$(CONFIG)/$(CONFIG)_130}; \
	    for folder in $$signoff_115 $$signoff_130; do \
	        test -s $$folder/report.json || { echo "fill-effect: no sign-off report $$folder/report.json"; exit 1; }; \
	    done; \
	    FILL_DB=$$dir/$(DESIGN).odb FILL_OUT=$$out SDC=$(SDC) SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	        $(PNR) scripts/unfilled_parasitics.tcl > $$out/unfilled.log 2>&1 || { tail -10 $$out/unfilled.log; exit 1; }; \
	    grep '^fill shapes taken out' $$out/unfilled.log; \
	    for tag in func func_130 shift; do for corner in slow fast; do \
	        sdc=constraints/$$tag.sdc; \
	        FILL_CORNER=$$corner FILL_DEF=$$dir/$(DESIGN).def FILL_SDC=$$sdc FILL_SPEF=$$dir/$(DESIGN)_$$corner.spef \
	            FILL_OUT=$$out/$${tag}_$${corner}_filled LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	            openroad -no_splash -threads 1 -exit scripts/fill_timing.tcl > $$out/$${tag}_$${corner}_filled.log 2>&1 & \
	        FILL_CORNER=$$corner FILL_DEF=$$dir/$(DESIGN).def FILL_SDC=$$sdc FILL_SPEF=$$out/unfilled_$$corner.spef \
	            FILL_OUT=$$out/$${tag}_$${corner}_unfilled LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	            openroad -no_splash -threads 1 -exit scripts/fill_timing.tcl > $$out/$${tag}_$${corner}_unfilled.log 2>&1 & \
	    done; done; wait; \
	    for log in $$out/*_filled.log $$out/*_unfilled.log; do \
	        grep -q '^worst setup' $$log || { tail -10 $$log; echo "fill-effect: $$log did not finish"; exit 1; }; \
	    done; \
	    echo "fill-effect: $$revision at 115 MHz"; \
	    python3 scripts/fill_effect.py $$out --signoff $$signoff_115 --func func --json $$out/fill_effect.json || exit 1; \
	    echo "fill-effect: $$revision at 130 MHz"; \
	    python3 scripts/fill_effect.py $$out --signoff $$signoff_130 --func func_130 --json $$out/fill_effect_130.json || exit 1; \
	    for grade in 115 130; do \
	        folder=$$signoff_115; suffix=; [ $$grade = 130 ] && { folder=$$signoff_130; suffix=_130; }; \
	        activity=$$folder/activity/activity.tcl; \
	        test -s $$activity || { echo "fill-effect: no workload activity $$activity"; exit 1; }; \
	        echo "fill-effect: $$revision, fill power at $$grade MHz"; \
	        python3 scripts/fill_power.py $$dir/$(DESIGN)_slow.spef $$out/unfilled_slow.spef --activity $$activity \
	            --report $$folder/report.json --json $$out/fill_power$$suffix.json || exit 1; \
	    done; \
	done

# CLOCK GATES ON A GATE NETLIST
# The gating table checked at the pins of every clock gate cell of a flat
# netlist (the routed base by default). The cell list comes from the netlist
# itself, so a gate that is missing, renamed or extra fails the bench. A
# netlist named after the design takes the name of its revision's folder.
.PHONY: gate-netlist-check
GATE_NETLIST := $(or $(CHECK_NETLIST),$(FINAL_DIR)/$(DESIGN).v)
GATE_NETLIST_DIR := build/gate-netlist/$(basename $(notdir $(patsubst %/final/$(DESIGN).v,%.v,$(GATE_NETLIST))))

gate-netlist-check:
	@mkdir -p $(GATE_NETLIST_DIR)
	@test -s $(GATE_NETLIST) || { echo "gate-netlist-check: no netlist $(GATE_NETLIST)"; exit 1; }
	@echo "gate-netlist-check: $(GATE_NETLIST)"
	@python3 scripts/gate_list.py $(GATE_NETLIST) --top $(DESIGN) > $(GATE_NETLIST_DIR)/gate_cells.svh
	@printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(GATE_NETLIST) +incdir+$(GATE_NETLIST_DIR) tb/gate_netlist_tb.sv > $(GATE_NETLIST_DIR)/files.f
	$(call check_run,gate_netlist_tb,$(GATE_NETLIST_DIR)/files.f,gates,,$(GATE_NETLIST_DIR)/gate_netlist.log,gatenet: every gate passed)
