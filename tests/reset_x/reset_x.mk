# file list when run on its own
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

RESET_X_BUILD := build/reset_x

RESET_X_MODELS = $(wildcard tb/models/*.sv)

# the bench goes first, so that its timescale also covers the design files
RESET_X_FILES = tests/reset_x/reset_x_tb.sv $(RTL_FILES) $(RESET_X_MODELS)

.PHONY: check-reset-x

# A failed assertion in the design prints an ERROR line but leaves the exit
# code of vvp at zero, so the log is searched for it as well.
check-reset-x:
	rm -rf $(RESET_X_BUILD)
	mkdir -p $(RESET_X_BUILD)
	iverilog -g2012 -s reset_x_tb -o $(RESET_X_BUILD)/reset_x.vvp $(RESET_X_FILES)
	vvp -n $(RESET_X_BUILD)/reset_x.vvp > $(RESET_X_BUILD)/reset_x.log 2>&1; status=$$?; cat $(RESET_X_BUILD)/reset_x.log; \
	  if [ $$status -ne 0 ]; then echo "vvp exited with status $$status"; exit 1; fi
	@if grep -E '^(RESET_X FAIL|ERROR|FATAL)' $(RESET_X_BUILD)/reset_x.log; then exit 1; fi
	@grep -qx 'RESET_X PASS' $(RESET_X_BUILD)/reset_x.log || { echo "no RESET_X PASS line in $(RESET_X_BUILD)/reset_x.log"; exit 1; }
