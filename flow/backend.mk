# Stages from the placed database to GDS and the hand-off views. Every stage runs on 8 threads,
# because repair and routing results change with the thread count.
BACKEND_CORES = 8
BACKEND_ORFS = $(ORFS) NUM_CORES=$(BACKEND_CORES) $(BACKEND_SETTINGS)

# clock tree and repair after it
BACKEND_SETTINGS = PROJECT_ROOT=$(FLOW_PROJECT) PROJECT_SDC=flow/sdc/func.sdc \
  PRE_CTS_TCL=$(FLOW_PROJECT)/flow/cts/tree_setup.tcl \
  POST_CTS_TCL=$(FLOW_PROJECT)/flow/cts/tree_repair.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  SETUP_SLACK_MARGIN=20 HOLD_SLACK_MARGIN=10 \
  SLEW_MARGIN=20 CAP_MARGIN=10

# The final revision's variant reads the constraints again once the tree is balanced (see
# flow/cts/tree_repair.tcl). The base revision keeps the tree stage it was signed off with.
TREE_REREAD_SDC ?= 0
BACKEND_SETTINGS += TREE_REREAD_SDC=$(TREE_REREAD_SDC)
# The final revision's tree stage also balances the scan-port registers (TREE_SCAN_PORTS, see
# flow/cts/tree_repair.tcl). Both settings enter the stage's hash; the base revision sets neither.
TREE_SCAN_PORTS ?= 0
TREE_SETTINGS = $(strip $(if $(filter 1,$(TREE_REREAD_SDC)),TREE_REREAD_SDC=1) \
  $(if $(filter 1,$(TREE_SCAN_PORTS)),TREE_SCAN_PORTS=1))

# routing
BACKEND_SETTINGS += PRE_DETAIL_ROUTE_TCL=$(FLOW_PROJECT)/flow/route/fill_rows.tcl

# final report and GDS
BACKEND_SETTINGS += POST_FINAL_REPORT_TCL=$(FLOW_PROJECT)/flow/route/final_timing.tcl

FLOW_CTS_INPUTS = $(FLOW_SETTINGS) $(call flow_files,flow/backend.mk flow/cts/* flow/sdc/*)
FLOW_GRT_INPUTS = $(FLOW_SETTINGS) $(call flow_files,flow/backend.mk flow/floorplan/global_route.tcl)
FLOW_ROUTE_INPUTS = $(FLOW_SETTINGS) $(call flow_files,flow/backend.mk flow/route/fill_rows.tcl)
FLOW_FINAL_INPUTS = $(FLOW_SETTINGS) $(call flow_files,flow/backend.mk flow/route/final_timing.tcl)
FLOW_VIEWS_INPUTS = $(FLOW_SETTINGS) $(call flow_files,flow/backend.mk flow/views/* flow/sdc/*)

BACKEND_TARGETS = cts grt route route-final views clock-report
.PHONY: $(BACKEND_TARGETS)
$(BACKEND_TARGETS): SHELL := /bin/bash
$(BACKEND_TARGETS): .SHELLFLAGS := -e -o pipefail -c

cts: place
	$(call flow_stage,cts,$(FLOW_CTS_INPUTS),place,$(BACKEND_ORFS) do-4_1_cts do-4_cts,4_cts.odb,$(TREE_SETTINGS))

grt: cts
	$(call flow_stage,grt,$(FLOW_GRT_INPUTS),cts,$(BACKEND_ORFS) do-5_1_grt,5_1_grt.odb)

route: grt
	$(call flow_stage,route,$(FLOW_ROUTE_INPUTS),grt,\
	  $(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)

route-final: route
	$(call flow_stage,route-final,$(FLOW_FINAL_INPUTS),route,\
	  $(BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  $(BACKEND_ORFS) do-gds,6_final.gds)

# hand-off views
# A revision's views are built from the signed database of its flow variant $(1) into the
# folder views beside it. Each corner and each mode gets an OpenROAD session of its own, so
# that each timing model sees only its own corner's libraries. The typical corner is not among
# the flow's corners, so its libraries are named here.
views_source = $(FLOW_WORK)/results/asap7/athabasca/$(1)
views_folder = $(call views_source,$(1))/views
VIEWS_TYPICAL_LIBS = TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS) \
  $$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz'
views_orfs = $(BACKEND_ORFS) FLOW_VARIANT=$(1) $(VIEWS_TYPICAL_LIBS) \
  VIEWS_SOURCE=$(call views_source,$(1)) VIEWS_DIR=$(call views_folder,$(1))
views_commands = rm -rf $(call views_folder,$(1)) && mkdir -p $(call views_folder,$(1)) && \
  for corner in slow typical fast; do \
    $(call views_orfs,$(1)) run CORNERS=$$corner \
      RUN_SCRIPT=$(FLOW_PROJECT)/flow/views/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
  done && \
  for mode in func shift; do \
    $(call views_orfs,$(1)) run CORNERS=slow VIEWS_MODE=$$mode \
      RUN_SCRIPT=$(FLOW_PROJECT)/flow/views/constraints.tcl RUN_LOG_NAME_STEM=7_views_$$mode || exit 1; \
  done && \
  for corner in ss tt ff; do \
    cp $(call views_source,$(1))/6_final.spef $(call views_folder,$(1))/athabasca_$$corner.spef || exit 1; \
  done && \
  cp $(call views_source,$(1))/6_final.v $(call views_folder,$(1))/athabasca.v && \
  cp $(call views_source,$(1))/6_final.gds $(call views_folder,$(1))/athabasca.gds

views: eco
	$(call flow_stage,views,$(FLOW_VIEWS_INPUTS),eco,\
	  $(call views_commands,$(ECO_VARIANT)),../$(ECO_VARIANT)/views/athabasca.gds)

# Clock reports of a flow variant $(1) at stage $(2): insertion delay, SRAM lead and clock pin
# slew at each corner that sign-off reads.
clock_report_commands = for corner in slow typical fast; do \
    $(call views_orfs,$(1)) run CORNERS=$$corner CLOCK_REPORT_STAGE=$(2) \
      RUN_SCRIPT=$(FLOW_PROJECT)/flow/reports/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner || exit 1; \
  done

clock-report: cts
	$(call clock_report_commands,base,$(if $(wildcard $(FLOW_RESULTS)/6_final.odb),6_final,4_cts))
