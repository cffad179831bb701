# =============================================================================
# Makefile
# Tests, implementation flow and sign-off of hibbing_etr
# =============================================================================

SHELL     := /bin/bash
PYTHON    := /usr/bin/python3
CONFIG    := signoff/hibbing_etr.toml
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

BUILD     := build/flow
RESULTS   := $(BUILD)/results/ihp-sg13g2/hibbing_etr/base
REPORTS   := $(BUILD)/reports/ihp-sg13g2/hibbing_etr/base
STAMPS    := $(BUILD)/stamps
RTL       := $(shell $(PYTHON) scripts/design_files.py --make)
KIT_LEF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
DIE_AREA  := $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)
RULES     := $(BUILD)/rules/hibbing_etr_rules.tcl

# Each stage reruns on a change of its own section of the flow settings
section = $(shell sed -n '/^\# $(1)/,/^\# $(2)/p' flow/config.mk | sha256sum | cut -c1-64)
SYNTH_SETTINGS := $(call section,Synthesis,Floorplan)
FLOOR_SETTINGS := $(call section,config.mk,Synthesis) $(call section,Floorplan,Placement)
PLACE_SETTINGS := $(call section,Placement,Clock tree)
CTS_SETTINGS   := $(call section,Clock tree,Routing)
ROUTE_SETTINGS := $(call section,Routing,ECO)
ECO_SETTINGS   := $(shell sed -n '/^\# ECO/,$$p' flow/config.mk | sha256sum | cut -c1-64)

# Checks of 'make test'
TEST_CHECKS  ?= lock,design,bench,mutants
SIGNOFF_JOBS ?= 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
       ETR_VERILOG_FILES="$(addprefix $(CURDIR)/,$(RTL))"

.PHONY: all test rules synth floorplan place cts grt route finish eco handoff handoff-views early check-floorplan \
        check-targets check-scan check-xprop check-proofs signoff design-files clean FORCE
all: place

# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------
test:
	$(PYTHON) -m pytest tests
	signoff run $(CONFIG) --only $(TEST_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/test

design-files:
	$(PYTHON) scripts/design_files.py --write

# -----------------------------------------------------------------------------
# Stage inputs by content: a stamp is rewritten only when its hash changes
# -----------------------------------------------------------------------------
FLOOR_TCL := flow/setup.tcl flow/tracks.tcl flow/layers.tcl flow/pins.tcl flow/floorplan.tcl \
             flow/macros.tcl flow/pdn.tcl flow/spares.tcl flow/grid_check.tcl
PLACE_TCL := flow/scan_seed.tcl flow/scan_stitch.tcl flow/padding.tcl flow/placed_report.tcl \
             flow/loop_place.tcl flow/loop_region.tcl flow/loop_legalize.tcl \
             flow/macro_pins.tcl flow/rebuffer.tcl flow/parasitics.tcl

$(STAMPS)/rules.sha: FORCE
	@$(PYTHON) scripts/stamp.py $@ scripts/gen_rules.py $(KIT_LEF)/sg13g2_tech.lef \
	  $(KIT_LEF)/sg13g2_stdcell.lef "=$(DIE_AREA)"
$(STAMPS)/synth.sha: FORCE
	@$(PYTHON) scripts/design_files.py --check
	@$(PYTHON) scripts/stamp.py $@ $(RTL) design.json constraints/func.sdc "=$(SYNTH_SETTINGS)"
$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha $(RULES) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMPS)/synth.sha $(RULES) $(FLOOR_TCL) "=$(FLOOR_SETTINGS)"
$(STAMPS)/place.sha: $(STAMPS)/floorplan.sha FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMPS)/floorplan.sha $(PLACE_TCL) "=$(PLACE_SETTINGS)"
$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMPS)/place.sha flow/clock_gates.tcl flow/rows.tcl flow/tree.tcl flow/clock.tcl \
	  flow/pre_route.tcl flow/rebuffer.tcl "=$(CTS_SETTINGS)"
$(STAMPS)/grt.sha: $(STAMPS)/cts.sha FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMPS)/cts.sha flow/layers.tcl flow/pre_route.tcl flow/routed_hold.tcl "=$(ROUTE_SETTINGS)"
$(STAMPS)/route.sha: $(STAMPS)/grt.sha FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMPS)/grt.sha
$(STAMPS)/finish.sha: $(STAMPS)/route.sha FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMPS)/route.sha
$(STAMPS)/eco.sha: $(STAMPS)/finish.sha FORCE
	@$(PYTHON) scripts/stamp.py $@ $(STAMPS)/finish.sha flow/setup.tcl flow/rows.tcl flow/eco.tcl flow/held.tcl flow/held_route.tcl flow/eco_figures.tcl \
	  flow/rebuffer.tcl flow/load_margin.tcl scripts/eco_met.py "=$(ECO_SETTINGS) $(ECO_ROUNDS)"

# -----------------------------------------------------------------------------
# Manufacturability rules from the kit
# -----------------------------------------------------------------------------
rules: $(RULES)
$(RULES): $(STAMPS)/rules.sha
	$(PYTHON) scripts/gen_rules.py --tech-lef $(KIT_LEF)/sg13g2_tech.lef \
	  --cell-lef $(KIT_LEF)/sg13g2_stdcell.lef --die "$(DIE_AREA)" \
	  --tcl $@ --figures $(BUILD)/rules/hibbing_etr_rules.json

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------
synth: $(BUILD)/synth.done
$(BUILD)/synth.done: $(STAMPS)/synth.sha
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

floorplan: $(BUILD)/floorplan.done
$(BUILD)/floorplan.done: $(BUILD)/synth.done $(STAMPS)/floorplan.sha
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

place: $(BUILD)/place.done
$(BUILD)/place.done: $(BUILD)/floorplan.done $(STAMPS)/place.sha
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

cts: $(BUILD)/cts.done
$(BUILD)/cts.done: $(BUILD)/place.done $(STAMPS)/cts.sha
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

grt: $(BUILD)/grt.done
$(BUILD)/grt.done: $(BUILD)/cts.done $(STAMPS)/grt.sha
	$(ORFS) clean_route
	$(ORFS) do-grt
	touch $@

route: $(BUILD)/route.done
$(BUILD)/route.done: $(BUILD)/grt.done $(STAMPS)/route.sha
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

finish: $(BUILD)/finish.done
$(BUILD)/finish.done: $(BUILD)/route.done $(STAMPS)/finish.sha
	$(ORFS) clean_finish
	$(ORFS) do-finish
	touch $@

# Timing ECO on the routed database, written as a flow variant of its own
ECO_RESULTS        := $(BUILD)/results/ihp-sg13g2/hibbing_etr/eco
ECO_REPORTS        := $(BUILD)/reports/ihp-sg13g2/hibbing_etr/eco
# The ECO times the routed database, and its report the result, with
# sign-off's own extraction
ECO_PARASITICS     := build/signoff/eco_parasitics
ECO_END_PARASITICS := build/signoff/eco_result_parasitics

$(ECO_PARASITICS)/report.json: $(BUILD)/finish.done
	signoff run $(CONFIG) --only parasitics -D variant=base -j $(SIGNOFF_JOBS) --out $(ECO_PARASITICS)

# The ECO runs in rounds. A round whose closing figures, with sign-off's
# extraction of its result, still miss timing or an electrical limit is
# followed by another on its result, up to ECO_ROUNDS. The ECO's estimate
# after its repair of the routed 228be0c read +0.008 ns at the slow corner,
# and the extraction of the routed result -0.003 ns (run record "Clock gate
# buffers facing their gates, held ECO route"). The second round of
# release 1.2 ended at -0.15 ps, so a third may follow (run record
# "Release 1.2: spare cells from an empty build").
ECO_ROUNDS ?= 3
# ECO_FIRST_ROUND=N resumes at round N on the ECO result as it stands
ECO_FIRST_ROUND ?= 1

eco: $(BUILD)/eco.done
$(BUILD)/eco.done: $(BUILD)/finish.done $(STAMPS)/eco.sha $(ECO_PARASITICS)/report.json
	@if [ $(ECO_FIRST_ROUND) = 1 ]; then \
	  rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(BUILD)/logs/ihp-sg13g2/hibbing_etr/eco; \
	else \
	  test -s $(ECO_RESULTS)/6_final.odb || { echo "eco: no ECO result to resume"; exit 1; }; \
	fi
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	@set -e; for round in $$(seq $(ECO_FIRST_ROUND) $(ECO_ROUNDS)); do \
	  if [ $$round = 1 ]; then \
	    variant=""; spef=$(ECO_PARASITICS); report=eco.rpt; stem=6_eco; figures=6_eco_figures; \
	  else \
	    variant=FLOW_VARIANT=eco; spef=$(ECO_END_PARASITICS); report=eco_$$round.rpt; \
	    stem=6_eco_$$round; figures=6_eco_figures_$$round; \
	  fi; \
	  echo "eco: round $$round on the $${variant:+ECO }result of $$spef"; \
	  $(ORFS) $$variant run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$$stem \
	    ECO_RESULT=$(CURDIR)/$(ECO_RESULTS)/6_1_fill.odb ECO_REPORT=$(CURDIR)/$(ECO_REPORTS)/$$report \
	    ECO_SPEF_DIR=$(CURDIR)/$$spef/parasitics; \
	  grep -Eq '^result +antenna_nets 0 +drc_violations 0 ' $(ECO_REPORTS)/$$report || \
	    { echo "eco: antenna or routing violations are left, see $(ECO_REPORTS)/$$report"; exit 1; }; \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc; \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds; \
	  signoff run $(CONFIG) --only parasitics -D variant=eco -j $(SIGNOFF_JOBS) --out $(ECO_END_PARASITICS); \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_figures.tcl RUN_LOG_NAME_STEM=$$figures \
	    ECO_REPORT=$(CURDIR)/$(ECO_REPORTS)/$$report ECO_SPEF_DIR=$(CURDIR)/$(ECO_END_PARASITICS)/parasitics; \
	  status=0; $(PYTHON) scripts/eco_met.py $(ECO_REPORTS)/$$report || status=$$?; \
	  if [ $$status = 2 ]; then exit 1; fi; \
	  if [ $$status = 0 ]; then break; fi; \
	done
	touch $@

# -----------------------------------------------------------------------------
# Checks on the placed design
# -----------------------------------------------------------------------------
early: $(BUILD)/place.done
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

check-floorplan: $(BUILD)/place.done
	$(PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --floorplan $(RESULTS)/2_floorplan.odb \
	  --rules $(BUILD)/rules/hibbing_etr_rules.json --config flow/config.mk \
	  --report $(REPORTS)/check_floorplan.txt

# Project checks that the sign-off command does not make: trunk share,
# reserved tracks, padding, port-register clocks, scan chains, unknown outputs
CHECKS    := build/checks
CHECK_ODB ?= $(ECO_RESULTS)/6_final.odb

check-targets: $(BUILD)/place.done
	$(PYTHON) scripts/measure_targets.py --odb $(CHECK_ODB) --floorplan $(RESULTS)/2_floorplan.odb \
	  --rules $(BUILD)/rules/hibbing_etr_rules.json --out $(CHECKS)/targets

check-scan: $(BUILD)/place.done
	$(PYTHON) scripts/scan_shift_sim.py --odb $(CHECK_ODB) --out $(CHECKS)/scan

check-xprop:
	bash scripts/xprop_sim.sh $(CHECKS)/xprop

# Record queue against its earlier form, on free pushes and on the bin
# control's, one-hot step against the step field, status counters against
# plain counts
check-proofs:
	@status=0; \
	for proof in queue push step_hot counters; do \
	  bash scripts/prove_bin_loop.sh $$proof none $(CHECKS)/proofs/$$proof || status=1; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Sign-off: the whole flow to GDS, every check, then the project's own
# -----------------------------------------------------------------------------
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/eco.done
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) check-floorplan check-targets check-scan check-xprop check-proofs

# Slews and loads above 90% of the standard cells' limits at each corner,
# on sign-off's extraction of the ECO result
ELECTRICAL_SHARE := 0.9
ELECTRICAL_MACROS := $(shell sed -n '/^MACROS/,/[^\\]$$/p' flow/config.mk | grep -o 'RM_[A-Za-z0-9_]*')

.PHONY: check-electrical
check-electrical:
	@test -n "$(ELECTRICAL_MACROS)" || { echo "FAIL electrical_margin: no MACROS in flow/config.mk"; exit 1; }
	@mkdir -p $(CHECKS)/electrical
	@status=0; \
	for pair in slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C; do \
	  corner=$${pair%%:*}; macro_corner=$${pair##*:}; \
	  libs="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib"; \
	  for macro in $(ELECTRICAL_MACROS); do \
	    libs="$$libs $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$${macro}_$$macro_corner.lib"; \
	  done; \
	  ETR_ODB=$(CHECK_ODB) ETR_LIBS="$$libs" ETR_SDC=constraints/func.sdc \
	  ETR_SPEF=$(ECO_END_PARASITICS)/parasitics/$$corner.spef ETR_SHARE=$(ELECTRICAL_SHARE) \
	  ETR_OUT=$(CHECKS)/electrical/$$corner.rpt \
	  openroad -no_init -exit -threads 4 scripts/electrical_margin.tcl > $(CHECKS)/electrical/$$corner.log 2>&1; \
	  line=$$(grep '^electrical_margin ' $(CHECKS)/electrical/$$corner.log); \
	  if [ -z "$$line" ]; then \
	    echo "FAIL electrical_margin $$corner: no result, see $(CHECKS)/electrical/$$corner.log"; status=1; \
	  elif echo "$$line" | grep -q ' slew_over 0 load_over 0$$'; then \
	    echo "PASS $$line $$corner"; \
	  else \
	    echo "FAIL $$line $$corner, see $(CHECKS)/electrical/$$corner.rpt"; status=1; \
	  fi; \
	done; \
	exit $$status

# The kit's extra DRC rules on the ECO GDS as it stands, which the main
# configuration leaves out as a release does
EXTRA_RULES_CONFIG := signoff/hibbing_etr_extra.toml

.PHONY: check-extra-rules
check-extra-rules:
	signoff run $(EXTRA_RULES_CONFIG) --only drc -j $(SIGNOFF_JOBS) --out build/signoff/extra_rules

# -----------------------------------------------------------------------------
# Hand-off views of the final database
# -----------------------------------------------------------------------------
HANDOFF            := build/handoff
HANDOFF_THREADS    ?= 4
HANDOFF_ODB        := $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS        := $(ECO_RESULTS)/6_final.gds

handoff: $(BUILD)/eco.done
	$(MAKE) --no-print-directory handoff-views

# Views of the ECO database as it stands, without running the flow again.
# The SPEF views are the ECO stage's closing extraction of that database
# by sign-off. The inputs are checked first, since a missing database
# otherwise fails far from its cause.
handoff-views:
	@for path in $(HANDOFF_ODB) $(HANDOFF_GDS) $(RULES) $(ECO_END_PARASITICS)/report.json; do \
	  test -s $$path || { echo "handoff: no $$path, run make eco first" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	$(PYTHON) scripts/handoff.py --config $(CONFIG) --odb $(HANDOFF_ODB) \
	  --gds $(HANDOFF_GDS) --parasitics $(ECO_END_PARASITICS) --rules $(RULES) \
	  --platform $(FLOW_HOME)/platforms/ihp-sg13g2 --pdk-root $(PDK_ROOT) \
	  --signoff-report build/signoff/hibbing_etr/report.json --threads $(HANDOFF_THREADS) --out $(HANDOFF)

clean:
	rm -rf $(BUILD) build/signoff
