# ==============================================================================
# backend.mk : clock tree, routing, final stage and backend reports
# ==============================================================================

# The root Makefile defines ORFS, BUILD, RESULTS, LOGS, SDC_FILES, FORCE and
# hashes before including this file, and the stages below continue its place
# stage in the same WORK_HOME.
BACKEND_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FUNC_SDC     := $(CURDIR)/constraints/tweed_tdec_func.sdc
FLOW_SDC     := $(CURDIR)/constraints/tweed_tdec_flow.sdc

.PHONY: cts grt route eco final reports

cts: $(BUILD)/cts.done
grt: $(BUILD)/grt.done
route: $(BUILD)/route.done
eco: $(BUILD)/eco.done
final: $(BUILD)/final.done
reports: $(BUILD)/reports.done

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# An SRAM clock tap moves up the tree while its pin is more than
# TDEC_TAP_STEP ps (about half a tree level at FF) later than the registers
# that launch into the macro, and may end up to TDEC_TAP_EARLY ps (about one
# level) before them. The SRAM inputs keep more than 140 ps of setup placed.
# Hold is repaired to one margin at the tree and at global route, so that
# global route mends only what its wires moved. The 15 ps are kept for the
# estimates' error against extraction, and run 07 left +4.4 ps of hold at
# sign-off with them.
# Scan hops under one leaf buffer keep 0 to 15 ps of hold before repair, so
# most hold buffers of the tree step come from this margin.
# Gates with fewer than TDEC_GROUP_SINKS registers (the slot and record gates,
# 64 to 200) share one trunk load per unit, while the engine and entry gates
# (about 1,500 each) stay on the trunk.
CTS_SETTINGS := TDEC_FLOW_DIR=$(BACKEND_FLOW) \
                TDEC_CLOCK_SDC=$(FLOW_SDC) \
                TDEC_CLOCK_BUFFER=BUFx12_ASAP7_75t_SL \
                TDEC_TRUNK_BUFFER=BUFx24_ASAP7_75t_SL \
                TDEC_CLOCK_GATE=ICGx5_ASAP7_75t_SL \
                TDEC_DELAY_BUFFER=BUFx4_ASAP7_75t_SL \
                TDEC_BALANCE_STEP=23 \
                TDEC_GROUP_SINKS=500 \
                TDEC_TAP_STEP=8 \
                TDEC_TAP_EARLY=25 \
                TDEC_LEAF_SLEW=50 \
                TDEC_LEAF_SIZES='BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL' \
                TDEC_CLUSTER_SIZE=20 \
                TDEC_CLUSTER_DIAMETER=40 \
                TDEC_SCAN_SEGMENT=40 \
                TDEC_SETUP_MARGIN=20 \
                TDEC_HOLD_MARGIN=15 \
                TDEC_HOLD_CELLS='HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R'

$(BUILD)/cts.inputs: $(BACKEND_FLOW)/cts.tcl $(BACKEND_FLOW)/scan_reorder.tcl $(BACKEND_FLOW)/scan_util.tcl \
                     $(BACKEND_FLOW)/cts_repair.tcl $(BACKEND_FLOW)/clock_tree_util.tcl $(SDC_FILES) FORCE
	$(call hashes_with,$(CTS_SETTINGS))

$(BUILD)/cts.done: $(BUILD)/place.done $(BUILD)/cts.inputs
	$(ORFS) clean_cts
	$(CTS_SETTINGS) $(ORFS) run RUN_SCRIPT=$(BACKEND_FLOW)/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(CTS_SETTINGS) $(ORFS) run RUN_SCRIPT=$(BACKEND_FLOW)/scan_reorder.tcl RUN_LOG_NAME_STEM=4_1_scan_reorder
	$(CTS_SETTINGS) $(ORFS) run RUN_SCRIPT=$(BACKEND_FLOW)/cts_repair.tcl RUN_LOG_NAME_STEM=4_1_cts_repair
	$(ORFS) do-4_cts
	touch $@

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Signals stay on M2 to M7 (M1 holds only the cell pins) and the clock on M4
# to M7, where its resistance is near the tree's estimate.
ROUTE_SETTINGS := FASTROUTE_TCL=$(BACKEND_FLOW)/global_route.tcl \
                  MIN_CLK_ROUTING_LAYER=M4 \
                  SETUP_SLACK_MARGIN=10 \
                  HOLD_SLACK_MARGIN=15

$(BUILD)/grt.inputs: $(BACKEND_FLOW)/global_route.tcl FORCE
	$(call hashes_with,$(ROUTE_SETTINGS))

$(BUILD)/grt.done: $(BUILD)/cts.done $(BUILD)/grt.inputs
	$(ORFS) clean_route
	$(ORFS) $(ROUTE_SETTINGS) do-5_1_grt
	touch $@

$(BUILD)/route.done: $(BUILD)/grt.done
	$(ORFS) $(ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------
# Setup and hold misses on the routed database are mended by swapping cells
# between Vt flavours of one footprint, which leaves every wire as it is.
# The pass count bounds each loop, and a hold swap needs setup room on its
# pin so that it cannot open a setup miss. The hold swaps aim at 8 ps, so
# that routing, which took run 10's tree-stage 15 ps to +4.1 ps at a code-map
# bank's data pins, leaves no less than run 09's +7.0 ps where setup room
# allows. A driver still over its slew limit then gets the next stronger size
# where its own pin is over, or has its net split where only its loads are,
# an input port that reaches logic gets a buffer at its pin for that logic,
# and only those nets are routed again.
ECO_SETTINGS := TDEC_FLOW_DIR=$(BACKEND_FLOW) \
                TDEC_ECO_PASSES=4 \
                TDEC_ECO_SPLIT_LOADS=24 \
                TDEC_ECO_PORT_BUFFER=BUFx4f_ASAP7_75t_SL \
                TDEC_SETUP_MARGIN=5 \
                TDEC_HOLD_MARGIN=8 \
                TDEC_HOLD_SETUP_ROOM=50 \
                MIN_CLK_ROUTING_LAYER=M4

$(BUILD)/eco.inputs: $(BACKEND_FLOW)/eco.tcl $(BACKEND_FLOW)/eco_route.tcl $(BACKEND_FLOW)/eco_util.tcl \
                     $(BACKEND_FLOW)/global_route.tcl FORCE
	$(call hashes_with,$(ECO_SETTINGS))

$(BUILD)/eco.done: $(BUILD)/route.done $(BUILD)/eco.inputs
	$(ECO_SETTINGS) TDEC_ECO_STEP=extract $(ORFS) run RUN_SCRIPT=$(BACKEND_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ECO_SETTINGS) TDEC_ECO_STEP=swap $(ORFS) run RUN_SCRIPT=$(BACKEND_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	rm -f $(RESULTS)/5_4_eco_route_pins.txt
	for attempt in 1 2 3; do \
	  if $(ECO_SETTINGS) $(ORFS) run RUN_SCRIPT=$(BACKEND_FLOW)/eco_route.tcl \
	       RUN_LOG_NAME_STEM=5_4_eco_route_$$attempt; then break; fi; \
	  if [ $$attempt = 3 ] || ! grep -q 'ERROR DRT-1231' $(LOGS)/5_4_eco_route_$$attempt.log; then exit 1; fi; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Final stage and GDS
# ------------------------------------------------------------------------------
# M8 and M9 carry no resistance in the platform, which stops the final
# report's drop analysis, so they get the extraction rules' figures first.
FINAL_SETTINGS := PRE_FINAL_REPORT_TCL=$(BACKEND_FLOW)/final_layer_rc.tcl

$(BUILD)/final.inputs: $(BACKEND_FLOW)/final_layer_rc.tcl FORCE
	$(call hashes_with,$(FINAL_SETTINGS))

$(BUILD)/final.done: $(BUILD)/eco.done $(BUILD)/final.inputs
	$(ORFS) clean_finish
	$(ORFS) $(FINAL_SETTINGS) do-finish
	$(ORFS) $(FINAL_SETTINGS) do-gds
	touch $@

# ------------------------------------------------------------------------------
# Clock, Gray bus and Vt reports
# ------------------------------------------------------------------------------
# Each report reads the final database with one corner loaded at a time and
# leaves its figures for the report document. TDEC_RUN names the run in it.
REPORT_DB      ?= 6_final.odb
REPORT_SPEF    ?= $(RESULTS)/6_final.spef
REPORT_DOC     ?= $(CURDIR)/doc/reports.rst
REPORT_FIGURES := $(BUILD)/reports/asap7/tweed_tdec/base/figures
TDEC_RUN       ?=
REPORT_ENV      = TDEC_FLOW_DIR=$(BACKEND_FLOW) TDEC_DB=$(REPORT_DB) \
                  TDEC_SPEF=$(REPORT_SPEF) TDEC_SDC=$(FUNC_SDC)

$(BUILD)/reports.inputs: $(BACKEND_FLOW)/report_clocks.tcl $(BACKEND_FLOW)/report_gray.tcl \
                         $(BACKEND_FLOW)/report_vt.tcl $(BACKEND_FLOW)/report_util.tcl \
                         $(BACKEND_FLOW)/report_document.tcl FORCE
	$(hashes)

$(BUILD)/reports.done: $(BUILD)/final.done $(BUILD)/reports.inputs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) backend-reports
	touch $@

# Every report runs, and the target fails afterwards if any of them failed.
# Old figures are removed first, so that a session that stops early fails
# the document step instead of leaving stale figures in it.
.PHONY: backend-reports
backend-reports:
	rm -rf $(REPORT_FIGURES)
	failed=0; \
	for corner in slow fast; do \
	  for report in clocks gray; do \
	    $(REPORT_ENV) TDEC_FIGURES_DIR=$(REPORT_FIGURES) TDEC_CORNER=$$corner $(ORFS) run \
	      RUN_SCRIPT=$(BACKEND_FLOW)/report_$$report.tcl \
	      RUN_LOG_NAME_STEM=report_$${report}_$$corner || failed=1; \
	  done; \
	done; \
	$(REPORT_ENV) TDEC_FIGURES_DIR=$(REPORT_FIGURES) $(ORFS) run \
	  RUN_SCRIPT=$(BACKEND_FLOW)/report_vt.tcl RUN_LOG_NAME_STEM=report_vt || failed=1; \
	TDEC_FIGURES_DIR=$(REPORT_FIGURES) TDEC_REPORT_DOC=$(REPORT_DOC) TDEC_RUN='$(TDEC_RUN)' \
	  $(ORFS) run RUN_SCRIPT=$(BACKEND_FLOW)/report_document.tcl \
	  RUN_LOG_NAME_STEM=report_document || failed=1; \
	exit $$failed

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Standalone constraints and a timing model for each mode and corner, each in
# a session of its own, the abstract, the GDS, the final netlist and its
# parasitics. The read-back writes check.log beside them and fails the target
# when a view does not read back as the database has it.
# Each grade gets its own set, the 800 MHz grade's in build/views and the
# 1.0 GHz grade's in build/views_1g, each written and read back with its own
# core_clk period from the one final database.
VIEWS_GRADES := views:1250 views_1g:1000

.PHONY: views
views: $(BUILD)/final.done
	for grade in $(VIEWS_GRADES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-grade \
	    VIEWS_NAME=$${grade%:*} VIEWS_PERIOD=$${grade#*:} || exit 1; \
	done

.PHONY: views-grade
VIEWS      = $(CURDIR)/build/$(VIEWS_NAME)
VIEWS_WORK = $(BUILD)/$(VIEWS_NAME)_work
VIEWS_ENV  = TDEC_VIEWS_DIR=$(VIEWS) TDEC_VIEWS_WORK=$(VIEWS_WORK) TDEC_CORE_PERIOD_PS=$(VIEWS_PERIOD)
views-grade:
	test -n "$(VIEWS_NAME)" && test -n "$(VIEWS_PERIOD)"
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    for step in constraints model; do \
	      $(VIEWS_ENV) TDEC_VIEW_STEP=$$step TDEC_MODE=$$mode TDEC_CORNER=$$corner \
	        TDEC_SDC=$(CURDIR)/constraints/tweed_tdec_$$mode.sdc $(ORFS) run \
	        RUN_SCRIPT=$(BACKEND_FLOW)/views.tcl \
	        RUN_LOG_NAME_STEM=$(VIEWS_NAME)_$${step}_$${mode}_$$corner || exit 1; \
	    done; \
	  done; \
	done
	$(VIEWS_ENV) TDEC_VIEW_STEP=abstract $(ORFS) run \
	  RUN_SCRIPT=$(BACKEND_FLOW)/views.tcl RUN_LOG_NAME_STEM=$(VIEWS_NAME)_abstract
	cp $(RESULTS)/6_final.gds $(VIEWS)/tweed_tdec.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/tweed_tdec.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/tweed_tdec.spef
	$(VIEWS_ENV) $(ORFS) run RUN_SCRIPT=$(BACKEND_FLOW)/check_views.tcl \
	  RUN_LOG_NAME_STEM=$(VIEWS_NAME)_check

# ------------------------------------------------------------------------------
# Pin orders
# ------------------------------------------------------------------------------
# The pin order of each edge, as agreed with the PHY and capture-buffer
# owners, is generated from the final database into the documents
.PHONY: pin-order
pin-order: $(BUILD)/final.done
	TDEC_DB=$(RESULTS)/6_final.odb TDEC_PIN_ORDER=$(CURDIR)/doc/pin_order.rst \
	  openroad -exit -no_init $(BACKEND_FLOW)/pin_order.tcl
