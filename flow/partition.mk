# Partition flow targets

PARTITIONS = fft_lane fft_split
fft_lane_THREADS ?= 4
fft_split_THREADS ?= 4

# ECO rounds on a routed partition
# A second round starts from the first one's routed and extracted database,
# so that its repairs see the wires of the nets that the first one made.
fft_lane_ECO_ROUNDS ?= 2
fft_split_ECO_ROUNDS ?= 2
# The split ends with a threshold round that moves no cell and no wire
# (flow/common/eco_vt_round.tcl): its two repair rounds write 7_eco_1 and
# 7_eco_2, and the threshold round 7_eco.
fft_split_ECO_VT_ROUND ?= 1

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and clock gates come only from the RTL wrapper.
# Scan flops stay usable so that repair can resize them after the swap, and
# synthesis never maps a plain flop to one. The rest of the platform's list
# is repeated because a command-line value replaces it.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# The flow's own Makefile runs one job at a time: its 2_floorplan.sdc needs
# 2_1_floorplan.sdc, which no rule makes but the floorplan step, so under a
# parallel make a clean build stops at the floorplan.
partition_flow = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$($(1)_THREADS) \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)'

partition_results = build/$(1)/results/asap7/$(1)/base

# Content stamps of the long stages (scripts/stage.py)
# A stage runs again when a file that it reads, a setting, or a tool's
# version changed, not when a new checkout gave the files new dates.
STAGE = python3 scripts/stage.py
FLOW_INPUTS = $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/*.tcl $(FLOW_HOME)/scripts/*.sh \
  $(FLOW_HOME)/platforms/asap7/config.mk
PARTITION_FLOW_TCL = $(addprefix flow/common/,chains.tcl cts_post.tcl cts_pre.tcl macros.tcl outline.tcl \
  pdn.tcl pins.tcl post_place.tcl scan.tcl spares.tcl settings.mk)
# A partition's stamp reads only the RTL that its synthesis reads, so that
# a change to the top's RTL leaves the partitions' layouts in place.
partition_rtl = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
final_stamp = --inputs $(call partition_rtl,$(1)) 'constraints/$(1)*.sdc' flow/$(1)/config.mk \
  $(PARTITION_FLOW_TCL) $(FLOW_INPUTS) \
  --outputs $(call partition_results,$(1))/6_final.odb $(call partition_results,$(1))/6_final.gds \
  --setting 'threads=$($(1)_THREADS)' 'dont_use=$(PARTITION_DONT_USE)'
# The parasitics and GDS carry the date of their writing, so the stamps read
# the databases that they come from instead.
eco_stamp = --inputs $(call partition_results,$(1))/6_final.odb \
  $(call partition_results,$(1))/6_final.sdc flow/common/eco.tcl flow/common/eco.mk $(wildcard flow/$(1)/eco.mk flow/$(1)/eco_clock.tcl) flow/common/eco_gds.mk \
  $(if $($(1)_ECO_VT_ROUND),flow/common/eco_vt_round.tcl) $(FLOW_INPUTS) \
  --outputs $(call partition_results,$(1))/7_eco.odb $(call partition_results,$(1))/7_eco.gds \
  --setting 'threads=$($(1)_THREADS)' 'dont_use=$(PARTITION_DONT_USE)' 'rounds=$($(1)_ECO_ROUNDS)' \
  $(if $($(1)_ECO_VT_ROUND),'threshold_round=1')

# One ECO round from stage $(2) to stage $(3)
eco_round = $(call partition_flow,$(1)) -f $(CURDIR)/flow/common/eco.mk $(addprefix -f $(CURDIR)/,$(wildcard flow/$(1)/eco.mk)) \
  run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(3) ECO_INPUT=$(2) ECO_OUTPUT=$(3)
eco_repairs = $(if $(filter 2,$($(1)_ECO_ROUNDS)),$(call eco_round,$(1),6_final,7_eco_1) && $(call eco_round,$(1),7_eco_1,$(2)),$(call eco_round,$(1),6_final,$(2)))
vt_round = $(call partition_flow,$(1)) -f $(CURDIR)/flow/common/eco.mk $(addprefix -f $(CURDIR)/,$(wildcard flow/$(1)/eco.mk)) \
  run RUN_SCRIPT=$(CURDIR)/flow/common/eco_vt_round.tcl RUN_LOG_NAME_STEM=7_eco ECO_INPUT=$(2) ECO_OUTPUT=7_eco
eco_rounds = $(if $($(1)_ECO_VT_ROUND),$(call eco_repairs,$(1),7_eco_2) && $(call vt_round,$(1),7_eco_2),$(call eco_repairs,$(1),7_eco))

define partition_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-eco $(1)-timing $(1)-early $(1)-clean

$(1)-synth:
	$$(call partition_flow,$(1)) synth

$(1)-floorplan:
	$$(call partition_flow,$(1)) floorplan

$(1)-place:
	$$(call partition_flow,$(1)) place

$(1)-cts:
	$$(call partition_flow,$(1)) cts

$(1)-route:
	$$(call partition_flow,$(1)) route

# The whole flow runs again, from a clean folder, when its stamp differs
$(1)-final:
	@if $(STAGE) fresh $(1)-final $$(call final_stamp,$(1)); then :; else \
	  rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects && \
	  $$(call partition_flow,$(1)) finish gds && \
	  $(STAGE) done $(1)-final $$(call final_stamp,$(1)); fi

# The ECO starts from the routed database and never runs the flow before it
$(1)-eco:
	@test -f $(call partition_results,$(1))/6_final.odb || { echo "eco: $(1) has no 6_final.odb, run make $(1)-final first"; exit 1; }
	@if $(STAGE) fresh $(1)-eco $$(call eco_stamp,$(1)); then :; else \
	  $$(call eco_rounds,$(1)) && \
	  $$(call partition_flow,$(1)) -f $(CURDIR)/flow/common/eco_gds.mk eco-gds && \
	  $(STAGE) done $(1)-eco $$(call eco_stamp,$(1)); fi

$(1)-timing: $(1)-place
	QT_QPA_PLATFORM=offscreen $$(call partition_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_timing

$(1)-early: $(1)-place
	signoff run signoff/$(1).toml --early $(call partition_results,$(1))/3_place.odb

$(1)-clean:
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_targets,$(partition))))

.PHONY: partitions-place
partitions-place: $(addsuffix -place,$(PARTITIONS))
