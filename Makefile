# ============================================================================
# Makefile  Synthesis and layout of the eolienne chip
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR ?= build/eolienne
export NUM_CORES ?= 8

ORFS_WORK := $(abspath $(BUILD_DIR))/orfs
YOSYS_OUT := $(ORFS_WORK)/results/ihp-sg13g2/eolienne/base/1_2_yosys.v
ORFS      := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK)
OPENROAD  := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

RTL         := $(wildcard rtl/*.sv)
SETTINGS    := flow/settings.tcl
SDC         := constraints/func.sdc constraints/common.tcl
SCENES      := flow/scenes.tcl constraints/func.sdc constraints/shift.sdc constraints/common.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

.PHONY: synth floorplan place check-floorplan cts route eco finish views check-layout check-clock \
        check-utilization scan-shift-sim x-after-reset-sim bist-netlist-sim check-em signoff picture clean \
        eco-src eco-synth eco-edit eco-route eco-finish eco-views eco-check-layout eco-check-clock \
        eco-check-new-branch eco-check-utilization eco-scan-shift-sim eco-x-after-reset-sim eco-bist-netlist-sim eco-check-em \
        eco-signoff base-signoff eco-picture FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again when the hashes of its inputs differ from those in its
# stamp, or when a stage before it runs. File dates are ignored, because each
# checkout is laid anew while the build folder may be kept. A stage's inputs
# are the database it reads and every script and constraint file that it
# sources or runs. The stages below stand in flow order, because each check
# reads the verdicts of the stages before it.
STAMPS := $(BUILD_DIR)/stamps
TIMES  := $(BUILD_DIR)/stage_times.txt
STALE  :=

fresh = $(and $(if $(filter $(STALE),$2),,yes),$(filter fresh,$(shell scripts/stamp.sh check $(STAMPS)/$1.sha256 $2)))
stale = $(if $(call fresh,$1,$2),,$(eval STALE += $(BUILD_DIR)/$1)FORCE)
stage = scripts/stamp.sh run $(patsubst $(BUILD_DIR)/%,$(STAMPS)/%.sha256,$@) $(TIMES) $1 $| --

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

# The flow's own synthesis targets go by date, so its results are cleared
# first and synthesis runs whenever this stage does.
SYNTH_INPUTS := $(RTL) flow/config.mk

$(BUILD_DIR)/1_synth.v: $(call stale,1_synth.v,$(SYNTH_INPUTS)) | $(SYNTH_INPUTS)
	mkdir -p $(BUILD_DIR)
	$(call stage,1_synth) sh -c '$(ORFS) clean_synth && $(ORFS) $(YOSYS_OUT) && cp $(YOSYS_OUT) $@'

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_4_grid.odb

FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(SETTINGS) $(SDC)
MACROS_INPUTS    := $(BUILD_DIR)/2_1_floorplan.odb flow/macros.tcl $(SETTINGS) $(SDC)
SCAN_INPUTS      := $(BUILD_DIR)/2_2_macros.odb flow/scan.tcl $(SETTINGS) $(SDC)
GRID_INPUTS      := $(BUILD_DIR)/2_3_scan.odb flow/grid.tcl $(SETTINGS) $(SDC)

$(BUILD_DIR)/2_1_floorplan.odb: $(call stale,2_1_floorplan.odb,$(FLOORPLAN_INPUTS)) | $(FLOORPLAN_INPUTS)
	$(call stage,2_1_floorplan) $(OPENROAD) -log $(BUILD_DIR)/2_1_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/2_2_macros.odb: $(call stale,2_2_macros.odb,$(MACROS_INPUTS)) | $(MACROS_INPUTS)
	$(call stage,2_2_macros) $(OPENROAD) -log $(BUILD_DIR)/2_2_macros.log flow/macros.tcl

$(BUILD_DIR)/2_3_scan.odb: $(call stale,2_3_scan.odb,$(SCAN_INPUTS)) | $(SCAN_INPUTS)
	$(call stage,2_3_scan) $(OPENROAD) -log $(BUILD_DIR)/2_3_scan.log flow/scan.tcl

$(BUILD_DIR)/2_4_grid.odb: $(call stale,2_4_grid.odb,$(GRID_INPUTS)) | $(GRID_INPUTS)
	$(call stage,2_4_grid) $(OPENROAD) -log $(BUILD_DIR)/2_4_grid.log flow/grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD_DIR)/3_5_report.txt

GLOBAL_PLACE_INPUTS := $(BUILD_DIR)/2_4_grid.odb flow/global_place.tcl $(SETTINGS) $(SDC)
SCAN_CHAINS_INPUTS  := $(BUILD_DIR)/3_1_global_place.odb flow/scan_chains.tcl $(SETTINGS) $(SDC)
REPAIR_INPUTS       := $(BUILD_DIR)/3_2_scan_chains.odb flow/repair.tcl $(SETTINGS) $(SDC)
DETAIL_PLACE_INPUTS := $(BUILD_DIR)/3_3_repair.odb flow/detail_place.tcl $(SETTINGS) $(SDC)
REPORT_INPUTS       := $(BUILD_DIR)/3_4_detail_place.odb flow/report.tcl $(SETTINGS) $(SDC)

$(BUILD_DIR)/3_1_global_place.odb: $(call stale,3_1_global_place.odb,$(GLOBAL_PLACE_INPUTS)) | $(GLOBAL_PLACE_INPUTS)
	$(call stage,3_1_global_place) $(OPENROAD) -log $(BUILD_DIR)/3_1_global_place.log flow/global_place.tcl

$(BUILD_DIR)/3_2_scan_chains.odb: $(call stale,3_2_scan_chains.odb,$(SCAN_CHAINS_INPUTS)) | $(SCAN_CHAINS_INPUTS)
	$(call stage,3_2_scan_chains) $(OPENROAD) -log $(BUILD_DIR)/3_2_scan_chains.log flow/scan_chains.tcl

$(BUILD_DIR)/3_3_repair.odb: $(call stale,3_3_repair.odb,$(REPAIR_INPUTS)) | $(REPAIR_INPUTS)
	$(call stage,3_3_repair) $(OPENROAD) -log $(BUILD_DIR)/3_3_repair.log flow/repair.tcl

$(BUILD_DIR)/3_4_detail_place.odb: $(call stale,3_4_detail_place.odb,$(DETAIL_PLACE_INPUTS)) | $(DETAIL_PLACE_INPUTS)
	$(call stage,3_4_detail_place) $(OPENROAD) -log $(BUILD_DIR)/3_4_detail_place.log flow/detail_place.tcl

$(BUILD_DIR)/3_5_report.txt: $(call stale,3_5_report.txt,$(REPORT_INPUTS)) | $(REPORT_INPUTS)
	$(call stage,3_5_report) $(OPENROAD) -log $(BUILD_DIR)/3_5_report.log flow/report.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and ECO
# ----------------------------------------------------------------------------

cts: $(BUILD_DIR)/4_cts.odb

CTS_INPUTS := $(BUILD_DIR)/3_4_detail_place.odb flow/cts.tcl flow/routing.tcl $(SETTINGS) $(SDC)

$(BUILD_DIR)/4_cts.odb: $(call stale,4_cts.odb,$(CTS_INPUTS)) | $(CTS_INPUTS)
	$(call stage,4_cts) $(OPENROAD) -log $(BUILD_DIR)/4_cts.log flow/cts.tcl

route: $(BUILD_DIR)/5_route.odb

# Detailed routing and the ECO rounds start antenna_rounds.tcl, and
# trunk_route.tcl where the trunk is open, in sessions of their own, from
# routing.tcl.
GLOBAL_ROUTE_INPUTS := $(BUILD_DIR)/4_cts.odb flow/global_route.tcl flow/routing.tcl $(SETTINGS) $(SDC)
DETAIL_ROUTE_INPUTS := $(BUILD_DIR)/5_1_global_route.odb flow/detail_route.tcl flow/routing.tcl \
                       flow/antenna_rounds.tcl flow/trunk_route.tcl $(SCENES) $(SETTINGS)

$(BUILD_DIR)/5_1_global_route.odb: $(call stale,5_1_global_route.odb,$(GLOBAL_ROUTE_INPUTS)) | $(GLOBAL_ROUTE_INPUTS)
	$(call stage,5_1_global_route) $(OPENROAD) -log $(BUILD_DIR)/5_1_global_route.log flow/global_route.tcl

$(BUILD_DIR)/5_route.odb: $(call stale,5_route.odb,$(DETAIL_ROUTE_INPUTS)) | $(DETAIL_ROUTE_INPUTS)
	$(call stage,5_2_detail_route) $(OPENROAD) -log $(BUILD_DIR)/5_2_detail_route.log flow/detail_route.tcl

eco: $(BUILD_DIR)/5_eco.odb

ECO_SCRIPTS       := flow/eco.tcl flow/eco_edits.tcl flow/routing.tcl flow/antenna_rounds.tcl flow/trunk_route.tcl $(SCENES) $(SETTINGS)
ECO_1_INPUTS      := $(BUILD_DIR)/5_route.odb $(ECO_SCRIPTS)
ECO_2_INPUTS      := $(BUILD_DIR)/5_eco_1.odb $(ECO_SCRIPTS)
LIFT_SCRIPTS      := flow/eco_lift.tcl flow/eco_edits.tcl flow/routing.tcl flow/antenna_rounds.tcl flow/trunk_route.tcl $(SCENES) $(SETTINGS)
ECO_2_LIFT_INPUTS := $(BUILD_DIR)/5_eco_2.odb $(LIFT_SCRIPTS)
ECO_3_INPUTS      := $(BUILD_DIR)/5_eco_2_lift.odb $(ECO_SCRIPTS)
ECO_LIFT_INPUTS   := $(BUILD_DIR)/5_eco_3.odb $(LIFT_SCRIPTS)
ECO_REPORT_INPUTS := $(BUILD_DIR)/5_eco_lift.odb flow/eco_report.tcl $(SCENES) $(SETTINGS)

$(BUILD_DIR)/5_eco_1.odb: $(call stale,5_eco_1.odb,$(ECO_1_INPUTS)) | $(ECO_1_INPUTS)
	ECO_ROUND=1 $(call stage,5_eco_1) $(OPENROAD) -log $(BUILD_DIR)/5_eco_1.log flow/eco.tcl

$(BUILD_DIR)/5_eco_2.odb: $(call stale,5_eco_2.odb,$(ECO_2_INPUTS)) | $(ECO_2_INPUTS)
	ECO_ROUND=2 $(call stage,5_eco_2) $(OPENROAD) -log $(BUILD_DIR)/5_eco_2.log flow/eco.tcl

# The rounds after the first only resize; the third also buffers weak
# drivers of the worst paths (flow/eco.tcl).
$(BUILD_DIR)/5_eco_3.odb: $(call stale,5_eco_3.odb,$(ECO_3_INPUTS)) | $(ECO_3_INPUTS)
	ECO_ROUND=3 $(call stage,5_eco_3) $(OPENROAD) -log $(BUILD_DIR)/5_eco_3.log flow/eco.tcl

# Nets that the rounds left on TopMetal1 are routed again under a blockage.
$(BUILD_DIR)/5_eco_2_lift.odb: $(call stale,5_eco_2_lift.odb,$(ECO_2_LIFT_INPUTS)) | $(ECO_2_LIFT_INPUTS)
	LIFT_FROM=$(BUILD_DIR)/5_eco_2 LIFT_TO=$(BUILD_DIR)/5_eco_2_lift $(call stage,5_eco_2_lift) $(OPENROAD) -log $(BUILD_DIR)/5_eco_2_lift.log flow/eco_lift.tcl

$(BUILD_DIR)/5_eco_lift.odb: $(call stale,5_eco_lift.odb,$(ECO_LIFT_INPUTS)) | $(ECO_LIFT_INPUTS)
	LIFT_FROM=$(BUILD_DIR)/5_eco_3 LIFT_TO=$(BUILD_DIR)/5_eco_lift $(call stage,5_eco_lift) $(OPENROAD) -log $(BUILD_DIR)/5_eco_lift.log flow/eco_lift.tcl

$(BUILD_DIR)/5_eco.odb: $(call stale,5_eco.odb,$(ECO_REPORT_INPUTS)) | $(ECO_REPORT_INPUTS)
	ECO_LAST=$(BUILD_DIR)/5_eco_lift $(call stage,5_eco_report) $(OPENROAD) -log $(BUILD_DIR)/5_eco_report.log flow/eco_report.tcl

# ----------------------------------------------------------------------------
# Final layout and hand-off views
# ----------------------------------------------------------------------------

finish: $(BUILD_DIR)/6_final.gds

# The views also read 6_final.odb, which the finish stage writes together
# with its target, the GDS. They hold the constraints of every mode.
FINISH_INPUTS := $(BUILD_DIR)/5_eco.odb flow/finish.tcl flow/fill.py $(SETTINGS)
VIEWS_INPUTS  := $(BUILD_DIR)/6_final.gds flow/views.tcl $(SETTINGS) $(CONSTRAINTS)

$(BUILD_DIR)/6_final.gds: $(call stale,6_final.gds,$(FINISH_INPUTS)) | $(FINISH_INPUTS)
	$(call stage,6_finish) $(OPENROAD) -log $(BUILD_DIR)/6_finish.log flow/finish.tcl

views: $(BUILD_DIR)/views/eolienne_slow.lib

$(BUILD_DIR)/views/eolienne_slow.lib: $(call stale,views/eolienne_slow.lib,$(VIEWS_INPUTS)) | $(VIEWS_INPUTS)
	$(call stage,views) $(OPENROAD) -log $(BUILD_DIR)/views.log flow/views.tcl

# ----------------------------------------------------------------------------
# Own checks of the final layout and netlist
# ----------------------------------------------------------------------------

check-layout: check-clock check-utilization scan-shift-sim x-after-reset-sim bist-netlist-sim

check-clock: $(BUILD_DIR)/6_final.gds
	openroad -no_init -no_splash -exit scripts/check_clock.tcl

check-utilization: $(BUILD_DIR)/6_final.gds
	openroad -no_init -no_splash -exit scripts/check_utilization.tcl

scan-shift-sim: $(BUILD_DIR)/6_final.gds
	NETLIST=$(BUILD_DIR)/6_final.v scripts/scan_shift_sim.sh

x-after-reset-sim: $(BUILD_DIR)/6_final.gds
	NETLIST=$(BUILD_DIR)/6_final.v scripts/x_after_reset_sim.sh

bist-netlist-sim: $(BUILD_DIR)/6_final.gds
	NETLIST=$(BUILD_DIR)/6_final.v scripts/bist_netlist_sim.sh

# After signoff has written its current tables
check-em:
	python3 scripts/check_em.py build/signoff/eolienne

# ----------------------------------------------------------------------------
# Release 1.2: functional ECO on the final database
# ----------------------------------------------------------------------------

# The frozen release builds in BUILD_DIR as above. The ECO reads its final
# database and builds in a folder of its own, whose patched sources the
# ECO level's design list (eco/design.json) names, so the folder is fixed.
ECO_DIR    := build/eolienne_eco
ECO_SRC    := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_TIMES  := $(ECO_DIR)/stage_times.txt
ECO_WORK   := $(abspath $(ECO_DIR))/orfs
ECO_YOSYS  := $(ECO_WORK)/results/ihp-sg13g2/eolienne/base/1_2_yosys.v
ECO_ORFS   := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK)

eco_fresh = $(and $(if $(filter $(STALE),$2),,yes),$(filter fresh,$(shell scripts/stamp.sh check $(ECO_STAMPS)/$1.sha256 $2)))
eco_stale = $(if $(call eco_fresh,$1,$2),,$(eval STALE += $(ECO_DIR)/$1)FORCE)
eco_stage = scripts/stamp.sh run $(patsubst $(ECO_DIR)/%,$(ECO_STAMPS)/%.sha256,$@) $(ECO_TIMES) $1 $| --

# The finish stage writes the database beside its target, the GDS.
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.gds ;

# Patched copies of the RTL and the bench, which the ECO level's bench,
# mutants and coverage read
eco-src:
	ECO_SRC=$(ECO_SRC) eco/apply_patches.sh

ECO_SYNTH_INPUTS   := $(RTL) eco/rtl.patch eco/tb.patch eco/apply_patches.sh flow/config.mk
ECO_CONES_INPUTS   := $(BUILD_DIR)/1_synth.v $(ECO_DIR)/1_synth.v eco/cones.py eco/netlist_json.sh
ECO_EDIT_INPUTS    := $(BUILD_DIR)/6_final.odb $(ECO_DIR)/eco_cones.tcl eco/edit.tcl flow/routing.tcl $(SCENES) $(SETTINGS)
ECO_ROUTE_INPUTS   := $(ECO_DIR)/5_eco_edit.odb eco/route.tcl flow/routing.tcl flow/antenna_rounds.tcl \
                      flow/trunk_route.tcl $(SCENES) $(SETTINGS)
ECO_LIFTED_INPUTS  := $(ECO_DIR)/5_eco_route.odb $(LIFT_SCRIPTS)
ECO_TIMING_INPUTS  := $(ECO_DIR)/5_eco_lift.odb flow/eco_report.tcl $(SCENES) $(SETTINGS)
ECO_FINISH_INPUTS  := $(ECO_DIR)/5_eco.odb flow/finish.tcl flow/fill.py $(SETTINGS)
ECO_VIEWS_INPUTS   := $(ECO_DIR)/6_final.gds flow/views.tcl $(SETTINGS) $(CONSTRAINTS)

eco-synth: $(ECO_DIR)/1_synth.v
eco-edit: $(ECO_DIR)/5_eco_edit.odb
eco-route: $(ECO_DIR)/5_eco.odb
eco-finish: $(ECO_DIR)/6_final.gds
eco-views: $(ECO_DIR)/views/eolienne_slow.lib

# The patched RTL is synthesized with the release's settings.
$(ECO_DIR)/1_synth.v: $(call eco_stale,1_synth.v,$(ECO_SYNTH_INPUTS)) | $(ECO_SYNTH_INPUTS)
	mkdir -p $(ECO_DIR)
	$(call eco_stage,eco_synth) sh -c 'ECO_SRC=$(ECO_SRC) eco/apply_patches.sh && \
	    files="$$(ls $(abspath $(ECO_SRC))/rtl/*.sv | LC_ALL=C sort | tr "\n" " ")" && \
	    $(ECO_ORFS) clean_synth && $(ECO_ORFS) VERILOG_FILES="$$files" $(ECO_YOSYS) && cp $(ECO_YOSYS) $@'

$(ECO_DIR)/eco_cones.tcl: $(call eco_stale,eco_cones.tcl,$(ECO_CONES_INPUTS)) | $(ECO_CONES_INPUTS)
	$(call eco_stage,eco_cones) sh -c 'eco/netlist_json.sh $(BUILD_DIR)/1_synth.v $(ECO_DIR)/start.json && \
	    eco/netlist_json.sh $(ECO_DIR)/1_synth.v $(ECO_DIR)/patched.json && \
	    python3 eco/cones.py $(ECO_DIR)/start.json $(ECO_DIR)/patched.json eolienne $@ $(ECO_DIR)/eco_cones.txt $(ECO_DIR)/proof'

$(ECO_DIR)/5_eco_edit.odb: $(call eco_stale,5_eco_edit.odb,$(ECO_EDIT_INPUTS)) | $(ECO_EDIT_INPUTS)
	ECO_START=$(BUILD_DIR)/6_final.odb BUILD_DIR=$(ECO_DIR) $(call eco_stage,eco_edit) \
	    $(OPENROAD) -log $(ECO_DIR)/5_eco_edit.log eco/edit.tcl

$(ECO_DIR)/5_eco_route.odb: $(call eco_stale,5_eco_route.odb,$(ECO_ROUTE_INPUTS)) | $(ECO_ROUTE_INPUTS)
	BUILD_DIR=$(ECO_DIR) $(call eco_stage,eco_route) $(OPENROAD) -log $(ECO_DIR)/5_eco_route.log eco/route.tcl

# Nets that the route left on TopMetal1 are routed again under a blockage,
# and the extracted timing is reported, by the release's own scripts.
$(ECO_DIR)/5_eco_lift.odb: $(call eco_stale,5_eco_lift.odb,$(ECO_LIFTED_INPUTS)) | $(ECO_LIFTED_INPUTS)
	LIFT_FROM=$(ECO_DIR)/5_eco_route LIFT_TO=$(ECO_DIR)/5_eco_lift BUILD_DIR=$(ECO_DIR) \
	    $(call eco_stage,eco_lift) $(OPENROAD) -log $(ECO_DIR)/5_eco_lift.log flow/eco_lift.tcl

$(ECO_DIR)/5_eco.odb: $(call eco_stale,5_eco.odb,$(ECO_TIMING_INPUTS)) | $(ECO_TIMING_INPUTS)
	ECO_LAST=$(ECO_DIR)/5_eco_lift BUILD_DIR=$(ECO_DIR) $(call eco_stage,eco_report) \
	    $(OPENROAD) -log $(ECO_DIR)/5_eco_report.log flow/eco_report.tcl

$(ECO_DIR)/6_final.gds: $(call eco_stale,6_final.gds,$(ECO_FINISH_INPUTS)) | $(ECO_FINISH_INPUTS)
	BUILD_DIR=$(ECO_DIR) $(call eco_stage,6_finish) $(OPENROAD) -log $(ECO_DIR)/6_finish.log flow/finish.tcl

$(ECO_DIR)/views/eolienne_slow.lib: $(call eco_stale,views/eolienne_slow.lib,$(ECO_VIEWS_INPUTS)) | $(ECO_VIEWS_INPUTS)
	BUILD_DIR=$(ECO_DIR) $(call eco_stage,views) $(OPENROAD) -log $(ECO_DIR)/views.log flow/views.tcl

# Own checks of the ECO's final layout, by the release's scripts
eco-check-layout: eco-check-clock eco-check-new-branch eco-check-utilization eco-scan-shift-sim \
                  eco-x-after-reset-sim eco-bist-netlist-sim

eco-check-clock: $(ECO_DIR)/6_final.gds
	BUILD_DIR=$(ECO_DIR) openroad -no_init -no_splash -exit scripts/check_clock.tcl

# The new leaves against the release's latest register, on the clock
# parasitics that the clock check writes
eco-check-new-branch: eco-check-clock
	BUILD_DIR=$(ECO_DIR) openroad -no_init -no_splash -exit eco/check_new_branch.tcl

eco-check-utilization: $(ECO_DIR)/6_final.gds
	BUILD_DIR=$(ECO_DIR) openroad -no_init -no_splash -exit scripts/check_utilization.tcl

eco-scan-shift-sim: $(ECO_DIR)/6_final.gds
	BUILD_DIR=$(ECO_DIR) NETLIST=$(ECO_DIR)/6_final.v scripts/scan_shift_sim.sh

eco-x-after-reset-sim: $(ECO_DIR)/6_final.gds
	BUILD_DIR=$(ECO_DIR) NETLIST=$(ECO_DIR)/6_final.v scripts/x_after_reset_sim.sh

eco-bist-netlist-sim: $(ECO_DIR)/6_final.gds
	BUILD_DIR=$(ECO_DIR) NETLIST=$(ECO_DIR)/6_final.v scripts/bist_netlist_sim.sh

eco-check-em:
	python3 scripts/check_em.py build/signoff/eolienne_eco

# ----------------------------------------------------------------------------
# Sign-off of the whole chain and the layout picture
# ----------------------------------------------------------------------------

# The release is built to its views first. Its sign-off and own checks then
# run beside the ECO's build, sign-off and own checks, each half with half
# of the cores. Every check and every own script runs, whatever the verdict
# of the one before, and the target fails if any of them failed.
HALF_CORES := $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))

base-signoff: $(BUILD_DIR)/6_final.gds views
	status=0; \
	signoff run signoff/eolienne.toml -D build=$(BUILD_DIR) -j $(HALF_CORES) --record || status=1; \
	$(MAKE) check-em || status=1; \
	$(MAKE) -k check-layout || status=1; \
	exit $$status

eco-signoff: $(ECO_DIR)/6_final.gds eco-views
	status=0; \
	signoff run signoff/eolienne_eco.toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) eco-check-em || status=1; \
	$(MAKE) -k eco-check-layout || status=1; \
	exit $$status

signoff: views
	$(MAKE) eco-src
	mkdir -p $(ECO_DIR)
	status=0; \
	$(MAKE) base-signoff > $(BUILD_DIR)/base_signoff.log 2>&1 & base=$$!; \
	$(MAKE) NUM_CORES=$(HALF_CORES) eco-signoff > $(ECO_DIR)/eco_signoff.log 2>&1 & eco=$$!; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	cat $(BUILD_DIR)/base_signoff.log $(ECO_DIR)/eco_signoff.log; \
	exit $$status

# The ECO's picture marks the cells that the change added.
eco-picture: $(ECO_DIR)/6_final.gds eco/picture.tcl eco/picture.py flow/picture.tcl $(SETTINGS)
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_DIR)/picture.log eco/picture.tcl
	BUILD_DIR=$(ECO_DIR) $${PYTHON_EXE:-python3} eco/picture.py

picture: $(BUILD_DIR)/6_final.gds flow/picture.tcl flow/picture.py $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/picture.log flow/picture.tcl
	$${PYTHON_EXE:-python3} flow/picture.py

check-floorplan: $(BUILD_DIR)/3_4_detail_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log flow/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)
