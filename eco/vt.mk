# Vt recovery ECO on the closed block

VT_BUILD := build/scu_vt
VT_INPUTS := $(BUILD)/final.odb eco/vt_recovery.tcl flow/extract.tcl flow/report.tcl $(OPEN) $(SDC)

.PHONY: vt vt-gds vt-scan-shift vt-lockstep vt-measure vt-checks vt-residue

vt: $(VT_BUILD)/final.odb
vt-gds: $(VT_BUILD)/final.gds

$(VT_BUILD)/vt.inputs: $(BUILD)/final.odb FORCE
	$(call record_inputs,$(VT_INPUTS))

$(VT_BUILD)/gds.inputs: $(VT_BUILD)/final.def FORCE
	$(call record_inputs,$(VT_BUILD)/final.def flow/gds.py)

# The ECO reads the closed database and writes its own; the closed one is never edited
$(VT_BUILD)/final.odb: $(VT_BUILD)/vt.inputs
	@mkdir -p $(VT_BUILD)/logs
	@echo "make: eco/vt_recovery.tcl -> $@"
	@start=$$(date +%s); \
	SCU_VT_BUILD_DIR=$(VT_BUILD) $(OPENROAD) -no_init -no_splash -exit eco/vt_recovery.tcl 2>&1 \
	  | tee $(VT_BUILD)/logs/vt.log | grep --line-buffered -E '^[a-z_]+: |ERROR|FAIL' \
	  || { echo "make: eco/vt_recovery.tcl failed, see $(VT_BUILD)/logs/vt.log"; exit 1; }; \
	echo "make: vt took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt

$(VT_BUILD)/final.def $(VT_BUILD)/final.v $(VT_BUILD)/final.spef: $(VT_BUILD)/final.odb

$(VT_BUILD)/final.gds: $(VT_BUILD)/gds.inputs
	@echo "make: flow/gds.py -> $@"
	@$(KLAYOUT_PYTHON) flow/gds.py scu $(VT_BUILD)/final.def $@ 2>&1 | tee $(VT_BUILD)/logs/gds.log | grep '^gds: '

# Own checks on the ECO netlist and database; four-state simulates the RTL, which the ECO keeps
vt-scan-shift: $(VT_BUILD)/final.v
	BUILD_DIR=$(VT_BUILD)/tests/scan_shift bash tests/scan_shift/run.sh $(VT_BUILD)/final.v

vt-lockstep: $(VT_BUILD)/final.v
	BUILD_DIR=$(VT_BUILD)/tests/lockstep bash tests/lockstep/run.sh $(VT_BUILD)/final.v

vt-measure: $(VT_BUILD)/final.odb $(BUILD)/5_place.odb
	BUILD_DIR=$(VT_BUILD)/tests/measure bash tests/measure/run.sh $(VT_BUILD)/final.odb $(BUILD)/5_place.odb

vt-checks: four-state vt-scan-shift vt-lockstep vt-measure

# Where the ECO left SLVT and LVT cells, by unit and slack (a report; about 15 minutes)
vt-residue: $(VT_BUILD)/final.odb
	SCU_VT_BUILD_DIR=$(VT_BUILD) $(OPENROAD) -no_init -no_splash -exit eco/vt_residue.tcl > $(VT_BUILD)/logs/vt_residue.log 2>&1 \
	  || { echo "make: eco/vt_residue.tcl failed, see $(VT_BUILD)/logs/vt_residue.log"; exit 1; }
	@cat $(VT_BUILD)/reports/vt_residue.txt
