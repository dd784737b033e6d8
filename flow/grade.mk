# Automotive grade: its negative test, and the standalone constraints for hand-off.
# Included from the Makefile.

.PHONY: grade-negative handoff-sdc handoff-check handoff-negative

# The stages that read the constraints read the grade through them
$(FLOW)/global_place.sum $(FLOW)/place.sum $(FLOW)/cts.sum $(FLOW)/cts_repair.sum \
  $(FLOW)/global_route.sum $(FLOW)/eco.sum $(FLOW)/vt_recover.sum: constraints/grade.tcl

# The grade must refuse every loosening value
grade-negative:
	tclsh tests/grade/loosen.tcl

# Standalone constraints for hand-off
# One SDC for each mode and corner, with the port delays resolved on the given database and
# parasitics. An empty HANDOFF_SPEF takes placement estimates instead. The default is the
# extraction that the routing ECO writes.
HANDOFF_ODB ?= $(FLOW)/final.odb
HANDOFF_SPEF ?= $(FLOW)/tmp/route.spef
# They go with the rest of the hand-off folder (build/handoff/ unless HANDOFF names another).
HANDOFF_SDC = $(HANDOFF)/sdc
HANDOFF_SDC_LOGS = $(HANDOFF)/logs
HANDOFF_MODES := func func_aged shift shift_aged

handoff-sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF)
	rm -rf $(HANDOFF_SDC) $(HANDOFF_SDC_LOGS)/sdc_*.log
	mkdir -p $(HANDOFF_SDC) $(HANDOFF_SDC_LOGS)
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do echo "$$mode $$corner"; done; done | \
	  xargs -P 4 -L 1 bash -c 'log=$(HANDOFF_SDC_LOGS)/sdc_$$0_$$1.log; \
	    MODE=$$0 CORNER=$$1 ODB=$(HANDOFF_ODB) SPEF="$(HANDOFF_SPEF)" OUT=$(HANDOFF_SDC) \
	    openroad -no_init -exit scripts/handoff_sdc.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }'
	grep -h "^handoff sdc" $(HANDOFF_SDC_LOGS)/sdc_*.log

# The standalone SDCs, written again, must time like the mode files, and the check must refuse a
# damaged one
handoff-check: handoff-sdc
	bash scripts/handoff_check.sh $(HANDOFF_SDC) $(HANDOFF_ODB) "$(HANDOFF_SPEF)" "$(HANDOFF_MODES)"

handoff-negative: handoff-sdc
	bash tests/grade/handoff_negative.sh $(HANDOFF_SDC) $(HANDOFF_ODB) "$(HANDOFF_SPEF)"
