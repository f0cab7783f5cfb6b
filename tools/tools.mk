# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT := medium
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(SYNTH) --version

# layout
PNR := laypnr
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)
PNR_VERSION = $(PNR) -version
# settings and commands of the layout tool's own, which every stage sources
PNR_HOOKS := tools/layout_hooks.tcl
# the ECO stage's own, kept apart so that the base's stages keep their stamps
ECO_HOOKS := tools/eco_hooks.tcl

# equivalence
EQCHECK := eqcheck
EQUIV_RUN := tools/equiv.sh
EQUIV_BUDGET_S := 1200

# simulation
SIM := poppy

# tool messages that the log check accepts or refuses
LOG_RULES := tools/log_rules.txt
ECO_BRANCH_LOG_RULES := tools/eco_branch_log_rules.txt

# the installed tools that the flow needs
TOOL_COMMANDS = $(SYNTH) $(PNR) $(EQCHECK) $(SIM) z3 yosys-abc

.PHONY: check-tools
check-tools:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
