# aegaeon_fcp build

SIGNOFF_CONFIG := signoff/aegaeon_fcp.toml
JOBS ?= 8

.PHONY: all test bench mutants coverage early floorplan-check floorplan-check-negative picture routed-picture signoff clean

all: place

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include model/Makefile.model
include checks/checks.mk
include checks/scan_shift/scan_shift.mk
include checks/clock_tree/clock_tree.mk
include checks/internal_checks/internal_checks.mk
include checks/formal/formal.mk

test: bench

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

early: build/aegaeon_fcp/5_stitch.odb
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early build/aegaeon_fcp/5_stitch.odb --out build/signoff/early

floorplan-check: build/aegaeon_fcp/5_gpl.odb
	openroad -python -exit checks/floorplan_check.py build/aegaeon_fcp/5_gpl.odb

# the same check on a copy with one queue macro moved back onto the old spine, which must fail
floorplan-check-negative: build/aegaeon_fcp/5_gpl.odb
	openroad -python -exit checks/floorplan_negative.py build/aegaeon_fcp/5_gpl.odb

# layout picture of the placed design, committed with the run records
picture: build/aegaeon_fcp/5_gpl.odb
	openroad -no_init -python -exit flow/layout_png.py build/aegaeon_fcp/5_gpl.odb runs/placed.png 600

# layout picture of the final database after detailed routing and fill
routed-picture: build/aegaeon_fcp/final.odb
	openroad -no_init -python -exit flow/layout_png.py build/aegaeon_fcp/final.odb runs/routed.png 600

# Everything from a clean checkout to GDS and the final database's parasitics, then the sign-off command and the
# project's own checks on the final views side by side. Every step runs even after another fails (-k), and the
# target fails if any did. The two layout checks run one after the other, because their prerequisites recompute
# the stages' content stamps. The clock check reads each corner's extracted parasitics, and stops without them.
FINAL_NETLIST := build/aegaeon_fcp/final.v
FINAL_SPEF := build/aegaeon_fcp/spef/final_CORNER.spef
SIGNOFF_STEPS := signoff-command signoff-layout signoff-scan signoff-occ signoff-reset
.PHONY: $(SIGNOFF_STEPS)

signoff: final parasitics
	$(MAKE) -k -j $(words $(SIGNOFF_STEPS)) --output-sync=target $(SIGNOFF_STEPS)

# --record writes the run's main figures to runs/signoff.csv, which the record check of later runs compares with
signoff-command:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --record
signoff-layout:
	@status=0; \
	$(MAKE) floorplan-check || status=1; \
	$(MAKE) clock-check CLOCK_ODB=build/aegaeon_fcp/final.odb CLOCK_SPEF=$(FINAL_SPEF) || status=1; \
	exit $$status
signoff-scan:
	$(MAKE) scan-sim NETLIST=$(FINAL_NETLIST)
signoff-occ:
	$(MAKE) occ-sim NETLIST=$(FINAL_NETLIST)
signoff-reset:
	$(MAKE) reset-xsim NETLIST=$(FINAL_NETLIST)

clean:
	rm -rf build/aegaeon_fcp build/signoff
