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
# The last setup and hold misses of the routed database, and any pin over its slew or capacitance
# limit, are mended by swapping cells between flavours of one layout, so no wire moves.
# Extraction, the choice of swaps and the swaps each run in a session of their own on the routed
# 5_3_fillcell.odb, and the last writes over 5_route.odb, which finish reads.
$(FLOW_RESULTS)/5_4_eco.done: $(FLOW_RESULTS)/5_route.odb flow/extract.tcl flow/eco.tcl \
  flow/eco_apply.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	grep -q "^Extraction done: " $(FLOW_LOGS)/5_4_extract.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -q "^ECO slew: " $(FLOW_LOGS)/5_4_eco.log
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
# The flow to GDS, the project's own scripts, the hand-off views and the macro timing report on the
# final layout, and the sign-off command.
# Every part runs before the target fails, and each keeps its log under build/signoff_logs.
SIGNOFF_LOGS := $(CURDIR)/build/signoff_logs

.PHONY: signoff scan-shift

scan-shift:
	bash scripts/scan_shift_sim.sh $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.txt

signoff: $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(SIGNOFF_LOGS); \
	failed=0; \
	for part in own-checks scan-shift views macro-timing; do \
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
# GDS, LEF, a Liberty model for each corner, the scan-inserted netlist, SPEF for each corner and
# both SDCs, from the final routed database under VIEWS_RESULTS into VIEWS, then read back by
# check-views. The rule runs no stage of the flow, so the database must be there, from
# 'make signoff' or named by VIEWS_RESULTS. ASAP7 has one set of extraction rules, so the three
# corners' SPEF are the flow's one extraction of the final layout, as sign-off's are.
VIEWS ?= $(CURDIR)/build/views
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_INPUTS := 6_final.odb 6_final.spef 6_final.v 6_final.gds scan_chains.txt

# Sessions run four at a time. Each is VIEW:CORNER:MODE, and an SDC is written from the clock
# arrivals of its mode at each corner, one corner a session as sign-off reads them.
VIEWS_JOBS ?= 4
VIEWS_SESSIONS := abstract $(foreach corner,$(VIEWS_CORNERS),model:$(corner)) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),arrivals:$(corner):$(mode)))
VIEWS_SDC_SESSIONS := $(foreach mode,$(VIEWS_MODES),constraints::$(mode))

# The kit's LEFs, which the netlist links against, as ORFS lists them
VIEWS_KIT = kit=$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS) && \
  export LLE_TECH_LEF="$$(echo "$$kit" | sed -n 's/^TECH_LEF: //p')" && \
  export LLE_CELL_LEFS="$$(echo "$$kit" | sed -n 's/^SC_LEF: //p') $$(echo "$$kit" | sed -n 's/^ADDITIONAL_LEFS: //p')" && \
  test -n "$$LLE_TECH_LEF"

# Shell functions that run a list of sessions, VIEWS_JOBS at a time, and name a session's log
VIEWS_QUEUE = in_turn() { \
    runner=$$1; shift; \
    for session in "$$@"; do \
      while [ $$(jobs -rp | wc -l) -ge $(VIEWS_JOBS) ]; do wait -n; done; \
      $$runner $$session & \
    done; \
    wait; \
  }; \
  log_name() { IFS=: read -r name corner mode <<< "$$1"; echo $$name$${corner:+_$$corner}$${mode:+_$$mode}; }

.PHONY: views check-views

views:
	@for input in $(VIEWS_INPUTS); do \
	  test -f $(VIEWS_RESULTS)/$$input || { echo "FAIL views: no $(VIEWS_RESULTS)/$$input, run make signoff first"; exit 1; }; \
	done
	@mkdir -p $(VIEWS)/logs
	@$(OWN_CHECKS_LIBRARIES) || { echo "FAIL views: the flow's Liberty lists cannot be read"; exit 1; }; \
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS)/lle.gds; \
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS)/lle.v; \
	cp $(VIEWS_RESULTS)/scan_chains.txt $(VIEWS)/lle_scan_chains.txt; \
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS)/lle_$$corner.spef; done; \
	rm -f $(VIEWS)/lle_*.sdc $(VIEWS)/logs/arrivals_*.txt; \
	$(VIEWS_QUEUE); \
	run_view() { \
	  IFS=: read -r view corner mode <<< "$$1"; \
	  case $$corner in SS) libraries=$$WC_LIB_FILES;; TT) libraries=$$TC_LIB_FILES;; FF) libraries=$$BC_LIB_FILES;; *) libraries=;; esac; \
	  LLE_VIEW=$$view LLE_VIEW_CORNER=$$corner LLE_VIEW_MODE=$$mode LLE_VIEW_LIBRARIES="$$libraries" \
	    LLE_VIEWS=$(VIEWS) LLE_RESULTS=$(VIEWS_RESULTS) LLE_ROOT=$(CURDIR) \
	    openroad -no_splash -exit $(CURDIR)/flow/views.tcl > $(VIEWS)/logs/views_$$(log_name $$1).log 2>&1; \
	}; \
	in_turn run_view $(VIEWS_SESSIONS); \
	in_turn run_view $(VIEWS_SDC_SESSIONS); \
	failed=0; \
	for session in $(VIEWS_SESSIONS) $(VIEWS_SDC_SESSIONS); do \
	  log=$(VIEWS)/logs/views_$$(log_name $$session).log; \
	  grep -q "^View lle.* written\|^Clock arrivals .* written" $$log || { echo "FAIL views: $$session, see $$log"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views
	@echo "views: $$(ls $(VIEWS) | grep -v '^logs$$\|^check$$' | tr '\n' ' ')"

# READ-BACK
# Each view read as the top would read it, one session a part: the abstract, the netlist linked
# against the kit, each SDC on the netlist, each corner's model held to the routed block's own
# port timing, and each SDC's port slacks held to those of the block's own constraints at
# every corner. A part passes only when its log ends with no failure.
VIEWS_CHECKS := lef:SS netlist:SS sdc:SS:func sdc:SS:shift block:SS block:TT block:FF \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),slack_view:$(corner):$(mode) slack_own:$(corner):$(mode)))
VIEWS_LATER_CHECKS := $(foreach corner,$(VIEWS_CORNERS),liberty:$(corner)) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),slack_compare:$(corner):$(mode)))

check-views:
	@mkdir -p $(VIEWS)/check
	@$(OWN_CHECKS_LIBRARIES) && $(VIEWS_KIT) || { echo "FAIL check-views: the flow's library and LEF lists cannot be read"; exit 1; }; \
	$(VIEWS_QUEUE); \
	run_part() { \
	  IFS=: read -r part corner mode <<< "$$1"; \
	  tool=openroad; case $$part in liberty|sdc|slack_compare) tool=sta;; esac; \
	  LLE_CHECK_PART=$$part LLE_CHECK_CORNER=$$corner LLE_CHECK_MODE=$$mode LLE_VIEWS=$(VIEWS) \
	    LLE_RESULTS=$(VIEWS_RESULTS) LLE_ROOT=$(CURDIR) $$tool -no_splash -exit $(CURDIR)/scripts/check_views.tcl \
	    > $(VIEWS)/check/$$(log_name $$1).log 2>&1; \
	}; \
	in_turn run_part $(VIEWS_CHECKS); \
	in_turn run_part $(VIEWS_LATER_CHECKS); \
	failed=0; \
	for check in $(VIEWS_CHECKS) $(VIEWS_LATER_CHECKS); do \
	  IFS=: read -r part corner mode <<< "$$check"; \
	  log=$(VIEWS)/check/$$(log_name $$check).log; \
	  grep -h "^FAIL" $$log; \
	  if tail -1 $$log | grep -q "^check_views $$part $$corner: [1-9][0-9]* checked, 0 failed$$"; then \
	    echo "PASS check-views $$check: $$(tail -1 $$log | sed 's/^[^:]*: //')"; \
	  else \
	    echo "FAIL check-views $$check: last line '$$(tail -1 $$log)', log $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check-views: $$failed parts failed, logs in $(VIEWS)/check"; \
	[ $$failed -eq 0 ]
