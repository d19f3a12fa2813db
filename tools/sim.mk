# ============================================================================
# sim.mk  Simulator commands of the scan and reset checks
# ============================================================================

SIMULATOR       := poppy
SIM_THREADS     := 4
SIM_SEED        ?= 1

# Four-state run, RTL: $(call simulate,TOP,SOURCES,INCLUDE_DIRS,LOG,SECONDS,PLUSARGS)
simulate         = timeout $(5) $(SIMULATOR) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) \
                   $(addprefix -I,$(3)) --top $(1) $(2) $(6) >$(4) 2>&1 \
                   || { status=$$?; tail -n 20 $(4); echo "FAIL: simulation of $(1) ended with status $$status (124 is the time limit), see $(strip $(4))"; exit 1; }

# Four-state run, netlist: the same arguments, with the cells' timing blocks off
simulate_netlist = timeout $(5) $(SIMULATOR) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --seed $(SIM_SEED) \
                   -nospecify $(addprefix -I,$(3)) --top $(1) $(2) $(6) >$(4) 2>&1 \
                   || { status=$$?; tail -n 20 $(4); echo "FAIL: simulation of $(1) ended with status $$status (124 is the time limit), see $(strip $(4))"; exit 1; }
