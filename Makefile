# Scutum-SPGEMM build: synthesis, equivalence, Liberty copies and the layout stages of flow/flow.mk

DESIGN := scutum_spgemm

# Layouts of the one RTL: the base (build/), whose ECO rounds give the 625 ps revision, and the compact
# derivative (build/compact/), synthesized at 625 ps and laid out afresh in a smaller outline with flow
# scripts and a sign-off configuration of its own. LAYOUT=compact, or make compact-TARGET, builds it.
LAYOUT ?= base
ifeq ($(LAYOUT),compact)
LAYOUT_NAME := $(DESIGN)_compact
BUILD := build/compact
CORE_PERIOD := 625
else
LAYOUT_NAME := $(DESIGN)
BUILD := build
CORE_PERIOD ?= 652
endif
export CORE_PERIOD

SIGNOFF_DIR := /opt/signoff

include tools/tools.mk

.PHONY: all synth eq kit FORCE
all: synth

# Content stamps
# A stamp lists the sums of a stage's inputs and its settings, and is rewritten only when they
# change, so stages are redone by content and never by file dates.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@echo '$(2)' >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Kit
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(KIT_LIB)/asap7sc7p5t_, \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib))
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)

# Liberty copies of the memories without power tables; sign-off adds the specification's macro power
MEMORIES := fakeram7_256x32 fakeram_256x64
MACRO_LIBS := $(MEMORIES:%=build/kit/%.lib)

kit: $(MACRO_LIBS)

$(MACRO_LIBS:%=%.sha): build/kit/%.lib.sha: FORCE
	$(call stamp,$(KIT_LIB)/$*.lib scripts/strip_liberty_power.py)

$(MACRO_LIBS): build/kit/%.lib: build/kit/%.lib.sha
	python3 scripts/strip_liberty_power.py $(KIT_LIB)/$*.lib $@

# Sources
RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Synthesis
SYNTH_DIR := $(BUILD)/syn
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE $(MACRO_LIBS)
	$(call stamp,$(RTL) $(FUNC_SDC) $(SLOW_LIBS) $(MACRO_LIBS) $(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH_RUN)
	python3 scripts/unit_cells.py $@ > $(SYNTH_DIR)/units.txt
	cat $(SYNTH_DIR)/units.txt

# Equivalence of the last netlist with the RTL. These are the defaults for synthesis alone;
# flow/flow.mk, included below, points EQ_NETLIST at the latest netlist of the layout and sets
# EQ_SCAN, as its scan chains are in. The eq rules come after the include, so that their
# prerequisites expand with its values.
EQ_DIR := $(BUILD)/eq
EQ_NETLIST := $(SYNTH_NETLIST)
EQ_SCAN := 0

# Layout stages
include flow/flow.mk

eq: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha: FORCE $(EQ_NETLIST)
	$(call stamp,$(RTL) $(EQ_NETLIST) $(SLOW_LIBS) $(MACRO_LIBS) $(EQUIV_INPUTS) scripts/drop_output_ports.py,netlist=$(EQ_NETLIST) scan=$(EQ_SCAN))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha
	@rm -f $@
	$(EQUIV_RUN)
	cp $(EQ_DIR)/inputs.sha $@

FORCE:

# Testbench and four-state simulation; the scan shift simulation runs on the layout's own netlist
SCAN_DIR := $(BUILD)/scan
include tb/tb.mk

# Timing ECO rounds at 625 ps on the routed base
include flow/eco.mk

# Checks of every landing (the README's test command)
SIGNOFF_CONFIG := signoff/$(LAYOUT_NAME).toml
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

.PHONY: check check-model check-function
check: check-model check-function xprop place check-floorplan check-floorplan-fails eq early check-route \
	check-route-fails check-vt check-vt-fails check-scan check-scan-fails check-views-fails check-frozen-fails \
	compact-check-floorplan-fails

# The model's tests need pytest and NumPy; they are installed here when missing, so that make signoff
# from a clean checkout runs them on a machine that lacks them
check-model:
	python3 -c 'import pytest, numpy' 2> /dev/null || \
		python3 -m pip install --quiet --disable-pip-version-check pytest numpy
	python3 -m pytest tests/model -q

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/function

# Sign-off of both revisions, the base and then the ECO revision: every stage to GDS and the views,
# the sign-off command, then the project's own checks. Each of them runs even when one before it fails;
# the failures are listed at the end. A verdict of SIGNOFF OPEN exits 0, so its line is printed last.
SIGNOFF_CHECKS := check-model xprop check-floorplan check-floorplan-fails eq check-scan check-scan-fails \
	check-route check-route-fails check-vt check-vt-fails check-views-fails
SIGNOFF_LOG := build/signoff/$(LAYOUT_NAME).log
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_CHECKS := eco-eq $(ECO_CHECKS)
ECO_SIGNOFF_LOG := build/signoff/$(DESIGN)_eco.log

# Arguments: the configuration, the goals that build what it judges, our own checks, the log
define signoff_revision
$(MAKE) --no-print-directory $(2)
@mkdir -p $(dir $(4))
@rm -f $(4).status
{ signoff run $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(4).status; } 2>&1 | tee $(4)
@failed=""; \
[ "$$(cat $(4).status 2> /dev/null)" = 0 ] || failed=" signoff"; \
for check in $(3); do \
	echo "make $$check"; \
	$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
done; \
if [ -n "$$failed" ]; then echo "make $@: failed:$$failed"; else echo "make $@: every check passed"; fi; \
grep -E '^SIGNOFF ' $(4) || echo "SIGNOFF: no verdict from the sign-off command"; \
[ -z "$$failed" ]
endef

.PHONY: signoff signoff-revisions signoff-layout signoff-base signoff-eco signoff-compact
COMPACT_SIGNOFF_LOG := build/signoff/$(DESIGN)_compact.log
COMPACT_MAKE_LOG := build/signoff/$(DESIGN)_compact.make.log
# The compact's own simulations run in a folder of their own, since the base's may run at the same time
COMPACT_BENCH_DIR := build/compact/bench

# Every configuration: the base and then its ECO revision, and beside them the compact derivative,
# whose output goes to its own log and is printed when both are done
signoff: $(MACRO_LIBS)
	@mkdir -p build/signoff
	@failed=""; \
	{ $(MAKE) --no-print-directory signoff-compact > $(COMPACT_MAKE_LOG) 2>&1; echo $$? > $(COMPACT_MAKE_LOG).status; } & \
	$(MAKE) --no-print-directory signoff-revisions || failed=" revisions"; \
	wait; \
	cat $(COMPACT_MAKE_LOG); \
	[ "$$(cat $(COMPACT_MAKE_LOG).status)" = 0 ] || failed="$$failed compact"; \
	grep -hE '^SIGNOFF ' $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG) $(COMPACT_SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every configuration passed"

signoff-revisions:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-base || failed=" base"; \
	$(MAKE) --no-print-directory signoff-eco || failed="$$failed eco"; \
	grep -hE '^SIGNOFF ' $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "make signoff-revisions: failed:$$failed"; exit 1; fi; echo "make signoff-revisions: both revisions passed"

signoff-base signoff-layout:
	$(call signoff_revision,$(SIGNOFF_CONFIG),gds views,$(SIGNOFF_CHECKS),$(SIGNOFF_LOG))

signoff-eco:
	$(call signoff_revision,$(ECO_SIGNOFF_CONFIG),eco eco-gds eco-views,$(ECO_SIGNOFF_CHECKS),$(ECO_SIGNOFF_LOG))

# The compact derivative: make compact-TARGET runs TARGET on its layout
signoff-compact:
	$(MAKE) --no-print-directory LAYOUT=compact BENCH_DIR=$(COMPACT_BENCH_DIR) signoff-layout \
		SIGNOFF_CHECKS="$(SIGNOFF_CHECKS) timing-652"

compact-%:
	$(MAKE) --no-print-directory LAYOUT=compact $*

# Small pictures of the placed and the routed layout for the README
runs/layout_placed.png: $(PNR_DIR)/3_place.png
	convert $< -resize 640x -colors 64 $@

runs/layout_routed.png: $(PNR_DIR)/5_route.png
	convert $< -resize 640x -colors 64 $@

# The compact derivative's pictures, from its own folder
runs/compact_routed.png: build/compact/pnr/5_route.png
	convert $< -resize 640x -colors 64 $@

runs/compact_congestion.png: build/compact/pnr/5_1_groute.png
	convert $< -resize 640x -colors 64 $@
