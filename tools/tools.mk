# Tool layer: the commands behind synthesis, layout, simulation and equivalence

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# synthesis
# $(call synthesize,TOP,OUT,RTL,SDC,CONFIG)
define synthesize
	@mkdir -p $(2)
	@echo "synthesis of $(1) into $(2)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) FLOW_CONFIG=$(5) \
	SYNTH_LIBS="$(SLOW_LIBS)" SDC_HELPER_DIR=$(SDC_HELPER_DIR) THREADS=$(THREADS) \
	    $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(2)/synth.log
	@python3 tools/synth_counts.py $(2)/synth_stat.txt $(2)/synth_counts.txt --config $(5)
endef

# layout
# $(call layout,SCRIPT,LOG)
define layout
	@mkdir -p $(dir $(2))
	@echo "layout: $(1), log $(2)"
	@LAYOUT_HOOKS=tools/layout_hooks.tcl EDIT_HOOKS=tools/edit_hooks.tcl $(PNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# equivalence
# $(call equivalence,TOP,FOLDER,NETLIST,STAGES,RTL)
define equivalence
	tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
endef
