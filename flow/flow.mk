# Layout flow

DESIGN ?= d2d_llr
RESULTS ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/func.sdc
SHIFT_SDC_FILE ?= constraints/shift.sdc

STAMPS = $(RESULTS)/stamps
LOGS = $(RESULTS)/logs
LIBERTY_SLOW := $(shell tclsh flow/kit_files.tcl slow)
KIT_LEFS = $(shell tclsh flow/kit_files.tcl lef)
KIT_GDS = $(shell tclsh flow/kit_files.tcl gds)
KLAYOUT ?= klayout
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
# The picture is drawn large, so that cells show, and then scaled down for the documents
CONVERT ?= /usr/bin/convert

export DESIGN SDC_FILE RTL_FILES THREADS
export RESULTS_DIR = $(RESULTS)

COMMON = flow/common.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl $(SDC_FILE)

.PHONY: synth floorplan pins power taps scan place stitch timing picture placed check_floorplan \
    cts groute route hold reset_delay final gds layout routed_picture FORCE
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
routed_picture: $(RESULTS)/final.png
placed: timing picture
cts: $(RESULTS)/8_cts.odb
groute: $(RESULTS)/9_groute.odb
route: $(RESULTS)/10_route.odb
hold: $(RESULTS)/10_hold.odb
reset_delay: $(RESULTS)/10_reset.odb
final: $(RESULTS)/final.def
gds: $(RESULTS)/final.gds
layout: gds

# Stamp of a stage: a hash of its commands and input files, rewritten only when that changes
# A stage then runs again when the content of what it reads changes, not when a file is only touched.
# Each check writes a temporary file of its own, since the two runs of make signoff can check a stamp at once.
define stamp
	@mkdir -p $(STAMPS) $(LOGS)
	@new=$@.new.$$$$; { echo '$(strip $(2))'; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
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
	$(call stamp,$< flow/scan_stitch.tcl flow/scan_common.tcl flow/settings/scan.tcl $(COMMON),$(LAYOUT))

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

# Clock tree, and setup and hold repair at both corners
$(STAMPS)/cts.sha: $(RESULTS)/7_stitched.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/scan_common.tcl flow/settings/cts.tcl flow/settings/scan.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/8_cts.odb: $(STAMPS)/cts.sha
	$(call logged,$(LAYOUT) flow/cts.tcl,cts)

# Global routing and repair on its wires
$(STAMPS)/groute.sha: $(RESULTS)/8_cts.odb FORCE
	$(call stamp,$< flow/groute.tcl flow/settings/route.tcl flow/settings/cts.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/9_groute.odb: $(STAMPS)/groute.sha
	$(call logged,$(LAYOUT) flow/groute.tcl,groute)

# Antennas and detailed routing
$(STAMPS)/route.sha: $(RESULTS)/9_groute.odb FORCE
	$(call stamp,$< flow/route.tcl flow/settings/route.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/10_route.odb: $(STAMPS)/route.sha
	$(call logged,$(LAYOUT) flow/route.tcl,route)

# Hold repair on extracted wires
$(STAMPS)/hold.sha: $(RESULTS)/10_route.odb FORCE
	$(call stamp,$< flow/hold.tcl flow/routed_edit.tcl flow/settings/route.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/10_hold.odb: $(STAMPS)/hold.sha
	$(call logged,$(LAYOUT) flow/hold.tcl,hold)

# Delay cell ahead of the core reset synchronizer, in shift mode, whose removal check it mends
$(STAMPS)/reset_delay.sha: $(RESULTS)/10_hold.odb FORCE
	$(call stamp,$< flow/reset_delay.tcl flow/routed_edit.tcl flow/settings/reset_delay.tcl flow/settings/route.tcl $(COMMON) $(SHIFT_SDC_FILE),$(LAYOUT))

$(RESULTS)/10_reset.odb: $(STAMPS)/reset_delay.sha
	$(call logged,SDC_FILE=$(SHIFT_SDC_FILE) $(LAYOUT) flow/reset_delay.tcl,reset_delay)

# Fill, final checks, DEF and netlist
$(STAMPS)/final.sha: $(RESULTS)/10_reset.odb FORCE
	$(call stamp,$< flow/final.tcl flow/settings/route.tcl flow/settings/power.tcl $(COMMON),$(LAYOUT))

$(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/11_final.odb &: $(STAMPS)/final.sha
	$(call logged,$(LAYOUT) flow/final.tcl,final)

# GDS, merged from the DEF and the kit's cell layouts
$(STAMPS)/gds.sha: $(RESULTS)/final.def FORCE
	$(call stamp,$< flow/gds.py flow/kit_files.tcl flow/settings/platform.tcl,$(KLAYOUT))

$(RESULTS)/final.gds: $(STAMPS)/gds.sha
	$(call logged,$(KLAYOUT) -zz -rd def=$(RESULTS)/final.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lefs="$(KIT_LEFS)" -rd gds="$(KIT_GDS)" -rd tech=$(KLAYOUT_TECH) -r flow/gds.py,gds)

# Picture of the routed design
$(STAMPS)/routed_picture.sha: $(RESULTS)/final.def FORCE
	$(call stamp,$< flow/image.tcl flow/settings/platform.tcl,$(OPENROAD))

$(RESULTS)/final.png: $(STAMPS)/routed_picture.sha
	$(call logged,QT_QPA_PLATFORM=offscreen PICTURE_DEF=final.def PICTURE_WIRES=1 $(OPENROAD) flow/image.tcl,routed_picture)
	$(CONVERT) $@ -resize 1400x -strip -colors 64 $(RESULTS)/final_small.png

# Floorplan and scan targets of the placed design
check_floorplan: $(RESULTS)/placed.def
	$(call logged,$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)

FORCE:
