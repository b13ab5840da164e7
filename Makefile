# Curacao-DFC: sky130hd implementation and IHP SG13G2 reference synthesis

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := curacao_dfc
THREADS ?= 8
PIXELS_PER_CYCLE ?= 8

# Timing-driven net weights in global placement, which cost a full virtual repair of
# about ten minutes. CI, which judges the floorplan, taps and constraints at placement,
# places without them.
PLACE_TIMING_DRIVEN ?= 1

# Repair margins after the clock tree, in ns
SETUP_MARGIN := 0.1
HOLD_MARGIN := 0.1

BUILD := build
OUT := $(BUILD)/$(TOP)
IHP_OUT := $(BUILD)/$(TOP)_ihp
PLATFORM := $(BUILD)/platform
STAMPS := $(BUILD)/stamps
SCRIPTS := flow/scripts
SDC := constraints/$(TOP).func.sdc
SHIFT_SDC := constraints/$(TOP).shift.sdc
IHP_SDC := constraints/$(TOP)_ihp.func.sdc
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
PLATFORM_FILES := $(PLATFORM)/sky130_fd_sc_hd.lef $(PLATFORM)/$(SRAM).lef $(PLATFORM)/$(SRAM)_TT_1p8V_25C.lib $(PLATFORM)/layer_rc.tcl \
  $(PLATFORM)/npc_pairs.tcl

FLOW_ENV := TOP=$(TOP) OUT_DIR=$(OUT) PLATFORM_DIR=$(PLATFORM) THREADS=$(THREADS) SDC_FILE=$(SDC) \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) QT_QPA_PLATFORM=offscreen
OPENROAD := openroad -no_init -no_splash -exit
TIME := /usr/bin/time -f 'elapsed %e s, peak memory %M KB'
design_files = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)

.PHONY: synth platform floorplan pdn global-place repair place cts-tree cts global-route route eco final gds \
  handoff synth-ihp sta-ihp check-floorplan early signoff clean compare-parasitics FORCE

synth: $(OUT)/1_synth.v
platform: $(PLATFORM_FILES)
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
global-place: $(OUT)/4_1_global_place.odb
repair: $(OUT)/4_2_repair.odb
place: $(OUT)/4_place.odb
cts-tree: $(OUT)/5_1_cts.odb
cts: $(OUT)/5_cts.odb
global-route: $(OUT)/6_1_grt.odb
route: $(OUT)/6_2_route.odb
eco: $(OUT)/6_3_eco.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
synth-ihp: $(IHP_OUT)/1_synth.v

# Content stamps
# A stamp holds a hash of a stage's input files and settings, and is rewritten only when
# that hash changes. Stages depend on their stamp alone, so they rerun when content
# changes and never because of a file date. File names stay out of the hash, so a build
# folder copied elsewhere keeps its stages.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) | cut -d ' ' -f 1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(SCRIPTS)/synth.tcl design.json $$($(call design_files,design.json)),sky130 $(TOP) $(PIXELS_PER_CYCLE))

$(OUT)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(OUT)
	KIT=sky130 TOP=$(TOP) PIXELS_PER_CYCLE=$(PIXELS_PER_CYCLE) OUT_DIR=$(OUT) TMPDIR=/tmp \
	  VERILOG_FILES="$$($(call design_files,design.json))" \
	  $(TIME) yosys -c $(SCRIPTS)/synth.tcl 2>&1 | tee $(OUT)/1_synth.log

# Kit views that the flow alters
$(STAMPS)/platform: FORCE
	$(call stamp,$(SCRIPTS)/platform.tcl $(SCRIPTS)/npc_pairs.py,$(PDK_ROOT))

$(PLATFORM_FILES) &: $(STAMPS)/platform
	tclsh $(SCRIPTS)/platform.tcl $(PLATFORM)
	klayout -zz -r $(SCRIPTS)/npc_pairs.py -rd gds=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  -rd out=$(PLATFORM)/npc_pairs.tcl

# Floorplan, power grid and placement
$(STAMPS)/floorplan: FORCE $(OUT)/1_synth.v $(PLATFORM_FILES)
	$(call stamp,$(SCRIPTS)/common.tcl $(SCRIPTS)/floorplan.tcl $(OUT)/1_synth.v $(SDC) $(PLATFORM_FILES),$(THREADS))

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan
	$(FLOW_ENV) SYNTH_NETLIST=$(OUT)/1_synth.v \
	  $(TIME) $(OPENROAD) $(SCRIPTS)/floorplan.tcl 2>&1 | tee $(OUT)/2_floorplan.log

$(STAMPS)/pdn: FORCE $(OUT)/2_floorplan.odb
	$(call stamp,$(SCRIPTS)/common.tcl $(SCRIPTS)/pdn.tcl $(OUT)/2_floorplan.odb $(PLATFORM_FILES),$(THREADS))

$(OUT)/3_pdn.odb: $(STAMPS)/pdn
	$(FLOW_ENV) $(TIME) $(OPENROAD) $(SCRIPTS)/pdn.tcl 2>&1 | tee $(OUT)/3_pdn.log

$(STAMPS)/global_place: FORCE $(OUT)/3_pdn.odb
	$(call stamp,$(SCRIPTS)/common.tcl $(SCRIPTS)/scan.tcl $(SCRIPTS)/place.tcl $(OUT)/3_pdn.odb $(SDC) $(PLATFORM_FILES),$(THREADS) $(PLACE_TIMING_DRIVEN))

$(OUT)/4_1_global_place.odb: $(STAMPS)/global_place
	$(FLOW_ENV) PLACE_STEP=global PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) \
	  $(TIME) $(OPENROAD) $(SCRIPTS)/place.tcl 2>&1 | tee $(OUT)/4_1_global_place.log

$(STAMPS)/repair: FORCE $(OUT)/4_1_global_place.odb
	$(call stamp,$(SCRIPTS)/common.tcl $(SCRIPTS)/scan.tcl $(SCRIPTS)/place.tcl $(OUT)/4_1_global_place.odb $(SDC) $(PLATFORM_FILES),$(THREADS))

$(OUT)/4_2_repair.odb: $(STAMPS)/repair
	$(FLOW_ENV) PLACE_STEP=repair \
	  $(TIME) $(OPENROAD) $(SCRIPTS)/place.tcl 2>&1 | tee $(OUT)/4_2_repair.log

$(STAMPS)/place: FORCE $(OUT)/4_2_repair.odb
	$(call stamp,$(SCRIPTS)/common.tcl $(SCRIPTS)/scan.tcl $(SCRIPTS)/place.tcl $(OUT)/4_2_repair.odb $(SDC) $(PLATFORM_FILES),$(THREADS))

$(OUT)/4_place.odb: $(STAMPS)/place
	$(FLOW_ENV) PLACE_STEP=detail \
	  $(TIME) $(OPENROAD) $(SCRIPTS)/place.tcl 2>&1 | tee $(OUT)/4_place.log

# Clock trees and repair on them
STAGE_SCRIPTS := $(SCRIPTS)/common.tcl $(SDC) $(SHIFT_SDC) $(PLATFORM_FILES)
STAGE_SETTINGS := $(THREADS) $(SETUP_MARGIN) $(HOLD_MARGIN)

$(STAMPS)/cts_tree: FORCE $(OUT)/4_place.odb
	$(call stamp,$(STAGE_SCRIPTS) $(SCRIPTS)/cts.tcl $(OUT)/4_place.odb,$(STAGE_SETTINGS))

$(OUT)/5_1_cts.odb: $(STAMPS)/cts_tree
	$(FLOW_ENV) CTS_STEP=tree $(TIME) $(OPENROAD) $(SCRIPTS)/cts.tcl 2>&1 | tee $(OUT)/5_1_cts.log

$(STAMPS)/cts: FORCE $(OUT)/5_1_cts.odb
	$(call stamp,$(STAGE_SCRIPTS) $(SCRIPTS)/cts.tcl $(OUT)/5_1_cts.odb,$(STAGE_SETTINGS))

$(OUT)/5_cts.odb: $(STAMPS)/cts
	$(FLOW_ENV) CTS_STEP=repair $(TIME) $(OPENROAD) $(SCRIPTS)/cts.tcl 2>&1 | tee $(OUT)/5_2_cts_func.log
	$(FLOW_ENV) CTS_STEP=shift SHIFT_SDC_FILE=$(SHIFT_SDC) $(TIME) $(OPENROAD) $(SCRIPTS)/cts.tcl 2>&1 | tee $(OUT)/5_cts.log

# Routing
$(STAMPS)/global_route: FORCE $(OUT)/5_cts.odb
	$(call stamp,$(STAGE_SCRIPTS) $(SCRIPTS)/global_route.tcl $(OUT)/5_cts.odb,$(STAGE_SETTINGS))

$(OUT)/6_1_grt.odb: $(STAMPS)/global_route
	$(FLOW_ENV) $(TIME) $(OPENROAD) $(SCRIPTS)/global_route.tcl 2>&1 | tee $(OUT)/6_1_grt.log

$(OUT)/6_1_grt_congestion.png: $(OUT)/6_1_grt.odb $(SCRIPTS)/congestion_map.py
	python3 $(SCRIPTS)/congestion_map.py $(OUT)/6_1_grt_segments.txt $(OUT)/6_1_grt_outline.txt $@

$(STAMPS)/route: FORCE $(OUT)/6_1_grt.odb $(OUT)/6_1_grt_congestion.png
	$(call stamp,$(STAGE_SCRIPTS) $(SCRIPTS)/detail_route.tcl $(OUT)/6_1_grt.odb,$(STAGE_SETTINGS))

$(OUT)/6_2_route.odb: $(STAMPS)/route
	$(FLOW_ENV) $(TIME) $(OPENROAD) $(SCRIPTS)/detail_route.tcl 2>&1 | tee $(OUT)/6_2_route.log

# ECO on the routed database, against its own extraction at both corners
CORNERS := ss_100C_1v60 ff_n40C_1v95
ROUTE_SPEFS := $(foreach corner,$(CORNERS),$(OUT)/6_2_route_$(corner).spef)

$(STAMPS)/route_spef: FORCE $(OUT)/6_2_route.odb
	$(call stamp,$(SCRIPTS)/extract.tcl $(OUT)/6_2_route.odb,$(CORNERS))

$(ROUTE_SPEFS) &: $(STAMPS)/route_spef
	for corner in $(CORNERS); do \
	  EXTRACT_CORNER=$$corner EXTRACT_DB=$(OUT)/6_2_route.odb EXTRACT_SPEF=$(OUT)/6_2_route_$$corner.spef \
	    $(OPENROAD) $(SCRIPTS)/extract.tcl > $(OUT)/6_2_route_$$corner.spef.log 2>&1 || exit 1; \
	done

$(STAMPS)/eco: FORCE $(OUT)/6_2_route.odb $(ROUTE_SPEFS)
	$(call stamp,$(STAGE_SCRIPTS) $(SCRIPTS)/eco.tcl $(OUT)/6_2_route.odb $(ROUTE_SPEFS),$(STAGE_SETTINGS))

$(OUT)/6_3_eco.odb: $(STAMPS)/eco
	$(FLOW_ENV) $(TIME) $(OPENROAD) $(SCRIPTS)/eco.tcl 2>&1 | tee $(OUT)/6_3_eco.log

# Estimated against extracted delay on the worst routed paths, a report only
compare-parasitics: $(OUT)/6_2_route.odb $(ROUTE_SPEFS)
	$(FLOW_ENV) COMPARE_DB=$(OUT)/6_2_route.odb COMPARE_PATHS=20 \
	  $(foreach corner,$(CORNERS),COMPARE_SPEF_$(corner)=$(OUT)/6_2_route_$(corner).spef) \
	  $(OPENROAD) $(SCRIPTS)/compare_parasitics.tcl 2>&1 | tee $(OUT)/6_2_route_compare.log

# The ECO's result on its own extraction, held to its input's figures
ECO_SPEFS := $(foreach corner,$(CORNERS),$(OUT)/6_3_eco_$(corner).spef)

$(STAMPS)/eco_check: FORCE $(OUT)/6_3_eco.odb
	$(call stamp,$(STAGE_SCRIPTS) $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco_check.tcl $(OUT)/6_3_eco.odb $(OUT)/6_3_eco_before.txt,$(CORNERS))

$(OUT)/6_3_eco_check.rpt: $(STAMPS)/eco_check
	for corner in $(CORNERS); do \
	  EXTRACT_CORNER=$$corner EXTRACT_DB=$(OUT)/6_3_eco.odb EXTRACT_SPEF=$(OUT)/6_3_eco_$$corner.spef \
	    $(OPENROAD) $(SCRIPTS)/extract.tcl > $(OUT)/6_3_eco_$$corner.spef.log 2>&1 || exit 1; \
	done
	$(FLOW_ENV) $(OPENROAD) $(SCRIPTS)/eco_check.tcl 2>&1 | tee $(OUT)/6_3_eco_check.log

# Second ECO round on the first one's result and its extraction
# The first round judges the nets it changes on estimates; the slews that the routed
# result then shows (run pass14: 9 pins over, up to 0.56 ns) are repaired here in the
# same way, and held to the first round's figures by the same check.
$(STAMPS)/eco2: FORCE $(OUT)/6_3_eco.odb $(OUT)/6_3_eco_check.rpt
	$(call stamp,$(STAGE_SCRIPTS) $(SCRIPTS)/eco.tcl $(OUT)/6_3_eco.odb $(ECO_SPEFS),$(STAGE_SETTINGS))

$(OUT)/6_4_eco2.odb: $(STAMPS)/eco2
	$(FLOW_ENV) ECO_IN=6_3_eco ECO_OUT=6_4_eco2 $(TIME) $(OPENROAD) $(SCRIPTS)/eco.tcl 2>&1 | tee $(OUT)/6_4_eco2.log

$(STAMPS)/eco2_check: FORCE $(OUT)/6_4_eco2.odb
	$(call stamp,$(STAGE_SCRIPTS) $(SCRIPTS)/extract.tcl $(SCRIPTS)/eco_check.tcl $(OUT)/6_4_eco2.odb $(OUT)/6_4_eco2_before.txt,$(CORNERS))

$(OUT)/6_4_eco2_check.rpt: $(STAMPS)/eco2_check
	for corner in $(CORNERS); do \
	  EXTRACT_CORNER=$$corner EXTRACT_DB=$(OUT)/6_4_eco2.odb EXTRACT_SPEF=$(OUT)/6_4_eco2_$$corner.spef \
	    $(OPENROAD) $(SCRIPTS)/extract.tcl > $(OUT)/6_4_eco2_$$corner.spef.log 2>&1 || exit 1; \
	done
	$(FLOW_ENV) ECO_OUT=6_4_eco2 $(OPENROAD) $(SCRIPTS)/eco_check.tcl 2>&1 | tee $(OUT)/6_4_eco2_check.log

# Final database, netlist, parasitics and GDS
# The second round's result if its check keeps it, else the first round's if kept, else
# the routed database
$(STAMPS)/final: FORCE $(OUT)/6_3_eco.odb $(OUT)/6_3_eco_check.rpt $(OUT)/6_4_eco2.odb $(OUT)/6_4_eco2_check.rpt
	$(call stamp,$(STAGE_SCRIPTS) $(SCRIPTS)/final.tcl $(SCRIPTS)/extract.tcl $(OUT)/6_2_route.odb $(OUT)/6_3_eco.odb $(OUT)/6_3_eco_check.rpt $(OUT)/6_4_eco2.odb $(OUT)/6_4_eco2_check.rpt,$(STAGE_SETTINGS))

$(OUT)/6_final.odb $(OUT)/6_final.def $(OUT)/6_final.v &: $(STAMPS)/final
	verdict=$$(grep -E '^eco check: (kept|rejected)' $(OUT)/6_3_eco_check.rpt); \
	verdict2=$$(grep -E '^eco check: (kept|rejected)' $(OUT)/6_4_eco2_check.rpt); \
	case "$$verdict:$$verdict2" in \
	  "eco check: kept"*":eco check: kept"*) input=$(OUT)/6_4_eco2.odb ;; \
	  "eco check: kept"*":eco check: rejected"*) input=$(OUT)/6_3_eco.odb ;; \
	  "eco check: rejected"*":eco check: "*) input=$(OUT)/6_2_route.odb ;; \
	  *) echo "FLOW FAIL: no verdict in $(OUT)/6_3_eco_check.rpt or $(OUT)/6_4_eco2_check.rpt"; exit 1 ;; \
	esac; \
	echo "final: from $$input"; \
	$(FLOW_ENV) FLOW_HOME=$(FLOW_HOME) FINAL_INPUT_DB=$$input $(TIME) $(OPENROAD) $(SCRIPTS)/final.tcl 2>&1 | tee $(OUT)/6_final.log

KIT_REF := $(PDK_ROOT)/sky130A/libs.ref
STREAM_LEFS := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(abspath $(PLATFORM))/$(SRAM).lef
STREAM_GDS := $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(KIT_REF)/sky130_sram_macros/gds/$(SRAM).gds

$(STAMPS)/gds: FORCE $(OUT)/6_final.def
	$(call stamp,$(SCRIPTS)/stream.py $(OUT)/6_final.def $(PLATFORM)/$(SRAM).lef,$(PDK_ROOT))

$(OUT)/6_final.gds: $(STAMPS)/gds
	klayout -zz -r $(SCRIPTS)/stream.py -rd def_file=$(OUT)/6_final.def -rd top=$(TOP) \
	    -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" \
	    -rd tech_file=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt -rd out=$@ 2>&1 | tee $(OUT)/6_final_stream.log
	grep -q '^stream: .* written' $(OUT)/6_final_stream.log
	klayout -zz -r $(SCRIPTS)/grid_picture.py -rd gds=$@ -rd out=$(OUT)/6_final_grid.png

# Hand-off views for integration, each checked as the chip will use it
HANDOFF := $(OUT)/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
HANDOFF_CORNERS := ss_100C_1v60 ff_n40C_1v95

handoff: $(OUT)/6_final.gds $(OUT)/6_final.odb $(OUT)/6_final.v sta-ihp
	@mkdir -p $(HANDOFF_CHECKS)

# Abstract, read back into an empty database and placed
	$(FLOW_ENV) HANDOFF_STEP=lef $(OPENROAD) $(SCRIPTS)/handoff.tcl 2>&1 | tee $(HANDOFF_CHECKS)/lef.log
	TOP=$(TOP) HANDOFF_LEF=$(HANDOFF)/$(TOP).lef \
	  $(OPENROAD) $(SCRIPTS)/handoff_lef_check.tcl 2>&1 | tee $(HANDOFF_CHECKS)/lef_check.log
	grep -q '^lef_check: PASS' $(HANDOFF_CHECKS)/lef_check.log

# Layout, held to the abstract's outline and supply pins
	cp $(OUT)/6_final.gds $(HANDOFF)/$(TOP).gds
	klayout -zz -r $(SCRIPTS)/handoff_gds.py -rd gds=$(HANDOFF)/$(TOP).gds -rd lef=$(HANDOFF)/$(TOP).lef \
	  -rd top=$(TOP) 2>&1 | tee $(HANDOFF_CHECKS)/gds_check.log
	grep -q '^gds_check: PASS' $(HANDOFF_CHECKS)/gds_check.log

# Parasitics and timing models by corner, the model's port slack held to the flat one
	for corner in $(HANDOFF_CORNERS); do \
	  EXTRACT_CORNER=$$corner EXTRACT_DB=$(OUT)/6_final.odb EXTRACT_SPEF=$(HANDOFF)/$(TOP)_$$corner.spef \
	    $(OPENROAD) $(SCRIPTS)/extract.tcl > $(HANDOFF_CHECKS)/extract_$$corner.log 2>&1; \
	  test -s $(HANDOFF)/$(TOP)_$$corner.spef; \
	  $(FLOW_ENV) HANDOFF_VIEW=flat HANDOFF_CORNER=$$corner \
	    $(OPENROAD) $(SCRIPTS)/handoff_ports.tcl 2>&1 | tee $(HANDOFF_CHECKS)/ports_flat_$$corner.log; \
	  $(FLOW_ENV) HANDOFF_STEP=model HANDOFF_CORNER=$$corner \
	    $(OPENROAD) $(SCRIPTS)/handoff.tcl 2>&1 | tee $(HANDOFF_CHECKS)/model_$$corner.log; \
	  test -s $(HANDOFF)/$(TOP)_$$corner.lib; \
	  $(FLOW_ENV) HANDOFF_VIEW=model HANDOFF_CORNER=$$corner \
	    $(OPENROAD) $(SCRIPTS)/handoff_ports.tcl 2>&1 | tee $(HANDOFF_CHECKS)/ports_model_$$corner.log; \
	  grep -q '^ports: PASS' $(HANDOFF_CHECKS)/ports_model_$$corner.log; \
	done

# Netlist and constraints of both kits, IHP reference netlist and its timing
	cp $(OUT)/6_final.v $(HANDOFF)/$(TOP).v
	cp constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc \
	  constraints/$(TOP)_ihp.func.sdc constraints/$(TOP)_ihp.shift.sdc $(HANDOFF)/
	cp $(IHP_OUT)/1_synth.v $(HANDOFF)/$(TOP)_ihp.v
	cp $(IHP_OUT)/1_synth_timing.rpt $(HANDOFF)/$(TOP)_ihp_slow_1p08V_125C.rpt

# IHP reference
$(STAMPS)/synth_ihp: FORCE
	$(call stamp,$(SCRIPTS)/synth.tcl designs/$(TOP)_ihp.json $$($(call design_files,designs/$(TOP)_ihp.json)),ihp $(TOP) $(PIXELS_PER_CYCLE))

$(IHP_OUT)/1_synth.v: $(STAMPS)/synth_ihp
	@mkdir -p $(IHP_OUT)
	KIT=ihp TOP=$(TOP) PIXELS_PER_CYCLE=$(PIXELS_PER_CYCLE) OUT_DIR=$(IHP_OUT) TMPDIR=/tmp \
	  VERILOG_FILES="$$($(call design_files,designs/$(TOP)_ihp.json))" \
	  $(TIME) yosys -c $(SCRIPTS)/synth.tcl 2>&1 | tee $(IHP_OUT)/1_synth.log

# Database of the synthesized netlist, unplaced, for the sign-off checks that read files.odb
$(STAMPS)/ihp_odb: FORCE $(IHP_OUT)/1_synth.v
	$(call stamp,$(SCRIPTS)/ihp_odb.tcl $(IHP_OUT)/1_synth.v,$(PDK_ROOT))

$(IHP_OUT)/1_synth.odb: $(STAMPS)/ihp_odb
	TOP=$(TOP) NETLIST=$(IHP_OUT)/1_synth.v DB=$@ \
	  $(OPENROAD) $(SCRIPTS)/ihp_odb.tcl 2>&1 | tee $(IHP_OUT)/1_synth_odb.log

# Setup at the slow corner and hold at the fast one, each in its own session; both run
# before the verdict, which needs each session's own PASS line
sta-ihp: $(IHP_OUT)/1_synth.v
	status=0; \
	for corner in slow fast; do \
	  report=$(IHP_OUT)/1_synth_timing$$([ $$corner = slow ] || echo _$$corner); \
	  NETLIST=$(IHP_OUT)/1_synth.v SDC=$(IHP_SDC) REPORT=$$report.rpt CORNER=$$corner \
	    sta -no_init -no_splash -exit $(SCRIPTS)/ihp_sta.tcl > $$report.log 2>&1 || status=1; \
	  grep -v '^Warning' $$report.log || true; \
	  grep -q "^ihp_sta: PASS: $$corner$$" $$report.log || status=1; \
	done; \
	exit $$status

# Checks
check-floorplan: $(OUT)/4_place.odb
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(OUT)/4_place.odb \
	  $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl 2>&1 | tee $(OUT)/check_floorplan.log

early: $(OUT)/4_place.odb $(IHP_OUT)/1_synth.v
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(OUT)/4_place.odb --out $(BUILD)/signoff/$(TOP).early
	signoff run signoff/$(TOP)_ihp.toml -j $(THREADS) --early $(IHP_OUT)/1_synth.v --out $(BUILD)/signoff/$(TOP)_ihp.early

# Continuous integration: bench and mutants beside the flow through placement
ci:
	THREADS=$(THREADS) bash $(SCRIPTS)/ci.sh

# Sign-off: every level from a clean checkout to GDS, the command, then the own checks
# Both levels and the own checks run whatever the first verdict, and the target fails if
# any of them failed.
include flow/checks/checks.mk

# SIGNOFF_RECORD=1 records both levels' figures in runs/signoff.csv, to be committed after a
# change that moves them.
SIGNOFF_RECORD ?=

signoff: $(OUT)/6_final.gds $(IHP_OUT)/1_synth.v $(IHP_OUT)/1_synth.odb
	@mkdir -p $(BUILD)/signoff
	status=0; \
	for level in $(TOP) $(TOP)_ihp; do \
	  signoff run signoff/$$level.toml -j $(THREADS) $(if $(SIGNOFF_RECORD),--record) --out $(BUILD)/signoff/$$level \
	    | tee $(BUILD)/signoff/$$level.log || status=1; \
	done; \
	$(MAKE) check-own || status=1; \
	exit $$status

clean:
	rm -rf $(OUT) $(IHP_OUT) $(PLATFORM) $(STAMPS) $(BUILD)/signoff/$(TOP).early $(BUILD)/signoff/$(TOP)_ihp.early

# Four blocks on one configuration ring, RTL bench on Verilator
RING_CHAIN := $(BUILD)/ring_chain
RING_CHAIN_SOURCES := tb/ring_chain_cells.sv flow/checks/sram_model.sv tb/ring_chain_lane.sv tb/ring_chain_tb.sv

.PHONY: ring-chain

$(STAMPS)/ring_chain: FORCE
	$(call stamp,design.json $$($(call design_files,design.json)) $(RING_CHAIN_SOURCES),ring_chain)

$(RING_CHAIN)/obj/ring_chain_tb: $(STAMPS)/ring_chain
	@mkdir -p $(RING_CHAIN)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --threads 1 --top-module ring_chain_tb \
	  --Mdir $(RING_CHAIN)/obj -o ring_chain_tb $$($(call design_files,design.json)) $(RING_CHAIN_SOURCES) \
	  > $(RING_CHAIN)/build.log 2>&1 || { tail -n 20 $(RING_CHAIN)/build.log; exit 1; }

ring-chain: $(RING_CHAIN)/obj/ring_chain_tb
	python3 tb/ring_chain_cases.py
	timeout 600 $< +period_ns=12.5 2>&1 | tee $(RING_CHAIN)/run.log
	@if grep -q '^BENCH FAIL' $(RING_CHAIN)/run.log || ! grep -q '^BENCH PASS$$' $(RING_CHAIN)/run.log; then \
	  echo "ring-chain: FAIL"; exit 1; fi
	@echo "ring-chain: PASS"

# Engineering change 1 (MARGIN and the near-tie flag), function
# The change is a patch in eco/ on a copy of the sources, so that the targets above still
# build the base block from the files they name. The copy is made afresh on every run, and the
# patch must apply with no fuzz.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_SIGNOFF := $(abspath $(ECO1))/signoff
ECO1_PATCH := eco/curacao_dfc_eco1.patch
ECO1_COPY := Makefile design.json designs rtl tb tests model doc signoff constraints flow eco runs

.PHONY: eco1-src eco1-model eco1-function eco1-ihp eco1

eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPY) $(ECO1_SRC)/
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO1_SRC) -i $(abspath $(ECO1_PATCH))
	@for file in signoff/$(TOP).limits.toml signoff/$(TOP)_ihp.limits.toml; do \
	  cmp $$file $(ECO1_SRC)/$$file || { echo "eco1: the patch changes $$file"; exit 1; }; \
	done

# Model tests, and the case files against a fresh run of their generator
eco1-model: eco1-src
	cd $(ECO1_SRC) && python3 -m unittest model.test_dfc_model
	rm -rf $(ECO1)/cases && cp -r $(ECO1_SRC)/tests/cases $(ECO1)/cases
	cd $(ECO1_SRC) && python3 tests/gen_cases.py > $(abspath $(ECO1))/gen_cases.log
	diff -r $(ECO1)/cases $(ECO1_SRC)/tests/cases

# Bench, coverage, mutants and the change's own faults on the RTL. The lock is compared
# here in the project, since the copy has no locked files beside it.
eco1-function: eco1-model
	signoff lock
	@mkdir -p $(ECO1_SIGNOFF)
	cd $(ECO1_SRC) && signoff run eco/curacao_dfc_eco1.toml --only lock,design,bench,coverage,mutants,faults \
	  -j 4 --out $(ECO1_SIGNOFF)/function | tee $(ECO1_SIGNOFF)/function.log

# IHP reference of the copy: synthesis, timing after synthesis, and the bench, coverage and
# mutants of the IHP level with the bench on its netlist
eco1-ihp: eco1-src
	$(MAKE) -C $(ECO1_SRC) THREADS=4 synth-ihp sta-ihp build/$(TOP)_ihp/1_synth.odb
	@mkdir -p $(ECO1_SIGNOFF)
	cd $(ECO1_SRC) && signoff run signoff/$(TOP)_ihp.toml --only lock,design,bench,coverage,mutants,gatesim \
	  -j 4 --out $(ECO1_SIGNOFF)/ihp | tee $(ECO1_SIGNOFF)/ihp.log

eco1: eco1-function eco1-ihp

# Engineering change 1, layout
# The ECO starts from the base block's final database, netlist and DEF, which the targets above
# build. ECO1_START may name a folder with a copy of them instead.
ECO1_START ?= $(OUT)
ECO1_LAYOUT := $(ECO1)/layout
ECO1_SYNTH := $(ECO1)/synth
ECO1_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
ECO1_THREADS ?= 8
ECO1_ENV := TOP=$(TOP) OUT_DIR=$(ECO1_LAYOUT) PLATFORM_DIR=$(PLATFORM) THREADS=$(ECO1_THREADS) SDC_FILE=$(SDC) \
  FLOW_SCRIPTS=$(abspath $(SCRIPTS)) ECO1_SCRIPTS=$(abspath eco) QT_QPA_PLATFORM=offscreen

.PHONY: eco1-start eco1-synth eco1-diff eco1-layout eco1-placed eco1-timing eco1-gds eco1-compare eco1-plan \
  eco1-picture eco1-checks eco1-removals eco1-signoff eco1-all

eco1-start:
ifeq ($(ECO1_START),$(OUT))
	$(MAKE) $(OUT)/6_final.gds
endif

# Synthesis of the patched copy with the project's own script
eco1-synth: eco1-src
	@mkdir -p $(ECO1_SYNTH)
	cd $(ECO1_SRC) && KIT=sky130 TOP=$(TOP) PIXELS_PER_CYCLE=$(PIXELS_PER_CYCLE) OUT_DIR=$(abspath $(ECO1_SYNTH)) TMPDIR=/tmp \
	  VERILOG_FILES="$$($(call design_files,design.json))" \
	  $(TIME) yosys -c $(SCRIPTS)/synth.tcl > $(abspath $(ECO1_SYNTH))/1_synth.log 2>&1

eco1-diff: eco1-synth eco1-start
	python3 eco/eco1_diff.py --old $(ECO1_START)/6_final.v --new $(ECO1_SYNTH)/1_synth.v --liberty $(ECO1_LIBERTY) \
	  --tcl $(ECO1)/eco1_patch.tcl --report $(ECO1)/eco1_diff.rpt

# The layout ECO in four stages, each with its own database: placement (6_eco1_placed.odb),
# route of the changed nets (6_eco1_routed.odb), sizing of the new logic on the route's
# extraction (6_eco1_sized.odb), antenna diodes (6_eco1.odb). eco1-layout runs them all;
# eco1-route, eco1-size and eco1-finish each run one stage on the previous one's database.
eco1-layout: eco1-diff
	@mkdir -p $(ECO1_LAYOUT)
	$(ECO1_ENV) ECO1_START_DB=$(ECO1_START)/6_final.odb ECO1_PATCH=$(ECO1)/eco1_patch.tcl \
	  $(TIME) $(OPENROAD) eco/eco1_layout.tcl > $(ECO1_LAYOUT)/6_eco1.log 2>&1 \
	  || { tail -n 20 $(ECO1_LAYOUT)/6_eco1.log; exit 1; }
	grep '^eco1' $(ECO1_LAYOUT)/6_eco1.log | grep -v spliced
	$(eco1_route)
	$(eco1_size)
	$(eco1_finish)

define eco1_route
$(ECO1_ENV) $(TIME) $(OPENROAD) eco/eco1_route.tcl > $(ECO1_LAYOUT)/6_eco1_route.log 2>&1 \
  || { tail -n 20 $(ECO1_LAYOUT)/6_eco1_route.log; exit 1; }
grep '^eco1' $(ECO1_LAYOUT)/6_eco1_route.log
endef

# Three passes, each on the previous database extracted at both corners (eco1_size.tcl)
ECO1_SIZE_PASSES := 3
define eco1_size
for pass in $$(seq $(ECO1_SIZE_PASSES)); do \
  db=$$([ $$pass = 1 ] && echo routed || echo sized_$$((pass - 1))); \
  for corner in $(CORNERS); do \
    EXTRACT_CORNER=$$corner EXTRACT_DB=$(ECO1_LAYOUT)/6_eco1_$$db.odb \
      EXTRACT_SPEF=$(ECO1_LAYOUT)/6_eco1_$${db}_$$corner.spef \
      $(OPENROAD) $(SCRIPTS)/extract.tcl > $(ECO1_LAYOUT)/6_eco1_$${db}_$$corner.spef.log 2>&1 \
      || { tail -n 5 $(ECO1_LAYOUT)/6_eco1_$${db}_$$corner.spef.log; exit 1; }; \
  done; \
  $(ECO1_ENV) ECO1_SIZE_PASS=$$pass ECO1_SIZE_PASSES=$(ECO1_SIZE_PASSES) $(TIME) $(OPENROAD) eco/eco1_size.tcl > $(ECO1_LAYOUT)/6_eco1_size_$$pass.log 2>&1 \
    || { tail -n 20 $(ECO1_LAYOUT)/6_eco1_size_$$pass.log; exit 1; }; \
  grep '^eco1' $(ECO1_LAYOUT)/6_eco1_size_$$pass.log | grep -v 'no room\|largest size'; \
done
endef

# Antenna diodes (6_eco1_finished.odb), then a mending pass of the sizing stage on that
# database extracted again (6_eco1_mended.odb), and the antenna stage once more on its
# result (6_eco1.odb). The diodes' nets are routed again in full, which can lengthen them:
# in trial eco1-t13 a net at 0.443 ns after the last sizing pass ended at 0.555 ns, and
# the last pass's own repeater left its net at 0.587 ns, both unchecked.
define eco1_finish
$(ECO1_ENV) ECO1_FINISH_OUT=_finished $(TIME) $(OPENROAD) eco/eco1_finish.tcl > $(ECO1_LAYOUT)/6_eco1_finish.log 2>&1 \
  || { tail -n 20 $(ECO1_LAYOUT)/6_eco1_finish.log; exit 1; }
grep '^eco1' $(ECO1_LAYOUT)/6_eco1_finish.log
for corner in $(CORNERS); do \
  EXTRACT_CORNER=$$corner EXTRACT_DB=$(ECO1_LAYOUT)/6_eco1_finished.odb \
    EXTRACT_SPEF=$(ECO1_LAYOUT)/6_eco1_finished_$$corner.spef \
    $(OPENROAD) $(SCRIPTS)/extract.tcl > $(ECO1_LAYOUT)/6_eco1_finished_$$corner.spef.log 2>&1 \
    || { tail -n 5 $(ECO1_LAYOUT)/6_eco1_finished_$$corner.spef.log; exit 1; }; \
done
$(ECO1_ENV) ECO1_SIZE_PASS=$$(($(ECO1_SIZE_PASSES) + 1)) ECO1_SIZE_PASSES=$(ECO1_SIZE_PASSES) ECO1_SIZE_IN=finished \
  ECO1_SIZE_OUT=mended $(TIME) $(OPENROAD) eco/eco1_size.tcl > $(ECO1_LAYOUT)/6_eco1_mend.log 2>&1 \
  || { tail -n 20 $(ECO1_LAYOUT)/6_eco1_mend.log; exit 1; }
grep '^eco1' $(ECO1_LAYOUT)/6_eco1_mend.log | grep -v 'no room\|largest size'
$(ECO1_ENV) ECO1_FINISH_IN=mended ECO1_FINISH_TAG=M $(TIME) $(OPENROAD) eco/eco1_finish.tcl > $(ECO1_LAYOUT)/6_eco1_finish_mended.log 2>&1 \
  || { tail -n 20 $(ECO1_LAYOUT)/6_eco1_finish_mended.log; exit 1; }
grep '^eco1' $(ECO1_LAYOUT)/6_eco1_finish_mended.log
endef

.PHONY: eco1-route eco1-size eco1-finish
eco1-route:
	$(eco1_route)
eco1-size:
	$(eco1_size)
eco1-finish:
	$(eco1_finish)

# The placed database alone, before the route
eco1-placed: eco1-diff
	@mkdir -p $(ECO1_LAYOUT)
	$(ECO1_ENV) ECO1_START_DB=$(ECO1_START)/6_final.odb ECO1_PATCH=$(ECO1)/eco1_patch.tcl ECO1_STOP=placed \
	  $(TIME) $(OPENROAD) eco/eco1_layout.tcl 2>&1 | tee $(ECO1_LAYOUT)/6_eco1_placed.log

# Both modes timed on the start and on the placed ECO, each with the placement estimate
eco1-timing:
	for label in start placed; do \
	  db=$$([ $$label = start ] && echo $(ECO1_START)/6_final.odb || echo $(ECO1_LAYOUT)/6_eco1_placed.odb); \
	  for mode in func shift; do \
	    $(ECO1_ENV) ECO1_TIMING_DB=$$db ECO1_MODE=$$mode ECO1_LABEL=$$label ECO1_SDC=constraints/$(TOP).$$mode.sdc \
	      $(OPENROAD) eco/eco1_timing.tcl > $(ECO1_LAYOUT)/$${label}_$$mode.log 2>&1 \
	      || { tail -n 5 $(ECO1_LAYOUT)/$${label}_$$mode.log; exit 1; }; \
	  done; \
	done
	grep -h -E '^(start|placed) (func|shift) ' $(ECO1_LAYOUT)/*.rpt

# DEF and GDS of the routed ECO
eco1-gds:
	ECO1_DB=$(ECO1_LAYOUT)/6_eco1.odb ECO1_DEF=$(ECO1_LAYOUT)/6_eco1.def $(OPENROAD) eco/eco1_def.tcl \
	  > $(ECO1_LAYOUT)/6_eco1_def.log 2>&1 || { tail -n 5 $(ECO1_LAYOUT)/6_eco1_def.log; exit 1; }
	klayout -zz -r $(SCRIPTS)/stream.py -rd def_file=$(ECO1_LAYOUT)/6_eco1.def -rd top=$(TOP) \
	    -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" \
	    -rd tech_file=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt -rd out=$(ECO1_LAYOUT)/6_eco1.gds \
	    2>&1 | tee $(ECO1_LAYOUT)/6_eco1_stream.log
	grep -q '^stream: .* written' $(ECO1_LAYOUT)/6_eco1_stream.log

# Cells and wires against the base block
ECO1_DB ?= $(ECO1_LAYOUT)/6_eco1.odb
eco1-compare:
	ECO1_DB=$(ECO1_DB) ECO1_DEF=$(ECO1_LAYOUT)/eco1.def $(OPENROAD) eco/eco1_def.tcl > $(ECO1_LAYOUT)/eco1_def.log 2>&1
	python3 eco/eco1_compare.py --start $(ECO1_START)/6_final.def --eco $(ECO1_LAYOUT)/eco1.def \
	  --changes $(ECO1_LAYOUT)/eco1_changes.txt --report $(ECO1_LAYOUT)/eco1_compare.rpt

# The sign-off configuration, whose goals are sign-off's figures of a trial run of the ECO
# (eco1-layout, eco1-compare and eco1-signoff before it)
eco1-plan:
	python3 eco/eco1_signoff.py --compare $(ECO1_LAYOUT)/eco1_compare.rpt --changes $(ECO1_LAYOUT)/eco1_changes.txt \
	  --trial $(ECO1_SIGNOFF)/layout/report.json --out eco/curacao_dfc_eco1_layout.toml
	signoff validate eco/curacao_dfc_eco1_layout.toml

# Own checks on the routed ECO: the scan chains against every flop, the clock tree and its
# nets, and the antenna ratios on its GDS
eco1-checks:
	$(MAKE) -k check-scan check-clock-tree check-clock-nets check-antenna-gds eco1-removals CHECK_DB=$(ECO1_DB) \
	  CHECK_NETLIST=$(ECO1_LAYOUT)/6_eco1.v CHECK_GDS=$(ECO1_LAYOUT)/6_eco1.gds CHECK_OUT=$(ECO1)/checks

# Each cell that the sign-off configuration lists as removed is one that the change leaves
# without loads (ECO1_PLAN names another configuration to check)
ECO1_PLAN ?= eco/curacao_dfc_eco1_layout.toml
eco1-removals:
	$(call run_check,env ECO1_PLAN=$(ECO1_PLAN) ECO1_START_DB=$(ECO1_START)/6_final.odb ECO1_DB=$(ECO1_DB) \
	  $(CHECK_OPENROAD) eco/eco1_removals.tcl,eco1_removals,900)

# Picture of the routed ECO with its new cells highlighted
eco1-picture:
	ECO1_DB=$(ECO1_DB) ECO1_BOXES=$(ECO1_LAYOUT)/eco1_boxes.txt ECO1_PICTURE=$(ECO1_LAYOUT)/6_eco1.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/eco1_picture.tcl > $(ECO1_LAYOUT)/6_eco1_picture.log 2>&1 \
	  || { tail -n 5 $(ECO1_LAYOUT)/6_eco1_picture.log; exit 1; }

# Sign-off of the ECO in the patched copy, which sees the ECO's files under build/eco1. With
# ECO1_RECORD=1 it records the ECO's figures in the copy's runs/signoff.csv, whose
# curacao_dfc-eco1 rows are then committed to the project's.
ECO1_CHECKS ?=
ECO1_RECORD ?=
eco1-signoff: eco1-src
	mkdir -p $(ECO1_SRC)/build/eco1/start
	ln -sf $(abspath $(ECO1_DB)) $(ECO1_SRC)/build/eco1/6_eco1.odb
	ln -sf $(abspath $(ECO1_LAYOUT))/6_eco1.gds $(ECO1_SRC)/build/eco1/6_eco1.gds
	ln -sf $(abspath $(ECO1_SYNTH))/1_synth.v $(ECO1_SRC)/build/eco1/1_synth.v
	ln -sf $(abspath $(ECO1_START))/6_final.odb $(ECO1_SRC)/build/eco1/start/6_final.odb
	ln -sfn $(abspath $(PLATFORM)) $(ECO1_SRC)/build/platform
	@mkdir -p $(ECO1_SIGNOFF)
	cd $(ECO1_SRC) && signoff run eco/curacao_dfc_eco1_layout.toml $(if $(ECO1_CHECKS),--only $(ECO1_CHECKS)) \
	  $(if $(ECO1_RECORD),--record) -j 4 \
	  --out $(ECO1_SIGNOFF)/layout > $(ECO1_SIGNOFF)/layout.log 2>&1; status=$$?; cat $(ECO1_SIGNOFF)/layout.log; exit $$status

# The whole change on the base block: function, IHP reference, layout, comparison, sign-off
eco1-all: eco1 eco1-layout eco1-gds eco1-compare eco1-picture eco1-checks eco1-signoff
