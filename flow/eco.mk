# Timing ECO of the routed base at 625 ps: each round is a stage on the database of the one before,
# and round 1 starts from the base's. The base's RTL, constraints and layout stages stay as they are.
# The new period goes to the ECO's commands only, never to make's CORE_PERIOD, which would synthesize
# the base again at 625 ps.

ECO_PERIOD := 625
ECO_ROUNDS := 1
ECO_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl routing_layers.tcl eco.tcl)
ECO_TIMING_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl eco_timing.tcl)
ECO_DIR = build/eco$(lastword $(ECO_ROUNDS))

# Setup and hold slack that each round aims for, in ps
ECO_SETUP_MARGIN_1 := 10
ECO_HOLD_MARGIN_1 := 5

eco_from = $(if $(filter 1,$(1)),$(PNR_DIR),build/eco$(shell expr $(1) - 1))

.PHONY: eco eco-timing eco-gds eco-eq eco-views eco-checks check-frozen check-frozen-fails

eco: $(ECO_DIR)/5_route.def $(ECO_DIR)/timing/failing.tsv

# A round's stamp is named as the base's routing stamp, so that the views and the checks of a routed
# layout take either folder. The stage runs with its start, its margins and the new period.
define eco_round
build/eco$(1)/route.sha: FORCE $(call eco_from,$(1))/5_route.odb
	$$(call stamp,$(call eco_from,$(1))/route.sha $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_LIB) $(ECO_SCRIPTS) $(FAST_LIBS),$(PNR) \
		period=$(ECO_PERIOD) setup=$(ECO_SETUP_MARGIN_$(1)) hold=$(ECO_HOLD_MARGIN_$(1)))

build/eco$(1)/5_route.def build/eco$(1)/5_route.odb build/eco$(1)/5_route.v &: build/eco$(1)/route.sha
	PNR_BUILD=build/eco$(1) ECO_FROM=$(call eco_from,$(1)) CORE_PERIOD=$(ECO_PERIOD) \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) \
		SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) $(PNR) $(FLOW_DESIGN)/eco.tcl > build/eco$(1)/eco.log 2>&1 \
		|| { tail -20 build/eco$(1)/eco.log; exit 1; }
	grep -E '^ECO: ([0-9]|worst (setup|hold) slack func|.*violations|.*antenna)' build/eco$(1)/eco.log
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# Failing endpoints at the new period, of the base (build/eco0) and of each round
eco-timing: build/eco0/timing/failing.tsv $(ECO_ROUNDS:%=build/eco%/timing/failing.tsv)

build/eco%/timing/failing.tsv: build/eco%/route.sha $(ECO_TIMING_SCRIPTS) scripts/eco_paths.py
	@mkdir -p $(@D)
	PNR_BUILD=$(if $(filter 0,$*),$(PNR_DIR),build/eco$*) ECO_REPORT_DIR=$(@D) CORE_PERIOD=$(ECO_PERIOD) \
		SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) $(PNR) $(FLOW_DESIGN)/eco_timing.tcl > $(@D)/timing.log 2>&1 \
		|| { tail -20 $(@D)/timing.log; exit 1; }
	grep -E '^ECO timing: func_(slow|fast)' $(@D)/timing.log
	python3 scripts/eco_paths.py $@ > $(@D)/summary.txt
	cat $(@D)/summary.txt

build/eco0/route.sha: $(PNR_DIR)/route.sha
	@mkdir -p $(@D)
	cp $< $@

# GDS of the last round, as the base's
eco-gds: $(ECO_DIR)/6_final.gds

build/eco%/6_final.gds: build/eco%/5_route.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(PLATFORM_LEFS) \
		--gds $(PLATFORM_GDS) --empty 'fakeram.*' --top $(DESIGN) -o $@ > $(@D)/gds.log 2>&1 \
		|| { tail -20 $(@D)/gds.log; exit 1; }
	tail -3 $(@D)/gds.log

# Equivalence of the last round's netlist with the RTL
eco-eq: $(ECO_DIR)/5_route.v
	$(MAKE) --no-print-directory eq EQ_DIR=$(ECO_DIR)/eq EQ_NETLIST=$(ECO_DIR)/5_route.v

# Views of the ECO revision, from an SDC at the new period
eco-views: $(ECO_DIR)/5_route.def $(ECO_DIR)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO_DIR) VIEWS_DIR=build/views_eco VIEWS_PERIOD=$(ECO_PERIOD)

# The project's own checks on the last round: routed layout, SLVT share, scan chains, and the grid
# and macros against the base
.PHONY: eco-check-route eco-check-vt eco-check-scan
ECO_CHECKS := check-frozen check-frozen-fails eco-check-route eco-check-vt eco-check-scan

eco-checks: $(ECO_CHECKS)

eco-check-route:
	$(MAKE) --no-print-directory check-route ROUTE_CHECK_DIR=$(ECO_DIR) ROUTE_CHECK_PERIOD=$(ECO_PERIOD) \
		ROUTE_CHECK_STAGE_LOG=$(ECO_DIR)/eco.log

eco-check-vt:
	$(MAKE) --no-print-directory check-vt VT_CHECK_NETLIST=$(ECO_DIR)/5_route.v

eco-check-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_DIR)/5_route.v SCAN_DIR=$(ECO_DIR)/scan

# Supply grid, supply pins and macros of the last round against the base. The second target must
# see the check fail on a small pair of layouts that breaks each of them.
BASE_DEF := $(PNR_DIR)/5_route.def
ECO_DEF = $(ECO_DIR)/5_route.def
FROZEN_ITEMS := VDD VSS supply_vias supply_pins macros

# A run without the summary line has not compared everything, so it fails here too
check-frozen: $(BASE_DEF) $(ECO_DEF)
	@python3 scripts/check_frozen.py $(BASE_DEF) $(ECO_DEF) > $(ECO_DIR)/check_frozen.log 2>&1; status=$$?; \
	cat $(ECO_DIR)/check_frozen.log; \
	grep -q '^check_frozen: 0 differences$$' $(ECO_DIR)/check_frozen.log || status=1; exit $$status

check-frozen-fails:
	@mkdir -p $(PNR_DIR)
	@python3 scripts/check_frozen.py tests/cases/frozen_bad/base.def tests/cases/frozen_bad/round.def \
		> $(PNR_DIR)/check_frozen_bad.log 2>&1; cat $(PNR_DIR)/check_frozen_bad.log; \
	missed=""; \
	for item in $(FROZEN_ITEMS); do grep -q "^FAIL $$item " $(PNR_DIR)/check_frozen_bad.log || missed="$$missed $$item"; done; \
	if grep -q '^check_frozen: [1-9][0-9,]* difference' $(PNR_DIR)/check_frozen_bad.log && [ -z "$$missed" ]; then \
		echo "check_frozen failed the changed layout, as it must"; \
	else \
		echo "check_frozen did not fail the layout with a moved macro, a swapped supply via and a missing strap$${missed:+ (not failed:$$missed)}"; exit 1; \
	fi
