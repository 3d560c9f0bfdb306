FLOW_BUILD ?= build/aegaeon_fcp
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_stitch.txt
SCAN_CHECKS := build/checks/scan_shift
SCAN_BROKEN_CHAIN ?= 5
scan_netlist = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(SCAN_CHECKS)/6_dpl.v)

.PHONY: scan-netlist scan-sim scan-sim-negative

# gate netlist of the stitched design
scan-netlist: $(SCAN_CHECKS)/6_dpl.v
$(SCAN_CHECKS)/6_dpl.v: $(FLOW_BUILD)/6_dpl.odb checks/scan_shift/write_netlist.tcl
	@mkdir -p $(@D)
	SCAN_ODB=$< SCAN_NETLIST=$@ openroad -no_init -exit checks/scan_shift/write_netlist.tcl > $(SCAN_CHECKS)/write_netlist.log 2>&1 || \
		{ rm -f $@; tail -20 $(SCAN_CHECKS)/write_netlist.log; exit 1; }

# shift a pattern through every chain
scan-sim: $(scan_netlist)
	checks/scan_shift/run.sh $(scan_netlist) $(SCAN_REPORT) $(SCAN_CHECKS)/pass

# A netlist with one flop cut out of a chain must fail on that chain and no other.
scan-sim-negative: $(scan_netlist)
	@mkdir -p $(SCAN_CHECKS)/broken
	python3 checks/scan_shift/break_chain.py $(scan_netlist) $(SCAN_CHECKS)/broken/netlist.v $(SCAN_BROKEN_CHAIN)
	@if checks/scan_shift/run.sh $(SCAN_CHECKS)/broken/netlist.v $(SCAN_REPORT) $(SCAN_CHECKS)/broken > $(SCAN_CHECKS)/broken/run.log 2>&1; then \
		cat $(SCAN_CHECKS)/broken/run.log; echo "scan-sim-negative: the broken netlist passed"; exit 1; fi
	@cat $(SCAN_CHECKS)/broken/run.log
	@tail -1 $(SCAN_CHECKS)/broken/run.log | grep -qx "SCAN FAIL" || \
		{ echo "scan-sim-negative: the run failed without a result"; exit 1; }
	@failed=$$(grep -E "^chain [0-9]+ .* FAIL" $(SCAN_CHECKS)/broken/run.log | awk '{print $$2}' | tr '\n' ' '); \
	if [ "$$failed" != "$(SCAN_BROKEN_CHAIN) " ]; then \
		echo "scan-sim-negative: chain $(SCAN_BROKEN_CHAIN) was cut, failed chains: $$failed"; exit 1; fi
	@echo "scan-sim-negative: the cut in chain $(SCAN_BROKEN_CHAIN) was caught"
