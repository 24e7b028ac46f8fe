# Bushlark-MVE build
SHELL := /bin/bash
export NUM_CORES ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
# Python with the klayout module, for the layout checks
export PYTHON_EXE ?= /opt/eda/bin/python3
SIGNOFF_CONFIG := signoff/bushlark.toml

.PHONY: all ci bench function-ci unit cases cases-check model-check signoff signoff-run own-checks handoff

all: ci

include flow/flow.mk
include flow/handoff.mk

# Function checks
bench:
	env -u BUSHLARK_FLOW_SDC signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(NUM_CORES)

function-ci:
	env -u BUSHLARK_FLOW_SDC signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(NUM_CORES)

# Unit benches
unit:
	python3 tb/unit/irq_reset_check.py
	python3 tb/unit/gate_duty_check.py
	$(PYTHON_EXE) checks/topmetal2_wide_space.py --self-test

# Reference model and cases
cases:
	python3 tests/gen_cases.py

cases-check:
	rm -rf build/cases-check
	python3 tests/gen_cases.py build/cases-check
	diff -r -x README tests/cases build/cases-check
	@echo "cases: tests/cases equals the generator's output"

model-check:
	python3 tests/model_selfcheck.py

# Continuous integration
ci: function-ci unit model-check cases-check flow-ci

# Full sign-off from a clean checkout
# The command runs first and then every own check; the target fails if any
# of them failed, and signoff/pending lists the misses that are known.
signoff: gds views
	$(MAKE) signoff-run

signoff-run:
	@status=0; \
	env -u BUSHLARK_FLOW_SDC signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Own checks of one final database
# CHECK_DIR holds the stage databases, CHECK_FINAL the final one and
# CHECK_PLACED the one that the floorplan check reads.
CHECK_DIR ?= $(FLOW_DIR)
CHECK_FINAL ?= $(CHECK_DIR)/14_final.odb
CHECK_PLACED ?= $(CHECK_DIR)/9_dplace.odb
CHECK_GDS ?= $(CHECK_DIR)/final.gds
CHECK_WORK ?= build/checks
CHECK_REPORTS ?= $(CHECK_DIR)/reports
own-checks:
	@status=0; \
	python3 checks/scan_shift.py --netlist $(CHECK_DIR)/final.v --chains $(CHECK_DIR)/reports/scan_chains.txt \
		--work $(CHECK_WORK)/scan_shift || status=1; \
	python3 checks/xprop_reset.py --design $(CHECK_DESIGN) --netlist $(CHECK_DIR)/synth.v --work $(CHECK_WORK)/xprop_reset || status=1; \
	python3 checks/clock_report.py --db $(CHECK_FINAL) --spef-prefix $(CHECK_DIR)/final \
		--out $(CHECK_WORK)/clock_report.txt --work $(CHECK_WORK)/clock_report || status=1; \
	openroad -no_init -exit -python checks/hold_share.py $(CHECK_FINAL) $(HOLD_SHARE_FLAGS) || status=1; \
	openroad -no_init -exit -python checks/floorplan_check.py $(CHECK_PLACED) $(CHECK_REPORTS) || status=1; \
	openroad -no_init -exit -python checks/signal_layers.py $(CHECK_FINAL) || status=1; \
	openroad -no_init -exit -python flow/diode_join.py $(CHECK_FINAL) || status=1; \
	$(PYTHON_EXE) checks/topmetal2_wide_space.py $(CHECK_GDS) || status=1; \
	exit $$status
CHECK_DESIGN ?= design.json
