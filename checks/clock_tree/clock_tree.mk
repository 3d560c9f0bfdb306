CLOCK_ODB ?= $(FLOW_BUILD)/7_cts.odb
CLOCK_CHECKS ?= build/checks/clock_tree
CLOCK_MODES := func shift capture
CLOCK_CORNERS := SS TT FF
CLOCK_LIMITS ?= --insertion 350 --skew 80 --slvt 28
# Extracted parasitics of a routed database, one file a corner, CORNER standing for SS, TT or FF.
CLOCK_SPEF ?=
export CLOCK_SPEF
CLOCK_SCRIPTS := checks/clock_tree/clock_tree.tcl checks/clock_tree/sinks.tcl flow/settings.tcl
clock_folder := $(CLOCK_CHECKS)/$(notdir $(basename $(CLOCK_ODB)))
clock_results := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(clock_folder)/$(mode)_$(corner).txt))

.PHONY: clock-check clock-check-negative

# One timer session for each mode and corner, so that no latency mixes corners. A session waits on its
# corner's parasitics when they are named, so that make extracts them first.
define clock_session
$(1)/$(2)_$(3).txt: $(4) constraints/$(2).sdc $(CLOCK_SCRIPTS) $(FLOW_TIMER_LIBS) $(subst CORNER,$(3),$(CLOCK_SPEF))
	@mkdir -p $$(@D)
	@echo "clock-check: $(2) $(3) on $(4)"
	@CLOCK_ODB=$(4) CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_RESULT=$$@ $(OPENROAD) checks/clock_tree/clock_tree.tcl > $(1)/$(2)_$(3).log 2>&1 || \
		{ rm -f $$@; tail -20 $(1)/$(2)_$(3).log; exit 1; }
endef
$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(eval $(call clock_session,$(clock_folder),$(mode),$(corner),$(CLOCK_ODB)))))

# insertion, skew and SLVT share
clock-check: $(clock_results) checks/clock_tree/clock_table.py
	$(PYTHON) checks/clock_tree/clock_table.py $(clock_folder)/table.txt $(clock_results) $(CLOCK_LIMITS)

# A copy of the database whose first sw_clk flop has twelve buffers ahead of its clock pin must fail, with that
# flop as the latest sw_clk sink, whatever the tree itself gives.
$(CLOCK_CHECKS)/delayed/delayed.odb: $(CLOCK_ODB) checks/clock_tree/delay_sink.tcl checks/clock_tree/sinks.tcl
	@mkdir -p $(@D)
	@CLOCK_ODB=$< CLOCK_DELAYED_ODB=$@ CLOCK_DELAYED_PIN=$(@D)/delayed_pin.txt $(OPENROAD) checks/clock_tree/delay_sink.tcl > $(@D)/delay_sink.log 2>&1 || \
		{ rm -f $@; tail -20 $(@D)/delay_sink.log; exit 1; }
$(eval $(call clock_session,$(CLOCK_CHECKS)/delayed,func,TT,$(CLOCK_CHECKS)/delayed/delayed.odb))

clock-check-negative: $(CLOCK_CHECKS)/delayed/func_TT.txt checks/clock_tree/clock_table.py
	@if $(PYTHON) checks/clock_tree/clock_table.py $(CLOCK_CHECKS)/delayed/table.txt $< $(CLOCK_LIMITS); then \
		echo "clock-check-negative: the delayed sink passed"; exit 1; fi
	@latest=$$(awk '$$2 == "sw" { print $$11 }' $<); delayed=$$(cat $(CLOCK_CHECKS)/delayed/delayed_pin.txt); \
	if [ -z "$$delayed" ] || [ "$$latest" != "$$delayed" ]; then \
		echo "clock-check-negative: the latest sw_clk sink is $$latest, not the delayed $$delayed"; exit 1; fi; \
	echo "clock-check-negative: the table failed, and the delayed $$delayed is the latest sw_clk sink"
