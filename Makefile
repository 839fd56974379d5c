# Scutum-SPGEMM build: synthesis, equivalence, Liberty copies and the layout stages of flow/flow.mk

DESIGN := scutum_spgemm

# Layouts of the one RTL: the base (build/), whose ECO rounds give the 625 ps revision, and the compact
# derivative (build/compact/), synthesized at 625 ps and laid out afresh in a smaller outline with flow
# scripts and a sign-off configuration of its own. LAYOUT=compact, or make compact-TARGET, builds it.
# LAYOUT=compact600, or make compact600-TARGET, is the compact's layout with the ECO rounds of the
# 600 ps speed grade on it (flow/eco.mk). The fixed tile is laid out the same way from its patched RTL:
# LAYOUT=compact_fix1 is the compact's synthesis and flow in build/compact_fix1/, and
# LAYOUT=compact600_fix1, or make fix1-TARGET, adds the speed grade's rounds in build/compact600_fix1/.
LAYOUT ?= base
FIX_LAYOUTS := compact_fix1 compact600_fix1
ifneq ($(filter compact compact600,$(LAYOUT)),)
LAYOUT_NAME := $(DESIGN)_compact
BUILD := build/compact
CORE_PERIOD := 625
else ifneq ($(filter $(FIX_LAYOUTS),$(LAYOUT)),)
LAYOUT_NAME := $(DESIGN)_compact
BUILD := build/compact_fix1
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
# change, so stages are redone by content and never by file dates. Two makes side by side may
# stamp the same stage, so each writes its own temporary file.
define stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; sha256sum $(1) > $$new; echo '$(2)' >> $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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
FROZEN_RTL := $(sort $(wildcard rtl/*.sv))
RTL := $(FROZEN_RTL)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# Fixed tile: copies of the RTL and testbench with the patches of eco/fix1 applied in the order listed,
# so that rtl/ and tb/ stay as every released tile was built from them
FIX_RTL_PATCHES := eco/fix1/rtl.patch eco/fix1/fold.patch
FIX_TB_PATCHES := eco/fix1/tb.patch eco/fix1/tb_fold.patch
FIX_BUILD := build/compact600_fix1
FIX_SRC := $(FIX_BUILD)/src
FIX_RTL := $(addprefix $(FIX_SRC)/,$(FROZEN_RTL))
FIX_TB := $(addprefix $(FIX_SRC)/,$(sort $(wildcard tb/*.sv)))

# $(1): sources, $(2): patches. A listed patch that is missing stops every build that needs the copies.
# The list itself is stamped, since a missing file leaves no line in the sums.
define patch_stamp
@test -n "$(strip $(2))" || { echo "no patches listed for $@"; exit 1; }
@for patch in $(2); do test -f $$patch || { echo "$$patch is missing"; exit 1; }; done
$(call stamp,$(1) $(2),patches=$(strip $(2)))
endef

# $(1): folder, $(2): sources, $(3): patches. A patch that changes no file, or that does not apply
# exactly, fails and leaves no copies behind.
define apply_patches
rm -rf $(FIX_SRC)/$(1)
mkdir -p $(FIX_SRC)/$(1)
cp $(2) $(FIX_SRC)/$(1)/
for patch in $(3); do \
	grep -q '^+++ ' $$patch || { echo "$$patch changes no file"; rm -rf $(FIX_SRC)/$(1); exit 1; }; \
	patch -d $(FIX_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch \
		|| { echo "$$patch does not apply"; rm -rf $(FIX_SRC)/$(1); exit 1; }; \
done
endef

.PHONY: fix1-sources
fix1-sources: $(FIX_RTL) $(FIX_TB)

$(FIX_SRC)/rtl.sha: FORCE
	$(call patch_stamp,$(FROZEN_RTL),$(FIX_RTL_PATCHES))

$(FIX_RTL) &: $(FIX_SRC)/rtl.sha
	$(call apply_patches,rtl,$(FROZEN_RTL),$(FIX_RTL_PATCHES))

$(FIX_SRC)/tb.sha: FORCE
	$(call patch_stamp,$(wildcard tb/*.sv),$(FIX_TB_PATCHES))

$(FIX_TB) &: $(FIX_SRC)/tb.sha
	$(call apply_patches,tb,$(wildcard tb/*.sv),$(FIX_TB_PATCHES))

ifneq ($(filter $(FIX_LAYOUTS),$(LAYOUT)),)
RTL := $(FIX_RTL)
endif

# Synthesis
SYNTH_DIR := $(BUILD)/syn
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha: FORCE $(MACRO_LIBS) $(RTL)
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
FIX_BENCH_FILES := $(addprefix $(FIX_SRC)/,tb/spg_ahb_master.sv tb/spg_operand_source.sv tb/spg_result_sink.sv \
	tb/scutum_spgemm_tb.sv)
ifneq ($(filter $(FIX_LAYOUTS),$(LAYOUT)),)
# The fixed tile's simulations take the patched copies, in a folder of their own
BENCH_RTL := $(FIX_RTL)
override BENCH_FILES := $(FIX_BENCH_FILES)
override BENCH_DIR := $(FIX_BUILD)/bench
endif
include tb/tb.mk

# Timing ECO rounds on a routed layout: the base's at 625 ps, the compact's at 600 ps
include flow/eco.mk

# Checks of every landing (the README's test command)
SIGNOFF_CONFIG := signoff/$(if $(filter $(FIX_LAYOUTS),$(LAYOUT)),$(DESIGN)_compact600_fix1,$(LAYOUT_NAME)).toml
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

.PHONY: check check-model check-function
check: check-model check-function xprop place check-floorplan check-floorplan-fails eq early check-route \
	check-route-fails check-vt check-vt-fails check-scan check-scan-fails check-views-fails check-frozen-fails \
	compact-check-floorplan-fails check-released-fails check-abstract-fails check-fix1-function check-window-fails \
	check-fix1-start check-fix1-start-fails check-fold-unit check-fold-unit-fails check-fold-unit-mutant

# The model's tests need pytest and NumPy; they are installed here when missing, so that make signoff
# from a clean checkout runs them on a machine that lacks them
check-model:
	python3 -c 'import pytest, numpy' 2> /dev/null || \
		python3 -m pip install --quiet --disable-pip-version-check pytest numpy
	python3 -m pytest tests/model -q

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/function

# The fixed tile's testbench on its RTL, both patched; its coverage and mutants run in its sign-off
.PHONY: check-fix1-function check-window-fails
check-fix1-function: $(FIX_RTL) $(FIX_TB)
	signoff run $(FIX1_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/fix1_function

# The patched testbench on the frozen RTL must fail every run, each on the power-on checks of the first
# cycle after a fabric reset
WINDOW_DIR := $(FIX_BUILD)/bench_frozen
WINDOW_FAILURES := 'BENCH FAIL: .*(in the first cycle|after a refused START)'

check-window-fails: $(FIX_TB)
	@mkdir -p $(WINDOW_DIR)
	@$(MAKE) --no-print-directory LAYOUT=base bench BENCH_DIR=$(WINDOW_DIR) BENCH_FILES="$(FIX_BENCH_FILES)" \
		> $(WINDOW_DIR)/bench.log 2>&1; status=$$?; cat $(WINDOW_DIR)/bench.log; \
	runs=$$(ls $(WINDOW_DIR)/runs/*.log 2> /dev/null | wc -l); missed=""; \
	for log in $(WINDOW_DIR)/runs/*.log; do grep -qE $(WINDOW_FAILURES) $$log || missed="$$missed $$(basename $$log .log)"; done; \
	grep -hE $(WINDOW_FAILURES) $(WINDOW_DIR)/runs/*.log | sed 's/^BENCH FAIL: //' | sort | uniq -c; \
	if [ $$status = 0 ] || [ $$runs != $(words $(BENCH_RUNS)) ] || [ -n "$$missed" ]; then \
		echo "check-window-fails: bench exit $$status, $$runs runs, without the power-on failure:$${missed:- none}"; exit 1; fi; \
	echo "check-window-fails: the patched testbench failed every run on the frozen RTL, as it must"

# A START in the first fabric cycle after a fabric reset alone, with the core running, is accepted in
# functional and test mode. It must pass on the patched RTL, and must fail on a copy whose flag
# synchronizer resets to 1, which refuses that START.
START_DIR := $(FIX_BUILD)/start
START_BENCH := eco/fix1/fabric_start_tb.sv tb/spg_ahb_master.sv
START_PERIOD_NS := 0.600
START_MEMORIES := $(addprefix $(START_DIR)/models/,$(notdir $(BENCH_MEMORIES)))
START_BAD_RTL := $(patsubst $(FIX_SRC)/%,$(START_DIR)/bad/%,$(FIX_RTL))
START_FAILURE := 'BENCH FAIL: (functional|test) mode: START in the first cycle after a fabric reset alone got an ERROR response'

# The kit model copies come from the testbench's own rule, run by a make with BENCH_DIR in this folder.
# That make has the rule already and skips this one, which would otherwise call itself.
ifneq ($(START_MEMORIES),$(BENCH_MEMORIES))
$(START_MEMORIES): FORCE
	@$(MAKE) --no-print-directory --silent LAYOUT=base BENCH_DIR=$(START_DIR) $@
endif

# $(1): RTL files, $(2): folder of the log and the exit status
define fabric_start_run
@mkdir -p $(2)
@start=$$(date +%s); \
$(SIM_FOUR_STATE) fabric_start_tb $(1) $(START_BENCH) $(START_MEMORIES) $(addprefix -v ,$(BENCH_CELLS)) \
	+period_ns=$(START_PERIOD_NS) > $(2)/sim.log 2>&1; \
echo $$? > $(2)/status; \
grep -E '^BENCH|START taken' $(2)/sim.log; \
echo "fabric start: simulator exit $$(cat $(2)/status), $$(($$(date +%s) - start)) s, log in $(2)/sim.log"
endef

.PHONY: check-fix1-start check-fix1-start-fails
check-fix1-start: $(FIX_RTL) $(START_MEMORIES)
	$(call fabric_start_run,$(FIX_RTL),$(START_DIR)/patched)
	@test "$$(cat $(START_DIR)/patched/status)" = 0 && [ "$$(tail -1 $(START_DIR)/patched/sim.log)" = "BENCH PASS" ] \
		|| { echo 'check-fix1-start: FAIL'; exit 1; }
	@echo 'check-fix1-start: the START in the first cycle after a fabric reset alone was accepted in both modes'

check-fix1-start-fails: $(FIX_RTL) $(START_MEMORIES)
	@rm -rf $(START_DIR)/bad && mkdir -p $(START_DIR)/bad/rtl
	@cp $(FIX_RTL) $(START_DIR)/bad/rtl/
	@sed -i "s/spg_sync #(.HAS_RESET(1'b0)) u_flag_sync/spg_sync #(.HAS_RESET(1'b1), .RESET_VALUE(1'b1)) u_flag_sync/" \
		$(START_DIR)/bad/rtl/spg_regs.sv
	@grep -q "spg_sync #(.HAS_RESET(1'b1), .RESET_VALUE(1'b1)) u_flag_sync" $(START_DIR)/bad/rtl/spg_regs.sv \
		|| { echo 'check-fix1-start-fails: the flag synchronizer of the copy was not changed'; exit 1; }
	$(call fabric_start_run,$(START_BAD_RTL),$(START_DIR)/bad)
	@modes=$$(grep -oE $(START_FAILURE) $(START_DIR)/bad/sim.log | sort -u | wc -l); \
	if [ "$$(cat $(START_DIR)/bad/status)" = 0 ] || [ $$modes != 2 ]; then \
		echo "check-fix1-start-fails: simulator exit $$(cat $(START_DIR)/bad/status), START refused in $$modes of 2 modes"; \
		exit 1; fi
	@echo 'check-fix1-start-fails: the copy with a reset value of 1 refused the START in both modes, as it must'

# The same test on the fixed tile's routed netlist, with the scan shift run's cell models and the
# bench's memory copies
START_NETLIST ?= $(FIX_BUILD)/eco2/5_route.v
START_NETLIST_MODELS := $(filter-out $(KIT_VERILOG)/fakeram%,$(SCAN_MODELS)) $(START_MEMORIES)

.PHONY: check-fix1-start-netlist
check-fix1-start-netlist: $(START_NETLIST_MODELS)
	@test -f $(START_NETLIST) || { echo "check-fix1-start-netlist: no $(START_NETLIST); make fix1-eco builds it"; exit 1; }
	@mkdir -p $(START_DIR)/netlist
	@$(call scan_netlist,$(START_NETLIST),$(START_DIR)/netlist/netlist.v)
	@start=$$(date +%s); \
	$(SCAN_SIM_RUN) fabric_start_tb $(START_DIR)/netlist/netlist.v $(START_BENCH) $(addprefix -v ,$(START_NETLIST_MODELS)) \
		+period_ns=$(START_PERIOD_NS) > $(START_DIR)/netlist/sim.log 2>&1; \
	echo $$? > $(START_DIR)/netlist/status; \
	grep -E '^BENCH|START taken' $(START_DIR)/netlist/sim.log; \
	echo "fabric start: simulator exit $$(cat $(START_DIR)/netlist/status), $$(($$(date +%s) - start)) s, log in $(START_DIR)/netlist/sim.log"
	@test "$$(cat $(START_DIR)/netlist/status)" = 0 && [ "$$(tail -1 $(START_DIR)/netlist/sim.log)" = "BENCH PASS" ] \
		|| { echo 'check-fix1-start-netlist: FAIL'; exit 1; }
	@echo 'check-fix1-start-netlist: the routed netlist accepted the START in both modes'

# The fold unit alone on random groups of keys with one to four terms, at one token a cycle with bubbles,
# runs of end marks, and a clear and a reset in mid-group. Every record is compared with the model's FP32
# sums in the documented order, and in_ready must stay high in every cycle. It must pass on the fixed
# tile's unit, and must fail on the frozen one, whose fixed adder slots drop in_ready on keys of three and
# four terms.
FOLD_UNIT_DIR := $(FIX_BUILD)/fold_unit
FOLD_UNIT_SEEDS := 1 2 3 4
FOLD_UNIT_TOKENS := 60000
FOLD_UNIT_VECTORS := $(FOLD_UNIT_DIR)/vectors/stimulus.hex $(FOLD_UNIT_DIR)/vectors/records.hex
FOLD_UNIT_FILES := spg_fold_unit.sv spg_fp32_adder.sv
FOLD_UNIT_FAILURE := 'BENCH FAIL: .*in_ready is 0'

$(FOLD_UNIT_DIR)/vectors.sha: FORCE
	$(call stamp,eco/fix1/fold_unit_vectors.py model/fp.py,seeds=$(FOLD_UNIT_SEEDS) tokens=$(FOLD_UNIT_TOKENS))

$(FOLD_UNIT_VECTORS) &: $(FOLD_UNIT_DIR)/vectors.sha
	python3 eco/fix1/fold_unit_vectors.py --seeds $(FOLD_UNIT_SEEDS) --tokens $(FOLD_UNIT_TOKENS) \
		--out $(FOLD_UNIT_DIR)/vectors

# $(1): folder of the unit's RTL, $(2): folder of the log and the exit status
define fold_unit_run
@mkdir -p $(2)
@start=$$(date +%s%N); \
$(SIM_FOUR_STATE) fold_unit_tb $(addprefix $(1)/,$(FOLD_UNIT_FILES)) eco/fix1/fold_unit_tb.sv \
	+vectors=$(FOLD_UNIT_DIR)/vectors > $(2)/sim.log 2>&1; \
echo $$? > $(2)/status; \
grep -m 3 '^BENCH FAIL' $(2)/sim.log; grep -E '^fold unit:|^BENCH PASS' $(2)/sim.log; \
echo "fold unit: simulator exit $$(cat $(2)/status), $$((($$(date +%s%N) - start) / 1000000)) ms, log in $(2)/sim.log"
endef

.PHONY: check-fold-unit check-fold-unit-fails
check-fold-unit: $(FIX_RTL) $(FOLD_UNIT_VECTORS)
	$(call fold_unit_run,$(FIX_SRC)/rtl,$(FOLD_UNIT_DIR)/fixed)
	@test "$$(cat $(FOLD_UNIT_DIR)/fixed/status)" = 0 && [ "$$(tail -1 $(FOLD_UNIT_DIR)/fixed/sim.log)" = "BENCH PASS" ] \
		|| { echo 'check-fold-unit: FAIL'; exit 1; }
	@echo "check-fold-unit: every record of the fixed tile's fold unit matched, and in_ready stayed high"

check-fold-unit-fails: $(FOLD_UNIT_VECTORS)
	$(call fold_unit_run,rtl,$(FOLD_UNIT_DIR)/frozen)
	@if [ "$$(cat $(FOLD_UNIT_DIR)/frozen/status)" = 0 ] || ! grep -qE $(FOLD_UNIT_FAILURE) $(FOLD_UNIT_DIR)/frozen/sim.log; then \
		echo "check-fold-unit-fails: simulator exit $$(cat $(FOLD_UNIT_DIR)/frozen/status), in_ready never seen low"; \
		exit 1; fi
	@echo 'check-fold-unit-fails: the frozen fold unit dropped in_ready, so the test failed on it, as it must'

# Sign-off's mutant 103 (a stuck-at 0 on tag_valid[LATENCY] in the load of sum_delay) survives the
# testbench, whose jobs never make a final add wait a cycle, and so never read sum_delay. The fold
# unit's own test must fail on a copy of the fixed tile's unit with that mutant.
FOLD_UNIT_MUTANT := 's/if (tag_valid\[LATENCY\] \& (tag_kind\[LATENCY\] == LAST_PAIR)) begin/if (1'"'"'b0 \& (tag_kind[LATENCY] == LAST_PAIR)) begin/'
.PHONY: check-fold-unit-mutant
check-fold-unit-mutant: $(FIX_RTL) $(FOLD_UNIT_VECTORS)
	@rm -rf $(FOLD_UNIT_DIR)/mutant_rtl && mkdir -p $(FOLD_UNIT_DIR)/mutant_rtl
	@for file in $(FOLD_UNIT_FILES); do cp $(FIX_SRC)/rtl/$$file $(FOLD_UNIT_DIR)/mutant_rtl/; done
	@sed -i $(FOLD_UNIT_MUTANT) $(FOLD_UNIT_DIR)/mutant_rtl/spg_fold_unit.sv
	@cmp -s $(FIX_SRC)/rtl/spg_fold_unit.sv $(FOLD_UNIT_DIR)/mutant_rtl/spg_fold_unit.sv \
		&& { echo 'check-fold-unit-mutant: the mutant was not applied'; exit 1; } || true
	$(call fold_unit_run,$(FOLD_UNIT_DIR)/mutant_rtl,$(FOLD_UNIT_DIR)/mutant)
	@if [ "$$(cat $(FOLD_UNIT_DIR)/mutant/status)" = 0 ] || ! grep -q '^BENCH FAIL: .*record .* sum' $(FOLD_UNIT_DIR)/mutant/sim.log; then \
		echo "check-fold-unit-mutant: the test passed the mutant"; exit 1; fi
	@echo 'check-fold-unit-mutant: the fold unit with mutant 103 gave wrong sums, so the test failed on it, as it must'

# Sign-off of both revisions, the base and then the ECO revision: every stage to GDS and the views,
# the sign-off command, then the project's own checks. Each of them runs even when one before it fails;
# the failures are listed at the end. A verdict of SIGNOFF OPEN exits 0, so its line is printed last.
SIGNOFF_CHECKS := check-model xprop check-floorplan check-floorplan-fails eq check-scan check-scan-fails \
	check-route check-route-fails check-vt check-vt-fails check-views-fails
SIGNOFF_LOG := build/signoff/$(LAYOUT_NAME).log
ECO_SIGNOFF_CONFIG := signoff/$(ECO_NAME).toml
ECO_SIGNOFF_CHECKS := eco-eq $(ECO_CHECKS) $(ECO_EXTRA_CHECKS)
ECO_SIGNOFF_LOG := build/signoff/$(ECO_NAME).log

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

.PHONY: signoff signoff-revisions signoff-layout signoff-base signoff-eco signoff-compact signoff-compact600 \
	signoff-compacts signoff-fix1
COMPACT_SIGNOFF_LOG := build/signoff/$(DESIGN)_compact.log
COMPACT600_SIGNOFF_LOG := build/signoff/$(DESIGN)_compact600.log
COMPACT600_SIGNOFF_CONFIG := signoff/$(DESIGN)_compact600.toml
FIX1_SIGNOFF_LOG := build/signoff/$(DESIGN)_compact600_fix1.log
FIX1_SIGNOFF_CONFIG := signoff/$(DESIGN)_compact600_fix1.toml
COMPACT_MAKE_LOG := build/signoff/$(DESIGN)_compact.make.log
# The compact's own simulations run in a folder of their own, since the base's may run at the same time
COMPACT_BENCH_DIR := build/compact/bench

# Every configuration: the base and then its ECO revision, then the compact derivative, its speed grade
# and the fixed tile, one sign-off at a time. Two sign-offs side by side, each with our own checks,
# ran out of the machine's 47 GB twice (run 32). SIGNOFF_SIDE_BY_SIDE=1 runs the compacts beside the
# revisions, with their output in a log of its own that is printed when both are done, as release 1.1
# did; it needs more memory than that.
SIGNOFF_SIDE_BY_SIDE ?= 0

signoff: $(MACRO_LIBS)
	@mkdir -p build/signoff
	@failed=""; \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
		{ $(MAKE) --no-print-directory signoff-compacts > $(COMPACT_MAKE_LOG) 2>&1; echo $$? > $(COMPACT_MAKE_LOG).status; } & \
		$(MAKE) --no-print-directory signoff-revisions || failed=" revisions"; \
		wait; \
		cat $(COMPACT_MAKE_LOG); \
		[ "$$(cat $(COMPACT_MAKE_LOG).status)" = 0 ] || failed="$$failed compacts"; \
	else \
		$(MAKE) --no-print-directory signoff-revisions || failed=" revisions"; \
		$(MAKE) --no-print-directory signoff-compacts || failed="$$failed compacts"; \
	fi; \
	grep -hE '^SIGNOFF ' $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG) $(COMPACT_SIGNOFF_LOG) $(COMPACT600_SIGNOFF_LOG) $(FIX1_SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; echo "make signoff: every configuration passed"

signoff-compacts:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-compact || failed=" compact"; \
	$(MAKE) --no-print-directory signoff-compact600 || failed="$$failed compact600"; \
	$(MAKE) --no-print-directory signoff-fix1 || failed="$$failed fix1"; \
	grep -hE '^SIGNOFF ' $(COMPACT_SIGNOFF_LOG) $(COMPACT600_SIGNOFF_LOG) $(FIX1_SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "make signoff-compacts: failed:$$failed"; exit 1; fi; echo "make signoff-compacts: all three passed"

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

# The speed grade: the compact's layout, the rounds at 600 ps, their GDS and views, sign-off of the speed
# grade's configuration, and its own checks
signoff-compact600:
	$(MAKE) --no-print-directory LAYOUT=compact600 BENCH_DIR=build/compact600/bench signoff-eco

# The fixed tile: the patched copies, the speed grade's last round and views, which its frozen check and
# abstract are compared with, the fixed tile's layout and rounds, their GDS and views, sign-off of the
# fixed tile's configuration, and its own checks
signoff-fix1:
	$(MAKE) --no-print-directory fix1-sources
	$(MAKE) --no-print-directory LAYOUT=compact600 eco eco-views
	$(MAKE) --no-print-directory LAYOUT=compact600_fix1 signoff-eco

# The released layouts rebuilt: the routed DEFs of the base, ECO round 1, the compact and the speed
# grade's last round against release 1.2's sums. The second target must see the comparison fail on a
# layout that differs from its sum.
.PHONY: released-layouts check-released check-released-fails release eco-own-checks
RELEASED_SUMS := runs/release_1_2_layouts.sha256

define compare_sums
grep -v '^#' $(1) | sha256sum -c - > $(2) 2>&1; status=$$?; cat $(2); \
[ "$$(grep -c ': OK$$' $(2))" = "$$(grep -vc '^#' $(1))" ] || status=1
endef

released-layouts:
	$(MAKE) --no-print-directory LAYOUT=base build/eco1/5_route.def
	$(MAKE) --no-print-directory LAYOUT=compact route
	$(MAKE) --no-print-directory LAYOUT=compact600 build/compact600/eco2/5_route.def

check-released: released-layouts
	@mkdir -p build/signoff
	@$(call compare_sums,$(RELEASED_SUMS),build/signoff/released_layouts.log); exit $$status

check-released-fails:
	@mkdir -p build/signoff
	@$(call compare_sums,tests/cases/released_bad/layouts.sha256,build/signoff/released_bad.log); \
	if [ $$status = 0 ]; then echo "check-released passed a layout that differs from its sum"; exit 1; fi; \
	echo "check-released failed the changed layout, as it must"

# The release: the compact, the speed grade's rounds and the fixed tile built, the fixed tile signed off,
# and beside it the base and ECO round 1 rebuilt; then the four released layouts are compared with
# release 1.2's. Their sign-offs are those of runs 23 and 27, since their inputs are unchanged. One
# sign-off runs, so the fixed tile's own checks run beside it rather than after it.
RELEASE_LOG := build/signoff/release

release: $(MACRO_LIBS)
	@mkdir -p build/signoff
	@rm -f $(RELEASE_LOG).*.status $(FIX1_SIGNOFF_LOG).status
	@failed=""; \
	{ $(MAKE) --no-print-directory LAYOUT=base build/eco1/5_route.def > $(RELEASE_LOG).layouts.log 2>&1; \
		echo $$? > $(RELEASE_LOG).layouts.status; } & \
	$(MAKE) --no-print-directory LAYOUT=compact600 eco eco-gds eco-views || failed=" compact600-layout"; \
	$(MAKE) --no-print-directory LAYOUT=compact600_fix1 fix1-sources eco eco-gds eco-views || failed="$$failed fix1-layout"; \
	wait; \
	tail -3 $(RELEASE_LOG).layouts.log; \
	[ "$$(cat $(RELEASE_LOG).layouts.status)" = 0 ] || failed="$$failed released-layouts"; \
	{ $(MAKE) --no-print-directory LAYOUT=compact600_fix1 eco-own-checks \
		> $(RELEASE_LOG).checks.log 2>&1; echo $$? > $(RELEASE_LOG).checks.status; } & \
	{ signoff run $(FIX1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
		echo $$? > $(FIX1_SIGNOFF_LOG).status; } 2>&1 | tee $(FIX1_SIGNOFF_LOG); \
	wait; \
	cat $(RELEASE_LOG).checks.log; \
	[ "$$(cat $(RELEASE_LOG).checks.status)" = 0 ] || failed="$$failed own-checks"; \
	[ "$$(cat $(FIX1_SIGNOFF_LOG).status 2> /dev/null)" = 0 ] || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory check-released || failed="$$failed check-released"; \
	$(MAKE) --no-print-directory check-released-fails || failed="$$failed check-released-fails"; \
	grep -hE '^SIGNOFF ' $(FIX1_SIGNOFF_LOG) || echo "SIGNOFF: no verdict from the sign-off command"; \
	if [ -n "$$failed" ]; then echo "make release: failed:$$failed"; exit 1; fi; echo "make release: every check passed"

# Our own checks of the last ECO round, one after another, with the failures listed at the end
eco-own-checks:
	@failed=""; \
	for check in $(ECO_SIGNOFF_CHECKS); do \
		echo "make $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $@: failed:$$failed"; exit 1; fi; echo "make $@: every check passed"

compact-%:
	$(MAKE) --no-print-directory LAYOUT=compact $*

# The speed grade: make compact600-TARGET runs TARGET with the compact's layout and the rounds at 600 ps
compact600-%:
	$(MAKE) --no-print-directory LAYOUT=compact600 $*

# The fixed tile: make compact_fix1-TARGET runs TARGET on its layout by the compact's flow, and make
# fix1-TARGET with the speed grade's rounds on that layout
compact_fix1-%:
	$(MAKE) --no-print-directory LAYOUT=compact_fix1 $*

fix1-%:
	$(MAKE) --no-print-directory LAYOUT=compact600_fix1 $*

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
