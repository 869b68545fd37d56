# Hand-off views for SoC integration

HANDOFF ?= build/handoff
HANDOFF_SOURCE ?= build/scu_eco1
HANDOFF_THREADS ?= 4
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_LOGS := $(HANDOFF_WORK)/logs

HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF)/scu_%.spef)
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF)/scu_%.sdc)
HANDOFF_LIB := $(HANDOFF_CORNERS:%=$(HANDOFF)/scu_%.lib)
HANDOFF_NETLISTS := $(HANDOFF)/scu.lef $(HANDOFF)/scu.v $(HANDOFF)/scu_physical.v
HANDOFF_VIEWS := $(HANDOFF)/scu.gds $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB)

# Stage inputs. The source database is hashed, not made: it comes from another build folder.
HANDOFF_DB := $(HANDOFF_SOURCE)/final.odb
HANDOFF_ABSTRACT_INPUTS := $(HANDOFF_DB) flow/handoff_abstract.tcl flow/report.tcl flow/settings.tcl
HANDOFF_PARASITICS_INPUTS := $(HANDOFF_DB) flow/handoff_parasitics.tcl flow/settings.tcl
HANDOFF_SDC_INPUTS = $(HANDOFF_DB) $(HANDOFF_SPEF) constraints/scu_$*.sdc flow/handoff_constraints.tcl $(OPEN)
HANDOFF_MODEL_INPUTS = $(HANDOFF_DB) $(HANDOFF)/scu_$*.spef $(HANDOFF)/scu_func.sdc flow/handoff_model.tcl flow/settings.tcl

# Run a hand-off stage with its log, printing the stage's own progress lines
define handoff_openroad
	@mkdir -p $(HANDOFF_LOGS)
	@echo "make: $(1) -> $(2)"
	@start=$$(date +%s); \
	HANDOFF=$(HANDOFF) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_WORK=$(HANDOFF_WORK) SCU_THREADS=$(HANDOFF_THREADS) $(4) \
	$(OPENROAD) -no_init -no_splash -exit $(1) 2>&1 | tee $(HANDOFF_LOGS)/$(3).log \
	  | grep --line-buffered -E '^handoff: |ERROR|FAIL' || { echo "make: $(1) failed, see $(HANDOFF_LOGS)/$(3).log"; exit 1; }; \
	echo "make: $(3) took $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOGS)/times.txt
endef

.PHONY: handoff handoff-check

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_WORK)/gds.inputs: FORCE
	$(call record_inputs,$(HANDOFF_SOURCE)/final.gds)

$(HANDOFF_WORK)/abstract.inputs: FORCE
	$(call record_inputs,$(HANDOFF_ABSTRACT_INPUTS))

$(HANDOFF_WORK)/parasitics.inputs: FORCE
	$(call record_inputs,$(HANDOFF_PARASITICS_INPUTS))

$(HANDOFF_MODES:%=$(HANDOFF_WORK)/sdc_%.inputs): $(HANDOFF_WORK)/sdc_%.inputs: $(HANDOFF_SPEF) FORCE
	$(call record_inputs,$(HANDOFF_SDC_INPUTS))

$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/model_%.inputs): $(HANDOFF_WORK)/model_%.inputs: \
  $(HANDOFF)/scu_%.spef $(HANDOFF)/scu_func.sdc FORCE
	$(call record_inputs,$(HANDOFF_MODEL_INPUTS))

$(HANDOFF)/scu.gds: $(HANDOFF_WORK)/gds.inputs
	@echo "make: $(HANDOFF_SOURCE)/final.gds -> $@"
	@cp $(HANDOFF_SOURCE)/final.gds $@

$(HANDOFF_NETLISTS) &: $(HANDOFF_WORK)/abstract.inputs
	$(call handoff_openroad,flow/handoff_abstract.tcl,$(HANDOFF)/scu.lef,abstract)

$(HANDOFF_SPEF) &: $(HANDOFF_WORK)/parasitics.inputs
	$(call handoff_openroad,flow/handoff_parasitics.tcl,$(HANDOFF)/scu_ss.spef,parasitics)

$(HANDOFF_SDC): $(HANDOFF)/scu_%.sdc: $(HANDOFF_WORK)/sdc_%.inputs
	$(call handoff_openroad,flow/handoff_constraints.tcl,$@,sdc_$*,HANDOFF_MODE=$*)

$(HANDOFF_LIB): $(HANDOFF)/scu_%.lib: $(HANDOFF_WORK)/model_%.inputs
	$(call handoff_openroad,flow/handoff_model.tcl,$(HANDOFF_WORK)/scu_$*_raw.lib,model_$*_raw,HANDOFF_CORNER=$* HANDOFF_MODEL_PHASE=raw)
	$(call handoff_openroad,flow/handoff_model.tcl,$@,model_$*,HANDOFF_CORNER=$* HANDOFF_MODEL_PHASE=derated)

# Read the views as the SoC's integration does, then show that a moved and a missing pin fail
handoff-check: handoff
	BUILD_DIR=$(HANDOFF_WORK)/check SCU_THREADS=$(HANDOFF_THREADS) bash tests/handoff/run.sh $(HANDOFF)
	BUILD_DIR=$(HANDOFF_WORK)/self_test SCU_THREADS=$(HANDOFF_THREADS) bash tests/handoff/run.sh --self-test $(HANDOFF)
