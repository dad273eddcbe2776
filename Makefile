# ---------------------------------------------------------------------------
# Makefile    Build targets of the Glarus-CFR block
# ---------------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= build
WORK        := $(abspath $(BUILD))/flow
STAMPS      := $(WORK)/stamps
RESULTS     := $(WORK)/results/asap7/glarus_cfr/base
VIEWS       := $(BUILD)/glarus_cfr
NUM_CORES   := 8

SHELL       := /bin/bash

# ---------------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------------

# The platform overwrites DONT_USE_CELLS, so it is set here. DFFHQx4 has no
# scan twin, which leaves every register on DFFHQN for the SDFH swap. RVT
# serves only the kit cells that the RTL instantiates.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* *_ASAP7_75t_R

# Synthesis maps to LVT alone. SLVT is left to timing repair, which keeps it
# on the critical paths and under the cap of 28% of cells.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS_BASE   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)
ORFS_SYNTH  = $(ORFS_BASE) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ORFS        = $(ORFS_BASE) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan place cts grt route finish signoff views write-views check-views handoff own-checks
.PHONY: picture place-report unit-cells outline check-floorplan power-windows clean
.PHONY: saturate-enumeration gating-equivalence-long
all: finish

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------

# A stage runs again when the hash of its inputs changes: the previous
# stage's hash, the content of its files and the values of its settings.
SYNTH_VARS      = VERILOG_FILES SDC_FILE CORNER ASAP7_USE_VT ADDER_MAP_FILE SYNTH_ARGS \
                  ABC_CLOCK_PERIOD_IN_PS ABC_AREA DONT_USE_CELLS LIB_FILES \
                  SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE SYNTH_HDL_FRONTEND
SYNTH_FILES     = $$($(ORFS) print-VERILOG_FILES | sed 's/^[^:]*://') \
                  flow/glarus_cfr_flow.sdc constraints/glarus_cfr_func.sdc flow/synth_units.tcl
FLOORPLAN_VARS  = DONT_USE_CELLS DIE_AREA CORE_AREA FOOTPRINT_TCL POST_FLOORPLAN_TCL PDN_TCL \
                  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAPCELL_TCL ADDITIONAL_LEFS \
                  CORNERS SLOW_LIB_FILES FAST_LIB_FILES
FLOORPLAN_FILES = flow/floorplan.py flow/floorplan.tcl flow/scan_flops.tcl flow/pdn.tcl
PLACE_VARS      = PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
                  CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
                  PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL PRE_RESIZE_TCL POST_RESIZE_TCL
PLACE_FILES     = flow/scan_chains.tcl flow/place_repair.tcl
CTS_VARS        = CTS_BUF_LIST CTS_ARGS SKIP_CTS_REPAIR_TIMING PRE_CTS_TCL POST_CTS_TCL \
                  TIMING_SDC_FILE HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
CTS_FILES       = flow/cts_prepare.tcl flow/cts_repair.tcl flow/glarus_cfr_flow.sdc \
                  constraints/glarus_cfr_func.sdc
GRT_VARS        = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER GLOBAL_ROUTE_ARGS \
                  PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
ROUTE_VARS      = DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION FILL_CELLS
FINISH_VARS     = PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL GDS_ALLOW_EMPTY
FINISH_FILES    = flow/final_prepare.tcl flow/final_swaps.tcl flow/final_timing.tcl

# $(call stage,NAME,PREVIOUS,FLOW,VARS,FILES,TARGETS)
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(STAMPS)/$(2) 2>/dev/null; \
	            $(3) $(addprefix print-,$(4)); \
	            for file in $(5); do echo "$$file"; cat "$$file"; done; } | sha256sum | cut -c1-16 ); \
	if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  $(3) $(6) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------

synth:
	$(call stage,synth,,$(ORFS_SYNTH),$(SYNTH_VARS),$(SYNTH_FILES),clean_synth synth)
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/1_2_yosys.v $(VIEWS)/synth.v

floorplan: synth
	$(call stage,floorplan,synth,$(ORFS),$(FLOORPLAN_VARS),$(FLOORPLAN_FILES),do-floorplan)

place: floorplan
	$(call stage,place,floorplan,$(ORFS),$(PLACE_VARS),$(PLACE_FILES),do-place)
	cp $(RESULTS)/3_place.odb $(VIEWS)/placed.odb

cts: place
	$(call stage,cts,place,$(ORFS),$(CTS_VARS),$(CTS_FILES),do-cts)

grt: cts
	$(call stage,grt,cts,$(ORFS),$(GRT_VARS),flow/grt_prepare.tcl flow/grt_hold.tcl,do-5_1_grt)

route: grt
	$(call stage,route,grt,$(ORFS),$(ROUTE_VARS),,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

finish: route
	$(call stage,finish,route,$(ORFS),$(FINISH_VARS),$(FINISH_FILES),do-finish do-gds)
	cp $(RESULTS)/6_final.odb $(VIEWS)/final.odb
	cp $(RESULTS)/6_final.gds $(VIEWS)/final.gds

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole build to GDS and its views, the sign-off command and the
# project's own checks. The views come first, because the sign-off run
# compares them with the committed ones. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: views
	signoff run signoff/glarus_cfr.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/glarus_cfr
	$(MAKE) --no-print-directory own-checks

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

HANDOFF     := $(VIEWS)/views
VIEW_WORK   := $(VIEWS)/view_constraints
VIEW_SCRIPT := DATABASE=$(VIEWS)/final.odb GDS=$(VIEWS)/final.gds VIEWS_DIR=$(HANDOFF) \
               WORK_DIR=$(VIEW_WORK) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
               openroad -no_init -no_splash -threads 4 -exit scripts/write_views.tcl

# The views are written again when the routed database, the GDS or the files
# that the view scripts read change.
VIEW_FILES  := scripts/write_views.tcl scripts/write_scan_chains.tcl \
               constraints/glarus_cfr_func.sdc constraints/glarus_cfr_shift.sdc

views: finish
	@hash=$$(cat $(VIEWS)/final.odb $(VIEWS)/final.gds $(VIEW_FILES) | sha256sum | cut -c1-16); \
	if [ "$$(cat $(STAMPS)/views 2>/dev/null)" = "$$hash" ] && [ -d $(HANDOFF) ]; then \
	  echo "views: inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/views; \
	  $(MAKE) --no-print-directory write-views && echo $$hash > $(STAMPS)/views; \
	fi

# Layout views and the scan chains, then the SPEF and the func-mode Liberty of
# each corner, the SDC of each mode with its budgets resolved on the SS SPEF,
# and the shift-mode Liberty at SS and FF, each in a session of its own
write-views:
	rm -rf $(HANDOFF) $(VIEW_WORK)
	$(VIEW_SCRIPT)
	DATABASE=$(VIEWS)/final.odb SCAN_CHAINS=$(HANDOFF)/glarus_cfr_scan.txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/write_scan_chains.tcl
	CORNER=SS $(VIEW_SCRIPT)
	CORNER=SS VIEW=sdc MODE=func $(VIEW_SCRIPT)
	CORNER=SS VIEW=sdc MODE=shift $(VIEW_SCRIPT)
	CORNER=TT $(VIEW_SCRIPT)
	CORNER=FF $(VIEW_SCRIPT)
	CORNER=SS MODE=shift $(VIEW_SCRIPT)
	CORNER=FF MODE=shift $(VIEW_SCRIPT)

# Committed views
# The release commits these views from views/, and the sign-off run holds
# them equal to the build's. The GDS and SPEF stay build products, so their
# sizes and dateless checksums are printed for the release note.
COMMITTED_VIEWS := glarus_cfr.lef glarus_cfr.sdc glarus_cfr_shift.sdc glarus_cfr_ss.lib glarus_cfr_tt.lib \
                   glarus_cfr_ff.lib glarus_cfr_shift_ss.lib glarus_cfr_shift_ff.lib glarus_cfr_scan.txt

handoff:
	@for view in $(COMMITTED_VIEWS); do \
	  [ -s $(HANDOFF)/$$view ] || { echo "handoff: $(HANDOFF)/$$view is missing, run make views"; exit 1; }; \
	done
	rm -rf views
	mkdir views
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) views/
	python3 scripts/view_digest.py $(addprefix $(HANDOFF)/,glarus_cfr.gds glarus_cfr_max.spef \
	  glarus_cfr_nom.spef glarus_cfr_min.spef)

# The views read back in fresh sessions, the models against the netlist and
# the SDC files against the project's. The GDS is read by klayout.db, which
# PYTHON_EXE must hold. VIEW_STEPS can name some of lef, gds, sdc and models.
PYTHON_EXE  ?= python3
VIEW_STEPS  ?=

check-views:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/check_views.py $(HANDOFF) $(BUILD)/view_check $(VIEW_STEPS)

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

# Cells of each unit at synthesis, which keeps the units' hierarchy.
unit-cells:
	mkdir -p $(BUILD)/reports
	python3 scripts/unit_cells.py $(WORK)/reports/asap7/glarus_cfr/base/synth_stat.txt \
	  | tee $(BUILD)/reports/unit_cells.txt

# Outline for 53% utilization from the synthesized netlist.
outline:
	mkdir -p $(BUILD)/reports
	openroad -python -exit flow/floorplan.py outline $(RESULTS)/1_synth.odb \
	  | grep -E '^(#|export)' | tee $(BUILD)/reports/outline.txt

# Placed functional timing at SS and a picture of the placement.
# Picture of the routed block; runs/routed.png, which the README shows, is made here
picture:
	mkdir -p $(BUILD)/reports
	DATABASE=$(VIEWS)/final.odb PICTURE=$(abspath $(BUILD))/reports/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -gui -exit scripts/layout_picture.tcl
	convert $(BUILD)/reports/routed.png -resize 1000x -colors 32 runs/routed.png

place-report:
	mkdir -p $(BUILD)/reports
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed REPORT_DIR=$(abspath $(BUILD))/reports OR_ARGS=-gui

# Power at TT over the workload's traffic and idle windows, which the
# testbench prints as figures. The testbench runs twice on the final netlist,
# first for the figures and then with the dump. The dump starts 200 ns before
# the traffic because the window cut needs the values held at its start.
POWER_DIR   := $(BUILD)/power
POWER_SPEF  := $(or $(wildcard $(RESULTS)/6_final.spef),$(POWER_DIR)/final.spef)
POWER_BENCH := $(POWER_DIR)/obj/bench +test=workload +period_ns=0.889
POWER_ROAD  := openroad -no_init -no_splash -threads 4 -exit

power-windows:
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)

# Netlist, cell models and testbench
	DATABASE=$(VIEWS)/final.odb NETLIST=$(POWER_DIR)/final.v $(POWER_ROAD) scripts/write_netlist.tcl
	FLOW_HOME=$(FLOW_HOME) python3 scripts/cell_models.py $(POWER_DIR)/cells.v
	verilator --binary --timing --trace -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module power_dump --Mdir $(POWER_DIR)/obj -o bench tb/glarus_cfr_tb.sv tb/power_dump.sv \
	  $(POWER_DIR)/final.v models/*.v $(POWER_DIR)/cells.v > $(POWER_DIR)/verilator.log \
	  || { tail -20 $(POWER_DIR)/verilator.log; exit 1; }

# Parasitics
	if [ ! -f $(POWER_SPEF) ]; then \
	  printf '%s\n' "read_db $(VIEWS)/final.odb" "define_process_corner -ext_model_index 0 X" \
	    "extract_parasitics -ext_model_file $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules" \
	    "write_spef $(POWER_SPEF)" > $(POWER_DIR)/extract.tcl; \
	  $(POWER_ROAD) $(POWER_DIR)/extract.tcl; \
	fi

# Windows from the figures, then the dumped run
	$(POWER_BENCH) > $(POWER_DIR)/figures.log
	grep -qx 'BENCH PASS' $(POWER_DIR)/figures.log || { tail -5 $(POWER_DIR)/figures.log; exit 1; }
	@windows=""; \
	for name in traffic_start_ns traffic_end_ns idle_start_ns idle_end_ns; do \
	  value=$$(awk -v name=$$name '$$1 == "FIGURE" && $$2 == name { print $$3 }' $(POWER_DIR)/figures.log); \
	  if [ -z "$$value" ]; then echo "power-windows: FIGURE $$name missing"; exit 1; fi; \
	  windows="$$windows $$value"; \
	done; \
	set -- $$windows; \
	echo "traffic $$1 $$2 idle $$3 $$4" > $(POWER_DIR)/windows.txt; \
	echo "$(POWER_BENCH) +dump_from_ns=$$(( $$1 - 200 )) +dump_file=$(POWER_DIR)/workload.vcd"; \
	$(POWER_BENCH) +dump_from_ns=$$(( $$1 - 200 )) +dump_file=$(POWER_DIR)/workload.vcd > $(POWER_DIR)/workload.log
	grep -qx 'BENCH PASS' $(POWER_DIR)/workload.log || { tail -5 $(POWER_DIR)/workload.log; exit 1; }
	diff <(grep '^FIGURE' $(POWER_DIR)/figures.log) <(grep '^FIGURE' $(POWER_DIR)/workload.log)

# Power
	DATABASE=$(VIEWS)/final.odb SPEF=$(POWER_SPEF) VCD=$(POWER_DIR)/workload.vcd SCOPE=power_dump/bench/dut \
	  WORK_DIR=$(abspath $(POWER_DIR))/windows PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  WINDOWS="$$(cat $(POWER_DIR)/windows.txt)" $(POWER_ROAD) scripts/power_window.tcl > $(POWER_DIR)/power.log \
	  || { tail -20 $(POWER_DIR)/power.log; exit 1; }
	sed -n '/^Power at TT/,$$p' $(POWER_DIR)/power.log

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_place.odb flow/config.mk

clean:
	rm -rf $(WORK)

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# The final database once it exists, else the placed one.
OWN_ODB      ?= $(firstword $(wildcard $(VIEWS)/final.odb) $(VIEWS)/placed.odb)
OWN_SPEF     ?=
OWN_DIR      := $(BUILD)/own_checks
OWN_NETLIST  := $(OWN_DIR)/$(basename $(notdir $(OWN_ODB))).v
CELL_MODELS  := $(OWN_DIR)/asap7_cells.v
OWN_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
OWN_CHECKS   := scan-shift clock-tree cell-mix netlist-latency reset-xcheck reset-paths gating-share \
                gating-equivalence

.PHONY: $(OWN_CHECKS)

# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed ($(OWN_ODB))"; exit 1; fi; \
	echo "OWN CHECKS PASS ($(OWN_ODB))"

$(CELL_MODELS): scripts/cell_models.py
	FLOW_HOME=$(FLOW_HOME) python3 scripts/cell_models.py $@

$(OWN_NETLIST): $(OWN_ODB) scripts/write_netlist.tcl
	mkdir -p $(OWN_DIR)
	DATABASE=$(OWN_ODB) NETLIST=$@ $(OWN_OPENROAD) scripts/write_netlist.tcl

scan-shift: $(OWN_NETLIST) $(CELL_MODELS)
	python3 scripts/scan_shift.py $(OWN_ODB) $(OWN_NETLIST) $(CELL_MODELS) $(OWN_DIR)/scan_shift

clock-tree:
	mkdir -p $(OWN_DIR)
	DATABASE=$(OWN_ODB) SPEF=$(OWN_SPEF) WORK_DIR=$(abspath $(OWN_DIR)) PROJECT_ROOT=$(CURDIR) \
	  FLOW_HOME=$(FLOW_HOME) $(OWN_OPENROAD) scripts/clock_tree.tcl

cell-mix:
	DATABASE=$(OWN_ODB) $(OWN_OPENROAD) scripts/cell_mix.tcl

netlist-latency: $(OWN_NETLIST) $(CELL_MODELS)
	python3 scripts/netlist_latency.py $(VIEWS)/synth.v $(OWN_NETLIST) $(CELL_MODELS) $(OWN_DIR)/latency

reset-xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/reset_xcheck.sh

reset-paths: $(OWN_NETLIST)
	python3 scripts/reset_paths.py $(VIEWS)/synth.v
	python3 scripts/reset_paths.py $(OWN_NETLIST)

gating-share: $(OWN_NETLIST)
	python3 scripts/gating_share.py $(VIEWS)/synth.v
	python3 scripts/gating_share.py $(OWN_NETLIST)

# Ports of the RTL against those with every gate but the load enables held open
gating-equivalence:
	FLOW_HOME=$(FLOW_HOME) GATING_EQUIVALENCE_DIR=$(abspath $(BUILD))/gating_equivalence \
	  scripts/gating_equivalence.sh

# ---------------------------------------------------------------------------
# Release checks
# ---------------------------------------------------------------------------

# Run for a release and recorded in its run record, not by own-checks.
# Mutant 22 of the sign-off draw, against every rounded predistorter sum
saturate-enumeration:
	python3 scripts/saturate_enumeration.py --work $(BUILD)/saturate_enumeration

# The gating equivalence over 36 seeds of a million clk_core cycles each
GATING_LONG_SEEDS := $(shell seq -s ' ' 1 36)

gating-equivalence-long:
	FLOW_HOME=$(FLOW_HOME) GATING_EQUIVALENCE_DIR=$(abspath $(BUILD))/gating_equivalence_long \
	  GATING_SEEDS="$(GATING_LONG_SEEDS)" GATING_CYCLES=1000000 scripts/gating_equivalence.sh
