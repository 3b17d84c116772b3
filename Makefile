BUILD ?= build
THREADS ?= 8
PARTITION := das_partition
TOP := hebden_das
LEVELS := $(PARTITION) $(TOP)

.PHONY: all synth place signoff clean

# every level to GDS, with the netlists, parasitics, constraints and views
# that go to chip integration
all: views $(foreach level,$(LEVELS),gds-$(level))

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk

clean:
	rm -rf $(BUILD)/$(PARTITION) $(BUILD)/$(TOP)

# every level from its sources, then the whole sign-off, partition first, the
# gate-level simulations of the final netlists and the project's own timing,
# floorplan and metal spacing checks
signoff:
	status=0; \
	{ $(MAKE) gds-$(PARTITION) views-$(PARTITION) macro-views && \
	  signoff run signoff/$(PARTITION).toml --out $(BUILD)/signoff/$(PARTITION); } || status=1; \
	{ $(MAKE) gds-$(TOP) views-$(TOP) && \
	  signoff run signoff/$(TOP).toml --out $(BUILD)/signoff/$(TOP); } || status=1; \
	$(MAKE) -k gate-checks || status=1; \
	$(MAKE) -k flat-timing clock-skew utilization vt-share clock-drop metal-spacing || status=1; \
	exit $$status

# The memories' views for sign-off: the kit's, with their power taken out,
# since each memory counts at the specification's figure (macro_mw).
MACRO_VIEWS := $(foreach macro,fakeregfile_64x64 fakeram_256x64,$(BUILD)/macros/$(macro).lib)
.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

$(BUILD)/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_views.py
	mkdir -p $(@D)
	python3 scripts/macro_views.py $< $@

# static drop at clock buffers and gates, per level and combined, from the
# drop files of the sign-off runs
.PHONY: clock-drop
clock-drop:
	python3 scripts/clock_drop.py $(addprefix --lef ,$(KIT_LEFS) $(BUILD)/$(PARTITION)/views/$(PARTITION).lef) \
	  --partition $(BUILD)/signoff/$(PARTITION)/ir $(BUILD)/$(PARTITION)/5_final.def \
	  --top $(BUILD)/signoff/$(TOP)/ir $(BUILD)/$(TOP)/5_final.def

# checks run on every landing
SIGNOFF := signoff
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-checks ci-function ci-flow ci-early ci-equiv

# The checks run side by side, so that the function checks, the early runs
# and the partition's own checks take no time beyond the top's flow.
CI_JOBS := 3

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-checks THREADS=$(THREADS)

ci-checks: ci-function ci-flow ci-early check-floorplan ci-equiv metal-spacing

# coverage and mutants from RTL freeze on
ci-function: macro-views
	$(SIGNOFF) run signoff/$(PARTITION).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$(PARTITION)_function
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$(TOP)_function

# Every level is routed and finished. A router violation or a negative slack
# may remain only while signoff/pending lists it with its figure, and a row
# that covers nothing fails.
ci-flow: ci-flow-$(PARTITION) ci-flow-$(TOP)

ci-flow-$(PARTITION): final-$(PARTITION)
	python3 scripts/check_slack.py $(PARTITION) place $(BUILD)/$(PARTITION)/2_place.log
	python3 scripts/check_slack.py $(PARTITION) cts $(BUILD)/$(PARTITION)/3_cts.log
	python3 scripts/check_slack.py $(PARTITION) route $(BUILD)/$(PARTITION)/4_route.log
	python3 scripts/check_slack.py $(PARTITION) final $(BUILD)/$(PARTITION)/5_final.log

ci-flow-$(TOP): final-$(TOP)
	python3 scripts/check_slack.py $(TOP) place $(BUILD)/$(TOP)/2_place.log
	python3 scripts/check_slack.py $(TOP) cts $(BUILD)/$(TOP)/3_cts.log
	python3 scripts/check_route.py $(TOP) $(BUILD)/$(TOP)/4_pads.log
	python3 scripts/check_slack.py $(TOP) route $(BUILD)/$(TOP)/4_pads.log
	python3 scripts/check_slack.py $(TOP) final $(BUILD)/$(TOP)/5_final.log

# each on its level's placed layout, while the later stages run
ci-early: $(foreach level,$(LEVELS),ci-early-$(level))

define early_run
.PHONY: ci-flow-$(1) ci-early-$(1)
ci-early-$(1): place-$(1) macro-views
	$$(SIGNOFF) run signoff/$(1).toml --early $(BUILD)/$(1)/2_place.def --out $(CI_DIR)/$(1)_early
endef
$(foreach level,$(LEVELS),$(eval $(call early_run,$(level))))

# The final netlist of each level is proved equal to its RTL.
ci-equiv: equiv-final-$(PARTITION) equiv-final-$(TOP)
