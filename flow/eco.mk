# metal-only ECOs of the top on a routed base
# An ECO is a folder eco/NAME with one of three kinds of change:
# netlist.toml, edits of the base's synthesized netlist that keep its
# function; rtl.patch, a patch of the RTL and benches that make applies to a
# copy and synthesizes; or rtl.toml, which names the repository's own design
# description, whose RTL is synthesized as the top is. The base is the
# routed top that make builds, or another copy of it named by
# ECO_BASE (a folder laid out as build/). Make reads the base as it stands
# and never rebuilds it here. ECO defaults to the release's.
ECO ?= $(RELEASE_ECO)
ECO_SOURCE := eco/$(ECO)
ECO_BASE ?= $(abspath $(BUILD))
ECO_DIR := $(ECO_ROOT)/$(ECO)
ECO_TOP_DIR := $(ECO_DIR)/$(TOP_NAME)
ECO_BASE_TOP_DIR := $(ECO_BASE)/$(TOP_NAME)
ECO_BASE_LANE_DIR := $(ECO_BASE)/$(LANE)
ECO_LANE_VIEW_DIR := $(ECO_BASE_LANE_DIR)/views
ECO_EDITS := $(wildcard $(ECO_SOURCE)/netlist.toml)
ECO_RTL_PATCH := $(wildcard $(ECO_SOURCE)/rtl.patch)
ECO_RTL_DESIGN := $(wildcard $(ECO_SOURCE)/rtl.toml)

$(ECO_DIR)/%: private THREADS = $(TOP_THREADS)

.PHONY: eco-name eco-netlist-top eco-patch-top eco-layout-top eco-top eco-views-top eco-report-top \
        signoff-eco-top eco-bad

eco-name:
	@test -n "$(ECO)" || { echo "FAIL eco: name the ECO, as in make eco-top ECO=rehearsal"; exit 1; }
	@test -n "$(ECO_EDITS)$(ECO_RTL_PATCH)$(ECO_RTL_DESIGN)" \
	  || { echo "FAIL eco: $(ECO_SOURCE) has no netlist.toml, rtl.patch or rtl.toml"; exit 1; }
	@test $(words $(ECO_EDITS) $(ECO_RTL_PATCH) $(ECO_RTL_DESIGN)) -eq 1 \
	  || { echo "FAIL eco: $(ECO_SOURCE) has more than one kind of change"; exit 1; }
	@test -f $(ECO_BASE_TOP_DIR)/final.odb || { echo "FAIL eco: no routed base in $(ECO_BASE)"; exit 1; }

# libraries and abstracts, with the base's own lane views
ECO_LANE_LEF := $(ECO_LANE_VIEW_DIR)/$(LANE).lef
ECO_LEFS := $(CELL_LEFS) $(MACRO_LEFS) $(ECO_LANE_LEF)
ECO_LIBS_slow := $(LIBS_SS) $(MACRO_LIBS) $(ECO_LANE_VIEW_DIR)/$(LANE)_slow.lib
ECO_LIBS_typical := $(LIBS_TT) $(MACRO_LIBS) $(ECO_LANE_VIEW_DIR)/$(LANE)_typical.lib
ECO_LIBS_fast := $(LIBS_FF) $(MACRO_LIBS) $(ECO_LANE_VIEW_DIR)/$(LANE)_fast.lib

# changed netlist
# Netlist edits keep the function, so sign-off compares the ECO's layout
# with the base's own synthesis. An RTL patch is synthesized as the top is,
# and sign-off then takes that netlist and the patched design description.
ECO_CHANGED := $(ECO_TOP_DIR)/changed.v
ECO_SRC_DIR := $(ECO_DIR)/src

# The repository's own RTL is synthesized for every ECO folder that names
# it, so that the synthesis needs no routed base and CI can judge it.
# eco-rtl-synthesis NAME
define eco-rtl-synthesis
ECO_DESIGN_$(1) := $$(shell $$(PYTHON) scripts/eco_design.py eco/$(1)/rtl.toml)
ECO_SYNTH_ENV_$(1) = $$(TOP_SYNTH_ENV) SYNTH_NETLIST=$$(ECO_ROOT)/$(1)/$$(TOP_NAME)/changed.v \
  SYNTH_REPORTS=$$(ECO_ROOT)/$(1)/$$(TOP_NAME)/reports/synth SYNTH_STAGES=$$(ECO_ROOT)/$(1)/$$(TOP_NAME)/synth_stages \
  SYNTH_SOURCES="$$(shell $$(PYTHON) scripts/design_files.py $$(ECO_DESIGN_$(1)))"

$$(ECO_ROOT)/$(1)/$$(TOP_NAME)/stamps/synth $$(ECO_ROOT)/$(1)/$$(TOP_NAME)/changed.v: private THREADS = $$(TOP_THREADS)

$$(ECO_ROOT)/$(1)/$$(TOP_NAME)/stamps/synth: eco/$(1)/rtl.toml scripts/eco_design.py $$(ECO_DESIGN_$(1)) \
    $$(shell $$(PYTHON) scripts/design_files.py $$(ECO_DESIGN_$(1))) $$(TOP_SDC_COMPUTE) $$(TOP_SDC_SOURCES) \
    $$(SYNTH_SCRIPT) FORCE
	@test -n "$$(ECO_DESIGN_$(1))" || { echo "FAIL eco $(1): eco/$(1)/rtl.toml names no design description"; exit 1; }
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^) -- $$(ECO_SYNTH_ENV_$(1))

$$(ECO_ROOT)/$(1)/$$(TOP_NAME)/changed.v: $$(ECO_ROOT)/$(1)/$$(TOP_NAME)/stamps/synth
	@echo "eco $(1): synthesis of $$(ECO_DESIGN_$(1))"
	@mkdir -p $$(ECO_ROOT)/$(1)/$$(TOP_NAME)/logs
	@$$(ECO_SYNTH_ENV_$(1)) $$(SYNTH_RUN) > $$(ECO_ROOT)/$(1)/$$(TOP_NAME)/logs/synth.log 2>&1
	@$$(CHECK_LOG) $$(ECO_ROOT)/$(1)/$$(TOP_NAME)/logs/synth.log
endef
$(foreach name,$(patsubst eco/%/rtl.toml,%,$(wildcard eco/*/rtl.toml)),$(eval $(call eco-rtl-synthesis,$(name))))

ifneq ($(ECO_RTL_DESIGN),)
ECO_SIGNOFF_SYNTH := $(ECO_CHANGED)
ECO_SIGNOFF_DESIGN := $(ECO_DESIGN_$(ECO))
ECO_MATCH :=
else ifneq ($(ECO_EDITS),)
ECO_SIGNOFF_SYNTH := $(ECO_BASE_TOP_DIR)/synth.v
ECO_SIGNOFF_DESIGN := $(TOP_DESIGN)
ECO_MATCH :=

$(ECO_CHANGED): $(ECO_EDITS) $(ECO_BASE_TOP_DIR)/synth.v scripts/eco_edit.py scripts/netlist.py | eco-name
	@echo "eco $(ECO): changed netlist from $(ECO_EDITS)"
	@mkdir -p $(ECO_TOP_DIR)/logs
	@$(PYTHON) scripts/eco_edit.py $(ECO_EDITS) $(ECO_BASE_TOP_DIR)/synth.v $@ --top $(TOP) \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) > $(ECO_TOP_DIR)/logs/edit.log 2>&1 \
	  || { rm -f $@; cat $(ECO_TOP_DIR)/logs/edit.log; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/logs/edit.log
else
ECO_SIGNOFF_SYNTH := $(ECO_CHANGED)
ECO_SIGNOFF_DESIGN := $(ECO_SRC_DIR)/design.json
# A resynthesized netlist keeps little of the base's structure: after a
# one-line change of the register block, 850 of 4,482 endpoints had other
# cones, in every module. Endpoints and nets that agree with the base on
# every random pattern are then taken as equal, and sign-off's equivalence
# check proves it. A patch whose settings.mk sets ECO_SYNTHESIS := top is
# synthesized as the top is and matched by structure and proof instead.
ECO_MATCH = $(if $(filter top,$(ECO_SYNTHESIS)),,--match-by-simulation)

# The design description is copied with its RTL and bench paths moved into
# the copy, so that the patch can change any of them.
$(ECO_SRC_DIR)/design.json: $(ECO_RTL_PATCH) $(TOP_DESIGN) $(TOP_RTL) $(wildcard tb/*) | eco-name
	@echo "eco $(ECO): RTL with $(ECO_RTL_PATCH)"
	@rm -rf $(ECO_SRC_DIR)
	@mkdir -p $(ECO_SRC_DIR)
	@cp -r rtl tb $(ECO_SRC_DIR)/
	@patch -p1 -d $(ECO_SRC_DIR) < $(ECO_RTL_PATCH) > $(ECO_DIR)/patch_rtl.log 2>&1 \
	  || { cat $(ECO_DIR)/patch_rtl.log; exit 1; }
	@sed -E 's#"(rtl|tb)/#"$(ECO_SRC_DIR)/\1/#g' $(TOP_DESIGN) > $@

# Synthesis takes only the logic cells that spares have, so that a changed
# cone can go onto spares as it stands. A change that keeps every cell but
# a tie's master, such as a revision, is synthesized with the top's own
# cells, so that most of its cones keep the base's structure.
ECO_SPARE_DONT_USE = $$($(PYTHON) scripts/eco_cells.py $(filter %_L_1x_220121a.lef,$(CELL_LEFS)))
ECO_SYNTH_ENV = $(TOP_SYNTH_ENV) SYNTH_NETLIST=$(ECO_CHANGED) SYNTH_REPORTS=$(ECO_TOP_DIR)/reports/synth \
  SYNTH_STAGES=$(ECO_TOP_DIR)/synth_stages \
  SYNTH_SOURCES="$$($(PYTHON) scripts/design_files.py $(ECO_SRC_DIR)/design.json)" \
  SYNTH_DONT_USE="$(DONT_USE) $(if $(filter top,$(ECO_SYNTHESIS)),,$(ECO_SPARE_DONT_USE))"

$(ECO_CHANGED): $(ECO_SRC_DIR)/design.json $(SYNTH_SCRIPT) $(TOP_SDC_SOURCES) scripts/eco_cells.py \
    $(wildcard $(ECO_SOURCE)/settings.mk)
	@echo "eco $(ECO): synthesis of the changed RTL"
	@mkdir -p $(ECO_TOP_DIR)/logs
	@$(ECO_SYNTH_ENV) $(SYNTH_RUN) > $(ECO_TOP_DIR)/logs/synth.log 2>&1
	@$(CHECK_LOG) $(ECO_TOP_DIR)/logs/synth.log
endif

eco-netlist-top: $(ECO_CHANGED)

# patch
# Registers, macro inputs and output ports are compared by cone. The scan
# chains exist only in the layout, so their ports and the lanes' scan inputs
# are left out. A gate goes on a spare at most ECO_SPARE_REACH um from the
# centroid of what it connects.
ECO_SKIP := scan_out* */scan_in*
ECO_SPARE_REACH := 50
ECO_PATCH_FLAGS :=
ECO_SYNTHESIS := spares
# A tie cell whose master flips between high and low in the changed netlist
# hands its loads to the nearest tie of the new value among these.
ECO_TIE_POOL := u_regs.u_revision.*
-include $(ECO_SOURCE)/settings.mk
ECO_PATCH := $(ECO_TOP_DIR)/patch.tsv
ECO_PATCH_ARGS = --top $(TOP) --base $(ECO_BASE_TOP_DIR)/final.v --base-synth $(ECO_BASE_TOP_DIR)/synth.v \
  --def $(ECO_BASE_TOP_DIR)/final.def $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
  $(foreach lib,$(LIBS_SS),--liberty $(lib)) $(foreach pattern,$(ECO_SKIP),--skip '$(pattern)') \
  --reach $(ECO_SPARE_REACH) --tie-pool '$(ECO_TIE_POOL)' $(ECO_MATCH)

$(ECO_TOP_DIR)/stamps/patch: $(ECO_CHANGED) $(ECO_BASE_TOP_DIR)/final.v $(ECO_BASE_TOP_DIR)/synth.v \
    $(ECO_BASE_TOP_DIR)/final.def scripts/eco_patch.py scripts/netlist.py FORCE | eco-name
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(ECO_PATCH_ARGS) $(ECO_PATCH_FLAGS)

$(ECO_PATCH): $(ECO_TOP_DIR)/stamps/patch
	@echo "eco $(ECO): patch"
	@$(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) $(ECO_PATCH_FLAGS) --changed $(ECO_CHANGED) --out $(ECO_TOP_DIR) \
	  > $(ECO_TOP_DIR)/logs/patch.log 2>&1 || { cat $(ECO_TOP_DIR)/logs/patch.log; exit 1; }
	@cat $(ECO_TOP_DIR)/logs/patch.log

eco-patch-top: $(ECO_PATCH)

# layout
# The touched nets keep the wires that still join the pins they keep, and a
# scratch session routes only their new branches, with every other net held
# as it stands. The branches take the lowest top layer of ECO_BRANCH_TOPS
# that routes clean, one session for each try, and the log of the try that
# passed is checked. The base's routed database then takes the patch and
# the touched nets' wiring, and the other nets must keep every wire.
ECO_BRANCH_BOTTOM := M2
ECO_BRANCH_TOPS := M3 M4 M5 M6 M7
# A branch that cannot end clean on its anchor pin, among the held wires of
# its neighbours, is routed again to the next kept pin of its net, up to
# twice for each top layer.
ECO_ANCHOR_ROUNDS := 1 2 3
ECO_TOP_REPORTS = $(ECO_TOP_DIR)/reports
ECO_WIRING_DIR := $(ECO_TOP_DIR)/wiring
ECO_WIRE_LEFS = $(foreach lef,$(TECH_LEF) $(ECO_LEFS),--lef $(lef))
ECO_WIRE_ARGS = --def $(ECO_BASE_TOP_DIR)/final.def $(ECO_WIRE_LEFS)
ECO_PNR_ENV = $(TOP_PNR_ENV) $(TOP_SCAN_ENV) $(TOP_SCENE_ENV) $(TOP_ROUTE_ENV) \
  LIBS="$(ECO_LIBS_slow)" FAST_LIBS="$(ECO_LIBS_fast)" EXTRA_LEFS="$(MACRO_LEFS) $(ECO_LANE_LEF)" \
  REPORT_DIR=$(ECO_TOP_DIR)/reports

$(ECO_TOP_DIR)/stamps/layout: $(ECO_PATCH) $(ECO_BASE_TOP_DIR)/final.odb $(ECO_BASE_TOP_DIR)/final.def \
    flow/eco.tcl flow/eco_route.tcl flow/eco_wiring.tcl scripts/eco_wires.py flow/adare_wpc/open_scenes.tcl \
    flow/common/checks.tcl $(PNR_HOOKS) $(ECO_HOOKS) $(TOP_SDC_SOURCES) FORCE | eco-name
	@$(STAMP) $@ $(filter-out FORCE,$^) -- $(ECO_PNR_ENV) $(ECO_BRANCH_BOTTOM) $(ECO_BRANCH_TOPS) $(ECO_ANCHOR_ROUNDS)

$(ECO_TOP_DIR)/final.odb: $(ECO_TOP_DIR)/stamps/layout
	@echo "eco $(ECO): layout"
	@mkdir -p $(ECO_TOP_DIR)/reports $(ECO_WIRING_DIR)
	@rm -f $(ECO_WIRING_DIR)/routed.def $(ECO_WIRING_DIR)/ranks.txt $(ECO_TOP_DIR)/logs/branches_*.log
	@for top in $(ECO_BRANCH_TOPS); do \
	  for round in $(ECO_ANCHOR_ROUNDS); do \
	    $(PYTHON) scripts/eco_wires.py prune $(ECO_WIRE_ARGS) --patch $(ECO_PATCH) --ranks $(ECO_WIRING_DIR)/ranks.txt \
	      $(ECO_WIRING_DIR)/kept.txt > $(ECO_TOP_DIR)/logs/wires_prune.log 2>&1 \
	      || { cat $(ECO_TOP_DIR)/logs/wires_prune.log; exit 1; }; \
	    rm -f $(ECO_TOP_REPORTS)/eco_branch_faults.txt; \
	    $(ECO_PNR_ENV) OPEN_SCRIPT=flow/adare_wpc/open_scenes.tcl INPUT_DB=$(ECO_BASE_TOP_DIR)/final.odb \
	      PATCH=$(ECO_PATCH) ECO_HOOKS=$(ECO_HOOKS) BRANCH_LAYERS=$(ECO_BRANCH_BOTTOM)-$$top \
	      KEPT_WIRING=$(ECO_WIRING_DIR)/kept.txt ROUTED_DEF=$(ECO_WIRING_DIR)/routed.def \
	      $(PNR_RUN) flow/eco_route.tcl > $(ECO_TOP_DIR)/logs/branches_$$top.$$round.log 2>&1 \
	      && { echo "eco $(ECO): new branches routed on $(ECO_BRANCH_BOTTOM) to $$top, anchor round $$round"; \
	           cp $(ECO_TOP_DIR)/logs/branches_$$top.$$round.log $(ECO_TOP_DIR)/logs/branches.log; break 2; }; \
	    echo "eco $(ECO): new branches on $(ECO_BRANCH_BOTTOM) to $$top, anchor round $$round: $$(tail -1 $(ECO_TOP_DIR)/logs/branches_$$top.$$round.log)"; \
	    test -s $(ECO_TOP_REPORTS)/eco_branch_faults.txt || break; \
	    $(PYTHON) scripts/eco_wires.py bump --faults $(ECO_TOP_REPORTS)/eco_branch_faults.txt --kept $(ECO_WIRING_DIR)/kept.txt \
	      --ranks $(ECO_WIRING_DIR)/ranks.txt $(ECO_WIRING_DIR)/ranks.txt || break; \
	  done; \
	  rm -f $(ECO_WIRING_DIR)/ranks.txt $(ECO_TOP_REPORTS)/eco_branch_faults.txt; \
	done
	@tail -1 $(ECO_TOP_DIR)/logs/wires_prune.log
	@test -f $(ECO_WIRING_DIR)/routed.def || { rm -f $@; echo "FAIL eco: the new branches do not route"; exit 1; }
	@$(PYTHON) scripts/check_log.py $(ECO_BRANCH_LOG_RULES) $(LOG_RULES) $(ECO_TOP_DIR)/logs/branches.log
	@$(PYTHON) scripts/eco_wires.py extract --def $(ECO_WIRING_DIR)/routed.def $(ECO_WIRE_LEFS) --kept $(ECO_WIRING_DIR)/kept.txt \
	  $(ECO_WIRING_DIR)/routed.txt || { rm -f $@; exit 1; }
	@$(ECO_PNR_ENV) OPEN_SCRIPT=flow/adare_wpc/open_scenes.tcl INPUT_DB=$(ECO_BASE_TOP_DIR)/final.odb \
	  OUTPUT_DB=$@ PATCH=$(ECO_PATCH) ROUTED_WIRING=$(ECO_WIRING_DIR)/routed.txt ECO_HOOKS=$(ECO_HOOKS) \
	  $(PNR_RUN) flow/eco.tcl > $(ECO_TOP_DIR)/logs/layout.log 2>&1 \
	  || { rm -f $@; tail -5 $(ECO_TOP_DIR)/logs/layout.log; exit 1; }
	@$(CHECK_LOG) $(ECO_TOP_DIR)/logs/layout.log
	@$(PYTHON) scripts/eco_wires.py check $(ECO_WIRE_ARGS) --kept $(ECO_WIRING_DIR)/kept.txt $(ECO_TOP_DIR)/final.def \
	  > $(ECO_TOP_DIR)/logs/wires_check.log 2>&1 || { rm -f $@; cat $(ECO_TOP_DIR)/logs/wires_check.log; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/logs/wires_check.log

eco-layout-top: $(ECO_TOP_DIR)/final.odb

# GDS, with the base's lane
$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.odb flow/adare_wpc/merge_gds.py $(ECO_BASE_LANE_DIR)/final.gds
	@echo "eco $(ECO): GDS"
	@$(TOP_GDS_PYTHON) flow/adare_wpc/merge_gds.py $(ECO_TOP_DIR)/final.def $(TOP_LYT) $@ \
	  $(foreach lef,$(TECH_LEF) $(ECO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(TOP_CELL_GDS),--gds $(gds)) --block $(LANE)=$(ECO_BASE_LANE_DIR)/final.gds \
	  $(foreach box,$(TOP_BLACK_BOXES),--black-box $(box)) > $(ECO_TOP_DIR)/logs/gds.log 2>&1 \
	  || { rm -f $@; tail -3 $(ECO_TOP_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/logs/gds.log

# parasitics as sign-off extracts them, of the ECO and of its base
$(ECO_TOP_DIR)/final.spef: $(ECO_TOP_DIR)/final.odb flow/common/extract_spef.tcl
	$(call extract-spef,$(TOP),$(ECO_TOP_DIR)/final.def,$@,$(MACRO_LEFS) $(ECO_LANE_LEF),$(ECO_TOP_DIR)/logs/final_spef.log)

$(ECO_DIR)/base.spef: $(ECO_BASE_TOP_DIR)/final.odb flow/common/extract_spef.tcl | eco-name
	@mkdir -p $(ECO_TOP_DIR)/logs
	$(call extract-spef,$(TOP),$(ECO_BASE_TOP_DIR)/final.def,$@,$(MACRO_LEFS) $(ECO_LANE_LEF),$(ECO_TOP_DIR)/logs/base_spef.log)

# routed timing in each mode, of the ECO and of its base, by the flow's own report
# eco-timing-rule NAME,DB,DIR,SPEF
define eco-timing-rule
$(3)/summary_final_%.txt: $(2) $(4) flow/adare_wpc/final_report.tcl constraints/adare_wpc_%.sdc
	$$(call final-timing,$$(ECO_PNR_ENV),$(2),$(4),$(3),$$*,$(ECO_TOP_DIR)/logs,$(1)_timing)
endef
$(eval $(call eco-timing-rule,eco,$(ECO_TOP_DIR)/final.odb,$(ECO_TOP_DIR)/reports,$(ECO_TOP_DIR)/final.spef))
$(eval $(call eco-timing-rule,base,$(ECO_BASE_TOP_DIR)/final.odb,$(ECO_DIR)/base_reports,$(ECO_DIR)/base.spef))

# slack at the changed endpoints, in the base and after the ECO
# eco-endpoint-rule NAME,DB,REPORT
define eco-endpoint-rule
$(3): $(2) $(ECO_PATCH) flow/eco_endpoints.tcl flow/adare_wpc/open_scenes.tcl
	@mkdir -p $$(dir $(3)) $(ECO_TOP_DIR)/logs
	@$$(ECO_PNR_ENV) OPEN_SCRIPT=flow/adare_wpc/open_scenes.tcl RC_RULES=$(RC_RULES) INPUT_DB=$(2) \
	  ENDPOINTS=$(ECO_TOP_DIR)/endpoints.txt ENDPOINT_REPORT=$(3) \
	  $$(PNR_RUN) flow/eco_endpoints.tcl > $(ECO_TOP_DIR)/logs/$(1)_endpoints.log 2>&1 \
	  || { rm -f $(3); tail -5 $(ECO_TOP_DIR)/logs/$(1)_endpoints.log; exit 1; }
	@$$(CHECK_LOG) $(ECO_TOP_DIR)/logs/$(1)_endpoints.log
endef
$(eval $(call eco-endpoint-rule,base,$(ECO_BASE_TOP_DIR)/final.odb,$(ECO_DIR)/base_reports/endpoints.txt))
$(eval $(call eco-endpoint-rule,eco,$(ECO_TOP_DIR)/final.odb,$(ECO_TOP_DIR)/reports/endpoints.txt))

# hand-off views: abstract and Liberty at each corner, and parasitics with
# the final netlist at each corner, as the base's own
ECO_VIEW_DIR := $(ECO_TOP_DIR)/views
ECO_PARASITICS_DIR := $(ECO_TOP_DIR)/parasitics
ECO_VIEW_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_VIEW_DIR)/$(TOP_NAME)_$(corner).lib)
ECO_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_PARASITICS_DIR)/$(TOP_NAME)_$(corner).spef)

$(ECO_VIEW_LIBS): $(ECO_VIEW_DIR)/$(TOP_NAME)_%.lib: $(ECO_TOP_DIR)/final.odb flow/adare_wpc/views.tcl $(PNR_HOOKS) $(TOP_SDC_SOURCES)
	@echo "eco $(ECO): $* view"
	@mkdir -p $(ECO_VIEW_DIR) $(ECO_TOP_DIR)/logs
	@LIBS="$(ECO_LIBS_$*)" INPUT_DB=$(ECO_TOP_DIR)/final.odb SDC=$(TOP_SDC_COMPUTE) SIGNOFF_MODE=compute \
	  SKIP_PORT_DRIVERS=1 RC_SETTINGS=$(RC_SETTINGS) RC_RULES=$(RC_RULES) CORNER=$* VIEW_LIB=$@ LAYOUT_HOOKS=$(PNR_HOOKS) \
	  $(if $(filter slow,$*),VIEW_LEF=$(ECO_VIEW_DIR)/$(TOP_NAME).lef) \
	  $(PNR_RUN) flow/adare_wpc/views.tcl > $(ECO_TOP_DIR)/logs/view_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(ECO_TOP_DIR)/logs/view_$*.log; exit 1; }
	@$(CHECK_LOG) $(ECO_TOP_DIR)/logs/view_$*.log

$(ECO_VIEW_DIR)/$(TOP_NAME).lef: $(ECO_VIEW_DIR)/$(TOP_NAME)_slow.lib

# The netlist of each corner comes with its SPEF, so the hand-off can ask
# for either.
$(ECO_PARASITICS_DIR)/$(TOP_NAME)_%.spef $(ECO_PARASITICS_DIR)/$(TOP_NAME)_%.v: $(ECO_TOP_DIR)/final.odb scripts/layout_views.tcl
	@echo "eco $(ECO): parasitics at the $* corner"
	@mkdir -p $(ECO_PARASITICS_DIR) $(ECO_TOP_DIR)/logs
	@LEFS="$(TECH_LEF) $(ECO_LEFS)" LIBS="$(ECO_LIBS_$*)" DEF=$(ECO_TOP_DIR)/final.def RC_SETTINGS=$(RC_SETTINGS) \
	  EXTRACTION_RULES=$(RC_RULES) SPEF=$(ECO_PARASITICS_DIR)/$(TOP_NAME)_$*.spef NETLIST=$(ECO_PARASITICS_DIR)/$(TOP_NAME)_$*.v \
	  $(PNR_RUN) scripts/layout_views.tcl > $(ECO_TOP_DIR)/logs/parasitics_$*.log 2>&1 \
	  || { rm -f $(ECO_PARASITICS_DIR)/$(TOP_NAME)_$*.spef; tail -5 $(ECO_TOP_DIR)/logs/parasitics_$*.log; exit 1; }
	@$(CHECK_LOG) $(ECO_TOP_DIR)/logs/parasitics_$*.log

eco-views-top: $(ECO_VIEW_DIR)/$(TOP_NAME).lef $(ECO_VIEW_LIBS) $(ECO_SPEFS)

# report
ECO_REPORT := $(ECO_TOP_DIR)/eco_report.txt
ECO_TIMING_ARGS = $(foreach mode,$(TOP_MODES),--timing \
  $(mode):$(ECO_DIR)/base_reports/summary_final_$(mode).txt:$(ECO_TOP_DIR)/reports/summary_final_$(mode).txt)

$(ECO_REPORT): $(ECO_TOP_DIR)/final.odb $(ECO_BASE_TOP_DIR)/final.def scripts/eco_report.py \
    $(foreach mode,$(TOP_MODES),$(ECO_DIR)/base_reports/summary_final_$(mode).txt $(ECO_TOP_DIR)/reports/summary_final_$(mode).txt) \
    $(ECO_DIR)/base_reports/endpoints.txt $(ECO_TOP_DIR)/reports/endpoints.txt
	@$(PYTHON) scripts/eco_report.py --top $(TOP) --title "ECO $(ECO) of $(TOP_NAME)" \
	  --base-def $(ECO_BASE_TOP_DIR)/final.def --eco-def $(ECO_TOP_DIR)/final.def \
	  --eco-netlist $(ECO_TOP_DIR)/final.v --tech-lef $(TECH_LEF) $(foreach lef,$(ECO_LEFS),--lef $(lef)) \
	  --touched $(ECO_TOP_DIR)/reports/eco_touched_nets.txt $(ECO_TIMING_ARGS) \
	  --endpoints $(ECO_DIR)/base_reports/endpoints.txt $(ECO_TOP_DIR)/reports/endpoints.txt $@

eco-report-top: $(ECO_REPORT)
	@cat $<

# GDS XOR against the base
# Every GDS layer that differs from the base's is named, and the metal and
# via layers among them must be those that the report gives.
ECO_XOR := $(ECO_TOP_DIR)/gds_xor.txt

.PHONY: eco-xor-top eco-xor-bad

$(ECO_XOR): $(ECO_TOP_DIR)/final.gds $(ECO_BASE_TOP_DIR)/final.gds $(ECO_REPORT) $(TOP_LYT) scripts/gds_xor.py
	@echo "eco $(ECO): GDS XOR against the base"
	@$(TOP_GDS_PYTHON) scripts/gds_xor.py $(ECO_BASE_TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.gds $(TOP_LYT) \
	  $(ECO_REPORT) $@ --threads $(THREADS) > $(ECO_TOP_DIR)/logs/gds_xor.log 2>&1 \
	  || { rm -f $@; cat $(ECO_TOP_DIR)/logs/gds_xor.log; exit 1; }
	@cat $(ECO_TOP_DIR)/logs/gds_xor.log

eco-xor-top: $(ECO_XOR)

eco-top: $(ECO_REPORT) $(ECO_TOP_DIR)/final.gds $(ECO_XOR) eco-views-top
	@echo "eco $(ECO): $(ECO_TOP_DIR)"

# The wiring check must refuse the ECO's DEF with one wire of an untouched
# net taken off, and the XOR the ECO's GDS with one box more, outside the
# die, on a metal that the report leaves unchanged.
ECO_XOR_BAD_DIR := $(ECO_ROOT)/bad/xor

eco-xor-bad: $(ECO_TOP_DIR)/final.gds $(ECO_REPORT) scripts/gds_xor.py tests/cases/gds_extra_shape.py \
    scripts/eco_wires.py tests/cases/eco_moved_wire.py
	@mkdir -p $(ECO_XOR_BAD_DIR)
	@$(PYTHON) tests/cases/eco_moved_wire.py $(ECO_TOP_DIR)/final.def $(ECO_WIRING_DIR)/kept.txt \
	  $(ECO_XOR_BAD_DIR)/moved_wire.def
	@$(call expect-failure,$(ECO_XOR_BAD_DIR)/moved_wire.log,$(PYTHON) scripts/eco_wires.py check $(ECO_WIRE_ARGS) \
	  --kept $(ECO_WIRING_DIR)/kept.txt $(ECO_XOR_BAD_DIR)/moved_wire.def,^FAIL eco wires: 1 nets break the hold)
	@$(TOP_GDS_PYTHON) tests/cases/gds_extra_shape.py $(ECO_TOP_DIR)/final.gds $(TOP_LYT) $(ECO_REPORT) \
	  $(ECO_XOR_BAD_DIR)/extra_shape.gds
	@$(call expect-failure,$(ECO_XOR_BAD_DIR)/extra_shape.log,$(TOP_GDS_PYTHON) scripts/gds_xor.py \
	  $(ECO_BASE_TOP_DIR)/final.gds $(ECO_XOR_BAD_DIR)/extra_shape.gds $(TOP_LYT) $(ECO_REPORT) \
	  $(ECO_XOR_BAD_DIR)/gds_xor.txt --threads $(THREADS),^FAIL gds xor: M[0-9]+ differ but the report names none)

# sign-off of the ECO, in a folder of its own
# The configuration takes the ECO's name and base as variables, and the
# reference netlist and design description that the kind of change gives.
# Each ECO has a row of its own in runs/signoff.csv, which
# ECO_SIGNOFF_FLAGS=--record writes.
ECO_SIGNOFF_DIR ?= $(ECO_DIR)/signoff
ECO_SIGNOFF_FLAGS ?=
ECO_SIGNOFF_VARS = -D eco=$(ECO) -D base=$(ECO_BASE) -D synth=$(ECO_SIGNOFF_SYNTH) -D design=$(ECO_SIGNOFF_DESIGN)

$(ECO_TOP_DIR)/signoff.txt: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/final.odb signoff/$(TOP_NAME)_eco.toml \
    signoff/$(TOP_NAME).limits.toml | eco-name
	@echo "eco $(ECO): sign-off"
	@rm -f $@
	@signoff run -j $(TOP_SIGNOFF_JOBS) signoff/$(TOP_NAME)_eco.toml $(ECO_SIGNOFF_VARS) --out $(ECO_SIGNOFF_DIR) $(ECO_SIGNOFF_FLAGS) \
	  > $(ECO_TOP_DIR)/logs/signoff.log 2>&1 || { tail -3 $(ECO_TOP_DIR)/logs/signoff.log; exit 1; }
	@tail -1 $(ECO_TOP_DIR)/logs/signoff.log | tee $@

signoff-eco-top: $(ECO_TOP_DIR)/signoff.txt

# The patch builder must refuse a change that needs a function no spare
# has (an OR3 in front of a register), and its simulation must refuse a
# patch whose endpoint skips a gate of the ECO's own patch.
ECO_BAD_DIR := $(ECO_ROOT)/bad

eco-bad: $(ECO_PATCH) tests/cases/eco_no_spare.toml tests/cases/eco_wrong_patch.py
	@mkdir -p $(ECO_BAD_DIR)
	@$(PYTHON) scripts/eco_edit.py tests/cases/eco_no_spare.toml $(ECO_BASE_TOP_DIR)/synth.v \
	  $(ECO_BAD_DIR)/changed.v --top $(TOP) $(foreach lef,$(ECO_LEFS),--lef $(lef)) > $(ECO_BAD_DIR)/edit.log 2>&1
	@$(call expect-failure,$(ECO_BAD_DIR)/no_spare.log,$(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) \
	  --changed $(ECO_BAD_DIR)/changed.v --out $(ECO_BAD_DIR)/no_spare,^FAIL eco: no spare kind has the function OR3)
	@$(PYTHON) tests/cases/eco_wrong_patch.py $(ECO_PATCH) $(ECO_BAD_DIR)/wrong_patch.tsv
	@cp $(ECO_TOP_DIR)/registers.tsv $(ECO_BAD_DIR)/registers.tsv 2>/dev/null || true
	@$(call expect-failure,$(ECO_BAD_DIR)/wrong_patch.log,$(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) \
	  $(filter --rectify,$(ECO_PATCH_FLAGS)) --changed $(ECO_CHANGED) --out $(ECO_BAD_DIR)/wrong_patch \
	  --verify $(ECO_BAD_DIR)/wrong_patch.tsv,^FAIL eco: the patched base differs)

# The patch builder's proof must refuse the ECO's tie moves redirected onto
# a revision tie of the old value, and the builder must stop where the base
# has no revision tie of the new value left, here in a copy of its netlist
# with every revision tie turned low.
ECO_TIE_BAD_DIR := $(ECO_ROOT)/bad/tie

.PHONY: eco-tie-bad

eco-tie-bad: $(ECO_PATCH) tests/cases/eco_wrong_tie.py tests/cases/eco_ties_low.py
	@mkdir -p $(ECO_TIE_BAD_DIR)
	@$(PYTHON) tests/cases/eco_wrong_tie.py $(ECO_PATCH) $(ECO_BASE_TOP_DIR)/final.v $(ECO_TIE_BAD_DIR)/wrong_tie.tsv
	@$(call expect-failure,$(ECO_TIE_BAD_DIR)/wrong_tie.log,$(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) \
	  --changed $(ECO_CHANGED) --out $(ECO_TIE_BAD_DIR)/wrong_tie --verify $(ECO_TIE_BAD_DIR)/wrong_tie.tsv,^FAIL eco: the patched base differs from the changed netlist by proof)
	@$(PYTHON) tests/cases/eco_ties_low.py $(ECO_BASE_TOP_DIR)/final.v $(ECO_TIE_BAD_DIR)/ties_low.v
	@$(call expect-failure,$(ECO_TIE_BAD_DIR)/ties_low.log,$(PYTHON) scripts/eco_patch.py $(ECO_PATCH_ARGS) \
	  --base $(ECO_TIE_BAD_DIR)/ties_low.v --changed $(ECO_CHANGED) --out $(ECO_TIE_BAD_DIR)/ties_low,^FAIL eco: .* the base has no TIEHI cell among)

# revision rehearsal on the built base
# The scratch revision is made on the routed top as a release would make
# it, and its frozen, equivalence, DRC and slack checks are signed off; the
# rest of sign-off is left out, since the bench expects the released
# revision. Slack is judged because the moved bit makes a read-select arc
# live that the base's constant left untimed.
REHEARSAL_ECO := revision3

.PHONY: rehearse-revision

rehearse-revision:
	@$(MAKE) --no-print-directory ECO=$(REHEARSAL_ECO) eco-top eco-tie-bad
	@$(MAKE) --no-print-directory ECO=$(REHEARSAL_ECO) ECO_SIGNOFF_FLAGS="--only frozen,equiv,drc,slack" \
	  ECO_SIGNOFF_DIR=$(ECO_ROOT)/$(REHEARSAL_ECO)/signoff_rehearsal signoff-eco-top
