# The fixed tile: the reset-window fix as a functional ECO on the speed grade's routed database (round 2),
# into build/compact600_fix1/patch. The speed grade is built by make LAYOUT=compact600, and make
# fix1-TARGET builds it ahead of TARGET.

ECO_PERIOD := 600
ECO_ROUNDS :=
ECO_BUILD := $(FIX_BUILD)
ECO_DIR := $(FIX_BUILD)/patch
ECO_VIEWS_DIR := $(FIX_BUILD)/views
SPEED_GRADE_DIR := build/compact600/eco2
SPEED_GRADE_VIEWS := build/compact600/views

# Frozen items and the abstract are compared with the speed grade's
BASE_DEF := $(SPEED_GRADE_DIR)/5_route.def
ABSTRACT_REFERENCE_GOAL := speed-grade-views
ABSTRACT_REFERENCE := $(SPEED_GRADE_VIEWS)/$(DESIGN).lef

# The released netlist is the compact's synthesis of the frozen RTL, from which the speed grade was laid out
RELEASED_NETLIST := build/compact/syn/$(DESIGN).v
PATCH_SCRIPTS := flow/$(ECO_NAME)/patch.tcl flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/routing_layers.tcl
PATCH_LIBS := $(SLOW_LIBS)

.PHONY: patch speed-grade-views fix1-xprop

patch: $(ECO_DIR)/5_route.def

# Sign-off reads the patched copies of the RTL and the testbench, so the layout's goal makes both
eco: $(FIX_RTL) $(FIX_TB)

# The changed registers and their cones, from the two synthesized netlists and the routed one
$(ECO_DIR)/edits.sha: FORCE $(SYNTH_NETLIST) $(RELEASED_NETLIST) $(SPEED_GRADE_DIR)/5_route.v
	$(call stamp,$(SYNTH_NETLIST) $(RELEASED_NETLIST) $(SPEED_GRADE_DIR)/5_route.v $(PATCH_LIBS) scripts/eco_cones.py)

$(ECO_DIR)/edits.tcl $(ECO_DIR)/edits.json &: $(ECO_DIR)/edits.sha
	python3 scripts/eco_cones.py --released $(RELEASED_NETLIST) --patched $(SYNTH_NETLIST) \
		--routed $(SPEED_GRADE_DIR)/5_route.v --lib $(PATCH_LIBS) --tcl $(ECO_DIR)/edits.tcl \
		--report $(ECO_DIR)/edits.json > $(ECO_DIR)/edits.log 2>&1 || { tail -5 $(ECO_DIR)/edits.log; exit 1; }
	cat $(ECO_DIR)/edits.log

# The stage, stamped as a routing stage so that the views and checks of a routed layout take its folder
$(ECO_DIR)/route.sha: FORCE $(SPEED_GRADE_DIR)/5_route.odb $(ECO_DIR)/edits.tcl
	$(call stamp,$(SPEED_GRADE_DIR)/route.sha $(ECO_DIR)/edits.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_LIB) $(PATCH_SCRIPTS) $(FAST_LIBS),$(PNR) \
		period=$(ECO_PERIOD) hold_options=$(PNR_HOLD_MISSED_ONLY))

$(ECO_DIR)/5_route.def $(ECO_DIR)/5_route.odb $(ECO_DIR)/5_route.v &: $(ECO_DIR)/route.sha
	PNR_BUILD=$(ECO_DIR) ECO_FROM=$(SPEED_GRADE_DIR) CORE_PERIOD=$(ECO_PERIOD) PATCH_EDITS=$(ECO_DIR)/edits.tcl \
		PATCH_HOLD_OPTIONS="$(PNR_HOLD_MISSED_ONLY)" SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) \
		$(PNR) flow/$(ECO_NAME)/patch.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep -E '^Patch: ([0-9]|worst|no timing|added|removed|moved|resized|.*violations|.*antenna|.* slack at)' $(ECO_DIR)/eco.log

# Failing endpoints at 600 ps, and the GDS, as for an ECO round
$(ECO_DIR)/timing/failing.tsv: $(ECO_DIR)/route.sha $(ECO_DIR)/5_route.odb $(ECO_TIMING_SCRIPTS) scripts/eco_paths.py
	@mkdir -p $(@D)
	PNR_BUILD=$(ECO_DIR) ECO_REPORT_DIR=$(@D) CORE_PERIOD=$(ECO_PERIOD) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) \
		$(PNR) $(FLOW_DESIGN)/eco_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }
	grep -E '^ECO timing: func_(slow|fast)' $(@D)/timing.log
	python3 scripts/eco_paths.py $@ > $(@D)/summary.txt
	cat $(@D)/summary.txt

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/5_route.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(PLATFORM_LEFS) \
		--gds $(PLATFORM_GDS) --empty 'fakeram.*' --top $(DESIGN) -o $@ > $(@D)/gds.log 2>&1 \
		|| { tail -20 $(@D)/gds.log; exit 1; }
	tail -3 $(@D)/gds.log

# What the speed grade's build gives, which this one cannot make
$(SPEED_GRADE_DIR)/5_route.odb $(SPEED_GRADE_DIR)/5_route.v $(SPEED_GRADE_DIR)/5_route.def $(RELEASED_NETLIST):
	@echo "$@ is missing: build the speed grade first (make fix1-TARGET does, or make compact600-eco)"; exit 1

speed-grade-views:
	$(MAKE) --no-print-directory LAYOUT=compact600 eco-views

# The patched testbench's four-state run on the patched RTL
fix1-xprop: $(FIX_RTL) $(FIX_TB)
	$(MAKE) --no-print-directory xprop

# The routed netlist keeps the speed grade's cells but for the copied cones, so the proof of it
# against the patched RTL is guided by the stages of the compact's synthesis
EQ_STAGES := build/compact/syn/stages

# Checks of the fixed tile's own besides the ECO revision's
ECO_EXTRA_CHECKS := fix1-xprop check-window-fails eco-timing-625 eco-timing-652 check-abstract check-abstract-fails
