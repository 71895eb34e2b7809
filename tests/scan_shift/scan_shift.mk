# inputs when run on its own
FLOW_HOME ?= /opt/orfs/flow
FLOW_RESULTS ?= build/athabasca/results/asap7/athabasca/base
SRAM_MODELS ?= tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_SDC ?= flow/sdc/shift.sdc
SCAN_DAMAGE ?=
SCAN_SHIFT_BUILD ?= build/scan_shift

SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS = $(addprefix $(SCAN_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_SHIFT_NETLIST = $(if $(SCAN_DAMAGE),$(SCAN_SHIFT_BUILD)/damaged.v,$(SCAN_NETLIST))

# apb_pclk also runs this far ahead of core_clk in a second shift, which only the lockup
# latch after the apb_pclk flops of chain 0 lets pass without losing a bit (ps)
SCAN_SHIFT_APB_LEAD = 1000

.PHONY: check-scan-shift

# The kit ships RVT models only, so the LVT and SLVT cells are renamed copies. Flops and latches
# get 50 ps from clock to output, because with zero delay a flop behind a deeper branch of the
# clock tree would take its neighbour's new bit. The gates that feed only timing checks are
# dropped to save run time, and so are the edge-sensitive ifnone paths of the unused set-reset
# flop, which Icarus refuses. Icarus 12 leaves the delayed signals of the timing checks undriven,
# which keeps every flop unknown, so version 13 is required.
check-scan-shift:
	@for tool in python3 iverilog vvp; do \
	  command -v $$tool > /dev/null || { echo "check-scan-shift: $$tool is not on PATH"; exit 1; }; \
	done
	@iverilog -V 2>&1 | head -n 1 | grep -qE 'version (1[3-9]|[2-9][0-9])\.' || \
	  { echo "check-scan-shift: needs Icarus Verilog 13 or later, found $$(iverilog -V 2>&1 | head -n 1)"; exit 1; }
	@for input in $(SCAN_NETLIST) $(SCAN_SDC) $(SCAN_CELL_MODELS) $(SRAM_MODELS); do \
	  test -f $$input || { echo "check-scan-shift: missing $$input"; exit 1; }; \
	done
	rm -rf $(SCAN_SHIFT_BUILD)
	mkdir -p $(SCAN_SHIFT_BUILD)
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^\(\s*buf\) (\(QN\?\),/\1 #0.05 (\2,/' \
	      -e '/ifnone *( *\(pos\|neg\)edge/d' \
	      -e '/Additional timing gates/,/^\s*specify/{/^\s*specify/!d}' \
	      $(SCAN_CELL_MODELS); \
	done > $(SCAN_SHIFT_BUILD)/asap7_cells.v
	@test $$(grep -c 'buf #0.05 (QN\?,' $(SCAN_SHIFT_BUILD)/asap7_cells.v) -gt 0 || \
	  { echo "check-scan-shift: no flop output delay set in the cell models"; exit 1; }

	python3 tests/scan_shift/scan_chains.py --netlist $(SCAN_NETLIST) --sdc $(SCAN_SDC) \
	  --models $(SCAN_CELL_MODELS) $(SRAM_MODELS) --out $(SCAN_SHIFT_BUILD) \
	  $(if $(SCAN_DAMAGE),--damage $(SCAN_DAMAGE)) > $(SCAN_SHIFT_BUILD)/trace.log 2>&1; \
	  echo $$? > $(SCAN_SHIFT_BUILD)/trace.status; cat $(SCAN_SHIFT_BUILD)/trace.log
	@test -f $(SCAN_SHIFT_BUILD)/scan_chains.svh || { echo "check-scan-shift: chains not traced"; exit 1; }

	iverilog -g2012 -s scan_shift_tb -I $(SCAN_SHIFT_BUILD) -o $(SCAN_SHIFT_BUILD)/scan_shift.vvp \
	  tests/scan_shift/scan_shift_tb.sv $(SRAM_MODELS) $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_BUILD)/asap7_cells.v

	vvp -n $(SCAN_SHIFT_BUILD)/scan_shift.vvp +apb_lead=0 > $(SCAN_SHIFT_BUILD)/in_phase.log 2>&1 & in_phase=$$!; \
	vvp -n $(SCAN_SHIFT_BUILD)/scan_shift.vvp +apb_lead=$(SCAN_SHIFT_APB_LEAD) > $(SCAN_SHIFT_BUILD)/apb_early.log 2>&1 & apb_early=$$!; \
	wait $$in_phase; echo $$? > $(SCAN_SHIFT_BUILD)/in_phase.status; \
	wait $$apb_early; echo $$? > $(SCAN_SHIFT_BUILD)/apb_early.status; \
	cat $(SCAN_SHIFT_BUILD)/in_phase.log $(SCAN_SHIFT_BUILD)/apb_early.log

	@failed=0; \
	if [ "$$(cat $(SCAN_SHIFT_BUILD)/trace.status)" != 0 ]; then echo "check-scan-shift: chain trace failed"; failed=1; fi; \
	for run in in_phase apb_early; do \
	  log=$(SCAN_SHIFT_BUILD)/$$run.log; \
	  if [ "$$(cat $(SCAN_SHIFT_BUILD)/$$run.status)" != 0 ]; then echo "check-scan-shift: vvp failed in $$run"; failed=1; fi; \
	  if grep -qE '^(SCAN_SHIFT FAIL|ERROR|FATAL)' $$log || ! grep -qx 'SCAN_SHIFT PASS' $$log; then \
	    echo "check-scan-shift: shift failed in $$run, see $$log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "check-scan-shift: every chain passed"
