# Ingot-SSF block build
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci test lint bench mutants model early reset-x scan-flush scan-flush-negative own-check-faults signoff clean

all: place

include flow/flow.mk
-include flow/backend.mk

# Landing checks
ci: lint bench mutants place check-constraints check-floorplan early

test: ci

lint:
	bash scripts/lint.sh

bench:
	signoff run signoff/ssf.toml --only lock,design,bench,coverage --out build/signoff/bench

mutants:
	signoff run signoff/ssf.toml --only mutants --out build/signoff/mutants

early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/ssf.toml -D flow=$(FLOW_BUILD) --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early

# Whole sign-off with the own checks, outside CI
# Every check runs even after one has failed. The target fails if an own
# check fails or the verdict is anything but SIGNOFF PASS.
OWN_CHECKS = check-clock reset-x scan-flush scan-flush-negative own-check-faults
signoff: finish views signoff/ssf_power.toml
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	signoff run signoff/ssf.toml -D flow=$(FLOW_BUILD) > build/signoff.log 2>&1; \
	tail -40 build/signoff.log; \
	grep -q '^SIGNOFF PASS' build/signoff.log || status=1; \
	exit $$status

# Protocol models, outside CI
model:
	$(MAKE) -f model/model.mk -f model/messages.mk model

reset-x:
	bash scripts/reset_x.sh

# Scan shift through every chain of the final netlist, and the same check on
# a copy with one chain broken, which must fail
scan-flush: $(FLOW_BUILD)/6_final.odb
	bash scripts/scan_flush.sh $(FLOW_BUILD)/views/ssf.v $(FLOW_BUILD)/scan_chains.txt

scan-flush-negative: $(FLOW_BUILD)/3_place.odb
	bash scripts/scan_flush.sh --negative $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/scan_chains.txt

# Clock groups and cell mix on copies of the clock-tree database with a
# planted fault each, which they must report
own-check-faults: $(FLOW_BUILD)/4_cts.odb
	bash scripts/own_check_faults.sh $(FLOW_BUILD)/4_cts.odb

clean:
	rm -rf build/*
