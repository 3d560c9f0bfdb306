KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
BACKEND_MEMORY_GB ?= 40
GDS_ALLOW_EMPTY ?= fake.*
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_MASTERS := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128 fakeram7_64x256
PARASITICS_CORNERS := SS TT FF

.PHONY: cts route eco final parasitics

cts: $(FLOW_BUILD)/7_cts.odb
route: $(FLOW_BUILD)/9_drt.odb $(FLOW_REPORTS)/8_grt_congestion.png $(FLOW_REPORTS)/8_grt_clock_detours.txt $(FLOW_REPORTS)/8_grt_cut_crossings.txt $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/timing_8_grt_$(mode).txt)
eco: $(FLOW_BUILD)/9_eco.odb
final: $(FLOW_BUILD)/final.gds $(FLOW_REPORTS)/final.png
parasitics: $(foreach corner,$(PARASITICS_CORNERS),$(FLOW_BUILD)/spef/final_$(corner).spef)

# Each stage runs under /usr/bin/time -v, and is stopped if its memory passes BACKEND_MEMORY_GB.
limited = $(PYTHON) flow/run_limited.py $(BACKEND_MEMORY_GB) $(FLOW_BUILD)/logs/$(1).memory /usr/bin/time -v

# clock trees and repair with propagated clocks, then the scan_clk tree and shift hold
$(FLOW_HASH)/7_cts: $(FLOW_BUILD)/6_dpl.odb flow/cts.tcl flow/padding.tcl flow/clock_tree.tcl flow/shift_mode.py flow/run_limited.py constraints/func.sdc constraints/shift.sdc $(FLOW_TIMER_LIBS) $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_BUILD)/7_cts.odb: $(FLOW_HASH)/7_cts
	$(call run,7_cts,$(call limited,7_cts) $(OPENROAD) flow/cts.tcl)
	$(call run,7_cts_shift,$(call limited,7_cts_shift) $(OPENROAD_PYTHON) flow/shift_mode.py $(FLOW_BUILD)/7_cts_tree.odb $@)

# each mode's constraints with the port budgets chosen on a stage's input database, for the stages that time
# every mode in one session
define mode_sdc_rule
$(FLOW_BUILD)/sdc/$(1)_$(2).sdc: $(FLOW_BUILD)/$(1).odb constraints/$(2).sdc flow/mode_sdc.tcl $(FLOW_TIMER_LIBS) $(FLOW_SETTINGS)
	$$(call run,sdc_$(1)_$(2),env MODE=$(2) MODE_ODB=$$< MODE_SDC=$$@ $(OPENROAD) flow/mode_sdc.tcl)
endef
$(foreach stage,7_cts 9_drt,$(foreach mode,$(FLOW_MODES),$(eval $(call mode_sdc_rule,$(stage),$(mode)))))

# global route, repair on its parasitics in every mode, antennas
$(FLOW_HASH)/8_grt: $(FLOW_BUILD)/7_cts.odb flow/global_route.tcl flow/padding.tcl flow/scenes.tcl flow/run_limited.py $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/sdc/7_cts_$(mode).sdc) $(FLOW_TIMER_LIBS) $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_BUILD)/8_grt.odb: $(FLOW_HASH)/8_grt
	$(call run,8_grt,$(call limited,8_grt) $(OPENROAD) flow/global_route.tcl)

$(FLOW_REPORTS)/8_grt_congestion.png: $(FLOW_BUILD)/8_grt.odb flow/congestion_png.py
	$(call run,8_grt_congestion,$(OPENROAD_PYTHON) flow/congestion_png.py $< $(FLOW_BUILD)/8_grt.segments $@)

# clock nets against their pins' half perimeters on the first route, whose segments the stage writes before repair
$(FLOW_REPORTS)/8_grt_clock_detours.txt: $(FLOW_BUILD)/8_grt.odb flow/clock_detours.py
	$(call run,8_grt_clock_detours,$(OPENROAD_PYTHON) flow/clock_detours.py $(FLOW_BUILD)/7_cts.odb $(FLOW_BUILD)/8_grt.segments $@)

# nets across the floorplan's cut lines on the first global route, whose guides the stage writes before repair
$(FLOW_REPORTS)/8_grt_cut_crossings.txt: $(FLOW_BUILD)/8_grt.odb flow/cut_crossings.py
	$(call run,8_grt_cut_crossings,$(OPENROAD_PYTHON) flow/cut_crossings.py $< $(FLOW_BUILD)/8_grt.guide $@)

# timing of each mode on the global route's parasitics
define route_timing_rule
$(FLOW_REPORTS)/timing_8_grt_$(1).txt: $(FLOW_BUILD)/8_grt.odb constraints/$(1).sdc flow/route_timing.py
	$$(call run,timing_8_grt_$(1),$(OPENROAD_PYTHON) flow/route_timing.py $$< $(FLOW_BUILD)/8_grt $(1) $$@)
endef
$(foreach mode,$(FLOW_MODES),$(eval $(call route_timing_rule,$(mode))))

# detailed route
$(FLOW_HASH)/9_drt: $(FLOW_BUILD)/8_grt.odb flow/detail_route.tcl flow/route_retry.tcl flow/run_limited.py $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_BUILD)/9_drt.odb: $(FLOW_HASH)/9_drt
	$(call run,9_drt,$(call limited,9_drt) $(OPENROAD) flow/detail_route.tcl)

# The last violations are repaired on the routed database, with parasitics extracted from its wires, and
# only the nets of new, moved or resized cells are routed again.
$(FLOW_HASH)/9_eco: $(FLOW_BUILD)/9_drt.odb flow/eco.tcl flow/padding.tcl flow/route_retry.tcl flow/net_names.tcl flow/scenes.tcl flow/run_limited.py $(foreach mode,$(FLOW_MODES),$(FLOW_BUILD)/sdc/9_drt_$(mode).sdc) $(FLOW_TIMER_LIBS) $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_BUILD)/9_eco.odb: $(FLOW_HASH)/9_eco
	$(call run,9_eco,$(call limited,9_eco) $(OPENROAD) flow/eco.tcl)

# final views and the stream
$(FLOW_HASH)/10_final: $(FLOW_BUILD)/9_eco.odb flow/final.tcl flow/net_names.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_BUILD)/final.odb: $(FLOW_HASH)/10_final
	$(call run,10_final,$(call limited,10_final) $(OPENROAD) flow/final.tcl)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb flow/stream_gds.py
	$(call run,10_stream,$(KLAYOUT_PYTHON) flow/stream_gds.py \
		--def $(FLOW_BUILD)/final.def --top aegaeon_fcp --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
			$(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef) \
		--gds $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
		--allow-empty '$(GDS_ALLOW_EMPTY)' $@)

$(FLOW_REPORTS)/final.png: $(FLOW_BUILD)/final.gds flow/layout_view.py
	$(call run,10_picture,$(KLAYOUT_PYTHON) flow/layout_view.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $@ 1600)

# extracted parasitics of the final database, one session for each corner
define parasitics_corner
$(FLOW_HASH)/11_spef_$(1): $(FLOW_BUILD)/final.odb flow/parasitics.tcl $(FLOW_TIMER_LIBS) $(FLOW_SETTINGS) FORCE
	$$(stamp)
$(FLOW_BUILD)/spef/final_$(1).spef: $(FLOW_HASH)/11_spef_$(1)
	$$(call run,11_spef_$(1),env PARASITICS_ODB=$(FLOW_BUILD)/final.odb PARASITICS_CORNER=$(1) PARASITICS_SOURCE=extract PARASITICS_SPEF=$$@ $(OPENROAD) flow/parasitics.tcl)
endef
$(foreach corner,$(PARASITICS_CORNERS),$(eval $(call parasitics_corner,$(corner))))
