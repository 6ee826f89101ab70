include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export TOP := decap_slice
export FLOW_DIR ?= build/flow
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export MODEL_FILES ?= models/fakeram7_64x256.sv models/fakeram7_128x64.sv
OPENROAD ?= openroad

# a derivative's settings file, named by FLOW_VARIANT, with the kit files that it reads
FLOW_VARIANT ?=
export FLOW_VARIANT
VARIANT_SETTINGS = $(if $(FLOW_VARIANT),flow/$(FLOW_VARIANT).tcl $(VARIANT_INPUTS))
FLOW_SETTINGS = flow/settings.tcl flow/common.tcl constraints/func.sdc tools/tools.mk tools/layout_hooks.tcl \
  $(VARIANT_SETTINGS)
SYNTH_INPUTS = design.json $(RTL_FILES) $(MODEL_FILES) $(SYNTH_SCRIPT) flow/settings.tcl constraints/func.sdc tools/tools.mk \
  $(wildcard flow/$(FLOW_VARIANT)_synth.tcl)
FLOORPLAN_INPUTS = $(FLOW_DIR)/synth/$(TOP).v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
  flow/scan_replace.tcl flow/grid.tcl $(FLOW_SETTINGS)
PLACE_INPUTS = $(FLOW_DIR)/floorplan/$(TOP).odb flow/place.tcl $(FLOW_SETTINGS)
SCAN_INPUTS = $(FLOW_DIR)/place/$(TOP).odb flow/scan.tcl $(FLOW_SETTINGS)
DETAIL_INPUTS = $(FLOW_DIR)/scan/$(TOP).odb flow/detail.tcl $(FLOW_SETTINGS)
UNITS_INPUTS = $(FLOW_DIR)/synth/$(TOP).v flow/units.tcl $(FLOW_SETTINGS)
PICTURE_INPUTS = $(FLOW_DIR)/detail/$(TOP).def flow/picture.tcl flow/settings.tcl
CTS_INPUTS = $(FLOW_DIR)/detail/$(TOP).odb flow/cts.tcl $(FLOW_SETTINGS)
ROUTE_INPUTS = $(FLOW_DIR)/cts/$(TOP).odb flow/route.tcl $(FLOW_SETTINGS)
# a derivative can put a recovery stage between routing and the final database
FINAL_SOURCE ?= route
export FINAL_SOURCE
RECOVER_INPUTS = $(FLOW_DIR)/route/$(TOP).odb flow/recover.tcl constraints/shift.sdc $(FLOW_SETTINGS)
FINAL_INPUTS = $(FLOW_DIR)/$(FINAL_SOURCE)/$(TOP).odb flow/final.tcl $(FLOW_SETTINGS)
GDS_INPUTS = $(FLOW_DIR)/final/$(TOP).def flow/gds.py flow/settings.tcl
ROUTE_PICTURE_INPUTS = $(FLOW_DIR)/route/$(TOP).def flow/picture.tcl flow/settings.tcl
VIEW_DIR = build/views
VIEWS_INPUTS = $(FLOW_DIR)/final/$(TOP).odb flow/views.tcl constraints/shift.sdc $(FLOW_SETTINGS)

.PHONY: placed synth units floorplan place scan detail picture clean-flow FORCE function-keys \
  ci function equivalence early checks selftest \
  routed cts route final gds route-picture views

placed: units detail picture
routed: placed gds route-picture

synth: $(FLOW_DIR)/synth/$(TOP).v
units: $(FLOW_DIR)/synth/units.rpt
floorplan: $(FLOW_DIR)/floorplan/$(TOP).odb
place: $(FLOW_DIR)/place/$(TOP).odb
scan: $(FLOW_DIR)/scan/$(TOP).odb
detail: $(FLOW_DIR)/detail/$(TOP).odb
picture: $(FLOW_DIR)/detail/$(TOP).png
cts: $(FLOW_DIR)/cts/$(TOP).odb
route: $(FLOW_DIR)/route/$(TOP).odb
final: $(FLOW_DIR)/final/$(TOP).odb
gds: $(FLOW_DIR)/final/$(TOP).gds
route-picture: $(FLOW_DIR)/route/$(TOP).png
VIEW_FILES = $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP).gds
views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))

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
$(eval $(call stamp,cts,$(CTS_INPUTS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS)))
$(eval $(call stamp,recover,$(RECOVER_INPUTS)))
$(eval $(call stamp,final,$(FINAL_INPUTS)))
$(eval $(call stamp,gds,$(GDS_INPUTS)))
$(eval $(call stamp,route_picture,$(ROUTE_PICTURE_INPUTS)))
$(eval $(call stamp,views,$(VIEWS_INPUTS)))

# each stage keeps its log and its run time in seconds beside its checkpoint, and shows the end
# of its log when it fails
timed = start=$$(date +%s) && { $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }; } && \
  echo $$(( $$(date +%s) - start )) > $(dir $(2))seconds

$(FLOW_DIR)/synth/$(TOP).v: $(FLOW_DIR)/synth/inputs.sha256
	rm -f $(@D)/run.json
	$(call timed,STAGE_DIR=$(@D) $(call synthesize,$(@D)/run.json),$(@D)/synth.log)

$(FLOW_DIR)/%/$(TOP).odb: $(FLOW_DIR)/%/inputs.sha256
	$(call timed,$(call place_and_route,flow/$*.tcl),$(@D)/$*.log)

# a stage writes its def beside its database
$(FLOW_DIR)/%/$(TOP).def: $(FLOW_DIR)/%/$(TOP).odb ;

$(FLOW_DIR)/synth/units.rpt: $(FLOW_DIR)/units/inputs.sha256
	$(call place_and_route,flow/units.tcl) > $(FLOW_DIR)/units/units.log 2>&1

$(FLOW_DIR)/detail/$(TOP).png: $(FLOW_DIR)/picture/inputs.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=detail $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture/picture.log 2>&1
	magick $@ -resize 1200x -colors 16 -strip $(FLOW_DIR)/detail/$(TOP)-small.png

$(FLOW_DIR)/route/$(TOP).png: $(FLOW_DIR)/route_picture/inputs.sha256
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=route $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_DIR)/route_picture/picture.log 2>&1
	magick $@ -resize 1200x -colors 16 -strip $(FLOW_DIR)/route/$(TOP)-small.png

# the kit's cell layouts merged with the routed def
$(FLOW_DIR)/final/$(TOP).gds: $(FLOW_DIR)/gds/inputs.sha256
	$(call timed,klayout -zz -rd def_file=$(FLOW_DIR)/final/$(TOP).def -rd gds_file=$@ -r flow/gds.py,$(FLOW_DIR)/gds/gds.log)

# hand-off views of a routed database, with the timing view of each corner from a session of
# its own: $(call views,DATABASE,FOLDER,EXTRACTION RULES,STAMP)
define views
$(2)/func_without_drivers.sdc: constraints/func.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

$(2)/$(TOP)_slow.lib $(2)/$(TOP)_fast.lib: $(2)/$(TOP)_%.lib: $(4) $(2)/func_without_drivers.sdc
	@mkdir -p $(2)/$$*
	$$(call timed,VIEW_SOURCE=$(1) VIEW_RULES=$(3) VIEW_CORNER=$$* VIEW_DIR=$(2) $$(call place_and_route,flow/views.tcl),$(2)/$$*/views.log)

$(2)/$(TOP)_func.sdc $(2)/$(TOP)_shift.sdc: $(2)/$(TOP)_%.sdc: $(4) constraints/%.sdc
	@mkdir -p $(2)/$$*
	$$(call timed,VIEW_SOURCE=$(1) VIEW_RULES=$(3) VIEW_MODE=$$* VIEW_DIR=$(2) $$(call place_and_route,flow/views.tcl),$(2)/$$*/views.log)

$(2)/$(TOP).gds: $(basename $(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call views,$(FLOW_DIR)/final/$(TOP).odb,$(VIEW_DIR),,$(FLOW_DIR)/views/inputs.sha256))

clean-flow:
	rm -rf $(FLOW_DIR)

# continuous integration: the function checks of the released design, of release 1.1, of the
# six-stage derivative and of its metal database (their benches only), the bench's own failing
# case, the flow truth of the standard program, the proof of the equivalent control mutant, the
# flow through detailed placement, equivalence of its netlist with the RTL, the early sign-off run
# on its DEF, and the project's own checks
SIGNOFF_CONFIG = signoff/decap_slice.toml
PLACED_DEF = $(FLOW_DIR)/detail/$(TOP).def

# the test command: the patched sources first, then three groups side by side, each in order
.PHONY: ci-sources ci-function ci-proofs ci-flow
ci: ci-sources
	$(MAKE) -j 3 ci-function ci-proofs ci-flow

ci-sources: keys-src slice6-src slice6-metal-src readies-src eco-kit

ci-function:
	$(MAKE) function
	$(MAKE) function-keys
	$(MAKE) function-slice6
	$(MAKE) bench-selftest

ci-proofs:
	$(MAKE) flow-truth
	$(MAKE) flow-truth-rtl
	$(MAKE) mutant-proof
	$(MAKE) function-slice6-metal

ci-flow:
	$(MAKE) placed
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) checks
	$(MAKE) selftest
	$(MAKE) xcheck
	$(MAKE) scan-shift
	$(MAKE) sim-selftest

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# the bench on a copy of the directed set with one bit of its first record inverted, which must end
# with BENCH FAIL at that record and a non-zero exit status
BENCH_SELFTEST_DIR ?= build/bench_selftest
BENCH_SELFTEST_TB ?= tb/decap_slice_tb.sv

.PHONY: bench-selftest
bench-selftest:
	rm -rf $(BENCH_SELFTEST_DIR)
	mkdir -p $(BENCH_SELFTEST_DIR)/tests/cases
	cp -r tests/cases/directed $(BENCH_SELFTEST_DIR)/tests/cases/
	python3 -c 'import sys; path = sys.argv[1]; text = open(path).read(); \
	  open(path, "w").write(text[:127] + "%x" % (int(text[127], 16) ^ 1) + text[128:])' \
	  $(BENCH_SELFTEST_DIR)/tests/cases/directed/records.hex
	bash scripts/cell_models.sh $(BENCH_SELFTEST_DIR)/cells
	printf '%s\n' "-f $(abspath $(BENCH_SELFTEST_DIR))/cells/cells.f" $(abspath $(MODEL_FILES) $(RTL_FILES) \
	  $(BENCH_SELFTEST_TB)) > $(BENCH_SELFTEST_DIR)/files.f
	cd $(BENCH_SELFTEST_DIR) && { $(call simulate,files.f,decap_slice_tb,+test=directed) > sim.log 2>&1; status=$$?; \
	  grep -m 1 'BENCH FAIL' sim.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^BENCH FAIL record mismatch at window 0 ' sim.log; then \
	    echo "FAIL bench selftest: exit status $$status, where BENCH FAIL at window 0 and a non-zero status are due"; \
	    exit 1; \
	  fi; \
	  echo "bench selftest passed: exit status $$status with BENCH FAIL at the inverted record"; }

# flow truth: the model's records of every known stack and of every stack shape of the generator's
# grammar against the flow that the specification gives for the stack, at five and six stages
FLOW_TRUTH_DIR ?= build/flow_truth

.PHONY: flow-truth flow-truth-rtl

flow-truth:
	python3 model/stack_shapes.py --stages 5 6

# one window of every shape through the frozen RTL at five stages and the derivative at six. The
# bench reads tests/cases under the folder that it runs in, and the derivative's bench the folder
# of +cases. A part passes only on its pass line, which a crash or a lost log also lacks
define bench_parts
	for part in $(1)/part*; do \
	  (cd $$part && $(call simulate,../files.f,decap_slice_tb,+test=directed $(2))) > $$part/sim.log 2>&1; \
	  if grep -q 'BENCH FAIL' $$part/sim.log || ! grep -q '^BENCH PASS' $$part/sim.log; then \
	    grep -m 5 'BENCH FAIL\|rror' $$part/sim.log; echo "FAIL flow truth on the RTL in $$part"; exit 1; \
	  fi; \
	  echo "$$part: $$(wc -l < $$part/tests/cases/directed/labels.txt) windows, bench passed"; \
	done
endef

flow-truth-rtl: slice6-src
	rm -rf $(FLOW_TRUTH_DIR)
	bash scripts/cell_models.sh $(FLOW_TRUTH_DIR)/cells
	python3 model/stack_shapes.py --stages 5 --sample $(FLOW_TRUTH_DIR)/rtl5
	printf '%s\n' "-f $(abspath $(FLOW_TRUTH_DIR))/cells/cells.f" $(abspath $(MODEL_FILES) $(RTL_FILES) \
	  tb/decap_slice_tb.sv) > $(FLOW_TRUTH_DIR)/rtl5/files.f
	$(call bench_parts,$(FLOW_TRUTH_DIR)/rtl5)
	python3 $(SLICE6_SRC)/model/stack_shapes.py --stages 6 --sample $(FLOW_TRUTH_DIR)/rtl6
	printf '%s\n' "-f $(abspath $(FLOW_TRUTH_DIR))/cells/cells.f" $(abspath $(addprefix $(SLICE6_SRC)/,$(MODEL_FILES)) \
	  $(SLICE6_RTL_FILES) $(SLICE6_SRC)/tb/decap_slice_tb.sv) > $(FLOW_TRUTH_DIR)/rtl6/files.f
	$(call bench_parts,$(FLOW_TRUTH_DIR)/rtl6,+cases=tests/cases)

# the patched sources of release 1.1, on their own design description, whose corners read the
# kit update's raised extraction rules
function-keys: keys-src eco-kit
	signoff run $(KEYS_CONFIG) --only lock,design,bench -j 8 --out build/signoff/function_keys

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

# simulation checks: scan shift through every chain of a layout netlist, and known control outputs
# after reset in the rtl and the synthesized netlist
SIM_DIR ?= build/sim
SCAN_CHAINS = 16
SCAN_NETLIST ?= $(FLOW_DIR)/detail/$(TOP).v
XCHECK_NETLIST ?= $(FLOW_DIR)/synth/$(TOP).v
XCHECK_RTL ?= $(RTL_FILES)
SCAN_TB ?= tb/scan_shift_tb.sv
XCHECK_TB ?= tb/xcheck_tb.sv
XCHECK_PLUSARGS ?=

.PHONY: scan-shift xcheck xcheck-rtl xcheck-netlist sim-selftest

scan-shift:
	@test -s $(SCAN_NETLIST) || { echo "FAIL scan shift: $(SCAN_NETLIST) is missing or empty"; exit 1; }
	@mkdir -p $(SIM_DIR)/scan
	bash scripts/cell_models.sh $(SIM_DIR)/cells
	python3 scripts/scan_chains.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SIM_DIR)/scan/expected.hex
	printf '%s\n' "-f $(SIM_DIR)/cells/cells.f" $(MODEL_FILES) $(SCAN_NETLIST) $(SCAN_TB) > $(SIM_DIR)/scan/files.f
	$(call simulate,$(SIM_DIR)/scan/files.f,scan_shift_tb,+expected=$(SIM_DIR)/scan/expected.hex)

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(SIM_DIR)/xcheck
	bash scripts/cell_models.sh $(SIM_DIR)/cells
	printf '%s\n' "-f $(SIM_DIR)/cells/cells.f" $(MODEL_FILES) $(XCHECK_RTL) $(XCHECK_TB) > $(SIM_DIR)/xcheck/rtl.f
	$(call simulate,$(SIM_DIR)/xcheck/rtl.f,xcheck_tb,+view=rtl)

xcheck-netlist:
	@test -s $(XCHECK_NETLIST) || { echo "FAIL xcheck: $(XCHECK_NETLIST) is missing or empty"; exit 1; }
	@mkdir -p $(SIM_DIR)/xcheck
	bash scripts/cell_models.sh $(SIM_DIR)/cells
	printf '%s\n' "-f $(SIM_DIR)/cells/cells.f" $(MODEL_FILES) $(XCHECK_NETLIST) $(XCHECK_TB) > $(SIM_DIR)/xcheck/netlist.f
	$(call simulate,$(SIM_DIR)/xcheck/netlist.f,xcheck_tb,+view=netlist $(XCHECK_PLUSARGS))

sim-selftest:
	bash scripts/sim_selftest.sh $(SCAN_NETLIST) $(XCHECK_NETLIST)

# power of a stage's database on the bench's workload, for judging a measure before a sign-off
# run: the stage's netlist is simulated on the workload, from the folder that holds the bench's
# cases, and the layout timer reads that activity (flow/power.tcl)
POWER_STAGE ?= final
POWER_DIR = $(SIM_DIR)/power_$(POWER_STAGE)
BENCH_DIR ?= .
BENCH_TB ?= tb/decap_slice_tb.sv

.PHONY: stage-power
stage-power:
	@test -s $(FLOW_DIR)/$(POWER_STAGE)/$(TOP).v || { echo "FAIL power: no netlist of stage $(POWER_STAGE)"; exit 1; }
	@mkdir -p $(POWER_DIR)
	bash scripts/cell_models.sh $(SIM_DIR)/cells
	printf '%s\n' "-f $(abspath $(SIM_DIR))/cells/cells.f" $(abspath $(MODEL_FILES) \
	  $(FLOW_DIR)/$(POWER_STAGE)/$(TOP).v $(BENCH_DIR)/$(BENCH_TB)) > $(POWER_DIR)/files.f
	cd $(BENCH_DIR) && $(call simulate_activity,$(abspath $(POWER_DIR))/files.f,decap_slice_tb,\
	  $(abspath $(POWER_DIR))/workload.saif,decap_slice_tb.dut,+test=workload) > $(abspath $(POWER_DIR))/sim.log 2>&1
	@grep -q "^BENCH PASS" $(POWER_DIR)/sim.log || { echo "FAIL power: the workload failed on the netlist"; exit 1; }
	POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(POWER_DIR)/workload.saif POWER_SCOPE=decap_slice_tb/dut \
	  POWER_OUT=$(POWER_DIR)/power.rpt $(call place_and_route,flow/power.tcl) > $(POWER_DIR)/power.log 2>&1 || \
	  { tail -n 20 $(POWER_DIR)/power.log; exit 1; }
	cat $(POWER_DIR)/power.rpt

# the surviving control mutant of hold_b_valid against the rtl, and the same proof on a mutant of
# that register that a port shows, which must end with a counterexample (exit status 1)
.PHONY: mutant-proof mutant-proof-selftest

mutant-proof:
	bash formal/mutant_proof.sh hold_b_reset build/mutant_proof/hold_b_reset

mutant-proof-selftest:
	bash formal/mutant_proof.sh hold_b_drain build/mutant_proof/hold_b_drain; test $$? -eq 1

# the derivative's gated sram clocks against the release's wrappers, and the same proof on a
# variant whose descriptor gate opens only for writes, which must end with a counterexample
.PHONY: sram-gate-proof sram-gate-proof-selftest

sram-gate-proof:
	bash formal/sram_gate_proof.sh patch build/sram_gate_proof/patch

sram-gate-proof-selftest:
	bash formal/sram_gate_proof.sh wrong build/sram_gate_proof/wrong; test $$? -eq 1

# kit-update eco on a copy of the signed-off database, with the banned cells and the raised wire
# capacitance read from the installed kit at run time
ECO_DIR ?= build/eco
ECO_CONFIG = signoff/decap_slice_eco.toml
export ECO_HOOKS := tools/eco_hooks.tcl
ECO_INPUTS = $(FLOW_DIR)/final/$(TOP).odb flow/eco.tcl scripts/kit_update.py $(ECO_HOOKS) $(FLOW_SETTINGS)

.PHONY: eco eco-views eco-kit

eco-kit:
	python3 scripts/kit_update.py $(FLOW_HOME)/platforms/asap7 $(ECO_DIR)/kit

eco: $(ECO_DIR)/final/$(TOP).gds $(ECO_DIR)/final/$(TOP).png
eco-views: $(addprefix $(ECO_DIR)/views/,$(VIEW_FILES))

$(ECO_DIR)/inputs.sha256: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/final/$(TOP).odb: $(ECO_DIR)/inputs.sha256
	python3 scripts/kit_update.py $(FLOW_HOME)/platforms/asap7 $(ECO_DIR)/kit
	@mkdir -p $(@D)
	$(call timed,ECO_DIR=$(ECO_DIR) $(call place_and_route,flow/eco.tcl),$(ECO_DIR)/final/eco.log)

$(ECO_DIR)/final/$(TOP).def $(ECO_DIR)/final/$(TOP).v: $(ECO_DIR)/final/$(TOP).odb ;

$(ECO_DIR)/final/$(TOP).gds: $(ECO_DIR)/final/$(TOP).def flow/gds.py flow/settings.tcl
	klayout -zz -rd def_file=$< -rd gds_file=$@ -r flow/gds.py > $(ECO_DIR)/final/gds.log 2>&1 || \
	  { tail -n 20 $(ECO_DIR)/final/gds.log; exit 1; }

$(ECO_DIR)/final/$(TOP).png: $(ECO_DIR)/final/$(TOP).def flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(ECO_DIR) PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(ECO_DIR)/final/picture.log 2>&1
	magick $@ -resize 1200x -colors 16 -strip $(ECO_DIR)/final/$(TOP)-small.png

ECO_VIEWS_INPUTS = $(ECO_DIR)/final/$(TOP).odb flow/views.tcl constraints/shift.sdc $(FLOW_SETTINGS)
$(ECO_DIR)/views/inputs.sha256: $(ECO_VIEWS_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call views,$(ECO_DIR)/final/$(TOP).odb,$(ECO_DIR)/views,$(ECO_DIR)/kit/rcx_patterns.rules,$(ECO_DIR)/views/inputs.sha256))

# release 1.1: the flow key selection, as a netlist edit on the kit-update database. The patched
# sources are built in a copy, and their synthesis serves only as the equivalence reference
KEYS_DIR ?= build/keys
KEYS_SRC = $(KEYS_DIR)/src
KEYS_CONFIG = signoff/decap_slice_keys.toml
KEYS_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch
KEYS_CASES = cd $(KEYS_SRC) && python3 model/gen_cases.py --stages 5 --out tests/cases
KEYS_SOURCES = design.json $(shell find rtl tb model models tests -type f | sort)
KEYS_RTL_FILES = $(addprefix $(KEYS_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: keys keys-src keys-synth keys-edit keys-equiv keys-views keys-changes keys-hash own-checks-keys signoff-keys

keys: $(KEYS_DIR)/final/$(TOP).gds $(KEYS_DIR)/final/$(TOP).png $(KEYS_DIR)/final/$(TOP)_edit.png
keys-src: $(KEYS_SRC)/applied
keys-synth: $(KEYS_DIR)/synth/$(TOP).v
keys-edit: $(KEYS_DIR)/edit/$(TOP).odb
keys-equiv: $(KEYS_DIR)/equiv/passed
keys-views: $(addprefix $(KEYS_DIR)/views/,$(VIEW_FILES))

$(KEYS_SRC)/inputs.sha256: $(KEYS_SOURCES) $(KEYS_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(KEYS_SOURCES) $(KEYS_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KEYS_SRC)/applied: $(KEYS_SRC)/inputs.sha256
	rm -rf $(KEYS_SRC)/design.json $(KEYS_SRC)/rtl $(KEYS_SRC)/tb $(KEYS_SRC)/model $(KEYS_SRC)/models $(KEYS_SRC)/tests
	cp -r design.json rtl tb model models tests $(KEYS_SRC)/
	for patch in $(KEYS_PATCHES); do patch -p1 -s -d $(KEYS_SRC) < $$patch || exit 1; done
	$(KEYS_CASES)
	touch $@

KEYS_SYNTH_INPUTS = $(KEYS_SRC)/applied $(MODEL_FILES) $(SYNTH_SCRIPT) flow/settings.tcl constraints/func.sdc tools/tools.mk
$(KEYS_DIR)/synth/inputs.sha256: $(KEYS_SRC)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(KEYS_RTL_FILES) $(filter-out $(KEYS_SRC)/applied,$(KEYS_SYNTH_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KEYS_DIR)/synth/$(TOP).v: $(KEYS_DIR)/synth/inputs.sha256
	rm -f $(@D)/run.json
	$(call timed,STAGE_DIR=$(@D) RTL_FILES="$(KEYS_RTL_FILES)" $(call synthesize,$(@D)/run.json),$(@D)/synth.log)

KEYS_EDIT_INPUTS = $(ECO_DIR)/final/$(TOP).odb scripts/keys_edit.py scripts/lefdef.py flow/keys_edit.tcl $(FLOW_SETTINGS)
$(KEYS_DIR)/edit/inputs.sha256: $(KEYS_EDIT_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(KEYS_EDIT_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KEYS_DIR)/edit/$(TOP).odb: $(KEYS_DIR)/edit/inputs.sha256
	python3 scripts/keys_edit.py $(ECO_DIR)/final/$(TOP).def $(KEYS_DIR)/edit/edit.json > $(KEYS_DIR)/edit/edit.rpt
	cat $(KEYS_DIR)/edit/edit.rpt
	$(call timed,ECO_DIR=$(ECO_DIR) KEYS_DIR=$(KEYS_DIR) $(call place_and_route,flow/keys_edit.tcl),$(KEYS_DIR)/edit/edit.log)

$(KEYS_DIR)/edit/$(TOP).v: $(KEYS_DIR)/edit/$(TOP).odb ;

# the edited netlist is proved equal to the patched synthesis before it is routed
$(KEYS_DIR)/equiv/passed: $(KEYS_DIR)/edit/$(TOP).v $(KEYS_DIR)/synth/$(TOP).v tools/equiv.sh tools/equiv.yaml
	@rm -f $@
	EQUIV_REFERENCE=$(KEYS_DIR)/synth/$(TOP).v EQUIV_DIR=$(KEYS_DIR)/equiv \
	  $(call prove_equal,$(KEYS_DIR)/edit/$(TOP).v,$(KEYS_DIR)/synth/stages)
	touch $@

KEYS_ROUTE_INPUTS = $(KEYS_DIR)/edit/$(TOP).odb $(KEYS_DIR)/equiv/passed flow/keys_route.tcl $(ECO_HOOKS) $(FLOW_SETTINGS)
$(KEYS_DIR)/final/inputs.sha256: $(KEYS_ROUTE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(KEYS_ROUTE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KEYS_DIR)/final/$(TOP).odb: $(KEYS_DIR)/final/inputs.sha256
	$(call timed,ECO_DIR=$(ECO_DIR) KEYS_DIR=$(KEYS_DIR) $(call place_and_route,flow/keys_route.tcl),$(KEYS_DIR)/final/route.log)

$(KEYS_DIR)/final/$(TOP).def $(KEYS_DIR)/final/$(TOP).v: $(KEYS_DIR)/final/$(TOP).odb ;

$(KEYS_DIR)/final/$(TOP).gds: $(KEYS_DIR)/final/$(TOP).def flow/gds.py flow/settings.tcl
	klayout -zz -rd def_file=$< -rd gds_file=$@ -r flow/gds.py > $(KEYS_DIR)/final/gds.log 2>&1 || \
	  { tail -n 20 $(KEYS_DIR)/final/gds.log; exit 1; }

$(KEYS_DIR)/final/$(TOP).png: $(KEYS_DIR)/final/$(TOP).def flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(KEYS_DIR) PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(KEYS_DIR)/final/picture.log 2>&1
	magick $@ -resize 1200x -colors 16 -strip $(KEYS_DIR)/final/$(TOP)-small.png

# the edit's cells in colour over the kit-update placement
$(KEYS_DIR)/final/$(TOP)_edit.png: $(KEYS_DIR)/final/$(TOP).def $(ECO_DIR)/final/$(TOP).def scripts/keys_picture.py
	python3 scripts/keys_picture.py $(ECO_DIR)/final/$(TOP).def $< $@

KEYS_VIEWS_INPUTS = $(KEYS_DIR)/final/$(TOP).odb flow/views.tcl constraints/shift.sdc $(FLOW_SETTINGS)
$(KEYS_DIR)/views/inputs.sha256: $(KEYS_VIEWS_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(KEYS_VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call views,$(KEYS_DIR)/final/$(TOP).odb,$(KEYS_DIR)/views,$(ECO_DIR)/kit/rcx_patterns.rules,$(KEYS_DIR)/views/inputs.sha256))

# setup slack at the hash's ends at SS with the raised wires, before and after the edit
keys-hash: keys
	ECO_DIR=$(ECO_DIR) HASH_DB=$(ECO_DIR)/final/$(TOP).odb HASH_REPORT=$(KEYS_DIR)/reports/hash_before.rpt \
	  $(call place_and_route,flow/hash_slack.tcl) > $(KEYS_DIR)/reports/hash_before.log 2>&1
	ECO_DIR=$(ECO_DIR) HASH_DB=$(KEYS_DIR)/final/$(TOP).odb HASH_REPORT=$(KEYS_DIR)/reports/hash_after.rpt \
	  $(call place_and_route,flow/hash_slack.tcl) > $(KEYS_DIR)/reports/hash_after.log 2>&1
	@for stage in before after; do echo "hash ends $$stage the edit: $$(grep -m1 -A5 '^Endpoint' \
	  $(KEYS_DIR)/reports/hash_$$stage.rpt | sed -n 3p)"; done

keys-changes: keys
	python3 scripts/eco_changes.py $(READIES_DIR)/eco/final/$(TOP).def $(READIES_DIR)/keys/final/$(TOP).def --limit 2 \
	  --cells-only

# sign-off: the three released databases and the derivative rebuilt to GDS, the released DEF
# files compared with their recorded checksums, the sign-off command on each configuration, and
# the project's own checks on every layout
FINAL_DEF = $(FLOW_DIR)/final/$(TOP).def
FINAL_NETLIST = $(FLOW_DIR)/final/$(TOP).v
MEMORY_LOG = build/signoff/memory.txt
measure = python3 scripts/peak_memory.py --out $(MEMORY_LOG) --

.PHONY: signoff signoff-frozen signoff-eco signoff-eco-start own-checks own-checks-eco eco-changes \
  released-defs signoff-slice6 own-checks-slice6 own-checks-all

# every run has the release bars, so a run that finds an open item or no locked copy to compare
# fails. SIGNOFF_RUNS sets how many whole runs go side by side: without swap the machine's 47 GB
# hold two and not three (three at four jobs each reached 47.2 GB and one was killed). The own
# checks of the four layouts take a slot as well; -k lets the rest run when one fails, and the
# exit status still reports it
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS = 4
SIGNOFF_RUNS ?= 2

signoff: routed eco keys slice6 slice6-metal readies readies-all-views
	$(MAKE) released-defs
	@mkdir -p $(dir $(MEMORY_LOG)) && rm -f $(MEMORY_LOG)
	$(measure) $(MAKE) -k -j $(SIGNOFF_RUNS) signoff-frozen signoff-eco signoff-keys signoff-slice6 \
	  signoff-slice6-metal own-checks-all; status=$$?; cat $(MEMORY_LOG); exit $$status

own-checks-all:
	$(MAKE) signoff-eco-start
	$(MAKE) own-checks FINAL_DEF=$(READIES_DIR)/flow/final/$(TOP).def FINAL_NETLIST=$(READIES_DIR)/flow/final/$(TOP).v \
	  XCHECK_RTL="$(call readies_files,readies/design.json)" XCHECK_NETLIST=$(READIES_DIR)/synth/$(TOP).v
	$(MAKE) own-checks-eco
	$(MAKE) own-checks-keys
	$(MAKE) own-checks-slice6
	$(MAKE) own-checks-metal

# the DEF files of runs 007, 008 and 012, which later changes must leave as they are, those of the
# derivative's revision and its metal database, and those of the five with the core reset's edit
released-defs: routed eco keys slice6 slice6-metal readies
	sha256sum -c signoff/released_defs.sha256

signoff-frozen:
	$(measure) signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/full

signoff-eco:
	$(measure) signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/eco

signoff-keys:
	$(measure) signoff run $(KEYS_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/keys

# timing of the signed-off layout with the kit update's wires, before the eco's repair; a miss
# here is what the eco is for, so it is reported and does not stop the run
signoff-eco-start:
	signoff run $(ECO_CONFIG) -D layout=$(READIES_DIR)/flow/final/$(TOP) --only slack,electrical -j 2 \
	  --out build/signoff/eco_start || \
	  echo "the signed-off layout misses a limit with the kit update's wires (build/signoff/eco_start)"

FLOORPLAN_CHECK_FLAGS ?=
own-checks: routed
	python3 scripts/floorplan_check.py $(FINAL_DEF) $(FLOORPLAN_CHECK_FLAGS)
	python3 scripts/vt_share.py $(FINAL_DEF)
	python3 scripts/banned_cells.py $(FINAL_DEF)
	python3 scripts/cell_count.py $(FINAL_DEF)
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) xcheck

# the checks of the delivered databases read them with the core reset's edit (flow/readies.mk)
own-checks-eco: eco eco-changes
	python3 scripts/floorplan_check.py $(READIES_DIR)/eco/final/$(TOP).def
	python3 scripts/vt_share.py $(READIES_DIR)/eco/final/$(TOP).def
	python3 scripts/banned_cells.py $(READIES_DIR)/eco/final/$(TOP).def
	python3 scripts/cell_count.py $(READIES_DIR)/eco/final/$(TOP).def
	$(MAKE) scan-shift SCAN_NETLIST=$(READIES_DIR)/eco/final/$(TOP).v SIM_DIR=build/sim_eco

eco-changes: eco
	python3 scripts/eco_changes.py $(READIES_DIR)/flow/final/$(TOP).def $(READIES_DIR)/eco/final/$(TOP).def --limit 12

# the key-select database, with its gate simulations of the patched sources
own-checks-keys: keys keys-changes
	python3 scripts/floorplan_check.py $(READIES_DIR)/keys/final/$(TOP).def
	python3 scripts/vt_share.py $(READIES_DIR)/keys/final/$(TOP).def
	python3 scripts/banned_cells.py $(READIES_DIR)/keys/final/$(TOP).def
	python3 scripts/cell_count.py $(READIES_DIR)/keys/final/$(TOP).def
	$(MAKE) scan-shift SCAN_NETLIST=$(READIES_DIR)/keys/final/$(TOP).v SIM_DIR=build/sim_keys
	$(MAKE) xcheck XCHECK_RTL="$(call readies_files,readies/keys.json)" XCHECK_NETLIST=$(READIES_DIR)/keys/synth/$(TOP).v \
	  SIM_DIR=build/sim_keys

# feed points of the assumed bump map for the IR-drop check, from the grid of the placed layout
bump-sources: detail
	python3 scripts/bump_sources.py $(PLACED_DEF) signoff/bumps.toml
.PHONY: bump-sources

# the kit update's replacement of banned cells, shown on planted copies of the signed-off database
include flow/banned_trial.mk

# release 1.2: the six-stage derivative, from the patched sources of release 1.1 with its own
# patches applied after them, in a copy with cases generated at six stages
SLICE6_DIR ?= build/slice6
SLICE6_SRC = $(SLICE6_DIR)/src
SLICE6_CONFIG = signoff/decap_slice6.toml
SLICE6_PATCHES = slice6/rtl.patch slice6/tb.patch slice6/sram_gate.patch
SLICE6_CASES = cd $(SLICE6_SRC) && python3 model/gen_cases.py --stages 6 --out tests/cases
SLICE6_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("slice6/design.json"))["files"]))')

.PHONY: slice6-src function-slice6

slice6-src: $(SLICE6_SRC)/applied

$(SLICE6_SRC)/inputs.sha256: $(KEYS_SOURCES) $(KEYS_PATCHES) $(SLICE6_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(KEYS_SOURCES) $(KEYS_PATCHES) $(SLICE6_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE6_SRC)/applied: $(SLICE6_SRC)/inputs.sha256
	rm -rf $(SLICE6_SRC)/design.json $(SLICE6_SRC)/rtl $(SLICE6_SRC)/tb $(SLICE6_SRC)/model $(SLICE6_SRC)/models $(SLICE6_SRC)/tests
	cp -r design.json rtl tb model models tests $(SLICE6_SRC)/
	for patch in $(KEYS_PATCHES) $(SLICE6_PATCHES); do patch -p1 -s -d $(SLICE6_SRC) < $$patch || exit 1; done
	$(SLICE6_CASES)
	touch $@

function-slice6: slice6-src eco-kit
	signoff run $(SLICE6_CONFIG) --only lock,design,bench -j 8 --out build/signoff/function_slice6

# the derivative's layout: the stage rules above, run on its own top, sources, build folder and
# settings file
export KIT_UPDATE_DIR := $(ECO_DIR)/kit
SLICE6_FLOW = $(MAKE) TOP=decap_slice6 FLOW_DIR=$(SLICE6_DIR)/flow VIEW_DIR=$(SLICE6_DIR)/views \
  SIM_DIR=$(SLICE6_DIR)/sim FLOW_VARIANT=slice6 RTL_FILES="$(SLICE6_RTL_FILES)" FINAL_SOURCE=recover \
  VARIANT_INPUTS="$(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_DIR)/rcx_patterns.rules slice6/pins_1.2.tcl flow/spares.tcl"

.PHONY: slice6 slice6-synth slice6-placed slice6-views

slice6-synth: slice6-src eco-kit
	$(SLICE6_FLOW) synth units

slice6-placed: slice6-src eco-kit
	$(SLICE6_FLOW) placed

slice6: slice6-src eco-kit
	$(SLICE6_FLOW) routed

# its hand-off views, extracted with the kit update's raised rules that its settings file names
slice6-views: slice6
	$(SLICE6_FLOW) views

signoff-slice6:
	$(measure) signoff run $(SLICE6_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/slice6

own-checks-slice6: slice6 slice6-footprint
	$(SLICE6_FLOW) own-checks SCAN_TB=$(SLICE6_SRC)/tb/scan_shift_tb.sv XCHECK_TB=$(SLICE6_SRC)/tb/xcheck_tb.sv \
	  FLOORPLAN_CHECK_FLAGS=--spares FINAL_DEF=$(READIES_DIR)/slice6/final/decap_slice6.def \
	  FINAL_NETLIST=$(READIES_DIR)/slice6/final/decap_slice6.v XCHECK_RTL="$(call readies_files,readies/slice6.json)" \
	  XCHECK_NETLIST=$(READIES_DIR)/slice6/synth/decap_slice6.v
	python3 scripts/hold_buffers.py $(READIES_DIR)/slice6/final/decap_slice6.def
	bash scripts/spares_selftest.sh $(READIES_DIR)/slice6/final/decap_slice6.def

# the revision's outline and pin shapes against release 1.2's, which the chip is laid out for
slice6-footprint: readies-all-views
	python3 scripts/lef_footprint.py slice6/footprint_1.2.txt $(READIES_DIR)/slice6/views/decap_slice6.lef
.PHONY: slice6-footprint

# the paths that the derivative's review names, at placement with the wire estimate
.PHONY: named-paths slice6-paths
named-paths: detail
	$(call timed,PATHS_STAGE=detail $(call place_and_route,flow/named_paths.tcl),$(FLOW_DIR)/detail/named_paths.log)

slice6-paths: slice6-src eco-kit
	$(SLICE6_FLOW) named-paths

# the derivative's power on the workload at a stage (POWER_STAGE, final by default)
slice6-power:
	$(SLICE6_FLOW) stage-power BENCH_DIR=$(SLICE6_SRC)
.PHONY: slice6-power

# feed points of the derivative's own bump map, laid out on its outline by the same rule
slice6-bumps: slice6-placed
	python3 scripts/bump_sources.py $(SLICE6_DIR)/flow/detail/decap_slice6.def signoff/bumps6.toml
.PHONY: slice6-bumps

# release 1.4: the metal-only change of the derivative, with its own patches applied to a copy
# after those of the derivative
METAL_DIR ?= $(SLICE6_DIR)/metal
METAL_SRC = $(METAL_DIR)/src
METAL_CONFIG = signoff/decap_slice6_metal.toml
METAL_PATCHES = metal/rtl.patch metal/tb.patch
METAL_CASES = cd $(METAL_SRC) && python3 model/gen_cases.py --stages 6 --out tests/cases
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("metal/design.json"))["files"]))')

.PHONY: slice6-metal-src function-slice6-metal

slice6-metal-src: $(METAL_SRC)/applied

$(METAL_SRC)/inputs.sha256: $(KEYS_SOURCES) $(KEYS_PATCHES) $(SLICE6_PATCHES) $(METAL_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(KEYS_SOURCES) $(KEYS_PATCHES) $(SLICE6_PATCHES) $(METAL_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SRC)/applied: $(METAL_SRC)/inputs.sha256
	rm -rf $(METAL_SRC)/design.json $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/model $(METAL_SRC)/models $(METAL_SRC)/tests
	cp -r design.json rtl tb model models tests $(METAL_SRC)/
	for patch in $(KEYS_PATCHES) $(SLICE6_PATCHES) $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done
	$(METAL_CASES)
	touch $@

function-slice6-metal: slice6-metal-src eco-kit
	signoff run $(METAL_CONFIG) --only lock,design,bench -j 8 --out build/signoff/function_slice6_metal

# the patched sources' synthesis, with the derivative's settings, as the reference for the edit
# and for equivalence
METAL_SYNTH_INPUTS = $(MODEL_FILES) $(SYNTH_SCRIPT) flow/settings.tcl flow/slice6_synth.tcl constraints/func.sdc \
  tools/tools.mk
$(METAL_DIR)/synth/inputs.sha256: $(METAL_SRC)/applied FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_RTL_FILES) $(METAL_SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_DIR)/synth/decap_slice6.v: $(METAL_DIR)/synth/inputs.sha256
	rm -f $(@D)/run.json
	$(call timed,STAGE_DIR=$(@D) TOP=decap_slice6 FLOW_VARIANT=slice6 RTL_FILES="$(METAL_RTL_FILES)" \
	  $(call synthesize,$(@D)/run.json),$(@D)/synth.log)

.PHONY: slice6-metal-synth
slice6-metal-synth: slice6-metal-src
	$(MAKE) $(METAL_DIR)/synth/decap_slice6.v

# the edit on the tape-out revision's routed database, run in the derivative's flow settings:
# connections found by scripts/metal_edit.py and made on spare cells only, then proved equal to
# the patched synthesis before the changed nets are routed
METAL_DELAYS ?=
METAL_EDIT_INPUTS = $(FLOW_DIR)/final/$(TOP).odb $(METAL_DIR)/synth/$(TOP).v scripts/metal_edit.py scripts/keys_edit.py \
  scripts/lefdef.py flow/metal_edit.tcl $(FLOW_SETTINGS)

.PHONY: metal-edit metal-equiv
metal-edit: $(METAL_DIR)/edit/$(TOP).odb
metal-equiv: $(METAL_DIR)/equiv/passed

$(METAL_DIR)/edit/inputs.sha256: $(METAL_EDIT_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(METAL_EDIT_INPUTS); echo "delays: $(METAL_DELAYS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_DIR)/edit/$(TOP).odb: $(METAL_DIR)/edit/inputs.sha256
	python3 scripts/metal_edit.py $(FLOW_DIR)/final/$(TOP).def $(METAL_DIR)/synth/$(TOP).v $(METAL_DIR)/edit/edit.json \
	  $(if $(METAL_DELAYS),--delay $(METAL_DELAYS)) > $(METAL_DIR)/edit/edit.rpt
	cat $(METAL_DIR)/edit/edit.rpt
	$(call timed,METAL_DIR=$(METAL_DIR) $(call place_and_route,flow/metal_edit.tcl),$(METAL_DIR)/edit/edit.log)

$(METAL_DIR)/edit/$(TOP).v $(METAL_DIR)/edit/$(TOP).def: $(METAL_DIR)/edit/$(TOP).odb ;

$(METAL_DIR)/equiv/passed: $(METAL_DIR)/edit/$(TOP).v $(METAL_DIR)/synth/$(TOP).v tools/equiv.sh tools/equiv.yaml
	@rm -f $@
	EQUIV_REFERENCE=$(METAL_DIR)/synth/$(TOP).v EQUIV_DIR=$(METAL_DIR)/equiv EQUIV_RENAME=$(METAL_DIR)/edit/edit_registers.txt \
	  $(call prove_equal,$(METAL_DIR)/edit/$(TOP).v,$(METAL_DIR)/synth/stages)
	touch $@

.PHONY: slice6-metal-edit
slice6-metal-edit: slice6 slice6-metal-synth
	$(SLICE6_FLOW) metal-edit metal-equiv

# the comparison of the metal revision with the tape-out revision, on copies of the tape-out
# layout: one cell moved by a site must fail, one spare input rewired must pass and be counted
.PHONY: metal-changes-selftest
metal-changes-selftest: slice6
	bash scripts/metal_changes_selftest.sh $(SLICE6_DIR)/flow/final/decap_slice6.def

# the changed nets routed with every other net held, and the final database with its gds
METAL_ROUTE_INPUTS = $(METAL_DIR)/edit/$(TOP).def $(METAL_DIR)/equiv/passed flow/metal_route.tcl scripts/def_splice.py \
  scripts/lefdef.py $(FLOW_SETTINGS)

.PHONY: metal-routed
metal-routed: $(METAL_DIR)/final/$(TOP).gds $(METAL_DIR)/final/$(TOP).png

$(METAL_DIR)/route/inputs.sha256: $(METAL_ROUTE_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_ROUTE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_DIR)/route/$(TOP).def: $(METAL_DIR)/route/inputs.sha256
	$(call timed,METAL_DIR=$(METAL_DIR) $(call place_and_route,flow/metal_route.tcl),$(@D)/route.log)

$(METAL_DIR)/final/$(TOP).odb: $(METAL_DIR)/route/$(TOP).def flow/metal_final.tcl
	@mkdir -p $(@D)
	cp $< $(METAL_DIR)/final/$(TOP).def
	$(call timed,METAL_DIR=$(METAL_DIR) $(call place_and_route,flow/metal_final.tcl),$(@D)/final.log)

$(METAL_DIR)/final/$(TOP).def $(METAL_DIR)/final/$(TOP).v: $(METAL_DIR)/final/$(TOP).odb ;

$(METAL_DIR)/final/$(TOP).gds: $(METAL_DIR)/final/$(TOP).odb flow/gds.py flow/settings.tcl
	klayout -zz -rd def_file=$(METAL_DIR)/final/$(TOP).def -rd gds_file=$@ -r flow/gds.py > $(METAL_DIR)/final/gds.log 2>&1 || \
	  { tail -n 20 $(METAL_DIR)/final/gds.log; exit 1; }

$(METAL_DIR)/final/$(TOP).png: $(METAL_DIR)/final/$(TOP).odb flow/picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(METAL_DIR) PICTURE_STAGE=final $(OPENROAD) -no_init -exit flow/picture.tcl \
	  > $(METAL_DIR)/final/picture.log 2>&1
	magick $@ -resize 1200x -colors 16 -strip $(METAL_DIR)/final/$(TOP)-small.png

.PHONY: slice6-metal
slice6-metal: slice6-metal-edit
	$(SLICE6_FLOW) metal-routed

# the layout timer on the metal database's extracted wires, one mode a session, so that a miss is
# seen before the sign-off run
.PHONY: metal-timing slice6-metal-timing
metal-timing: $(METAL_DIR)/timing/timing_func.rpt $(METAL_DIR)/timing/timing_shift.rpt

$(METAL_DIR)/timing/timing_%.rpt: $(METAL_DIR)/final/$(TOP).odb flow/metal_timing.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	$(call timed,METAL_DIR=$(METAL_DIR) METAL_TIMING_MODE=$* $(call place_and_route,flow/metal_timing.tcl),$(@D)/timing_$*.log)
	@grep -m1 "^worst slack max" $@
	@echo "pins over a slew, capacitance or fanout limit: $$(grep -c VIOLATED $(@D)/limits_$*.rpt)"

slice6-metal-timing: slice6-metal
	$(SLICE6_FLOW) metal-timing

# its hand-off views, with the derivative's extraction rules, and its footprint against release 1.2's
METAL_VIEWS_INPUTS = $(METAL_DIR)/final/$(TOP).odb flow/views.tcl constraints/shift.sdc $(FLOW_SETTINGS)
$(METAL_DIR)/views/inputs.sha256: $(METAL_VIEWS_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_VIEWS_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call views,$(METAL_DIR)/final/$(TOP).odb,$(METAL_DIR)/views,,$(METAL_DIR)/views/inputs.sha256))

.PHONY: metal-views slice6-metal-views slice6-metal-footprint signoff-slice6-metal own-checks-metal
metal-views: $(addprefix $(METAL_DIR)/views/,$(VIEW_FILES))

slice6-metal-views: slice6-metal
	$(SLICE6_FLOW) metal-views

slice6-metal-footprint: readies-all-views
	python3 scripts/lef_footprint.py slice6/footprint_1.2.txt $(READIES_DIR)/metal/views/decap_slice6.lef

signoff-slice6-metal:
	$(measure) signoff run $(METAL_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/slice6_metal

# the metal database: its spares in use, the cells and masks against the tape-out revision, scan
# shift through its 16 chains and the four-state check of its netlist
own-checks-metal: slice6-metal slice6-metal-footprint
	$(SLICE6_FLOW) own-checks FINAL_DEF=$(READIES_DIR)/metal/final/decap_slice6.def \
	  FINAL_NETLIST=$(READIES_DIR)/metal/final/decap_slice6.v FLOORPLAN_CHECK_FLAGS=--spares-used SIM_DIR=$(METAL_DIR)/sim \
	  SCAN_TB=$(METAL_SRC)/tb/scan_shift_tb.sv XCHECK_TB=$(METAL_SRC)/tb/xcheck_tb.sv \
	  XCHECK_RTL="$(call readies_files,readies/metal.json)" XCHECK_NETLIST=$(READIES_DIR)/metal/final/decap_slice6.v \
	  XCHECK_PLUSARGS=+chains
	python3 scripts/metal_changes.py $(SLICE6_DIR)/flow/final/decap_slice6.def $(READIES_DIR)/metal/final/decap_slice6.def
	$(MAKE) metal-changes-selftest
include flow/readies.mk
