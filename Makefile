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

# top level, once its flow exists
CI_TARGETS := front-bank place-bank equiv-bank early-bank check-bank check-floorplan-cases model-tests
-include flow/slc_top/top.mk

# own checks and simulations of the layouts
-include $(wildcard mk/*.mk)

# sign-off front end: lock, design, bench and mutants of each level
.PHONY: front-bank
front-bank:
	signoff run signoff/slc_bank.toml -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/slc_bank.front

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
