ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/athabasca/$(ECO_VARIANT)
ECO_PARASITICS ?= $(FLOW_PROJECT)/build/signoff/eco-parasitics

# sources and margins
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
ECO_SETTINGS = ECO_SOURCE=$(FLOW_RESULTS) ECO_SPEF_DIR=$(ECO_PARASITICS)/parasitics \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10

# targets
# Only the final revision sets the slack that its ECO stage must leave (ECO_SETUP_TARGET and
# ECO_HOLD_TARGET, in ps), so the base revision runs the stage it was signed off with.
# It also sets ECO_PORT_WINDOW (ps), ahead of the mean clock arrival at SS, beyond which a port
# register of core_clk is moved behind a buffer of its own.
ECO_TARGETS = $(strip $(if $(ECO_SETUP_TARGET),ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) \
  ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)) \
  $(if $(ECO_PORT_WINDOW),ECO_PORT_WINDOW=$(ECO_PORT_WINDOW)))
ECO_ORFS = $(BACKEND_ORFS) FLOW_VARIANT=$(ECO_VARIANT) $(ECO_SETTINGS) $(ECO_TARGETS)

# A parasitics-only run also fails on pending rows that nothing under them fails, so its verdict
# is not used. The ECO goes on only when this run's own SS and FF items passed, and the report of
# an earlier run is removed first, so that it can never stand in for a run that did not finish.
ECO_EXTRACTED = python3 -c 'import json, sys; \
  items = {item["name"]: item["status"] for item in json.load(open(sys.argv[1]))["checks"]["parasitics"]["items"]}; \
  sys.exit(items.get("SS") != "pass" or items.get("FF") != "pass")' $(ECO_PARASITICS)/report.json

FLOW_ECO_INPUTS = $(FLOW_SETTINGS) $(call flow_files,flow/backend.mk flow/eco.mk flow/eco/* flow/sdc/* \
  flow/route/final_timing.tcl flow/floorplan/global_route.tcl)

.PHONY: eco
eco: SHELL := /bin/bash
eco: .SHELLFLAGS := -e -o pipefail -c
eco: route-final
	$(call flow_stage,eco,$(FLOW_ECO_INPUTS),route-final,\
	  rm -f $(ECO_PARASITICS)/report.json && \
	  { signoff run $(CONFIG) --only parasitics -D results=$(FLOW_RESULTS) --out $(ECO_PARASITICS) || true; } && \
	  $(ECO_EXTRACTED) && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	  $(ECO_ORFS) do-6_report && \
	  $(ECO_ORFS) do-gds && \
	  $(call clock_report_commands,$(ECO_VARIANT),6_final),../$(ECO_VARIANT)/6_final.gds,$(ECO_TARGETS))
