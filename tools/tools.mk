GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

# a layout script, run from the project root
PNR_SCRIPT_RUNNER := $(LAYPNR) -exit

# slow corner libraries, macros last
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(KIT_LIBERTY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
  $(KIT_LIBERTY)/fakeregfile_64x64.lib $(KIT_LIBERTY)/fakeram_256x64.lib

# synthesis
SYNTH_THREADS := 4
PARTITION_LISTS := rtl/partition.f
TOP_LISTS := rtl/partition.f rtl/top.f
PARTITION_SLOW_VIEW := $(wildcard $(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.lib)

sources_of = $(wildcard $(shell sed -e 's:#.*::' -e 's://.*::' $(1) 2>/dev/null))

.PHONY: synth synth-$(PARTITION) synth-$(TOP) equiv equiv-$(PARTITION) equiv-$(TOP)

comma := ,

synth: synth-$(PARTITION) synth-$(TOP)

synth-$(PARTITION): $(BUILD)/$(PARTITION)/synth/$(PARTITION).v

synth-$(TOP): $(BUILD)/$(TOP)/synth/$(TOP).v

$(BUILD)/$(PARTITION)/synth/$(PARTITION).v: tools/synth.tcl constraints/$(PARTITION).sdc $(PARTITION_LISTS) $(call sources_of,$(PARTITION_LISTS))
	mkdir -p $(@D)
	SYNTH_TOP=$(PARTITION) SYNTH_LISTS="$(PARTITION_LISTS)" SYNTH_SDC=constraints/$(PARTITION).sdc SYNTH_OUT=$(@D) \
	  SYNTH_LIBERTY="$(SLOW_LIBERTY)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(GATESYN) tools/synth.tcl > $(@D)/$(PARTITION).log 2>&1 || { tail -20 $(@D)/$(PARTITION).log; exit 1; }
	grep -h "FLOW-040" $(@D)/$(PARTITION).log
	cat $(@D)/$(PARTITION).vt.txt

# The partition is a black box here, timed by its slow view once the layout
# has written one.
$(BUILD)/$(TOP)/synth/$(TOP).v: tools/synth.tcl constraints/$(TOP).sdc $(TOP_LISTS) $(call sources_of,$(TOP_LISTS)) $(PARTITION_SLOW_VIEW)
	mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_LISTS="$(TOP_LISTS)" SYNTH_SDC=constraints/$(TOP).sdc SYNTH_OUT=$(@D) \
	  SYNTH_LIBERTY="$(SLOW_LIBERTY) $(PARTITION_SLOW_VIEW)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOX=$(PARTITION) \
	  $(GATESYN) tools/synth.tcl > $(@D)/$(TOP).log 2>&1 || { tail -20 $(@D)/$(TOP).log; exit 1; }
	grep -h "FLOW-040" $(@D)/$(TOP).log
	cat $(@D)/$(TOP).vt.txt

# equivalence of the synthesized netlist and the RTL
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder down. Where the
# reference holds x (a read past the end of an array), golden_x is dont_care.
EQUIV_LIBERTY := $(shell echo $(SLOW_LIBERTY) | sed 's/ /, /g')

equiv: equiv-$(PARTITION) equiv-$(TOP)

define equivalence
equiv-$(1): $(BUILD)/$(1)/synth/$(1).v tools/equiv.yaml
	rm -rf $(2)
	mkdir -p $(2)/inputs
	$$(GATESYN) ref --top $(1) $$(addprefix --lib ,$$(SLOW_LIBERTY)) $(4) $$(addprefix -f ,$(3)) \
	  -o $(2)/inputs/reference.v --findings $(2)/inputs/findings.txt > $(2)/reference.log 2>&1 \
	  || { tail -20 $(2)/reference.log; exit 1; }
	cp $(BUILD)/$(1)/synth/$(1).v $(2)/inputs/netlist.v
	cp -r $(BUILD)/$(1)/synth/stages $(2)/inputs/stages
	sed -e 's|@TOP@|$(1)|' -e 's|@CLOCKS@|$(5)|' -e 's|@LIBERTY@|$$(EQUIV_LIBERTY)|' \
	  -e "s|@GOLDEN_X@|$$$$(grep -q '^x ' $(2)/inputs/findings.txt && echo dont_care || echo free)|" \
	  tools/equiv.yaml > $(2)/job.yaml
	printf '%s\n' $(6) >> $(2)/job.yaml
	cd $(2) && start=$$$$(date +%s) && { $$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; }; \
	  grep -h Verdict eqcheck.out; echo "equivalence of $(1): $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
endef

EQUIV_ROOT = $(shell realpath -m $(BUILD))
$(eval $(call equivalence,$(PARTITION),$(EQUIV_ROOT)/$(PARTITION)/equiv,$(PARTITION_LISTS),,core_clk,))
$(eval $(call equivalence,$(TOP),$(EQUIV_ROOT)/$(TOP)/equiv,$(TOP_LISTS),--blackbox $(PARTITION),core_clk$(comma) reg_clk,'control_rule: off'))

# The tree builder spends skew on setup unless it is bounded. The bound, in
# ps, leaves room for routing under the specification's 60 ps.
CTS_ARGS := -max_skew 50

# hooks of the layout stages
PRE_CTS_TCL := tools/estimates.tcl
PRE_GLOBAL_ROUTE_TCL := tools/estimates.tcl

# gate-level simulation checks
include tools/sim.mk
