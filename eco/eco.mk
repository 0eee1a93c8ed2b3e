# ECO revision

ECO_BASE ?= $(RESULTS)
ECO_RESULTS := build/$(DESIGN)_eco
ECO_SDC_FILE := constraints/func_eco.sdc
ECO_STAMPS = $(ECO_RESULTS)/stamps
ECO_LOGS = $(ECO_RESULTS)/logs
ECO_COMMON = flow/common.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl eco/settings.tcl eco/ports.tcl \
    $(ECO_SDC_FILE) $(SDC_FILE)
ECO_ENV = RESULTS_DIR=$(ECO_RESULTS) SDC_FILE=$(ECO_SDC_FILE) ECO_BASE=$(ECO_BASE)
ECO_SIGNOFF_OUT := build/signoff/$(DESIGN)_eco_full

.PHONY: eco eco_pins eco_repair eco_final eco_gds eco_picture eco_base_ports eco_compare signoff-eco signoff-eco-run

eco: eco_gds eco_picture
eco_pins: $(ECO_RESULTS)/1_pins.odb
eco_repair: $(ECO_RESULTS)/2_repair.odb
eco_final: $(ECO_RESULTS)/final.def
eco_gds: $(ECO_RESULTS)/final.gds
eco_picture: $(ECO_RESULTS)/final.png

# Stamp of an ECO stage, as flow.mk's
define eco_stamp
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@new=$@.new.$$$$; { echo '$(strip $(2))'; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

eco_logged = bash -o pipefail -c '$(1) 2>&1 | tee $(ECO_LOGS)/$(2).log'

# Pin move on the base's final layout
$(ECO_STAMPS)/pins.sha: $(ECO_BASE)/11_final.odb FORCE
	$(call eco_stamp,$< eco/pins.tcl eco/routing.tcl eco/clock_tree.tcl flow/settings/pins.tcl flow/settings/route.tcl $(ECO_COMMON),$(LAYOUT) $(ECO_BASE))

$(ECO_RESULTS)/1_pins.odb: $(ECO_STAMPS)/pins.sha
	$(call eco_logged,$(ECO_ENV) $(LAYOUT) eco/pins.tcl,pins)

# Repair of what the budgets and the moved pins break, in rounds of their own sessions
# Each round routes its nets with every other net held, so its wires can come out longer or on more vias than the
# global routes that it estimated, and the next round repairs what that breaks. A round with nothing to repair
# leaves the layout as it is, and the last round fails if anything still misses.
ECO_REPAIR_ROUNDS := 1 2 3

$(ECO_STAMPS)/repair.sha: $(ECO_RESULTS)/1_pins.odb FORCE
	$(call eco_stamp,$< eco/repair.tcl eco/clock_tree.tcl eco/routing.tcl flow/routed_edit.tcl flow/settings/route.tcl $(ECO_COMMON),$(LAYOUT) $(ECO_REPAIR_ROUNDS))

$(ECO_RESULTS)/2_repair.odb: $(ECO_STAMPS)/repair.sha
	@from=1_pins; \
	for round in $(ECO_REPAIR_ROUNDS); do \
	  echo "repair round $$round of $(words $(ECO_REPAIR_ROUNDS))"; \
	  last=$$([ $$round = $(lastword $(ECO_REPAIR_ROUNDS)) ] && echo 1 || echo 0); \
	  bash -o pipefail -c "$(ECO_ENV) REPAIR_FROM=$$from REPAIR_TO=repair_$$round REPAIR_LAST=$$last \
	      $(LAYOUT) eco/repair.tcl 2>&1 | tee $(ECO_LOGS)/repair_$$round.log" || exit 1; \
	  from=repair_$$round; \
	done; \
	cp $(ECO_RESULTS)/$$from.odb $@

# Fill, final checks, DEF and netlist, as in the base flow
$(ECO_STAMPS)/final.sha: $(ECO_RESULTS)/2_repair.odb FORCE
	$(call eco_stamp,$< flow/final.tcl flow/settings/route.tcl flow/settings/power.tcl $(ECO_COMMON),$(LAYOUT))

$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/11_final.odb &: $(ECO_STAMPS)/final.sha
	$(call eco_logged,$(ECO_ENV) FINAL_START=2_repair $(LAYOUT) flow/final.tcl,final)

# GDS and picture, as in the base flow
$(ECO_STAMPS)/gds.sha: $(ECO_RESULTS)/final.def FORCE
	$(call eco_stamp,$< flow/gds.py flow/kit_files.tcl flow/settings/platform.tcl,$(KLAYOUT))

$(ECO_RESULTS)/final.gds: $(ECO_STAMPS)/gds.sha
	$(call eco_logged,$(KLAYOUT) -zz -rd def=$(ECO_RESULTS)/final.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd tech=$(KLAYOUT_TECH) -r flow/gds.py,gds)

$(ECO_STAMPS)/picture.sha: $(ECO_RESULTS)/final.def FORCE
	$(call eco_stamp,$< flow/image.tcl flow/settings/platform.tcl,$(OPENROAD))

$(ECO_RESULTS)/final.png: $(ECO_STAMPS)/picture.sha
	$(call eco_logged,QT_QPA_PLATFORM=offscreen RESULTS_DIR=$(ECO_RESULTS) PICTURE_DEF=final.def PICTURE_WIRES=1 \
	    $(OPENROAD) flow/image.tcl,picture)
	$(CONVERT) $@ -resize 1400x -strip -colors 64 $(ECO_RESULTS)/final_small.png

# Slack of the base on the ports that the ECO tightens, under the base's own constraints
eco_base_ports: $(ECO_BASE)/11_final.odb
	@mkdir -p $(ECO_LOGS)
	$(call eco_logged,RESULTS_DIR=$(ECO_RESULTS) SDC_FILE=$(SDC_FILE) PORT_SLACK_FOLDER=$(ECO_BASE) PORT_SLACK_STAGE=11_final \
	    PORT_SLACK_REPORT=$(ECO_RESULTS)/base_ports.rpt $(LAYOUT) eco/port_slack.tcl,base_ports)

# Comparison of the base's and the ECO's final layouts
# COMPARE_DEF can name another layout to hold against the base.
COMPARE_DEF ?= $(ECO_RESULTS)/final.def
COMPARE_REPORT ?= $(ECO_RESULTS)/compare.rpt
eco_compare: $(ECO_BASE)/final.def $(COMPARE_DEF)
	@mkdir -p $(ECO_LOGS)
	$(call eco_logged,BASE_DEF=$(ECO_BASE)/final.def ECO_DEF=$(COMPARE_DEF) COMPARE_REPORT=$(COMPARE_REPORT) \
	    $(OPENROAD) scripts/compare_layouts.tcl,compare)

# Whole sign-off of the ECO revision, then the own checks of scan and clock tree on its layout
signoff-eco: $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/final.v
	@$(MAKE) --no-print-directory signoff-eco-run

signoff-eco-run:
	@failed=""; \
	signoff run signoff/$(DESIGN)_eco.toml -D base=$(ECO_BASE) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) \
	    || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(ECO_RESULTS)/final.v CHECK_RESULTS=$(ECO_RESULTS) \
	    || failed="$$failed scan_shift"; \
	$(MAKE) --no-print-directory clock_metrics CLOCK_DEF=$(ECO_RESULTS)/final.def CLOCK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	    CHECK_RESULTS=$(ECO_RESULTS) SDC_FILE=$(ECO_SDC_FILE) || failed="$$failed clock_metrics"; \
	echo "make signoff-eco:$${failed:- every step passed}"; \
	[ -z "$$failed" ]
