include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export TOP := decap_slice
export FLOW_DIR ?= build/flow
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export MODEL_FILES ?= models/fakeram7_64x256.sv models/fakeram7_128x64.sv
OPENROAD ?= openroad

FLOW_SETTINGS = flow/settings.tcl flow/common.tcl constraints/func.sdc tools/tools.mk
SYNTH_INPUTS = design.json $(RTL_FILES) $(MODEL_FILES) $(SYNTH_SCRIPT) flow/settings.tcl constraints/func.sdc tools/tools.mk
FLOORPLAN_INPUTS = $(FLOW_DIR)/synth/$(TOP).v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_replace.tcl flow/grid.tcl $(FLOW_SETTINGS)
PLACE_INPUTS = $(FLOW_DIR)/floorplan/$(TOP).odb flow/place.tcl $(FLOW_SETTINGS)
SCAN_INPUTS = $(FLOW_DIR)/place/$(TOP).odb flow/scan.tcl $(FLOW_SETTINGS)
DETAIL_INPUTS = $(FLOW_DIR)/scan/$(TOP).odb flow/detail.tcl $(FLOW_SETTINGS)
UNITS_INPUTS = $(FLOW_DIR)/synth/$(TOP).v flow/units.tcl $(FLOW_SETTINGS)
PICTURE_INPUTS = $(FLOW_DIR)/detail/$(TOP).def flow/picture.tcl flow/settings.tcl

.PHONY: placed synth units floorplan place scan detail picture clean-flow FORCE \
  ci function equivalence early checks selftest

placed: units detail picture

synth: $(FLOW_DIR)/synth/$(TOP).v
units: $(FLOW_DIR)/synth/units.rpt
floorplan: $(FLOW_DIR)/floorplan/$(TOP).odb
place: $(FLOW_DIR)/place/$(TOP).odb
scan: $(FLOW_DIR)/scan/$(TOP).odb
detail: $(FLOW_DIR)/detail/$(TOP).odb
picture: $(FLOW_DIR)/detail/$(TOP).png

# a stage is redone when the content of its inputs changes, because its stamp of their hashes
# is rewritten only when they differ
define stamp
$(FLOW_DIR)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,scan,$(SCAN_INPUTS)))
$(eval $(call stamp,detail,$(DETAIL_INPUTS)))
$(eval $(call stamp,units,$(UNITS_INPUTS)))
$(eval $(call stamp,picture,$(PICTURE_INPUTS)))

# each stage keeps its log and its run time in seconds beside its checkpoint, and shows the end
# of its log when it fails
timed = start=$$(date +%s) && { $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }; } && \
  echo $$(( $$(date +%s) - start )) > $(dir $(2))seconds

$(FLOW_DIR)/synth/$(TOP).v: $(FLOW_DIR)/synth/inputs.sha256
	rm -f $(@D)/run.json
	$(call timed,STAGE_DIR=$(@D) $(call synthesize,$(@D)/run.json),$(@D)/synth.log)

$(FLOW_DIR)/%/$(TOP).odb: $(FLOW_DIR)/%/inputs.sha256
	$(call timed,$(call place_and_route,flow/$*.tcl),$(@D)/$*.log)

$(FLOW_DIR)/synth/units.rpt: $(FLOW_DIR)/units/inputs.sha256
	$(call place_and_route,flow/units.tcl) > $(FLOW_DIR)/units/units.log 2>&1

$(FLOW_DIR)/detail/$(TOP).png: $(FLOW_DIR)/picture/inputs.sha256
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture/picture.log 2>&1
	magick $@ -resize 1200x -colors 16 -strip $(FLOW_DIR)/detail/$(TOP)-small.png

clean-flow:
	rm -rf $(FLOW_DIR)

# continuous integration: the function checks, the flow through detailed placement, equivalence of
# its netlist with the RTL, the early sign-off run on its DEF, and the project's own checks
SIGNOFF_CONFIG = signoff/decap_slice.toml
PLACED_DEF = $(FLOW_DIR)/detail/$(TOP).def

ci: function placed equivalence early checks selftest

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/function

equivalence: detail
	$(call prove_equal,$(FLOW_DIR)/detail/$(TOP).v,$(FLOW_DIR)/synth/stages)

early: detail
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j 8 --out build/signoff/early

checks: detail
	python3 scripts/floorplan_check.py $(PLACED_DEF)
	python3 scripts/vt_share.py $(PLACED_DEF)
	python3 scripts/banned_cells.py $(PLACED_DEF)
	python3 scripts/cell_count.py $(PLACED_DEF)

selftest: detail
	bash scripts/selftest.sh $(PLACED_DEF)
