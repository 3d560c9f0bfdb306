INTERNAL_CHECKS := build/checks/internal_checks
INTERNAL_DESIGN ?= design.json

.PHONY: internal-checks internal-checks-negative

# bound checkers over every run of the bench
internal-checks:
	checks/internal_checks/run.sh $(INTERNAL_CHECKS)/pass $(INTERNAL_DESIGN)

# broken copy of the RTL
# arguments: case, file, pattern, replacement, run, checker expected to stop it
define internal_negative
	@rm -rf $(INTERNAL_CHECKS)/$(1)
	@mkdir -p $(INTERNAL_CHECKS)/$(1)/src
	cp -R rtl $(INTERNAL_CHECKS)/$(1)/src/
	python3 checks/internal_checks/edit_copy.py $(INTERNAL_CHECKS)/$(1)/src/$(2) "$(3)" "$(4)"
	@if checks/internal_checks/run.sh $(INTERNAL_CHECKS)/$(1) $(INTERNAL_DESIGN) $(INTERNAL_CHECKS)/$(1)/src "$(5)" \
			> $(INTERNAL_CHECKS)/$(1)/run.log 2>&1; then \
		cat $(INTERNAL_CHECKS)/$(1)/run.log; echo "internal-checks-negative: $(1) passed"; exit 1; fi
	@cat $(INTERNAL_CHECKS)/$(1)/run.log
	@tail -1 $(INTERNAL_CHECKS)/$(1)/run.log | grep -qx "INTERNAL CHECKS FAIL $(subst +,,$(5))" || \
		{ echo "internal-checks-negative: $(1) failed without a verdict on its run"; exit 1; }
	@grep -q "stopped by the $(6) at" $(INTERNAL_CHECKS)/$(1)/run.log || \
		{ echo "internal-checks-negative: $(1) did not stop on the $(6)"; exit 1; }
	@echo "internal-checks-negative: $(1) stopped on the $(6)"
endef

# The idle count is cut from 32 cycles to 2, so a header 0 head can leave ahead of earlier responses.
# The second case reads bank 1 of every header queue in every cycle.
internal-checks-negative:
	$(call internal_negative,short_idle,rtl/msg_pack_window.sv,RSP_QUIET = 6'd[0-9]+;,RSP_QUIET = 6'd2;,+test=cache,snoop release check)
	$(call internal_negative,bank_read_stuck,rtl/msg_queue.sv,\.rd_en\(hdr_rd_en\[b\]\),.rd_en(b == 1 ? 1'b1 : hdr_rd_en[b]),+test=workload,bank read check)
