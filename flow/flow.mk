# Layout flow through placement

DESIGN ?= d2d_llr
RESULTS ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc

STAMPS = $(RESULTS)/stamps
LOGS = $(RESULTS)/logs
LIBERTY_SLOW := $(shell tclsh flow/kit_files.tcl slow)
# The picture is drawn large, so that cells show, and then scaled down for the documents
CONVERT ?= /usr/bin/convert

export DESIGN SDC_FILE RTL_FILES THREADS
export RESULTS_DIR = $(RESULTS)

COMMON = flow/common.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl $(SDC_FILE)

.PHONY: synth floorplan pins power taps scan place stitch timing picture placed check_floorplan FORCE
.DELETE_ON_ERROR:

synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/1_floorplan.odb
pins: $(RESULTS)/2_pins.odb
power: $(RESULTS)/3_power.odb
taps: $(RESULTS)/4_taps.odb
scan: $(RESULTS)/5_scan.odb
place: $(RESULTS)/6_place.odb
stitch: $(RESULTS)/placed.def
timing: $(RESULTS)/place_timing.rpt
picture: $(RESULTS)/placed.png
placed: timing picture

# Stamp of a stage: a hash of its commands and input files, rewritten only when that changes
# A stage then runs again when the content of what it reads changes, not when a file is only touched.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# Run a stage with its output shown and kept in a log
logged = bash -o pipefail -c '$(1) 2>&1 | tee $(LOGS)/$(2).log'

# Synthesis
$(STAMPS)/synth.sha: FORCE
	$(if $(strip $(RTL_FILES)),,$(error no RTL files found for $(DESIGN)))
	$(call stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/settings/platform.tcl flow/settings/synthesis.tcl,$(SYNTHESIZE))

$(RESULTS)/synth.v: $(STAMPS)/synth.sha
	$(call logged,$(SYNTHESIZE),synth)

# Floorplan and macro row
$(STAMPS)/floorplan.sha: $(RESULTS)/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call logged,$(LAYOUT) flow/floorplan.tcl,floorplan)

# Pins
$(STAMPS)/pins.sha: $(RESULTS)/1_floorplan.odb FORCE
	$(call stamp,$< flow/pins.tcl flow/settings/pins.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/2_pins.odb: $(STAMPS)/pins.sha
	$(call logged,$(LAYOUT) flow/pins.tcl,pins)

# Power grid
$(STAMPS)/power.sha: $(RESULTS)/2_pins.odb FORCE
	$(call stamp,$< flow/power.tcl flow/settings/power.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/3_power.odb: $(STAMPS)/power.sha
	$(call logged,$(LAYOUT) flow/power.tcl,power)

# Taps
$(STAMPS)/taps.sha: $(RESULTS)/3_power.odb FORCE
	$(call stamp,$< flow/taps.tcl flow/settings/taps.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/4_taps.odb: $(STAMPS)/taps.sha
	$(call logged,$(LAYOUT) flow/taps.tcl,taps)

# Scan flops
$(STAMPS)/scan.sha: $(RESULTS)/4_taps.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl flow/settings/scan.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/5_scan.odb: $(STAMPS)/scan.sha
	$(call logged,$(LAYOUT) flow/scan_swap.tcl,scan)

# Global placement and first repair
$(STAMPS)/place.sha: $(RESULTS)/5_scan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/settings/place.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/6_place.odb: $(STAMPS)/place.sha
	$(call logged,$(LAYOUT) flow/place.tcl,place)

# Scan chains by placement
$(STAMPS)/stitch.sha: $(RESULTS)/6_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/settings/scan.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/placed.def $(RESULTS)/placed.v $(RESULTS)/7_stitched.odb &: $(STAMPS)/stitch.sha
	$(call logged,$(LAYOUT) flow/scan_stitch.tcl,stitch)

# Timing report at placement
$(STAMPS)/timing.sha: $(RESULTS)/7_stitched.odb FORCE
	$(call stamp,$< flow/report.tcl $(COMMON) $(SHIFT_SDC_FILE),$(LAYOUT))

$(RESULTS)/place_timing.rpt $(RESULTS)/place_timing_shift.rpt &: $(STAMPS)/timing.sha
	$(call logged,$(LAYOUT) flow/report.tcl,timing)
	$(call logged,SDC_FILE=$(SHIFT_SDC_FILE) MODE=shift $(LAYOUT) flow/report.tcl,timing_shift)

# Picture, from the DEF since the viewer reads no database of the router
$(STAMPS)/picture.sha: $(RESULTS)/placed.def FORCE
	$(call stamp,$< flow/image.tcl flow/settings/platform.tcl,$(OPENROAD))

$(RESULTS)/placed.png: $(STAMPS)/picture.sha
	$(call logged,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl,picture)
	$(CONVERT) $@ -resize 1400x -strip -colors 64 $(RESULTS)/placed_small.png

# Floorplan and scan targets of the placed design
check_floorplan: $(RESULTS)/placed.def
	$(call logged,$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)

FORCE:
