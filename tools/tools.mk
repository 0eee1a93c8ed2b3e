# Tool commands

THREADS := 4

SYNTHESIZE := gatesyn tools/synth.tcl
LAYOUT := laypnr -exit -no_init -no_splash -threads $(THREADS)
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
REFERENCE := gatesyn ref --threads $(THREADS)
EQUIVALENCE := eqcheck
SIM_BUILD := poppy verilate --binary --timing -Wno-fatal -j $(THREADS)
FOUR_STATE_SIM := poppy sim --threads $(THREADS)

# Simulation models of the standard cells from their Liberty functions, written to the file named last
# CELL_LIBERTY is set where the model is used.
CELL_MODEL_WRITER = gatesyn models $(addprefix --lib ,$(CELL_LIBERTY)) -o

# Router settings that the timing views source after their constraints
VIEWS_HOOK := tools/views_timing.tcl

# Equivalence of the last netlist of the flow with the RTL
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the real
# results folder with its inputs one folder below. The scan outputs leave both designs, and the scan
# enable is held low, so the chains are compared in functional mode only.
DESIGN ?= d2d_llr
RESULTS ?= build/$(DESIGN)
EQUIV_NETLIST ?= $(RESULTS)/placed.v
EQUIV_DIR = $(realpath $(RESULTS))/equiv
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY = [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBERTY_SLOW),'$(lib)'))]

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(RESULTS)/synth_stages $(EQUIV_DIR)/in/stages
	$(REFERENCE) --top $(DESIGN) $(addprefix --lib ,$(LIBERTY_SLOW)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES)
	perl -0pe 's/(module $(DESIGN)\s*\([^;]*?),\s*scan_out\b/$$1/s; s/^(\s*)output\s+(\[\d+:0\]\s+)?scan_out;/$$1wire $$2scan_out;/m' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@DESIGN@|$(DESIGN)|g' -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml
