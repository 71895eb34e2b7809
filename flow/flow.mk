FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_PROJECT)/build/athabasca
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/athabasca/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
NUM_CORES ?= 8

# Flops without a scan twin (DFFHQx4, DFFLQx4, negative-edge and set/reset flops), latches and
# RVT cells stay out of the netlist. The platform overwrites DONT_USE_CELLS, so it goes on the
# command line. SDFH and ICG cells stay free, so that repair can size the scan flops and clock gates.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R

# The flow's do- targets of one stage have no order among themselves, so each flow make runs
# serially even under the parallel make of both revisions.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# stage inputs, relative to the project
flow_files = $(patsubst $(FLOW_PROJECT)/%,%,$(wildcard $(addprefix $(FLOW_PROJECT)/,$(1))))
FLOW_SETTINGS = $(call flow_files,flow/flow.mk flow/config.mk)
FLOW_SYNTH_INPUTS = $(FLOW_SETTINGS) $(call flow_files,flow/synth/* flow/sdc/*) \
  $(or $(VERILOG_FILES),$(call flow_files,rtl/*.sv))
FLOW_FLOORPLAN_INPUTS = $(FLOW_SETTINGS) $(or $(FLOORPLAN_MK),flow/floorplan.mk) \
  $(call flow_files,flow/floorplan/* flow/scan/swap.tcl)
FLOW_PLACE_INPUTS = $(FLOW_SETTINGS) $(call flow_files,flow/scan/stitch.tcl)

# A stage runs again when the content of its inputs or of the stage before it changes. File
# dates are no guide, because every checkout is laid down afresh.
# $(1) stage, $(2) inputs, $(3) stage before, $(4) ORFS targets, $(5) result, $(6) settings of
# one revision's variant that the stage reads, if any
define flow_stage
	@mkdir -p $(FLOW_STAMPS)
	@cd $(FLOW_PROJECT) && hash=$$( { sha256sum $(sort $(2)); echo '$(FLOW_DONT_USE)'; \
	  $(if $(6),echo '$(6)';) $(if $(3),cat $(FLOW_STAMPS)/$(3).hash;) } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(FLOW_RESULTS)/$(5) ] && [ "$$(cat $(FLOW_STAMPS)/$(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1).hash; \
	  $(4) || exit 1; \
	  echo $$hash > $(FLOW_STAMPS)/$(1).hash; \
	fi
endef

FLOW_TARGETS = synth floorplan global-place place flow-ci check-slvt
.PHONY: $(FLOW_TARGETS)
$(FLOW_TARGETS): SHELL := /bin/bash
$(FLOW_TARGETS): .SHELLFLAGS := -e -o pipefail -c

# Yosys sees no SLVT, which is kept for timing repair.
synth:
	$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),,\
	  $(ORFS) ASAP7_USE_VT=LVT do-yosys-canonicalize do-yosys && $(ORFS) do-1_synth,1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),synth,$(ORFS) do-floorplan,2_floorplan.odb)

global-place: floorplan
	$(call flow_stage,global-place,$(FLOW_PLACE_INPUTS),floorplan,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb)

place: global-place
	$(call flow_stage,place,$(FLOW_SETTINGS),global-place,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb)

flow-ci: global-place
	$(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/check_flow.tcl RUN_LOG_NAME_STEM=3_3_flow_checks

check-slvt: place
	openroad -python -exit $(FLOW_PROJECT)/flow/check_slvt.py $(PLACED_ODB)
