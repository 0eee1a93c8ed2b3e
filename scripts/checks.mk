# Own checks of scan, reset and clock tree

SCAN_NETLIST ?= $(RESULTS)/placed.v
CLOCK_DEF ?= $(RESULTS)/8_cts.def
# Folder of extracted parasitics, one SPEF per corner (SS.spef, FF.spef), as the sign-off command writes them
CLOCK_SPEF_DIR ?=
# Folder of the layout whose checks these are, for their results and logs
CHECK_RESULTS ?= $(RESULTS)
CELL_LIBERTY = $(foreach file,$(LIBERTY_SLOW),$(if $(findstring fakeram,$(notdir $(file))),,$(file)))
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

.PHONY: scan_shift reset_x clock_metrics own_checks

# Shift a pattern through every scan chain of a netlist
scan_shift: $(SCAN_NETLIST)
	@mkdir -p $(CHECK_RESULTS)/logs
	SIM_BUILD='$(SIM_BUILD)' CELL_MODEL_WRITER='$(CELL_MODEL_WRITER)' CELL_LIBERTY='$(CELL_LIBERTY)' CELL_MODELS='$(CELL_MODELS)' \
	    bash -o pipefail -c 'scripts/scan_shift.sh $(SCAN_NETLIST) $(CHECK_RESULTS)/scan_shift 2>&1 | tee $(CHECK_RESULTS)/logs/scan_shift.log'

# Control outputs of the RTL after reset, from an unknown state
reset_x:
	@mkdir -p $(LOGS)
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' bash -o pipefail -c 'scripts/reset_x.sh . $(RESULTS)/reset_x 2>&1 | tee $(LOGS)/reset_x.log'

# DEF of the clock tree database, which OpenROAD cannot read
$(RESULTS)/8_cts.def: $(RESULTS)/8_cts.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYOUT) scripts/write_def.tcl

# Clock tree, utilization and SLVT share at the slow and the fast corner
# Only the DEF of the clock tree stage is made here. Another DEF given in CLOCK_DEF is read as it is.
clock_metrics: $(filter $(RESULTS)/8_cts.def,$(CLOCK_DEF))
	@mkdir -p $(CHECK_RESULTS)/logs
	@failed=0; \
	for corner in slow fast; do \
	  spef=$$([ -n "$(CLOCK_SPEF_DIR)" ] && echo "$(CLOCK_SPEF_DIR)/$$([ $$corner = slow ] && echo SS || echo FF).spef"); \
	  CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$$spef CORNER=$$corner bash -o pipefail -c \
	    '$(OPENROAD) scripts/clock_metrics.tcl 2>&1 | tee $(CHECK_RESULTS)/logs/clock_metrics_'$$corner'.log | grep --line-buffered -E "^(PASS|FAIL|Clock and| {5}|[0-9]+ passed)"' \
	    || failed=1; \
	done; \
	echo "clock metrics: $$([ $$failed -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$failed

own_checks: scan_shift reset_x clock_metrics
