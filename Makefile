# Surfbird-SCU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build/scu
LOGS := $(BUILD)/logs
YOSYS ?= yosys
OPENROAD ?= openroad

# Yosys's abc hangs with a long TMPDIR
export TMPDIR := /tmp

# Stage inputs
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/scu_func.sdc constraints/scu_shift.sdc
OPEN := flow/open.tcl flow/settings.tcl
SYNTH_INPUTS := $(RTL) flow/synth.tcl flow/settings.tcl flow/clock_gate.v
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/floorplan.tcl flow/pins.tcl $(OPEN) $(SDC)
PDN_INPUTS := $(BUILD)/2_floorplan.odb flow/pdn.tcl $(OPEN)
GPL_INPUTS := $(BUILD)/3_pdn.odb flow/global_place.tcl flow/pins.tcl $(OPEN) $(SDC)
PLACE_INPUTS := $(BUILD)/4_gpl.odb flow/place.tcl flow/report_timing.tcl $(OPEN) $(SDC)

# Record the hashes of a stage's inputs. The record is rewritten only when a hash changes,
# so a stage reruns on new content and never on a new date alone.
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

# Run an OpenROAD stage with its log, printing the stage's own progress lines
define run_openroad
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "make: $(1) -> $(2)"
	@start=$$(date +%s); \
	$(OPENROAD) -no_init -no_splash -exit $(1) 2>&1 | tee $(LOGS)/$(3).log \
	  | grep --line-buffered -E '^[a-z_]+: |ERROR|FAIL' || { echo "make: $(1) failed, see $(LOGS)/$(3).log"; exit 1; }; \
	echo "make: $(3) took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

.PHONY: all synth floorplan pdn global-place place ci-flow check-floorplan picture model ci FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
global-place: $(BUILD)/4_gpl.odb
place: $(BUILD)/5_place.odb

# CI: synthesis through global placement
ci-flow: $(BUILD)/4_gpl.odb

$(BUILD)/synth.inputs: FORCE
	$(call record_inputs,$(SYNTH_INPUTS))

$(BUILD)/floorplan.inputs: $(BUILD)/1_synth.v FORCE
	$(call record_inputs,$(FLOORPLAN_INPUTS))

$(BUILD)/pdn.inputs: $(BUILD)/2_floorplan.odb FORCE
	$(call record_inputs,$(PDN_INPUTS))

$(BUILD)/gpl.inputs: $(BUILD)/3_pdn.odb FORCE
	$(call record_inputs,$(GPL_INPUTS))

$(BUILD)/place.inputs: $(BUILD)/4_gpl.odb FORCE
	$(call record_inputs,$(PLACE_INPUTS))

$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "make: flow/synth.tcl -> $@"
	@start=$$(date +%s); \
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl || { echo "make: synthesis failed, see $(LOGS)/1_synth.log"; exit 1; }; \
	echo "make: 1_synth took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
	@tail -n 4 $(BUILD)/reports/synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_openroad,flow/floorplan.tcl,$@,2_floorplan)
	@cat $(BUILD)/reports/floorplan.txt

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.inputs
	$(call run_openroad,flow/pdn.tcl,$@,3_pdn)

$(BUILD)/4_gpl.odb: $(BUILD)/gpl.inputs
	$(call run_openroad,flow/global_place.tcl,$@,4_gpl)

$(BUILD)/5_place.odb: $(BUILD)/place.inputs
	$(call run_openroad,flow/place.tcl,$@,5_place)
	@for mode in func shift; do \
	  STAGE=5_place MODE=$$mode $(OPENROAD) -no_init -no_splash -exit flow/report_timing.tcl \
	    > $(LOGS)/5_place_timing_$$mode.log 2>&1 || { echo "make: $$mode timing report failed"; exit 1; }; \
	  grep -E '^(func|shift): ' $(BUILD)/reports/timing_5_place_$$mode.txt; \
	done

# Hold a placed database to the floorplan and scan targets
CHECK_DB ?= $(BUILD)/5_place.odb
check-floorplan: $(CHECK_DB)
	@CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl 2>&1 \
	  | grep -E '^(check_floorplan|  PASS|  FAIL|  NOTE)|ERROR'

# Draw the placed layout: cells by threshold flavor, macros, M7 channels
picture: $(BUILD)/5_place.odb
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/5_place.def -rd png_file=$(BUILD)/reports/5_place.png

# Continuous integration: function checks, own tests, the flow through global placement,
# the early sign-off on the placed database and the floorplan targets
CI_OUT := build/ci
SIGNOFF_JOBS ?= 8
ci:
	@echo "ci: sign-off function checks"
	signoff run signoff/scu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function
	@echo "ci: reference model tests and the recovery ECO's parasitics merge"
	python3 -m pytest -q model tests/spef_merge
	@echo "ci: ring chain, hit latency and four-state"
	bash tests/ring_chain/run.sh
	bash tests/hit_latency/run.sh
	bash tests/four_state/run.sh
	@echo "ci: flow through global placement"
	$(MAKE) ci-flow
	@echo "ci: early sign-off on the placed database"
	signoff run signoff/scu.toml --early $(BUILD)/4_gpl.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early
	@echo "ci: floorplan and scan targets"
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/4_gpl.odb
	$(MAKE) ci-$(GRADE)
	@echo "ci: functional ECO 1, the patched bench"
	$(MAKE) eco1-tree
	signoff run signoff/scu_eco1.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/eco1
	@echo "ci: functional ECO 1, early sign-off on the patched netlist"
	$(MAKE) $(ECO1_NETLIST)
	signoff run signoff/scu_eco1.toml --early $(ECO1_NETLIST) -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early_eco1

# Pin places of every speed grade, taken from release 1.0's routed database
PIN_SOURCE_DB ?= $(BUILD)/final.odb
.PHONY: pin-places
pin-places:
	@mkdir -p $(LOGS)
	@PIN_SOURCE_DB=$(PIN_SOURCE_DB) $(OPENROAD) -no_init -no_splash -exit flow/write_pin_places.tcl 2>&1 \
	  | tee $(LOGS)/pin_places.log | grep --line-buffered -E '^pin_places: |ERROR'

# Protocol models
model:
	bash model/run.sh

FORCE:

# eco/eco1.mk comes before flow/backend.mk, whose signoff target names the ECO's files among its
# prerequisites, which make expands as it reads the rule
include eco/vt.mk
include eco/eco1.mk
include eco/rec.mk
include flow/handoff.mk
include flow/backend.mk
include grade/grade.mk
