# Timing ECO on a routed database: each round is a stage on the database of the one before, and round 1
# starts from the routed layout of the build (PNR_DIR). The base's rounds at 625 ps build into build/eco1;
# the speed grade's rounds at 600 ps start from the compact's layout and build into build/compact600/,
# with their settings and each round's fixes in a folder of their own, and the fixed tile's take the
# same rounds from its own layout into build/compact600_fix1/. All run the one ECO stage below.
# The new period goes to the ECO's commands only, never to make's CORE_PERIOD, which would synthesize
# the layout again at that period.

ifneq ($(filter compact600 compact600_fix1,$(LAYOUT)),)
ECO_NAME := $(DESIGN)_$(LAYOUT)
ECO_BUILD := build/$(LAYOUT)
include flow/$(ECO_NAME)/rounds.mk
else
ECO_NAME := $(DESIGN)_eco
ECO_BUILD := build
ECO_PERIOD := 625
ECO_ROUNDS := 1
ECO_VIEWS_DIR := build/views_eco

# Setup and hold slack that each round aims for, in ps
ECO_SETUP_MARGIN_1 := 10
ECO_HOLD_MARGIN_1 := 5
endif

ECO_FLOW := flow/$(DESIGN)
ECO_SCRIPTS := $(addprefix $(ECO_FLOW)/,setup.tcl routing_layers.tcl eco.tcl)
ECO_TIMING_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl eco_timing.tcl)
ECO_DIR ?= $(ECO_BUILD)/eco$(lastword $(ECO_ROUNDS))

eco_from = $(if $(filter 1,$(1)),$(PNR_DIR),$(ECO_BUILD)/eco$(shell expr $(1) - 1))

.PHONY: eco eco-timing eco-gds eco-eq eco-views eco-checks check-frozen check-frozen-fails

eco: $(ECO_DIR)/5_route.def $(ECO_DIR)/timing/failing.tsv

# A round's stamp is named as the base's routing stamp, so that the views and the checks of a routed
# layout take either folder. The stage runs with its start, its margins, the new period, and the
# round's own fixes and options of hold repair, if it has any (ECO_FIXES_N, a script of edits made ahead
# of the repair, and ECO_HOLD_OPTIONS_N).
define eco_round
$(ECO_BUILD)/eco$(1)/route.sha: FORCE $(call eco_from,$(1))/5_route.odb
	$$(call stamp,$(call eco_from,$(1))/route.sha $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_LIB) $(ECO_SCRIPTS) $(FAST_LIBS) $(ECO_FIXES_$(1)) $(ECO_FIX_SOURCES_$(1)),$(PNR) \
		period=$(ECO_PERIOD) setup=$(ECO_SETUP_MARGIN_$(1)) hold=$(ECO_HOLD_MARGIN_$(1)) hold_options=$(ECO_HOLD_OPTIONS_$(1)))

$(ECO_BUILD)/eco$(1)/5_route.def $(ECO_BUILD)/eco$(1)/5_route.odb $(ECO_BUILD)/eco$(1)/5_route.v &: $(ECO_BUILD)/eco$(1)/route.sha
	PNR_BUILD=$(ECO_BUILD)/eco$(1) ECO_FROM=$(call eco_from,$(1)) CORE_PERIOD=$(ECO_PERIOD) \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN_$(1)) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ECO_FIXES=$(ECO_FIXES_$(1)) \
		ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS_$(1))" \
		SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) $(PNR) $(ECO_FLOW)/eco.tcl > $(ECO_BUILD)/eco$(1)/eco.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/eco$(1)/eco.log; exit 1; }
	grep -E '^ECO: ([0-9]|worst (setup|hold) slack func|.*violations|.*antenna|fix)' $(ECO_BUILD)/eco$(1)/eco.log
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# Failing endpoints at the new period, of the starting layout (eco0) and of each round
eco-timing: $(ECO_BUILD)/eco0/timing/failing.tsv $(ECO_ROUNDS:%=$(ECO_BUILD)/eco%/timing/failing.tsv)

$(ECO_BUILD)/eco%/timing/failing.tsv: $(ECO_BUILD)/eco%/route.sha $(ECO_TIMING_SCRIPTS) scripts/eco_paths.py
	@mkdir -p $(@D)
	PNR_BUILD=$(if $(filter 0,$*),$(PNR_DIR),$(ECO_BUILD)/eco$*) ECO_REPORT_DIR=$(@D) CORE_PERIOD=$(ECO_PERIOD) \
		SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) $(PNR) $(FLOW_DESIGN)/eco_timing.tcl > $(@D)/timing.log 2>&1 \
		|| { tail -20 $(@D)/timing.log; exit 1; }
	grep -E '^ECO timing: func_(slow|fast)' $(@D)/timing.log
	python3 scripts/eco_paths.py $@ > $(@D)/summary.txt
	cat $(@D)/summary.txt

$(ECO_BUILD)/eco0/route.sha: $(PNR_DIR)/route.sha
	@mkdir -p $(@D)
	cp $< $@

# GDS of the last round, as the base's
eco-gds: $(ECO_DIR)/6_final.gds

$(ECO_BUILD)/eco%/6_final.gds: $(ECO_BUILD)/eco%/5_route.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(PLATFORM_LEFS) \
		--gds $(PLATFORM_GDS) --empty 'fakeram.*' --top $(DESIGN) -o $@ > $(@D)/gds.log 2>&1 \
		|| { tail -20 $(@D)/gds.log; exit 1; }
	tail -3 $(@D)/gds.log

# Equivalence of the last round's netlist with the RTL
eco-eq: $(ECO_DIR)/5_route.v
	$(MAKE) --no-print-directory eq EQ_DIR=$(ECO_DIR)/eq EQ_NETLIST=$(ECO_DIR)/5_route.v

# Views of the ECO revision, from an SDC at the new period
eco-views: $(ECO_DIR)/5_route.def $(ECO_DIR)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS_FROM=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_PERIOD=$(ECO_PERIOD)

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
BASE_DEF ?= $(PNR_DIR)/5_route.def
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

# The last round timed at another period on its extracted parasitics, in both modes at SS and FF. The
# speed grade is timed at 625 and 652 ps too, so that one layout is known to serve every bin.
.PHONY: eco-timing-625 eco-timing-652
eco-timing-625 eco-timing-652: eco-timing-%: $(ECO_DIR)/timing_%/failing.tsv
	@grep -q '^0 failing endpoints' $(ECO_DIR)/timing_$*/summary.txt \
		|| { echo "eco-timing-$*: the last round misses $* ps"; exit 1; }

$(ECO_DIR)/timing_%/failing.tsv: $(ECO_DIR)/route.sha $(ECO_DIR)/5_route.odb $(ECO_TIMING_SCRIPTS) scripts/eco_paths.py
	@mkdir -p $(@D)
	PNR_BUILD=$(ECO_DIR) ECO_REPORT_DIR=$(@D) CORE_PERIOD=$* SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) \
		$(PNR) $(FLOW_DESIGN)/eco_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }
	grep -E '^ECO timing: ' $(@D)/timing.log
	python3 scripts/eco_paths.py $@ > $(@D)/summary.txt
	cat $(@D)/summary.txt

# The last round's abstract against the starting layout's: the outline, every pin and the supply pins
# must be equal, so that a die can take the one in the other's place. The second target must see the
# comparison fail on an abstract with another size, a moved pin and a missing strap.
.PHONY: check-abstract check-abstract-fails
ABSTRACT_BAD_ITEMS := outline pins supply_pins

ABSTRACT_REFERENCE_GOAL ?= views
ABSTRACT_REFERENCE ?= $(VIEWS_DIR)/$(DESIGN).lef

check-abstract: $(ABSTRACT_REFERENCE_GOAL) eco-views
	@python3 scripts/compare_abstracts.py $(ABSTRACT_REFERENCE) $(ECO_VIEWS_DIR)/$(DESIGN).lef \
		> $(ECO_DIR)/check_abstract.log 2>&1; status=$$?; cat $(ECO_DIR)/check_abstract.log; \
	grep -q '^compare_abstracts: 0 differences$$' $(ECO_DIR)/check_abstract.log || status=1; exit $$status

check-abstract-fails:
	@mkdir -p $(PNR_DIR)
	@python3 scripts/compare_abstracts.py tests/cases/abstract_bad/reference.lef tests/cases/abstract_bad/candidate.lef \
		> $(PNR_DIR)/check_abstract_bad.log 2>&1; cat $(PNR_DIR)/check_abstract_bad.log; \
	missed=""; \
	for item in $(ABSTRACT_BAD_ITEMS); do grep -q "^FAIL $$item " $(PNR_DIR)/check_abstract_bad.log || missed="$$missed $$item"; done; \
	if grep -q '^compare_abstracts: [1-9]' $(PNR_DIR)/check_abstract_bad.log && [ -z "$$missed" ]; then \
		echo "compare_abstracts failed the changed abstract, as it must"; \
	else \
		echo "compare_abstracts did not fail the changed abstract$${missed:+ (not failed:$$missed)}"; exit 1; \
	fi
