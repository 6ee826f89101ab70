SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

SYNTH_SCRIPT = tools/synth.tcl

# $(call synthesize,RECORD): runs the synthesis script; the record makes any failed constraint
# or input end the run with a non-zero status
synthesize = $(SYNTH) --run-record $(1) $(SYNTH_SCRIPT)

# $(call place_and_route,SCRIPT): runs one layout script to its end, without a user init file
place_and_route = $(PNR) -no_init -no_splash -exit $(1)

# steps of laypnr's own, which the layout scripts run at named points
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# $(call prove_equal,NETLIST,HINTS): proves a layout netlist equal to the RTL
prove_equal = bash tools/equiv.sh $(1) $(2)

# $(call simulate,FILES,TOP,PLUSARGS): runs a testbench in four states from an unknown start, with
# the kit's cell models untimed, and exits non-zero on a failed check
simulate = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4 --build-threads 4 $(3)

# $(call simulate_activity,FILES,TOP,SAIF,SCOPE,PLUSARGS): the same, writing the switching
# activity under SCOPE in SAIF
simulate_activity = $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --threads 4 --build-threads 4 \
  --activity $(3) --activity-scope $(4) $(5)
