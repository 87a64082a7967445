# OWN CHECKS
# Clock trees, Gray pointer buses and layout targets that the sign-off command does not measure,
# on the final database. Every script runs even if an earlier one failed, and the target fails
# at the end if any did.
OWN_CHECKS_RESULTS ?= $(CURDIR)/build/flow/results/asap7/lle/base
OWN_CHECKS_DB ?= $(OWN_CHECKS_RESULTS)/6_final.odb
OWN_CHECKS_FLOORPLAN ?= $(OWN_CHECKS_RESULTS)/2_floorplan.odb
OWN_CHECKS_PARASITICS ?= $(OWN_CHECKS_RESULTS)/6_final.spef
OWN_CHECKS_DIR ?= $(CURDIR)/build/own_checks
OWN_CHECKS := clock_report gray_table check_layout

# The scripts load one corner a session from the flow's own Liberty lists, which ORFS prints.
# The flow repairs at SS and FF only, so the typical list is the platform's with the macros added.
OWN_CHECKS_LIBRARIES = libraries=$$($(ORFS) print-WC_LIB_FILES print-BC_LIB_FILES print-TC_NLDM_LIB_FILES \
    print-ADDITIONAL_LIBS print-PLATFORM_DIR) && \
  export WC_LIB_FILES="$$(echo "$$libraries" | sed -n 's/^WC_LIB_FILES: //p')" && \
  export BC_LIB_FILES="$$(echo "$$libraries" | sed -n 's/^BC_LIB_FILES: //p')" && \
  export TC_LIB_FILES="$$(echo "$$libraries" | sed -n 's/^TC_NLDM_LIB_FILES: //p') \
    $$(echo "$$libraries" | sed -n 's/^ADDITIONAL_LIBS: //p')" && \
  export PLATFORM_DIR="$$(echo "$$libraries" | sed -n 's/^PLATFORM_DIR: //p')" && \
  test -n "$$WC_LIB_FILES" && test -n "$$BC_LIB_FILES" && test -n "$$PLATFORM_DIR"

OWN_CHECKS_ENV = LLE_RESULTS=$(OWN_CHECKS_RESULTS) LLE_DB=$(OWN_CHECKS_DB) \
  LLE_FLOORPLAN_DB=$(OWN_CHECKS_FLOORPLAN) LLE_PARASITICS=$(OWN_CHECKS_PARASITICS)

.PHONY: own-checks own-checks-faults

own-checks:
	@mkdir -p $(OWN_CHECKS_DIR)
	@$(OWN_CHECKS_LIBRARIES) || { echo "FAIL own-checks: the flow's Liberty lists cannot be read"; exit 1; }; \
	failed=0; \
	for check in $(OWN_CHECKS); do \
	  report=$(OWN_CHECKS_DIR)/$$check.txt; \
	  $(OWN_CHECKS_ENV) LLE_WORK=$(OWN_CHECKS_DIR)/$$check LLE_GRAY_RST=$(OWN_CHECKS_DIR)/gray_table.rst \
	    openroad -no_splash -exit $(CURDIR)/scripts/$$check.tcl > $$report 2>&1; \
	  status=$$?; \
	  grep -h "^FAIL" $$report; \
	  if [ $$status -ne 0 ] || ! tail -1 $$report | grep -q "^$$check: .* 0 failed$$"; then \
	    echo "FAIL $$check: exit $$status, last line '$$(tail -1 $$report)', report $$report"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "PASS $$check: $$(tail -1 $$report | sed 's/^[^:]*: //')"; \
	  fi; \
	done; \
	echo "own-checks: $(words $(OWN_CHECKS)) scripts, $$failed failed, reports in $(OWN_CHECKS_DIR)"; \
	[ $$failed -eq 0 ]

# Each script once on a bad input; a case passes when its script fails with the expected line.
own-checks-faults:
	@$(OWN_CHECKS_LIBRARIES) || { echo "FAIL own-checks-faults: the flow's Liberty lists cannot be read"; exit 1; }; \
	$(OWN_CHECKS_ENV) LLE_FAULTS_WORK=$(OWN_CHECKS_DIR)/faults bash tests/faults/own_checks_faults.sh $(FAULTS)

# MACRO TIMING
# Macro clock lead, read and input path slack and the hold cells at the macro inputs, at SS and FF.
# A report alone: it fails only where a section finds nothing or a session does not run.
MACRO_TIMING_DIR ?= $(OWN_CHECKS_DIR)/macro_timing

.PHONY: macro-timing

macro-timing:
	@mkdir -p $(MACRO_TIMING_DIR)
	@$(OWN_CHECKS_LIBRARIES) || { echo "FAIL macro-timing: the flow's Liberty lists cannot be read"; exit 1; }; \
	report=$(MACRO_TIMING_DIR)/macro_timing.txt; \
	$(OWN_CHECKS_ENV) LLE_WORK=$(MACRO_TIMING_DIR) openroad -no_splash -exit $(CURDIR)/scripts/macro_timing.tcl > $$report 2>&1; \
	status=$$?; \
	grep -h -E "^(FAIL|SUMMARY)" $$report; \
	if [ $$status -ne 0 ] || ! tail -1 $$report | grep -q "^macro_timing: .* 0 failed$$"; then \
	  echo "FAIL macro_timing: exit $$status, last line '$$(tail -1 $$report)', report $$report"; \
	  exit 1; \
	fi; \
	echo "PASS macro_timing: $$(tail -1 $$report | sed 's/^[^:]*: //'), report $$report"
