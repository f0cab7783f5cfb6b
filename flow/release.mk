# release
# A release made in metal alone is the routed base with the ECO named here.
# The own checks, the drop estimate, the repair trace and the hand-off read
# that ECO's layout, and the base's when RELEASE_ECO is empty.
RELEASE_ECO :=
RELEASE_ECO_SOURCE = eco/$(RELEASE_ECO)
RELEASE_TOP_DIR = $(if $(RELEASE_ECO),$(ECO_ROOT)/$(RELEASE_ECO)/$(TOP_NAME),$(TOP_DIR))

# The release's synthesized top: the base's for netlist edits, which keep
# the function, and the ECO's own synthesis for a change of the RTL.
RELEASE_KEEPS_FUNCTION = $(or $(if $(RELEASE_ECO),,base),$(wildcard $(RELEASE_ECO_SOURCE)/netlist.toml))
RELEASE_SYNTH = $(if $(RELEASE_KEEPS_FUNCTION),$(TOP_DIR)/synth.v,$(RELEASE_TOP_DIR)/changed.v)

# spares that the release's patch takes, which the spare checks allow
RELEASE_PATCH = $(if $(RELEASE_ECO),$(RELEASE_TOP_DIR)/patch.tsv)
RELEASE_SIGNOFF_DIR = $(if $(RELEASE_ECO),$(ECO_ROOT)/$(RELEASE_ECO)/signoff,$(BUILD)/signoff/$(TOP_NAME))
