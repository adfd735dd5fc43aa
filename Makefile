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
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
SETTINGS    := flow/settings.tcl

.PHONY: synth floorplan place check-floorplan cts route eco finish views check-layout check-clock \
        check-utilization scan-shift-sim x-after-reset-sim bist-netlist-sim check-em signoff picture clean

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(RTL) flow/config.mk
	mkdir -p $(BUILD_DIR)
	$(ORFS) $(YOSYS_OUT)
	cp $(YOSYS_OUT) $@

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_4_grid.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS)
	$(OPENROAD) -log $(BUILD_DIR)/2_1_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/2_2_macros.odb: $(BUILD_DIR)/2_1_floorplan.odb flow/macros.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/2_2_macros.log flow/macros.tcl

$(BUILD_DIR)/2_3_scan.odb: $(BUILD_DIR)/2_2_macros.odb flow/scan.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/2_3_scan.log flow/scan.tcl

$(BUILD_DIR)/2_4_grid.odb: $(BUILD_DIR)/2_3_scan.odb flow/grid.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/2_4_grid.log flow/grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(BUILD_DIR)/3_5_report.txt

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/2_4_grid.odb flow/global_place.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/3_1_global_place.log flow/global_place.tcl

$(BUILD_DIR)/3_2_scan_chains.odb: $(BUILD_DIR)/3_1_global_place.odb flow/scan_chains.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/3_2_scan_chains.log flow/scan_chains.tcl

$(BUILD_DIR)/3_3_repair.odb: $(BUILD_DIR)/3_2_scan_chains.odb flow/repair.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/3_3_repair.log flow/repair.tcl

$(BUILD_DIR)/3_4_detail_place.odb: $(BUILD_DIR)/3_3_repair.odb flow/detail_place.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/3_4_detail_place.log flow/detail_place.tcl

$(BUILD_DIR)/3_5_report.txt: $(BUILD_DIR)/3_4_detail_place.odb flow/report.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/3_5_report.log flow/report.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing and ECO
# ----------------------------------------------------------------------------

cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/3_4_detail_place.odb flow/cts.tcl flow/routing.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/4_cts.log flow/cts.tcl

route: $(BUILD_DIR)/5_route.odb

$(BUILD_DIR)/5_1_global_route.odb: $(BUILD_DIR)/4_cts.odb flow/global_route.tcl flow/routing.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/5_1_global_route.log flow/global_route.tcl

$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/5_1_global_route.odb flow/detail_route.tcl flow/routing.tcl flow/antenna_rounds.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/5_2_detail_route.log flow/detail_route.tcl

eco: $(BUILD_DIR)/5_eco.odb

ECO_SCRIPTS := flow/eco.tcl flow/scenes.tcl flow/routing.tcl flow/antenna_rounds.tcl $(SETTINGS)

$(BUILD_DIR)/5_eco_1.odb: $(BUILD_DIR)/5_route.odb $(ECO_SCRIPTS)
	ECO_ROUND=1 $(OPENROAD) -log $(BUILD_DIR)/5_eco_1.log flow/eco.tcl

$(BUILD_DIR)/5_eco_2.odb: $(BUILD_DIR)/5_eco_1.odb $(ECO_SCRIPTS)
	ECO_ROUND=2 $(OPENROAD) -log $(BUILD_DIR)/5_eco_2.log flow/eco.tcl

$(BUILD_DIR)/5_eco.odb: $(BUILD_DIR)/5_eco_2.odb flow/eco_report.tcl flow/scenes.tcl
	ECO_LAST=$(basename $<) $(OPENROAD) -log $(BUILD_DIR)/5_eco_report.log flow/eco_report.tcl

# ----------------------------------------------------------------------------
# Final layout and hand-off views
# ----------------------------------------------------------------------------

finish: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/5_eco.odb flow/finish.tcl flow/fill.py $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/6_finish.log flow/finish.tcl

views: $(BUILD_DIR)/views/eolienne_slow.lib

$(BUILD_DIR)/views/eolienne_slow.lib: $(BUILD_DIR)/6_final.gds flow/views.tcl $(SETTINGS)
	$(OPENROAD) -log $(BUILD_DIR)/views.log flow/views.tcl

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
# Sign-off of the whole chain and the layout picture
# ----------------------------------------------------------------------------

# Every check and every own script runs, whatever the verdict of the one
# before, and the target fails if any of them failed.
signoff: $(BUILD_DIR)/6_final.gds views
	status=0; \
	signoff run signoff/eolienne.toml -D build=$(BUILD_DIR) -j $(NUM_CORES) --record || status=1; \
	$(MAKE) check-em || status=1; \
	$(MAKE) -k check-layout || status=1; \
	exit $$status

picture: $(BUILD_DIR)/3_4_detail_place.odb flow/picture.tcl flow/picture.py
	$(OPENROAD) -log $(BUILD_DIR)/picture.log flow/picture.tcl
	$${PYTHON_EXE:-python3} flow/picture.py

check-floorplan: $(BUILD_DIR)/3_4_detail_place.odb
	$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log flow/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)
