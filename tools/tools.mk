# Tool commands for the Makefile and flow/flow.mk; nothing outside tools/ names a tool or its options

SYNTH := gatesyn
PNR_THREADS := 8
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
# Hold repair that pads only the ends that miss its margin, and none that meet it narrowly
PNR_HOLD_MISSED_ONLY := -hold_missed_only
SIM := poppy
# Four-state simulation; the command takes the top, then files and plusargs
SIM_FOUR_STATE := $(SIM) sim --timescale 1ns/1ps --top
# Scan shift simulation of a gate netlist in four states, without its cells' timing; the command takes
# the top, then files
SCAN_SIM_THREADS := 4
SCAN_SIM_RUN := $(SIM) sim --timescale 1ns/1ps -nospecify --threads $(SCAN_SIM_THREADS) --top
EQUIV := eqcheck

# Synthesis
SYNTH_THREADS := 8
SYNTH_EFFORT := medium
SYNTH_LEAK_PRICE := 0.04
SYNTH_KEEP_SIZE := 200
SYNTH_SETTINGS = effort=$(SYNTH_EFFORT) leak_price=$(SYNTH_LEAK_PRICE) keep_size=$(SYNTH_KEEP_SIZE) core_period=$(CORE_PERIOD)
SYNTH_INPUTS = tools/synth.tcl tools/tools.mk

define SYNTH_RUN
rm -rf $(@D)/stages
@echo "$(SYNTH) tools/synth.tcl: $(SYNTH_SETTINGS), log in $(@D)/synth.log"
@DESIGN=$(DESIGN) SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_KEEP_SIZE=$(SYNTH_KEEP_SIZE) SIGNOFF_DIR=$(SIGNOFF_DIR) \
SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
$(SYNTH) --run-record $(@D)/synth.run.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	|| { tail -20 $(@D)/synth.log; exit 1; }
@grep -E 'FLOW-04[0-9]' $(@D)/synth.log
endef

# Equivalence
# eqcheck refuses inputs in its working folder and paths through links, so it runs in the real
# folder with its inputs one folder below.
EQUIV_BUDGET_S := 3600
EQUIV_THREADS := 8
EQUIV_INPUTS = tools/eqcheck.yaml tools/tools.mk
# The inner stages of the synthesis run that the netlist comes from guide the proof
EQ_STAGES ?= $(SYNTH_DIR)/stages

define EQUIV_RUN
rm -rf $(EQ_DIR)/in && mkdir -p $(EQ_DIR)/in
@echo "$(SYNTH) ref: reference of the RTL, log in $(EQ_DIR)/ref.log"
@$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	$(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) --findings $(EQ_DIR)/in/ref.findings \
	-o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
$(if $(filter 1,$(EQ_SCAN)),python3 scripts/drop_output_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v scan_out,cp $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v)
cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
@echo "$(EQUIV): $(EQ_NETLIST) against the RTL, log in $(EQ_DIR)/eqcheck.log"
@# An x, an undriven net or a full or parallel case in the reference may take any value
@golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then \
	golden_x=dont_care; grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; fi; \
sed -e 's|@DESIGN@|$(DESIGN)|' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,"%",$(realpath $(SLOW_LIBS) $(MACRO_LIBS))))|' \
	-e "s|@GOLDEN_X@|$$golden_x|" -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	-e 's|@CONSTANTS@|$(if $(filter 1,$(EQ_SCAN)),{scan_en: 0},{})|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
cd "$$(realpath $(EQ_DIR))" && $(EQUIV) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	grep -E 'Verdict' eqcheck.log; exit $$status
endef

comma := ,
space := $(subst ,, )

# Every tool that the build names must be on PATH
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) $(firstword $(PNR)) $(SIM) $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
