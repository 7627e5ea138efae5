# Akita-CCA build

BUILD_DIR ?= build/flow
DESIGN_JSON ?= design.json
GRADE_DIR := build/flow/grade
OPENROAD := openroad -exit -no_init -threads 4
YOSYS := yosys
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_1P_64x64_c2_bm_bist
STAMPS := $(BUILD_DIR)/stamps
export BUILD_DIR

design_field = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN_JSON) $(1)))
DESIGN_TOP = $(call design_field,top)
DESIGN_FILES = $(call design_field,files)

KIT_VIEWS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/$(SRAM).lef $(wildcard $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_*_1p*V_*.lib) \
	$(wildcard $(KIT)/sg13g2_sram/lib/$(SRAM)_*.lib)
SESSION := flow/lib/open.tcl flow/akita_cca/setup.tcl $(GRADE_DIR)/grade.tcl
CONSTRAINTS := flow/lib/constraints.tcl flow/lib/parasitics.tcl constraints/akita_cca_func.sdc constraints/akita_cca_shift.sdc

.PHONY: all grade synth floorplan pdn place cts global-route route eco final handoff ci-flow check-floorplan clean-flow FORCE ci signoff
.DELETE_ON_ERROR:

all: check-floorplan

# Rewrite a stage's stamp only when the content of its inputs or the tools change
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); $(YOSYS) -V; openroad -version; } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Grade
grade: $(GRADE_DIR)/grade.tcl

build/flow/stamps/grade.hash: scripts/grade/grade.py $(KIT_VIEWS) FORCE
	$(stamp)

$(GRADE_DIR)/grade.tcl: build/flow/stamps/grade.hash
	python3 scripts/grade/grade.py --out $(GRADE_DIR)

# Synthesis
synth: $(BUILD_DIR)/1_synth.odb

$(STAMPS)/synth.hash: $(DESIGN_JSON) $(DESIGN_FILES) flow/lib/synth.tcl flow/akita_cca/setup.tcl $(KIT_VIEWS) FORCE
	$(stamp)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(BUILD_DIR)/reports
	DESIGN_TOP=$(DESIGN_TOP) DESIGN_FILES="$(DESIGN_FILES)" $(YOSYS) -q -l $(BUILD_DIR)/synth.log -c flow/lib/synth.tcl

$(STAMPS)/synth_db.hash: $(BUILD_DIR)/1_synth.v flow/lib/synth_db.tcl $(SESSION) FORCE
	$(stamp)

$(BUILD_DIR)/1_synth.odb: $(STAMPS)/synth_db.hash
	$(OPENROAD) -log $(BUILD_DIR)/synth_db.log flow/lib/synth_db.tcl

# Floorplan, scan flops and power grid
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb

$(STAMPS)/floorplan.hash: $(BUILD_DIR)/1_synth.odb flow/lib/floorplan.tcl flow/akita_cca/floorplan.tcl $(SESSION) $(CONSTRAINTS) FORCE
	$(stamp)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log flow/lib/floorplan.tcl

$(STAMPS)/pdn.hash: $(BUILD_DIR)/2_floorplan.odb flow/lib/pdn.tcl flow/akita_cca/power.tcl $(SESSION) FORCE
	$(stamp)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) -log $(BUILD_DIR)/pdn.log flow/lib/pdn.tcl

# Placement, scan chains and the first timing report
place: $(BUILD_DIR)/4_place.odb

$(STAMPS)/place.hash: $(BUILD_DIR)/3_pdn.odb flow/lib/place.tcl flow/lib/scan.tcl flow/lib/scan_procs.tcl flow/lib/report.tcl \
		flow/akita_cca/clock.tcl $(SESSION) $(CONSTRAINTS) FORCE
	$(stamp)

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) -log $(BUILD_DIR)/place.log flow/lib/place.tcl

# Clock tree and timing repair, at the slow and fast corners
BACK_SESSION := flow/lib/open_corners.tcl flow/lib/stage_report.tcl flow/akita_cca/setup.tcl $(GRADE_DIR)/grade.tcl
cts: $(BUILD_DIR)/5_cts.odb

$(STAMPS)/cts.hash: $(BUILD_DIR)/4_place.odb flow/lib/cts.tcl flow/lib/buffer_chains.tcl flow/lib/clock_levels.tcl flow/lib/clock_latency.tcl flow/akita_cca/clock.tcl \
		flow/akita_cca/clock_tree.tcl $(BACK_SESSION) $(CONSTRAINTS) FORCE
	$(stamp)

$(BUILD_DIR)/5_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD) -log $(BUILD_DIR)/cts.log flow/lib/cts.tcl

# Global routing with antenna repair and fill, then detailed routing of the clock-rule nets and of the signals
global-route: $(BUILD_DIR)/6_1_global_route.odb
route: $(BUILD_DIR)/6_2_route.odb

$(STAMPS)/global_route.hash: $(BUILD_DIR)/5_cts.odb flow/lib/global_route.tcl flow/lib/buffer_chains.tcl flow/akita_cca/clock.tcl $(BACK_SESSION) \
		$(CONSTRAINTS) FORCE
	$(stamp)

$(BUILD_DIR)/6_1_global_route.odb: $(STAMPS)/global_route.hash
	$(OPENROAD) -log $(BUILD_DIR)/global_route.log flow/lib/global_route.tcl

$(STAMPS)/route.hash: $(BUILD_DIR)/6_1_global_route.odb flow/lib/route.tcl flow/lib/clock_route.tcl flow/lib/extract.tcl flow/akita_cca/clock.tcl $(BACK_SESSION) \
		$(CONSTRAINTS) FORCE
	$(stamp)

$(BUILD_DIR)/6_2_route.odb: $(STAMPS)/route.hash
	ROUTE_PASS=clock $(OPENROAD) -log $(BUILD_DIR)/route_clock.log flow/lib/route.tcl
	ROUTE_PASS=signal $(OPENROAD) -log $(BUILD_DIR)/route.log flow/lib/route.tcl

# Timing ECO on the routed layout, in three rounds: each later round repairs timing on the round before's extraction
eco: $(BUILD_DIR)/6_3_eco.odb

$(STAMPS)/eco.hash: $(BUILD_DIR)/6_2_route.odb flow/lib/eco.tcl flow/lib/eco_repeaters.tcl flow/lib/eco_antenna.tcl flow/lib/clock_route.tcl flow/lib/extract.tcl flow/akita_cca/clock.tcl \
		$(BACK_SESSION) $(CONSTRAINTS) FORCE
	$(stamp)

$(BUILD_DIR)/6_3_eco.odb: $(STAMPS)/eco.hash
	ECO_ROUND=1 $(OPENROAD) -log $(BUILD_DIR)/eco_1.log flow/lib/eco.tcl
	ECO_ROUND=2 $(OPENROAD) -log $(BUILD_DIR)/eco_2.log flow/lib/eco.tcl
	ECO_ROUND=3 $(OPENROAD) -log $(BUILD_DIR)/eco_3.log flow/lib/eco.tcl

# Final database, DEF, netlist, parasitics and GDS
final: $(BUILD_DIR)/6_final.gds

$(STAMPS)/final.hash: $(BUILD_DIR)/6_3_eco.odb flow/lib/extract.tcl flow/lib/finish.tcl flow/lib/stream_gds.py flow/akita_cca/clock.tcl \
		$(BACK_SESSION) $(CONSTRAINTS) FORCE
	$(stamp)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.hash
	$(OPENROAD) -log $(BUILD_DIR)/final.log flow/lib/finish.tcl

PYTHON_EXE ?= python3

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	$(PYTHON_EXE) flow/lib/stream_gds.py $(BUILD_DIR)/6_final.def $@ $(DESIGN_TOP)

# Hand-off views of the final database, each corner and session kind in an OpenROAD session of its own
RUN_NAME ?= $(notdir $(BUILD_DIR))
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCRIPTS := flow/lib/handoff.tcl flow/lib/handoff_sdc.tcl flow/lib/handoff_derate.py flow/lib/handoff_models.py \
	flow/lib/handoff_lef.py flow/lib/handoff_manifest.py flow/lib/handoff_repeatable.py
HANDOFF_FINAL := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(foreach corner,slow typ fast,$(BUILD_DIR)/6_final_$(corner).spef)
handoff: $(HANDOFF)/akita_cca.lef

$(BUILD_DIR)/6_final_%.spef: $(BUILD_DIR)/6_final.odb ;

$(STAMPS)/handoff.hash: $(HANDOFF_FINAL) $(HANDOFF_SCRIPTS) $(SESSION) $(CONSTRAINTS) $(wildcard $(GRADE_DIR)/lib/*.lib) \
		/opt/signoff/sdc.tcl FORCE
	$(stamp)

$(HANDOFF)/akita_cca.lef: $(STAMPS)/handoff.hash
	@rm -rf $(HANDOFF) $(HANDOFF_WORK) && mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@for lib in $(GRADE_DIR)/lib/*.lib; do for side in late early; do \
		python3 flow/lib/handoff_derate.py $$lib $(HANDOFF_WORK)/$$(basename $$lib .lib)_$$side.lib \
			--grade $(GRADE_DIR)/grade.tcl --side $$side || exit 1; \
	done; done
	@for corner in slow typ fast; do for session in views late graded; do \
		HANDOFF_CORNER=$$corner HANDOFF_SESSION=$$session $(OPENROAD) -log $(BUILD_DIR)/handoff_$${corner}_$$session.log \
			flow/lib/handoff.tcl > /dev/null || { tail -5 $(BUILD_DIR)/handoff_$${corner}_$$session.log; exit 1; }; \
		! grep -E '^\[(WARNING|ERROR) ' $(BUILD_DIR)/handoff_$${corner}_$$session.log || exit 1; \
		grep '^handoff:' $(BUILD_DIR)/handoff_$${corner}_$$session.log; \
	done; done
	@for corner in $(HANDOFF_CORNERS); do \
		python3 flow/lib/handoff_models.py --corner $$corner --pins $(HANDOFF)/akita_cca_pins.csv \
			--late $(HANDOFF_WORK)/akita_cca_$${corner}_late.lib --graded $(HANDOFF_WORK)/akita_cca_$${corner}_graded.lib \
			--outputs $(HANDOFF_WORK)/outputs_$${corner%%_*}.txt --bounds $(HANDOFF_WORK)/bounds_$${corner%%_*}.txt \
			--figures $(HANDOFF_WORK)/figures_$${corner%%_*}.txt \
			--out-late $(HANDOFF)/akita_cca_$${corner}_late.lib --out-early $(HANDOFF)/akita_cca_$${corner}_early.lib || exit 1; \
	done
	python3 flow/lib/handoff_lef.py $(HANDOFF_WORK)/akita_cca_abstract.lef $@ --port-pins $(HANDOFF_WORK)/port_pins.txt \
		--clocks $(HANDOFF_WORK)/clock_ports.txt --cell-lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
		--cell-lef $(KIT)/sg13g2_sram/lef/$(SRAM).lef
	python3 flow/lib/handoff_repeatable.py $(HANDOFF)
	python3 flow/lib/handoff_manifest.py $(HANDOFF) --work $(HANDOFF_WORK) --run $(RUN_NAME) --corners "$(HANDOFF_CORNERS)" \
		--copy-manifest runs/handoff_manifest.txt --copy-figures runs/handoff_figures.txt

# Checks on the placed design
$(STAMPS)/checks.hash: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/4_place.odb flow/lib/check_design.tcl flow/lib/scan_procs.tcl scripts/check_floorplan.tcl $(SESSION) \
		$(CONSTRAINTS) FORCE
	$(stamp)

$(BUILD_DIR)/reports/checks.txt: $(STAMPS)/checks.hash
	@for mode in func shift; do \
		CHECK_MODE=$$mode $(OPENROAD) -log $(BUILD_DIR)/check_$$mode.log flow/lib/check_design.tcl || exit 1; \
		! grep -E '^\[(WARNING|ERROR) STA-[0-9]+\]' $(BUILD_DIR)/check_$$mode.log || \
			{ echo "check: FAIL  $$mode: the constraints name an object that does not exist"; exit 1; }; \
	done
	$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log scripts/check_floorplan.tcl
	@grep -h '^check:' $(BUILD_DIR)/check_func.log $(BUILD_DIR)/check_shift.log $(BUILD_DIR)/check_floorplan.log > $@

check-floorplan ci-flow: $(BUILD_DIR)/reports/checks.txt
	@cat $(BUILD_DIR)/reports/synth_summary.txt $(BUILD_DIR)/reports/place_summary.txt

clean-flow:
	rm -rf $(BUILD_DIR)

# Landing checks: bench checks on the RTL beside the flow through placement, then the early sign-off
ci:
	CI_FUNCTION_CHECKS=lock,design,bench,coverage,mutants bash scripts/ci.sh

# Whole sign-off: the command on the final layout, then the project's own checks.
# The supply feed points are regenerated from the final grid and must equal the committed ones.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
signoff: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/handoff/akita_cca.lef
	DB=$(BUILD_DIR)/6_final.odb OUT=$(BUILD_DIR)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	@cmp -s $(BUILD_DIR)/power_sources.toml signoff/akita_cca_power.toml || \
		{ echo "signoff: FAIL  signoff/akita_cca_power.toml differs from the final grid; copy $(BUILD_DIR)/power_sources.toml"; exit 1; }
	signoff run signoff/akita_cca.toml -D stage=$(BUILD_DIR)/6_final -j 8 $(SIGNOFF_ARGS); \
		status=$$?; scripts/own/run_all.sh $(BUILD_DIR) || status=1; exit $$status

