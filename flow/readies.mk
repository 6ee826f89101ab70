# the core reset's assertion passed through its s_axil_aclk synchronizer, in every delivered
# database: the patches of readies/ applied to a copy of each configuration's sources, the copy's
# synthesis as the reference, and a connection edit on each routed database that is proved equal
# to it and routed with every other net held
READIES_DIR = build/readies
READIES_PATCHES = readies/rtl.patch readies/tb.patch
READIES_KEYS_PATCHES = $(KEYS_PATCHES) $(READIES_PATCHES) readies/keys_tb.patch
READIES_SOURCES = $(KEYS_SOURCES) $(KEYS_PATCHES) $(SLICE6_PATCHES) $(METAL_PATCHES) $(READIES_PATCHES) readies/keys_tb.patch
readies_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# $(call readies_copy,FOLDER,PATCHES,STAGES): a patched copy, with the cases of the patched model
# when STAGES is given
define readies_copy
$(1)/inputs.sha256: $(READIES_SOURCES) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(READIES_SOURCES); echo "patches: $(2)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/applied: $(1)/inputs.sha256
	rm -rf $(1)/design.json $(1)/rtl $(1)/tb $(1)/model $(1)/models $(1)/tests
	cp -r design.json rtl tb model models tests $(1)/
	for patch in $(2); do patch -p1 -s -d $(1) < $$$$patch || exit 1; done
	$(if $(3),cd $(1) && python3 model/gen_cases.py --stages $(3) --out tests/cases)
	touch $$@
endef

$(eval $(call readies_copy,$(READIES_DIR)/src,$(READIES_PATCHES),))
$(eval $(call readies_copy,$(READIES_DIR)/keys/src,$(READIES_KEYS_PATCHES),5))
$(eval $(call readies_copy,$(READIES_DIR)/slice6/src,$(READIES_KEYS_PATCHES) $(SLICE6_PATCHES),6))
$(eval $(call readies_copy,$(READIES_DIR)/metal/src,$(READIES_KEYS_PATCHES) $(SLICE6_PATCHES) $(METAL_PATCHES),6))

.PHONY: readies-src
readies-src: $(READIES_DIR)/src/applied $(READIES_DIR)/keys/src/applied $(READIES_DIR)/slice6/src/applied \
  $(READIES_DIR)/metal/src/applied

# $(call readies_synth,FOLDER,DESCRIPTION,TOP,VARIANT): the patched copy's synthesis, with the
# settings of the database that it is the reference of
READIES_SYNTH_INPUTS = $(MODEL_FILES) $(SYNTH_SCRIPT) flow/settings.tcl flow/slice6_synth.tcl constraints/func.sdc \
  tools/tools.mk
define readies_synth
$(1)/synth/inputs.sha256: $(1)/src/applied FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(call readies_files,$(2)) $(READIES_SYNTH_INPUTS) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/synth/$(3).v: $(1)/synth/inputs.sha256
	rm -f $$(@D)/run.json
	$$(call timed,STAGE_DIR=$$(@D) TOP=$(3) FLOW_VARIANT=$(4) RTL_FILES="$$(call readies_files,$(2))" \
	  $$(call synthesize,$$(@D)/run.json),$$(@D)/synth.log)
endef

$(eval $(call readies_synth,$(READIES_DIR),readies/design.json,decap_slice,))
$(eval $(call readies_synth,$(READIES_DIR)/keys,readies/keys.json,decap_slice,))
$(eval $(call readies_synth,$(READIES_DIR)/slice6,readies/slice6.json,decap_slice6,slice6))
$(eval $(call readies_synth,$(READIES_DIR)/metal,readies/metal.json,decap_slice6,slice6))

.PHONY: readies-synth
readies-synth: $(READIES_DIR)/synth/decap_slice.v $(READIES_DIR)/keys/synth/decap_slice.v \
  $(READIES_DIR)/slice6/synth/decap_slice6.v $(READIES_DIR)/metal/synth/decap_slice6.v

# one database's edit, run in a make of its own with TOP and the settings of the database:
# READIES_DB is its folder, READIES_BASE the folder whose final/ holds the routed database,
# READIES_REFERENCE the synthesis folder, READIES_RENAME the registers that an earlier edit renamed
# and READIES_RULES the extraction rules of its views
READIES_DB ?=
ifneq ($(READIES_DB),)
READIES_EDIT_INPUTS = $(READIES_BASE)/final/$(TOP).odb $(READIES_BASE)/final/$(TOP).def scripts/readies_edit.py \
  scripts/keys_edit.py scripts/lefdef.py flow/metal_edit.tcl $(FLOW_SETTINGS)

$(READIES_DB)/edit/inputs.sha256: $(READIES_EDIT_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(READIES_EDIT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(READIES_DB)/edit/$(TOP).odb: $(READIES_DB)/edit/inputs.sha256
	python3 scripts/readies_edit.py $(READIES_BASE)/final/$(TOP).def $(READIES_DB)/edit/edit.json > $(READIES_DB)/edit/edit.rpt
	cat $(READIES_DB)/edit/edit.rpt
	$(call timed,FLOW_DIR=$(READIES_BASE) METAL_DIR=$(READIES_DB) $(call place_and_route,flow/metal_edit.tcl),$(@D)/edit.log)

$(READIES_DB)/edit/$(TOP).v $(READIES_DB)/edit/$(TOP).def: $(READIES_DB)/edit/$(TOP).odb ;

$(READIES_DB)/equiv/passed: $(READIES_DB)/edit/$(TOP).v $(READIES_REFERENCE)/$(TOP).v tools/equiv.sh tools/equiv.yaml
	@rm -f $@
	EQUIV_REFERENCE=$(READIES_REFERENCE)/$(TOP).v EQUIV_DIR=$(READIES_DB)/equiv EQUIV_RENAME=$(READIES_RENAME) \
	  $(call prove_equal,$(READIES_DB)/edit/$(TOP).v,$(READIES_REFERENCE)/stages)
	touch $@

READIES_ROUTE_INPUTS = $(READIES_DB)/edit/$(TOP).def $(READIES_DB)/equiv/passed flow/metal_route.tcl \
  scripts/def_splice.py scripts/lefdef.py $(FLOW_SETTINGS)
$(READIES_DB)/route/inputs.sha256: $(READIES_ROUTE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(READIES_ROUTE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(READIES_DB)/route/$(TOP).def: $(READIES_DB)/route/inputs.sha256
	$(call timed,METAL_DIR=$(READIES_DB) $(call place_and_route,flow/metal_route.tcl),$(@D)/route.log)

$(READIES_DB)/final/$(TOP).odb: $(READIES_DB)/route/$(TOP).def flow/metal_final.tcl
	@mkdir -p $(@D)
	cp $< $(READIES_DB)/final/$(TOP).def
	$(call timed,METAL_DIR=$(READIES_DB) $(call place_and_route,flow/metal_final.tcl),$(@D)/final.log)

$(READIES_DB)/final/$(TOP).def $(READIES_DB)/final/$(TOP).v: $(READIES_DB)/final/$(TOP).odb ;

$(READIES_DB)/final/$(TOP).gds: $(READIES_DB)/final/$(TOP).odb flow/gds.py flow/settings.tcl
	klayout -zz -rd def_file=$(READIES_DB)/final/$(TOP).def -rd gds_file=$@ -r flow/gds.py > $(READIES_DB)/final/gds.log 2>&1 || \
	  { tail -n 20 $(READIES_DB)/final/gds.log; exit 1; }

$(READIES_DB)/final/$(TOP).png: $(READIES_DB)/final/$(TOP).odb flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(READIES_DB) PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(READIES_DB)/final/picture.log 2>&1
	magick $@ -resize 1200x -colors 16 -strip $(READIES_DB)/final/$(TOP)-small.png

READIES_VIEWS_INPUTS = $(READIES_DB)/final/$(TOP).odb flow/views.tcl constraints/shift.sdc $(FLOW_SETTINGS)
$(READIES_DB)/views/inputs.sha256: $(READIES_VIEWS_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(READIES_VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call views,$(READIES_DB)/final/$(TOP).odb,$(READIES_DB)/views,$(READIES_RULES),$(READIES_DB)/views/inputs.sha256))

.PHONY: readies-database readies-views
readies-database: $(READIES_DB)/final/$(TOP).gds $(READIES_DB)/final/$(TOP).png
readies-views: $(addprefix $(READIES_DB)/views/,$(VIEW_FILES))
endif

# the five databases, each edited from the routed database that it replaces
READIES_FLOW = $(MAKE) READIES_DB=$(READIES_DIR)/flow READIES_BASE=$(FLOW_DIR) READIES_REFERENCE=$(READIES_DIR)/synth
READIES_ECO = $(MAKE) READIES_DB=$(READIES_DIR)/eco READIES_BASE=$(ECO_DIR) READIES_REFERENCE=$(READIES_DIR)/synth \
  READIES_RULES=$(ECO_DIR)/kit/rcx_patterns.rules
READIES_KEYS = $(MAKE) READIES_DB=$(READIES_DIR)/keys READIES_BASE=$(KEYS_DIR) \
  READIES_REFERENCE=$(READIES_DIR)/keys/synth READIES_RULES=$(ECO_DIR)/kit/rcx_patterns.rules
READIES_SLICE6 = $(SLICE6_FLOW) READIES_DB=$(READIES_DIR)/slice6 READIES_BASE=$(SLICE6_DIR)/flow \
  READIES_REFERENCE=$(READIES_DIR)/slice6/synth
READIES_METAL = $(SLICE6_FLOW) READIES_DB=$(READIES_DIR)/metal READIES_BASE=$(METAL_DIR) \
  READIES_REFERENCE=$(READIES_DIR)/metal/synth READIES_RENAME=$(METAL_DIR)/edit/edit_registers.txt

.PHONY: readies-flow readies-eco readies-keys readies-slice6 readies-metal readies readies-all-views
readies-flow: routed readies-src
	$(MAKE) $(READIES_DIR)/synth/decap_slice.v
	$(READIES_FLOW) readies-database

readies-eco: eco readies-src
	$(MAKE) $(READIES_DIR)/synth/decap_slice.v
	$(READIES_ECO) readies-database

readies-keys: keys readies-src
	$(MAKE) $(READIES_DIR)/keys/synth/decap_slice.v
	$(READIES_KEYS) readies-database

readies-slice6: slice6 readies-src
	$(MAKE) $(READIES_DIR)/slice6/synth/decap_slice6.v
	$(READIES_SLICE6) readies-database

readies-metal: slice6-metal readies-src
	$(MAKE) $(READIES_DIR)/metal/synth/decap_slice6.v
	$(READIES_METAL) readies-database

# one database at a time, and each set of own checks in order, because the derivative's edits and
# its metal database run sub-makes on the same stage stamps of the derivative's flow
.NOTPARALLEL: readies own-checks-slice6 own-checks-metal
readies: readies-flow readies-eco readies-keys readies-slice6 readies-metal

readies-all-views: readies
	$(READIES_FLOW) readies-views
	$(READIES_ECO) readies-views
	$(READIES_KEYS) readies-views
	$(READIES_SLICE6) readies-views
	$(READIES_METAL) readies-views
