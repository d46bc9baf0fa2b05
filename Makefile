# Build and test targets of the four-port NVMe/TLS transmit image

PYTHON ?= python3
BUILD  ?= build
SEED   ?= 1
export TMPDIR ?= /tmp

RTL_DIRS  := rtl/common rtl/ctx rtl/crypto rtl/port rtl/mac rtl/host rtl/top
RTL       := $(sort $(foreach dir,$(RTL_DIRS),$(wildcard $(dir)/*.sv)))
PRIMS     := tb/models/ecp5_prims.sv
LPF       := constraints/nic.lpf
TOP       := nic_top

.PHONY: test lint pytest units sim-smoke coverage synth pack gate-smoke fourstate model full ooc mutants flash-image
.PHONY: sim-full reset-plants release clean

# CI entry point
test: lint pytest units sim-smoke coverage synth pack mutants

# Verilator 5.032, as Debian ships it, reports UNOPTFLAT in aes_cipher.sv that 5.046 does not,
# so lint states the version it was cleaned under and refuses an older one
VERILATOR_MINIMUM := 5.046

lint:
	mkdir -p $(BUILD)
	@found=$$(verilator --version | awk '{print $$2}'); \
	if [ -z "$$found" ] || [ "$$(printf '%s\n%s\n' $(VERILATOR_MINIMUM) $$found | sort -V | head -n 1)" != "$(VERILATOR_MINIMUM)" ]; then \
	    echo "lint: needs Verilator $(VERILATOR_MINIMUM) or later, found '$$found' at $$(command -v verilator)"; exit 1; \
	fi; echo "lint: Verilator $$found at $$(command -v verilator)"
	verilator --lint-only -Wall --timing --top-module $(TOP) flow/lint.vlt $(PRIMS) $(RTL) \
	    > $(BUILD)/lint.log 2>&1 || { cat $(BUILD)/lint.log; exit 1; }
	@echo "lint: clean under -Wall with the waivers of flow/lint.vlt"

pytest:
	$(PYTHON) -m pytest -q model/tests receiver/tests flow/tests

units:
	bash tb/unit/run_all.sh
	bash tb/top/check_models.sh

# The smoke set runs on a line-coverage build, so the coverage figure comes from the same runs
SMOKE_JOBS ?= $(shell n=$$(nproc 2>/dev/null || echo 8); echo $$(( n > 9 ? n - 3 : 6 )))

sim-smoke:
	TB_COVERAGE=1 TB_BUILD=$(BUILD)/cov bash tb/top/run_set.sh smoke $(SMOKE_JOBS)

coverage:
	$(PYTHON) flow/line_coverage.py --set smoke --cases $(BUILD)/cov/cases --minimum 90 \
	    --report $(BUILD)/cov/line_coverage.txt

synth: $(BUILD)/synth/$(TOP).json

# Every reset copy must stay its own flip-flop: nine per port (host lane and queues, four
# core regions, transmit, receive, receive host side) and fifteen for the group resets
RESET_COPIES := 51

$(BUILD)/synth/$(TOP).json: $(RTL) flow/synth.ys flow/synth_map.ys flow/const_compare.v flow/ecp5_blackbox.sv
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/synth.log -p "read_slang flow/ecp5_blackbox.sv $(RTL) --top $(TOP); script flow/synth.ys; \
	    select -assert-count $(RESET_COPIES) t:TRELLIS_FF a:reset_copy %i; select -assert-count 1 t:USRMCLK; \
	    tee -o $(BUILD)/synth/stat.txt stat -top $(TOP); write_json $@"
	$(PYTHON) flow/check_lpf.py $(LPF) --netlist $@

pack: $(BUILD)/synth/$(TOP).json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --lpf $(LPF) --pack-only \
	    --log $(BUILD)/synth/pack.log --quiet
	grep -A 30 "Device utilisation" $(BUILD)/synth/pack.log | head -n 30

# Smoke case on the synthesized netlist with the cell models that come with Yosys. The
# bidirectional pads go back to BB cells, whose model Verilator can drive from the testbench.
ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5
GATE_CASE  ?= smoke_mixed_ports

gate-smoke: $(BUILD)/synth/$(TOP).json
	mkdir -p $(BUILD)/gate
	yosys -q -p "read_json $<; select -set bidir t:TRELLIS_IO r:DIR=BIDIR %i; \
	    chtype -set BB @bidir; setparam -unset DIR @bidir; write_verilog -noattr $(BUILD)/gate/$(TOP)_gate.v"
	TB_BUILD=$(BUILD)/gate/tb TB_FORCE_NETS=none TB_WALL_LIMIT=3600 \
	TB_VERILATOR_FLAGS="-I$(ECP5_CELLS) -Wno-SPECIFYIGN" \
	TB_RTL_FILES="$(BUILD)/gate/$(TOP)_gate.v tb/models/dp16kd.sv $(ECP5_CELLS)/common_sim.vh $(ECP5_CELLS)/ccu2c_sim.vh" \
	    bash tb/top/run_case.sh tests/cases/$(GATE_CASE).case

# Whole image in Icarus with every register unknown at time zero
fourstate:
	BUILD=$(BUILD) bash flow/fourstate.sh

mutants:
	$(PYTHON) flow/mutants.py --table tests/mutants.tsv

# Long cases at line rate, outside CI
sim-full:
	bash tb/top/run_set.sh full

# Planted faults of the testbench's reset checks, outside CI
reset-plants:
	bash tb/top/tb_reset_checks_plants.sh

# Every result of a release from the committed files, outside CI (place and route runs
# beside the other steps)
release:
	bash flow/release.sh

# Protocol models, outside CI
model:
	bash formal/murphi/run.sh

# Full-size place and route, outside CI
full:
	bash flow/full.sh $(SEED)

ooc:
	bash flow/ooc_all.sh

# Flash image with the fallback jump, outside CI
flash-image:
	bash flow/flash_image.sh

clean:
	rm -rf $(BUILD)/*
