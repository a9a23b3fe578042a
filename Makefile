include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include tb/tb.mk
-include model/model.mk
-include scripts/scripts.mk

.DEFAULT_GOAL := help
.PHONY: help ci ci-function ci-layout ci-early

help:
	@echo "targets: model sim synth-slice synth-top place-slice place-top equiv-slice check-floorplan ci"

CI_OUT := build/ci

# function: lock, design, bench, coverage and mutants at both levels
ci-function:
	signoff lock
	signoff run signoff/vlsu_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/slice_function
	signoff run signoff/pulpit_vlsu.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/top_function

# layout: the main partition, the slice, through placement with its checks and the equivalence
# of its placed netlist; the top is synthesized with the slice as a black box, since its views
# come from the routed slice, which CI does not build
ci-layout:
	$(MAKE) --no-print-directory place-slice check-floorplan check-floorplan-fault
	$(MAKE) --no-print-directory equiv-slice
	$(MAKE) --no-print-directory synth-top SLICE_LIB=

ci-early: early-slice
	signoff run signoff/pulpit_vlsu.toml --early build/synth/pulpit_vlsu/synth.v --out $(CI_OUT)/top_early

ci:
	@passed=0; failed=0; \
	for step in ci-function ci-layout ci-early; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
