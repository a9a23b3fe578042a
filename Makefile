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

# layout: the slice through placement with its checks and views, equivalence of its netlist,
# then the top, whose synthesis reads the slice's slow view
ci-layout:
	$(MAKE) --no-print-directory place-slice check-floorplan check-floorplan-fault views-slice
	$(MAKE) --no-print-directory equiv-slice
	$(MAKE) --no-print-directory synth-top
	$(MAKE) --no-print-directory place-top

ci-early: early-slice
	signoff run signoff/pulpit_vlsu.toml --early build/flow/pulpit_vlsu/results/asap7/pulpit_vlsu/base/3_place.def --out $(CI_OUT)/top_early

ci:
	@passed=0; failed=0; \
	for step in ci-function ci-layout ci-early; do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
