# Hand-off views

# Revisions, each with its routed layout in build/REVISION and its views in build/REVISION/handoff
HANDOFF_REVISIONS ?= d2d_llr d2d_llr_eco
HANDOFF_CORNERS := SS TT FF

# Functional mode of each revision, and the scan shift mode that both share
HANDOFF_MODE_d2d_llr ?= func
HANDOFF_SDC_d2d_llr ?= constraints/func.sdc
HANDOFF_MODE_d2d_llr_eco ?= func_eco
HANDOFF_SDC_d2d_llr_eco ?= constraints/func_eco.sdc
HANDOFF_SHIFT_SDC ?= constraints/shift.sdc

# Sign-off configuration of each revision, and the folder of the run that judged its layout
HANDOFF_SIGNOFF_d2d_llr ?= signoff/d2d_llr.toml
HANDOFF_SIGNOFF_RUN_d2d_llr ?= build/signoff/d2d_llr_full
HANDOFF_SIGNOFF_d2d_llr_eco ?= signoff/d2d_llr_eco.toml
HANDOFF_SIGNOFF_RUN_d2d_llr_eco ?= build/signoff/d2d_llr_eco_full

# Final GDS of each revision, whose rules build its layout
HANDOFF_GDS_d2d_llr ?= $(RESULTS)/final.gds
HANDOFF_GDS_d2d_llr_eco ?= $(ECO_RESULTS)/final.gds

# Revision whose pins the ECO revision moves, and the move of mesh1_rx_* in um (west is negative)
HANDOFF_BASE := d2d_llr
HANDOFF_ECO := d2d_llr_eco
HANDOFF_PIN_MOVE := mesh1_rx_* -80

VIEWS_COMMON = flow/common.tcl flow/settings/platform.tcl flow/settings/floorplan.tcl

.PHONY: handoff check_views $(addprefix handoff_,$(HANDOFF_REVISIONS)) $(addprefix handoff_layout_,$(HANDOFF_REVISIONS))

# Rules of one revision
define handoff_rules
$(1)_LAYOUT := build/$(1)
$(1)_VIEWS := build/$(1)/handoff
$(1)_MODE_SDC := build/$(1)/handoff/$(1)_$(HANDOFF_MODE_$(1))_model.sdc
$(1)_TIMING_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/handoff/$(1)_$(corner).lib build/$(1)/handoff/$(1)_$(corner).spef)
$(1)_VIEW_FILES := $$($(1)_VIEWS)/$(1).gds $$($(1)_VIEWS)/$(1).lef $$($(1)_VIEWS)/$(1).v $$($(1)_VIEWS)/$(1)_physical.v \
    $$($(1)_TIMING_VIEWS) $$($(1)_VIEWS)/$(1)_$(HANDOFF_MODE_$(1)).sdc $$($(1)_VIEWS)/$(1)_shift.sdc $$($(1)_MODE_SDC)

# Build the revision's layout first, which redoes only the stages whose inputs changed
handoff_layout_$(1): $(HANDOFF_GDS_$(1))
	@mkdir -p build/$(1)/stamps build/$(1)/logs $$($(1)_VIEWS)

# GDS, copied so that the hand-off keeps what sign-off read even when the layout is built again
build/$(1)/stamps/handoff_gds.sha: FORCE | handoff_layout_$(1)
	$$(call stamp,$$($(1)_LAYOUT)/final.gds,cp)

$$($(1)_VIEWS)/$(1).gds: build/$(1)/stamps/handoff_gds.sha
	cp $$($(1)_LAYOUT)/final.gds $$@

# Functional constraints without drivers for the timing models
build/$(1)/stamps/handoff_sdc.sha: FORCE | handoff_layout_$(1)
	$$(call stamp,$(sort $(HANDOFF_SDC_$(1)) constraints/func.sdc) flow/model_sdc.py,python3 flow/model_sdc.py)

$$($(1)_MODE_SDC): build/$(1)/stamps/handoff_sdc.sha
	python3 flow/model_sdc.py $(HANDOFF_SDC_$(1)) $$($(1)_MODE_SDC)

# Abstract and netlists
build/$(1)/stamps/handoff_abstract.sha: FORCE | handoff_layout_$(1)
	$$(call stamp,$$($(1)_LAYOUT)/11_final.odb flow/views_abstract.tcl $(VIEWS_COMMON),$(LAYOUT))

$$($(1)_VIEWS)/$(1).lef $$($(1)_VIEWS)/$(1).v $$($(1)_VIEWS)/$(1)_physical.v &: build/$(1)/stamps/handoff_abstract.sha
	$$(call handoff_run,$(1),abstract,flow/views_abstract.tcl)

handoff_$(1): $$($(1)_VIEW_FILES)
endef

# Constraints of one mode that stand alone, with the registers at the mean clock arrival of the layout
# The project's constraints find those registers with the sign-off command's helper, which the receiver may not have.
define handoff_mode
$(1)_SDC_INPUTS_$(2) := $$($(1)_VIEWS)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/handoff/$(1)_$(corner).spef)
build/$(1)/stamps/handoff_sdc_$(2).sha: $$($(1)_SDC_INPUTS_$(2)) FORCE
	$$(call stamp,$$($(1)_SDC_INPUTS_$(2)) $(sort $(3) constraints/func.sdc) flow/handoff_sdc.tcl flow/settings/platform.tcl,$(OPENROAD))

# The written file is then read back alone, so that it must stand without the helper. In shift mode the read-back
# skips the check of unconstrained endpoints, see flow/handoff_sdc.tcl.
$$($(1)_VIEWS)/$(1)_$(2).sdc: build/$(1)/stamps/handoff_sdc_$(2).sha
	$$(call handoff_sdc_run,$(1),$(2),$(3),0,sdc_$(2),$(4))
	$$(call handoff_sdc_run,$(1),$(2),$(3),1,sdc_$(2)_read_back,$(4)) || { rm -f $$@; exit 1; }
endef

handoff_sdc_run = bash -o pipefail -c 'DESIGN=$(DESIGN) RESULTS_DIR=$($(1)_LAYOUT) SDC_FILE=$(3) VIEWS_REVISION=$(1) \
    VIEWS_DIR=$($(1)_VIEWS) HANDOFF_MODE_SDC=$(3) HANDOFF_SDC_OUT=$($(1)_VIEWS)/$(1)_$(2).sdc HANDOFF_SDC_READ_BACK=$(4) HANDOFF_SDC_ENDPOINTS=$(6) \
    $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee build/$(1)/logs/handoff_$(5).log'

# Parasitics and timing model of one corner of a revision
# A session with several corners can give a model another corner's clock-to-output delays, so every corner has
# its own session.
define handoff_corner
build/$(1)/stamps/handoff_$(2).sha: $$($(1)_MODE_SDC) FORCE | handoff_layout_$(1)
	$$(call stamp,$$($(1)_LAYOUT)/11_final.odb $$($(1)_MODE_SDC) flow/views_timing.tcl flow/settings/route.tcl \
	    flow/settings/power.tcl $(VIEWS_COMMON) $(VIEWS_HOOK),$(LAYOUT))

build/$(1)/handoff/$(1)_$(2).lib build/$(1)/handoff/$(1)_$(2).spef &: build/$(1)/stamps/handoff_$(2).sha
	$$(call handoff_run,$(1),$(2),flow/views_timing.tcl)
endef

# Run a view script on a revision, with its log
# The timing views read the functional constraints without drivers, and the abstract reads none.
handoff_run = bash -o pipefail -c 'DESIGN=$(1) RESULTS_DIR=$($(1)_LAYOUT) SDC_FILE=$($(1)_MODE_SDC) VIEWS_REVISION=$(1) \
    VIEWS_DIR=$($(1)_VIEWS) VIEWS_CORNER=$(2) VIEWS_HOOK=$(VIEWS_HOOK) $(LAYOUT) $(3) 2>&1 | tee build/$(1)/logs/handoff_$(2).log'

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_rules,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(revision),$(corner)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_mode,$(revision),$(HANDOFF_MODE_$(revision)),$(HANDOFF_SDC_$(revision)),1)))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_mode,$(revision),shift,$(HANDOFF_SHIFT_SDC),0)))

handoff: $(addprefix handoff_,$(HANDOFF_REVISIONS))
	@$(MAKE) --no-print-directory check_views

# Checks of the views of each revision
# Every check runs even when an earlier one fails, and the target fails if any did.
HANDOFF_MODEL_CORNERS ?= $(HANDOFF_CORNERS)

define check_views_rules
check_views_$(1):
	@set -o pipefail; failed=""; mkdir -p build/$(1)/logs; \
	echo "check_views: $(1) LEF against build/$(1)/final.def"; \
	python3 scripts/check_lef.py --lef $$($(1)_VIEWS)/$(1).lef --def build/$(1)/final.def \
	    $(if $(filter $(HANDOFF_ECO),$(1)),--base-lef build/$(HANDOFF_BASE)/handoff/$(HANDOFF_BASE).lef \
	    --moved '$(word 1,$(HANDOFF_PIN_MOVE))' --move $(word 2,$(HANDOFF_PIN_MOVE))) \
	    2>&1 | tee build/$(1)/logs/check_lef.log || failed="$$$$failed lef"; \
	echo "check_views: $(1) timing models against the flat design"; \
	OPENROAD='$(OPENROAD)' python3 scripts/check_model_timing.py --revision $(1) --views $$($(1)_VIEWS) \
	    --sdc $$($(1)_MODE_SDC) --corners '$(HANDOFF_MODEL_CORNERS)' --out build/$(1)/check_models \
	    2>&1 | tee build/$(1)/logs/check_models.log || failed="$$$$failed models"; \
	echo "check_views: $(1) GDS against sign-off"; \
	python3 scripts/check_gds.py --gds $$($(1)_VIEWS)/$(1).gds --def build/$(1)/final.def \
	    --config $(HANDOFF_SIGNOFF_$(1)) --run $(HANDOFF_SIGNOFF_RUN_$(1)) \
	    2>&1 | tee build/$(1)/logs/check_gds.log || failed="$$$$failed gds"; \
	echo "check_views $(1):$$$${failed:- every check passed}"; \
	[ -z "$$$$failed" ]
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call check_views_rules,$(revision))))

.PHONY: $(addprefix check_views_,$(HANDOFF_REVISIONS))
check_views:
	@failed=""; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory check_views_$$revision || failed="$$failed $$revision"; \
	done; \
	echo "check_views:$${failed:- every revision passed}"; \
	[ -z "$$failed" ]
