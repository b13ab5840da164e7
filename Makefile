# Curacao-DFC: sky130hd implementation and IHP SG13G2 reference synthesis

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := curacao_dfc
THREADS ?= 4
CI_THREADS ?= 8
PIXELS_PER_CYCLE ?= 8

BUILD := build
OUT := $(BUILD)/$(TOP)
IHP_OUT := $(BUILD)/$(TOP)_ihp
PLATFORM := $(BUILD)/platform
STAMPS := $(BUILD)/stamps
SCRIPTS := flow/scripts
SDC := constraints/$(TOP).func.sdc
IHP_SDC := constraints/$(TOP)_ihp.func.sdc
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
PLATFORM_FILES := $(PLATFORM)/$(SRAM).lef $(PLATFORM)/$(SRAM)_TT_1p8V_25C.lib $(PLATFORM)/layer_rc.tcl

FLOW_ENV := TOP=$(TOP) OUT_DIR=$(OUT) PLATFORM_DIR=$(PLATFORM) THREADS=$(THREADS) SDC_FILE=$(SDC) \
  QT_QPA_PLATFORM=offscreen
OPENROAD := openroad -no_init -no_splash -exit
TIME := /usr/bin/time -f 'elapsed %e s, peak memory %M KB'
design_files = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)

.PHONY: synth platform floorplan pdn global-place repair place synth-ihp sta-ihp check-floorplan early clean FORCE

synth: $(OUT)/1_synth.v
platform: $(PLATFORM_FILES)
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
global-place: $(OUT)/4_1_global_place.odb
repair: $(OUT)/4_2_repair.odb
place: $(OUT)/4_place.odb
synth-ihp: $(IHP_OUT)/1_synth.v

# Content stamps
# A stamp holds a hash of a stage's input files and settings, and is rewritten only when
# that hash changes. Stages depend on their stamp alone, so they rerun when content
# changes and never because of a file date.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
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
	$(call stamp,$(SCRIPTS)/platform.tcl,$(PDK_ROOT))

$(PLATFORM_FILES) &: $(STAMPS)/platform
	tclsh $(SCRIPTS)/platform.tcl $(PLATFORM)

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
	$(call stamp,$(SCRIPTS)/common.tcl $(SCRIPTS)/scan.tcl $(SCRIPTS)/place.tcl $(OUT)/3_pdn.odb $(SDC) $(PLATFORM_FILES),$(THREADS))

$(OUT)/4_1_global_place.odb: $(STAMPS)/global_place
	$(FLOW_ENV) PLACE_STEP=global \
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

# IHP reference
$(STAMPS)/synth_ihp: FORCE
	$(call stamp,$(SCRIPTS)/synth.tcl designs/$(TOP)_ihp.json $$($(call design_files,designs/$(TOP)_ihp.json)),ihp $(TOP) $(PIXELS_PER_CYCLE))

$(IHP_OUT)/1_synth.v: $(STAMPS)/synth_ihp
	@mkdir -p $(IHP_OUT)
	KIT=ihp TOP=$(TOP) PIXELS_PER_CYCLE=$(PIXELS_PER_CYCLE) OUT_DIR=$(IHP_OUT) TMPDIR=/tmp \
	  VERILOG_FILES="$$($(call design_files,designs/$(TOP)_ihp.json))" \
	  $(TIME) yosys -c $(SCRIPTS)/synth.tcl 2>&1 | tee $(IHP_OUT)/1_synth.log

sta-ihp: $(IHP_OUT)/1_synth.v
	NETLIST=$(IHP_OUT)/1_synth.v SDC=$(IHP_SDC) REPORT=$(IHP_OUT)/1_synth_timing.rpt \
	  sta -no_init -no_splash -exit $(SCRIPTS)/ihp_sta.tcl 2>&1 | tee $(IHP_OUT)/1_synth_timing.log

# Checks
check-floorplan: $(OUT)/4_place.odb
	FLOORPLAN_DB=$(OUT)/2_floorplan.odb PLACED_DB=$(OUT)/4_place.odb \
	  $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl 2>&1 | tee $(OUT)/check_floorplan.log

early: $(OUT)/4_place.odb $(IHP_OUT)/1_synth.v
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(OUT)/4_place.odb --out $(BUILD)/signoff/$(TOP).early
	signoff run signoff/$(TOP)_ihp.toml -j $(THREADS) --early $(IHP_OUT)/1_synth.v --out $(BUILD)/signoff/$(TOP)_ihp.early

# Continuous integration: bench and mutants beside the flow through placement
ci:
	THREADS=$(CI_THREADS) bash $(SCRIPTS)/ci.sh

clean:
	rm -rf $(OUT) $(IHP_OUT) $(PLATFORM) $(STAMPS) $(BUILD)/signoff/$(TOP).early $(BUILD)/signoff/$(TOP)_ihp.early
