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
# TOP_BANK_VIEWS_FROM picks the bank's views: placeholder (made here from the bank port tables of the
# interface document and the bank's port budgets), clock_tree (the bank's views after its clock tree)
# or routed (the routed bank's views, with its GDS).
TOP_BANK_VIEWS_FROM ?= routed
ifeq ($(TOP_BANK_VIEWS_FROM),placeholder)
TOP_VIEWS := $(TOP)/abstract
else ifeq ($(TOP_BANK_VIEWS_FROM),clock_tree)
TOP_VIEWS := $(BANK)/views_cts
else ifeq ($(TOP_BANK_VIEWS_FROM),routed)
TOP_VIEWS := $(BANK)/views
TOP_BANK_GDS := $(BANK)/6_final.gds
else
$(error TOP_BANK_VIEWS_FROM must be placeholder, clock_tree or routed)
endif
TOP_BANK_LEF := $(TOP_VIEWS)/slc_bank.lef
TOP_BANK_LIBS := $(foreach corner,ss tt ff,$(TOP_VIEWS)/slc_bank_$(corner).lib)
TOP_BANK_VIEWS := $(TOP_BANK_LEF) $(TOP_BANK_LIBS)
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
TOP_LIBS := $(SLOW_CELL_LIBS) $(TOP_VIEWS)/slc_bank_ss.lib
TOP_FAST_LIBS := $(FAST_CELL_LIBS) $(TOP_VIEWS)/slc_bank_ff.lib
TOP_LAYOUT_INPUTS := $(filter-out %/image.tcl,$(wildcard $(FLOW_LIB)/*.tcl)) \
    $(TOP_FLOW)/config.tcl $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/pins.tcl $(TOP_SDC) $(TOP)/views.stamp tools/layout_hooks.tcl
TOP_KIT := $(TECH_LEF) $(CELL_LEFS) $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS)

$(TOP)/%: export FLOW_CONFIG = $(TOP_FLOW)/config.tcl
$(TOP)/%: export FLOW_DIR = $(TOP_FLOW)
$(TOP)/%: export BUILD_DIR = $(TOP)
$(TOP)/%: export SDC_FILE = $(TOP_SDC)
$(TOP)/%: export NETLIST = $(TOP)/synth.v
$(TOP)/%: export MACRO_LEFS = $(TOP_BANK_LEF)
$(TOP)/%: export SLOW_LIBS = $(TOP_LIBS)
$(TOP)/%: export FAST_LIBS = $(TOP_FAST_LIBS)

# The bank's own views are read where its flow leaves them and are never made from here, so that no step
# of the top rebuilds the bank (and in the top's environment). A stamp of their contents ties the top's
# stages to them, and a missing view stops the top.
ifeq ($(TOP_BANK_VIEWS_FROM),placeholder)
$(TOP)/abstract.stamp: doc/interface.rst $(TOP_FLOW)/bank_abstract.py FORCE
	$(call stamp,)

$(TOP_BANK_VIEWS) &: $(TOP)/abstract.stamp
	python3 $(TOP_FLOW)/bank_abstract.py --interface doc/interface.rst --out $(TOP_VIEWS)

$(TOP)/views.stamp: $(TOP_BANK_VIEWS)
else
TOP_BANK_READY := $(if $(filter clock_tree,$(TOP_BANK_VIEWS_FROM)),$(TOP_VIEWS)/READY,$(TOP_BANK_GDS))
endif

$(TOP)/views.stamp: FORCE
	@for view in $(TOP_BANK_VIEWS) $(TOP_BANK_READY); do \
	    test -s $$view || { echo "the bank's view $$view is missing"; exit 1; }; done
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(TOP_BANK_VIEWS) $(TOP_BANK_GDS) > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

# synthesis
$(TOP)/synth.stamp: $(TOP_SYNTH_RTL) $(TOP_SDC) $(TOP_FLOW)/config.tcl $(TOP)/views.stamp \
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

$(TOP)/4_groute.odb: export ROUTE_FROM = 3_place
$(TOP)/4_groute.odb: export ROUTE_TO = 4_groute
$(TOP)/4_groute.odb: $(TOP)/groute.stamp
	$(call layout,$(TOP_FLOW)/route.tcl,$(TOP)/groute.log)

$(TOP)/cts.stamp: $(TOP)/3_place.odb $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/cts.tcl FORCE
	$(call stamp,$(TOP_KIT))

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call layout,$(TOP_FLOW)/cts.tcl,$(TOP)/cts.log)

$(TOP)/route.stamp: $(TOP)/4_cts.odb $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/route.tcl FORCE
	$(call stamp,$(TOP_KIT))

$(TOP)/5_route.odb: export ROUTE_FROM = 4_cts
$(TOP)/5_route.odb: export ROUTE_TO = 5_route
$(TOP)/5_route.odb: $(TOP)/route.stamp
	$(call layout,$(TOP_FLOW)/route.tcl,$(TOP)/route.log)

# clock pads for port registers, on the routed design
$(TOP)/eco.stamp: $(TOP)/5_route.odb $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/eco.tcl tools/edit_hooks.tcl FORCE
	$(call stamp,$(TOP_KIT))

$(TOP)/5_eco.odb: $(TOP)/eco.stamp
	$(call layout,$(TOP_FLOW)/eco.tcl,$(TOP)/eco.log)

$(TOP)/final.stamp: $(TOP)/5_eco.odb $(TOP_LAYOUT_INPUTS) $(TOP_FLOW)/final.tcl FORCE
	$(call stamp,$(TOP_KIT))

$(TOP)/6_final.odb: $(TOP)/final.stamp
	$(call layout,$(TOP_FLOW)/final.tcl,$(TOP)/final.log)

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb ;

.PHONY: views-top synth-top floorplan-top place-top groute-top cts-top route-top eco-top final-top
views-top: $(TOP)/views.stamp
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb
groute-top: $(TOP)/4_groute.odb
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_eco.odb
final-top: $(TOP)/6_final.odb

# GDS
# The layouts of the cells and of the routed bank fill in the DEF's instances.
TOP_GDS_CELLS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(TOP)/gds.stamp: $(TOP)/6_final.def $(TOP)/views.stamp scripts/gds_merge.py FORCE
	$(call stamp,$(TECH_LEF) $(CELL_LEFS) $(TOP_GDS_CELLS) $(PLATFORM_DIR)/KLayout/asap7.lyt)

$(TOP)/6_final.gds: $(TOP)/gds.stamp
	$(PYTHON_EXE) scripts/gds_merge.py --def $(TOP)/6_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_BANK_LEF) --gds $(TOP_GDS_CELLS) $(TOP_BANK_GDS) \
	    --out $@ > $(TOP)/gds.log 2>&1 || { tail $(TOP)/gds.log; exit 1; }

.PHONY: gds-top
gds-top: $(TOP)/6_final.gds

# pictures and the spine channel's load
.PHONY: congestion-top image-top image-final-top
congestion-top: $(TOP)/4_groute.odb
	python3 $(TOP_FLOW)/congestion_map.py --def $(TOP)/4_groute.def --lef $(TOP_BANK_LEF) \
	    --guides $(TOP)/groute.guide --report $(TOP)/groute_congestion.rpt \
	    --png runs/slc_top_congestion.png --summary $(TOP)/spine_channel.txt

image-top: $(TOP)/3_place.odb
	IMAGE_DEF=$(TOP)/3_place.def IMAGE=runs/slc_top_place.png IMAGE_JUNCTION=runs/slc_top_junction.png \
	MACRO_LEFS=$(TOP_BANK_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP)/image.log 2>&1 || { tail $(TOP)/image.log; exit 1; }

image-final-top: $(TOP)/6_final.def
	IMAGE_DEF=$(TOP)/6_final.def IMAGE=runs/slc_top_final.png IMAGE_JUNCTION=runs/slc_top_final_junction.png \
	IMAGE_SMALL=runs/slc_top_final_small.png MACRO_LEFS=$(TOP_BANK_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(TOP_FLOW)/image.tcl > $(TOP)/image.log 2>&1 || { tail $(TOP)/image.log; exit 1; }

# sign-off
# CI holds the synthesized netlist to the constraints; the placed run adds the taps.
.PHONY: front-top early-top early-top-placed
front-top: $(TOP)/views.stamp
	signoff run signoff/slc_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/slc_top.front

early-top: $(TOP)/synth.v $(TOP_MODE_SDCS)
	signoff run signoff/slc_top.toml --early $(TOP)/synth.v --out build/signoff/slc_top.early

early-top-placed: $(TOP)/3_place.odb $(TOP_MODE_SDCS)
	signoff run signoff/slc_top.toml --early $(TOP)/3_place.def --out build/signoff/slc_top.early_placed

# The whole run reads the GDS; between layouts the slack and electrical checks alone serve. Only one
# whole sign-off may run on the machine at a time.
.PHONY: signoff-top slack-top
signoff-top: $(TOP)/6_final.gds
	signoff run signoff/slc_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/slc_top

slack-top: $(TOP)/6_final.def
	signoff run signoff/slc_top.toml -j $(THREADS) --only slack,electrical --out build/signoff/top_slack

CI_TARGETS += front-top early-top

# equivalence of the routed top with its RTL, the banks compared at their pins
$(TOP)/equiv.stamp: $(TOP)/6_final.odb $(TOP_SYNTH_RTL) tools/equivalence.sh tools/drop_ports.py FORCE
	$(call stamp,$(TOP_LIBS))

$(TOP)/equiv.pass: export SLOW_LIBS = $(TOP_LIBS)
$(TOP)/equiv.pass: export EQUIV_RESET = rst_n
$(TOP)/equiv.pass: $(TOP)/equiv.stamp
	@rm -f $@
	$(call equivalence,slc_top,$(TOP)/equiv,$(TOP)/6_final.v,$(TOP)/stages,$(TOP_SYNTH_RTL))
	touch $@

.PHONY: equiv-top
equiv-top: $(TOP)/equiv.pass
