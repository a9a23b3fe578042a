include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk

.PHONY: help

help:
	@echo "targets: model sim synth place signoff views ci"
