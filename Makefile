# Gokyo-PEA tile build
# Every stage reruns only when the content of its inputs changes: each keeps a checksum list of
# them (build/flow/*.sum), which is rewritten only when it differs.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
LOGS := $(FLOW)/logs
OPENROAD := openroad -no_init -threads 8 -exit
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk

RTL := $(sort $(wildcard rtl/*.v))
# The flow's stages read the aged functional mode alone; the shift modes are sign-off's.
SDC := constraints/func_aged.sdc constraints/functional.sdc constraints/environment.sdc
ORFS_RESULTS = $(FLOW)/orfs/results/asap7/pea_tile/base

define checksum
@mkdir -p $(@D)
@sha1sum $(filter-out FORCE,$^) > $@.new
@echo "$(1)" >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# CI places by wire length alone; the full flow is timing-driven
export PLACE_TIMING_DRIVEN ?= 1

.PHONY: all synth floorplan pdn global_place place early check check-negative ci clean reset-check scan-check scan-negative signoff place-image FORCE

all: place

# Synthesis (ORFS, WC corner)
$(FLOW)/synth.sum: $(RTL) flow/config.mk FORCE
	$(checksum)

$(FLOW)/results/1_synth.v: $(FLOW)/synth.sum
	@mkdir -p $(LOGS) $(@D)
	rm -rf $(FLOW)/orfs/*/asap7/pea_tile/base
	$(ORFS) synth 2>&1 > $(LOGS)/synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	awk '/design hierarchy/ { found = 1 } found && $$3 == "pea_tile" { print "synthesized cells: " $$1; exit }' \
	  $(FLOW)/orfs/reports/asap7/pea_tile/base/synth_stat.txt

synth: $(FLOW)/results/1_synth.v

# Floorplan, power grid and placement (own Tcl on OpenROAD)
$(FLOW)/floorplan.sum: $(FLOW)/results/1_synth.v flow/floorplan.tcl flow/kit.tcl FORCE
	$(checksum)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -20 $(LOGS)/floorplan.log; exit 1; }

floorplan: $(FLOW)/floorplan.odb

$(FLOW)/pdn.sum: $(FLOW)/floorplan.odb flow/pdn.tcl flow/kit.tcl FORCE
	$(checksum)

$(FLOW)/pdn.odb: $(FLOW)/pdn.sum
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -20 $(LOGS)/pdn.log; exit 1; }

pdn: $(FLOW)/pdn.odb

$(FLOW)/global_place.sum: $(FLOW)/pdn.odb $(SDC) flow/global_place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
  flow/fanout_tree.tcl flow/kit.tcl FORCE
	$(call checksum,PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN))

$(FLOW)/global_place.odb: $(FLOW)/global_place.sum
	$(OPENROAD) flow/global_place.tcl > $(LOGS)/global_place.log 2>&1 || { tail -20 $(LOGS)/global_place.log; exit 1; }

global_place: $(FLOW)/global_place.odb

$(FLOW)/place.sum: $(FLOW)/global_place.odb $(SDC) flow/place.tcl flow/kit.tcl FORCE
	$(checksum)

$(FLOW)/place.odb: $(FLOW)/place.sum
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -20 $(LOGS)/place.log; exit 1; }
	grep -h "^placed timing" $(LOGS)/place.log

place: $(FLOW)/place.odb

# Checks before routing
early: $(FLOW)/global_place.odb
	signoff run signoff/pea_tile.toml --early $< --out build/signoff/early

check: $(FLOW)/global_place.odb
	PLACED_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || \
	  { grep -E "^FAIL|^Error" $(LOGS)/check_floorplan.log; exit 1; }
	grep -h "^floorplan check" $(LOGS)/check_floorplan.log

check-negative: $(FLOW)/global_place.odb
	bash tests/flow/run_negative.sh

ci: export PLACE_TIMING_DRIVEN := 0
ci:
	python3 model/test_model.py
	signoff run signoff/pea_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) eco1-sources
	python3 build/eco1/src/model/test_model.py
	signoff run signoff/pea_tile_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco1
	bash eco/eco1/bench_on_release.sh
	bash eco/eco1/shift_assertion_negative.sh
	$(MAKE) eco1-reset-check
	$(MAKE) eco2-sources
	python3 build/eco2/src/model/test_model.py
	signoff run signoff/pea_tile_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco2
	$(MAKE) eco2-bench-on-release
	$(MAKE) eco2-reset-check
	$(MAKE) reset-check
	$(MAKE) global_place
	$(MAKE) early
	$(MAKE) check
	$(MAKE) check-negative

# Four-state reset check, and the same check on a copy of the RTL with a reset removed
reset-check:
	bash scripts/reset_xcheck.sh
	bash scripts/reset_xcheck_negative.sh

# Scan shift through every chain of the final netlist, and the same on broken copies
scan-check: $(FLOW)/final.v
	bash scripts/scan_shift.sh $(FLOW)/final.v

scan-negative: $(FLOW)/final.v
	bash scripts/scan_shift_negative.sh $(FLOW)/final.v

# Picture of the placed layout
place-image: $(FLOW)/place.odb
	xvfb-run -a $(OPENROAD) flow/place_image.tcl > $(LOGS)/place_image.log 2>&1 || { tail -20 $(LOGS)/place_image.log; exit 1; }
	grep -h "^wrote" $(LOGS)/place_image.log

include flow/backend.mk
include flow/grade.mk
include flow/handoff.mk
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk

# Sign-off: every level from a clean checkout to GDS, the command, then the project's own scripts
# The project's own scripts run even when the command finds a miss; the target fails if either does.
# Release 1.2 first, then the release 1.3 ECO on its database, then the release 1.4 ECO on 1.3's.
signoff: $(FLOW)/final.gds
	mkdir -p build/signoff
	status=0; \
	signoff run signoff/pea_tile.toml --record --out build/signoff/pea_tile > build/signoff/pea_tile.log 2>&1 || status=1; \
	tail -n 1 build/signoff/pea_tile.log; \
	$(MAKE) -k backend-checks backend-negative reset-check scan-check scan-negative power-split || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	$(MAKE) -k eco1-checks || status=1; \
	$(MAKE) eco2-signoff || status=1; \
	$(MAKE) -k eco2-checks || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW)
