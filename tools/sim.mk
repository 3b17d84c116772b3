# gate-level checks of the final netlists, in Poppy
GATE_DIR := $(BUILD)/gsim
GATE_THREADS := 4
GATE_PARTITION_NETLIST ?= $(BUILD)/$(PARTITION)/5_final.v
GATE_TOP_NETLIST ?= $(BUILD)/$(TOP)/5_final.v
GATE_CELLS := $(GATE_DIR)/cells/asap7_cells.v
GATE_MODELS := tb/models/fakeregfile_64x64.sv tb/models/fakeram_256x64.sv
GATE_BENCH := rtl/das_pkg.sv tb/das_model_pkg.sv tb/das_bench_pkg.sv tb/das_reg_master.sv tb/hebden_das_tb.sv

# four states, no timing checks, flops and latches from the kit's models
GATE_SIM = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(GATE_THREADS)
GATE_PARTITION_FILES = $(GATE_CELLS) $(GATE_MODELS) $(GATE_PARTITION_NETLIST)
GATE_TOP_FILES = $(GATE_PARTITION_FILES) $(GATE_TOP_NETLIST)

.PHONY: gate-checks scan-shift reset-x gatesim-bist

gate-checks: scan-shift reset-x gatesim-bist

$(GATE_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# chains traced from each netlist, then shifted through
scan-shift: $(GATE_CELLS)
	rm -rf $(GATE_DIR)/scan-shift
	mkdir -p $(GATE_DIR)/scan-shift
	status=0; \
	python3 scripts/scan_chains.py --top $(PARTITION) --netlist $(GATE_PARTITION_NETLIST) \
	  --out $(GATE_DIR)/scan-shift/$(PARTITION).chains \
	&& python3 scripts/sim_check.py --name "scan shift of $(PARTITION)" --log-dir $(GATE_DIR)/scan-shift/$(PARTITION) \
	  --pass-line "SCAN PASS" --timeout 900 -- \
	  $(GATE_SIM) --top scan_shift_tb $(GATE_PARTITION_FILES) tb/scan_shift_tb.sv \
	  +chains=$(GATE_DIR)/scan-shift/$(PARTITION).chains \
	|| status=1; \
	python3 scripts/scan_chains.py --top $(TOP) --netlist $(GATE_PARTITION_NETLIST) --netlist $(GATE_TOP_NETLIST) \
	  --out $(GATE_DIR)/scan-shift/$(TOP).chains \
	&& python3 scripts/sim_check.py --name "scan shift of $(TOP)" --log-dir $(GATE_DIR)/scan-shift/$(TOP) \
	  --pass-line "SCAN PASS" --timeout 1800 -- \
	  $(GATE_SIM) -DTOP_LEVEL --top scan_shift_tb $(GATE_TOP_FILES) tb/scan_shift_tb.sv \
	  +chains=$(GATE_DIR)/scan-shift/$(TOP).chains \
	|| status=1; \
	if [ $$status = 0 ]; then echo "PASS scan-shift"; else echo "FAIL scan-shift"; fi; \
	exit $$status

# both resets at their minimum length from an unknown state
reset-x: $(GATE_CELLS)
	rm -rf $(GATE_DIR)/reset-x
	status=0; \
	python3 scripts/sim_check.py --name "reset of $(PARTITION)" --log-dir $(GATE_DIR)/reset-x/$(PARTITION) \
	  --pass-line "RESET PASS" --timeout 900 -- \
	  $(GATE_SIM) --top reset_x_tb $(GATE_PARTITION_FILES) tb/reset_x_tb.sv \
	|| status=1; \
	python3 scripts/sim_check.py --name "reset of $(TOP)" --log-dir $(GATE_DIR)/reset-x/$(TOP) \
	  --pass-line "RESET PASS" --timeout 1800 -- \
	  $(GATE_SIM) -DTOP_LEVEL --top reset_x_tb $(GATE_TOP_FILES) tb/reset_x_tb.sv \
	|| status=1; \
	if [ $$status = 0 ]; then echo "PASS reset-x"; else echo "FAIL reset-x"; fi; \
	exit $$status

# the bench's BIST and flag runs on both netlists together
gatesim-bist: $(GATE_CELLS)
	rm -rf $(GATE_DIR)/gatesim-bist
	python3 scripts/sim_check.py --name "bench on the netlists" --log-dir $(GATE_DIR)/gatesim-bist \
	  --pass-line "BENCH PASS" --timeout 3600 --design design.json --tests bist bist_fault flag \
	  --expect-for flag "^FIGURE flag_latency_cycles [0-9]+$$" -- \
	  $(GATE_SIM) --top hebden_das_tb $(GATE_TOP_FILES) $(GATE_BENCH)
