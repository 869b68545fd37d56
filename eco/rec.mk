# Hold buffer recovery on the 8533 grade's released database

# The stages run in the grade's tree on its Vt recovery database. After the removal and its route,
# Functional ECO 1's repair, hold, close and finish stages run unchanged in this build folder.
REC_BUILD := build/scu_rec
REC_START_DB ?= $(VT_BUILD)/final.odb
REC_START_SPEF ?= $(VT_BUILD)/final.spef
REC_LOGS := $(REC_BUILD)/logs
REC_THREADS ?= 14
# Setup target of the repair stage's swaps and repair: the ECO's own, not the grade flow's 20 ps
REC_SETUP_MARGIN_PS := 5
REC_TCL := $(ECO1_TCL) eco/patch_swap.tcl

define run_rec_stage
	@mkdir -p $(REC_LOGS) $(REC_BUILD)/reports
	@echo "make: $(1) -> $(2)"
	@start=$$(date +%s); \
	SCU_BUILD_DIR=$(REC_BUILD) ECO_START_DB=$(REC_START_DB) ECO_START_SPEF=$(REC_START_SPEF) SCU_THREADS=$(REC_THREADS) \
	  ECO_SETUP_MARGIN_PS=$(REC_SETUP_MARGIN_PS) $(OPENROAD) -no_init -no_splash -exit $(1) 2>&1 \
	  | tee $(REC_LOGS)/$(3).log | grep --line-buffered -E '^[a-z_]+: |ERROR|FAIL' \
	  || { echo "make: $(1) failed, see $(REC_LOGS)/$(3).log"; exit 1; }; \
	echo "make: $(3) took $$(( $$(date +%s) - start )) s" | tee -a $(REC_LOGS)/times.txt
endef

.PHONY: rec rec-gds rec-checks rec-scan-shift rec-lockstep rec-measure rec-four-state rec-hit-latency \
  rec-survey rec-picture

rec: $(REC_BUILD)/final.odb
rec-gds: $(REC_BUILD)/final.gds

$(REC_BUILD)/remove.inputs: $(REC_START_DB) FORCE
	$(call record_inputs,$(REC_START_DB) $(REC_START_SPEF) eco/hold_remove.tcl eco/spef_merge.py $(REC_TCL) $(SDC))

$(REC_BUILD)/1_remove.odb: $(REC_BUILD)/remove.inputs
	$(call run_rec_stage,eco/hold_remove.tcl,$@,1_remove)

# A stage on the previous stage's database: name, input database, output database, script and the
# further files that it reads
define rec_stage
$(REC_BUILD)/$(1).inputs: $(REC_BUILD)/$(2) FORCE
	$$(call record_inputs,$(REC_BUILD)/$(2) $(4) $(5) $(REC_TCL) $(SDC))

$(REC_BUILD)/$(3): $(REC_BUILD)/$(1).inputs
	$$(call run_rec_stage,$(4),$$@,$(basename $(3)))
endef

$(eval $(call rec_stage,route,1_remove.odb,3_route.odb,eco/hold_route.tcl,))
$(eval $(call rec_stage,repair,3_route.odb,9_eco.odb,eco/patch_repair.tcl,flow/extract.tcl))
$(eval $(call rec_stage,hold,9_eco.odb,9_hold.odb,eco/patch_hold.tcl,flow/extract.tcl))
$(eval $(call rec_stage,close,9_hold.odb,9_close.odb,eco/patch_close.tcl,flow/extract.tcl))
$(eval $(call rec_stage,finish,9_close.odb,final.odb,eco/patch_finish.tcl,flow/finish.tcl))

$(REC_BUILD)/final.def $(REC_BUILD)/final.v $(REC_BUILD)/final.spef: $(REC_BUILD)/final.odb

$(REC_BUILD)/gds.inputs: $(REC_BUILD)/final.def FORCE
	$(call record_inputs,$(REC_BUILD)/final.def flow/gds.py)

$(REC_BUILD)/final.gds: $(REC_BUILD)/gds.inputs
	@echo "make: flow/gds.py -> $@"
	@$(KLAYOUT_PYTHON) flow/gds.py scu $(REC_BUILD)/final.def $@ 2>&1 | tee $(REC_LOGS)/gds.log | grep '^gds: '

# The routed block by flavor, with the cells that the repairs added in magenta
rec-picture: $(REC_BUILD)/final.def
	klayout -zz -r flow/picture.py -rd def_file=$(REC_BUILD)/final.def -rd png_file=$(REC_BUILD)/reports/final.png \
	  -rd "highlight=eco1_*"

# Own checks: chains on the recovery netlist, lockstep of the RTL against it, the targets that
# signoff does not measure, four-state and hit latency on the RTL, and the hold buffers before and
# after in both modes
rec-scan-shift: $(REC_BUILD)/final.v
	BUILD_DIR=$(REC_BUILD)/tests/scan_shift bash tests/scan_shift/run.sh $(REC_BUILD)/final.v

rec-lockstep: $(REC_BUILD)/final.v
	BUILD_DIR=$(REC_BUILD)/tests/lockstep bash tests/lockstep/run.sh $(REC_BUILD)/final.v

rec-measure: $(REC_BUILD)/final.odb $(BUILD)/5_place.odb
	BUILD_DIR=$(REC_BUILD)/tests/measure bash tests/measure/run.sh $(REC_BUILD)/final.odb $(BUILD)/5_place.odb

rec-four-state:
	BUILD_DIR=$(REC_BUILD)/tests/four_state bash tests/four_state/run.sh

rec-hit-latency:
	BUILD_DIR=$(REC_BUILD)/tests/hit_latency bash tests/hit_latency/run.sh

REC_SURVEY := $(REC_BUILD)/survey
rec-survey: $(REC_BUILD)/final.odb
	@mkdir -p $(REC_SURVEY) $(REC_BUILD)/reports
	@for level in start final; do \
	  if [ $$level = start ]; then db=$(REC_START_DB); spef=$(REC_START_SPEF); else db=$(REC_BUILD)/final.odb; spef=$(REC_BUILD)/final.spef; fi; \
	  for mode in func shift; do \
	    SURVEY_DB=$$db SURVEY_SPEF=$$spef SURVEY_MODE=$$mode SURVEY_TABLE=$(REC_SURVEY)/$${level}_$$mode.tsv \
	    SURVEY_STAGES="cts $(BUILD)/7_cts.odb global_route $(BUILD)/8_grt.odb closure $(BUILD)/9_eco.odb" \
	      $(OPENROAD) -no_init -no_splash -exit eco/hold_survey.tcl > $(REC_LOGS)/survey_$${level}_$$mode.log 2>&1 \
	      || { echo "make: eco/hold_survey.tcl failed, see $(REC_LOGS)/survey_$${level}_$$mode.log"; exit 1; }; \
	    grep '^survey: ' $(REC_LOGS)/survey_$${level}_$$mode.log; \
	  done; \
	done
	python3 eco/hold_survey.py $(REC_SURVEY) $(REC_BUILD)/reports/hold_removal.txt --margin 5 \
	  --report $(REC_BUILD)/reports/hold_survey.txt

rec-checks: rec-four-state rec-hit-latency rec-scan-shift rec-lockstep rec-measure rec-survey
