# inputs when run on its own
FLOW_HOME ?= /opt/orfs/flow
SCAN_PORTS_NETLIST ?= $(or $(SCAN_NETLIST),build/athabasca/results/asap7/athabasca/eco/6_final.v)
SCAN_PORTS_BUILD ?= build/scan_ports

SCAN_PORTS_DAMAGE := select feedthrough
SCAN_PORTS = python3 tests/scan_ports/check_scan_ports.py --flow-home $(FLOW_HOME)

.PHONY: check-scan-ports check-scan-ports-proof check-scan-ports-placed \
  $(SCAN_PORTS_DAMAGE:%=check-scan-ports-damage-%)

check-scan-ports: check-scan-ports-proof $(SCAN_PORTS_DAMAGE:%=check-scan-ports-damage-%)

check-scan-ports-proof:
	$(SCAN_PORTS) --netlist $(SCAN_PORTS_NETLIST) --out $(SCAN_PORTS_BUILD)/proof

# each damaged copy must fail the check
$(SCAN_PORTS_DAMAGE:%=check-scan-ports-damage-%): check-scan-ports-damage-%:
	$(SCAN_PORTS) --netlist $(SCAN_PORTS_NETLIST) --damage $* --out $(SCAN_PORTS_BUILD)/damage-$*

# The chains are stitched in global placement, so CI proves the placed netlist.
check-scan-ports-placed: place
	mkdir -p $(SCAN_PORTS_BUILD)
	ODB=$(PLACED_ODB) NETLIST=$(SCAN_PORTS_BUILD)/3_place.v openroad -exit -no_splash tests/scan_ports/write_netlist.tcl
	$(SCAN_PORTS) --netlist $(SCAN_PORTS_BUILD)/3_place.v --out $(SCAN_PORTS_BUILD)/placed
