DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/aegaeon_fcp
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad -no_init -exit
OPENROAD_PYTHON ?= openroad -no_init -python -exit
YOSYS ?= yosys

export FLOW_BUILD
export FLOW_HOME
export SYNTH_FILES := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

FLOW_MODES := func shift capture
FLOW_SETTINGS := flow/settings.tcl
FLOW_HASH := $(FLOW_BUILD)/hash
FLOW_REPORTS := $(FLOW_BUILD)/reports

.PHONY: synth floorplan place ci-place FORCE

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/6_dpl.odb $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/timing_6_dpl_$(mode).txt) $(FLOW_REPORTS)/congestion.txt $(FLOW_REPORTS)/congestion_crossings.txt $(FLOW_REPORTS)/6_dpl_regions.txt
ci-place: $(FLOW_BUILD)/5_stitch.odb $(FLOW_REPORTS)/ci_endpoints.txt $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/timing_5_stitch_$(mode).txt)

# Stages wait on stamps that hold the hashes of their inputs. A stamp is rewritten only when a hash changes,
# so a stage runs again when the content of an input changes and not when only its time does.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each stage keeps its log and wall time, and shows the end of the log when it fails.
define run
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_REPORTS)
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { rm -f $@; tail -40 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_BUILD)/logs/$(1).time
endef

# run-time copies of the flop libraries for the timer
FLOW_TIMER_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(FLOW_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
$(FLOW_BUILD)/liberty/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/clock_gate_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) flow/clock_gate_liberty.py $< $@

# synthesis
$(FLOW_HASH)/1_synth: $(DESIGN_JSON) $(SYNTH_FILES) $(FLOW_TIMER_LIBS) flow/synth.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_BUILD)/synth.v: $(FLOW_HASH)/1_synth
	$(call run,1_synth,$(YOSYS) -c flow/synth.tcl)
	@ln -sf synth.v $(FLOW_BUILD)/1_synth.v

# floorplan, macros, pins and taps
$(FLOW_HASH)/2_floorplan: $(FLOW_BUILD)/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_HASH)/2_floorplan
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# power grid
$(FLOW_HASH)/3_pdn: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_BUILD)/3_pdn.odb: $(FLOW_HASH)/3_pdn
	$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

# scan flops
$(FLOW_HASH)/4_scan: $(FLOW_BUILD)/3_pdn.odb $(FLOW_BUILD)/synth.v flow/scan_swap.py $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_BUILD)/4_scan.odb: $(FLOW_HASH)/4_scan
	$(call run,4_scan,$(OPENROAD_PYTHON) flow/scan_swap.py $(FLOW_BUILD)/3_pdn.odb $@ $(FLOW_BUILD)/plain_scopes.txt $(FLOW_REPORTS)/scan_swap.txt)

# global placement, timing-driven unless PLACE_TIMING is 0
PLACE_TIMING ?= 1
export PLACE_TIMING
$(FLOW_BUILD)/place_mode: FORCE
	@mkdir -p $(@D)
	@echo "timing_driven $(PLACE_TIMING)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW_HASH)/5_gpl: $(FLOW_BUILD)/4_scan.odb $(FLOW_BUILD)/place_mode flow/global_place.tcl flow/load.tcl flow/padding.tcl constraints/func.sdc $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_BUILD)/5_gpl.odb: $(FLOW_HASH)/5_gpl
	$(call run,5_gpl,$(OPENROAD) flow/global_place.tcl)

# scan chains, stitched on the global placement so that every later stage and check sees them
$(FLOW_HASH)/5_stitch: $(FLOW_BUILD)/5_gpl.odb flow/scan_stitch.py $(DESIGN_JSON) $(SYNTH_FILES) FORCE
	$(stamp)
$(FLOW_BUILD)/5_stitch.odb: $(FLOW_HASH)/5_stitch
	$(call run,5_stitch,$(OPENROAD_PYTHON) flow/scan_stitch.py $(FLOW_BUILD)/5_gpl.odb $@ $(FLOW_REPORTS)/scan_stitch.txt)
$(FLOW_REPORTS)/scan_stitch.txt: $(FLOW_BUILD)/5_stitch.odb

# repair and detailed placement
$(FLOW_HASH)/6_dpl: $(FLOW_BUILD)/5_stitch.odb flow/detail_place.tcl flow/load.tcl flow/padding.tcl constraints/func.sdc $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_BUILD)/6_dpl.odb: $(FLOW_HASH)/6_dpl
	$(call run,6_dpl,$(OPENROAD) flow/detail_place.tcl)

# checks and timing of each mode
define mode_rules
$(FLOW_HASH)/ci_$(1): $(FLOW_BUILD)/5_stitch.odb constraints/$(1).sdc flow/ci_checks.tcl flow/load.tcl $(FLOW_SETTINGS) FORCE
	$$(stamp)
$(FLOW_REPORTS)/ci_$(1).txt: $(FLOW_HASH)/ci_$(1)
	$$(call run,ci_$(1),env MODE=$(1) $(OPENROAD) flow/ci_checks.tcl)

$(foreach stage,5_stitch 6_dpl,
$(FLOW_HASH)/timing_$(stage)_$(1): $(FLOW_BUILD)/$(stage).odb constraints/$(1).sdc flow/report_timing.tcl flow/load.tcl $(FLOW_SETTINGS) FORCE
	$$(stamp)
$(FLOW_REPORTS)/timing_$(stage)_$(1).txt: $(FLOW_HASH)/timing_$(stage)_$(1)
	$$(call run,timing_$(stage)_$(1),env MODE=$(1) STAGE=$(stage) $(OPENROAD) flow/report_timing.tcl)
)
endef
$(foreach mode,$(FLOW_MODES),$(eval $(call mode_rules,$(mode))))

# an endpoint may be left untimed by one mode only if another mode times it
$(FLOW_REPORTS)/ci_endpoints.txt: $(foreach mode,$(FLOW_MODES),$(FLOW_REPORTS)/ci_$(mode).txt) flow/ci_endpoints.py
	$(call run,ci_endpoints,$(PYTHON) flow/ci_endpoints.py $(FLOW_REPORTS) $(FLOW_MODES))

# congestion over the queue row and the device replay pair, and nets across the cut lines
$(FLOW_HASH)/congestion: $(FLOW_BUILD)/6_dpl.odb flow/congestion.tcl flow/load.tcl $(FLOW_SETTINGS) FORCE
	$(stamp)
$(FLOW_REPORTS)/congestion.txt: $(FLOW_HASH)/congestion
	$(call run,congestion,$(OPENROAD) flow/congestion.tcl)
$(FLOW_REPORTS)/congestion_crossings.txt: $(FLOW_REPORTS)/congestion.txt flow/cut_crossings.py
	$(call run,congestion_crossings,$(OPENROAD_PYTHON) flow/cut_crossings.py $(FLOW_BUILD)/6_dpl.odb $(FLOW_BUILD)/route.guide $@)

# placement density of each half and of the east band
$(FLOW_REPORTS)/%_regions.txt: $(FLOW_BUILD)/%.odb flow/region_density.py
	$(call run,$*_regions,$(OPENROAD_PYTHON) flow/region_density.py $< $@)

# Timing of the synthesized netlist with no wires, to judge an RTL change before placement.
.PHONY: netlist-timing
netlist-timing: $(FLOW_BUILD)/2_floorplan.odb flow/netlist_timing.tcl constraints/func.sdc
	$(call run,netlist_timing,$(OPENROAD) flow/netlist_timing.tcl)
	@cat $(FLOW_REPORTS)/netlist_timing.txt
