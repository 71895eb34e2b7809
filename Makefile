SHELL := /bin/bash
export TMPDIR ?= /tmp
export TERM ?= xterm

JOBS ?= 8
NUM_CORES ?= 8
CONFIG := signoff/athabasca.toml
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

.PHONY: all lint bench function function-final ci ci-early check-floorplan signoff signoff-run check-floorplan-final \
  check-slvt-final clean

all: lint bench

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module athabasca $(RTL_FILES) $(SRAM_MODELS)

# the bench as the sign-off command runs it, behind the lock and design checks
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# the same checks on the final revision, from the patched copies
function-final: final-rtl final-tb
	signoff run signoff/athabasca_final.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out build/signoff/function-final

ci-early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/early

# the revision whose planned utilization the floorplan script applies
FLOORPLAN_REVISION ?= base

check-floorplan: place
	openroad -exit -no_splash -python flow/check_floorplan.py --revision $(FLOORPLAN_REVISION) $(PLACED_ODB)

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

# The two revisions' simulations and the flow share no files, so the three lists run side by
# side. The simulation lists take four threads each beside the flow's eight, to keep the 15
# cores from being oversubscribed while the flow list sets CI's time.
CI_JOBS ?= 4
CI_FUNCTION_STEPS := function model-reference check-reset-x
CI_FUNCTION_FINAL_STEPS := function-final check-reset-x-final
CI_FLOW_STEPS := flow-ci ci-early check-floorplan check-slvt check-scan-ports-placed
.PHONY: ci-function ci-function-final ci-flow
ci:
	@if $(MAKE) --no-print-directory -k -j3 JOBS=$(CI_JOBS) ci-function ci-function-final ci-flow; then \
	  echo "ci: all three lists passed"; else echo "ci: failed"; exit 1; fi

ci-function:
	$(call run_steps,ci-function,$(CI_FUNCTION_STEPS))

ci-function-final:
	$(call run_steps,ci-function-final,$(CI_FUNCTION_FINAL_STEPS))

ci-flow:
	$(call run_steps,ci-flow,$(CI_FLOW_STEPS))

# Both revisions are built side by side, each on its own 8 threads. Each one's sign-off and own
# checks follow its ECO stage, and the final revision's also wait for the base revision's
# layout, which its frozen outline, pins and macros are compared with.
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
SCAN_NETLIST = $(ECO_RESULTS)/6_final.v
SIGNOFF_STEPS := signoff-run check-scan-shift check-scan-ports check-reset-x check-floorplan-final check-slvt-final \
  equivalence
FINAL_STEPS := $(SIGNOFF_STEPS) check-frozen check-frozen-faults

.PHONY: signoff-base signoff-final final-flow final-steps check-frozen check-frozen-faults check-reset-x-final
signoff:
	$(MAKE) --no-print-directory -k -j2 signoff-base signoff-final

signoff-base: views
	$(call run_steps,signoff,$(SIGNOFF_STEPS))

# final revision
FINAL_MAKE = $(MAKE) --no-print-directory FLOW_WORK=$(FLOW_PROJECT)/build/athabasca_final \
  CONFIG=signoff/athabasca_final.toml ECO_PARASITICS=$(FLOW_PROJECT)/build/signoff/eco-parasitics-final \
  VERILOG_FILES="$$(echo $(FLOW_PROJECT)/build/final/rtl/*.sv)" \
  RTL_FILES="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('design_final.json'))['files']))")" \
  RESET_X_BUILD=build/reset_x_final SCAN_SHIFT_BUILD=build/scan_shift_final \
  SCAN_PORTS_BUILD=build/scan_ports_final TREE_REREAD_SDC=1 \
  FLOORPLAN_REVISION=final TREE_SCAN_PORTS=1 \
  ECO_SETUP_TARGET=5 ECO_HOLD_TARGET=2 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=4 ECO_PORT_WINDOW=45

final-flow: final-rtl final-tb
	$(FINAL_MAKE) views

signoff-final: eco final-flow
	$(FINAL_MAKE) final-steps

# the final revision's reset check on its own, which its fault case runs
check-reset-x-final: final-rtl
	$(FINAL_MAKE) check-reset-x

final-steps:
	$(call run_steps,signoff-final,$(FINAL_STEPS))

BASE_ODB = $(FLOW_PROJECT)/build/athabasca/results/asap7/athabasca/eco/6_final.odb
check-frozen:
	openroad -python -exit flow/check_frozen.py $(BASE_ODB) $(FINAL_ODB)

# the frozen check must fail on a copy with one macro moved and on one with one pin moved
check-frozen-faults:
	mkdir -p build/frozen
	for part in macro pin; do \
	  openroad -python -exit tests/frozen/damage.py $(FINAL_ODB) build/frozen/$$part.odb $$part || exit 1; \
	  if openroad -python -exit flow/check_frozen.py $(BASE_ODB) build/frozen/$$part.odb; then \
	    echo "check-frozen-faults: a moved $$part passed"; exit 1; \
	  fi; \
	done
	@echo "check-frozen-faults: the frozen check failed on a moved macro and on a moved pin"

signoff-run:
	signoff run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS)

check-floorplan-final:
	openroad -exit -no_splash -python flow/check_floorplan.py --revision $(FLOORPLAN_REVISION) $(FINAL_ODB)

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
include eco/final.mk
include eco/final_bench.mk
include tests/equivalence/equivalence.mk
include tests/scan_ports/scan_ports.mk
