# ============================================================================
# Makefile                 Implementation flow of the ohp block
# ============================================================================

DESIGN   := ohp
BUILD    := build/$(DESIGN)
LOGS     := $(BUILD)/logs
OPENROAD := openroad -no_init -exit

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

SETUP    := flow/setup.tcl
SCHEDULE := flow/skew_schedule.csv
SDC      := constraints/ohp_func.sdc constraints/ohp_common.sdc

# One stage: its log, and the log's tail on failure. A stage that reads the
# SDC also fails on a constraint that matches nothing.
define stage
	@mkdir -p $(LOGS)
	@echo "$(2)"
	@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

define sdc_matched
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(LOGS)/$(1).log
endef

.PHONY: synth floorplan pdn place ci-place cts groute route finish eco views views-readback signoff own-checks own-checks-bad picture-route ci picture clean

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pins.odb
pdn:       $(BUILD)/2_4_pdn.odb
place:     $(BUILD)/3_place.odb
ci-place:  $(BUILD)/3_place_gp.odb $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
groute:    $(BUILD)/5_1_grt.odb
route:     $(BUILD)/5_route.odb
finish:    $(BUILD)/6_final.odb
eco:       $(BUILD)/7_eco.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/1_synth.v: $(RTL_FILES) design.json flow/synth.tcl $(SETUP)
	$(call stage,yosys -c flow/synth.tcl,1_synth)

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------

$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(SETUP)
	$(call stage,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_floorplan.odb flow/macros.tcl $(SETUP)
	$(call stage,$(OPENROAD) flow/macros.tcl,2_2_macros)

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb flow/pins.tcl $(SETUP)
	$(call stage,$(OPENROAD) flow/pins.tcl,2_3_pins)

$(BUILD)/2_4_pdn.odb: $(BUILD)/2_3_pins.odb flow/pdn.tcl $(SETUP)
	$(call stage,$(OPENROAD) flow/pdn.tcl,2_4_pdn)

$(BUILD)/2_5_scan.odb: $(BUILD)/2_4_pdn.odb flow/scan_replace.tcl $(SETUP)
	$(call stage,$(OPENROAD) flow/scan_replace.tcl,2_5_scan)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(BUILD)/3_place_gp.odb: $(BUILD)/2_5_scan.odb flow/global_place.tcl $(SETUP) $(SDC)
	$(call stage,$(OPENROAD) flow/global_place.tcl,3_1_global_place)
	$(call sdc_matched,3_1_global_place)

$(BUILD)/3_stitch.odb: $(BUILD)/3_place_gp.odb flow/scan_stitch.tcl $(SCHEDULE) $(SETUP) $(SDC)
	$(call stage,$(OPENROAD) flow/scan_stitch.tcl,3_2_scan_stitch)
	$(call sdc_matched,3_2_scan_stitch)

$(BUILD)/3_place.odb: $(BUILD)/3_stitch.odb flow/detail_place.tcl $(SETUP) $(SDC)
	$(call stage,$(OPENROAD) flow/detail_place.tcl,3_3_detail_place)
	$(call sdc_matched,3_3_detail_place)

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

$(BUILD)/4_1_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl $(SCHEDULE) $(SETUP) $(SDC)
	$(call stage,$(OPENROAD) flow/cts.tcl,4_1_cts)
	$(call sdc_matched,4_1_cts)

$(BUILD)/4_cts.odb: $(BUILD)/4_1_cts.odb flow/cts_scan.tcl constraints/ohp_capture.sdc $(SETUP)
	$(call stage,$(OPENROAD) flow/cts_scan.tcl,4_2_cts_scan)
	$(call sdc_matched,4_2_cts_scan)

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/groute.tcl $(SETUP) $(SDC)
	$(call stage,$(OPENROAD) flow/groute.tcl,5_1_grt)

$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb flow/droute.tcl $(SETUP)
	$(call stage,$(OPENROAD) flow/droute.tcl,5_2_route)

$(BUILD)/6_final.odb: $(BUILD)/5_route.odb flow/finish.tcl flow/def2gds.py $(SETUP) $(SDC)
	$(call stage,$(OPENROAD) flow/finish.tcl,6_finish)

# ----------------------------------------------------------------------------
# ECO on the routed database: rounds of repair in each mode and an
# incremental route of the changes, until a round finds nothing to change
# ----------------------------------------------------------------------------

# ECO_ROUTE=full takes up every signal wire and routes the block again
ECO_ROUTE ?= incremental
ECO_FILES := flow/eco.sh flow/eco_repair.tcl flow/eco_offsets.tcl flow/eco_route.tcl flow/eco_access.py flow/spef_drop.py flow/def2gds.py \
             constraints/ohp_shift.sdc constraints/ohp_capture.sdc

$(BUILD)/7_eco.odb: $(BUILD)/6_final.odb $(ECO_FILES) $(SETUP) $(SDC)
	ECO_ROUTE=$(ECO_ROUTE) bash flow/eco.sh

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# One session a corner: with several loaded, every view gets the slow
# corner's clock-to-output
HANDOFF_SDC := $(filter-out constraints/ohp_common.sdc,$(wildcard constraints/ohp_*.sdc))
VIEWS_RUN ?= unnamed

views: $(BUILD)/views/ohp_manifest.csv

$(BUILD)/views/ohp_fast.lib: $(BUILD)/7_eco.odb flow/views.tcl $(SETUP) $(SDC)
	$(call stage,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl,8_views_slow)
	$(call sdc_matched,8_views_slow)
	$(call stage,VIEW_CORNER=typical $(OPENROAD) flow/views.tcl,8_views_typical)
	$(call sdc_matched,8_views_typical)
	$(call stage,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl,8_views_fast)
	$(call sdc_matched,8_views_fast)

# Hand-off SDC of every mode with its port delays as numbers, the realized
# skew schedule and the clock figures, then the manifest
$(BUILD)/views/ohp_skew_realized.csv: $(BUILD)/views/ohp_fast.lib flow/handoff_sdc.tcl scripts/tree_figures.tcl scripts/session_liberty.tcl \
                                      scripts/views_handoff.py $(HANDOFF_SDC) constraints/ohp_common.sdc \
                                      $(SCHEDULE) $(SETUP)
	rm -f $(addprefix $(BUILD)/views/,$(notdir $(wildcard constraints/*.sdc)))
	$(call stage,python3 scripts/views_handoff.py --stage write -j 4,8_views_handoff)

$(BUILD)/views/ohp_manifest.csv: $(BUILD)/views/ohp_skew_realized.csv scripts/views_manifest.py
	cp $(BUILD)/7_eco.gds $(BUILD)/views/$(DESIGN).gds
	python3 scripts/views_manifest.py --run $(VIEWS_RUN) --gds $(BUILD)/views/$(DESIGN).gds

# The hand-off SDC read back in plain OpenSTA against the sign-off run
views-readback: $(BUILD)/views/ohp_skew_realized.csv scripts/readback_sta.tcl scripts/session_liberty.tcl build/signoff/$(DESIGN)/report.json
	status=0; python3 scripts/views_handoff.py --stage readback -j 4 || status=1; \
	python3 scripts/views_manifest.py --run $(VIEWS_RUN) --gds $(BUILD)/views/$(DESIGN).gds; exit $$status

# ----------------------------------------------------------------------------
# Sign-off: the signoff command, then the project's own checks
# ----------------------------------------------------------------------------

FINAL_CHECK := CHECK_ODB=$(BUILD)/7_eco.odb CHECK_SPEF=$(BUILD)/7_eco.spef

own-checks: $(BUILD)/7_eco.odb
	$(FINAL_CHECK) $(OPENROAD) scripts/check_clock_tree.tcl
	$(FINAL_CHECK) $(OPENROAD) scripts/check_cells.tcl
	SCAN_NETLIST=$(BUILD)/7_eco.v SCAN_ODB=$(BUILD)/7_eco.odb bash scripts/scan_shift_sim.sh
	bash scripts/xcheck_reset.sh

# Each own check must fail on a bad input: a wrong skew schedule and a copy
# with every cell swapped to SLVT from tests/cases, a scan chain cut in the
# simulation (SCAN_BREAK) and a run without the core reset.
BAD := $(BUILD)/bad

own-checks-bad: $(BUILD)/7_eco.odb
	@mkdir -p $(BAD)
	! $(FINAL_CHECK) CHECK_SCHEDULE=tests/cases/skew_schedule_wrong.csv \
	  $(OPENROAD) scripts/check_clock_tree.tcl > $(BAD)/check_clock_tree.log 2>&1
	grep '^FAIL  offset rowbuf_read' $(BAD)/check_clock_tree.log
	DAMAGE_IN=$(BUILD)/7_eco.odb DAMAGE_OUT=$(BAD)/slvt.odb \
	  $(OPENROAD) tests/cases/damage_vt.tcl > $(BAD)/damage_vt.log 2>&1
	! CHECK_ODB=$(BAD)/slvt.odb $(OPENROAD) scripts/check_cells.tcl > $(BAD)/check_cells.log 2>&1
	grep '^FAIL  SLVT cells' $(BAD)/check_cells.log
	! SCAN_BREAK=3 SCAN_WORK=$(BAD)/scan_shift SCAN_NETLIST=$(BUILD)/7_eco.v SCAN_ODB=$(BUILD)/7_eco.odb \
	  bash scripts/scan_shift_sim.sh > $(BAD)/scan_shift_sim.log 2>&1
	grep '^FAIL  chain 3 ' $(BAD)/scan_shift_sim.log
	! XCHECK_PLUSARGS=+no_core_reset XCHECK_WORK=$(BAD)/xcheck bash scripts/xcheck_reset.sh > $(BAD)/xcheck_reset.log 2>&1
	grep '^XCHECK FAIL' $(BAD)/xcheck_reset.log

# Aligner dwell after a failed presync, in a bench of its own at
# POSITIONS = 32, since the sign-off bench has a single offset group. The
# held dwell from tests/cases must take the real FAS a frame late.
.PHONY: dwell-check dwell-check-bad

dwell-check:
	bash scripts/dwell_check.sh

dwell-check-bad:
	@mkdir -p $(BAD)
	! DWELL_PATCH=tests/cases/fas_search_held_dwell.patch DWELL_WORK=$(BAD)/dwell \
	  bash scripts/dwell_check.sh > $(BAD)/dwell_check.log 2>&1
	grep '^DWELL FAIL real FAS at q + 2041,' $(BAD)/dwell_check.log

# Faults in rtl/ that the bench must show, each a patch in tests/cases
# applied to a copy (tests/cases/bench_faults.txt). A patch that changes
# only a comment must fail the check.
.PHONY: bench-faults bench-faults-bad

bench-faults:
	bash scripts/bench_faults.sh

bench-faults-bad:
	@mkdir -p $(BAD)
	! FAULTS_TABLE=tests/cases/bench_faults_bad.txt FAULTS_WORK=$(BAD)/bench_faults \
	  bash scripts/bench_faults.sh > $(BAD)/bench_faults.log 2>&1
	grep '^FAIL  comment_only: run defects does not fail' $(BAD)/bench_faults.log

# The own checks run beside the signoff command, into their own logs. All
# run to the end, and any one failing fails the target.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

# With -o the views count as up to date whatever 7_eco they were written
# from, and run candidate-06 signed off beside the views of a failed start,
# so the target stops unless the views' GDS is 7_eco's.
#
# The sub-makes take the database as this target has it: without the -o,
# which make does not pass down, own-checks and own-checks-bad rebuilt
# 7_eco side by side, and one check read the SPEF during the other's copy
signoff: $(BUILD)/7_eco.odb views
	@mkdir -p $(LOGS)
	@cmp -s $(BUILD)/7_eco.gds $(BUILD)/views/$(DESIGN).gds || \
	  { echo "signoff: the views are not those of 7_eco; remove $(BUILD)/views and run make views"; exit 1; }
	status=0; \
	$(MAKE) -o $(BUILD)/7_eco.odb own-checks > $(LOGS)/own_checks.log 2>&1 & own=$$!; \
	$(MAKE) -o $(BUILD)/7_eco.odb own-checks-bad > $(LOGS)/own_checks_bad.log 2>&1 & bad=$$!; \
	signoff run signoff/ohp.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -o $(BUILD)/7_eco.odb views-readback > $(LOGS)/views_readback.log 2>&1 || { echo "views read-back failed, see $(LOGS)/views_readback.log"; status=1; }; \
	wait $$own || { echo "own checks failed, see $(LOGS)/own_checks.log"; status=1; }; \
	wait $$bad || { echo "own checks on bad inputs failed, see $(LOGS)/own_checks_bad.log"; status=1; }; \
	grep -E '^(PASS|FAIL) ' $(LOGS)/own_checks.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Layout picture, coloured by unit, from the latest database
# ----------------------------------------------------------------------------

PICTURE_DB ?= $(BUILD)/3_place.odb

picture: $(PICTURE_DB) scripts/dump_instances.tcl scripts/layout_picture.py
	@mkdir -p $(BUILD)/reports
	DATABASE=$(PICTURE_DB) OUTPUT=$(BUILD)/reports/instances.csv $(OPENROAD) scripts/dump_instances.tcl > $(LOGS)/picture.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD)/reports/instances.csv $(BUILD)/reports/layout.png

# Upper metals of the hand-off GDS
picture-route: $(BUILD)/7_eco.odb scripts/gds_picture.py
	@mkdir -p $(BUILD)/reports
	$${PYTHON_EXE:-python3} scripts/gds_picture.py $(BUILD)/7_eco.gds $(BUILD)/reports/route.png

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

clean:
	rm -rf $(BUILD)
