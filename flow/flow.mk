# Bushlark implementation flow

BUSHLARK_ROOT := $(CURDIR)
FLOW_DIR ?= build/flow
FLOW_CPUS ?= 0-7
export NUM_CORES ?= 8
STAMP := flow/stamp.sh

# Flow settings, shared with ORFS
include flow/config.mk

ORFS_WORK := $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/bushlark/base
ORFS := taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(BUSHLARK_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	BUSHLARK_ROOT=$(BUSHLARK_ROOT) BUSHLARK_RTL=$(abspath $(BUSHLARK_RTL)) NUM_CORES=$(NUM_CORES)

# Run-time copies of the SRAM views
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a pF
# library, which stops repair_design (RSZ-0169). The copies give the 0.064 pF
# that the delay tables reach.
FLOW_LIBS := $(FLOW_DIR)/libs
SRAM_SLOW_LIBS := $(foreach m,$(SRAMS),$(FLOW_LIBS)/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS := $(foreach m,$(SRAMS),$(FLOW_LIBS)/$(m)_fast_1p32V_m55C.lib)
SRAM_TYPICAL_LIBS := $(foreach m,$(SRAMS),$(FLOW_LIBS)/$(m)_typ_1p20V_25C.lib)

$(FLOW_LIBS)/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' $< > $@
	@grep -q 'max_capacitance : "0.064"' $@ || { echo "flow: no SRAM limit replaced in $@"; exit 1; }

# Stage sessions read their settings from the environment
export BUSHLARK_FLOW_SDC = 1
export FLOW_DIR
export PLATFORM_DIR = $(KIT)
export SLOW_LIBS = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS) $(KIT)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export FAST_LIBS = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS) $(KIT)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export TYPICAL_LIBS = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYPICAL_LIBS) $(KIT)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
OPENROAD_RUN := taskset -c $(FLOW_CPUS) openroad -no_init -exit -threads $(NUM_CORES)
# The congestion map is drawn by the GUI, which runs without a display
OPENROAD_GUI := env QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) openroad -no_init -no_splash -gui -exit -threads $(NUM_CORES)

# Synthesis takes its clock period from ABC_CLOCK_PERIOD_IN_PS, so a change of
# the constraints does not rerun it.
SYNTH_INPUTS := $(VERILOG_FILES) $(FLOW_DIR)/stamps/synth_settings.mk
COMMON_INPUTS := flow/common.tcl flow/config.mk constraints/bushlark_func.sdc

.PHONY: flow-script synth floorplan place repair cts groute route eco final gds views flow-ci flow-checks FORCE

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/6_pdn.odb
place: $(FLOW_DIR)/9_dplace.odb
repair: $(FLOW_DIR)/10_repair.odb
cts: $(FLOW_DIR)/11_cts.odb
groute: $(FLOW_DIR)/12_groute.odb
route: $(FLOW_DIR)/13_antenna.odb
eco: $(FLOW_DIR)/13_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/layout.png

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/14_final.odb
	cp $< $@

# Synthesis under ORFS
# Only the settings ahead of the floorplan's count, so that a later stage's
# setting does not rerun synthesis.
$(FLOW_DIR)/stamps/1_synth.sha: FORCE
	@mkdir -p $(@D)
	@sed '/^# Floorplan/,$$d' flow/config.mk > $(FLOW_DIR)/stamps/synth_settings.mk
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/stamps/1_synth.sha
	@echo "flow: synthesis of $(words $(VERILOG_FILES)) files"
	@mkdir -p $(FLOW_DIR)/logs
	$(ORFS) clean_synth
	/usr/bin/time -f "flow: synth took %e s" $(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth.v
	cp $(ORFS_WORK)/reports/ihp-sg13g2/bushlark/base/synth_stat.txt $(FLOW_DIR)/logs/synth_stat.txt

# Own stages, each reading the previous database
# stage name, script, previous database, extra inputs, runner
define flow_stage
$(FLOW_DIR)/stamps/$(1).sha: FORCE $(FLOW_DIR)/$(3).odb $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS)
	@$$(STAMP) $$@ flow/$(2).tcl $(FLOW_DIR)/$(3).odb $(COMMON_INPUTS) $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) $(4)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1).sha
	@echo "flow: stage $(1)"
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	/usr/bin/time -f "flow: $(1) took %e s" \
		env STAGE_INPUT=$(FLOW_DIR)/$(3).odb STAGE_OUTPUT=$$@.partial \
		$(or $(5),$(OPENROAD_RUN)) flow/$(2).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
		|| { tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@grep -h '^[a-z_]*: ' $(FLOW_DIR)/logs/$(1).log || true
	mv $$@.partial $$@
endef

$(eval $(call flow_stage,2_floorplan,floorplan,1_synth,))
$(eval $(call flow_stage,3_pads,pads,2_floorplan,))
$(eval $(call flow_stage,4_macros,macros,3_pads,))
$(eval $(call flow_stage,5_scan,scan,4_macros,))
$(eval $(call flow_stage,6_pdn,pdn,5_scan,))
$(eval $(call flow_stage,7_gplace,global_place,6_pdn,))
$(eval $(call flow_stage,8_chains,scan_chains,7_gplace,))
$(eval $(call flow_stage,9_dplace,detail_place,8_chains,))
$(eval $(call flow_stage,10_repair,repair_timing,9_dplace,))
$(eval $(call flow_stage,11_cts,clock_tree,10_repair,flow/clock_fanout.tcl))
$(eval $(call flow_stage,12_groute,global_route,11_cts,flow/sram_diodes.tcl,$(OPENROAD_GUI)))
$(eval $(call flow_stage,13_droute,detail_route,12_groute,))
$(eval $(call flow_stage,13_antenna,antenna,13_droute,flow/legalise.tcl))
$(eval $(call flow_stage,13_joins,diode_joins,13_antenna,flow/diode_reroute.tcl flow/legalise.tcl flow/diode_wires.py flow/diode_join.py))
$(eval $(call flow_stage,13_eco,eco,13_joins,flow/extract.tcl flow/extract_db.tcl flow/legalise.tcl flow/sram_diodes.tcl flow/clock_balance.tcl))
$(eval $(call flow_stage,14_final,final,13_eco,flow/extract.tcl flow/extract_db.tcl flow/diode_wires.py flow/diode_join.py flow/spef_split.py))

# Layout views of the final database
# The GDS is streamed from the DEF in its own folder, since the layer map
# finds its LEFs relative to the DEF; the seal ring and the metal fill are
# added to the top cell afterwards.
KLAYOUT_RUN := taskset -c $(FLOW_CPUS) env PDK=ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) \
	KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

$(FLOW_DIR)/stamps/final_gds.sha: FORCE $(FLOW_DIR)/final.odb
	@$(STAMP) $@ flow/stream.sh flow/metal_fill.py flow/fill_density.py $(FLOW_DIR)/14_final.odb

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/stamps/final_gds.sha
	@echo "flow: stage gds"
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	/usr/bin/time -f "flow: gds took %e s" \
		env KLAYOUT_RUN="$(KLAYOUT_RUN)" FLOW_DIR=$(FLOW_DIR) KIT=$(KIT) \
		sh flow/stream.sh > $(FLOW_DIR)/logs/gds.log 2>&1 \
		|| { tail -n 30 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@grep -h '^[a-z_]*: ' $(FLOW_DIR)/logs/gds.log || true

$(FLOW_DIR)/reports/layout.png: $(FLOW_DIR)/final.gds flow/picture.py
	taskset -c $(FLOW_CPUS) klayout -zz -r flow/picture.py -rd gds=$(FLOW_DIR)/final.gds -rd png=$@ \
		> $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@grep -h '^[a-z_]*: ' $(FLOW_DIR)/logs/picture.log || true

# CI checks on the placed database
# Fail on an SDC name that matches nothing, which the timer only warns about.
flow-checks: $(FLOW_DIR)/9_dplace.odb $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS)
	@mkdir -p $(FLOW_DIR)/logs
	env STAGE_INPUT=$(FLOW_DIR)/9_dplace.odb \
		$(OPENROAD_RUN) flow/check_placed.tcl > $(FLOW_DIR)/logs/check_placed.log 2>&1 \
		|| { grep -h '^check: ' $(FLOW_DIR)/logs/check_placed.log; tail -n 5 $(FLOW_DIR)/logs/check_placed.log; exit 1; }
	@grep -h '^check: ' $(FLOW_DIR)/logs/check_placed.log
	@if grep -E 'WARNING STA-[0-9]+.*not found' $(FLOW_DIR)/logs/check_placed.log; then \
		echo "check: FAIL sdc names that match nothing"; exit 1; fi
	@echo "check: pass sdc every name matches"
	taskset -c $(FLOW_CPUS) openroad -no_init -exit -python checks/floorplan_check.py $(FLOW_DIR)/9_dplace.odb

flow-ci: flow-checks
	env -u BUSHLARK_FLOW_SDC signoff run signoff/bushlark.toml --early $(FLOW_DIR)/9_dplace.odb

# A session of one's own with the stages' settings, for diagnosis
# make flow-script SCRIPT=x.tcl STAGE_INPUT=db.odb [STAGE_OUTPUT=out.odb] FLOW_CPUS=8-11
flow-script:
	env STAGE_INPUT=$(STAGE_INPUT) STAGE_OUTPUT=$(STAGE_OUTPUT) $(OPENROAD_RUN) $(SCRIPT)
