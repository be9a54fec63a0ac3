SYNTH_SCRIPT := tools/synth.tcl
run_synth := gatesyn $(SYNTH_SCRIPT)
run_layout := laypnr -threads $(THREADS) -no_splash -exit

# equivalence of the placed netlist with the RTL, run in the real folder with its inputs one below
# scan enable and test mode are held low, so the chains stay out of this proof
# the pads enter as plain buffers in place of their Liberty, which the checker takes for boxes
# whose outputs are free, so the held ports would not reach the core
LEC_DIR := $(RESULTS)/lec
comma := ,
empty :=
space := $(empty) $(empty)
lec_libs := $(subst $(space),$(comma) ,$(foreach lib,$(filter-out $(KIT)/sg13g2_io/%,$(SLOW_LIBS)),'$(abspath $(lib))'))

.PHONY: lec
lec: $(LEC_DIR)/pass

$(LEC_DIR)/pass: $(RESULTS)/4_place.v tools/lec_pads.v
	rm -rf $(LEC_DIR) && mkdir -p $(LEC_DIR)/in $(LOGS)
	gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) -o $(LEC_DIR)/in/ref.v \
	  --findings $(LEC_DIR)/findings.txt $(RTL_SOURCES) > $(LOGS)/lec_ref.log 2>&1
	cp $(RESULTS)/4_place.v $(LEC_DIR)/in/net.v
	cp tools/lec_pads.v $(LEC_DIR)/in/pads.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes', 'in/pads.v']" \
	  "  - ['in/net.v', 'in/ref.v.boxes', 'in/pads.v']" \
	  "verilog_design1_top: $(DESIGN)" \
	  "verilog_design2_top: $(DESIGN)" \
	  "liberty_files: [$(lec_libs)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, adc_clk, spi_sclk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 4" \
	  "unset_registers: chosen_after_reset" \
	  "budget_wall_s: 1500" \
	  "report_json: report.json" > $(LEC_DIR)/job.yaml
	cd "$$(realpath $(LEC_DIR))" && eqcheck --config job.yaml > $(abspath $(LOGS))/lec.log 2>&1
	touch $@
