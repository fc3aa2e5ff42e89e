# Ingot-SSF block build
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all ci test lint bench mutants model early reset-x scan-flush scan-flush-negative own-check-faults signoff clean

all: place

include flow/flow.mk
-include flow/backend.mk

# Landing checks
# The parts run side by side, each with its own log in build/ci, and the
# checks of the placed block start when placement is done. Bench and mutants
# share ten threads while synthesis and the floorplan stages take up to four,
# and both end before global placement takes eight. The placed checks also
# wait for bench and mutants, which keeps the machine within fifteen threads
# when the placement is already up to date.
CI_PARTS = lint bench mutants place check-constraints-func check-constraints-shift check-floorplan early
CI_PLACED = check-constraints-func check-constraints-shift check-floorplan early
CI_CORES.bench = 4
CI_CORES.mutants = 6
CI_CORES.early = 7

.PHONY: $(addprefix ci-,$(CI_PARTS))

ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --output-sync=target -j $(words $(CI_PARTS)) $(addprefix ci-,$(CI_PARTS)) || exit 1; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "ci: parts"; \
	cat build/ci/times.txt; \
	printf '%-23s %3d min %02d s\n' total $$(( seconds / 60 )) $$(( seconds % 60 ))
	@if ls build/ci/*.failed > /dev/null 2>&1; then echo "ci: FAIL"; exit 1; fi
	@echo "ci: PASS"

# One part, with its result and minutes
# A part records its failure and returns success, so that the parts beside
# it still run. The part's own make gets -j1 to run its steps in turn, and
# it warns in the log that it leaves the jobserver.
define ci_part
start=$$(date +%s); \
if $(MAKE) --no-print-directory -j1 $(1) $(if $(CI_CORES.$(1)),SIGNOFF_CORES=$(CI_CORES.$(1))) > build/ci/$(1).log 2>&1; then \
  result=pass; \
else \
  result=FAIL; \
  touch build/ci/$(1).failed; \
  echo "ci: $(1) failed, end of build/ci/$(1).log:"; \
  tail -40 build/ci/$(1).log; \
fi; \
seconds=$$(( $$(date +%s) - start )); \
printf '%-18s %-4s %3d min %02d s\n' $(1) $$result $$(( seconds / 60 )) $$(( seconds % 60 )) | tee -a build/ci/times.txt
endef

$(addprefix ci-,$(filter-out $(CI_PLACED),$(CI_PARTS))): ci-%:
	@$(call ci_part,$*)

# A failed placement is not built again by each placed check
$(addprefix ci-,$(CI_PLACED)): ci-%: ci-place ci-bench ci-mutants
	@if [ -e build/ci/place.failed ]; then \
	  echo "not run, placement failed" > build/ci/$*.log; \
	  touch build/ci/$*.failed; \
	  printf '%-18s %s\n' $* "not run" | tee -a build/ci/times.txt; \
	else \
	  $(call ci_part,$*); \
	fi

test: ci

lint:
	bash scripts/lint.sh

# Cores for signoff, all of them unless set
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

bench:
	signoff run signoff/ssf.toml --only lock,design,bench,coverage $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run signoff/ssf.toml --only mutants $(SIGNOFF_JOBS) --out build/signoff/mutants

early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/ssf.toml -D flow=$(FLOW_BUILD) --early $(FLOW_BUILD)/3_place.odb $(SIGNOFF_JOBS) --out build/signoff/early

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
