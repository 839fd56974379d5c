# The fixed tile's rounds: the speed grade's settings and fixes at 600 ps on the fixed tile's routed
# layout (build/compact_fix1/pnr), into build/compact600_fix1/eco1 and on

include flow/$(DESIGN)_compact600/rounds.mk

# Round 1 takes the speed grade's fixes and then brings each clock's insertion delay to the compact's
ECO_FIXES_1 := flow/$(DESIGN)_compact600_fix1/round1.tcl
ECO_FIX_SOURCES_1 := flow/$(DESIGN)_compact600/round1.tcl

# Round 2 sizes the drivers of the scan_en and test_mode trees, whose slew no repair sees
ECO_FIXES_2 := flow/$(DESIGN)_compact600_fix1/round2.tcl


ECO_VIEWS_DIR := $(ECO_BUILD)/views

# Slot, pins and grid against the speed grade, whose last round and views a make of its own builds
SPEED_GRADE_DIR := build/compact600/eco2
BASE_DEF := $(SPEED_GRADE_DIR)/5_route.def
ABSTRACT_REFERENCE_GOAL := speed-grade-views
ABSTRACT_REFERENCE := build/compact600/views/$(DESIGN).lef

.PHONY: speed-grade-views fix1-xprop

$(BASE_DEF): FORCE
	$(MAKE) --no-print-directory LAYOUT=compact600 $@

speed-grade-views:
	$(MAKE) --no-print-directory LAYOUT=compact600 eco-views

# The patched testbench's four-state run on the patched RTL
fix1-xprop: $(FIX_RTL) $(FIX_TB)
	$(MAKE) --no-print-directory xprop

# Checks of the fixed tile's own besides the ECO revision's. The floorplan targets are the compact's,
# since the layout is new.
ECO_EXTRA_CHECKS := fix1-xprop check-window-fails eco-timing-625 eco-timing-652 check-abstract check-abstract-fails \
	check-floorplan check-fix1-start-netlist
