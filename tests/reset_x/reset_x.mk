# file list when run on its own
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

RESET_X_BUILD := build/reset_x

# 1 runs the bench on the design as Yosys elaborates it (read_slang, proc, write_verilog) instead of
# on its source. Icarus Verilog 13 stops at the final revision's lending RTL ("Array index
# expressions must be constant here" at a variable-index select of a packed 2-D array), so the
# final revision's check reads the elaborated form. That form is a stand-in, not the source's own
# four-state behaviour: an unknown if select there gives the merged value of both branches, where
# the source takes its else branch, and no other difference between the two forms has been
# checked. The memory models stay behavioural, as black boxes in the elaboration.
RESET_X_ELABORATE ?= 0
RESET_X_MODELS = $(wildcard tb/models/*.sv)
RESET_X_TOP = $(shell python3 -c "import json; print(json.load(open('design.json'))['top'])")

# the bench goes first, so that its timescale also covers the design files
ifeq ($(RESET_X_ELABORATE),1)
RESET_X_FILES = tests/reset_x/reset_x_tb.sv $(RESET_X_BUILD)/design_elaborated.v $(RESET_X_MODELS)
else
RESET_X_FILES = tests/reset_x/reset_x_tb.sv $(RTL_FILES) $(RESET_X_MODELS)
endif

.PHONY: check-reset-x

# A failed assertion in the design prints an ERROR line but leaves the exit
# code of vvp at zero, so the log is searched for it as well.
check-reset-x:
	rm -rf $(RESET_X_BUILD)
	mkdir -p $(RESET_X_BUILD)
ifeq ($(RESET_X_ELABORATE),1)
	yosys -q -l $(RESET_X_BUILD)/elaborate.log -p "read_slang $(foreach m,$(RESET_X_MODELS),--blackboxed-module $(basename $(notdir $(m)))) \
	  $(RTL_FILES) $(RESET_X_MODELS); hierarchy -top $(RESET_X_TOP); proc; bwmuxmap; \
	  write_verilog -noattr $(RESET_X_BUILD)/design_elaborated.v"
endif
	iverilog -g2012 -s reset_x_tb -o $(RESET_X_BUILD)/reset_x.vvp $(RESET_X_FILES)
	vvp -n $(RESET_X_BUILD)/reset_x.vvp > $(RESET_X_BUILD)/reset_x.log 2>&1; status=$$?; cat $(RESET_X_BUILD)/reset_x.log; \
	  if [ $$status -ne 0 ]; then echo "vvp exited with status $$status"; exit 1; fi
	@if grep -E '^(RESET_X FAIL|ERROR|FATAL)' $(RESET_X_BUILD)/reset_x.log; then exit 1; fi
	@grep -qx 'RESET_X PASS' $(RESET_X_BUILD)/reset_x.log || { echo "no RESET_X PASS line in $(RESET_X_BUILD)/reset_x.log"; exit 1; }
