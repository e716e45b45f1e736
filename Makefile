# ==============================================================================
# Makefile : build targets of the tweed_tdec block
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     := $(CURDIR)/build/flow
RESULTS   := $(BUILD)/results/asap7/tweed_tdec/base
LOGS      := $(BUILD)/logs/asap7/tweed_tdec/base

# The platform overwrites DONT_USE_CELLS, so it is set here. DFFHQx4 has no
# scan twin, and SDF and ICG cells are placed by the scan swap and the RTL only.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# One OpenROAD run at a time, on a fixed thread count so that runs repeat
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(BUILD) \
       NUM_CORES=8 \
       DONT_USE_CELLS='$(DONT_USE)'

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
RTL_FILES        := $(wildcard rtl/*.sv)
SDC_FILES        := $(wildcard constraints/*.sdc)
SYNTH_INPUTS     := $(RTL_FILES) $(SDC_FILES) flow/config.mk
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/macro_place.tcl flow/pdn.tcl
PLACE_INPUTS     := flow/pin_place.tcl flow/post_global_place.tcl flow/macro_face.tcl flow/bank_registers.tcl flow/scan_stitch.tcl \
                    flow/scan_util.tcl flow/supply_connect.tcl flow/ready_tree.tcl flow/clock_tree_util.tcl

.PHONY: synth floorplan place check clean ci cases signoff FORCE
.PHONY: fourstate scan formal activity power-estimate power-split
.PHONY: elaboration picture

synth: $(BUILD)/synth.done
floorplan: $(BUILD)/floorplan.done
place: $(BUILD)/check.done

# A stage's list of input hashes is rewritten only when one of its inputs
# changes in content, so a fresh checkout with new file dates rebuilds nothing
define hashes
	@mkdir -p $(dir $@)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The same, with the stage's settings hashed as well, so that editing the
# settings of one stage does not run the others again
define hashes_with
	$(shell mkdir -p $(dir $@))$(file >$@.settings,$(1))
	@sha1sum $(filter-out FORCE,$^) $@.settings > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# flow/config.mk sets the flow's core_clk period, and a period given in the
# environment overrides it, so that one is hashed as well
$(BUILD)/synth.inputs: $(SYNTH_INPUTS) flow/scan_replace.tcl FORCE
	$(call hashes_with,TDEC_CORE_PERIOD_PS=$(TDEC_CORE_PERIOD_PS))

$(BUILD)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(hashes)

# rec_tready's buffer tree, built on the detailed placement. Leaves drive at
# most a cluster of sinks, and each buffer takes about 3 fF of load for each
# unit of drive. The hold and setup figures are ideal-clock slacks in ps.
READY_SETTINGS := TDEC_FLOW_DIR=$(CURDIR)/flow \
                  TDEC_READY_BUFFERS='BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL' \
                  TDEC_READY_CLUSTER=24 \
                  TDEC_READY_LOAD=3 \
                  TDEC_READY_HOLD_CELL=HB1xp67_ASAP7_75t_R \
                  TDEC_READY_HOLD_CELLS=4 \
                  TDEC_READY_HOLD_SLACK=45 \
                  TDEC_READY_SETUP_ROOM=80

$(BUILD)/place.inputs: $(PLACE_INPUTS) FORCE
	$(call hashes_with,$(READY_SETTINGS))

$(BUILD)/check.inputs: $(SDC_FILES) flow/check_place.tcl flow/check_floorplan.tcl FORCE
	$(hashes)

FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# Each stage is cleared and run again when the content of one of its own inputs
# changes, and later stages follow. The flow is told to take the earlier
# stages' results as they are, because it would otherwise synthesize again on
# its own whenever the RTL changes, without the scan swap.
# The scan swap rewrites the synthesized database in place
$(BUILD)/synth.done: $(BUILD)/synth.inputs
	mkdir -p $(BUILD)
	$(ORFS) clean_synth
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_replace.tcl RUN_LOG_NAME_STEM=1_4_scan_replace
	touch $@

$(BUILD)/floorplan.done: $(BUILD)/synth.done $(BUILD)/floorplan.inputs
	$(ORFS) clean_floorplan
	$(ORFS) floorplan $(foreach file,1_synth.odb 1_synth.sdc,--assume-old=$(RESULTS)/$(file))
	touch $@

$(BUILD)/place.done: $(BUILD)/floorplan.done $(BUILD)/place.inputs
	$(ORFS) clean_place
	$(ORFS) place $(foreach file,2_floorplan.odb 2_floorplan.sdc,--assume-old=$(RESULTS)/$(file))
	$(READY_SETTINGS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ready_tree.tcl RUN_LOG_NAME_STEM=3_6_ready_tree
	touch $@

# ------------------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------------------
# Both run in the flow's environment and write their logs beside its own
# The three checks are single sessions and run side by side
$(BUILD)/check.done: $(BUILD)/place.done $(BUILD)/check.inputs
	$(MAKE) --no-print-directory -j3 check
	touch $@

.PHONY: check-func check-shift check-floorplan
check: check-func check-shift check-floorplan

check-func check-shift:
	TDEC_MODE=$(@:check-%=%) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl \
	  RUN_LOG_NAME_STEM=check_place_$(@:check-%=%)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Clock tree, routing, GDS and their reports
# ------------------------------------------------------------------------------
include flow/backend.mk

# The whole sign-off: every check of the signoff command, then the project's
# own reports and simulations on the final layout. Every step runs, and the
# target fails afterwards if one of them failed. SIGNOFF_ARGS=--record writes
# the figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: $(BUILD)/final.done
	failed=0; \
	signoff run signoff/tweed_tdec.toml $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory backend-reports || failed=1; \
	$(MAKE) --no-print-directory fourstate || failed=1; \
	$(MAKE) --no-print-directory scan || failed=1; \
	$(MAKE) --no-print-directory formal || failed=1; \
	exit $$failed

# The 1.0 GHz grade's sign-off of the same final database
.PHONY: signoff-1g
signoff-1g: $(BUILD)/final.done
	signoff run signoff/tweed_tdec_1g.toml $(SIGNOFF_ARGS)

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------
ci:
	tests/ci.sh

cases:
	python3 model/gen_cases.py

fourstate:
	tests/fourstate/run.sh

activity:
	tests/activity/run.sh

# Clock-network power on the tree database with the workload's gate activity,
# and the sign-off power table of the final database by unit and kind
power-estimate: $(BUILD)/cts.done
	tests/activity/run.sh
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TDEC_POWER_DB=$(RESULTS)/4_1_cts.odb \
	  TDEC_POWER_SDC=constraints/tweed_tdec_func.sdc TDEC_ACTIVITY=build/activity/activity.txt \
	  openroad -no_init -exit flow/power_estimate.tcl > $(BUILD)/power_estimate.log 2>&1
	grep '^ESTIMATE' $(BUILD)/power_estimate.log

power-split: $(BUILD)/final.done
	TDEC_POWER_DB=$(RESULTS)/6_final.odb TDEC_POWER_TABLE=build/signoff/tweed_tdec/power/instances.tsv \
	  openroad -no_init -exit flow/power_split.tcl > $(BUILD)/power_split.log 2>&1
	grep '^POWER' $(BUILD)/power_split.log

elaboration:
	tests/elaboration/run.sh

# Proofs of the formatter mutant's equivalence and of the register flags
formal:
	formal/run.sh

# Shift through every chain of the final netlist
scan:
	SCAN_NETLIST=$(RESULTS)/6_final.v SCAN_CHAINS=$(RESULTS)/scan_chains.txt tests/scan/run.sh

# ------------------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------------------
# The five worst setup paths at SS of the final database under the flow's
# constraints, to set beside the sign-off's own reports
.PHONY: flow-paths
flow-paths: $(BUILD)/final.done
	TDEC_FLOW_DIR=$(CURDIR)/flow TDEC_DB=6_final.odb TDEC_SPEF=$(RESULTS)/6_final.spef \
	  TDEC_SDC=$(CURDIR)/constraints/tweed_tdec_flow.sdc TDEC_CORNER=slow \
	  TDEC_PATHS=$(BUILD)/flow_paths.rpt $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_paths.tcl \
	  RUN_LOG_NAME_STEM=report_paths
	python3 flow/worst_paths.py $(BUILD)/flow_paths.rpt 5 ps

# ------------------------------------------------------------------------------
# Speed grade timing
# ------------------------------------------------------------------------------
# The final database timed with core_clk at 1.0 ns at SS and FF, and at 1.25 ns
# at SS to set beside the sign-off: failing endpoints by unit and slack band,
# the worst path of each unit, the port groups and the clock gate enables, in
# build/flow/grade/. Every run is made, and the target fails afterwards if one
# of them failed.
.PHONY: grade-timing
grade-timing: $(BUILD)/final.done
	failed=0; \
	for run in slow:1000 fast:1000 slow:1250; do \
	  TDEC_FLOW_DIR=$(CURDIR)/flow TDEC_DB=6_final.odb TDEC_SPEF=$(RESULTS)/6_final.spef \
	    TDEC_SDC=$(CURDIR)/constraints/tweed_tdec_flow.sdc TDEC_CORNER=$${run%:*} \
	    TDEC_CORE_PERIOD_PS=$${run#*:} TDEC_GRADE_DIR=$(BUILD)/grade TDEC_FIGURES_DIR=$(BUILD)/grade \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_grade.tcl \
	    RUN_LOG_NAME_STEM=report_grade_$${run%:*}_$${run#*:} || failed=1; \
	done; \
	exit $$failed

# The placed database timed at the flow's core_clk period with ideal clocks,
# and with release 1.1's subtree latencies on the register clock pins, at SS
# and FF, in build/flow/grade_placed/. The clock tree is started only when
# the SS figures meet the specification's rule (section 10.4.4).
.PHONY: grade-placed
grade-placed: $(BUILD)/place.done
	failed=0; \
	for run in slow:ideal slow:latencies fast:ideal fast:latencies; do \
	  TDEC_FLOW_DIR=$(CURDIR)/flow TDEC_DB=3_place.odb TDEC_SDC=$(CURDIR)/constraints/tweed_tdec_flow.sdc \
	    TDEC_CORNER=$${run%:*} TDEC_CLOCKS=$${run#*:} \
	    TDEC_GRADE_DIR=$(BUILD)/grade_placed TDEC_FIGURES_DIR=$(BUILD)/grade_placed \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_grade.tcl \
	    RUN_LOG_NAME_STEM=report_grade_placed_$${run%:*}_$${run#*:} || failed=1; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
# The final layout's cells coloured by unit, for the README
PICTURE_DB ?= 6_final.odb

picture: $(BUILD)/final.done
	ODB=$(RESULTS)/$(PICTURE_DB) OUT=$(BUILD)/layout_boxes.txt openroad -exit -no_init flow/dump_instances.tcl
	klayout -zz -r flow/layout_picture.py -rd boxes=$(BUILD)/layout_boxes.txt -rd out=doc/images/layout.png
