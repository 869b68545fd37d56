# Back end: scan stitching to GDS, and the project's own checks

BACKEND_TCL := flow/report.tcl flow/netlist.tcl flow/route_setup.tcl
SCAN_INPUTS := $(BUILD)/5_place.odb flow/scan_stitch.tcl $(BACKEND_TCL) $(OPEN) $(SDC)
CTS_INPUTS := $(BUILD)/6_scan.odb flow/cts.tcl $(BACKEND_TCL) $(OPEN) $(SDC)
GRT_INPUTS := $(BUILD)/7_cts.odb flow/global_route.tcl $(BACKEND_TCL) $(OPEN) $(SDC)
ROUTE_INPUTS := $(BUILD)/8_grt.odb flow/detail_route.tcl $(BACKEND_TCL) $(OPEN)
ECO_INPUTS := $(BUILD)/9_route.odb flow/eco.tcl flow/extract.tcl $(BACKEND_TCL) $(OPEN) $(SDC)
FINISH_INPUTS := $(BUILD)/9_eco.odb flow/finish.tcl $(BACKEND_TCL) $(OPEN) $(SDC)
GDS_INPUTS := $(BUILD)/final.def flow/gds.py
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: scan cts global-route route eco finish gds scan-shift four-state measure backend-checks

scan: $(BUILD)/6_scan.odb
cts: $(BUILD)/7_cts.odb
global-route: $(BUILD)/8_grt.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/9_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/scan.inputs: $(BUILD)/5_place.odb FORCE
	$(call record_inputs,$(SCAN_INPUTS))

$(BUILD)/cts.inputs: $(BUILD)/6_scan.odb FORCE
	$(call record_inputs,$(CTS_INPUTS))

$(BUILD)/grt.inputs: $(BUILD)/7_cts.odb FORCE
	$(call record_inputs,$(GRT_INPUTS))

$(BUILD)/route.inputs: $(BUILD)/8_grt.odb FORCE
	$(call record_inputs,$(ROUTE_INPUTS))

$(BUILD)/eco.inputs: $(BUILD)/9_route.odb FORCE
	$(call record_inputs,$(ECO_INPUTS))

$(BUILD)/finish.inputs: $(BUILD)/9_eco.odb FORCE
	$(call record_inputs,$(FINISH_INPUTS))

$(BUILD)/gds.inputs: $(BUILD)/final.def FORCE
	$(call record_inputs,$(GDS_INPUTS))

$(BUILD)/6_scan.odb: $(BUILD)/scan.inputs
	$(call run_openroad,flow/scan_stitch.tcl,$@,6_scan)

$(BUILD)/7_cts.odb: $(BUILD)/cts.inputs
	$(call run_openroad,flow/cts.tcl,$@,7_cts)

$(BUILD)/8_grt.odb: $(BUILD)/grt.inputs
	$(call run_openroad,flow/global_route.tcl,$@,8_grt)

$(BUILD)/9_route.odb: $(BUILD)/route.inputs
	$(call run_openroad,flow/detail_route.tcl,$@,9_route)

$(BUILD)/9_eco.odb: $(BUILD)/eco.inputs
	$(call run_openroad,flow/eco.tcl,$@,9_eco)

$(BUILD)/final.odb: $(BUILD)/finish.inputs
	$(call run_openroad,flow/finish.tcl,$@,final)

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb

$(BUILD)/final.gds: $(BUILD)/gds.inputs
	@mkdir -p $(LOGS)
	@echo "make: flow/gds.py -> $@"
	@$(KLAYOUT_PYTHON) flow/gds.py scu $(BUILD)/final.def $@ 2>&1 | tee $(LOGS)/gds.log | grep '^gds: '

# Own checks: chains on the final netlist, unknowns after reset in the RTL, and the targets
# that signoff does not measure
scan-shift: $(BUILD)/final.v
	BUILD_DIR=$(BUILD)/tests/scan_shift bash tests/scan_shift/run.sh $(BUILD)/final.v

.PHONY: lockstep
lockstep: $(BUILD)/final.v
	BUILD_DIR=$(BUILD)/tests/lockstep bash tests/lockstep/run.sh $(BUILD)/final.v

four-state:
	BUILD_DIR=$(BUILD)/tests/four_state bash tests/four_state/run.sh

measure: $(BUILD)/final.odb $(BUILD)/5_place.odb
	BUILD_DIR=$(BUILD)/tests/measure bash tests/measure/run.sh $(BUILD)/final.odb $(BUILD)/5_place.odb

backend-checks: four-state scan-shift lockstep measure

# Sign-off: every level to GDS, the signoff command on each (one level at a time, on
# SIGNOFF_ONE_LEVEL_JOBS cores), their own checks, then the hand-off views of the functional ECO's
# database, checked against release 1.0's pins. Three levels side by side on 5 cores each took
# 45.5 of the machine's 47 GB (R24), so the levels run one after another. RECORD=1 writes
# runs/signoff.csv and RELEASE=1 applies the release bars. The signoff command writes the record
# only in a run of its own (it stops with SIGNOFF ERROR on --record with --release), so RECORD=1
# RELEASE=1 signs every level off twice: first with --record, then with --release, which compares
# the figures with that record.
SIGNOFF_OUT := build/signoff
SIGNOFF_LEVELS := scu scu_vt scu_eco1
SIGNOFF_ONE_LEVEL_JOBS ?= 14
RELEASE_REFERENCE := build/reference-1.0
.PHONY: signoff
signoff: $(BUILD)/final.gds $(BUILD)/final.v $(VT_BUILD)/final.gds $(VT_BUILD)/final.v \
  $(ECO1_BUILD)/final.gds $(ECO1_BUILD)/final.v
	@mkdir -p $(LOGS); status=0; start=$$(date +%s); \
	for pass in $(or $(strip $(if $(RECORD),record) $(if $(RELEASE),release)),plain); do \
	  flag=$$([ $$pass = plain ] || echo --$$pass); \
	  for level in $(SIGNOFF_LEVELS); do \
	    echo "make: signoff run signoff/$$level.toml $$flag"; \
	    level_start=$$(date +%s); \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_ONE_LEVEL_JOBS) --out $(SIGNOFF_OUT)/$$level $$flag \
	      > $(LOGS)/signoff_$${level}_$$pass.log 2>&1 || status=1; \
	    tail -n 1 $(LOGS)/signoff_$${level}_$$pass.log; \
	    echo "make: signoff $$level $$pass took $$(( $$(date +%s) - level_start )) s" | tee -a $(LOGS)/times.txt; \
	  done; \
	done; \
	echo "make: signoff took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt; \
	$(MAKE) backend-checks || status=1; \
	$(MAKE) vt-checks || status=1; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) HANDOFF=$(RELEASE_REFERENCE) HANDOFF_SOURCE=$(VT_BUILD) $(RELEASE_REFERENCE)/scu.lef || status=1; \
	HANDOFF_REFERENCE_LEF=$(abspath $(RELEASE_REFERENCE))/scu.lef $(MAKE) handoff handoff-check || status=1; \
	exit $$status
