# aegaeon_fcp build

SIGNOFF_CONFIG := signoff/aegaeon_fcp.toml
JOBS ?= 8

.PHONY: all test bench mutants coverage early floorplan-check picture clean

all: place

include flow/flow.mk
include model/Makefile.model
include checks/checks.mk
include checks/scan_shift/scan_shift.mk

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

# layout picture of the placed design, committed with the run records
picture: build/aegaeon_fcp/5_gpl.odb
	openroad -no_init -python -exit flow/layout_png.py build/aegaeon_fcp/5_gpl.odb runs/placed.png 600

clean:
	rm -rf build/aegaeon_fcp build/signoff
