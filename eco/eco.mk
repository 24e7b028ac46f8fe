# ECO 1 build

# The ECO builds in a folder of its own with the flow's settings, and reads
# the base's final database without ever starting a base stage. Run it as
# make -f eco/eco.mk once make eco-src has written the patched copy.
SHELL := /bin/bash
BASE_DIR := build/flow
FLOW_DIR := build/eco1
ECO_SRC := $(FLOW_DIR)/src
BUSHLARK_RTL := $(CURDIR)/$(ECO_SRC)/rtl
HANDOFF_DIR := $(FLOW_DIR)/handoff
override FINAL_DB := $(FLOW_DIR)/16_final.odb

include flow/flow.mk
include flow/handoff.mk

.PHONY: eco-synth eco-route eco-gds

eco-synth: $(FLOW_DIR)/1_synth.odb
eco-route: $(FLOW_DIR)/16_final.odb
eco-gds: $(FLOW_DIR)/stamps/eco_gds.done $(FLOW_DIR)/reports/eco_layout.png

# Patch the base's final database
# The stamp holds the RTL patch too, since the edit script follows it. A pass
# that leaves a gate over the antenna ratio exits with 3 and lists the gate's
# pin; the next pass starts from the base again with a diode beside each pin
# listed. The third pass repairs antennas in place if it must.
ECO_PASSES := 3
$(FLOW_DIR)/stamps/15_eco1.sha: FORCE $(FLOW_DIR)/1_synth.odb $(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS)
	@$(STAMP) $@ eco/eco1.tcl eco/clear_sites.tcl eco/rtl.patch $(BASE_DIR)/14_final.odb $(COMMON_INPUTS) \
		$(SRAM_SLOW_LIBS) $(SRAM_FAST_LIBS) flow/extract.tcl flow/legalise.tcl

$(FLOW_DIR)/15_eco1.odb: $(FLOW_DIR)/stamps/15_eco1.sha
	@echo "eco: stage 15_eco1"
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@rm -f $(FLOW_DIR)/antenna_pins.txt $(FLOW_DIR)/antenna_pins.next $(FLOW_DIR)/logs/15_eco1_pass*.log
	@for pass in $$(seq 1 $(ECO_PASSES)); do \
		next=; [ $$pass -lt $(ECO_PASSES) ] && next=ECO_ANTENNA_NEXT=$(FLOW_DIR)/antenna_pins.next; \
		echo "eco: 15_eco1 pass $$pass"; \
		/usr/bin/time -f "eco: 15_eco1 pass $$pass took %e s" \
			env STAGE_INPUT=$(BASE_DIR)/14_final.odb STAGE_OUTPUT=$@.partial \
			ECO_ANTENNA_PINS=$(FLOW_DIR)/antenna_pins.txt $$next \
			$(OPENROAD_RUN) eco/eco1.tcl > $(FLOW_DIR)/logs/15_eco1_pass$$pass.log 2>&1; \
		status=$$?; \
		cp $(FLOW_DIR)/logs/15_eco1_pass$$pass.log $(FLOW_DIR)/logs/15_eco1.log; \
		if [ $$status -eq 0 ]; then break; fi; \
		if [ $$status -ne 3 ] || [ ! -f $(FLOW_DIR)/antenna_pins.next ]; then \
			tail -n 30 $(FLOW_DIR)/logs/15_eco1.log; exit 1; \
		fi; \
		grep -h '^eco: .*antenna' $(FLOW_DIR)/logs/15_eco1.log; \
		mv $(FLOW_DIR)/antenna_pins.next $(FLOW_DIR)/antenna_pins.txt; \
	done
	@grep -h '^[a-z_0-9]*: ' $(FLOW_DIR)/logs/15_eco1.log || true
	mv $@.partial $@

# Final database, DEF, netlist and parasitics, by the base's final stage
$(FLOW_DIR)/stamps/16_final.sha: FORCE $(FLOW_DIR)/15_eco1.odb
	@$(STAMP) $@ flow/final.tcl $(FLOW_DIR)/15_eco1.odb $(COMMON_INPUTS) \
		flow/extract.tcl flow/diode_wires.py flow/diode_join.py

$(FLOW_DIR)/16_final.odb: $(FLOW_DIR)/stamps/16_final.sha
	@echo "eco: stage 16_final"
	/usr/bin/time -f "eco: 16_final took %e s" \
		env STAGE_INPUT=$(FLOW_DIR)/15_eco1.odb STAGE_OUTPUT=$@.partial \
		$(OPENROAD_RUN) flow/final.tcl > $(FLOW_DIR)/logs/16_final.log 2>&1 \
		|| { tail -n 30 $(FLOW_DIR)/logs/16_final.log; exit 1; }
	@grep -h '^[a-z_0-9]*: ' $(FLOW_DIR)/logs/16_final.log || true
	mv $@.partial $@
	cp $@ $(FLOW_DIR)/final.odb

# GDS with seal ring and fill, by the base's stream script
$(FLOW_DIR)/stamps/eco_gds.sha: FORCE $(FLOW_DIR)/16_final.odb
	@$(STAMP) $@ flow/stream.sh flow/metal_fill.py flow/fill_density.py $(FLOW_DIR)/16_final.odb

$(FLOW_DIR)/stamps/eco_gds.done: $(FLOW_DIR)/stamps/eco_gds.sha
	@echo "eco: stage gds"
	/usr/bin/time -f "eco: gds took %e s" \
		env KLAYOUT_RUN="$(KLAYOUT_RUN)" FLOW_DIR=$(FLOW_DIR) KIT=$(KIT) \
		sh flow/stream.sh > $(FLOW_DIR)/logs/gds.log 2>&1 \
		|| { tail -n 30 $(FLOW_DIR)/logs/gds.log; exit 1; }
	@grep -h '^[a-z_]*: ' $(FLOW_DIR)/logs/gds.log || true
	touch $@

$(FLOW_DIR)/reports/eco_layout.png: $(FLOW_DIR)/stamps/eco_gds.done flow/picture.py
	taskset -c $(FLOW_CPUS) klayout -zz -r flow/picture.py -rd gds=$(FLOW_DIR)/final.gds -rd png=$@ \
		> $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/picture.log; exit 1; }
