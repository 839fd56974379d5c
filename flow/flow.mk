# Layout stages: floorplan, placement, clock tree, routing, GDS, early sign-off and the floorplan check

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
FLOW_DESIGN := flow/$(LAYOUT_NAME)
# The compact's scripts source some of the base's, so its stages are redone when those change too. The
# ECO stage is left out, since no layout stage runs it.
FLOW_LIB := $(wildcard flow/lib/*.tcl) \
	$(if $(filter-out flow/$(DESIGN),$(FLOW_DESIGN)),$(filter-out %/eco.tcl,$(wildcard flow/$(DESIGN)/*.tcl)))
FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl)
PLACE_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl routing_layers.tcl place.tcl scan.tcl)
CTS_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl cts.tcl)
GROUTE_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl routing_layers.tcl groute.tcl)
ROUTE_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl route.tcl)
PNR_ENV = PNR_BUILD=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC)
# The fixed tile takes the compact's slot, so its pins are put where the compact's placed layout has
# them, scan ports included, which placement moves under their chains' ends
ifneq ($(filter $(FIX_LAYOUTS),$(LAYOUT)),)
SLOT_PINS := build/compact/pnr/3_place.def
FLOORPLAN_SCRIPTS += $(FLOW_DESIGN)/slot_pins.tcl $(SLOT_PINS)
PLACE_SCRIPTS += $(FLOW_DESIGN)/slot_pins.tcl $(SLOT_PINS)
PNR_ENV += PINS_FROM=$(SLOT_PINS)
# Its clock tree has settings of its own, so that its insertion delay comes near the compact's
CTS_SETTINGS := flow/$(DESIGN)_compact600_fix1/cts_settings.tcl
CTS_SCRIPTS += $(CTS_SETTINGS)
PNR_ENV += CTS_SETTINGS=$(CTS_SETTINGS)
endif
LAYOUT_VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
LAYOUT_WINDOW := QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash

.PHONY: floorplan place cts groute route gds power-sources picture early check-floorplan check-floorplan-fails

# The last netlist of the flow, with its scan chains, is the one proved equal to the RTL
EQ_NETLIST := $(PNR_DIR)/5_route.v
EQ_SCAN := 1

define pnr_stage
@mkdir -p $(PNR_DIR)
$(PNR_ENV) $(PNR) $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -20 $(PNR_DIR)/$(2).log; exit 1; }
endef

# Floorplan
floorplan: $(PNR_DIR)/2_floorplan.odb

$(PNR_DIR)/floorplan.sha: FORCE $(PNR_NETLIST) $(MACRO_LIBS)
	$(call stamp,$(PNR_NETLIST) $(FUNC_SDC) $(MACRO_LIBS) $(FLOW_LIB) $(FLOORPLAN_SCRIPTS),$(PNR))

ifdef SLOT_PINS
$(PNR_DIR)/floorplan.sha: $(SLOT_PINS)

$(SLOT_PINS): FORCE
	$(MAKE) --no-print-directory LAYOUT=compact $@
endif

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/floorplan.sha
	$(call pnr_stage,$(FLOW_DESIGN)/floorplan.tcl,floorplan)
	grep -E '^(Floorplan|Scan|Pins):' $(PNR_DIR)/floorplan.log

# Placement, with timing repair in both modes and a report of the worst paths
place: $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.png

$(PNR_DIR)/place.sha: FORCE $(PNR_DIR)/2_floorplan.odb
	$(call stamp,$(PNR_DIR)/floorplan.sha $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_LIB) $(PLACE_SCRIPTS),$(PNR))

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v $(PNR_DIR)/3_place.paths.txt &: $(PNR_DIR)/place.sha
	$(call pnr_stage,$(FLOW_DESIGN)/place.tcl,place)
	grep -E '^(Placement:|Scan chain|Engine guide|Reset synchronizer)' $(PNR_DIR)/place.log

# Clock tree, with setup and hold repair at both corners
cts: $(PNR_DIR)/4_cts.def

$(PNR_DIR)/cts.sha: FORCE $(PNR_DIR)/3_place.def
	$(call stamp,$(PNR_DIR)/place.sha $(FLOW_LIB) $(CTS_SCRIPTS) $(FAST_LIBS),$(PNR))

$(PNR_DIR)/4_cts.def $(PNR_DIR)/4_cts.v $(PNR_DIR)/4_cts.paths.txt &: $(PNR_DIR)/cts.sha
	$(call pnr_stage,$(FLOW_DESIGN)/cts.tcl,cts)
	grep -E '^Clock tree:' $(PNR_DIR)/cts.log

# Global routing, with repair on its parasitics and a picture of the congestion
groute: $(PNR_DIR)/5_1_groute.odb $(PNR_DIR)/5_1_groute.png

$(PNR_DIR)/groute.sha: FORCE $(PNR_DIR)/4_cts.def
	$(call stamp,$(PNR_DIR)/cts.sha $(FLOW_LIB) $(GROUTE_SCRIPTS) $(FAST_LIBS),$(PNR))

$(PNR_DIR)/5_1_groute.odb $(PNR_DIR)/5_1_groute.def $(PNR_DIR)/5_1_groute.paths.txt &: $(PNR_DIR)/groute.sha
	$(call pnr_stage,$(FLOW_DESIGN)/groute.tcl,groute)
	grep -E '^Global route: (core|.*overflow|worst (setup|hold) slack func)' $(PNR_DIR)/groute.log

$(PNR_DIR)/5_1_groute.png: $(PNR_DIR)/5_1_groute.def $(FLOW_DESIGN)/congestion.tcl $(FLOW_DESIGN)/routing_layers.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ $(LAYOUT_WINDOW) $(FLOW_DESIGN)/congestion.tcl > $(PNR_DIR)/congestion.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/congestion.log; exit 1; }

# Detailed routing, antennas and fill
route: $(PNR_DIR)/5_route.def

$(PNR_DIR)/route.sha: FORCE $(PNR_DIR)/5_1_groute.odb
	$(call stamp,$(PNR_DIR)/groute.sha $(FLOW_LIB) $(ROUTE_SCRIPTS),$(PNR))

$(PNR_DIR)/5_route.def $(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.v $(PNR_DIR)/5_route.paths.txt &: $(PNR_DIR)/route.sha
	$(call pnr_stage,$(FLOW_DESIGN)/route.tcl,route)
	grep -E '^Route: (core|worst (setup|hold) slack func|.*violations|.*antenna|detailed)' $(PNR_DIR)/route.log

# GDS: the routed DEF streamed with the kit's layer map, each cell an instance of its kit layout
PLATFORM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(MEMORIES:%=$(PLATFORM)/lef/%.lef)
PLATFORM_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(PNR_DIR)/6_final.gds

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/5_route.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --tech $(PLATFORM)/KLayout/asap7.lyt --lef $(PLATFORM_LEFS) \
		--gds $(PLATFORM_GDS) --empty 'fakeram.*' --top $(DESIGN) -o $@ > $(PNR_DIR)/gds.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/gds.log; exit 1; }
	tail -3 $(PNR_DIR)/gds.log

# Sign-off's supply feed points under the bumps, from the routed grid; the file is committed
power-sources: $(PNR_DIR)/5_route.def scripts/power_sources.py
	python3 scripts/power_sources.py $< -o signoff/$(LAYOUT_NAME).bumps.toml

# Hand-off views: a timing model at each corner, each in a session of its own, and the abstract,
# parasitics, constraints, netlist and layout, which hold at every corner. Another revision's views
# come from its own routed folder and period, for example
#   make views VIEWS_FROM=build/eco1 VIEWS_DIR=build/views_eco VIEWS_PERIOD=625
# PNR_DIR and CORE_PERIOD stay the base's there: they drive the base's stages, and overriding them
# would rebuild the base into that folder and synthesize it again at the new period.
.PHONY: views check-views-fails
VIEWS_FROM ?= $(PNR_DIR)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_PERIOD ?= $(CORE_PERIOD)
VIEWS_CORNERS := slow fast typical
VIEWS_ENV = PNR_BUILD=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS_DIR) SDC_FUNC=$(FUNC_SDC) CORE_PERIOD=$(VIEWS_PERIOD)
VIEWS_COMMON := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .spef .sdc .v)
VIEWS_LAYOUT := $(VIEWS_FROM)/5_route.odb $(VIEWS_FROM)/5_route.def
VIEWS_INPUTS = $(VIEWS_LAYOUT) $(FUNC_SDC) $(MACRO_LIBS) $(FLOW_LIB) $(FLOW_DESIGN)/views.tcl scripts/check_views.tcl \
	$(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)

define views_session
$(VIEWS_ENV) VIEWS_CORNER=$(1) VIEWS_COMMON=$(2) $(PNR) $(FLOW_DESIGN)/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
	|| { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }
grep -E '^Views:' $(VIEWS_DIR)/$(1).log
endef

views: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib) $(VIEWS_COMMON) $(VIEWS_DIR)/$(DESIGN).gds

$(VIEWS_DIR)/views.sha: FORCE $(VIEWS_LAYOUT) $(MACRO_LIBS)
	$(call stamp,$(VIEWS_INPUTS),$(PNR) period=$(VIEWS_PERIOD))

# The slow session extracts the parasitics that the other corners read
$(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_COMMON) &: $(VIEWS_DIR)/views.sha
	$(call views_session,slow,1)

$(VIEWS_DIR)/$(DESIGN)_fast.lib $(VIEWS_DIR)/$(DESIGN)_typical.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib: \
		$(VIEWS_DIR)/views.sha $(VIEWS_DIR)/$(DESIGN).spef
	$(call views_session,$*,0)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_FROM)/6_final.gds
	cp $< $@

# The views' own check must fail on an abstract whose supply pins are not the layout's, and on a
# timing model without the reset arcs
check-views-fails:
	@mkdir -p $(VIEWS_DIR)
	@for check in "pins tests/cases/views_bad/abstract.lef tests/cases/views_bad/layout.def M8 M9" \
		"arcs tests/cases/views_bad/model.lib core_rst_n:op_tready core_rst_n:res_tvalid fabric_rst_n:irq"; do \
		tclsh scripts/check_views.tcl $$check > $(VIEWS_DIR)/check_views_bad.log 2>&1; \
		cat $(VIEWS_DIR)/check_views_bad.log; \
		if grep -q '^check_views: [1-9]' $(VIEWS_DIR)/check_views_bad.log; then \
			echo "check_views failed the bad $${check%% *} case, as it must"; \
		else \
			echo "check_views did not fail the bad $${check%% *} case"; exit 1; \
		fi; \
	done

picture: $(PNR_DIR)/3_place.png $(PNR_DIR)/5_route.png

$(PNR_DIR)/5_route.png: $(PNR_DIR)/5_route.def $(FLOW_DESIGN)/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ LAYOUT_WIRES=1 $(LAYOUT_VIEWER) $(FLOW_DESIGN)/picture.tcl > $(PNR_DIR)/picture_route.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/picture_route.log; exit 1; }

$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.def $(FLOW_DESIGN)/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ $(LAYOUT_VIEWER) $(FLOW_DESIGN)/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/picture.log; exit 1; }

# Sign-off's early checks of constraints and taps on the placed layout
early: $(PNR_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def

# Floorplan and scan targets on the placed layout; the second target must see the check fail on a
# layout that breaks them
# The compact holds itself to targets of its own, which the floorplan folder gives
FLOORPLAN_TARGETS := $(wildcard $(FLOW_DESIGN)/floorplan_targets.tcl)
FLOORPLAN_BAD := tests/cases/$(if $(FLOORPLAN_TARGETS),compact_floorplan_bad,floorplan_bad)
# The compact's bad layout must fail each of its own targets: a die over the goal, a macro turned by
# 90 degrees, and a crowded middle strip
FLOORPLAN_BAD_ITEMS := $(if $(FLOORPLAN_TARGETS),die_area macro_orientation region_density)

check-floorplan: $(PNR_DIR)/3_place.def
	LAYOUT_DEF=$(PNR_DIR)/3_place.def FLOW_SETTINGS=$(FLOW_DESIGN) FLOORPLAN_TARGETS=$(FLOORPLAN_TARGETS) \
		$(LAYOUT_VIEWER) scripts/check_floorplan.tcl

check-floorplan-fails:
	@mkdir -p $(PNR_DIR)
	@if LAYOUT_DEF=$(FLOORPLAN_BAD)/layout.def FLOW_SETTINGS=$(FLOORPLAN_BAD) FLOORPLAN_TARGETS=$(FLOORPLAN_TARGETS) $(LAYOUT_VIEWER) \
		scripts/check_floorplan.tcl > $(PNR_DIR)/check_bad.log 2>&1; then \
		cat $(PNR_DIR)/check_bad.log; echo "check_floorplan passed a layout that breaks the floorplan"; exit 1; \
	fi; \
	grep FAIL $(PNR_DIR)/check_bad.log; \
	missed=""; \
	for item in $(FLOORPLAN_BAD_ITEMS); do grep -q "^FAIL $$item " $(PNR_DIR)/check_bad.log || missed="$$missed $$item"; done; \
	if [ -n "$$missed" ]; then echo "check_floorplan did not fail:$$missed"; exit 1; fi; \
	echo "check_floorplan failed the bad layout, as it must"

# The routed layout timed at another period on its extracted parasitics, in both modes at SS and FF.
# The compact is closed at 625 ps and timed at the base's 652 ps too, which a die of the slower memory
# bin runs it at.
.PHONY: timing-652
PERIOD_TIMING_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl eco_timing.tcl)

timing-652: $(PNR_DIR)/timing_652/failing.tsv
	@grep -q '^0 failing endpoints' $(PNR_DIR)/timing_652/summary.txt \
		|| { echo "timing-652: the layout misses 652 ps"; exit 1; }

$(PNR_DIR)/timing_%/failing.tsv: $(PNR_DIR)/route.sha $(PNR_DIR)/5_route.odb $(PERIOD_TIMING_SCRIPTS) scripts/eco_paths.py
	@mkdir -p $(@D)
	PNR_BUILD=$(PNR_DIR) ECO_REPORT_DIR=$(@D) CORE_PERIOD=$* SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) \
		$(PNR) $(FLOW_DESIGN)/eco_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }
	grep -E '^ECO timing: ' $(@D)/timing.log
	python3 scripts/eco_paths.py $@ > $(@D)/summary.txt
	cat $(@D)/summary.txt

# Routed layout: macros, supplies, unrouted nets, and router markers and slack that signoff/pending
# doesn't list. The second target must see the check fail on a small layout that breaks each of them.
.PHONY: check-route check-route-fails check-vt check-vt-fails
ROUTE_CHECK_DIR ?= $(PNR_DIR)
ROUTE_CHECK_PERIOD ?= $(CORE_PERIOD)
ROUTE_CHECK_STAGE_LOG ?= $(ROUTE_CHECK_DIR)/route.log
ROUTE_CHECK_LOG ?= $(ROUTE_CHECK_DIR)/check_route.log
ROUTE_CHECK_LINES := grep -E '^(PASS|FAIL|     |check_route)'

# A run that stops before its summary line has not judged everything, so it fails here, and it does not
# count as the failure that the second target looks for.
check-route: $(ROUTE_CHECK_DIR)/5_route.def $(MACRO_LIBS)
	@ROUTE_DIR=$(ROUTE_CHECK_DIR) ROUTE_LOG=$(ROUTE_CHECK_STAGE_LOG) CORE_PERIOD=$(ROUTE_CHECK_PERIOD) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC) $(PNR) scripts/check_route.tcl \
		> $(ROUTE_CHECK_LOG) 2>&1; status=$$?; $(ROUTE_CHECK_LINES) $(ROUTE_CHECK_LOG); \
	grep -q '^check_route: ' $(ROUTE_CHECK_LOG) || { tail -5 $(ROUTE_CHECK_LOG); status=1; }; exit $$status

check-route-fails: $(MACRO_LIBS)
	@mkdir -p $(PNR_DIR)
	@ROUTE_DIR=tests/cases/route_bad SDC_FUNC=tests/cases/route_bad/func.sdc SDC_SHIFT=tests/cases/route_bad/shift.sdc \
		PENDING=tests/cases/route_bad/pending $(PNR) scripts/check_route.tcl > $(PNR_DIR)/check_route_bad.log 2>&1; \
	$(ROUTE_CHECK_LINES) $(PNR_DIR)/check_route_bad.log; \
	if grep -q '^check_route: [1-9]' $(PNR_DIR)/check_route_bad.log; then \
		echo "check_route failed the bad layout, as it must"; \
	else \
		tail -5 $(PNR_DIR)/check_route_bad.log; echo "check_route did not fail the layout that breaks the routing bars"; exit 1; \
	fi

# SLVT share of the routed netlist against the cap and the base revision's aim, and the same check
# seen to fail on netlists over each
VT_CHECK_NETLIST ?= $(PNR_DIR)/5_route.v

check-vt: $(VT_CHECK_NETLIST)
	tclsh scripts/check_vt.tcl $(VT_CHECK_NETLIST)

check-vt-fails:
	@mkdir -p $(PNR_DIR)
	@for netlist in tests/cases/vt_bad/*.v; do \
		tclsh scripts/check_vt.tcl $$netlist > $(PNR_DIR)/check_vt_bad.log 2>&1; \
		cat $(PNR_DIR)/check_vt_bad.log; \
		if grep -q '^check_vt: [1-9]' $(PNR_DIR)/check_vt_bad.log; then \
			echo "check_vt failed $$netlist, as it must"; \
		else \
			echo "check_vt did not fail $$netlist, which is over the SLVT share"; exit 1; \
		fi; \
	done
