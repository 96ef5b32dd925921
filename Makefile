# Larissa-SLC build: the bank partition's flow, checks and sign-off runs

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

.DEFAULT_GOAL := place-bank

THREADS ?= 8
export THREADS

include tools/tools.mk

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLAVOURS := R L SL
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,$(FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACROS := fakeram_256x128 fakeram7_64x256 fakeram7_256x32
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SLOW_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_CELL_LIBS := $(foreach flavour,$(FLAVOURS),\
    $(SLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib \
    $(SLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
    $(SLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
    $(SLOW_LIB_DIR)/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
    $(SLOW_LIB_DIR)/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz)
# The macros' Liberty comes last, because the first file read sets the time unit (ps).
SLOW_LIBS := $(SLOW_CELL_LIBS) $(foreach macro,$(MACROS),$(SLOW_LIB_DIR)/$(macro).lib)
SDC_HELPER_DIR := /opt/signoff
FLOW_LIB := flow/lib
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FLOW_LIB

# Each stage depends on a stamp that holds the hashes of its inputs. The stamp is rewritten only when
# one of them changes, so a stage is redone on a change of content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)' | sha256sum; } > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi
endef

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# bank
BANK ?= build/slc_bank
BANK_FLOW := flow/slc_bank
BANK_DESIGN := designs/slc_bank.json
BANK_RTL = $(call design_files,$(BANK_DESIGN))
BANK_SDC := constraints/slc_bank.func.sdc
BANK_LAYOUT_INPUTS := $(filter-out %/image.tcl,$(wildcard $(FLOW_LIB)/*.tcl)) $(BANK_FLOW)/config.tcl $(BANK_SDC) tools/layout_hooks.tcl
BANK_KIT := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS)

$(BANK)/%: export FLOW_CONFIG = $(BANK_FLOW)/config.tcl
$(BANK)/%: export FLOW_DIR = $(BANK_FLOW)
$(BANK)/%: export BUILD_DIR = $(BANK)
$(BANK)/%: export SDC_FILE = $(BANK_SDC)
$(BANK)/%: export NETLIST = $(BANK)/synth.v

$(BANK)/synth.stamp: $(BANK_RTL) $(BANK_SDC) $(BANK_FLOW)/config.tcl tools/synth.tcl tools/synth_counts.py FORCE
	$(call stamp,$(SLOW_LIBS))

$(BANK)/synth.v: $(BANK)/synth.stamp
	$(call synthesize,slc_bank,$(BANK),$(BANK_RTL),$(BANK_SDC),$(BANK_FLOW)/config.tcl)

$(BANK)/floorplan.stamp: $(BANK)/synth.v $(BANK_LAYOUT_INPUTS) $(BANK_FLOW)/floorplan.tcl $(BANK_FLOW)/pdn.tcl FORCE
	$(call stamp,$(BANK_KIT))

$(BANK)/2_floorplan.odb: $(BANK)/floorplan.stamp
	$(call layout,$(BANK_FLOW)/floorplan.tcl,$(BANK)/floorplan.log)

$(BANK)/place.stamp: $(BANK)/2_floorplan.odb $(BANK_LAYOUT_INPUTS) $(BANK_FLOW)/place.tcl FORCE
	$(call stamp,$(BANK_KIT))

$(BANK)/3_place.odb: $(BANK)/place.stamp
	$(call layout,$(BANK_FLOW)/place.tcl,$(BANK)/place.log)

.PHONY: synth-bank floorplan-bank place-bank clean-bank
synth-bank: $(BANK)/synth.v
floorplan-bank: $(BANK)/2_floorplan.odb
place-bank: $(BANK)/3_place.odb

clean-bank:
	rm -rf $(BANK) build/signoff/slc_bank.*

$(BANK)/3_place.v $(BANK)/3_place.def: $(BANK)/3_place.odb ;

$(BANK)/equiv.stamp: $(BANK)/3_place.v $(BANK_RTL) tools/equivalence.sh tools/drop_ports.py FORCE
	$(call stamp,$(SLOW_LIBS))

$(BANK)/equiv.pass: $(BANK)/equiv.stamp
	@rm -f $@
	$(call equivalence,slc_bank,$(BANK)/equiv,$(BANK)/3_place.v,$(BANK)/stages,$(BANK_RTL))
	touch $@

.PHONY: equiv-bank check-bank early-bank image-bank
equiv-bank: $(BANK)/equiv.pass

check-bank: $(BANK)/3_place.def
	python3 scripts/check_floorplan.py $(BANK)/3_place.def --config $(BANK_FLOW)/config.tcl \
	    --lef $(CELL_LEFS) $(MACRO_LEFS)

early-bank: $(BANK)/3_place.def
	signoff run signoff/slc_bank.toml -j $(THREADS) --early $(BANK)/3_place.def --out build/signoff/slc_bank.early

image-bank: $(BANK)/3_place.def
	IMAGE_DEF=$(BANK)/3_place.def IMAGE=runs/slc_bank_place.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(FLOW_LIB)/image.tcl > $(BANK)/image.log 2>&1 || { tail $(BANK)/image.log; exit 1; }

# corners
# The cells' Liberty of each corner, and the macros' one (typical) view in all of them.
MACRO_LIBS := $(filter-out $(SLOW_CELL_LIBS),$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS)) $(MACRO_LIBS)
BANK_CORNER_KIT := $(BANK_KIT) $(TYPICAL_LIBS) $(FAST_LIBS)

$(BANK)/%: export TYPICAL_LIBS := $(TYPICAL_LIBS)
$(BANK)/%: export FAST_LIBS := $(FAST_LIBS)

# clock tree, routing and the final layout
$(BANK)/cts.stamp: $(BANK)/3_place.odb $(BANK_LAYOUT_INPUTS) $(BANK_FLOW)/cts.tcl FORCE
	$(call stamp,$(BANK_CORNER_KIT))

$(BANK)/4_cts.odb: $(BANK)/cts.stamp
	$(call layout,$(BANK_FLOW)/cts.tcl,$(BANK)/cts.log)

$(BANK)/route.stamp: $(BANK)/4_cts.odb $(BANK_LAYOUT_INPUTS) $(BANK_FLOW)/route.tcl FORCE
	$(call stamp,$(BANK_CORNER_KIT))

$(BANK)/5_route.odb: $(BANK)/route.stamp
	$(call layout,$(BANK_FLOW)/route.tcl,$(BANK)/route.log)

$(BANK)/final.stamp: $(BANK)/5_route.odb $(BANK_LAYOUT_INPUTS) $(BANK_FLOW)/final.tcl FORCE
	$(call stamp,$(BANK_CORNER_KIT))

$(BANK)/6_final.odb: $(BANK)/final.stamp
	$(call layout,$(BANK_FLOW)/final.tcl,$(BANK)/final.log)

$(BANK)/6_final.def $(BANK)/6_final.v $(BANK)/6_final.spef $(BANK)/6_final.sdc: $(BANK)/6_final.odb ;

# GDS
PYTHON_EXE ?= python3
BANK_GDS_INPUTS := $(PLATFORM_DIR)/KLayout/asap7.lyt $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)

$(BANK)/gds.stamp: $(BANK)/6_final.def scripts/gds_merge.py FORCE
	$(call stamp,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BANK_GDS_INPUTS))

$(BANK)/6_final.gds: $(BANK)/gds.stamp
	$(PYTHON_EXE) scripts/gds_merge.py --def $(BANK)/6_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(filter %.gds,$(BANK_GDS_INPUTS)) \
	    --empty 'fakeram.*' --out $@ > $(BANK)/gds.log 2>&1 || { tail $(BANK)/gds.log; exit 1; }

# views for the top
# Each corner's timing model is written in a session with that corner alone. The early set comes from
# the clock tree stage, with wires estimated from the placement.
BANK_VIEW_NAMES := slc_bank.lef slc_bank.v slc_bank.sdc slc_bank.spef slc_bank_ss.lib slc_bank_tt.lib slc_bank_ff.lib

define bank_views
$(BANK)/$(1)/%: export VIEWS_STAGE = $(2)
$(BANK)/$(1)/%: export VIEWS_DIR = $(BANK)/$(1)

$(BANK)/$(1)/views.stamp: $(BANK)/$(2).odb $(BANK_LAYOUT_INPUTS) $(BANK_FLOW)/views.tcl $(BANK_FLOW)/abstract.tcl FORCE
	$$(call stamp,$(BANK_CORNER_KIT))

$(BANK)/$(1)/slc_bank_%.lib: export VIEWS_LIB = $$@
$(BANK)/$(1)/slc_bank_%.lib: $(BANK)/$(1)/views.stamp
	$$(call layout,$(BANK_FLOW)/views.tcl,$(BANK)/$(1)/views_$$*.log)

$(BANK)/$(1)/slc_bank.lef: $(BANK)/$(1)/views.stamp
	$$(call layout,$(BANK_FLOW)/abstract.tcl,$(BANK)/$(1)/abstract.log)

$(BANK)/$(1)/slc_bank.v $(BANK)/$(1)/slc_bank.sdc $(BANK)/$(1)/slc_bank.spef: $(BANK)/$(1)/slc_bank.lef ;
endef

$(eval $(call bank_views,views_cts,4_cts))
$(eval $(call bank_views,views,6_final))

$(BANK)/views_cts/READY: $(addprefix $(BANK)/views_cts/,$(BANK_VIEW_NAMES))
	echo "bank views from 4_cts, wires estimated from the placement" > $@

.PHONY: cts-bank route-bank final-bank gds-bank views-bank views-cts-bank image-final-bank
cts-bank: $(BANK)/4_cts.odb
route-bank: $(BANK)/5_route.odb
final-bank: $(BANK)/6_final.odb $(BANK)/6_final.gds
gds-bank: $(BANK)/6_final.gds
views-bank: $(addprefix $(BANK)/views/,$(BANK_VIEW_NAMES))
views-cts-bank: $(BANK)/views_cts/READY

image-final-bank: $(BANK)/6_final.def
	IMAGE_DEF=$(BANK)/6_final.def IMAGE=runs/slc_bank_final.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(FLOW_LIB)/image.tcl > $(BANK)/image.log 2>&1 || { tail $(BANK)/image.log; exit 1; }

# top level, once its flow exists
CI_TARGETS := front-bank place-bank equiv-bank early-bank check-bank check-floorplan-cases model-tests \
    check-layout-cases xcheck-bank xcheck-top xcheck-bad views-bank gds-bank scan-sim-bank scan-sim-bad-bank
-include flow/slc_top/top.mk

# own checks and simulations of the layouts
-include $(wildcard mk/*.mk)

# sign-off front end: lock, design, bench and mutants of each level
.PHONY: front-bank
front-bank:
	signoff run signoff/slc_bank.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/slc_bank.front

# Whole sign-off: every level from its sources to GDS, the bank's run before the top's, whose levels
# check reads it, then the project's own checks. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-bank
signoff-bank: $(BANK)/6_final.gds views-bank
	signoff run signoff/slc_bank.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/slc_bank

signoff:
	$(MAKE) --no-print-directory signoff-bank
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory -k layout-checks sim-checks

# own checks
.PHONY: check-floorplan-cases model-tests
check-floorplan-cases:
	python3 tests/test_check_floorplan.py

model-tests:
	python3 -m pytest -q model/tests

# protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model/murphi model

.PHONY: ci test
# Every target runs even after one fails, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	    echo "== $$target"; \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$target"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
test: ci
