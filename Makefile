# Swordfish FFT engine

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SIGNOFF_CORES ?= 4
LEVELS = fft_lane fft_split fft_engine

.PHONY: all ci lane-check-fails reference cases unit bench bench256 early check signoff clean \
	slvt-share spare-coverage

all: signoff

include flow/partition.mk
include flow/top.mk

# Reference model and cases
reference:
	cd model && python3 fft_model.py 1024 && python3 fft_model.py 256

cases:
	python3 model/make_cases.py

# Unit and bench runs
unit:
	bash tests/unit/run_arith.sh
	bash tests/unit/run_lane.sh
	bash tests/unit/run_split.sh
	bash tests/unit/run_smoke.sh

bench:
	bash tests/bench/run_bench.sh

bench256:
	bash tests/bench/run_256.sh

# Show that the floorplan check fails on a wrong layer setting and a narrow outline
LANE_PLACED = build/fft_lane/results/asap7/fft_lane/base/3_3_place_gp.odb
lane-check-fails:
	@if python3 scripts/check_floorplan.py --level fft_lane --database $(LANE_PLACED) \
		--config tests/cases/floorplan_bad/config.mk > build/fft_lane/check_bad_layers.log; \
		then echo "check-fails: the wrong layers passed"; exit 1; fi
	@grep "routing layers .*FAIL" build/fft_lane/check_bad_layers.log
	@if python3 scripts/check_floorplan.py --level fft_lane --database $(LANE_PLACED) \
		--fault narrow-outline > build/fft_lane/check_narrow_outline.log; \
		then echo "check-fails: the narrow outline passed"; exit 1; fi
	@grep "utilization .*FAIL" build/fft_lane/check_narrow_outline.log
	@echo "check-fails: 2 passed, 0 failed"

# Scan shift, four-state reset and respin readiness
.PHONY: scan-shift four-state respin-ready
scan-shift:
	python3 scripts/scan_shift.py --level all

four-state:
	python3 scripts/four_state.py --view both

respin-ready:
	python3 scripts/respin_ready.py

# Flat timing over all levels and idle power
.PHONY: flat-timing idle-power
flat-timing:
	bash scripts/flat_timing.sh

idle-power:
	python3 scripts/idle_power.py

# Stepping B: the patch run on a copy, and the metal respin of the top
.PHONY: eco-rtl respin
eco-rtl:
	bash eco/run_rtl.sh

# The respin first estimates the new gate enable's setup on stepping A, and
# streams stepping B's GDS once it has routed.
ECO_START ?= $(firstword $(wildcard $(foreach stage,7_eco 6_final 5_route 4_cts 3_place,$(TOP_RESULTS)/$(stage).odb)))
respin:
	@test -n "$(ECO_START)" || { echo "respin: the top has no database yet"; exit 1; }
	python3 scripts/respin_timing.py --database $(ECO_START) --views $(PARTITION_VIEWS)
	ECO_START=$(ECO_START) ECO_OUT=build/eco ECO_FAULT=$(ECO_FAULT) \
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fft_engine/config.mk \
		WORK_HOME=build/eco/flow PARTITION_VIEWS=$(PARTITION_VIEWS) NUM_CORES=6 \
		RUN_SCRIPT=flow/eco/respin.tcl RUN_LOG_NAME_STEM=respin run
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/flow/common/eco_gds.mk \
		DESIGN_CONFIG=flow/fft_engine/config.mk WORK_HOME=build/eco/flow PARTITION_VIEWS=$(PARTITION_VIEWS) eco-gds

# Continuous integration
ci:
	bash scripts/ci.sh

# Sign-off of every level
signoff:
	bash scripts/signoff_all.sh

# SLVT share and spare cells on each level's latest database
slvt-share:
	python3 scripts/slvt_share.py

spare-coverage:
	python3 scripts/spare_coverage.py

clean:
	rm -rf build/*

# Hand-off views of every level and both steppings
# Stepping B's come from make respin's database in build/eco. The HANDOFF_*
# variables of scripts/handoff.sh point the inputs elsewhere.
HANDOFF_DIR ?= build/handoff
.PHONY: handoff
handoff:
	HANDOFF_DIR=$(HANDOFF_DIR) PARTITION_VIEWS=$(PARTITION_VIEWS) bash scripts/handoff.sh
