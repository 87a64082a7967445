FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/lle/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/lle/base

# The platform overwrites DONT_USE_CELLS, so it is given here. Synthesis maps no scan flop and
# no DFFHQx4, which has no scan twin. After the scan swap the resizer may size the SDFH flops.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQ*

ORFS_ARGS = -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  LLE_ROOT=$(CURDIR) NUM_CORES=8
ORFS_SYNTH = $(MAKE) --no-print-directory $(ORFS_ARGS) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ORFS = $(MAKE) --no-print-directory $(ORFS_ARGS) DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SETTINGS := flow/config.mk flow/setup.tcl flow/parasitics.tcl constraints/lle_func.sdc

.PHONY: synth floorplan place cts route eco final outline flow-ci flow-check

# STAGES
# Each stage starts from the database that the previous one saved under build/flow/results, and
# runs when that database or the stage's own scripts are newer than its result. The ORFS steps
# run by their do- targets, so that ORFS never rebuilds an earlier stage behind the scan swap.
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_RESULTS)/5_4_eco.done
final: $(FLOW_RESULTS)/6_final.odb

# The scan swap rewrites 1_synth.odb in place; a second run finds nothing to swap.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL) $(FLOW_SETTINGS) flow/synthesis.tcl flow/scan.tcl
	$(ORFS_SYNTH) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.v
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	grep -q "^Scan flop swap: " $(FLOW_LOGS)/1_3_scan_swap.log
	touch $@

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_SETTINGS) \
  flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/power_grid.tcl
	$(ORFS) do-floorplan

# The scan chains are stitched by location after global placement, in place on 3_3_place_gp.odb.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/placement.tcl flow/scan_chains.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_chains.tcl RUN_LOG_NAME_STEM=3_3_scan_chains
	grep -q "^Scan chains: 16 chains" $(FLOW_LOGS)/3_3_scan_chains.log
	touch $@

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/resize.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/clock_prepare.tcl flow/clock.tcl
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb flow/route.tcl
	$(ORFS) do-route

# ECO
# The last setup and hold misses of the routed database are mended by swapping cells between
# flavours of one layout, so no wire moves. Extraction, the choice of swaps and the swaps each
# run in a session of their own on the routed 5_3_fillcell.odb, and the last writes over
# 5_route.odb, which finish reads.
$(FLOW_RESULTS)/5_4_eco.done: $(FLOW_RESULTS)/5_route.odb flow/extract.tcl flow/eco.tcl \
  flow/eco_apply.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	grep -q "^Extraction done: " $(FLOW_LOGS)/5_4_extract.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -q "^ECO list: " $(FLOW_LOGS)/5_4_eco.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	grep -q "^ECO done: " $(FLOW_LOGS)/5_4_eco_apply.log
	touch $@

# do-finish writes the database, DEF, netlist and SPEF; do-gds streams the GDS from the DEF.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_4_eco.done
	$(ORFS) do-finish do-gds

# Any ORFS target or step, for example 'make orfs-do-2_4_floorplan_pdn'
orfs-%:
	$(ORFS) $*

# OUTLINE
# Cells and macros of a database at 52% of the core, width two thirds of the height.
OUTLINE_DB ?= $(FLOW_RESULTS)/1_synth.odb
outline:
	LLE_ROOT=$(CURDIR) LLE_SYNTH_DB=$(OUTLINE_DB) openroad -no_splash -exit $(CURDIR)/flow/outline.tcl

# CI
# Synthesis, floorplan and global placement, then the floorplan and constraint checks on their
# databases. Each part of the checks runs in its own session, and all run before the target
# fails; a part passes only when its log ends with no failure.
FLOW_CHECKS := floorplan func shift

flow-ci: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-check

flow-check:
	@failed=0; \
	for part in $(FLOW_CHECKS); do \
	  rm -f $(FLOW_LOGS)/check_$$part.log; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check.tcl RUN_LOG_NAME_STEM=check_$$part LLE_CHECK_MODE=$$part > /dev/null 2>&1; \
	  grep -h "^PASS\|^FAIL" $(FLOW_LOGS)/check_$$part.log; \
	  grep -q "^Check $$part done, 0 failed" $(FLOW_LOGS)/check_$$part.log || { echo "FAIL $$part: checks did not all pass or did not finish"; failed=1; }; \
	done; \
	RESULTS=$(FLOW_RESULTS) openroad -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl || failed=1; \
	RESULTS=$(FLOW_RESULTS) openroad -no_splash -exit $(CURDIR)/scripts/check_scan.tcl || failed=1; \
	exit $$failed

# SIGN-OFF
# The flow to GDS, the project's own scripts on the final layout and the sign-off command.
# Every part runs before the target fails, and each keeps its log under build/signoff_logs.
SIGNOFF_LOGS := $(CURDIR)/build/signoff_logs

.PHONY: signoff scan-shift

scan-shift:
	bash scripts/scan_shift_sim.sh $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt

signoff: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(SIGNOFF_LOGS); \
	failed=0; \
	for part in own-checks scan-shift; do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part > $(SIGNOFF_LOGS)/$$part.log 2>&1; then \
	    echo "PASS $$part"; \
	  else \
	    echo "FAIL $$part, log $(SIGNOFF_LOGS)/$$part.log"; failed=1; \
	  fi; \
	done; \
	signoff run $(SIGNOFF_CONFIG) 2>&1 | tee $(SIGNOFF_LOGS)/signoff.log | tail -3; \
	grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/signoff.log || failed=1; \
	exit $$failed

# HAND-OFF VIEWS
# GDS, LEF, a Liberty model for each corner, the scan-inserted netlist, SPEF and both SDCs, under
# build/views. Each corner's model is written in a session of its own.
VIEWS := $(CURDIR)/build/views

.PHONY: views

views: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(VIEWS)
	@$(OWN_CHECKS_LIBRARIES) || { echo "FAIL views: the flow's Liberty lists cannot be read"; exit 1; }; \
	for corner in SS TT FF; do \
	  case $$corner in SS) libraries=$$WC_LIB_FILES;; TT) libraries=$$TC_LIB_FILES;; FF) libraries=$$BC_LIB_FILES;; esac; \
	  LLE_VIEW_CORNER=$$corner LLE_VIEW_LIBRARIES="$$libraries" LLE_VIEWS=$(VIEWS) LLE_RESULTS=$(FLOW_RESULTS) \
	    LLE_ROOT=$(CURDIR) openroad -no_splash -exit $(CURDIR)/flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1; \
	  grep -q "^View lle_$$corner.lib written" $(VIEWS)/views_$$corner.log || { echo "FAIL views: $$corner, see $(VIEWS)/views_$$corner.log"; exit 1; }; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/lle.gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/lle.spef
	cp constraints/lle_func.sdc constraints/lle_shift.sdc $(VIEWS)/
	@echo "views: $$(ls $(VIEWS) | grep -v '\.log$$' | tr '\n' ' ')"
