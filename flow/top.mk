# fft_engine flow targets

FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD = build/fft_engine
TOP_THREADS ?= 12
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

PARTITION_VIEWS ?= $(TOP_BUILD)/views

# One job at a time in the flow's Makefile, as for the partitions
TOP_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/fft_engine/config.mk WORK_HOME=$(TOP_BUILD) \
	PARTITION_VIEWS=$(PARTITION_VIEWS) PARTITION_STAGE=$(PARTITION_STAGE) NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_RESULTS = $(TOP_BUILD)/results/asap7/fft_engine/base

.PHONY: fft_engine-views fft_engine-synth fft_engine-floorplan fft_engine-place \
	fft_engine-cts fft_engine-final fft_engine-eco fft_engine-report fft_engine-ir fft_engine-check fft_engine-check-fails fft_engine-clean

# Write the partitions' views from their placed or routed databases, one
# corner a session. The typical view serves the IR and power analysis.
PARTITION_STAGE ?= 7_eco
partition_view = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(TOP_BUILD)/views_work/$(1) \
	NUM_CORES=1 CORNERS=$(2) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	PARTITION_ODB=$(CURDIR)/build/$(1)/results/asap7/$(1)/base/$(PARTITION_STAGE).odb \
	PARTITION_SDC=$(CURDIR)/build/$(1)/results/asap7/$(1)/base/$(PARTITION_STAGE).sdc \
	VIEW_DIR=$(CURDIR)/$(TOP_BUILD)/views RUN_SCRIPT=$(CURDIR)/flow/fft_engine/views.tcl \
	RUN_LOG_NAME_STEM=views_$(2) run

PARTITION_DATABASES = $(foreach partition,fft_lane fft_split,build/$(partition)/results/asap7/$(partition)/base/$(PARTITION_STAGE).odb)

# Views are rewritten when a partition database or the view script changes
# (scripts/stage.py), and kept while a partition run has removed its
# database.
VIEW_FILES = $(foreach partition,fft_lane fft_split,$(TOP_BUILD)/views/$(partition).lef $(TOP_BUILD)/views/$(partition)_insertion.txt \
  $(foreach corner,slow fast typical,$(TOP_BUILD)/views/$(partition)_$(corner).lib))
views_stamp = --inputs $(PARTITION_DATABASES) $(PARTITION_DATABASES:.odb=.sdc) flow/fft_engine/views.tcl \
  flow/fft_lane/config.mk flow/fft_split/config.mk $(FLOW_INPUTS) \
  --outputs $(VIEW_FILES) --setting 'stage=$(PARTITION_STAGE)'

fft_engine-views:
	@missing=0; for database in $(PARTITION_DATABASES); do test -f $$database || missing=1; done; \
	if [ $$missing = 1 ]; then \
	  if [ -f $(TOP_BUILD)/views/written ]; then echo "views: a partition database is missing, the views are kept"; exit 0; fi; \
	  echo "views: $(PARTITION_DATABASES) are needed; run the partition flow first"; exit 1; \
	fi; \
	if $(STAGE) fresh fft_engine-views $(views_stamp); then exit 0; fi; \
	mkdir -p $(TOP_BUILD)/views && \
	$(call partition_view,fft_lane,slow) && \
	$(call partition_view,fft_lane,fast) && \
	$(call partition_view,fft_lane,typical) && \
	$(call partition_view,fft_split,slow) && \
	$(call partition_view,fft_split,fast) && \
	$(call partition_view,fft_split,typical) && \
	touch $(TOP_BUILD)/views/written && \
	$(STAGE) done fft_engine-views $(views_stamp)

fft_engine-synth: fft_engine-views
	$(TOP_FLOW) synth

fft_engine-floorplan: fft_engine-views
	$(TOP_FLOW) floorplan

fft_engine-place: fft_engine-views
	$(TOP_FLOW) place

fft_engine-cts: fft_engine-views
	$(TOP_FLOW) cts

# The top's flow runs again, from a clean folder, when its stamp differs.
# The partitions' GDS, which the top's GDS takes in, come from the
# databases that the stamps read.
TOP_FLOW_TCL = $(addprefix flow/fft_engine/,config.mk outline.tcl macros.tcl scan.tcl pdn.tcl pins.tcl \
  pre_place.tcl spare_groups.tcl regions.tcl release_regions.tcl risers.tcl riser_taps.tcl trunks.tcl clock_routes.tcl trunk_rule.tcl) \
  $(addprefix flow/common/,cts_pre.tcl chains.tcl cts_post.tcl spares.tcl)
top_final_stamp = --inputs 'rtl/*.sv' designs/fft_engine.json 'constraints/fft_engine*.sdc' $(TOP_FLOW_TCL) \
  $(VIEW_FILES) $(PARTITION_DATABASES) $(FLOW_INPUTS) \
  --outputs $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds \
  --setting 'threads=$(TOP_THREADS)' 'dont_use=$(TOP_DONT_USE)' 'stage=$(PARTITION_STAGE)'
top_eco_rounds_stamp = --inputs $(addprefix $(TOP_RESULTS)/6_final.,odb sdc) flow/common/eco.tcl \
  flow/fft_engine/eco.mk flow/fft_engine/eco_clock.tcl flow/fft_engine/eco_leaf_window.tcl flow/fft_engine/eco_trunks.tcl flow/fft_engine/eco_limits.tcl flow/fft_engine/eco_leftover.tcl flow/fft_engine/eco_trunk_rule.tcl flow/fft_engine/trunk_rule.tcl flow/fft_engine/port_registers.tcl \
  flow/fft_engine/port_window.tcl flow/fft_engine/eco_port_window.tcl flow/fft_engine/eco_round.sdc \
  $(VIEW_FILES) $(PARTITION_DATABASES) $(FLOW_INPUTS) \
  --outputs $(addprefix $(TOP_RESULTS)/7_eco_2.,odb sdc spef) $(TOP_BUILD)/reports/asap7/fft_engine/base/7_eco_2_drc.rpt \
  --setting 'threads=$(TOP_THREADS)' 'dont_use=$(TOP_DONT_USE)' 'stage=$(PARTITION_STAGE)' \
  'last_round=$(ECO_LAST_REROUTE) clock steps'
top_eco_repair_stamp = --inputs $(addprefix $(TOP_RESULTS)/7_eco_2.,odb sdc spef) $(TOP_BUILD)/reports/asap7/fft_engine/base/7_eco_2_drc.rpt \
  flow/common/eco_route_repair.tcl flow/fft_engine/eco.mk flow/fft_engine/eco_round.sdc \
  $(VIEW_FILES) $(PARTITION_DATABASES) $(FLOW_INPUTS) \
  --outputs $(addprefix $(TOP_RESULTS)/7_eco_3.,odb sdc spef) \
  --setting 'threads=$(TOP_THREADS)' 'dont_use=$(TOP_DONT_USE)' 'stage=$(PARTITION_STAGE)'
top_eco_stamp = --inputs $(addprefix $(TOP_RESULTS)/7_eco_3.,odb sdc spef) \
  flow/common/eco_hold_vt.tcl flow/common/eco_vt_round.tcl flow/common/eco_gds.mk \
  flow/fft_engine/eco.mk flow/fft_engine/eco_round.sdc $(VIEW_FILES) $(PARTITION_DATABASES) $(FLOW_INPUTS) \
  $(FLAT_ROUND_INPUTS) \
  --outputs $(TOP_RESULTS)/7_eco.odb $(TOP_RESULTS)/7_eco.gds \
  --setting 'threads=$(TOP_THREADS)' 'dont_use=$(TOP_DONT_USE)' 'stage=$(PARTITION_STAGE)' \
  'hold_round=1 threshold_round=1' 'flat_round margin=$(ECO_FLAT_MARGIN) cells=$(ECO_FLAT_CELLS) hold=$(ECO_FLAT_HOLD_MARGIN)'

fft_engine-final: fft_engine-views
	@if $(STAGE) fresh fft_engine-final $(top_final_stamp); then :; else \
	  rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects && \
	  $(TOP_FLOW) finish && \
	  $(STAGE) done fft_engine-final $(top_final_stamp); fi

# The ECO runs in two rounds. The first changes the clock network, repairs
# on the flow's routed parasitics and routes every signal net again from
# its guides. On top-32 that route left 21 pins past sign-off's 320 ps slew
# limit (worst 0.3997 ns): the SDFHx1 output of u_crossbar/hold_data[244]
# read 149 ps after the flow's route and 400 ps once the ECO had added a
# hold buffer to its net and routed it about a third longer, and the
# repair's BUFx2 wire repeaters reached 336 to 352 ps. The second round
# makes the same clock steps again on the first round's extraction, where
# the whole-top route has drawn the clock tree's wires anew, repairs with
# slew held to 300 ps (flow/fft_engine/eco_round.sdc), and routes only the
# nets that it changed, so that the clock wires that it timed stay.
# A third round, the threshold round of the split (flow/common/eco_vt_round.tcl),
# then swaps the slowest stages of the paths under ECO_VT_MARGIN to SLVT,
# which moves no cell and no wire. The second round's repair reads the nets
# that it changed on global route estimates, and their detailed route took
# back 36 ps on top-33 (+12.3 to -23.5 ps) and 97 ps on top-33b (+13.4 to
# -83.2 ps). There the threshold round at its 10 ps margin read -23.5 to
# +10.9 ps with 10 cells and -83.2 to +1.5 ps with 113 (probes).
ECO_LAST_REROUTE = changed

# The ECO starts from the routed top and never runs the flow before it. Its first
# round trims the trunks' delay buffers, moves far clock sinks to a nearer
# leaf, sizes up the drivers of slow wires, and repairs setup and hold on the
# routed parasitics. Until run
# top-26 it took five rounds; the clock tree stage now taps the risers, and
# repair at global route gives m_axis_tready its room.
# The route repair (flow/common/eco_route_repair.tcl) takes the wires off
# the nets that the second round's route left in violation and routes them
# again with up to ECO_REPAIR_ITERATIONS iterations, since that route stops
# at the flow's seven; top-34's stopped with 209 violations. The hold
# threshold round (flow/common/eco_hold_vt.tcl) then swaps the fastest data
# stages of the hold paths under its margin at FF to a slower flavour, and
# the threshold round the slowest stages of the setup paths under its
# margin at SS to SLVT; neither moves a cell or a wire.
top_route_repair = $(TOP_FLOW) -f $(CURDIR)/flow/fft_engine/eco.mk run RUN_SCRIPT=$(CURDIR)/flow/common/eco_route_repair.tcl \
  RUN_LOG_NAME_STEM=7_eco_3 ECO_INPUT=7_eco_2 ECO_OUTPUT=7_eco_3 FLOW_SDC_FILE=flow/fft_engine/eco_round.sdc \
  ECO_DRC_REPORT=$(CURDIR)/$(TOP_BUILD)/reports/asap7/fft_engine/base/7_eco_2_drc.rpt
top_hold_round = $(TOP_FLOW) -f $(CURDIR)/flow/fft_engine/eco.mk run RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold_vt.tcl \
  RUN_LOG_NAME_STEM=7_eco_4 ECO_INPUT=7_eco_3 ECO_OUTPUT=7_eco_4 FLOW_SDC_FILE=flow/fft_engine/eco_round.sdc
top_vt_round = $(TOP_FLOW) -f $(CURDIR)/flow/fft_engine/eco.mk run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt_round.tcl \
  RUN_LOG_NAME_STEM=7_eco_5 ECO_INPUT=7_eco_4 ECO_OUTPUT=7_eco_5 FLOW_SDC_FILE=flow/fft_engine/eco_round.sdc

# The flat threshold round (flow/fft_engine/eco_flat_select.tcl) times the
# threshold round's stage flat with the partitions' netlists and parasitics,
# swaps top cells on the flat setup paths under ECO_FLAT_MARGIN at SS to
# SLVT where hold at FF keeps ECO_FLAT_HOLD_MARGIN (the ECO's hold margin),
# and writes the last stage, 7_eco, with those swaps
# (flow/fft_engine/eco_flat_apply.tcl). Neither moves a cell or a wire.
ECO_FLAT_MARGIN ?= 10
ECO_FLAT_CELLS ?= 3
ECO_FLAT_HOLD_MARGIN ?= 12
FLAT_SWAPS = $(TOP_RESULTS)/7_eco_flat_swaps.txt
partition_netlist = build/$(1)/results/asap7/$(1)/base/$(PARTITION_STAGE)
# The partitions' netlists and parasitics come from the databases that the
# stamp reads already.
FLAT_ROUND_INPUTS = scripts/flat_session.tcl flow/fft_engine/eco_flat.sh flow/fft_engine/eco_flat_select.tcl \
  flow/fft_engine/eco_flat_apply.tcl 'constraints/fft_engine_*.sdc'
top_flat_select = FLAT_NETLIST_fft_lane=$(call partition_netlist,fft_lane).v FLAT_SPEF_fft_lane=$(call partition_netlist,fft_lane).spef \
  FLAT_NETLIST_fft_split=$(call partition_netlist,fft_split).v FLAT_SPEF_fft_split=$(call partition_netlist,fft_split).spef \
  ECO_FLAT_MARGIN=$(ECO_FLAT_MARGIN) ECO_FLAT_CELLS=$(ECO_FLAT_CELLS) ECO_HOLD_MARGIN=$(ECO_FLAT_HOLD_MARGIN) \
  bash flow/fft_engine/eco_flat.sh $(TOP_RESULTS) 7_eco_5 $(FLAT_SWAPS) $(TOP_BUILD)/logs/asap7/fft_engine/base $(TOP_THREADS)
top_flat_apply = $(TOP_FLOW) -f $(CURDIR)/flow/fft_engine/eco.mk run RUN_SCRIPT=$(CURDIR)/flow/fft_engine/eco_flat_apply.tcl \
  RUN_LOG_NAME_STEM=7_eco ECO_INPUT=7_eco_5 ECO_OUTPUT=7_eco ECO_FLAT_SWAPS=$(CURDIR)/$(FLAT_SWAPS) \
  FLOW_SDC_FILE=flow/fft_engine/eco_round.sdc

# The two rounds, the route repair and the stages after it carry stamps of
# their own, so that a change to one runs it and those after it again from
# the database before it.
.PHONY: fft_engine-eco-rounds fft_engine-eco-repair
fft_engine-eco-rounds:
	@test -f $(TOP_RESULTS)/6_final.odb || { echo "eco: fft_engine has no 6_final.odb, run make fft_engine-final first"; exit 1; }
	@if $(STAGE) fresh fft_engine-eco-rounds $(top_eco_rounds_stamp); then :; else \
	  $(TOP_FLOW) -f $(CURDIR)/flow/fft_engine/eco.mk run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco_1 \
	  ECO_INPUT=6_final ECO_OUTPUT=7_eco_1 ECO_CLOCK_TCL=$(CURDIR)/flow/fft_engine/eco_clock.tcl && \
	  $(TOP_FLOW) -f $(CURDIR)/flow/fft_engine/eco.mk run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco_2 \
	  ECO_INPUT=7_eco_1 ECO_OUTPUT=7_eco_2 ECO_CLOCK_TCL=$(CURDIR)/flow/fft_engine/eco_clock.tcl ECO_REROUTE=$(ECO_LAST_REROUTE) \
	  FLOW_SDC_FILE=flow/fft_engine/eco_round.sdc && \
	  $(STAGE) done fft_engine-eco-rounds $(top_eco_rounds_stamp); fi

fft_engine-eco-repair: fft_engine-eco-rounds
	@if $(STAGE) fresh fft_engine-eco-repair $(top_eco_repair_stamp); then :; else \
	  $(top_route_repair) && \
	  $(STAGE) done fft_engine-eco-repair $(top_eco_repair_stamp); fi

fft_engine-eco: fft_engine-eco-repair
	@if $(STAGE) fresh fft_engine-eco $(top_eco_stamp); then :; else \
	  $(top_hold_round) && \
	  $(top_vt_round) && \
	  $(top_flat_select) && \
	  $(top_flat_apply) && \
	  $(TOP_FLOW) -f $(CURDIR)/flow/common/eco_gds.mk eco-gds && \
	  $(STAGE) done fft_engine-eco $(top_eco_stamp); fi

$(TOP_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory -f flow/top.mk fft_engine-place

# The pictures need Qt without a display
fft_engine-report: $(TOP_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) run RUN_SCRIPT=flow/fft_engine/report_place.tcl RUN_LOG_NAME_STEM=3_report

fft_engine-ir: $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) run RUN_SCRIPT=flow/fft_engine/ir.tcl RUN_LOG_NAME_STEM=3_ir

fft_engine-check:
	python3 scripts/check_floorplan.py --level fft_engine

# Show that the check fails on a wrong layer setting, a moved pin and a moved sequencer
CHECK_PLACED = python3 scripts/check_floorplan.py --level fft_engine --database $(TOP_RESULTS)/3_place.odb
fft_engine-check-fails:
	@if $(CHECK_PLACED) --config tests/cases/floorplan_bad/config.mk > $(TOP_BUILD)/check_bad_layers.log; \
		then echo "check-fails: the wrong layers passed"; exit 1; fi
	@grep "routing layers .*FAIL" $(TOP_BUILD)/check_bad_layers.log
	@if $(CHECK_PLACED) --fault moved-pin > $(TOP_BUILD)/check_moved_pin.log; \
		then echo "check-fails: the moved pin passed"; exit 1; fi
	@grep "pin sides .*FAIL" $(TOP_BUILD)/check_moved_pin.log
	@if $(CHECK_PLACED) --fault moved-sequencer > $(TOP_BUILD)/check_moved_sequencer.log; \
		then echo "check-fails: the moved sequencer passed"; exit 1; fi
	@grep "control cluster .*FAIL" $(TOP_BUILD)/check_moved_sequencer.log
	@echo "check-fails: 3 passed, 0 failed"

fft_engine-clean:
	rm -rf $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports $(TOP_BUILD)/results
