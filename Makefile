# lss_scheduler build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

DESIGN := lss_scheduler
ENGINES ?= 4
THREADS ?= 4

# Kit, where the machine installs it
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
LEF_DIR := $(PLATFORM)/lef
VTS := RVT LVT SLVT
MACROS := fakeram_256x64 fakeram7_128x64 fakeram7_64x256

# Every Liberty file of the three flavours, for the approved list
CELL_LIBS := $(sort $(foreach vt,$(VTS),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_*.lib $(LIB_DIR)/asap7sc7p5t_*_$(vt)_*.lib.gz)))

# Slow corner for synthesis, macros last
SLOW_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
	SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_LIB_FILES := $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(SLOW_GROUPS)))) \
	$(MACROS:%=$(LIB_DIR)/%.lib)
SYNTH_LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACROS:%=$(LEF_DIR)/%.lef)

# Project files
RTL_FILES := $(sort $(wildcard rtl/*.v))
FLOW_SETTINGS := $(filter-out $(wildcard flow/[0-9]_*.tcl),$(wildcard flow/*.tcl))

# Build folders and the names that the layout stages read
BUILD := build
LIB_OUT := $(BUILD)/lib
TEST_DIR := $(BUILD)/test
export DESIGN_DIR := $(BUILD)/$(DESIGN)
export NETLIST := $(DESIGN_DIR)/1_synth.v
export SDC := constraints/func.sdc
export APPROVED := $(LIB_OUT)/approved.txt
export THREADS
DONT_USE := $(LIB_OUT)/dont_use.txt
CENSUS_NETLIST ?= $(NETLIST)

STAGE := scripts/stage.sh
export STAMP_DIR := $(BUILD)/stamps
KEEP_MODULES ?=
UNITS := $(filter-out $(DESIGN) clock_gate sram_%,$(basename $(notdir $(RTL_FILES))))

include tools/flow.mk

.DEFAULT_GOAL := all
.PHONY: all cells synth synth-units floorplan place equiv census model test-cell-list test-census test-guards test clean \
	check-floorplan test-check-floorplan bench early ci ci-tools ci-test ci-bench ci-synth ci-place ci-check-floorplan \
	ci-guards ci-equiv ci-early \
	tool-versions

all: place census

# Stages
cells:
	@$(STAGE) cells "scripts/cell_list.tcl $(CELL_LIBS)" "$(APPROVED) $(LIB_OUT)/banned.txt $(DONT_USE)" \
		"tclsh scripts/cell_list.tcl -out $(LIB_OUT) $(LIB_DIR)"

synth: cells
	@mkdir -p $(DESIGN_DIR)
	@$(STAGE) synth "$(SYNTH_SCRIPT) $(SDC) $(DONT_USE) $(RTL_FILES) $(SYNTH_LIB_FILES) $(SYNTH_LEF_FILES)" \
		"$(NETLIST) $(SYNTH_STAGES)/hints.lec" '$(SYNTH_RECIPE)'

# Count cells by unit in a separate run that keeps the units apart; its netlist is not used
synth-units: DESIGN_DIR := $(BUILD)/$(DESIGN)/units
synth-units: KEEP_MODULES := $(UNITS)
synth-units: cells
	@mkdir -p $(DESIGN_DIR)
	$(SYNTH_RECIPE)
	@awk '/^===/ { unit = $$2 } / cells$$/ { printf "%-18s %7d %10.1f\n", unit, $$1, $$2 }' \
		$(DESIGN_DIR)/synth/cells.txt | tee $(DESIGN_DIR)/units.txt

floorplan: synth
	@$(STAGE) floorplan "flow/2_floorplan.tcl $(FLOW_SETTINGS) $(NETLIST) $(SDC) $(APPROVED)" \
		"$(DESIGN_DIR)/2_floorplan.odb $(DESIGN_DIR)/2_floorplan.def" '$(FLOORPLAN_RECIPE)'

place: floorplan
	@$(STAGE) place "flow/3_place.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/2_floorplan.odb $(SDC) $(APPROVED)" \
		"$(DESIGN_DIR)/3_place.odb $(DESIGN_DIR)/3_place.def $(DESIGN_DIR)/3_place.v" '$(PLACE_RECIPE)'

# Checks
equiv: place
	@$(EQUIV_RECIPE)

census: cells
	python3 scripts/census.py --approved $(APPROVED) --out $(DESIGN_DIR)/census.txt $(CENSUS_NETLIST)

# Protocol models, outside CI
model:
	model/murphi/run.sh
	model/murphi/run.sh --self-test

# Check tests on bad inputs
# expect_failure CASE,MESSAGE,COMMAND
define expect_failure
	@mkdir -p $(TEST_DIR)
	@echo "test: $(1)"
	@if $(3) > $(TEST_DIR)/$(1).log 2>&1; then \
		sed 's/^/  /' $(TEST_DIR)/$(1).log; echo "test: $(1): FAIL, the bad input was accepted"; exit 1; fi
	@if ! grep -q "$(2)" $(TEST_DIR)/$(1).log; then \
		sed 's/^/  /' $(TEST_DIR)/$(1).log; echo "test: $(1): FAIL, rejected without '$(2)'"; exit 1; fi
	@grep -m3 "$(2)" $(TEST_DIR)/$(1).log | sed 's/^/  /'
	@echo "test: $(1): ok, rejected"
endef

test-cell-list:
	$(call expect_failure,cell_list_unparseable,cannot parse cell group,\
		tclsh scripts/cell_list.tcl -out $(TEST_DIR)/cell_list tests/cases/cell_list/unparseable.lib)
	$(call expect_failure,cell_list_unused_rule,rule latch matched no cell,\
		tclsh scripts/cell_list.tcl -out $(TEST_DIR)/cell_list tests/cases/cell_list/no_latch.lib)

test-census:
	@mkdir -p $(TEST_DIR)
	@echo "test: census_clean"
	@python3 scripts/census.py --approved tests/cases/census/approved.txt tests/cases/census/clean.v \
		> $(TEST_DIR)/census_clean.log 2>&1 || { cat $(TEST_DIR)/census_clean.log; exit 1; }
	@echo "test: census_clean: ok, accepted"
	$(call expect_failure,census_banned_cell,AOI311xp33_ASAP7_75t_R is not on the approved list,\
		python3 scripts/census.py --approved tests/cases/census/approved.txt tests/cases/census/banned_cell.v)
	$(call expect_failure,census_slvt_share,SLVT share 66.7% is above the cap,\
		python3 scripts/census.py --approved tests/cases/census/approved.txt tests/cases/census/slvt_share.v)

# Guards of the layout stages, each on one bad input
GUARD_DIR := $(TEST_DIR)/guards
GUARD_CASES := tests/cases/guards

test-guards: place
	@mkdir -p $(GUARD_DIR)
	$(call expect_failure,guard_unmatched_port,constraint warning: .*instr_reday,\
		DESIGN_DIR=$(GUARD_DIR) SDC=$(GUARD_CASES)/unmatched_port.sdc $(PNR_RUN) flow/2_floorplan.tcl)
	$(call expect_failure,guard_unconstrained_output,unconstrained endpoints remain,\
		$(PNR_RUN) $(GUARD_CASES)/unconstrained_output.tcl)
	$(call expect_failure,guard_macro_overlap,overlaps,\
		$(PNR_RUN) $(GUARD_CASES)/macro_overlap.tcl)
	$(call expect_failure,guard_macro_outside,outside the core,\
		$(PNR_RUN) $(GUARD_CASES)/macro_outside.tcl)
	$(call expect_failure,guard_macro_off_grid,off the track grid,\
		$(PNR_RUN) $(GUARD_CASES)/macro_off_grid.tcl)
	$(call expect_failure,guard_supply_open,supply pins are unconnected,\
		$(PNR_RUN) $(GUARD_CASES)/supply_open.tcl)

# Floorplan tables from a DEF, with the kit's macro views
FLOORPLAN_TABLES = python3 scripts/floorplan_tables.py --lef $(MACROS:%=$(LEF_DIR)/%.lef)

# Floorplan tables of a small layout, and of the same without its COMPONENTS section
test-floorplan-tables:
	@mkdir -p $(TEST_DIR)
	@echo "test: floorplan_tables_small"
	@$(FLOORPLAN_TABLES) --out $(TEST_DIR)/floorplan_tables_small.rst -- tests/cases/floorplan_tables/small.def \
		> $(TEST_DIR)/floorplan_tables_small.log 2>&1 || { cat $(TEST_DIR)/floorplan_tables_small.log; exit 1; }
	@echo "test: floorplan_tables_small: ok, accepted"
	$(call expect_failure,floorplan_tables_no_components,no COMPONENTS section,\
		$(FLOORPLAN_TABLES) --out $(TEST_DIR)/floorplan_tables_bad.rst -- tests/cases/floorplan_tables/no_components.def)

# Cone and exception scripts of the change, each on one bad input
test-eco: eco-synth
	$(call expect_failure,eco_cone_unmatched,no register matches dispatch.no_such_register,\
		python3 scripts/eco_cone.py $(ECO_DIR)/1_synth.v --registers tests/cases/eco/unmatched_registers.txt \
		--lef $(SYNTH_LEF_FILES) --sequential $(SEQ_SLOW_LIBS) --out $(TEST_DIR)/eco_cone.tcl)
	$(call expect_failure,eco_frozen_unparsed,cannot parse 'moved,\
		python3 scripts/eco_frozen.py tests/cases/eco/bad_changes.txt --out $(TEST_DIR)/eco_frozen.toml)

test: test-cell-list test-census test-floorplan-tables

# Placed design against the floorplan and scan targets
check-floorplan: place
	openroad -no_init -exit scripts/check_floorplan.tcl

test-check-floorplan: place
	$(call expect_failure,floorplan_pins_moved,instr_valid on the east edge,\
		FLOW_SETTINGS_OVERRIDE=tests/cases/floorplan/instr_pins_east.tcl openroad -no_init -exit scripts/check_floorplan.tcl)

# Sign-off runs, each in a folder of its own
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/bench

# The same checks on the patched copy of release 1.1
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml

eco-bench: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/eco_bench

eco-sim: eco-sources
	DESIGN_JSON=$(ECO_SRC)/design.json SIM_DIR=$(BUILD)/eco/sim tools/sim_bench.sh

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(DESIGN_DIR)/3_place.def --out $(SIGNOFF_OUT)/early

# Landing checks, as .ci/run calls them
ci:
	scripts/ci.sh

ci-tools: tool-versions
ci-test: test test-eco test-guards test-check-floorplan test-hold-census
ci-bench: eco-bench
ci-bench-1.0: BENCH_CHECKS := lock,design,bench
ci-bench-1.0: bench
ci-sim: eco-sim
ci-synth: synth census
ci-place: place
ci-check-floorplan: check-floorplan
ci-guards: place
ci-equiv: equiv
ci-early: early
ci-eco-cone: eco-cone

clean:
	rm -rf $(DESIGN_DIR) $(LIB_OUT) $(TEST_DIR) $(STAMP_DIR)

# Gate-level simulation of the final netlist, or of the NETLIST given on the command line
GATE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(DESIGN_DIR)/6_final.v)
CELL_MODELS = $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v
MACRO_MODELS := $(MACROS:%=tb/macros/%.v)
SCAN_DIR = $(BUILD)/scan/$(basename $(notdir $(GATE_NETLIST)))
XCHECK_DIR = $(BUILD)/xcheck/$(basename $(notdir $(GATE_NETLIST)))
XCHECK_PLUSARGS ?=

# gate_files TARGET,DIR,TESTBENCH: list the netlist, its cell models and the testbench in DIR/files.f
define gate_files
	@test -f $(GATE_NETLIST) || { echo "$(1): error: no netlist $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(2)
	@echo "$(1): $(GATE_NETLIST)"
	@python3 scripts/vt_models.py $(GATE_NETLIST) $(2)/vt_models.v --models $(CELL_MODELS) $(MACRO_MODELS)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(2)/vt_models.v $(GATE_NETLIST) $(3) > $(2)/files.f
endef

.PHONY: scan-shift xcheck test-scan-shift test-xcheck

scan-shift:
	$(call gate_files,scan-shift,$(SCAN_DIR),tb/scan/scan_shift_tb.sv)
	@python3 scripts/scan_chains.py $(GATE_NETLIST) --plusargs $(SCAN_DIR)/chains.f | tee $(SCAN_DIR)/chains.txt
	@$(SCAN_SHIFT_RECIPE)
	@grep -q "all 16 chains passed" $(SCAN_DIR)/scan_shift.log

xcheck:
	$(call gate_files,xcheck,$(XCHECK_DIR),tb/xcheck/xcheck_tb.sv)
	@$(XCHECK_RECIPE)
	@grep -q "no output unknown" $(XCHECK_DIR)/xcheck.log

# Both simulations on broken copies of the same netlist
test-scan-shift:
	@python3 tests/cases/scan/break_chains.py $(GATE_NETLIST) $(TEST_DIR)/scan/swapped.v --mode swap
	$(call expect_failure,scan_shift_swapped,follows scan_in\[15\],\
		$(MAKE) --no-print-directory scan-shift NETLIST=$(TEST_DIR)/scan/swapped.v)
	@python3 tests/cases/scan/break_chains.py $(GATE_NETLIST) $(TEST_DIR)/scan/tied.v --mode tie
	$(call expect_failure,scan_shift_tied,no consistent length and polarity,\
		$(MAKE) --no-print-directory scan-shift NETLIST=$(TEST_DIR)/scan/tied.v)

test-xcheck:
	@python3 tests/cases/xcheck/remove_reset.py $(GATE_NETLIST) $(TEST_DIR)/xcheck/no_reset.v
	$(call expect_failure,xcheck_no_reset,first unknown on s_axi_rdata,\
		$(MAKE) --no-print-directory xcheck NETLIST=$(TEST_DIR)/xcheck/no_reset.v)

# Clock tree, routing, routed repair and finishing
# Finishing reads the repaired database, so fill and the GDS come last.
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
.PHONY: cts route eco finish gds

cts: place
	@$(STAGE) cts "flow/4_cts.tcl tools/hooks/cts.tcl scripts/clock_report.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/3_place.odb $(SDC) $(APPROVED)" \
		"$(DESIGN_DIR)/4_cts.odb $(DESIGN_DIR)/4_cts.def" '$(CTS_RECIPE)'

route: cts
	@$(STAGE) route "flow/5_route.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/4_cts.odb $(SDC) $(APPROVED)" \
		"$(DESIGN_DIR)/5_route.odb $(DESIGN_DIR)/5_route.def" '$(ROUTE_RECIPE)'

eco: route
	@$(STAGE) eco "flow/7_eco.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/5_route.odb $(SDC) $(APPROVED)" \
		"$(DESIGN_DIR)/7_eco.odb $(DESIGN_DIR)/7_eco.def" '$(ECO_RECIPE)'

finish: eco
	@$(STAGE) finish "flow/6_finish.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/7_eco.odb $(SDC) $(APPROVED)" \
		"$(DESIGN_DIR)/6_final.odb $(DESIGN_DIR)/6_final.def $(DESIGN_DIR)/6_final.v $(DESIGN_DIR)/6_final.sdc" \
		'$(FINISH_RECIPE)'

gds: finish
	@$(STAGE) gds "scripts/merge_gds.py $(DESIGN_DIR)/6_final.def $(SYNTH_LEF_FILES) $(GDS_FILES)" \
		"$(DESIGN_DIR)/6_final.gds" '$(GDS_RECIPE)'

# Bump feed points for the static drop, from the power grid stage
bump-sources: floorplan
	python3 scripts/bump_sources.py $(DESIGN_DIR)/bumps.txt --out signoff/$(DESIGN).bumps.toml

# Hold buffers of the routed design by the class of their endpoint
HOLD_DIR := $(DESIGN_DIR)/hold
HOLD_DEF ?= $(DESIGN_DIR)/6_final.def

hold-census: finish
	@mkdir -p $(HOLD_DIR)
	SPEF_DEF=$(HOLD_DEF) SPEF_OUT=$(HOLD_DIR)/final.spef openroad -no_init -no_splash -exit -threads $(THREADS) \
		scripts/handoff_spef.tcl > $(HOLD_DIR)/spef.log 2>&1
	HOLD_DEF=$(HOLD_DEF) HOLD_SPEF_SLOW=$(HOLD_DIR)/final.spef HOLD_SPEF_FAST=$(HOLD_DIR)/final.spef \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/hold_buffers.tcl 2>&1 | tee $(HOLD_DIR)/census.log

test-hold-census: place
	$(call expect_failure,hold_census_no_buffers,holds no hold buffer,\
		HOLD_DEF=$(DESIGN_DIR)/3_place.def HOLD_SPEF_SLOW=none HOLD_SPEF_FAST=none \
		openroad -no_init -no_splash -exit scripts/hold_buffers.tcl)

.PHONY: hold-census test-hold-census

# Clock insertion and skew on the routed design
CLOCK_DEF ?= $(DESIGN_DIR)/6_final.def
CLOCK_LOG ?= $(DESIGN_DIR)/6_final_clocks.log

clock-report: finish
	CLOCK_REPORT_DEF=$(CLOCK_DEF) openroad -no_init -no_splash -exit -threads $(THREADS) \
		scripts/clock_report.tcl 2>&1 | tee $(CLOCK_LOG)

# The whole sign-off from a clean build: the command, then the project's own checks
# Release 1.1, the change on the 1.0 layout, is the product. signoff-1.0 repeats release 1.0's.
signoff:
	RELEASE=1.1 scripts/signoff.sh

signoff-1.0:
	RELEASE=1.0 scripts/signoff.sh

.PHONY: bump-sources clock-report signoff signoff-1.0

# README picture, generated from the changed layout's picture
PICTURE_SOURCE ?= $(ECO_DIR)/6_final.png

readme-picture:
	@test -f $(PICTURE_SOURCE) || { echo "readme-picture: error: no picture $(PICTURE_SOURCE)"; exit 1; }
	@mkdir -p doc/images
	convert $(PICTURE_SOURCE) -resize 640x -colors 48 -strip doc/images/lss_scheduler_routed.png

.PHONY: readme-picture

# Floorplan tables of the notes, from the routed layout or the DEF given on the command line
DEF ?= $(DESIGN_DIR)/6_final.def

floorplan-tables:
	$(FLOORPLAN_TABLES) --out doc/floorplan_tables.rst -- $(DEF)

.PHONY: floorplan-tables test-floorplan-tables

# Hand-off views for chip integration, from the routed folder HANDOFF_SOURCE
# These targets build release 1.0's views. The eco-handoff targets run them on the changed layout.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SOURCE ?= $(DESIGN_DIR)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_SEQ_LIBS := $(foreach vt,$(VTS),$(foreach process,SS TT FF,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(process)_nldm_220123.lib))
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/$(DESIGN)/report.json
SIGNOFF_TIMING ?= $(SIGNOFF_OUT)/$(DESIGN)/timing
export HANDOFF_DIR HANDOFF_SOURCE

handoff: gds
	@$(MAKE) --no-print-directory handoff-views

handoff-views: cells
	@test -f $(HANDOFF_SOURCE)/6_final.odb || { echo "handoff: error: no routed block in $(HANDOFF_SOURCE)"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@# Extract once, because the kit has one set of rules, and drop the date so that rebuilds are equal
	SPEF_DEF=$(HANDOFF_SOURCE)/6_final.def SPEF_OUT=$(HANDOFF_WORK)/extracted.spef \
		openroad -no_init -no_splash -exit -threads $(THREADS) scripts/handoff_spef.tcl 2>&1 | tee $(HANDOFF_WORK)/spef.log
	for corner in $(HANDOFF_CORNERS); do \
		sed 's/^\*DATE .*/*DATE ""/' $(HANDOFF_WORK)/extracted.spef > $(HANDOFF_DIR)/$(DESIGN)_$$corner.spef; done
	@# Constraints of each mode and corner, measured on the kit's Liberty with its clock gates passing the clock
	python3 scripts/icg_liberty.py --out $(HANDOFF_WORK)/liberty $(HANDOFF_SEQ_LIBS)
	python3 scripts/handoff_sdc.py --netlist $(HANDOFF_SOURCE)/6_final.v --spef "$(HANDOFF_DIR)/$(DESIGN)_{corner}.spef" \
		--liberty $(HANDOFF_WORK)/liberty --out $(HANDOFF_DIR) --work $(HANDOFF_WORK)/sdc --jobs $(THREADS) \
		constraints/func.sdc constraints/shift.sdc
	@# Timing models from the functional constraints without port drivers, and the abstract
	for corner in $(HANDOFF_CORNERS); do \
		grep -v "^set_driving_cell" $(HANDOFF_DIR)/$(DESIGN)_func_$$corner.sdc > $(HANDOFF_WORK)/model_$$corner.sdc; \
		HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_WORK)/model_$$corner.sdc $(HANDOFF_RECIPE); done
	@# Derate the output arcs, which the model writer leaves plain, and replace its first line with the name of the build
	for corner in $(HANDOFF_CORNERS); do \
		python3 scripts/derate_model.py --sdc $(HANDOFF_WORK)/model_$$corner.sdc $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib; \
		sed -i -e '1i /* Generated by make handoff with flow/8_handoff.tcl and scripts/derate_model.py */' \
			-e '1{/generated-by/d}' $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib; done
	sed -i -e '1i # Generated by make handoff with flow/8_handoff.tcl' -e '1{/generated-by/d}' $(HANDOFF_DIR)/$(DESIGN).lef
	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp $(HANDOFF_SOURCE)/6_final.v $(HANDOFF_DIR)/$(DESIGN).v
	python3 scripts/census.py --approved $(APPROVED) --out $(HANDOFF_DIR)/census.txt $(HANDOFF_DIR)/$(DESIGN).v
	@ls -l $(HANDOFF_DIR)

# Copy the views that are committed, those of release 1.0 to their own folder
HANDOFF_COMMITTED ?= handoff/1.0

handoff-copy:
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_*.lib $(HANDOFF_DIR)/$(DESIGN)_*.sdc $(HANDOFF_COMMITTED)/

# Timing model against flat timing on a test top, which is not shipped
model-vs-flat:
	python3 tests/timing_model/run.py --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK)/model_vs_flat \
		--table $(HANDOFF_DIR)/model_vs_flat.txt --jobs $(THREADS)

# Hand-off SDC against the sign-off slack, and once on an arrival 10 ps off
check-handoff:
	python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF_DIR) --report $(SIGNOFF_REPORT) \
		--timing $(SIGNOFF_TIMING) --liberty $(HANDOFF_WORK)/liberty --work $(HANDOFF_WORK)/check --jobs $(THREADS)

test-check-handoff:
	@rm -rf $(TEST_DIR)/handoff && mkdir -p $(TEST_DIR)/handoff
	@for file in $(abspath $(HANDOFF_DIR))/$(DESIGN)*; do ln -s $$file $(TEST_DIR)/handoff/; done
	@rm $(TEST_DIR)/handoff/$(DESIGN)_func_fast.sdc
	python3 tests/cases/handoff/shift_arrival.py $(HANDOFF_DIR)/$(DESIGN)_func_fast.sdc $(TEST_DIR)/handoff/$(DESIGN)_func_fast.sdc
	$(call expect_failure,handoff_arrival_off,hold/func/FF endpoints: .* FAIL,\
		python3 scripts/check_handoff_sdc.py --handoff $(TEST_DIR)/handoff --report $(SIGNOFF_REPORT) \
		--timing $(SIGNOFF_TIMING) --liberty $(HANDOFF_WORK)/liberty --work $(TEST_DIR)/handoff/check --jobs $(THREADS))

.PHONY: handoff handoff-views handoff-copy model-vs-flat check-handoff test-check-handoff

# Bench runs in the four-state simulator
sim:
	tools/sim_bench.sh

.PHONY: sim eco-sim eco-bench ci-bench-1.0

# Release 1.1: the functional change, as patches applied to a copy of the 1.0 sources
# rtl/ stays the 1.0 RTL, which builds the start database of the change.
ECO := eco/retry_lead
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO)/*.patch))

# The copy is made aside and then swapped in, so that a run reading the old one sees whole files.
eco-sources:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model constraints design.json $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-sources: $$patch"; patch -s -d $(ECO_SRC).new -p1 --no-backup-if-mismatch -i $(abspath .)/$$patch; done
	@sed -E -i 's#"(rtl|tb|model|constraints)/#"$(ECO_SRC)/\1/#' $(ECO_SRC).new/design.json
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco-sources: patched copy in $(ECO_SRC)"

.PHONY: eco-sources

# Synthesis of the patched RTL, the netlist that the change's cones come from
ECO_DIR := $(ECO_BUILD)/$(DESIGN)
ECO_RTL_FILES := $(RTL_FILES:rtl/%=$(ECO_SRC)/rtl/%)
ECO_SDC := $(ECO_SRC)/$(SDC)

eco-synth: private DESIGN_DIR := $(ECO_DIR)
eco-synth: private RTL_FILES := $(ECO_RTL_FILES)
eco-synth: private SDC := $(ECO_SDC)
eco-synth: cells eco-sources
	@mkdir -p $(DESIGN_DIR)
	@$(STAGE) eco-synth "$(SYNTH_SCRIPT) $(SDC) $(DONT_USE) $(RTL_FILES) $(SYNTH_LIB_FILES) $(SYNTH_LEF_FILES)" \
		"$(DESIGN_DIR)/1_synth.v $(SYNTH_STAGES)/hints.lec" '$(SYNTH_RECIPE)'

.PHONY: eco-synth

# The change on the routed 1.0 database
# The cones of the registers that eco/retry_lead/registers.txt names are copied from the patched
# netlist into the routed database, the old cones' dead gates removed, and only the changed nets
# routed again. Its folder holds the same file names as the 1.0 build, so that the project's own
# checks run on it with DESIGN_DIR=$(ECO_DIR).
ECO_CONE := $(ECO_DIR)/cone.tcl
SEQ_SLOW_LIBS := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

eco-cone: eco-synth
	@$(STAGE) eco-cone "scripts/eco_cone.py $(ECO)/registers.txt $(ECO_DIR)/1_synth.v $(SYNTH_LEF_FILES) $(SEQ_SLOW_LIBS)" \
		"$(ECO_CONE)" "python3 scripts/eco_cone.py $(ECO_DIR)/1_synth.v --registers $(ECO)/registers.txt \
		--lef $(SYNTH_LEF_FILES) --sequential $(SEQ_SLOW_LIBS) --out $(ECO_CONE) | tee $(ECO_DIR)/cone.log"

eco-layout: finish eco-cone
	@$(STAGE) eco-layout "flow/9_patch.tcl $(FLOW_SETTINGS) $(DESIGN_DIR)/6_final.odb $(ECO_CONE) $(ECO_SDC) $(APPROVED)" \
		"$(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.sdc" '$(PATCH_RECIPE)'

eco-gds: private DESIGN_DIR := $(ECO_DIR)
eco-gds: eco-layout
	@$(STAGE) eco-gds "scripts/merge_gds.py $(DESIGN_DIR)/6_final.def $(SYNTH_LEF_FILES) $(GDS_FILES)" \
		"$(DESIGN_DIR)/6_final.gds" '$(GDS_RECIPE)'

# Equivalence of the changed layout's netlist to the patched RTL
eco-equiv: private DESIGN_DIR := $(ECO_DIR)
eco-equiv: private RTL_FILES := $(ECO_RTL_FILES)
eco-equiv: eco-layout
	@$(STAGE) eco-equiv "tools/equiv.sh $(DESIGN_DIR)/1_synth.v $(DESIGN_DIR)/6_final.v $(RTL_FILES) $(SYNTH_LIB_FILES)" \
		"$(DESIGN_DIR)/equiv.log" '$(PATCH_EQUIV_RECIPE)'

eco-patch: eco-gds eco-equiv

# The gate-for-gate proof against the unpatched netlist, which must find the change
test-eco-equiv: private DESIGN_DIR := $(ECO_DIR)
test-eco-equiv: private RTL_FILES := $(ECO_RTL_FILES)
test-eco-equiv: eco-layout
	$(call expect_failure,eco_equiv_unpatched,dispatch.retry_distance.* differs,\
		$(PATCH_EQUIV_ENV) EQUIV_DIR=$(abspath $(TEST_DIR))/eco_equiv GOLDEN_NETLIST=$(BUILD)/$(DESIGN)/1_synth.v \
		tools/equiv.sh $(DESIGN_DIR)/6_final.v)

.PHONY: eco-cone eco-layout eco-gds eco-equiv eco-patch test-eco test-eco-equiv

# Frozen-layout exceptions of the change, generated into the configuration
ECO_FROZEN := signoff/$(DESIGN)_eco.frozen.toml

eco-frozen: eco-layout
	python3 scripts/eco_frozen.py $(ECO_DIR)/9_patch_changes.txt --out $(ECO_FROZEN)

# The committed exceptions against those of this build
eco-frozen-check: eco-layout
	python3 scripts/eco_frozen.py $(ECO_DIR)/9_patch_changes.txt --out $(ECO_DIR)/frozen.toml
	diff $(ECO_FROZEN) $(ECO_DIR)/frozen.toml && echo "eco-frozen-check: $(ECO_FROZEN) matches this build"

# Hand-off views of the changed layout
ECO_HANDOFF := $(ECO_BUILD)/handoff

eco-handoff: eco-gds
	@$(MAKE) --no-print-directory handoff-views HANDOFF_SOURCE=$(ECO_DIR) HANDOFF_DIR=$(ECO_HANDOFF)

eco-handoff-copy:
	@$(MAKE) --no-print-directory handoff-copy HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_COMMITTED=handoff

.PHONY: eco-frozen eco-frozen-check eco-handoff eco-handoff-copy
