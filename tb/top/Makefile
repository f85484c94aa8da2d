REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE := $(REPO)/tb/top

ANTENNAS ?= 4
SLOT_CYCLES ?= 3072
SLOTS_PER_PPS ?= 16
JOBS ?= 3
# simulations run side by side (flow/run_tests.py asks for 6, because CI's time is mostly these)
CASE_JOBS ?= $(JOBS)
OPTIMIZE ?= -O1
BUILD ?= $(REPO)/build/tb_top
# zero passes the ADC lanes through their delay cells at once and has the ADC source change its bits
# mid-bit; timed uses the transport-delay models of tb/prims
DELAY_CELLS ?= zero
work = $(BUILD)/antennas$(1)_slot$(SLOT_CYCLES)_$(DELAY_CELLS)
WORK := $(call work,$(ANTENNAS))
SIMULATOR := $(WORK)/obj/qru_top_tb

CASES_ALL := normal pps_wrap nco_switch tick_timing acceptance duplicates incomplete link_loss \
             conv_restart config_retention resets tx_advance pps_phase late_fragment receive_resets \
             conv_reset dac_reset pps_jitter gain_slots power_resets stop_restart config_write_boundary \
             default_slot_window loopback pps_after_clock_stop pps_before_clock_stop gain_start \
             gain_advance_step
CASES ?= $(CASES_ALL)

# CI runs normal on both variants and every other case on one, to stay within its time; run-release
# runs every case on both
CASES_CI_4 := normal nco_switch acceptance duplicates link_loss conv_restart config_retention tx_advance \
              late_fragment gain_slots stop_restart gain_advance_step
CASES_CI_2 := normal tick_timing incomplete pps_wrap resets pps_phase receive_resets conv_reset dac_reset \
              gain_slots power_resets loopback

RTL_PACKAGES := $(REPO)/rtl/qru_pkg.sv $(filter-out $(REPO)/rtl/qru_pkg.sv,$(sort $(wildcard $(REPO)/rtl/*_pkg.sv $(REPO)/rtl/*/*_pkg.sv)))
RTL_SOURCES := $(filter-out %_pkg.sv,$(sort $(wildcard $(REPO)/rtl/*/*.sv)))
PRIMITIVES := $(sort $(wildcard $(REPO)/tb/prims/*.sv))
ifeq ($(DELAY_CELLS),zero)
PRIMITIVES := $(filter-out %/DELAYF.sv,$(PRIMITIVES)) $(HERE)/zero_delay/DELAYF.sv
DELAY_DEFINE := +define+ZERO_DELAY_CELLS
else ifneq ($(DELAY_CELLS),timed)
$(error DELAY_CELLS must be zero or timed, not $(DELAY_CELLS))
endif
TESTBENCH := $(HERE)/qru_tb_pkg.sv $(HERE)/clock_source.sv $(HERE)/adc_source.sv $(HERE)/dac_sink.sv \
             $(HERE)/rgmii_phy.sv $(HERE)/sram_model.sv $(REPO)/tb/common/gain_checker.sv $(HERE)/qru_top_tb.sv
INCLUDES := $(HERE)/host.svh $(HERE)/cases.svh

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN \
                   --top-module qru_top_tb -GANTENNAS=$(ANTENNAS) -GSLOT_CYCLES=$(SLOT_CYCLES) \
                   -GSLOTS_PER_PPS=$(SLOTS_PER_PPS) -I$(HERE) -j $(JOBS) -CFLAGS $(OPTIMIZE) \
                   --output-split 5000 --output-split-cfuncs 500 $(DELAY_DEFINE)

comma := ,
empty :=
space := $(empty) $(empty)
RUN_FLAGS := --jobs $(CASE_JOBS) --slot-cycles $(SLOT_CYCLES) \
             --settings $(REPO)/tests/cases/top/slot_settings.txt \
             --adc-tones $(REPO)/tests/cases/top/adc_tones.txt $(foreach p,$(PLUSARGS),--plusarg=$(p))

.PHONY: build build-4 build-2 run run-all run-release full clean

build: $(SIMULATOR)

$(SIMULATOR): $(RTL_PACKAGES) $(RTL_SOURCES) $(PRIMITIVES) $(TESTBENCH) $(INCLUDES)
	mkdir -p $(WORK)
	verilator $(VERILATOR_FLAGS) --Mdir $(WORK)/obj -o qru_top_tb \
	  $(RTL_PACKAGES) $(RTL_SOURCES) $(PRIMITIVES) $(TESTBENCH) > $(WORK)/verilator.log 2>&1 \
	  || (tail -40 $(WORK)/verilator.log; exit 1)

run: $(SIMULATOR)
	python3 $(HERE)/test_check_top.py
	python3 $(HERE)/run_cases.py $(RUN_FLAGS) --variant $(SIMULATOR) $(WORK) $(subst $(space),$(comma),$(strip $(CASES)))

# both variants share one pool of simulations
run-all: CASES_4 = $(CASES_CI_4)
run-all: CASES_2 = $(CASES_CI_2)
run-release: CASES_4 = $(CASES_ALL)
run-release: CASES_2 = $(CASES_ALL)

build-4 build-2:
	$(MAKE) -f $(HERE)/Makefile build ANTENNAS=$(subst build-,,$@)

# the two simulators are built side by side
run-all run-release:
	$(MAKE) -f $(HERE)/Makefile -j2 build-4 build-2
	python3 $(HERE)/test_check_top.py
	python3 $(HERE)/run_cases.py $(RUN_FLAGS) \
	  --variant $(call work,4)/obj/qru_top_tb $(call work,4) $(subst $(space),$(comma),$(strip $(CASES_4))) \
	  --variant $(call work,2)/obj/qru_top_tb $(call work,2) $(subst $(space),$(comma),$(strip $(CASES_2)))

# full-length slots, outside CI
full:
	$(MAKE) -f $(HERE)/Makefile run ANTENNAS=4 SLOT_CYCLES=61440 CASES="normal conv_restart"
	$(MAKE) -f $(HERE)/Makefile run ANTENNAS=2 SLOT_CYCLES=61440 CASES="normal conv_restart"

clean:
	rm -rf $(BUILD)
