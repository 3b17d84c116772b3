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
PARTITION_SLOW_VIEW := $(BUILD)/$(PARTITION)/views/$(PARTITION)_slow.lib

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

# The partition is a black box here, timed by its slow view, which is built
# first, so that a clean build synthesizes the top as a rebuild does.
$(BUILD)/$(TOP)/synth/$(TOP).v: tools/synth.tcl constraints/$(TOP).sdc $(TOP_LISTS) $(call sources_of,$(TOP_LISTS)) $(PARTITION_SLOW_VIEW)
	mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_LISTS="$(TOP_LISTS)" SYNTH_SDC=constraints/$(TOP).sdc SYNTH_OUT=$(@D) \
	  SYNTH_LIBERTY="$(SLOW_LIBERTY) $(PARTITION_SLOW_VIEW)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_BLACKBOX=$(PARTITION) \
	  $(GATESYN) tools/synth.tcl > $(@D)/$(TOP).log 2>&1 || { tail -20 $(@D)/$(TOP).log; exit 1; }
	grep -h "FLOW-040" $(@D)/$(TOP).log
	cat $(@D)/$(TOP).vt.txt

# equivalence of a netlist and the RTL
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder down. Where the
# reference holds x (a read past the end of an array), golden_x is dont_care.
# The stages of synthesis guide the search for both netlists of a level. The
# checker reads no stage that names a black box it cannot find, and without
# them the top's proof ends undecided. Where synthesis timed the partition by
# its view, the stages hold no box, so the reference's box file is appended.
EQUIV_LIBERTY := $(shell echo $(SLOW_LIBERTY) | sed 's/ /, /g')

# The final netlist has its scan chains stitched: scan_en is held at 0, and
# scan_out leaves the reference and the netlist's ports, its nets staying.
# Fill and tap cells are not written to that netlist.
FINAL_JOB := 'constants: {scan_en: 0}'
DROP_SCAN_OUT := perl -0777 -i -pe 's/^(module\b[^;]*?)(?:,\s*scan_out\b(?=\s*\))|\bscan_out\s*,\s*)/$$1/s or die "no scan_out port\n"; s/^\s*output\s+(\[\d+:\d+\]\s*)?scan_out\s*;/ wire $$1scan_out;/m or die "no scan_out output\n"'

.PHONY: equiv-final equiv-final-$(PARTITION) equiv-final-$(TOP)

equiv: equiv-$(PARTITION) equiv-$(TOP)

equiv-final: equiv-final-$(PARTITION) equiv-final-$(TOP)

# target, level, netlist, folder, file lists, options of the reference, clocks,
# lines added to the job, command on the netlist's copy
define equivalence
$(1): $(3) $(BUILD)/$(2)/synth/$(2).v tools/equiv.yaml
	rm -rf $(4)
	mkdir -p $(4)/inputs
	$$(GATESYN) ref --top $(2) $$(addprefix --lib ,$$(SLOW_LIBERTY)) $(6) $$(addprefix -f ,$(5)) \
	  -o $(4)/inputs/reference.v --findings $(4)/inputs/findings.txt > $(4)/reference.log 2>&1 \
	  || { tail -20 $(4)/reference.log; exit 1; }
	cp $(3) $(4)/inputs/netlist.v
	$(9)
	cp -r $(BUILD)/$(2)/synth/stages $(4)/inputs/stages
	for stage in $(4)/inputs/stages/*.v; do \
	  grep -qF '(* blackbox *)' $$$$stage || cat $(4)/inputs/reference.v.boxes >> $$$$stage || exit 1; done
	sed -e 's|@TOP@|$(2)|' -e 's|@CLOCKS@|$(7)|' -e 's|@LIBERTY@|$$(EQUIV_LIBERTY)|' \
	  -e "s|@GOLDEN_X@|$$$$(grep -q '^x ' $(4)/inputs/findings.txt && echo dont_care || echo free)|" \
	  tools/equiv.yaml > $(4)/job.yaml
	printf '%s\n' $(8) >> $(4)/job.yaml
	cd $(4) && start=$$$$(date +%s) && { $$(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$$$?; }; \
	  grep -h Verdict eqcheck.out; echo "$(1): $$$$(( $$$$(date +%s) - start )) s"; exit $$$$status
endef

EQUIV_ROOT = $(shell realpath -m $(BUILD))
TOP_EQUIV_JOB := 'control_rule: off'
$(eval $(call equivalence,equiv-$(PARTITION),$(PARTITION),$(BUILD)/$(PARTITION)/synth/$(PARTITION).v,$(EQUIV_ROOT)/$(PARTITION)/equiv,$(PARTITION_LISTS),,core_clk,,))
$(eval $(call equivalence,equiv-$(TOP),$(TOP),$(BUILD)/$(TOP)/synth/$(TOP).v,$(EQUIV_ROOT)/$(TOP)/equiv,$(TOP_LISTS),--blackbox $(PARTITION),core_clk$(comma) reg_clk,$(TOP_EQUIV_JOB),))
$(eval $(call equivalence,equiv-final-$(PARTITION),$(PARTITION),$(BUILD)/$(PARTITION)/5_final.v,$(EQUIV_ROOT)/$(PARTITION)/equiv_final,$(PARTITION_LISTS),--remove-port scan_out,core_clk,$(FINAL_JOB),$$(DROP_SCAN_OUT) $(EQUIV_ROOT)/$(PARTITION)/equiv_final/inputs/netlist.v))
$(eval $(call equivalence,equiv-final-$(TOP),$(TOP),$(BUILD)/$(TOP)/5_final.v,$(EQUIV_ROOT)/$(TOP)/equiv_final,$(TOP_LISTS),--blackbox $(PARTITION) --remove-port scan_out,core_clk$(comma) reg_clk,$(FINAL_JOB) $(TOP_EQUIV_JOB),$$(DROP_SCAN_OUT) $(EQUIV_ROOT)/$(TOP)/equiv_final/inputs/netlist.v))

# The tree builder spends skew on setup unless it is bounded. The bound, in
# ps, leaves room for routing under the specification's 60 ps.
CTS_ARGS := -max_skew 50

# hooks of the layout stages
PRE_CTS_TCL := tools/estimates.tcl
PRE_GLOBAL_ROUTE_TCL := tools/estimates.tcl
ROUTED_REPAIR_TCL := tools/routed_repair.tcl

# gate-level simulation checks
include tools/sim.mk
