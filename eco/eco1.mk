# Functional ECO 1: layer counters and a new ID on release 1.0's routed database

# The patch applies to a copy of the release 1.0 tree, whose synthesis gives the new netlist. The
# start database, the netlist that it was built from and the patch are variables, so that the same
# stages can later take the 8533 grade's database.
ECO1_TREE := build/eco1
ECO1_PATCH ?= eco/eco1.patch
ECO1_START_DB ?= $(VT_BUILD)/final.odb
ECO1_START_NETLIST ?= $(BUILD)/1_synth.v
ECO1_BUILD := build/scu_eco1
ECO1_NETLIST := $(ECO1_TREE)/build/scu/1_synth.v
ECO1_LOGS := $(ECO1_BUILD)/logs

# The ECO's detailed route takes as long as a full route of the block, whatever the number of nets,
# so the ECO stages run on more threads than the release flow; the count is pinned all the same
ECO1_THREADS ?= 14

ECO1_TCL := eco/patch_common.tcl flow/open.tcl flow/settings.tcl flow/netlist.tcl flow/route_setup.tcl flow/report.tcl
ECO1_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_256x32.lef \
  fakeregfile_128x64.lef)
ECO1_LIBERTY = $(wildcard $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,RVT LVT SLVT,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_*.lib.gz)))

# Run an ECO stage in the ECO's build folder
define run_eco_stage
	@mkdir -p $(ECO1_LOGS) $(ECO1_BUILD)/reports
	@echo "make: $(1) -> $(2)"
	@start=$$(date +%s); \
	SCU_BUILD_DIR=$(ECO1_BUILD) ECO_START_DB=$(ECO1_START_DB) SCU_THREADS=$(ECO1_THREADS) $(OPENROAD) -no_init -no_splash -exit $(1) 2>&1 \
	  | tee $(ECO1_LOGS)/$(3).log | grep --line-buffered -E '^[a-z_]+: |ERROR|FAIL' \
	  || { echo "make: $(1) failed, see $(ECO1_LOGS)/$(3).log"; exit 1; }; \
	echo "make: $(3) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO1_LOGS)/times.txt
endef

.PHONY: eco1-tree eco1 eco1-gds eco1-checks eco1-scan-shift eco1-lockstep eco1-measure eco1-four-state \
  eco1-hit-latency eco1-picture

eco1: $(ECO1_BUILD)/final.odb
eco1-gds: $(ECO1_BUILD)/final.gds

# Copy the sources and apply the patch; each stage of the copy records its inputs' content
eco1-tree:
	@mkdir -p $(ECO1_TREE)
	@rsync -a --delete --exclude=/build --exclude=/.git --exclude=/.ci --exclude=/doc --exclude=/runs \
	  ./ $(ECO1_TREE)/
	@patch --quiet --forward -p1 -d $(ECO1_TREE) < $(ECO1_PATCH) \
	  || { echo "make: $(ECO1_PATCH) does not apply"; exit 1; }
	@echo "make: $(ECO1_TREE) holds the sources with $(ECO1_PATCH)"

# Run any target of the Makefile in the ECO's tree, e.g. make eco1-tree-synth
eco1-tree-%: eco1-tree
	$(MAKE) -C $(ECO1_TREE) $*

$(ECO1_NETLIST): eco1-tree
	$(MAKE) -C $(ECO1_TREE) build/scu/1_synth.v

# Names of the start database's nets, whose logic the patch may reuse
$(ECO1_BUILD)/nets.inputs: $(ECO1_START_DB) FORCE
	$(call record_inputs,$(ECO1_START_DB) eco/database_nets.tcl flow/settings.tcl)

$(ECO1_BUILD)/start_nets.txt: $(ECO1_BUILD)/nets.inputs
	@mkdir -p $(ECO1_LOGS)
	@ECO_START_DB=$(ECO1_START_DB) ECO_NETS=$@ $(OPENROAD) -no_init -no_splash -exit eco/database_nets.tcl \
	  > $(ECO1_LOGS)/database_nets.log 2>&1 || { echo "make: eco/database_nets.tcl failed"; exit 1; }
	@grep '^database_nets: ' $(ECO1_LOGS)/database_nets.log

# Compare the new netlist with the start database's, register by register
$(ECO1_BUILD)/compare.inputs: $(ECO1_START_NETLIST) $(ECO1_NETLIST) $(ECO1_BUILD)/start_nets.txt FORCE
	$(call record_inputs,$(ECO1_START_NETLIST) $(ECO1_NETLIST) $(ECO1_BUILD)/start_nets.txt eco/compare_netlists.py)

$(ECO1_BUILD)/patch.tcl: $(ECO1_BUILD)/compare.inputs
	@mkdir -p $(ECO1_BUILD)/reports
	python3 eco/compare_netlists.py $(ECO1_START_NETLIST) $(ECO1_NETLIST) --lef $(ECO1_LEFS) \
	  --liberty $(ECO1_LIBERTY) --database-nets $(ECO1_BUILD)/start_nets.txt \
	  --patch $@ --report $(ECO1_BUILD)/reports/compare.txt

# Stages on the database, each with its saved database
$(ECO1_BUILD)/patch.inputs: $(ECO1_BUILD)/patch.tcl FORCE
	$(call record_inputs,$(ECO1_START_DB) $(ECO1_BUILD)/patch.tcl eco/patch_apply.tcl $(ECO1_TCL))

$(ECO1_BUILD)/1_patch.odb: $(ECO1_BUILD)/patch.inputs
	$(call run_eco_stage,eco/patch_apply.tcl,$@,1_patch)

$(ECO1_BUILD)/scan.inputs: $(ECO1_BUILD)/1_patch.odb FORCE
	$(call record_inputs,$(ECO1_BUILD)/1_patch.odb eco/patch_scan.tcl $(ECO1_TCL))

$(ECO1_BUILD)/2_scan.odb: $(ECO1_BUILD)/scan.inputs
	$(call run_eco_stage,eco/patch_scan.tcl,$@,2_scan)

$(ECO1_BUILD)/route.inputs: $(ECO1_BUILD)/2_scan.odb FORCE
	$(call record_inputs,$(ECO1_BUILD)/2_scan.odb eco/patch_route.tcl $(ECO1_TCL) $(SDC))

$(ECO1_BUILD)/3_route.odb: $(ECO1_BUILD)/route.inputs
	$(call run_eco_stage,eco/patch_route.tcl,$@,3_route)

$(ECO1_BUILD)/repair.inputs: $(ECO1_BUILD)/3_route.odb FORCE
	$(call record_inputs,$(ECO1_BUILD)/3_route.odb eco/patch_repair.tcl eco/patch_swap.tcl flow/extract.tcl $(ECO1_TCL) $(SDC))

$(ECO1_BUILD)/9_eco.odb: $(ECO1_BUILD)/repair.inputs
	$(call run_eco_stage,eco/patch_repair.tcl,$@,9_eco)

# The last hold misses, buffered on extracted parasitics
$(ECO1_BUILD)/hold.inputs: $(ECO1_BUILD)/9_eco.odb FORCE
	$(call record_inputs,$(ECO1_BUILD)/9_eco.odb eco/patch_hold.tcl flow/extract.tcl $(ECO1_TCL) $(SDC))

$(ECO1_BUILD)/9_hold.odb: $(ECO1_BUILD)/hold.inputs
	$(call run_eco_stage,eco/patch_hold.tcl,$@,9_hold)

# The last setup and electrical misses: buffers where a driver cannot be swapped, then flavor swaps
$(ECO1_BUILD)/close.inputs: $(ECO1_BUILD)/9_hold.odb FORCE
	$(call record_inputs,$(ECO1_BUILD)/9_hold.odb eco/patch_close.tcl eco/patch_swap.tcl flow/extract.tcl $(ECO1_TCL) $(SDC))

$(ECO1_BUILD)/9_close.odb: $(ECO1_BUILD)/close.inputs
	$(call run_eco_stage,eco/patch_close.tcl,$@,9_close)

# The release flow's own finish writes the final database, DEF, netlist and parasitics
$(ECO1_BUILD)/finish.inputs: $(ECO1_BUILD)/9_close.odb FORCE
	$(call record_inputs,$(ECO1_BUILD)/9_close.odb eco/patch_finish.tcl flow/finish.tcl $(ECO1_TCL) $(SDC))

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/finish.inputs
	$(call run_eco_stage,eco/patch_finish.tcl,$@,final)

$(ECO1_BUILD)/final.def $(ECO1_BUILD)/final.v $(ECO1_BUILD)/final.spef: $(ECO1_BUILD)/final.odb

$(ECO1_BUILD)/gds.inputs: $(ECO1_BUILD)/final.def FORCE
	$(call record_inputs,$(ECO1_BUILD)/final.def flow/gds.py)

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/gds.inputs
	@echo "make: flow/gds.py -> $@"
	@$(KLAYOUT_PYTHON) flow/gds.py scu $(ECO1_BUILD)/final.def $@ 2>&1 | tee $(ECO1_LOGS)/gds.log | grep '^gds: '

# The routed ECO block by flavor, as flow/picture.py draws it, with the ECO's new cells in magenta
eco1-picture: $(ECO1_BUILD)/final.def
	klayout -zz -r flow/picture.py -rd def_file=$(ECO1_BUILD)/final.def -rd png_file=$(ECO1_BUILD)/reports/final.png \
	  -rd "highlight=eco1_* u_cfg.g_counter* u_cfg.count_event*"

# Own checks: chains on the ECO netlist, lockstep of the patched RTL against it, the targets that
# signoff does not measure, and four-state and hit latency on the patched RTL
eco1-scan-shift: $(ECO1_BUILD)/final.v
	BUILD_DIR=$(ECO1_BUILD)/tests/scan_shift bash tests/scan_shift/run.sh $(ECO1_BUILD)/final.v

eco1-lockstep: $(ECO1_BUILD)/final.v eco1-tree
	cd $(ECO1_TREE) && BUILD_DIR=$(abspath $(ECO1_BUILD))/tests/lockstep bash tests/lockstep/run.sh \
	  $(abspath $(ECO1_BUILD))/final.v

eco1-measure: $(ECO1_BUILD)/final.odb $(BUILD)/5_place.odb
	BUILD_DIR=$(ECO1_BUILD)/tests/measure bash tests/measure/run.sh $(ECO1_BUILD)/final.odb $(BUILD)/5_place.odb

eco1-four-state: eco1-tree
	cd $(ECO1_TREE) && BUILD_DIR=$(abspath $(ECO1_BUILD))/tests/four_state bash tests/four_state/run.sh

eco1-hit-latency: eco1-tree
	cd $(ECO1_TREE) && BUILD_DIR=$(abspath $(ECO1_BUILD))/tests/hit_latency bash tests/hit_latency/run.sh

eco1-checks: eco1-four-state eco1-hit-latency eco1-scan-shift eco1-lockstep eco1-measure

# The reference layer's pair count from the patched model, for the patched bench
.PHONY: eco1-ref-counts
eco1-ref-counts: eco1-tree
	python3 $(ECO1_TREE)/model/make_ref_counts.py
	cp $(ECO1_TREE)/tests/cases/ref_layer_counts/layer_pairs.hex tests/cases/ref_layer_counts/
