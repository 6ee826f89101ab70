# kit-update eco on copies of the signed-off database with banned cells planted in them
TRIAL_DIR = build/banned_trial
PLANT_START = $(TRIAL_DIR)/start
PLANT_ECO = $(TRIAL_DIR)/eco
FULL_ADDER_START = $(TRIAL_DIR)/fa_start
FULL_ADDER_ECO = $(TRIAL_DIR)/fa_eco
PLANT_INPUTS = $(FLOW_DIR)/final/$(TOP).odb flow/banned_plant.tcl $(FLOW_SETTINGS)
PLANT_ECO_INPUTS = flow/eco.tcl scripts/kit_update.py $(ECO_HOOKS) $(FLOW_SETTINGS)
REFUSAL = no cell of the kit replaces FAx1_ASAP7_75t_R pin for pin

.PHONY: banned-trial

$(PLANT_START)/final/$(TOP).odb: $(PLANT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,PLANT=swaps PLANT_DIR=$(PLANT_START) $(call place_and_route,flow/banned_plant.tcl),$(@D)/plant.log)

$(FULL_ADDER_START)/final/$(TOP).odb: $(PLANT_INPUTS)
	@mkdir -p $(@D)
	$(call timed,PLANT=full_adder PLANT_DIR=$(FULL_ADDER_START) $(call place_and_route,flow/banned_plant.tcl),$(@D)/plant.log)

$(PLANT_START)/final/$(TOP).def $(FULL_ADDER_START)/final/$(TOP).def: %.def: %.odb ;

$(PLANT_ECO)/final/$(TOP).odb: $(PLANT_START)/final/$(TOP).odb $(PLANT_ECO_INPUTS)
	rm -rf $(PLANT_ECO)/final $(PLANT_ECO)/reports
	python3 scripts/kit_update.py $(FLOW_HOME)/platforms/asap7 $(PLANT_ECO)/kit
	@mkdir -p $(@D)
	$(call timed,FLOW_DIR=$(PLANT_START) ECO_DIR=$(PLANT_ECO) $(call place_and_route,flow/eco.tcl),$(@D)/eco.log)

$(PLANT_ECO)/final/$(TOP).def: $(PLANT_ECO)/final/$(TOP).odb ;

# the full adder has no twin with its pins, so the eco must stop on it before it writes
# anything
$(FULL_ADDER_ECO)/refusal.txt: $(FULL_ADDER_START)/final/$(TOP).odb $(PLANT_ECO_INPUTS)
	rm -rf $(FULL_ADDER_ECO)/final $(FULL_ADDER_ECO)/reports $@
	python3 scripts/kit_update.py $(FLOW_HOME)/platforms/asap7 $(FULL_ADDER_ECO)/kit
	@mkdir -p $(FULL_ADDER_ECO)/final
	@if FLOW_DIR=$(FULL_ADDER_START) ECO_DIR=$(FULL_ADDER_ECO) $(call place_and_route,flow/eco.tcl) \
	  > $(FULL_ADDER_ECO)/final/eco.log 2>&1; then \
	  echo "FAIL banned trial: the eco accepted the full adder of $(FULL_ADDER_START)"; exit 1; fi
	@grep -q "$(REFUSAL)" $(FULL_ADDER_ECO)/final/eco.log || { tail -n 20 $(FULL_ADDER_ECO)/final/eco.log; \
	  echo "FAIL banned trial: the eco stopped, but not on the full adder"; exit 1; }
	@test -z "$$(ls -A $(FULL_ADDER_ECO)/final | grep -v '^eco.log$$')" && \
	  test -z "$$(ls -A $(FULL_ADDER_ECO)/reports)" || \
	  { echo "FAIL banned trial: the eco wrote results before it refused the full adder"; exit 1; }
	grep "$(REFUSAL)" $(FULL_ADDER_ECO)/final/eco.log > $@

# the planted start must fail the banned-cell check and the eco's layout must pass it
banned-trial: $(PLANT_ECO)/final/$(TOP).def $(PLANT_START)/final/$(TOP).def $(FULL_ADDER_ECO)/refusal.txt
	cat $(PLANT_START)/reports/plant.rpt
	python3 scripts/banned_cells.py $(PLANT_START)/final/$(TOP).def; test $$? -eq 1 || \
	  { echo "FAIL banned trial: the banned-cell check passes the planted start"; exit 1; }
	cat $(PLANT_ECO)/reports/banned.rpt
	@test "$$(head -n 1 $(PLANT_ECO)/reports/banned.rpt)" = \
	  "banned instances found: $$(sed -n 's/^planted instances: //p' $(PLANT_START)/reports/plant.rpt)" || \
	  { echo "FAIL banned trial: the eco found other than the planted instances"; exit 1; }
	cat $(PLANT_ECO)/reports/repair.rpt
	@for report in before repaired_func before_shift after_shift; do \
	  echo "$$report: $$(grep '^worst slack' $(PLANT_ECO)/reports/timing_$$report.rpt | paste -s -d ' ')"; done
	@violations=$$(grep -c '^violation type' $(PLANT_ECO)/reports/drc.rpt); \
	  echo "router violations: $$violations"; test $$violations -eq 0
	python3 scripts/banned_cells.py $(PLANT_ECO)/final/$(TOP).def
	python3 scripts/eco_changes.py $(FINAL_DEF) $(PLANT_ECO)/final/$(TOP).def --limit 12
	@echo "eco time: $$(cat $(PLANT_ECO)/final/seconds) s"
	@echo "full adder refused: $$(cat $(FULL_ADDER_ECO)/refusal.txt)"
