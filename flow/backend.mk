# Gokyo-PEA tile back end: clock tree, repair, routing, fill and GDS, then the checks on the
# routed database. Included from the Makefile; stages rerun on the same checksum lists.

STAGE_TIME = /usr/bin/time -f "$(@F) %e s" -a -o $(LOGS)/backend_times.log

.PHONY: cts cts_repair global_route route eco clock_reroute vt_recover finish backend backend-checks clock-layers clock-tree vt-share pin-order scan-crossings power-split backend-negative backend-images drc-full drc-full-negative

# Clock tree
$(FLOW)/cts.sum: $(FLOW)/place.odb $(SDC) flow/cts.tcl flow/clock_nets.tcl flow/kit.tcl FORCE
	$(checksum)

$(FLOW)/cts.odb: $(FLOW)/cts.sum
	$(STAGE_TIME) $(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -20 $(LOGS)/cts.log; exit 1; }
	grep -h "^clock tree: 64\|^clock arrival at SS, all\|^clock arrival at SS, SRAM" $(LOGS)/cts.log

cts: $(FLOW)/cts.odb

# Timing repair with the built tree
$(FLOW)/cts_repair.sum: $(FLOW)/cts.odb $(SDC) flow/cts_repair.tcl flow/scan_order.tcl flow/kit.tcl FORCE
	$(checksum)

$(FLOW)/cts_repair.odb: $(FLOW)/cts_repair.sum
	$(STAGE_TIME) $(OPENROAD) flow/cts_repair.tcl > $(LOGS)/cts_repair.log 2>&1 || { tail -20 $(LOGS)/cts_repair.log; exit 1; }
	grep -h "slack at\|setup tns" $(LOGS)/cts_repair.log | tail -4

cts_repair: $(FLOW)/cts_repair.odb

# Routing
$(FLOW)/global_route.sum: $(FLOW)/cts_repair.odb $(SDC) flow/global_route.tcl flow/clock_nets.tcl flow/kit.tcl FORCE
	$(checksum)

$(FLOW)/global_route.odb: $(FLOW)/global_route.sum
	$(STAGE_TIME) $(OPENROAD) flow/global_route.tcl > $(LOGS)/global_route.log 2>&1 || { tail -20 $(LOGS)/global_route.log; exit 1; }
	grep -h "^global route" $(LOGS)/global_route.log

global_route: $(FLOW)/global_route.odb

# The clock nets above the leaf level first, in two batches and a third for the nets that strayed
# below the clock layers, then every other net around them. The first batch writes the global
# route's guides, which the clock reroute and the ECOs read.
$(FLOW)/route.sum: $(FLOW)/global_route.odb flow/clock_route.tcl flow/route.tcl flow/wires.tcl flow/via_keepouts.tcl flow/clock_nets.tcl \
  constraints/grade.tcl flow/kit.tcl FORCE
	$(checksum)

$(FLOW)/route.odb $(FLOW)/tmp/global_route.guide &: $(FLOW)/route.sum
	@mkdir -p $(FLOW)/tmp
	for batch in 0 1 2; do \
	  input=$$([ $$batch = 0 ] && echo $(FLOW)/global_route.odb || echo $(FLOW)/clock_route_$$((batch - 1)).odb); \
	  BATCH=$$batch INPUT=$$input OUTPUT=$(FLOW)/clock_route_$$batch.odb GUIDES=$(FLOW)/tmp/global_route.guide \
	    /usr/bin/time -f "clock_route_$$batch.odb %e s" -a -o $(LOGS)/backend_times.log $(OPENROAD) flow/clock_route.tcl > $(LOGS)/clock_route_$$batch.log 2>&1 || \
	    { tail -20 $(LOGS)/clock_route_$$batch.log; exit 1; }; \
	  grep -h "^clock pre-route" $(LOGS)/clock_route_$$batch.log; \
	done
	$(STAGE_TIME) $(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1 || { tail -20 $(LOGS)/route.log; exit 1; }
	grep -h "^detailed route" $(LOGS)/route.log

route: $(FLOW)/route.odb

# Timing ECO on the routed database, in two rounds, each on the extraction of its input (the first
# round writes its own)
$(FLOW)/eco.sum: $(FLOW)/route.odb $(SDC) flow/extract.tcl flow/eco.tcl flow/via_keepouts.tcl flow/clock_nets.tcl \
  flow/kit.tcl FORCE
	$(checksum)

$(FLOW)/eco.odb $(FLOW)/tmp/route.spef &: $(FLOW)/eco.sum
	STAGE=route $(OPENROAD) flow/extract.tcl > $(LOGS)/extract.log 2>&1 || { tail -20 $(LOGS)/extract.log; exit 1; }
	ECO_ROUND=1 $(STAGE_TIME) $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_1.log 2>&1 || { tail -20 $(LOGS)/eco_1.log; exit 1; }
	grep -h "^round\|^eco" $(LOGS)/eco_1.log
	ECO_ROUND=2 $(STAGE_TIME) $(OPENROAD) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -20 $(LOGS)/eco.log; exit 1; }
	grep -h "^round\|^eco" $(LOGS)/eco.log

eco: $(FLOW)/eco.odb

# Clock nets above the leaf level that the routes moved below the clock layers, routed again alone,
# and the extraction of the result
# The router's violations in each rerouted net's region may not grow (each count in a session of
# its own).
REROUTE_REGIONS := $(FLOW)/reports/clock_reroute_regions.txt
$(FLOW)/clock_reroute.sum: $(FLOW)/eco.odb $(FLOW)/tmp/global_route.guide flow/clock_reroute.tcl flow/clock_reroute_check.tcl flow/extract.tcl flow/wires.tcl \
  flow/via_keepouts.tcl flow/clock_nets.tcl constraints/grade.tcl flow/kit.tcl FORCE
	$(checksum)

$(FLOW)/clock_reroute.odb $(FLOW)/tmp/clock_reroute.spef &: $(FLOW)/clock_reroute.sum
	@mkdir -p $(FLOW)/reports
	INPUT=$(FLOW)/eco.odb OUTPUT=$(FLOW)/clock_reroute.odb GUIDES=$(FLOW)/tmp/global_route.guide REGIONS=$(REROUTE_REGIONS) \
	  $(STAGE_TIME) $(OPENROAD) flow/clock_reroute.tcl > $(LOGS)/clock_reroute.log 2>&1 || { tail -20 $(LOGS)/clock_reroute.log; exit 1; }
	grep -h "^clock reroute" $(LOGS)/clock_reroute.log
	TAG=before DATABASE=$(FLOW)/eco.odb REGIONS=$(REROUTE_REGIONS) $(OPENROAD) flow/clock_reroute_check.tcl \
	  > $(LOGS)/clock_reroute_before.log 2>&1 || { tail -20 $(LOGS)/clock_reroute_before.log; rm -f $(FLOW)/clock_reroute.odb; exit 1; }
	grep -h "^clock reroute check" $(LOGS)/clock_reroute_before.log | tee $(FLOW)/reports/clock_reroute_before.txt
	TAG=after DATABASE=$(FLOW)/clock_reroute.odb REGIONS=$(REROUTE_REGIONS) BEFORE=$(FLOW)/reports/clock_reroute_before.txt $(OPENROAD) \
	  flow/clock_reroute_check.tcl > $(LOGS)/clock_reroute_after.log 2>&1 || { tail -20 $(LOGS)/clock_reroute_after.log; rm -f $(FLOW)/clock_reroute.odb; exit 1; }
	grep -h "^clock reroute check" $(LOGS)/clock_reroute_after.log
	STAGE=clock_reroute $(OPENROAD) flow/extract.tcl > $(LOGS)/extract_clock_reroute.log 2>&1 || \
	  { tail -20 $(LOGS)/extract_clock_reroute.log; exit 1; }

clock_reroute: $(FLOW)/clock_reroute.odb

# Threshold-voltage recovery on the routed database: cells one flavour slower where timing allows
$(FLOW)/vt_recover.sum: $(FLOW)/clock_reroute.odb $(FLOW)/tmp/clock_reroute.spef $(SDC) flow/vt_recover.tcl flow/clock_nets.tcl flow/kit.tcl FORCE
	$(checksum)

$(FLOW)/vt_recover.odb: $(FLOW)/vt_recover.sum
	$(STAGE_TIME) $(OPENROAD) flow/vt_recover.tcl > $(LOGS)/vt_recover.log 2>&1 || { tail -20 $(LOGS)/vt_recover.log; exit 1; }
	grep -h "^vt recovery: [^ps]" $(LOGS)/vt_recover.log

vt_recover: $(FLOW)/vt_recover.odb

# Fill, final database, netlist and GDS
$(FLOW)/finish.sum: $(FLOW)/vt_recover.odb flow/finish.tcl flow/stream_gds.py flow/kit.tcl FORCE
	$(checksum)

$(FLOW)/final.odb $(FLOW)/final.v $(FLOW)/final.gds &: $(FLOW)/finish.sum
	$(STAGE_TIME) $(OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -20 $(LOGS)/finish.log; exit 1; }
	grep -h "^wrote" $(LOGS)/finish.log

finish: $(FLOW)/final.gds

backend: finish backend-checks

# Checks on the routed database
# One target each, so that make -k runs every check after a miss.
backend-checks: clock-layers clock-tree vt-share pin-order scan-crossings

clock-layers: $(FLOW)/final.odb
	$(OPENROAD) scripts/clock_layers.tcl > $(LOGS)/clock_layers.log 2>&1 || { tail -3 $(LOGS)/clock_layers.log; exit 1; }
	grep -h "^clock layers" $(LOGS)/clock_layers.log

clock-tree: $(FLOW)/final.odb
	status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner REPORT=$(FLOW)/reports/clock_tree_$$corner.rpt $(OPENROAD) scripts/clock_tree_report.tcl \
	    > $(LOGS)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -h "^clock tree" $(LOGS)/clock_tree_$$corner.log || tail -3 $(LOGS)/clock_tree_$$corner.log; \
	done; exit $$status

vt-share: $(FLOW)/final.odb
	$(OPENROAD) scripts/vt_share.tcl > $(LOGS)/vt_share.log 2>&1 || { tail -3 $(LOGS)/vt_share.log; exit 1; }
	grep -h "^vt share" $(LOGS)/vt_share.log

pin-order: $(FLOW)/final.odb
	$(OPENROAD) scripts/pin_order.tcl > $(LOGS)/pin_order.log 2>&1 || { tail -3 $(LOGS)/pin_order.log; exit 1; }
	grep -h "^pin order" $(LOGS)/pin_order.log

scan-crossings: $(FLOW)/final.odb
	$(OPENROAD) scripts/scan_crossings.tcl > $(LOGS)/scan_crossings.log 2>&1 || { tail -3 $(LOGS)/scan_crossings.log; exit 1; }
	grep -h "^scan crossings" $(LOGS)/scan_crossings.log

# Power by group at SS on the workload activity of the sign-off record run, and leakage at SS, TT
# and FF; runs after make signoff, whose record run writes the activity
SIGNOFF_ACTIVITY := build/signoff/pea_tile/activity/activity.tcl

$(SIGNOFF_ACTIVITY):
	@echo "$@ is missing: the record run of make signoff writes it"; exit 1

power-split: $(FLOW)/final.odb $(FLOW)/tmp/clock_reroute.spef $(SIGNOFF_ACTIVITY)
	$(OPENROAD) scripts/power_split.tcl > $(LOGS)/power_split.log 2>&1 || { tail -3 $(LOGS)/power_split.log; exit 1; }
	grep -h "^power split" $(LOGS)/power_split.log

# Each check must refuse a bad input
backend-negative: $(FLOW)/final.odb
	bash tests/backend/negative.sh

# Whole-die DRC: the flow's deck on every 10 um window, against the rules that the sign-off
# record run (make signoff) counted as a stock block's; about 40 minutes at 14 jobs
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

drc-full: $(FLOW)/final.gds
	@mkdir -p $(LOGS)
	$(KLAYOUT_PYTHON) scripts/drc_full.py --gds $(FLOW)/final.gds --out build/drc_full \
	  --stock build/signoff/pea_tile --accept flow/drc_full.accept --jobs 14 > $(LOGS)/drc_full.log 2>&1 || { tail -30 $(LOGS)/drc_full.log; exit 1; }
	sed -n '/^markers:/,$$p' $(LOGS)/drc_full.log

drc-full-negative: $(FLOW)/final.gds
	KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) bash tests/backend/drc_full_negative.sh

# Pictures, drawn by the GUI on a virtual display
backend-images: $(FLOW)/global_route.odb $(FLOW)/final.odb
	VIEW=congestion xvfb-run -a $(OPENROAD) flow/images.tcl > $(LOGS)/images.log 2>&1 || { tail -20 $(LOGS)/images.log; exit 1; }
	VIEW=layout xvfb-run -a $(OPENROAD) flow/images.tcl >> $(LOGS)/images.log 2>&1 || { tail -20 $(LOGS)/images.log; exit 1; }
	VIEW=clock xvfb-run -a $(OPENROAD) flow/images.tcl >> $(LOGS)/images.log 2>&1 || { tail -20 $(LOGS)/images.log; exit 1; }
	grep -h "^wrote" $(LOGS)/images.log
