# hand-off views and files of both levels

HANDOFF_CORNERS := slow typical fast

# top views, one corner a session
# With several corners loaded the fast view would get the slow clock-to-output,
# so each corner has a session of its own, as the lane's views do.
TOP_VIEW_DIR := $(TOP_DIR)/views
TOP_VIEW_LEF := $(TOP_VIEW_DIR)/$(TOP_NAME).lef
TOP_VIEW_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/$(TOP_NAME)_$(corner).lib)
TOP_VIEW_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/stamps/$(corner))
TOP_VIEW_LIBS_slow := $(LIBS_SS) $(MACRO_LIBS) $(LANE_VIEW_DIR)/$(LANE)_slow.lib
TOP_VIEW_LIBS_typical := $(LIBS_TT) $(MACRO_LIBS) $(LANE_VIEW_DIR)/$(LANE)_typical.lib
TOP_VIEW_LIBS_fast := $(LIBS_FF) $(MACRO_LIBS) $(LANE_VIEW_DIR)/$(LANE)_fast.lib

# The compute mode is read as sign-off reads it, with scan_en held at 0. The
# flow leaves scan_en free with an input delay from each of the three clocks,
# and the crossings' bounds then time it against the other clocks' registers,
# which it misses by some 900 ps.
# top-view-env CORNER
top-view-env = LIBS="$(TOP_VIEW_LIBS_$(1))" INPUT_DB=$(TOP_DIR)/final.odb SDC=$(TOP_SDC_COMPUTE) \
  SIGNOFF_MODE=compute SKIP_PORT_DRIVERS=1 RC_SETTINGS=$(RC_SETTINGS) RC_RULES=$(RC_RULES) CORNER=$(1) \
  LAYOUT_HOOKS=$(PNR_HOOKS) \
  VIEW_LIB=$(TOP_VIEW_DIR)/$(TOP_NAME)_$(1).lib $(if $(filter slow,$(1)),VIEW_LEF=$(TOP_VIEW_LEF))

$(TOP_VIEW_STAMPS): $(TOP_VIEW_DIR)/stamps/%: $(TOP_DIR)/final.odb $(TOP_SDC_COMPUTE) $(TOP_SDC_SOURCES) \
    $(LANE_VIEW_DIR)/$(LANE)_%.lib flow/adare_wpc/views.tcl $(PNR_HOOKS) FORCE
	@$(STAMP) $@ $(TOP_DIR)/final.def $(filter-out FORCE,$^) -- $(call top-view-env,$*)

$(TOP_VIEW_LIBS): $(TOP_VIEW_DIR)/$(TOP_NAME)_%.lib: $(TOP_VIEW_DIR)/stamps/%
	@echo "top: $* view"
	@mkdir -p $(TOP_VIEW_DIR)/logs
	@$(call top-view-env,$*) $(PNR_RUN) flow/adare_wpc/views.tcl > $(TOP_VIEW_DIR)/logs/$*.log 2>&1
	@$(CHECK_LOG) $(TOP_VIEW_DIR)/logs/$*.log

$(TOP_VIEW_LEF): $(TOP_VIEW_DIR)/$(TOP_NAME)_slow.lib

views-top: $(TOP_VIEW_LEF) $(TOP_VIEW_LIBS)

# parasitics of each level at each corner, with its final netlist
# The kit has one set of extraction rules, but a few extracted values differ
# slightly with the Liberty that is loaded, so every corner has a SPEF of its
# own. The netlists of the three sessions must be the same.
PARASITICS_DIR := $(BUILD)/parasitics

# parasitics-rule LEVEL,LEFS,LIBS,CORNER,FOLDER
define parasitics-rule
$(PARASITICS_DIR)/stamps/$(1)_$(4): $(5)/final.odb $(filter $(BUILD)/%,$(2) $(3)) scripts/layout_views.tcl FORCE
	@$$(STAMP) $$@ $(5)/final.def $$(filter-out FORCE,$$^) -- $(2) $(3) $(RC_RULES)

$(PARASITICS_DIR)/$(1)_$(4).spef $(PARASITICS_DIR)/$(1)_$(4).v &: $(PARASITICS_DIR)/stamps/$(1)_$(4)
	@echo "$(1): parasitics at the $(4) corner"
	@mkdir -p $(PARASITICS_DIR)/logs
	@LEFS="$(2)" LIBS="$(3)" DEF=$(5)/final.def RC_SETTINGS=$(RC_SETTINGS) EXTRACTION_RULES=$(RC_RULES) \
	  SPEF=$(PARASITICS_DIR)/$(1)_$(4).spef NETLIST=$(PARASITICS_DIR)/$(1)_$(4).v \
	  $$(PNR_RUN) scripts/layout_views.tcl > $(PARASITICS_DIR)/logs/$(1)_$(4).log 2>&1
	@$$(CHECK_LOG) $(PARASITICS_DIR)/logs/$(1)_$(4).log
endef
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call parasitics-rule,$(LANE),$(LANE_CHECK_LEFS),$(LANE_LIBS_$(corner)),$(corner),$(LANE_DIR))))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call parasitics-rule,$(TOP_NAME),$(TOP_CHECK_LEFS),$(TOP_VIEW_LIBS_$(corner)),$(corner),$(TOP_DIR))))

# the release's top
# An ECO release hands off the ECO's layout, whose stage writes views and
# parasitics with the same names into its own folder; the lane is the
# base's. Without an ECO the top is the base's.
ifneq ($(RELEASE_ECO),)
HANDOFF_TOP_LEF = $(RELEASE_TOP_DIR)/views/$(TOP_NAME).lef
HANDOFF_TOP_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_TOP_DIR)/views/$(TOP_NAME)_$(corner).lib)
HANDOFF_TOP_PARASITICS = $(RELEASE_TOP_DIR)/parasitics
else
HANDOFF_TOP_LEF = $(TOP_VIEW_LEF)
HANDOFF_TOP_LIBS = $(TOP_VIEW_LIBS)
HANDOFF_TOP_PARASITICS = $(PARASITICS_DIR)
endif
HANDOFF_PARASITICS_$(LANE) = $(PARASITICS_DIR)
HANDOFF_PARASITICS_$(TOP_NAME) = $(HANDOFF_TOP_PARASITICS)

# The manifest of an ECO release names its base and the GDS layers that
# differ from the base's, as the comparison of the two GDS gives them.
RELEASE_GDS_XOR = $(RELEASE_TOP_DIR)/gds_xor.txt

# switch simulations of the routed top, from the own checks
.PRECIOUS: $(foreach corner,$(SWITCH_CORNERS),$(CHECK_OUT)/switch_$(corner).log)

$(foreach corner,$(SWITCH_CORNERS),$(CHECK_OUT)/switch_$(corner).log) &: $(LEVEL_VIEWS) tb/adare_switch_tb.sv
	@$(MAKE) --no-print-directory check-switch

# hand-off folder
# Each copy is SOURCE:NAME, with NAME under the folder. The databases and GDS
# come first, so that make builds them before it judges the own checks'
# netlists, which follow their DEF by date. The folder is written anew on
# every run, so that no file of an earlier build stays in it.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LANE_COPIES := \
  $(LANE_DIR)/final.odb:$(LANE)/$(LANE).odb \
  $(LANE_DIR)/final.gds:$(LANE)/$(LANE).gds \
  $(LANE_ROUTED_LEF):$(LANE)/$(LANE).lef \
  $(foreach lib,$(LANE_ROUTED_VIEW_LIBS),$(lib):$(LANE)/$(notdir $(lib))) \
  $(PARASITICS_DIR)/$(LANE)_slow.v:$(LANE)/$(LANE).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(PARASITICS_DIR)/$(LANE)_$(corner).spef:$(LANE)/$(LANE)_$(corner).spef) \
  $(foreach name,$(LANE_SIGNOFF_MODES) common,constraints/$(LANE)_$(name).sdc:$(LANE)/$(LANE)_$(name).sdc) \
  $(CHECK_OUT)/scan/$(LANE)_order.txt:$(LANE)/$(LANE)_scan_chains.txt
HANDOFF_TOP_COPIES := \
  $(RELEASE_TOP_DIR)/final.odb:$(TOP_NAME)/$(TOP_NAME).odb \
  $(RELEASE_TOP_DIR)/final.gds:$(TOP_NAME)/$(TOP_NAME).gds \
  $(HANDOFF_TOP_LEF):$(TOP_NAME)/$(TOP_NAME).lef \
  $(foreach lib,$(HANDOFF_TOP_LIBS),$(lib):$(TOP_NAME)/$(notdir $(lib))) \
  $(HANDOFF_TOP_PARASITICS)/$(TOP_NAME)_slow.v:$(TOP_NAME)/$(TOP_NAME).v \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_TOP_PARASITICS)/$(TOP_NAME)_$(corner).spef:$(TOP_NAME)/$(TOP_NAME)_$(corner).spef) \
  $(foreach name,$(TOP_SIGNOFF_MODES) common,constraints/$(TOP)_$(name).sdc:$(TOP_NAME)/$(TOP_NAME)_$(name).sdc) \
  $(CHECK_OUT)/scan/$(TOP)_order.txt:$(TOP_NAME)/$(TOP_NAME)_scan_chains.txt \
  $(foreach corner,$(SWITCH_CORNERS),$(CHECK_OUT)/switch_$(corner).log:$(TOP_NAME)/switch_$(corner).log)
HANDOFF_COPIES := $(HANDOFF_LANE_COPIES) $(HANDOFF_TOP_COPIES)

# Both tops are handed off together. The derivative's files are built and
# copied by a make of its own, and their names follow adare_wpc's.
handoff-top-names = $(patsubst $(TOP_NAME)/switch%,$(1)/switch%,$(patsubst $(TOP_NAME)/$(TOP_NAME)%,$(1)/$(1)%,\
  $(foreach copy,$(HANDOFF_TOP_COPIES),$(call handoff-name,$(copy)))))

handoff-source = $(firstword $(subst :, ,$(1)))
handoff-name = $(lastword $(subst :, ,$(1)))
HANDOFF_FILES := $(foreach copy,$(HANDOFF_COPIES),$(call handoff-name,$(copy))) \
  $(foreach name,$(TOP_DERIVATIVES),$(call handoff-top-names,$(name))) README.txt

define handoff-readme
Adare-WPC hand-off
==================

adare_wpc is the top of the design, in ASAP7. It holds ten SRAM macros
(fakeregfile_128x64 and fakeram_256x64) and eight placed copies of one
hardened partition, adare_lane. adare_wpc_sq is the same top in a
near-square outline, with the analog interface on its south edge, around
the same lane. Each level has a folder of its own, and MANIFEST.txt gives
the size and SHA-256 of every file and the commit that they were built
from.

An SoC takes one of the two tops. Both are the module adare_wpc in their
netlists, abstracts, timing views and GDS, so that either drops into the
same instance; only the folder and file names tell them apart.

Files
-----

Each folder holds these files, NAME being the level's name.

  File                        Content
  --------------------------  -------------------------------------------
  NAME.odb                    routed database (adare_wpc_sq: its own
                              layout of the module adare_wpc)
  NAME.gds                    layout
  NAME.lef                    abstract
  NAME_slow.lib               timing view at SS
  NAME_typical.lib            timing view at TT
  NAME_fast.lib               timing view at FF
  NAME.v                      final netlist, tap and fill cells included
  NAME_slow.spef              parasitics at SS
  NAME_typical.spef           parasitics at TT
  NAME_fast.spef              parasitics at FF
  NAME_compute.sdc            constraints of the compute mode
  NAME_capture.sdc            constraints of the capture mode
  NAME_shift.sdc              constraints of scan shift
  NAME_scan_capture.sdc       constraints of the scan capture cycle
  NAME_common.sdc             constraints that every mode sources
  NAME_scan_chains.txt        scan chains in shift order, traced from the
                              final layout
  switch_SS.log (top only)    eng_clk mux switches at SS
  switch_TT.log (top only)    eng_clk mux switches at TT
  switch_FF.log (top only)    eng_clk mux switches at FF

Release
-------

A release that changes the function in metal alone hands off the routed
top of an earlier release with an ECO on its spare cells. MANIFEST.txt then
names that base, its commit and the SHA-256 of its final DEFs, and the GDS
layers in which the top differs from the base's. Every top file here is
written from the ECO's layout, and the lane is the base's.

Layout
------

The top's GDS contains the lanes' layout, which adare_lane.gds also gives
alone. The SRAM cells in it are empty and keep the macros' names, so that the
SRAMs' own layout can be put in by name.

Timing views
------------

Each Liberty view is written in a session that loads its own corner alone,
on wires extracted from the routed layout. The constraints of the compute
mode are read without their port driving cells, so that no arc carries a
driver's delay. The lane's views are written with test_mode at 1, so that its
scan outputs keep their arcs, and with scan_en free. The top's views are
written as sign-off reads the compute mode, with test_mode, scan_en and
scan_clk held at 0, so those three ports have no arcs there. The top reads
the lane's view of the same corner for every lane. The views hold the flow's
on-chip-variation derates of 5% on cells and wires, and the top's also 10% on
the SRAMs.

Path exceptions with -to or -through, which bound the clock crossings, cannot
be carried into a Liberty view, so a view can be tighter than the
constraints there.

The SRAMs have a typical Liberty view only, which the top reads at every
corner. The figures of adare_wpc_slow.lib, adare_wpc_typical.lib and
adare_wpc_fast.lib are therefore estimates wherever an SRAM takes part, and
so are the SRAMs' delays in the switch simulations at SS and FF.

Parasitics
----------

The kit has one set of extraction rules. Each corner is extracted in a
session of its own with that corner's Liberty loaded, and a few values differ
slightly between the three SPEF files. The netlist is the same at every
corner, which make checks before it writes this folder.

Scan chains
-----------

Each NAME_scan_chains.txt lists every chain of its level from scan_in to
scan_out: the chain, the first and last shift position, and the flop, or at
the top the lane and the lane's chain that fill those positions. The lists
are traced from the final layout, so a spare flop that an ECO joins to a
chain is in them.

Switch simulations
------------------

The switch logs come from the project's own check of the glitch-free mux
that drives eng_clk, simulated on the final netlists of both levels with the
delays of each corner.

Constraints
-----------

The constraint files are those that sign-off reads. They are read from the
repository's root, since each mode's file sources
constraints/NAME_common.sdc, which in turn sources the port-budget procedures
of sign-off. Sign-off sets SIGNOFF_MODE, which holds scan_en constant by case
analysis in every mode.
endef

.PHONY: handoff handoff-folder handoff-top-files handoff-bad handoff-layers-bad views-top

HANDOFF_NETLISTS := $(foreach level,$(LANE) $(TOP_NAME),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_PARASITICS_$(level))/$(level)_$(corner).v))

# An ECO release builds and checks its base first, and the rest in a make of
# its own, since the ECO's rules read the base as it stands.
ifneq ($(RELEASE_ECO),)
handoff: release-base
	@$(MAKE) --no-print-directory ECO=$(RELEASE_ECO) handoff-folder
else
handoff: handoff-folder
endif

# The notes are shell words, and $$layers is set in the recipe.
ifneq ($(RELEASE_ECO),)
HANDOFF_RELEASE_INPUTS = $(RELEASE_GDS_XOR) scripts/gds_layers.py
HANDOFF_NOTES = $(foreach level,$(TOP) $(LANE),--note "base $(level) final DEF SHA-256 $$(sha256sum $(BUILD)/$(level)/final.def | cut -c1-64)") \
  --note "ECO $(RELEASE_ECO): GDS layers changed against the base: $$layers"
endif

handoff-folder: private export HANDOFF_README = $(handoff-readme)
handoff-folder: $(foreach copy,$(HANDOFF_COPIES),$(call handoff-source,$(copy))) $(HANDOFF_NETLISTS) \
    scripts/manifest.py $(HANDOFF_RELEASE_INPUTS)
	@for stem in $(foreach level,$(LANE) $(TOP_NAME),$(HANDOFF_PARASITICS_$(level))/$(level)); do \
	  for corner in $(filter-out slow,$(HANDOFF_CORNERS)); do \
	  cmp -s $${stem}_slow.v $${stem}_$$corner.v \
	  || { echo "FAIL hand-off: the netlist $${stem}_$$corner.v differs from the slow one"; exit 1; }; \
	done; done
	@$(if $(RELEASE_ECO),layers=$$($(PYTHON) scripts/gds_layers.py $(RELEASE_GDS_XOR)) || exit 1;) \
	  echo "hand-off: $(HANDOFF_DIR)"; \
	  rm -rf $(HANDOFF_DIR); \
	  mkdir -p $(HANDOFF_DIR)/$(LANE) $(HANDOFF_DIR)/$(TOP_NAME); \
	  $(foreach copy,$(HANDOFF_COPIES),cp $(call handoff-source,$(copy)) $(HANDOFF_DIR)/$(call handoff-name,$(copy));) \
	  printf '%s\n' "$$HANDOFF_README" > $(HANDOFF_DIR)/README.txt
	@$(foreach name,$(TOP_DERIVATIVES),$(MAKE) --no-print-directory TOP_NAME=$(name) handoff-top-files &&) true
	@$(PYTHON) scripts/manifest.py $(HANDOFF_DIR) $(HANDOFF_FILES) $(HANDOFF_NOTES)

# one top's files into its folder of the hand-off, which must stand
handoff-top-files: $(foreach copy,$(HANDOFF_TOP_COPIES),$(call handoff-source,$(copy))) $(HANDOFF_NETLISTS)
	@test -d $(HANDOFF_DIR) || { echo "FAIL hand-off: no folder $(HANDOFF_DIR) to add $(TOP_NAME) to"; exit 1; }
	@for corner in $(filter-out slow,$(HANDOFF_CORNERS)); do \
	  cmp -s $(HANDOFF_TOP_PARASITICS)/$(TOP_NAME)_slow.v $(HANDOFF_TOP_PARASITICS)/$(TOP_NAME)_$$corner.v \
	  || { echo "FAIL hand-off: the netlist of $(TOP_NAME) at $$corner differs from the slow one"; exit 1; }; \
	done
	@echo "hand-off: $(HANDOFF_DIR)/$(TOP_NAME)"
	@rm -rf $(HANDOFF_DIR)/$(TOP_NAME) && mkdir -p $(HANDOFF_DIR)/$(TOP_NAME)
	@$(foreach copy,$(HANDOFF_TOP_COPIES),cp $(call handoff-source,$(copy)) $(HANDOFF_DIR)/$(call handoff-name,$(copy)) &&) true

# A GDS comparison without its summary line, and one that names no layer,
# must stop the hand-off of an ECO release.
handoff-layers-bad: scripts/gds_layers.py
	@mkdir -p $(HANDOFF_BAD_DIR)
	@printf 'layer M2 differs\n' > $(HANDOFF_BAD_DIR)/gds_xor_no_summary.txt
	@printf 'differing layers:\n' > $(HANDOFF_BAD_DIR)/gds_xor_empty.txt
	@$(call expect-failure,$(HANDOFF_BAD_DIR)/layers_no_summary.log,$(PYTHON) scripts/gds_layers.py \
	  $(HANDOFF_BAD_DIR)/gds_xor_no_summary.txt,^FAIL gds layers: .* has 0 .differing layers:. lines)
	@$(call expect-failure,$(HANDOFF_BAD_DIR)/layers_empty.log,$(PYTHON) scripts/gds_layers.py \
	  $(HANDOFF_BAD_DIR)/gds_xor_empty.txt,^FAIL gds layers: .* names no layer)
	@$(call expect-failure,$(HANDOFF_BAD_DIR)/layers_missing.log,$(PYTHON) scripts/gds_layers.py \
	  $(HANDOFF_BAD_DIR)/gds_xor_missing.txt,^FAIL gds layers: no GDS comparison)

# A hand-off folder without the lane's abstract must fail the manifest.
HANDOFF_BAD_DIR := $(BUILD)/handoff_bad
HANDOFF_BAD_MISSING := $(LANE)/$(LANE).lef

handoff-bad: scripts/manifest.py
	@rm -rf $(HANDOFF_BAD_DIR)
	@mkdir -p $(HANDOFF_BAD_DIR)/handoff/$(LANE) $(HANDOFF_BAD_DIR)/handoff/$(TOP_NAME) \
	  $(foreach name,$(TOP_DERIVATIVES),$(HANDOFF_BAD_DIR)/handoff/$(name))
	@for name in $(filter-out $(HANDOFF_BAD_MISSING),$(HANDOFF_FILES)); do \
	  echo "stand-in" > $(HANDOFF_BAD_DIR)/handoff/$$name; done
	@$(call expect-failure,$(HANDOFF_BAD_DIR)/manifest.log,$(PYTHON) scripts/manifest.py \
	  $(HANDOFF_BAD_DIR)/handoff $(HANDOFF_FILES),^FAIL manifest: missing $(HANDOFF_BAD_MISSING))
