# hand-off views of the final database

VIEWS_ODB ?= $(FLOW_BUILD)/final.odb
VIEWS_GDS ?= $(FLOW_BUILD)/final.gds
VIEWS_NETLIST ?= $(FLOW_BUILD)/final.v
VIEWS := $(FLOW_BUILD)/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift capture
# Tests on a placed database set these to placement and 0: no routing to extract and no tree to propagate.
VIEWS_PARASITICS ?= extract
VIEWS_TREE ?= 1
export VIEWS_ODB VIEWS_PARASITICS VIEWS_TREE

VIEWS_FILES := $(VIEWS)/aegaeon_fcp.gds $(VIEWS)/aegaeon_fcp.lef $(VIEWS)/aegaeon_fcp.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/spef/aegaeon_fcp_$(corner).spef $(VIEWS)/lib/aegaeon_fcp_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS)/sdc/$(mode).sdc)

.PHONY: views views-check views-check-negative

# The views never start the flow: the database, GDS and netlist must exist, and a stamp of their content
# decides what is built again. The last step shows that the database is unchanged.
views: $(VIEWS_FILES)
	@sha256sum --quiet -c $(VIEWS)/hash/sources || { echo "views: the sources changed while the views were built"; exit 1; }
	@echo "views: $(VIEWS)"

$(VIEWS)/hash/sources: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_NETLIST); do \
		test -f $$file || { echo "views: $$file is missing (make final)"; exit 1; }; done
	@sha256sum $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(VIEWS)/hash/settings: FORCE
	@mkdir -p $(@D)
	@echo "parasitics $(VIEWS_PARASITICS) tree $(VIEWS_TREE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stream and netlist, as the flow wrote them
$(VIEWS)/aegaeon_fcp.gds: $(VIEWS)/hash/sources
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@
$(VIEWS)/aegaeon_fcp.v: $(VIEWS)/hash/sources
	@mkdir -p $(@D)
	cp $(VIEWS_NETLIST) $@

# abstract
$(VIEWS)/aegaeon_fcp.lef: $(VIEWS)/hash/sources flow/views_lef.py
	@mkdir -p $(@D)
	$(call run,views_lef,$(OPENROAD_PYTHON) flow/views_lef.py $(VIEWS_ODB) $@)

# constraints: the modes as committed, and the model's copy without drivers
$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/sdc/model_func.sdc: constraints/func.sdc flow/views_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) flow/views_sdc.py $< $@

# One session for each corner, for the parasitics and again for the model.
define views_corner
$(VIEWS)/spef/aegaeon_fcp_$(1).spef: $(VIEWS)/hash/sources $(VIEWS)/hash/settings flow/parasitics.tcl $(FLOW_SETTINGS) $(FLOW_TIMER_LIBS)
	@mkdir -p $$(@D)
	$$(call run,views_spef_$(1),env PARASITICS_ODB=$(VIEWS_ODB) PARASITICS_CORNER=$(1) PARASITICS_SOURCE=$(VIEWS_PARASITICS) PARASITICS_SPEF=$$@ $(OPENROAD) flow/parasitics.tcl)

$(VIEWS)/lib/aegaeon_fcp_$(1).lib: $(VIEWS)/spef/aegaeon_fcp_$(1).spef $(VIEWS)/hash/settings $(VIEWS)/sdc/model_func.sdc flow/views_model.tcl $(FLOW_SETTINGS) $(FLOW_TIMER_LIBS)
	@mkdir -p $$(@D)
	$$(call run,views_lib_$(1),env VIEWS_CORNER=$(1) $(OPENROAD) flow/views_model.tcl)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# own checks of the views
VIEWS_CHECK := $(VIEWS)/check
# At the inputs the models gave the block's own slack within 0.01 ps on two placed databases, and a model
# written with the drivers moved it by up to 19.9 ps once the tree was built. At the outputs the models
# re-evaluate the driver's table with its load lumped, and read from 2.7 ps early to 12.9 ps late at SS.
VIEWS_MARGIN_PS ?= 3
VIEWS_OUTPUT_MARGIN_PS ?= 20
VIEWS_SUPPLIES := VDD VSS
VIEWS_KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEWS_RTL_LIBS := $(VIEWS_KIT_LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz $(VIEWS_KIT_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	$(VIEWS_KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(foreach master,$(MACRO_MASTERS),$(VIEWS_KIT_LIB)/$(master).lib)
VIEWS_PORT_SCRIPTS := checks/views/ports.py checks/views/rst_tables.py doc/interface.rst doc/integration.rst
VIEWS_TIMING_SCRIPTS := checks/views/timing.py checks/views/liberty.py

# ports of the RTL top, with the kit cells and macros it instantiates as black boxes
$(VIEWS_CHECK)/rtl_ports.txt: $(DESIGN_JSON) $(SYNTH_FILES)
	@mkdir -p $(@D)
	$(YOSYS) -q -p "read_liberty -lib $(VIEWS_RTL_LIBS); read_slang --ignore-assertions --top aegaeon_fcp $(SYNTH_FILES); tee -q -o $@.new portlist aegaeon_fcp"
	@mv $@.new $@

# the block's own port figures at each corner
define views_check_corner
$(VIEWS_CHECK)/timing_$(1).txt: $(VIEWS)/spef/aegaeon_fcp_$(1).spef $(VIEWS)/sdc/model_func.sdc checks/views/timing.tcl $(FLOW_SETTINGS) $(FLOW_TIMER_LIBS)
	@mkdir -p $$(@D)
	$$(call run,views_check_$(1),env VIEWS_CORNER=$(1) VIEWS_TIMING=$$@ $(OPENROAD) checks/views/timing.tcl)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_check_corner,$(corner))))

views_ports = $(OPENROAD_PYTHON) checks/views/ports.py $(1) $(VIEWS_CHECK)/rtl_ports.txt $(2) doc/integration.rst $(VIEWS_ODB) $(3)
views_timing = $(PYTHON) checks/views/timing.py --lib $(1) --figures $(VIEWS_CHECK)/timing_$(2).txt --sdc $(VIEWS)/sdc/model_func.sdc \
	--margin $(VIEWS_MARGIN_PS) --output-margin $(VIEWS_OUTPUT_MARGIN_PS) --supplies $(VIEWS_SUPPLIES) --config $(SIGNOFF_CONFIG) --report $(3)

views-check: $(VIEWS)/aegaeon_fcp.lef $(VIEWS_CHECK)/rtl_ports.txt $(VIEWS_PORT_SCRIPTS) $(VIEWS_TIMING_SCRIPTS) \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/lib/aegaeon_fcp_$(corner).lib $(VIEWS_CHECK)/timing_$(corner).txt)
	@status=0; \
	$(call views_ports,$(VIEWS)/aegaeon_fcp.lef,doc/interface.rst,$(VIEWS_CHECK)/ports.txt) || status=1; \
	for corner in $(VIEWS_CORNERS); do \
		$(call views_timing,$(VIEWS)/lib/aegaeon_fcp_$$corner.lib,$$corner,$(VIEWS_CHECK)/timing_$${corner}_report.txt) || status=1; \
	done; \
	exit $$status

# Broken copies in a fresh folder, each of which must fail on the fault put in it: a pin turned round in the
# abstract, a port row without its width in the interface table, a setup constraint moved by twice the margin,
# a port whose arcs are gone from the SS model, and an SS model written from the constraints with their drivers.
VIEWS_BROKEN := $(VIEWS_CHECK)/broken
views-check-negative: $(VIEWS)/aegaeon_fcp.lef $(VIEWS_CHECK)/rtl_ports.txt $(VIEWS_PORT_SCRIPTS) $(VIEWS_TIMING_SCRIPTS) \
		checks/views/break_views.py flow/views_model.tcl $(VIEWS)/lib/aegaeon_fcp_SS.lib $(VIEWS_CHECK)/timing_SS.txt
	@rm -rf $(VIEWS_BROKEN) && mkdir -p $(VIEWS_BROKEN)
	@$(PYTHON) checks/views/break_views.py lef_direction $(VIEWS)/aegaeon_fcp.lef $(VIEWS_BROKEN)/direction.lef dev_tx_ready
	@$(PYTHON) checks/views/break_views.py interface_width doc/interface.rst $(VIEWS_BROKEN)/interface.rst host_rx_data
	@$(PYTHON) checks/views/break_views.py lib_shift $(VIEWS)/lib/aegaeon_fcp_SS.lib $(VIEWS_BROKEN)/shifted.lib host_rx_valid $$(( 2 * $(VIEWS_MARGIN_PS) ))
	@$(PYTHON) checks/views/break_views.py lib_drop $(VIEWS)/lib/aegaeon_fcp_SS.lib $(VIEWS_BROKEN)/dropped.lib apb_pwrite
	$(call run,views_check_driven,env VIEWS_CORNER=SS VIEWS_MODEL_SDC=constraints/func.sdc VIEWS_MODEL=$(VIEWS_BROKEN)/driven.lib $(OPENROAD) flow/views_model.tcl)
	@status=0; \
	expect() { name=$$1; says=$$2; shift 2; \
		if "$$@" > $(VIEWS_BROKEN)/$$name.log 2>&1; then echo "views-check-negative: $$name passed"; status=1; \
		elif ! grep -q -- "$$says" $(VIEWS_BROKEN)/$$name.log; then echo "views-check-negative: $$name failed without '$$says'"; tail -5 $(VIEWS_BROKEN)/$$name.log; status=1; \
		else echo "views-check-negative: $$name failed: $$(grep -m 1 -- "$$says" $(VIEWS_BROKEN)/$$name.log)"; fi; }; \
	expect direction "dev_tx_ready: OUTPUT in the abstract, input in the RTL" \
		$(call views_ports,$(VIEWS_BROKEN)/direction.lef,doc/interface.rst,$(VIEWS_BROKEN)/direction.txt); \
	expect interface "unparsed row of the interface port table" \
		$(call views_ports,$(VIEWS)/aegaeon_fcp.lef,$(VIEWS_BROKEN)/interface.rst,$(VIEWS_BROKEN)/interface.txt); \
	expect shifted "host_rx_valid: setup slack" \
		$(call views_timing,$(VIEWS_BROKEN)/shifted.lib,SS,$(VIEWS_BROKEN)/shifted.txt); \
	expect dropped "apb_pwrite: no timing arc or constraint" \
		$(call views_timing,$(VIEWS_BROKEN)/dropped.lib,SS,$(VIEWS_BROKEN)/dropped.txt); \
	expect driven "ps apart" \
		$(call views_timing,$(VIEWS_BROKEN)/driven.lib,SS,$(VIEWS_BROKEN)/driven.txt); \
	exit $$status
