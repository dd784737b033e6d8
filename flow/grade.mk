# Automotive grade: its negative test, and the standalone constraints for hand-off.
# Included from the Makefile.

.PHONY: grade-negative handoff-sdc handoff-check

# The stages that read the constraints read the grade through them
$(FLOW)/global_place.sum $(FLOW)/place.sum $(FLOW)/cts.sum $(FLOW)/cts_repair.sum \
  $(FLOW)/global_route.sum $(FLOW)/eco.sum: constraints/grade.tcl

# The grade must refuse every loosening value
grade-negative:
	tclsh tests/grade/loosen.tcl
