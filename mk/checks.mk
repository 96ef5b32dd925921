# Own layout checks beside sign-off

# The layouts are read where the flow left them and never rebuilt from here, so they are no
# prerequisites. A missing one fails its check.
CHECKS ?= build/checks
CHECK_STAGE ?= 6_final
CHECK_BANK ?= $(BANK)/$(CHECK_STAGE)
CHECK_TOP ?= $(TOP)/$(CHECK_STAGE)

# Parasitics are each level's extracted SPEF. A SPEF named under $(CHECKS)/estimated/ is estimated
# from that level's placement instead, for a stage before routing. CHECK_PARASITICS=estimated does
# so for both levels.
CHECK_PARASITICS ?= extracted
ifeq ($(CHECK_PARASITICS),estimated)
CHECK_BANK_SPEF ?= $(CHECKS)/estimated/slc_bank.spef
CHECK_TOP_SPEF ?= $(CHECKS)/estimated/slc_top.spef
else
CHECK_BANK_SPEF ?= $(CHECK_BANK).spef
CHECK_TOP_SPEF ?= $(CHECK_TOP).spef
endif
ESTIMATED_SPEFS := $(filter $(CHECKS)/estimated/%,$(CHECK_BANK_SPEF) $(CHECK_TOP_SPEF))

# propagated, or ideal before the clock tree (which fails the timing and skew checks)
CHECK_CLOCK ?= propagated

# limits
# The share of unannotated nets only guards against a SPEF that does not match its netlist.
CLOCK_SKEW_MAX := 100
UNANNOTATED_MAX := 1

# corners
SRAM_LIBS := $(foreach macro,$(MACROS),$(SLOW_LIB_DIR)/$(macro).lib)
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
CORNER_LIBS_ss := $(SLOW_CELL_LIBS) $(SRAM_LIBS)
CORNER_LIBS_ff := $(FAST_CELL_LIBS) $(SRAM_LIBS)
FLAT_CORNERS := ss ff
FLAT_MODES := func shift
FLAT_FIGURES := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(CHECKS)/flat/$(corner)_$(mode).txt))

# estimated parasitics
$(CHECKS)/estimated/slc_bank.spef: export CHECK_DB = $(CHECK_BANK).odb
$(CHECKS)/estimated/slc_top.spef: export CHECK_DB = $(CHECK_TOP).odb
$(CHECKS)/estimated/%.spef: export CHECK_LIBS = $(CORNER_LIBS_ss)
$(CHECKS)/estimated/%.spef: export CHECK_SPEF = $@
$(CHECKS)/estimated/slc_bank.spef: FORCE
	$(call layout,flow/checks/estimate_spef.tcl,$(CHECKS)/estimated/slc_bank.log)
$(CHECKS)/estimated/slc_top.spef: FORCE
	$(call layout,flow/checks/estimate_spef.tcl,$(CHECKS)/estimated/slc_top.log)

# flat timing, one session a corner and mode
$(CHECKS)/flat/%.txt: export CHECK_CORNER = $(firstword $(subst _, ,$*))
$(CHECKS)/flat/%.txt: export CHECK_MODE = $(lastword $(subst _, ,$*))
$(CHECKS)/flat/%.txt: export CHECK_LIBS = $(CORNER_LIBS_$(firstword $(subst _, ,$*)))
$(CHECKS)/flat/%.txt: export CHECK_SDC = constraints/slc_top.$(lastword $(subst _, ,$*)).sdc
$(CHECKS)/flat/%.txt: export CHECK_TOP_NETLIST = $(CHECK_TOP).v
$(CHECKS)/flat/%.txt: export CHECK_BANK_NETLIST = $(CHECK_BANK).v
$(CHECKS)/flat/%.txt: export CHECK_TOP_SPEF := $(CHECK_TOP_SPEF)
$(CHECKS)/flat/%.txt: export CHECK_BANK_SPEF := $(CHECK_BANK_SPEF)
$(CHECKS)/flat/%.txt: export CHECK_CLOCK := $(CHECK_CLOCK)
$(CHECKS)/flat/%.txt: export CHECK_SRAMS = $(MACROS)
$(CHECKS)/flat/%.txt: export CHECK_FIGURES = $@
$(CHECKS)/flat/%.txt: export CHECK_REPORT = $(CHECKS)/flat/$*.rpt
$(CHECKS)/flat/%.txt: $(ESTIMATED_SPEFS) FORCE
	$(call layout,flow/checks/flat.tcl,$(CHECKS)/flat/$*.log)

.PHONY: check-flat-timing check-clock-skew
check-flat-timing: $(FLAT_FIGURES)
	python3 scripts/check_flat_timing.py $^ --corners $(FLAT_CORNERS) --modes $(FLAT_MODES) \
	    --unannotated-max $(UNANNOTATED_MAX) --table $(CHECKS)/flat_timing.txt

check-clock-skew: $(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat/$(corner)_func.txt)
	python3 scripts/check_clock_skew.py $^ --max $(CLOCK_SKEW_MAX) --report $(CHECKS)/clock_skew.txt

# SLVT share and the bank's area
.PHONY: check-slvt check-bank-area
check-slvt:
	@mkdir -p $(CHECKS)
	python3 scripts/check_slvt.py --level slc_bank $(CHECK_BANK).def $(BANK_FLOW)/config.tcl \
	    --level slc_top $(CHECK_TOP).def $(TOP_FLOW)/config.tcl | tee $(CHECKS)/slvt.txt

# The outline of the banks at the top is read from the abstract that the top's flow takes
# (TOP_BANK_VIEWS_FROM).
CHECK_BANK_LEF ?= $(TOP_BANK_LEF)

check-bank-area:
	@mkdir -p $(CHECKS)
	python3 scripts/check_bank_area.py --bank $(CHECK_BANK).def --bank-config $(BANK_FLOW)/config.tcl \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --top $(CHECK_TOP).def --bank-lef $(CHECK_BANK_LEF) \
	    --top-config $(TOP_FLOW)/config.tcl | tee $(CHECKS)/bank_area.txt

# static IR drop
# Power is that of the typical corner at one toggle rate for every net, with the estimated macro
# powers of the bank's sign-off limits. The bank is fed where the top's M7 straps, one of each net
# every 10.8 um, cross its M6 supply pins. The offsets give the first VDD strap's x in the bank's own
# frame, for a bank placed as drawn and for a mirrored one: the top's bank grid puts VDD 2.7 um right
# of the bank's middle (200.448 um) and VSS 2.7 um left of it.
IR_ACTIVITY := 0.15
IR_SUPPLY := 0.7
IR_BANK_FEED := M6 10.8 5.4 0.416
IR_BANK_FEED_OFFSETS := 8.748 3.348
IR_BUMP_SIZE := 2.0
IR_LIBS := $(TYPICAL_CELL_LIBS) $(SRAM_LIBS)
IR_MACRO_POWER = $(shell python3 scripts/check_ir.py macro-power signoff/slc_bank.limits.toml)

$(CHECKS)/ir/%/figures.txt: export CHECK_ACTIVITY = $(IR_ACTIVITY)
$(CHECKS)/ir/%/figures.txt: export CHECK_SUPPLY = $(IR_SUPPLY)
$(CHECKS)/ir/%/figures.txt: export CHECK_OUT = $(@D)

$(CHECKS)/ir/slc_bank/figures.txt: export CHECK_LIBS = $(IR_LIBS)
$(CHECKS)/ir/slc_bank/figures.txt: export CHECK_DB = $(CHECK_BANK).odb
$(CHECKS)/ir/slc_bank/figures.txt: export CHECK_SDC = $(BANK_SDC)
$(CHECKS)/ir/slc_bank/figures.txt: export CHECK_MACRO_POWER = $(IR_MACRO_POWER)
$(CHECKS)/ir/slc_bank/figures.txt: export CHECK_BLOCK_POWER =
$(CHECKS)/ir/slc_bank/figures.txt: export CHECK_FEED = $(IR_BANK_FEED)
$(CHECKS)/ir/slc_bank/figures.txt: export CHECK_FEED_OFFSETS = $(IR_BANK_FEED_OFFSETS)
$(CHECKS)/ir/slc_bank/figures.txt: FORCE
	$(call layout,flow/checks/ir.tcl,$(@D)/session.log)

# The top's settings are private, or the bank's session, which make runs first as a prerequisite,
# would take them on.
$(CHECKS)/ir/slc_top/figures.txt: private export CHECK_LIBS = $(IR_LIBS)
$(CHECKS)/ir/slc_top/figures.txt: private export CHECK_DB = $(CHECK_TOP).odb
$(CHECKS)/ir/slc_top/figures.txt: private export CHECK_SDC = $(TOP_SDC)
$(CHECKS)/ir/slc_top/figures.txt: private export CHECK_MACRO_POWER =
$(CHECKS)/ir/slc_top/figures.txt: private export CHECK_BLOCK_POWER = slc_bank $(CHECKS)/ir/slc_bank/figures.txt
$(CHECKS)/ir/slc_top/figures.txt: private export CHECK_SOURCES = $(CHECKS)/ir/slc_top/bumps
$(CHECKS)/ir/slc_top/figures.txt: $(CHECKS)/ir/slc_bank/figures.txt FORCE
	python3 scripts/check_ir.py sources signoff/slc_top.bumps.toml --out $(@D)/bumps --supply $(IR_SUPPLY) \
	    --size $(IR_BUMP_SIZE)
	$(call layout,flow/checks/ir.tcl,$(@D)/session.log)

.PHONY: check-ir
check-ir: $(CHECKS)/ir/slc_bank/figures.txt $(CHECKS)/ir/slc_top/figures.txt
	python3 scripts/check_ir.py judge --level slc_bank $(CHECKS)/ir/slc_bank/figures.txt signoff/slc_bank.limits.toml \
	    --level slc_top $(CHECKS)/ir/slc_top/figures.txt signoff/slc_top.limits.toml | tee $(CHECKS)/ir.txt

# all of them, each run even after one fails, with the flat sessions shared
LAYOUT_CHECKS := check-flat-timing check-clock-skew check-slvt check-bank-area check-ir
.PHONY: layout-checks check-layout-cases
layout-checks:
	$(MAKE) --no-print-directory -k $(LAYOUT_CHECKS)

# the checks on their bad inputs
check-layout-cases:
	python3 tests/test_layout_checks.py
