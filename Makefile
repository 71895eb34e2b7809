SHELL := /bin/bash
export TMPDIR ?= /tmp
export TERM ?= xterm

JOBS ?= 8
NUM_CORES ?= 8
CONFIG := signoff/athabasca.toml
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

.PHONY: all lint bench function ci ci-early check-floorplan signoff signoff-run check-floorplan-final \
  check-slvt-final clean

all: lint bench

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module athabasca $(RTL_FILES) $(SRAM_MODELS)

# the bench as the sign-off command runs it, behind the lock and design checks
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

ci-early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/early

check-floorplan: place
	openroad -exit -no_splash -python flow/check_floorplan.py $(PLACED_ODB)

# Every step of a list runs, and the summary line counts them.
define run_steps
	@passed=0; failed=0; \
	for step in $(2); do \
	  echo "=== $(1) step: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $(1) step failed: $$step"; fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

CI_STEPS := function model-reference check-reset-x flow-ci ci-early check-floorplan check-slvt
ci:
	$(call run_steps,ci,$(CI_STEPS))

# the whole sign-off of the routed block after its ECO, then the project's own checks on it
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
SCAN_NETLIST = $(ECO_RESULTS)/6_final.v
SIGNOFF_STEPS := signoff-run check-scan-shift check-reset-x check-floorplan-final check-slvt-final
signoff: eco
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

signoff-run:
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

check-floorplan-final:
	openroad -exit -no_splash -python flow/check_floorplan.py $(FINAL_ODB)

check-slvt-final:
	openroad -python -exit flow/check_slvt.py $(FINAL_ODB)

clean:
	rm -rf build/athabasca build/signoff

include model/model.mk
include tests/reset_x/reset_x.mk
include tests/scan_shift/scan_shift.mk
include flow/flow.mk
include flow/backend.mk
include flow/eco.mk
