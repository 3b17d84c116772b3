CHECKS_DIR := $(BUILD)/sta
CHECK_THREADS := 4

# each level's final database; a command line may point one elsewhere
FINAL_$(PARTITION) := $(BUILD)/$(PARTITION)
FINAL_$(TOP) := $(BUILD)/$(TOP)

# A check's own lines, its verdict last, with the tool's messages left in its
# log. The log's end is shown where the check printed nothing.
define run_check
mkdir -p $(CHECKS_DIR)/$(2)
$(1) > $(CHECKS_DIR)/$(2)/$(3).log 2>&1; status=$$?; \
  grep -E '^(ok|info|FAIL|PASS)( |$$)' $(CHECKS_DIR)/$(2)/$(3).log || tail -20 $(CHECKS_DIR)/$(2)/$(3).log; \
  exit $$status
endef

.PHONY: flat-timing clock-skew utilization vt-share
flat-timing: $(foreach level,$(LEVELS),flat-timing-$(level))
clock-skew: $(foreach level,$(LEVELS),clock-skew-$(level))
utilization: $(foreach level,$(LEVELS),utilization-$(level))
vt-share: vt-share-$(TOP)

define level_checks
.PHONY: flat-timing-$(1) clock-skew-$(1) utilization-$(1)
check_environment_$(1) = CHECK_LEVEL=$(1) CHECK_LEVEL_DIR=$$(FINAL_$(1)) CHECK_PARTITION_DIR=$$(FINAL_$(PARTITION)) \
  CHECK_OUT=$(CHECKS_DIR)/$(1) THREADS=$(CHECK_THREADS)

flat-timing-$(1): $(2) $$(FINAL_$(1))/5_final.v $$(FINAL_$(1))/5_final.spef \
    scripts/flat_timing.tcl scripts/flat_design.tcl $(CORNER_SCRIPTS)
	$$(call run_check,$$(check_environment_$(1)) CHECK_RUNNER="$$(PNR_SCRIPT_RUNNER)" \
	  $$(PNR_SCRIPT_RUNNER) scripts/flat_timing.tcl,$(1),flat_timing)

clock-skew-$(1): $(2) $$(FINAL_$(1))/5_final.v $$(FINAL_$(1))/5_final.spef \
    scripts/clock_skew.tcl scripts/flat_design.tcl $(CORNER_SCRIPTS)
	$$(call run_check,$$(check_environment_$(1)) $$(PNR_SCRIPT_RUNNER) scripts/clock_skew.tcl,$(1),clock_skew)

utilization-$(1): $$(FINAL_$(1))/5_final.def $(3) scripts/utilization.tcl
	$$(call run_check,CHECK_LEVEL=$(1) CHECK_DEF=$$< CHECK_LEFS="$(3)" \
	  $$(OPENROAD) -exit -no_init scripts/utilization.tcl,$(1),utilization)
endef

# The top is timed with the partition's netlist and parasitics in each copy.
PARTITION_FINAL_FILES := $(FINAL_$(PARTITION))/5_final.v $(FINAL_$(PARTITION))/5_final.spef
$(eval $(call level_checks,$(PARTITION),,))
$(eval $(call level_checks,$(TOP),$(PARTITION_FINAL_FILES),$(FINAL_$(PARTITION))/views/$(PARTITION).lef))

VT_LEFS := $(filter %_1x_220121a.lef,$(KIT_LEFS))

.PHONY: vt-share-$(PARTITION) vt-share-$(TOP)
vt-share-$(PARTITION): $(FINAL_$(PARTITION))/5_final.v scripts/vt_share.py
	python3 scripts/vt_share.py $(addprefix --lef ,$(VT_LEFS)) $(PARTITION)=$<

vt-share-$(TOP): $(FINAL_$(PARTITION))/5_final.v $(FINAL_$(TOP))/5_final.v scripts/vt_share.py
	python3 scripts/vt_share.py $(addprefix --lef ,$(VT_LEFS)) $(PARTITION)=$(word 1,$^) $(TOP)=$(word 2,$^)

# Metal spacing of each level's whole GDS by the design rule manual's table
# for M1 to M3 and the smallest spacing above, where sign-off's deck reads
# some windows of a large die and drops gaps at short edges.
SPACING_LAYERS_$(PARTITION) := M1,M2,M3,M4,M5,M6
SPACING_LAYERS_$(TOP) := M1,M2,M3,M4,M5,M6,M7,M8,M9

.PHONY: metal-spacing $(foreach level,$(LEVELS),metal-spacing-$(level))
metal-spacing: $(foreach level,$(LEVELS),metal-spacing-$(level))

define spacing_check
metal-spacing-$(1): $$(FINAL_$(1))/5_final.gds scripts/metal_spacing.py
	$$(call run_check,python3 scripts/metal_spacing.py $$< --layers $$(SPACING_LAYERS_$(1)) --threads $$(CHECK_THREADS),$(1),metal_spacing)
endef
$(foreach level,$(LEVELS),$(eval $(call spacing_check,$(level))))
