# ============================================================================
# equiv.mk  Equivalence check commands of each level
# ============================================================================

EQUIVALENCE     := eqcheck
EQUIV_JOB       := tools/equiv.yaml
EQUIV_PAIR_JOB  := tools/equiv_netlists.yaml
EQUIV_THREADS   := 4
EQUIV_SECONDS   := 900
EQUIV_MEMORY    := 16
EQUIV_STATUS    := 1 not equivalent, 2 no answer, 3 netlist refused, 4 job or reference refused, 5 could not run, 124 time limit

# Control rule by top
# cfg_clk is divided from clk inside the top, which the control rule does not
# take, so it is off there and glitches and crossings go unchecked.
EQUIV_CONTROL_ring_stop    := on
EQUIV_CONTROL_ostracod_arb := off

EQUIV_EMPTY     :=
EQUIV_SPACE     := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA     := ,

# Quoted list for the job file: $(call equiv_quote,WORDS)
equiv_quote      = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(patsubst %,'%',$(1))))

# Reference of the RTL, with scan_out left out
# $(call equiv_reference,TOP,SOURCES,PARAMETERS,BLACKBOXES,FILE,LOG)
equiv_reference  = TMPDIR=/tmp $(SYNTHESIS) ref --top $(1) $(addprefix -G ,$(3)) $(addprefix --blackbox ,$(4)) \
                   $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out --findings $(5:.v=.findings) \
                   --threads $(EQUIV_THREADS) -o $(5) $(2) >$(6) 2>&1 \
                   || { tail -n 20 $(6); echo "FAIL: no reference of $(1), see $(6)"; exit 1; }

# Job file FOLDER/NAME.yaml, with paths below FOLDER
# $(call equiv_job,FOLDER,NAME,TOP,REFERENCE,NETLIST,CLOCKS,HINTS)
equiv_job        = sed -e "s|@TOP@|$(3)|g" -e "s|@REFERENCE@|$(4)|" -e "s|@BOXES@|$(4).boxes|g" -e "s|@NETLIST@|$(5)|" \
                   -e "s|@LIBERTY@|$(call equiv_quote,$(EQUIV_LIBERTY))|" -e "s|@CLOCKS@|$(call equiv_quote,$(6))|" \
                   -e "s|@CONTROL_RULE@|$(EQUIV_CONTROL_$(3))|" -e "s|@HINTS@|$(call equiv_quote,$(7))|" \
                   -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@SECONDS@|$(EQUIV_SECONDS)|" -e "s|@MEMORY@|$(EQUIV_MEMORY)|" \
                   -e "s|@REPORT@|$(2).json|" -e "s|@LOG@|$(2).log|" $(EQUIV_JOB) >$(1)/$(2).yaml \
                   && ! grep -n '@[A-Z_]*@' $(1)/$(2).yaml || { echo "FAIL: job $(1)/$(2).yaml is incomplete"; exit 1; }

# Job file FOLDER/NAME.yaml of two netlists of one level, with paths below FOLDER
# $(call equiv_netlists_job,FOLDER,NAME,TOP,GOLDEN,NETLIST,BOXES,CLOCKS)
equiv_netlists_job = sed -e "s|@TOP@|$(3)|g" -e "s|@GOLDEN@|$(4)|" -e "s|@NETLIST@|$(5)|" -e "s|@BOXES@|$(6)|g" \
                   -e "s|@LIBERTY@|$(call equiv_quote,$(EQUIV_LIBERTY))|" -e "s|@CLOCKS@|$(call equiv_quote,$(7))|" \
                   -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@SECONDS@|$(EQUIV_SECONDS)|" -e "s|@MEMORY@|$(EQUIV_MEMORY)|" \
                   -e "s|@REPORT@|$(2).json|" -e "s|@LOG@|$(2).log|" $(EQUIV_PAIR_JOB) >$(1)/$(2).yaml \
                   && ! grep -n '@[A-Z_]*@' $(1)/$(2).yaml || { echo "FAIL: job $(1)/$(2).yaml is incomplete"; exit 1; }

# Proof of FOLDER/NAME.yaml, leaving the exit status in $status
# The checker refuses a path through a symbolic link, so it runs in the real
# folder. The outer time limit only catches a checker that overruns its budget.
equiv_run        = started=$$SECONDS; rm -f $(1)/$(2).out $(1)/$(2).json $(1)/$(2).log; \
                   ( cd "$$(readlink -f $(1))" && timeout $$(( $(EQUIV_SECONDS) + 120 )) \
                     $(EQUIVALENCE) --config $(2).yaml >$(2).out 2>&1 ); status=$$?; \
                   sed -n 's/^.*Verdict: /$(2): /p' $(1)/$(2).out; \
                   echo "$(2): status $$status after $$(( SECONDS - started )) s"

# Only exit 0 passes: $(call equiv_prove,FOLDER,NAME)
equiv_prove      = $(call equiv_run,$(1),$(2)); \
                   [ $$status -eq 0 ] || { tail -n 5 $(1)/$(2).out; \
                   echo "FAIL: $(2) is not proved equivalent, status $$status ($(EQUIV_STATUS)), see $(1)/$(2).out"; exit 1; }

# A bad netlist must end as a difference: $(call equiv_expect_difference,FOLDER,NAME)
equiv_expect_difference = $(call equiv_run,$(1),$(2)); \
                   [ $$status -eq 1 ] || { tail -n 5 $(1)/$(2).out; \
                   echo "FAIL: $(2) was not found different, status $$status ($(EQUIV_STATUS)), see $(1)/$(2).out"; exit 1; }
