# Speed grade 8533

# The grade is the release 1.0 tree with the grade's patch, copied into a folder of its own and built
# there by the same Makefile and scripts. Release 1.0's own files are never edited for the grade.
GRADE := 8533
GRADE_TREE := build/$(GRADE)
GRADE_PATCH := grade/$(GRADE).patch
GRADE_SIGNOFF_OUT := build/signoff
GRADE_LEVELS := scu_$(GRADE) scu_$(GRADE)_vt scu_$(GRADE)_rec
# The grade's hand-off views come from its hold buffer recovery ECO's database (release 1.3; release
# 1.1 wrote them from the Vt recovery ECO's). The tree's own default (flow/handoff.mk) is the
# functional ECO's database, which the grade does not build.
GRADE_HANDOFF_SOURCE := HANDOFF_SOURCE=build/scu_rec

# Release 1.0's pins, which the grade's hand-off check compares its abstract with. By default they
# come from release 1.0's own flow through global placement, where its pins are placed, written out
# by the hand-off abstract script. REFERENCE_LEF may name release 1.0's hand-off abstract instead.
REFERENCE := build/reference
REFERENCE_LEF ?= $(REFERENCE)/scu.lef

.PHONY: grade-tree signoff-$(GRADE) ci-$(GRADE) reference-lef

# Copy the sources and apply the patch. Each stage of the copy records its inputs' content, so a
# fresh copy reruns only the stages whose inputs changed.
grade-tree:
	@mkdir -p $(GRADE_TREE)
	@rsync -a --delete --exclude=/build --exclude=/.git --exclude=/.ci --exclude=/doc --exclude=/runs \
	  --exclude=/model ./ $(GRADE_TREE)/
	@patch --quiet --forward -p1 -d $(GRADE_TREE) < $(GRADE_PATCH) \
	  || { echo "make: $(GRADE_PATCH) does not apply"; exit 1; }
	@echo "make: $(GRADE_TREE) holds the sources with $(GRADE_PATCH)"

# Run any target of the Makefile in the grade's tree, e.g. make 8533-place or make 8533-gds
$(GRADE)-%: grade-tree
	$(MAKE) -C $(GRADE_TREE) $(GRADE_HANDOFF_SOURCE) $*

# CI: the grade's flow through global placement and its early sign-off
ci-$(GRADE): grade-tree
	@echo "ci: grade $(GRADE), flow through global placement"
	$(MAKE) -C $(GRADE_TREE) ci-flow
	@echo "ci: grade $(GRADE), early sign-off on the placed database"
	signoff run signoff/scu_$(GRADE).toml --early $(GRADE_TREE)/build/scu/4_gpl.odb -j $(SIGNOFF_JOBS) \
	  --out $(CI_OUT)/early_$(GRADE)

# Release 1.0's abstract pins from its placed database (pins stay where global placement put them)
reference-lef: $(BUILD)/4_gpl.odb
	@mkdir -p $(REFERENCE)/source
	@ln -sf $(abspath $(BUILD)/4_gpl.odb) $(REFERENCE)/source/final.odb
	$(MAKE) HANDOFF=$(REFERENCE) HANDOFF_SOURCE=$(REFERENCE)/source $(REFERENCE)/scu.lef

# Sign-off of the grade: the three levels to GDS, the signoff command on each, their own checks,
# then the hand-off views, checked against the grade's limits and release 1.0's pins. Release 1.0's
# pins are built beside the grade's synthesis and floorplan, at the flow's pinned thread count. The
# levels are signed off one after another on SIGNOFF_ONE_LEVEL_JOBS cores, as at 1 GHz. The signoff
# command writes the record in a run of its own (it stops with SIGNOFF ERROR on --record with
# --release), so RECORD=1 RELEASE=1 signs every level off twice: first with --record, which writes
# runs/signoff.csv, then with --release, which compares the figures with that record.
signoff-$(GRADE): grade-tree
	@mkdir -p build; ref_pid=""; \
	if [ "$(REFERENCE_LEF)" = "$(REFERENCE)/scu.lef" ]; then \
	  echo "make: release 1.0's pins through global placement, log build/reference.log"; \
	  $(MAKE) reference-lef > build/reference.log 2>&1 & ref_pid=$$!; \
	fi; \
	$(MAKE) -C $(GRADE_TREE) build/scu/final.gds build/scu/final.v \
	  build/scu_vt/final.gds build/scu_vt/final.v build/scu_rec/final.gds build/scu_rec/final.v \
	  || { [ -z "$$ref_pid" ] || wait $$ref_pid; exit 1; }; \
	mkdir -p $(GRADE_TREE)/build/scu/logs; status=0; start=$$(date +%s); \
	for pass in $(or $(strip $(if $(RECORD),record) $(if $(RELEASE),release)),plain); do \
	  flag=$$([ $$pass = plain ] || echo --$$pass); \
	  for level in $(GRADE_LEVELS); do \
	    echo "make: signoff run signoff/$$level.toml $$flag"; \
	    level_start=$$(date +%s); \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_ONE_LEVEL_JOBS) --out $(GRADE_SIGNOFF_OUT)/$$level $$flag \
	      > $(GRADE_TREE)/build/scu/logs/signoff_$${level}_$$pass.log 2>&1 || status=1; \
	    tail -n 1 $(GRADE_TREE)/build/scu/logs/signoff_$${level}_$$pass.log; \
	    echo "make: signoff $$level $$pass took $$(( $$(date +%s) - level_start )) s" \
	      | tee -a $(GRADE_TREE)/build/scu/logs/times.txt; \
	  done; \
	done; \
	echo "make: signoff took $$(( $$(date +%s) - start )) s" | tee -a $(GRADE_TREE)/build/scu/logs/times.txt; \
	$(MAKE) -C $(GRADE_TREE) backend-checks || status=1; \
	$(MAKE) -C $(GRADE_TREE) vt-checks || status=1; \
	$(MAKE) -C $(GRADE_TREE) rec-checks || status=1; \
	if [ -n "$$ref_pid" ]; then \
	  wait $$ref_pid || { echo "make: release 1.0's pins failed, see build/reference.log"; status=1; }; \
	fi; \
	HANDOFF_LIMITS=signoff/scu_$(GRADE).limits.toml HANDOFF_REFERENCE_LEF=$(abspath $(REFERENCE_LEF)) \
	  $(MAKE) -C $(GRADE_TREE) $(GRADE_HANDOFF_SOURCE) handoff handoff-check || status=1; \
	exit $$status
