GATESYN ?= gatesyn
LAYPNR  ?= /usr/local/bin/laypnr
THREADS ?= 8

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF := $(ASAP7_DIR)/lef

# LIBRARIES FOR SYNTHESIS
# SS at 0.63 V and 100 C; LVT first, then RVT and SLVT.
vt_libs = $(foreach group,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
  OA_$(1)_SS_nldm_211120.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib,\
  $(ASAP7_LIB)/asap7sc7p5t_$(group))
SYNTH_CELL_LIBS := $(call vt_libs,LVT) $(call vt_libs,RVT) $(call vt_libs,SLVT)
fast_libs = $(subst _SS_,_FF_,$(1))
FAST_CELL_LIBS  := $(call fast_libs,$(SYNTH_CELL_LIBS))
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(SYNTH_CELL_LIBS))
SYNTH_LEFS      := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_EFFORT    ?= medium
SYNTH_FIGURES   ?=
SYNTH_PORT_MARGIN ?=

# Sign-off reads the RTL with Yosys and pairs registers by name, so the top's
# unpacked arrays take Yosys's names (row and bit, or a count over the whole
# array). The slice has no unpacked arrays and keeps the default, under which
# its signed-off netlist was built.
SYNTH_YOSYS_ARRAYS := faaborg_bin

# $(call synthesize,TOP,RTL,SDC,NETLIST,BLACKBOXES,MORE_LIBERTY)
define synthesize
	mkdir -p $(dir $(4))
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_BLACKBOX="$(5)" SYNTH_LIBERTY="$(SYNTH_CELL_LIBS) $(6)" SYNTH_LEF="$(SYNTH_LEFS)" \
	SYNTH_INCLUDE="" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FIGURES="$(SYNTH_FIGURES)" SYNTH_PORT_MARGIN=$(SYNTH_PORT_MARGIN) \
	SYNTH_ARRAYS=$(if $(filter $(1),$(SYNTH_YOSYS_ARRAYS)),bits,words) \
	$(GATESYN) tools/synth.tcl > $(basename $(4)).log 2>&1 || (tail -20 $(basename $(4)).log; exit 1)
	scripts/vt_mix.sh $(4)
endef

# LAYOUT
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, and scan flops and clock gates are placed by script.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*

# $(call layout,LEVEL,TARGETS)
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	  FLOW_VARIANT=base NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYPNR) \
	  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' ROUTED_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl \
	  -o $(CURDIR)/build/$(1)/orfs/results/asap7/$(1)/base/1_1_yosys_canonicalize.rtlil \
	  $(addprefix $(CURDIR)/,$(2))
endef

# Own Tcl on a saved database runs in the layout tool.
LAYOUT_SHELL := $(LAYPNR) -exit -no_init -threads $(THREADS)

# HAND-OFF VIEW NETLISTS
# The view netlist against the final netlist, register by register, with the
# SRAMs and slices compared at their pins. The checker wants its inputs one
# folder below its working folder, in the real path.
# $(call views_netlist_final,VIEW_NETLIST,FINAL_NETLIST,TOP,LIBERTY,DIR)
define views_netlist_final
	rm -rf $(5) && mkdir -p $(5)/in
	cp $(1) $(5)/in/view.v
	cp $(2) $(5)/in/final.v
	cd $$(realpath $(5)) && $(EQCHECK) in/final.v in/view.v --top $(3) $(addprefix --lib ,$(abspath $(4))) \
	  --paired --threads $(THREADS) --wall 900 --report equivalence.json > equivalence.log 2>&1; \
	  status=$$?; tail -6 equivalence.log | cut -c1-240; \
	  echo "equivalence exit status $$status"; exit $$status
endef
