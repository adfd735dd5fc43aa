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
        check-utilization check-spares check-digest digest-fault clock-fault scan-shift-sim scan-capture-sim scan-capture-faults x-after-reset-sim bist-netlist-sim check-em signoff picture clean FORCE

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

place: $(BUILD_DIR)/3_6_report.txt

GLOBAL_PLACE_INPUTS := $(BUILD_DIR)/2_4_grid.odb flow/global_place.tcl $(SETTINGS) $(SDC)
SPARES_INPUTS       := $(BUILD_DIR)/3_1_global_place.odb flow/spares.tcl $(SETTINGS)
SCAN_CHAINS_INPUTS  := $(BUILD_DIR)/3_2_spares.odb flow/scan_chains.tcl $(SETTINGS) $(SDC)
REPAIR_INPUTS       := $(BUILD_DIR)/3_3_scan_chains.odb flow/repair.tcl $(SETTINGS) $(SDC)
DETAIL_PLACE_INPUTS := $(BUILD_DIR)/3_4_repair.odb flow/detail_place.tcl $(SETTINGS) $(SDC)
REPORT_INPUTS       := $(BUILD_DIR)/3_5_detail_place.odb flow/report.tcl $(SETTINGS) $(SDC)

$(BUILD_DIR)/3_1_global_place.odb: $(call stale,3_1_global_place.odb,$(GLOBAL_PLACE_INPUTS)) | $(GLOBAL_PLACE_INPUTS)
	$(call stage,3_1_global_place) $(OPENROAD) -log $(BUILD_DIR)/3_1_global_place.log flow/global_place.tcl

$(BUILD_DIR)/3_2_spares.odb: $(call stale,3_2_spares.odb,$(SPARES_INPUTS)) | $(SPARES_INPUTS)
	$(call stage,3_2_spares) $(OPENROAD) -log $(BUILD_DIR)/3_2_spares.log flow/spares.tcl

$(BUILD_DIR)/3_3_scan_chains.odb: $(call stale,3_3_scan_chains.odb,$(SCAN_CHAINS_INPUTS)) | $(SCAN_CHAINS_INPUTS)
	$(call stage,3_3_scan_chains) $(OPENROAD) -log $(BUILD_DIR)/3_3_scan_chains.log flow/scan_chains.tcl

$(BUILD_DIR)/3_4_repair.odb: $(call stale,3_4_repair.odb,$(REPAIR_INPUTS)) | $(REPAIR_INPUTS)
	$(call stage,3_4_repair) $(OPENROAD) -log $(BUILD_DIR)/3_4_repair.log flow/repair.tcl

$(BUILD_DIR)/3_5_detail_place.odb: $(call stale,3_5_detail_place.odb,$(DETAIL_PLACE_INPUTS)) | $(DETAIL_PLACE_INPUTS)
	$(call stage,3_5_detail_place) $(OPENROAD) -log $(BUILD_DIR)/3_5_detail_place.log flow/detail_place.tcl

$(BUILD_DIR)/3_6_report.txt: $(call stale,3_6_report.txt,$(REPORT_INPUTS)) | $(REPORT_INPUTS)
	$(call stage,3_6_report) $(OPENROAD) -log $(BUILD_DIR)/3_6_report.log flow/report.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and ECO
# ----------------------------------------------------------------------------

cts: $(BUILD_DIR)/4_cts.odb

CTS_INPUTS := $(BUILD_DIR)/3_5_detail_place.odb flow/cts.tcl flow/routing.tcl $(SETTINGS) $(SDC)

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
ECO_3_INPUTS      := $(BUILD_DIR)/5_eco_2_lift.odb $(ECO_SCRIPTS) flow/eco_last.tcl
ECO_LIFT_INPUTS   := $(BUILD_DIR)/5_eco_3.odb $(LIFT_SCRIPTS)
ECO_REPORT_INPUTS := $(BUILD_DIR)/5_eco_lift.odb flow/eco_report.tcl $(SCENES) $(SETTINGS)

$(BUILD_DIR)/5_eco_1.odb: $(call stale,5_eco_1.odb,$(ECO_1_INPUTS)) | $(ECO_1_INPUTS)
	ECO_ROUND=1 $(call stage,5_eco_1) $(OPENROAD) -log $(BUILD_DIR)/5_eco_1.log flow/eco.tcl

$(BUILD_DIR)/5_eco_2.odb: $(call stale,5_eco_2.odb,$(ECO_2_INPUTS)) | $(ECO_2_INPUTS)
	ECO_ROUND=2 $(call stage,5_eco_2) $(OPENROAD) -log $(BUILD_DIR)/5_eco_2.log flow/eco.tcl

# The rounds after the first only resize; the third also buffers weak
# drivers of the worst paths (flow/eco.tcl), and gives registers short of
# setup a clock delay and takes out hold delay cells that the final tree no
# longer needs (flow/eco_last.tcl).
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

check-layout: check-clock clock-fault check-utilization check-spares check-digest digest-fault scan-shift-sim scan-capture-sim \
              scan-capture-faults x-after-reset-sim bist-netlist-sim

check-clock: $(BUILD_DIR)/6_final.gds
	openroad -no_init -no_splash -exit scripts/check_clock.tcl

# A copy of the final database with one trunk segment at its layer's default
# width must fail the clock check, and the check must name that segment as
# the copy's script reports it.
CLOCK_FAULT := $(BUILD_DIR)/clock_fault

clock-fault: $(BUILD_DIR)/6_final.gds
	mkdir -p $(CLOCK_FAULT)
	CHECK_SOURCE=$(BUILD_DIR)/6_final.odb CHECK_OUTPUT=$(CLOCK_FAULT)/narrow.odb \
	    openroad -no_init -no_splash -exit tests/cases/checks/clock_narrow_trunk.tcl > $(CLOCK_FAULT)/narrowed.txt
	if CHECK_DATABASE=$(CLOCK_FAULT)/narrow.odb openroad -no_init -no_splash -exit scripts/check_clock.tcl \
	    > $(CLOCK_FAULT)/narrow.txt; then \
	    echo "FAIL: the clock check passed a trunk with one segment at the default width"; exit 1; \
	fi
	segment=$$(sed -n 's/^trunk segment \(of .* to ([^)]*)\), .*/\1/p' $(CLOCK_FAULT)/narrowed.txt); \
	test -n "$$segment" && grep -F "FAIL: narrow trunk wire $$segment," $(CLOCK_FAULT)/narrow.txt

check-utilization: $(BUILD_DIR)/6_final.gds
	openroad -no_init -no_splash -exit scripts/check_utilization.tcl

check-spares: $(BUILD_DIR)/6_final.gds
	openroad -no_init -no_splash -exit scripts/check_spares.tcl

# The base layers of the build against the release's committed digest. The
# list that the digest was taken from (DIGEST_LIST, a released build's
# base_layers.txt) lets a difference be named by instance.
BASE_DIGEST := signoff/base_layers.sha256
DIGEST_LIST ?=

check-digest: $(BUILD_DIR)/6_final.gds
	DIGEST_REFERENCE=$(BASE_DIGEST) $(if $(DIGEST_LIST),DIGEST_REFERENCE_LIST=$(DIGEST_LIST)) \
	    openroad -no_init -no_splash -exit scripts/base_digest.tcl

# A copy of the final database with one filler moved must fail the digest
# comparison against the database's own digest.
DIGEST_FAULT := $(BUILD_DIR)/digest_fault

digest-fault: $(BUILD_DIR)/6_final.gds
	mkdir -p $(DIGEST_FAULT)/good $(DIGEST_FAULT)/moved
	BUILD_DIR=$(DIGEST_FAULT)/good DIGEST_DATABASE=$(BUILD_DIR)/6_final.odb \
	    openroad -no_init -no_splash -exit scripts/base_digest.tcl
	CHECK_SOURCE=$(BUILD_DIR)/6_final.odb CHECK_OUTPUT=$(DIGEST_FAULT)/moved.odb \
	    openroad -no_init -no_splash -exit tests/cases/checks/digest_moved_filler.tcl
	if BUILD_DIR=$(DIGEST_FAULT)/moved DIGEST_DATABASE=$(DIGEST_FAULT)/moved.odb \
	    DIGEST_REFERENCE=$(DIGEST_FAULT)/good/base_layers.sha256 DIGEST_REFERENCE_LIST=$(DIGEST_FAULT)/good/base_layers.txt \
	    openroad -no_init -no_splash -exit scripts/base_digest.tcl > $(DIGEST_FAULT)/moved.txt; then \
	    echo "FAIL: the digest comparison passed a database with one filler moved"; exit 1; \
	fi
	grep "^FAIL: first differing instances" $(DIGEST_FAULT)/moved.txt

scan-shift-sim: $(BUILD_DIR)/6_final.gds
	NETLIST=$(BUILD_DIR)/6_final.v scripts/scan_shift_sim.sh

scan-capture-sim: $(BUILD_DIR)/6_final.gds
	NETLIST=$(BUILD_DIR)/6_final.v scripts/scan_capture_sim.sh

# Each faulty copy of the final netlist must fail on register differences.
scan-capture-faults: $(BUILD_DIR)/6_final.gds
	mkdir -p $(BUILD_DIR)/sim
	for fault in hop gate sram; do \
	    log=$(BUILD_DIR)/sim/capture_$$fault.log; \
	    if SIM_DIR=$(BUILD_DIR)/sim/capture_$$fault CAPTURE_FAULT=$$fault scripts/scan_capture_sim.sh > $$log 2>&1; then \
	        echo "FAIL: the scan capture check passed its $$fault fault"; exit 1; \
	    fi; \
	    grep -q '^SCAN CAPTURE FAIL: [1-9][0-9]* register' $$log || { tail -20 $$log; exit 1; }; \
	    grep -E '^(Hop|Gate|SRAM): |^SCAN CAPTURE' $$log; \
	done

x-after-reset-sim: $(BUILD_DIR)/6_final.gds
	NETLIST=$(BUILD_DIR)/6_final.v scripts/x_after_reset_sim.sh

bist-netlist-sim: $(BUILD_DIR)/6_final.gds
	NETLIST=$(BUILD_DIR)/6_final.v scripts/bist_netlist_sim.sh

# After signoff has written its current tables
check-em:
	python3 scripts/check_em.py build/signoff/eolienne

# ----------------------------------------------------------------------------
# Sign-off and the layout picture
# ----------------------------------------------------------------------------

# The own checks of the layout run beside sign-off, and the current density
# check after it, since it reads sign-off's current tables. Every check runs,
# whatever the verdict of the one before, and the target fails if any failed.
signoff: views
	status=0; \
	$(MAKE) -k check-layout > $(BUILD_DIR)/check_layout.log 2>&1 & checks=$$!; \
	signoff run signoff/eolienne.toml -D build=$(BUILD_DIR) -j $(NUM_CORES) --record || status=1; \
	$(MAKE) check-em || status=1; \
	wait $$checks || status=1; \
	cat $(BUILD_DIR)/check_layout.log; \
	exit $$status

picture: $(BUILD_DIR)/6_final.gds flow/picture.tcl flow/picture.py $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/picture.log flow/picture.tcl
	$${PYTHON_EXE:-python3} flow/picture.py

check-floorplan: $(BUILD_DIR)/3_5_detail_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log flow/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)
