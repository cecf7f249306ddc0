# Tool recipes for each stage

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RECIPE = DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) SDC=$(SDC) TOP=$(DESIGN) ENGINES=$(ENGINES) \
	DONT_USE=$(DONT_USE) LIB_FILES="$(SYNTH_LIB_FILES)" LEF_FILES="$(SYNTH_LEF_FILES)" \
	RTL_FILES="$(RTL_FILES)" KEEP_MODULES="$(KEEP_MODULES)" \
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) 2>&1 | tee $(DESIGN_DIR)/1_synth.log

# Layout stages
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)
FLOORPLAN_RECIPE = $(PNR_RUN) -log $(DESIGN_DIR)/2_floorplan.log flow/2_floorplan.tcl
PLACE_RECIPE = $(PNR_RUN) -log $(DESIGN_DIR)/3_place.log flow/3_place.tcl

# Equivalence of the placed netlist to the RTL
EQUIV_BUDGET_S ?= 1200
SYNTH_STAGES = $(DESIGN_DIR)/synth/stages
EQUIV_RECIPE = DESIGN_DIR=$(DESIGN_DIR) THREADS=$(THREADS) TOP=$(DESIGN) ENGINES=$(ENGINES) \
	LIB_FILES="$(SYNTH_LIB_FILES)" RTL_FILES="$(RTL_FILES)" STAGES_DIR=$(SYNTH_STAGES) \
	EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh $(DESIGN_DIR)/3_place.v 2>&1 | tee $(DESIGN_DIR)/equiv.log

# Versions as the tools print them
tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

# Gate-level simulation from unknown state, with the cells' timing off
SIM_TOOL := poppy
SIM_SEED ?= 1
SIM_RUN = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --seed $(SIM_SEED)
BENCH_DEFINES = $(shell python3 -c "import json, sys; d = json.load(open(sys.argv[1]))['bench']['defines']; print(' '.join(f'+define+{k}={v}' for k, v in d.items()))" $(DESIGN_FILE))
SCAN_SHIFT_RECIPE = $(SIM_RUN) $(BENCH_DEFINES) -f $(SCAN_DIR)/files.f -f $(SCAN_DIR)/chains.f --top scan_shift_tb \
	2>&1 | tee $(SCAN_DIR)/scan_shift.log
XCHECK_RECIPE = $(SIM_RUN) $(BENCH_DEFINES) -f $(XCHECK_DIR)/files.f --top xcheck_tb $(XCHECK_PLUSARGS) \
	2>&1 | tee $(XCHECK_DIR)/xcheck.log

# Clock tree with its report, routing, routed repair and finishing
CLOCK_REPORT_RECIPE = CLOCK_REPORT_DEF=$(DESIGN_DIR)/4_cts.def $(PNR_RUN) scripts/clock_report.tcl 2>&1 | tee $(DESIGN_DIR)/4_cts_clocks.log
CTS_RECIPE = CTS_HOOK=tools/hooks/cts.tcl $(PNR_RUN) -log $(DESIGN_DIR)/4_cts.log flow/4_cts.tcl && $(CLOCK_REPORT_RECIPE)
ROUTE_RECIPE = $(PNR_RUN) -log $(DESIGN_DIR)/5_route.log flow/5_route.tcl
ECO_RECIPE = $(PNR_RUN) -log $(DESIGN_DIR)/7_eco.log flow/7_eco.tcl
FINISH_RECIPE = $(PNR_RUN) -log $(DESIGN_DIR)/6_finish.log flow/6_finish.tcl

# GDS merge in KLayout, with the macros left empty because the kit ships no layout for them
GDS_RECIPE = $(PYTHON_EXE) scripts/merge_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt \
	$(addprefix --lef ,$(SYNTH_LEF_FILES)) $(addprefix --gds ,$(GDS_FILES)) --allow-empty "fakeram*" \
	--out $(DESIGN_DIR)/6_final.gds $(DESIGN_DIR)/6_final.def 2>&1 | tee $(DESIGN_DIR)/6_final_gds.log

# Hand-off views, one corner a session
HANDOFF_RECIPE = $(PNR_RUN) -log $(HANDOFF_DIR)/handoff_$$corner.log flow/8_handoff.tcl

# The metal-only change on the routed base
ECO_LAYOUT_RECIPE = ECO_BASE_DIR=$(DESIGN_DIR) ECO_CHANGES=$(ECO_DIR)/changes.txt DESIGN_DIR=$(ECO_DIR) \
	$(PNR_RUN) -log $(ECO_DIR)/9_eco.log flow/9_eco.tcl
