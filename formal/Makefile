# Murphi models of the path-state rules and the state pipeline

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD := ../build/formal

MODELS := messages pipeline
FAULTS := pipeline_forward_written pipeline_forward_half

.PHONY: all fault clean
.DELETE_ON_ERROR:
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

fault: $(FAULTS:%=$(BUILD)/fault/%.found)

clean:
	rm -rf $(BUILD)

# verifiers
$(BUILD)/%.c: %.m
	mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection off --output $@ $<

# One thread keeps the search breadth first, so the counterexample is a shortest one.
$(BUILD)/fault/%.c: $(BUILD)/fault/%.m
	$(RUMUR) --quiet --threads 1 --deadlock-detection off --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that finds an error or is cut off by the time limit fails.
$(BUILD)/%.pass: $(BUILD)/%.run
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log || { sed -n '/error trace/,$$p' $(BUILD)/$*.log | head -n 200; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep 'states,.*rules fired' $(BUILD)/$*.log
	touch $@

# planted faults, kept out of the repository
$(BUILD)/fault/pipeline_forward_written.m: pipeline.m
	mkdir -p $(@D)
	sed 's/^\(      next\.updating\.from_written\[file\] :=\).*$$/\1 false;/' $< > $@
	! cmp -s $< $@

$(BUILD)/fault/pipeline_forward_half.m: pipeline.m
	mkdir -p $(@D)
	sed -e 's/s\.updating\.path = s\.matched\.path/Word(s.updating.path) = Word(s.matched.path)/' \
	    -e 's/s\.write_data\.path = s\.matched\.path/Word(s.write_data.path) = Word(s.matched.path)/' $< > $@
	! cmp -s $< $@

# A planted fault passes only when the model reports the stale read.
$(BUILD)/fault/%.found: $(BUILD)/fault/%.run
	timeout $(TIME_LIMIT) $< > $(BUILD)/fault/$*.log; test $$? -eq 1
	grep -q 'update reads a stale value' $(BUILD)/fault/$*.log
	@echo "$*: counterexample of $$(grep -c -e '^Startstate' -e '^Rule' $(BUILD)/fault/$*.log) states"
	touch $@
