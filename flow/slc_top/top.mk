# slc_top: the slice, with the eight banks as hardened blocks

TOP ?= build/slc_top
TOP_FLOW := flow/slc_top
TOP_DESIGN := designs/slc_top.json
TOP_RTL = $(call design_files,$(TOP_DESIGN))
# The banks come in as blocks by their views, so their RTL stays out of the top's synthesis.
TOP_SYNTH_RTL = $(filter-out rtl/bank/%,$(TOP_RTL))
TOP_SDC := constraints/slc_top.func.sdc
TOP_MODE_SDCS := constraints/slc_top.func.sdc constraints/slc_top.shift.sdc

# bank views
# Until the bank's own abstract is written, a placeholder made from the bank port tables of the
# interface document and the bank's port budgets stands in for it.
TOP_VIEWS := $(TOP)/abstract
TOP_BANK_VIEWS := $(TOP_VIEWS)/slc_bank.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/slc_bank_$(corner).lib)
TOP_LIBS := $(SLOW_CELL_LIBS) $(TOP_VIEWS)/slc_bank_ss.lib
TOP_LAYOUT_INPUTS := $(filter-out %/image.tcl,$(wildcard $(FLOW_LIB)/*.tcl)) \
    $(TOP_FLOW)/config.tcl $(TOP_FLOW)/scan.tcl $(TOP_SDC) $(TOP_BANK_VIEWS)
TOP_KIT := $(TECH_LEF) $(CELL_LEFS) $(SLOW_CELL_LIBS)

$(TOP)/%: export FLOW_CONFIG = $(TOP_FLOW)/config.tcl
$(TOP)/%: export FLOW_DIR = $(TOP_FLOW)
$(TOP)/%: export BUILD_DIR = $(TOP)
$(TOP)/%: export SDC_FILE = $(TOP_SDC)
$(TOP)/%: export NETLIST = $(TOP)/synth.v
$(TOP)/%: export MACRO_LEFS = $(TOP_VIEWS)/slc_bank.lef
$(TOP)/%: export SLOW_LIBS = $(TOP_LIBS)

$(TOP)/abstract.stamp: doc/interface.rst $(TOP_FLOW)/bank_abstract.py FORCE
	$(call stamp,)

$(TOP_BANK_VIEWS) &: $(TOP)/abstract.stamp
	python3 $(TOP_FLOW)/bank_abstract.py --interface doc/interface.rst --out $(TOP_VIEWS)

# synthesis
$(TOP)/synth.stamp: $(TOP_SYNTH_RTL) $(TOP_SDC) $(TOP_FLOW)/config.tcl $(TOP_VIEWS)/slc_bank_ss.lib \
    tools/synth.tcl tools/synth_counts.py FORCE
	$(call stamp,$(TOP_LIBS))

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call synthesize,slc_top,$(TOP),$(TOP_SYNTH_RTL),$(TOP_SDC),$(TOP_FLOW)/config.tcl)

# layout
$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl FORCE
	$(call stamp,$(TOP_KIT))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/place.stamp: $(TOP)/2_floorplan.odb $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/place.tcl FORCE
	$(call stamp,$(TOP_KIT))

$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call layout,$(TOP_FLOW)/place.tcl,$(TOP)/place.log)

$(TOP)/groute.stamp: $(TOP)/3_place.odb $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/route.tcl FORCE
	$(call stamp,$(TOP_KIT))

$(TOP)/4_groute.odb: $(TOP)/groute.stamp
	$(call layout,$(TOP_FLOW)/route.tcl,$(TOP)/route.log)

.PHONY: views-top synth-top floorplan-top place-top groute-top
views-top: $(TOP_BANK_VIEWS)
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
groute-top: $(TOP)/4_groute.odb

# pictures and the spine channel's load
.PHONY: congestion-top image-top
congestion-top: $(TOP)/4_groute.odb
	python3 $(TOP_FLOW)/congestion_map.py --def $(TOP)/4_groute.def --lef $(TOP_VIEWS)/slc_bank.lef \
	    --guides $(TOP)/groute.guide --report $(TOP)/groute_congestion.rpt \
	    --png runs/slc_top_congestion.png --summary $(TOP)/spine_channel.txt

image-top: $(TOP)/3_place.odb
	IMAGE_DEF=$(TOP)/3_place.def IMAGE=runs/slc_top_place.png IMAGE_JUNCTION=runs/slc_top_junction.png \
	MACRO_LEFS=$(TOP_VIEWS)/slc_bank.lef QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP)/image.log 2>&1 || { tail $(TOP)/image.log; exit 1; }

# sign-off
# CI holds the synthesized netlist to the constraints; the placed run adds the taps.
.PHONY: front-top early-top early-top-placed
front-top: $(TOP_BANK_VIEWS)
	signoff run signoff/slc_top.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/slc_top.front

early-top: $(TOP)/synth.v $(TOP_MODE_SDCS)
	signoff run signoff/slc_top.toml --early $(TOP)/synth.v --out build/signoff/slc_top.early

early-top-placed: $(TOP)/3_place.odb $(TOP_MODE_SDCS)
	signoff run signoff/slc_top.toml --early $(TOP)/3_place.def --out build/signoff/slc_top.early_placed

CI_TARGETS += front-top early-top
