VARIANT ?= A
SEED ?= 1
SEEDS ?= 1 2 3 4
BUILD ?= build

ifeq ($(VARIANT),B)
ANTENNAS := 2
else
ANTENNAS := 4
endif

RTL := rtl/qru_pkg.sv $(sort $(wildcard rtl/*/*_pkg.sv)) \
       $(sort $(filter-out %_pkg.sv,$(wildcard rtl/lib/*.sv rtl/*/*.sv)))
PRIMS := $(sort $(wildcard tb/prims/*.v tb/prims/*.sv))
CONSTRAINTS := constr/pins.lpf constr/clocks.lpf flow/floorplan.py flow/floorplan_regions.py flow/slot_band.py flow/bus_sites.py
# BUILD_ID is hashed over these, so they are also what synthesis is redone for
IMAGE_INPUTS := $(RTL) $(CONSTRAINTS) flow/synth.sh flow/pnr.sh flow/route_clocks.py flow/region_repair.py
SYNTH := $(BUILD)/$(VARIANT)/synth
PNR := $(BUILD)/$(VARIANT)/seed$(SEED)

.PHONY: all lint test synth pack pnr seeds release model pins gate clean ci

all: lint test synth pack

lint:
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps flow/lint.vlt $(PRIMS) $(RTL) --top-module qru_top -GANTENNAS=4 2>&1 | tee $(BUILD)/lint-A.log
	verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps flow/lint.vlt $(PRIMS) $(RTL) --top-module qru_top -GANTENNAS=2 2>&1 | tee $(BUILD)/lint-B.log
	flow/check_lint.py $(BUILD)/lint-A.log $(BUILD)/lint-B.log

test:
	flow/run_tests.py

pins:
	python3 flow/pinplan.py

synth: $(SYNTH)/qru.json

$(SYNTH)/qru.json: FORCE
	@mkdir -p $(SYNTH)
	flow/cached.py $(SYNTH)/stamp $(SYNTH)/qru.json,$(SYNTH)/build_id.txt \
	  --inputs $(IMAGE_INPUTS) RELEASE flow/build_id.py --key $(VARIANT) \
	  -- flow/synth.sh $(VARIANT) $(SYNTH) $(RTL)
	flow/check_synth.py $(VARIANT) $(SYNTH)/utilization.txt

pack: synth
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(SYNTH)/qru.json \
	  --lpf constr/pins.lpf --lpf constr/clocks.lpf --pack-only --log $(SYNTH)/pack.log

pnr: synth
	flow/cached.py $(PNR)/stamp $(PNR)/qru.bit,$(PNR)/report.json,$(PNR)/routed.json \
	  --inputs $(SYNTH)/qru.json $(SYNTH)/build_id.txt $(CONSTRAINTS) flow/pnr.sh --key $(SEED) \
	  -- flow/pnr.sh $(SYNTH)/qru.json $(PNR) $(SEED) $(PNR_OPTIONS)
	flow/report_pnr.py $(PNR)/report.json $(PNR)/pnr.log
	python3 flow/report_paths.py $(PNR) --label "$(VARIANT) seed $(SEED)"
	python3 flow/check_hold.py $(PNR)/routed.json $(PNR)/routed.sdf flow/crossings.csv
	python3 flow/check_crossings.py $(PNR)/routed.json $(PNR)/routed.sdf flow/crossings.csv
	python3 flow/check_placement.py $(PNR)

seeds: synth
	for seed in $(SEEDS); do $(MAKE) --no-print-directory pnr VARIANT=$(VARIANT) SEED=$$seed & done; wait

release:
	flow/release.sh

gate:
	status=0; for variant in A B; do \
	  python3 tb/gate/run.py --variant $$variant --out $(BUILD)/gate/$$variant || status=1; \
	done; exit $$status

model:
	murphi/run.sh
	murphi/run.sh --plants

clean:
	rm -rf $(BUILD)/A $(BUILD)/B

FORCE:

ci:
	flow/ci.sh
