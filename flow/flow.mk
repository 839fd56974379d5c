# Layout stages: floorplan, placement, clock tree, early sign-off and the floorplan check

PNR_DIR ?= build/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
FLOW_LIB := $(wildcard flow/lib/*.tcl)
FLOW_DESIGN := flow/$(DESIGN)
FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl)
PLACE_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl place.tcl scan.tcl)
CTS_SCRIPTS := $(addprefix $(FLOW_DESIGN)/,setup.tcl cts.tcl)
PNR_ENV = PNR_BUILD=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC_FUNC=$(FUNC_SDC) SDC_SHIFT=$(SHIFT_SDC)
LAYOUT_VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: floorplan place cts picture early check-floorplan check-floorplan-fails

# The last netlist of the flow, with its scan chains, is the one proved equal to the RTL
EQ_NETLIST := $(PNR_DIR)/4_cts.v
EQ_SCAN := 1

define pnr_stage
@mkdir -p $(PNR_DIR)
$(PNR_ENV) $(PNR) $(1) > $(PNR_DIR)/$(2).log 2>&1 || { tail -20 $(PNR_DIR)/$(2).log; exit 1; }
endef

# Floorplan
floorplan: $(PNR_DIR)/2_floorplan.odb

$(PNR_DIR)/floorplan.sha: FORCE $(PNR_NETLIST) $(MACRO_LIBS)
	$(call stamp,$(PNR_NETLIST) $(FUNC_SDC) $(MACRO_LIBS) $(FLOW_LIB) $(FLOORPLAN_SCRIPTS),$(PNR))

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/floorplan.sha
	$(call pnr_stage,$(FLOW_DESIGN)/floorplan.tcl,floorplan)
	grep -E '^(Floorplan|Scan):' $(PNR_DIR)/floorplan.log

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

picture: $(PNR_DIR)/3_place.png

$(PNR_DIR)/3_place.png: $(PNR_DIR)/3_place.def $(FLOW_DESIGN)/picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ $(LAYOUT_VIEWER) $(FLOW_DESIGN)/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -5 $(PNR_DIR)/picture.log; exit 1; }

# Sign-off's early checks of constraints and taps on the placed layout
early: $(PNR_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(PNR_DIR)/3_place.def

# Floorplan and scan targets on the placed layout; the second target must see the check fail on a
# layout that breaks them
check-floorplan: $(PNR_DIR)/3_place.def
	LAYOUT_DEF=$(PNR_DIR)/3_place.def FLOW_SETTINGS=$(FLOW_DESIGN) $(LAYOUT_VIEWER) scripts/check_floorplan.tcl

check-floorplan-fails:
	@mkdir -p $(PNR_DIR)
	@if LAYOUT_DEF=tests/cases/floorplan_bad/layout.def FLOW_SETTINGS=tests/cases/floorplan_bad $(LAYOUT_VIEWER) \
		scripts/check_floorplan.tcl > $(PNR_DIR)/check_bad.log 2>&1; then \
		cat $(PNR_DIR)/check_bad.log; echo "check_floorplan passed a layout that breaks the floorplan"; exit 1; \
	else \
		grep FAIL $(PNR_DIR)/check_bad.log; echo "check_floorplan failed the bad layout, as it must"; \
	fi
