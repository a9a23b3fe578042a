MODEL_DIR := build/model
MODEL_THREADS := 4
RUMUR_FLAGS := --deadlock-detection stuck --value-type int32_t --threads $(MODEL_THREADS) --colour off
MODEL_CFLAGS := -O2 -mcx16

# faulty rule number and the violation that it must show
MESSAGE_FAULTS := 1:read.after.write.broken 2:read.after.write.broken 3:write.after.read.broken|out.of.order 4:counted.against.another 5:no.read.outstanding
PIPELINE_FAULTS := 1:read.after.write.broken 4:counted.against.another

.PHONY: model model-faults

model: $(MODEL_DIR)/vlsu_messages.log $(MODEL_DIR)/vlsu_pipeline.log

$(MODEL_DIR)/%.log: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) -o $(MODEL_DIR)/$*.c $<
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	( time -p timeout 300 $(MODEL_DIR)/$* ) > $@.run 2>&1; \
	status=$$?; mv $@.run $@; grep -E "No error found|states,|^real" $@; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@; then \
	  echo "$*: model check failed, see $@"; rm -f $@.failed; mv $@ $@.failed; exit 1; fi

# Each variant must stop with its own violation. The violation text is
# matched loosely because the tool prints it with the line of the assertion.
model-faults:
	@mkdir -p $(MODEL_DIR)
	@status=0; \
	for model in vlsu_messages vlsu_pipeline; do \
	  if [ $$model = vlsu_messages ]; then faults="$(MESSAGE_FAULTS)"; else faults="$(PIPELINE_FAULTS)"; fi; \
	  for item in $$faults; do \
	    fault=$${item%%:*}; pattern=$${item#*:}; \
	    variant=$(MODEL_DIR)/$${model}_fault$$fault; \
	    sed "s/^  FAULT: 0;/  FAULT: $$fault;/" model/$$model.m > $$variant.m; \
	    rumur $(RUMUR_FLAGS) --quiet -o $$variant.c $$variant.m || exit 1; \
	    cc $(MODEL_CFLAGS) -o $$variant $$variant.c -lpthread || exit 1; \
	    timeout 300 $$variant > $$variant.log 2>&1; \
	    if grep -Eq "$$pattern" $$variant.log; then \
	      echo "$$model fault $$fault: violation found as expected"; \
	    else \
	      echo "$$model fault $$fault: expected violation '$$pattern' not found, see $$variant.log"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
