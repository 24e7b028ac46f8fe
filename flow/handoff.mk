# Bushlark hand-off views

# The views read the final database and its SPEF files as the flow left them
# in FLOW_DIR, and never start a flow stage, so that a copied run folder can
# be handed off as it stands. Build the flow to GDS first.
HANDOFF_DIR ?= $(FLOW_DIR)/../handoff
HANDOFF_STAMPS := $(HANDOFF_DIR)/stamps
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
FINAL_DB := $(FLOW_DIR)/14_final.odb
# VIEW_PARASITICS=placement times the Liberty views on placement estimates,
# for a database that is not routed yet; spef reads the final stage's files.
VIEW_PARASITICS ?= spef

.PHONY: views handoff handoff-record

HANDOFF_LIBERTY := $(foreach corner,slow typical fast,$(HANDOFF_DIR)/bushlark_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,slow typical fast,$(HANDOFF_DIR)/bushlark_$(corner).spef)
HANDOFF_SDC := $(HANDOFF_DIR)/bushlark_func.sdc $(HANDOFF_DIR)/bushlark_shift.sdc
HANDOFF_NETLISTS := $(HANDOFF_DIR)/bushlark.v $(HANDOFF_DIR)/bushlark_lvs.v
HANDOFF_VIEWS := $(HANDOFF_DIR)/bushlark.gds $(HANDOFF_NETLISTS) $(HANDOFF_SDC) $(HANDOFF_SPEF) \
	$(HANDOFF_LIBERTY) $(HANDOFF_DIR)/bushlark.lef $(HANDOFF_DIR)/bushlark_padlist.txt \
	$(HANDOFF_DIR)/bushlark_clock_report.txt

views: $(HANDOFF_NETLISTS) $(HANDOFF_SDC) $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/bushlark.lef \
	$(if $(filter placement,$(VIEW_PARASITICS)),,$(HANDOFF_SPEF))

# List every view with its size
handoff: $(HANDOFF_VIEWS)
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
		if [ -s $$view ]; then \
			printf "handoff: %12d bytes  %s\n" $$(stat -c %s $$view) $$view; \
		else \
			echo "handoff: FAIL missing or empty $$view"; status=1; \
		fi; \
	done; \
	exit $$status

# Run one session of a view
# view name, log name, command
define handoff_session
	@echo "handoff: $(1)"
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $@
	/usr/bin/time -f "handoff: $(1) took %e s" $(3) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
		|| { tail -n 30 $(HANDOFF_LOGS)/$(2).log; exit 1; }
	@grep -h '^[a-z]*: ' $(HANDOFF_LOGS)/$(2).log || true
endef

# Copy the signed-off GDS, with seal ring and fill
$(HANDOFF_STAMPS)/gds.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/final.gds

$(HANDOFF_DIR)/bushlark.gds: $(HANDOFF_STAMPS)/gds.sha
	cp $(FLOW_DIR)/final.gds $@

# Write the netlists, with supply pins for LVS and without for simulation
$(HANDOFF_STAMPS)/netlist.sha: FORCE
	@$(STAMP) $@ flow/netlist.tcl flow/config.mk $(FINAL_DB)

$(HANDOFF_DIR)/bushlark.v: $(HANDOFF_STAMPS)/netlist.sha
	$(call handoff_session,netlist for simulation,netlist,env STAGE_INPUT=$(FINAL_DB) VIEW_OUTPUT=$@ NETLIST_SUPPLIES=0 $(OPENROAD_RUN) flow/netlist.tcl)

$(HANDOFF_DIR)/bushlark_lvs.v: $(HANDOFF_STAMPS)/netlist.sha
	$(call handoff_session,netlist for LVS,netlist_lvs,env STAGE_INPUT=$(FINAL_DB) VIEW_OUTPUT=$@ NETLIST_SUPPLIES=1 $(OPENROAD_RUN) flow/netlist.tcl)

# Copy the constraints of each mode as sign-off reads them
# A reader sets ::clock_tree_built to 1 for propagated clocks and leaves
# BUSHLARK_FLOW_SDC unset.
$(HANDOFF_DIR)/bushlark_%.sdc: constraints/bushlark_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Copy each RC corner's SPEF
# The final stage writes maximum RC for the slow corner, nominal for the
# typical one and minimum for the fast one, which are the three that sign-off
# times.
SPEF_SOURCE_slow := $(FLOW_DIR)/final_slow.spef
SPEF_SOURCE_typical := $(FLOW_DIR)/final_nominal.spef
SPEF_SOURCE_fast := $(FLOW_DIR)/final_fast.spef

# corner
define handoff_spef
$(HANDOFF_STAMPS)/spef_$(1).sha: FORCE
	@$$(STAMP) $$@ $(SPEF_SOURCE_$(1))

$(HANDOFF_DIR)/bushlark_$(1).spef: $(HANDOFF_STAMPS)/spef_$(1).sha
	cp $(SPEF_SOURCE_$(1)) $$@
endef

$(foreach corner,slow typical fast,$(eval $(call handoff_spef,$(corner))))

# Write each corner's timing model in a session of its own
# corner, Liberty
define handoff_liberty
$(HANDOFF_STAMPS)/liberty_$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@echo "VIEW_PARASITICS=$(VIEW_PARASITICS)" > $$(@:.sha=.settings)
	@$$(STAMP) $$@ flow/views.tcl $(FINAL_DB) constraints/bushlark_func.sdc $(KIT)/setRC.tcl $(2) $$(@:.sha=.settings) \
		$(if $(filter placement,$(VIEW_PARASITICS)),,$(SPEF_SOURCE_$(1)))

$(HANDOFF_DIR)/bushlark_$(1).lib: $(HANDOFF_STAMPS)/liberty_$(1).sha
	$$(call handoff_session,timing model at the $(1) corner,liberty_$(1),env STAGE_INPUT=$(FINAL_DB) VIEW_CORNER=$(1) \
		VIEW_PARASITICS=$(if $(filter placement,$(VIEW_PARASITICS)),placement,$(SPEF_SOURCE_$(1))) VIEW_OUTPUT=$$@ \
		$(OPENROAD_RUN) flow/views.tcl)
endef

$(eval $(call handoff_liberty,slow,$(SLOW_LIBS)))
$(eval $(call handoff_liberty,typical,$(TYPICAL_LIBS)))
$(eval $(call handoff_liberty,fast,$(FAST_LIBS)))

# Write the abstract
$(HANDOFF_STAMPS)/abstract.sha: FORCE
	@$(STAMP) $@ flow/abstract.tcl $(FINAL_DB)

$(HANDOFF_DIR)/bushlark.lef: $(HANDOFF_STAMPS)/abstract.sha
	$(call handoff_session,abstract,abstract,env STAGE_INPUT=$(FINAL_DB) VIEW_OUTPUT=$@ $(OPENROAD_RUN) flow/abstract.tcl)

# Write the pad list
$(HANDOFF_STAMPS)/padlist.sha: FORCE
	@$(STAMP) $@ flow/padlist.py $(FINAL_DB)

$(HANDOFF_DIR)/bushlark_padlist.txt: $(HANDOFF_STAMPS)/padlist.sha
	$(call handoff_session,pad list,padlist,env STAGE_INPUT=$(FINAL_DB) PADLIST_OUT=$@ $(OPENROAD_RUN) -python flow/padlist.py)

# Write the clock report
# The report exits with 1 when the clock misses a limit and with 2 when it
# cannot measure. A miss is the design's state and goes into the report, so
# only the second stops the hand-off.
CLOCK_REPORT_INPUTS := checks/clock_report.py checks/clock_corner.tcl constraints/bushlark_func.sdc $(FINAL_DB) \
	$(SPEF_SOURCE_slow) $(SPEF_SOURCE_typical) $(SPEF_SOURCE_fast)

$(HANDOFF_STAMPS)/clock_report.sha: FORCE
	@$(STAMP) $@ $(CLOCK_REPORT_INPUTS)

$(HANDOFF_DIR)/bushlark_clock_report.txt: $(HANDOFF_STAMPS)/clock_report.sha
	@echo "handoff: clock report at the slow, typical and fast corners"
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $@
	@env CHECK_CPUS=$(FLOW_CPUS) python3 checks/clock_report.py --db $(FINAL_DB) \
		--spef slow=$(SPEF_SOURCE_slow) typical=$(SPEF_SOURCE_typical) fast=$(SPEF_SOURCE_fast) \
		--out $@ --work $(HANDOFF_LOGS)/clock_report > $(HANDOFF_LOGS)/clock_report.log 2>&1; \
	status=$$?; \
	grep -h '^FAIL\|passed, ' $(HANDOFF_LOGS)/clock_report.log; \
	if [ $$status -gt 1 ]; then tail -n 20 $(HANDOFF_LOGS)/clock_report.log; rm -f $@; exit 1; fi

# Copy the release run's pad list and clock report into runs/
# make handoff-record RUN="run 6" names the run in their first line.
handoff-record: $(HANDOFF_DIR)/bushlark_padlist.txt $(HANDOFF_DIR)/bushlark_clock_report.txt
	@test -n "$(RUN)" || { echo "handoff: name the run, for example RUN=\"run 6\""; exit 1; }
	{ echo "# Generated by flow/padlist.py from the final database of $(RUN), copied by make handoff-record"; \
		tail -n +2 $(HANDOFF_DIR)/bushlark_padlist.txt; } > runs/padlist.txt
	{ echo "# Generated by checks/clock_report.py from the final database of $(RUN), copied by make handoff-record"; \
		tail -n +2 $(HANDOFF_DIR)/bushlark_clock_report.txt; } > runs/clock_report.txt
	@echo "handoff: wrote runs/padlist.txt and runs/clock_report.txt from $(RUN)"
