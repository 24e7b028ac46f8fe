# Bushlark-MVE build
SHELL := /bin/bash
export NUM_CORES ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
SIGNOFF_CONFIG := signoff/bushlark.toml

.PHONY: eco-bench-old-rtl all ci bench function-ci cases cases-check model-check signoff signoff-run own-checks handoff \
	eco-src eco-ci eco-bench eco-function eco eco-views eco-handoff eco-signoff-run eco-own-checks

all: ci

include flow/flow.mk
include flow/handoff.mk

# Function checks
bench:
	env -u BUSHLARK_FLOW_SDC signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(NUM_CORES)

function-ci:
	env -u BUSHLARK_FLOW_SDC signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(NUM_CORES)

# ECO 1, the picture interrupt after delivery
# The patched copy of the RTL and testbench, its synthesis and its layout live
# under build/eco1; the base's sources and flow stay as they are.
ECO_DIR := build/eco1
ECO_CONFIG := signoff/bushlark_eco1.toml
ECO_MAKE := $(MAKE) --no-print-directory -f eco/eco.mk
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

eco-src:
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb $(ECO_DIR)/src/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR)/src < $$patch || exit 1; done
	python3 eco/design_json.py design.json $(ECO_DIR)/src eco/bench_runs.txt $(ECO_DIR)/src/design.json

eco-bench: eco-src
	env -u BUSHLARK_FLOW_SDC signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/signoff/bench -j $(NUM_CORES)

eco-ci: eco-src
	python3 checks/eco_config.py $(ECO_CONFIG)
	env -u BUSHLARK_FLOW_SDC signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/signoff/ci -j $(NUM_CORES)

eco-function: eco-src
	env -u BUSHLARK_FLOW_SDC signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(ECO_DIR)/signoff/function -j $(NUM_CORES)

# Run the ECO's testbench on release 1.2's RTL, where it must fail
# The copy has the testbench patch alone; the target fails if bench passes.
ECO_OLD_DIR := build/eco1_old_rtl

eco-bench-old-rtl:
	rm -rf $(ECO_OLD_DIR)
	mkdir -p $(ECO_OLD_DIR)/src
	cp -r rtl tb $(ECO_OLD_DIR)/src/
	patch -s -p1 -d $(ECO_OLD_DIR)/src < eco/tb.patch
	python3 eco/design_json.py design.json $(ECO_OLD_DIR)/src eco/bench_runs.txt $(ECO_OLD_DIR)/src/design.json
	sed 's|^design = .*|design = "$(ECO_OLD_DIR)/src/design.json"|' $(ECO_CONFIG) > $(ECO_OLD_DIR)/bushlark_eco1_old_rtl.toml
	-env -u BUSHLARK_FLOW_SDC signoff run $(ECO_OLD_DIR)/bushlark_eco1_old_rtl.toml --only lock,design,bench \
		--out $(ECO_OLD_DIR)/signoff -v -j $(NUM_CORES) > $(ECO_OLD_DIR)/bench.log 2>&1
	grep -h "BENCH FAIL" $(ECO_OLD_DIR)/bench.log | sort | uniq -c | sort -rn | head -n 20 || true
	python3 -c "import json, sys; checks = json.load(open('$(ECO_OLD_DIR)/signoff/report.json'))['checks']; \
		status = {name: checks.get(name, {}).get('status') for name in ('lock', 'design', 'bench')}; \
		print('eco: on release 1.2 RTL', status); \
		sys.exit(0 if status == {'lock': 'pass', 'design': 'pass', 'bench': 'fail'} else 1)"

eco: eco-src gds
	$(ECO_MAKE) eco-synth
	$(ECO_MAKE) eco-gds

eco-views:
	$(ECO_MAKE) views

eco-handoff:
	$(ECO_MAKE) handoff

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
ci: function-ci model-check cases-check eco-ci eco-bench-old-rtl flow-ci

# Full sign-off from a clean checkout
# The base is built and signed off first, then the ECO on the base's final
# database. For each, the command runs first and then every own check; the
# target fails if any of them failed, and signoff/pending lists the misses
# that are known.
signoff: gds views eco eco-views
	$(MAKE) signoff-run

signoff-run:
	@status=0; \
	env -u BUSHLARK_FLOW_SDC signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-signoff-run || status=1; \
	exit $$status

# The patched copy must stand as make eco left it, since a sign-off run may
# be reading it beside this one.
eco-signoff-run:
	@test -f $(ECO_DIR)/src/design.json || { echo "eco: no patched copy, run make eco-src first"; exit 1; }
	@status=0; \
	env -u BUSHLARK_FLOW_SDC signoff run $(ECO_CONFIG) -j $(NUM_CORES) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

# Own checks of one final database
# CHECK_DIR holds the stage databases, CHECK_FINAL the final one and
# CHECK_PLACED the one that the floorplan check reads.
CHECK_DIR ?= $(FLOW_DIR)
CHECK_FINAL ?= $(CHECK_DIR)/14_final.odb
CHECK_PLACED ?= $(CHECK_DIR)/9_dplace.odb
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
	exit $$status
CHECK_DESIGN ?= design.json

# The ECO's database has no stage databases of its own before 15_eco1, so
# the hold share counts the base's stages with the ECO's final database, and
# the floorplan check reads the base's die report, whose floorplan the ECO
# keeps.
eco-own-checks:
	$(MAKE) own-checks CHECK_DIR=$(ECO_DIR) CHECK_FINAL=$(ECO_DIR)/16_final.odb CHECK_PLACED=$(ECO_DIR)/16_final.odb \
		CHECK_WORK=$(ECO_DIR)/checks CHECK_DESIGN=$(ECO_DIR)/src/design.json CHECK_REPORTS=$(FLOW_DIR)/reports \
		HOLD_SHARE_FLAGS="--flow $(FLOW_DIR) --logs $(FLOW_DIR)/logs"
