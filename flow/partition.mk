# Partition flow targets

PARTITIONS = fft_lane fft_split
fft_lane_THREADS ?= 4
fft_split_THREADS ?= 2

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, and clock gates come only from the RTL wrapper.
# Scan flops stay usable so that repair can resize them after the swap, and
# synthesis never maps a plain flop to one. The rest of the platform's list
# is repeated because a command-line value replaces it.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

partition_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1) \
  NUM_CORES=$($(1)_THREADS) \
  DONT_USE_CELLS='$(PARTITION_DONT_USE)'

partition_results = build/$(1)/results/asap7/$(1)/base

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

$(1)-final:
	$$(call partition_flow,$(1)) finish gds

# The ECO starts from the routed database and never runs the flow before it
$(1)-eco:
	@test -f $(call partition_results,$(1))/6_final.odb || { echo "eco: $(1) has no 6_final.odb, run make $(1)-final first"; exit 1; }
	$$(call partition_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=7_eco
	$$(call partition_flow,$(1)) -f $(CURDIR)/flow/common/eco_gds.mk eco-gds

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
