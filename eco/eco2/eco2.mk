# Release 1.4: the core-reset ECO on release 1.3's final database, built under build/eco2/.
# Included from the Makefile after eco/eco1/eco1.mk. The patched sources are copies; release 1.2's
# files stay as they are. Steps 3 and on are release 1.3's scripts with ECO=eco2.

ECO2 := build/eco2
ECO2_FLOW := $(ECO2)/flow
ECO2_LOGS := $(ECO2_FLOW)/logs
ECO2_TIME = /usr/bin/time -f "$(@F) %e s" -a -o $(ECO2_LOGS)/eco2_times.log

.PHONY: eco2 eco2-sources eco2-synth eco2-signoff

# Patched copies of the RTL, bench, model and cases
$(ECO2)/sources.sum: eco/eco2/sources.sh eco/eco1/rtl.patch eco/eco1/tests.patch eco/eco2/rtl.patch eco/eco2/tests.patch \
  $(RTL) tb/pea_tile_tb.sv $(wildcard model/*.py) FORCE
	$(checksum)

$(ECO2)/src/done: $(ECO2)/sources.sum
	bash eco/eco2/sources.sh > $(ECO2)/sources.log 2>&1 || { tail -20 $(ECO2)/sources.log; exit 1; }
	touch $@

eco2-sources: $(ECO2)/src/done

# Synthesis of the patched RTL with release 1.2's settings, for the equivalence check
$(ECO2)/synth.sum: $(ECO2)/sources.sum flow/config.mk FORCE
	$(checksum)

$(ECO2)/synth/1_synth.v: $(ECO2)/synth.sum $(ECO2)/src/done
	@mkdir -p $(@D)
	rm -rf $(ECO2)/orfs
	$(ORFS) WORK_HOME=$(ECO2)/orfs VERILOG_FILES="$$(ls $(ECO2)/src/rtl/*.v | sort | tr '\n' ' ')" synth \
	  > $(ECO2)/synth/synth.log 2>&1 || { tail -20 $(ECO2)/synth/synth.log; exit 1; }
	cp $(ECO2)/orfs/results/asap7/pea_tile/base/1_2_yosys.v $@

eco2-synth: $(ECO2)/synth/1_synth.v

# Insertion, legalization and routing of the changed nets. The global route starts from the guides
# of the round that release 1.3's repair ended with.
$(ECO2_FLOW)/insert.sum: $(ECO1_FLOW)/final.odb $(ECO1_FLOW)/tmp/repair.guide eco/eco2/insert.tcl flow/kit.tcl flow/via_keepouts.tcl FORCE
	$(checksum)

$(ECO2_FLOW)/route.odb: $(ECO2_FLOW)/insert.sum
	@mkdir -p $(ECO2_LOGS) $(ECO2_FLOW)/reports $(ECO2_FLOW)/tmp
	START_GUIDE=$(ECO1_FLOW)/tmp/repair.guide $(ECO2_TIME) $(OPENROAD) eco/eco2/insert.tcl > $(ECO2_LOGS)/insert.log 2>&1 || \
	  { tail -20 $(ECO2_LOGS)/insert.log; exit 1; }
	grep -h "^ECO insert\|^ECO route" $(ECO2_LOGS)/insert.log

# Timing repair in rounds, as in release 1.3
$(ECO2_FLOW)/repair.sum: $(ECO2_FLOW)/route.odb $(SDC) constraints/grade.tcl eco/eco1/round.sdc eco/eco1/repair.tcl eco/eco1/unrouted.tcl flow/kit.tcl \
  flow/clock_nets.tcl flow/via_keepouts.tcl FORCE
	$(checksum)

$(ECO2_FLOW)/repair.odb: $(ECO2_FLOW)/repair.sum
	rm -f $(ECO2_FLOW)/repair_*.odb $(ECO2_FLOW)/reports/repair_* $(ECO2_FLOW)/tmp/repair_* $(ECO2_LOGS)/repair_*
	round=1; input=route; \
	while :; do \
	  ECO=eco2 ROUND=$$round MAX_ROUNDS=$(ECO1_ROUNDS) $(ECO2_TIME) $(OPENROAD) eco/eco1/repair.tcl > $(ECO2_LOGS)/repair_$$round.log 2>&1 || \
	    { tail -20 $(ECO2_LOGS)/repair_$$round.log; exit 1; }; \
	  grep -h "^ECO repair" $(ECO2_LOGS)/repair_$$round.log; \
	  if grep -q "^ECO repair $$round: $$input \(closed\|open\)" $(ECO2_LOGS)/repair_$$round.log; then break; fi; \
	  input=repair_$$round; round=$$((round + 1)); \
	done; \
	cp $(ECO2_FLOW)/$$input.odb $@

# Clock nets that the routes moved below the clock layers, routed again alone by the flow's own
# procedure, from a folder whose build/flow is this ECO's
ECO2_ROOT := $(ECO2)/root
ECO2_REGIONS := $(CURDIR)/$(ECO2_FLOW)/reports/clock_reroute_regions.txt

$(ECO2_FLOW)/clock_reroute.sum: $(ECO2_FLOW)/repair.odb $(FLOW)/tmp/global_route.guide flow/clock_reroute.tcl flow/clock_reroute_check.tcl flow/wires.tcl \
  flow/via_keepouts.tcl flow/clock_nets.tcl constraints/grade.tcl flow/kit.tcl FORCE
	$(checksum)

$(ECO2_FLOW)/clock_reroute.odb: $(ECO2_FLOW)/clock_reroute.sum
	@mkdir -p $(ECO2_ROOT)/build $(ECO2_FLOW)/reports
	ln -sfn $(CURDIR)/flow $(ECO2_ROOT)/flow
	ln -sfn $(CURDIR)/constraints $(ECO2_ROOT)/constraints
	ln -sfn $(CURDIR)/$(ECO2_FLOW) $(ECO2_ROOT)/build/flow
	cd $(ECO2_ROOT) && INPUT=build/flow/repair.odb OUTPUT=build/flow/clock_reroute.odb \
	  GUIDES=$(CURDIR)/$(FLOW)/tmp/global_route.guide REGIONS=$(ECO2_REGIONS) \
	  $(OPENROAD) flow/clock_reroute.tcl > $(CURDIR)/$(ECO2_LOGS)/clock_reroute.log 2>&1 || \
	  { tail -20 $(CURDIR)/$(ECO2_LOGS)/clock_reroute.log; exit 1; }
	grep -h "^clock reroute" $(ECO2_LOGS)/clock_reroute.log
	cd $(ECO2_ROOT) && TAG=before DATABASE=build/flow/repair.odb REGIONS=$(ECO2_REGIONS) $(OPENROAD) flow/clock_reroute_check.tcl \
	  > $(CURDIR)/$(ECO2_LOGS)/clock_reroute_before.log 2>&1 || { tail -20 $(CURDIR)/$(ECO2_LOGS)/clock_reroute_before.log; rm -f $(CURDIR)/$@; exit 1; }
	grep -h "^clock reroute check" $(ECO2_LOGS)/clock_reroute_before.log | tee $(ECO2_FLOW)/reports/clock_reroute_before.txt
	cd $(ECO2_ROOT) && TAG=after DATABASE=build/flow/clock_reroute.odb REGIONS=$(ECO2_REGIONS) \
	  BEFORE=build/flow/reports/clock_reroute_before.txt $(OPENROAD) flow/clock_reroute_check.tcl \
	  > $(CURDIR)/$(ECO2_LOGS)/clock_reroute_after.log 2>&1 || { tail -20 $(CURDIR)/$(ECO2_LOGS)/clock_reroute_after.log; rm -f $(CURDIR)/$@; exit 1; }
	grep -h "^clock reroute check" $(ECO2_LOGS)/clock_reroute_after.log

# Fill, final database, netlist and GDS
$(ECO2_FLOW)/finish.sum: $(ECO2_FLOW)/clock_reroute.odb eco/eco1/finish.tcl flow/stream_gds.py flow/kit.tcl FORCE
	$(checksum)

$(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.v $(ECO2_FLOW)/final.gds &: $(ECO2_FLOW)/finish.sum
	ECO=eco2 $(ECO2_TIME) $(OPENROAD) eco/eco1/finish.tcl > $(ECO2_LOGS)/finish.log 2>&1 || { tail -20 $(ECO2_LOGS)/finish.log; exit 1; }
	grep -h "^wrote" $(ECO2_LOGS)/finish.log

eco2: $(ECO2_FLOW)/final.gds

# Release 1.2's whole-die DRC on the ECO's GDS, after make eco2-signoff
.PHONY: eco2-drc-full

eco2-drc-full: $(ECO2_FLOW)/final.gds
	@mkdir -p $(ECO2_LOGS)
	$(KLAYOUT_PYTHON) scripts/drc_full.py --gds $(ECO2_FLOW)/final.gds --out $(ECO2)/drc_full \
	  --stock build/signoff/pea_tile_eco2 --accept flow/drc_full.accept --jobs 14 > $(ECO2_LOGS)/drc_full.log 2>&1 || \
	  { tail -30 $(ECO2_LOGS)/drc_full.log; exit 1; }
	sed -n '/^markers:/,$$p' $(ECO2_LOGS)/drc_full.log

# Hand-off views of release 1.4, from the ECO database, in a folder of their own. The standalone
# constraints of func and func_aged carry release 1.3's multicycle exception.
ECO2_HANDOFF := build/handoff_1_4

.PHONY: eco2-handoff

eco2-handoff: $(ECO2_FLOW)/final.gds
	ECO_SDC=eco/eco1/round.sdc ECO_SDC_MODES="func func_aged" $(MAKE) --no-print-directory handoff HANDOFF=$(ECO2_HANDOFF) \
	  HANDOFF_DB=$(ECO2_FLOW)/final.odb HANDOFF_NETLIST=$(ECO2_FLOW)/final.v HANDOFF_GDS=$(ECO2_FLOW)/final.gds

# Sign-off of release 1.4, after release 1.3's; it compares the committed views with those just built.
# It reads the patched sources and their synthesis, which the ECO's own stages do not need.
eco2-signoff: eco2-handoff $(ECO2)/synth/1_synth.v
	mkdir -p build/signoff
	signoff run signoff/pea_tile_eco2.toml --record --out build/signoff/pea_tile_eco2 > build/signoff/pea_tile_eco2.log 2>&1; \
	  status=$$?; tail -n 1 build/signoff/pea_tile_eco2.log; exit $$status

# The project's own checks on the ECO database and netlist
.PHONY: eco2-checks eco2-clock-layers eco2-clock-tree eco2-vt-share eco2-pin-order eco2-scan-crossings eco2-scan-check \
  eco2-reset-check eco2-bench-on-release

eco2-checks: eco2-clock-layers eco2-clock-tree eco2-vt-share eco2-pin-order eco2-scan-crossings eco2-scan-check

eco2-clock-layers: $(ECO2_FLOW)/final.odb
	DATABASE=$< REPORT=$(ECO2_FLOW)/reports/clock_layers.rpt $(OPENROAD) scripts/clock_layers.tcl \
	  > $(ECO2_LOGS)/clock_layers.log 2>&1 || { tail -3 $(ECO2_LOGS)/clock_layers.log; exit 1; }
	grep -h "^clock layers" $(ECO2_LOGS)/clock_layers.log

eco2-clock-tree: $(ECO2_FLOW)/final.odb
	status=0; \
	for corner in slow fast; do \
	  DATABASE=$< CORNER=$$corner REPORT=$(ECO2_FLOW)/reports/clock_tree_$$corner.rpt $(OPENROAD) scripts/clock_tree_report.tcl \
	    > $(ECO2_LOGS)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -h "^clock tree" $(ECO2_LOGS)/clock_tree_$$corner.log || tail -3 $(ECO2_LOGS)/clock_tree_$$corner.log; \
	done; exit $$status

# The release 1.3 target on the SLVT share, 15%, holds for release 1.4.
eco2-vt-share: $(ECO2_FLOW)/final.odb
	DATABASE=$< REPORT=$(ECO2_FLOW)/reports/vt_share.rpt MAX_SLVT_PERCENT=15 $(OPENROAD) scripts/vt_share.tcl \
	  > $(ECO2_LOGS)/vt_share.log 2>&1 || { tail -3 $(ECO2_LOGS)/vt_share.log; exit 1; }
	grep -h "^vt share" $(ECO2_LOGS)/vt_share.log

eco2-pin-order: $(ECO2_FLOW)/final.odb
	DATABASE=$< REPORT=$(ECO2_FLOW)/reports/pin_order.txt $(OPENROAD) scripts/pin_order.tcl \
	  > $(ECO2_LOGS)/pin_order.log 2>&1 || { tail -3 $(ECO2_LOGS)/pin_order.log; exit 1; }
	grep -h "^pin order" $(ECO2_LOGS)/pin_order.log

eco2-scan-crossings: $(ECO2_FLOW)/final.odb
	DATABASE=$< REPORT=$(ECO2_FLOW)/reports/scan_crossings.rpt $(OPENROAD) scripts/scan_crossings.tcl > $(ECO2_LOGS)/scan_crossings.log 2>&1 || \
	  { tail -3 $(ECO2_LOGS)/scan_crossings.log; exit 1; }
	grep -h "^scan crossings" $(ECO2_LOGS)/scan_crossings.log

eco2-scan-check: $(ECO2_FLOW)/final.v
	bash scripts/scan_shift.sh $(ECO2_FLOW)/final.v $(ECO2)/scan

# Four-state reset check on the patched RTL, by release 1.2's script from a folder of its own
ECO2_XCHECK := $(ECO2)/xcheck_root

eco2-reset-check: $(ECO2)/src/done
	rm -rf $(ECO2_XCHECK)
	mkdir -p $(ECO2_XCHECK)
	ln -s $(CURDIR)/tests $(ECO2_XCHECK)/tests
	ln -s $(CURDIR)/$(ECO2)/src/rtl $(ECO2_XCHECK)/rtl
	{ echo '{"files": ['; ls $(ECO2)/src/rtl/*.v | sed 's|.*/\(.*\)|  "rtl/\1",|'; echo ']}'; } > $(ECO2_XCHECK)/design.json
	grep -q '"rtl/pea_round_up.v"' $(ECO2_XCHECK)/design.json
	cd $(ECO2_XCHECK) && bash $(CURDIR)/scripts/reset_xcheck.sh rtl work

# Release 1.4's bench on release 1.3's RTL, which must fail in the core reset run
eco2-bench-on-release: $(ECO2)/src/done $(ECO1)/src/done
	bash eco/eco2/bench_on_release.sh

# Worst setup path through the new cells, on the routed insertion and on the repair's result
.PHONY: eco2-paths eco2-images

eco2-paths: $(ECO2_FLOW)/repair.odb
	for stage in route repair; do \
	  spef=$$([ $$stage = route ] && echo route || sed -n 's/^ECO repair [0-9]*: \([a-z_0-9]*\) \(closed\|open, and no round is left\)$$/\1/p' $(ECO2_LOGS)/repair_*.log); \
	  ECO=eco2 DATABASE=$(ECO2_FLOW)/$$stage.odb SPEF=$(ECO2_FLOW)/tmp/$${spef:-missing}.spef REPORT=$(ECO2_FLOW)/reports/new_logic_$$stage.rpt \
	    $(OPENROAD) eco/eco1/new_logic_paths.tcl > $(ECO2_LOGS)/new_logic_$$stage.log 2>&1 || { tail -3 $(ECO2_LOGS)/new_logic_$$stage.log; exit 1; }; \
	  grep -h "^new logic paths" $(ECO2_LOGS)/new_logic_$$stage.log; \
	done

# Pictures of the ECO database for the run record, and copies in fewer colours for runs/ (ImageMagick)
eco2-images: $(ECO2_FLOW)/final.odb
	ECO=eco2 VIEW=layout xvfb-run -a $(OPENROAD) eco/eco1/images.tcl > $(ECO2_LOGS)/images.log 2>&1 || { tail -20 $(ECO2_LOGS)/images.log; exit 1; }
	ECO=eco2 VIEW=cells xvfb-run -a $(OPENROAD) eco/eco1/images.tcl >> $(ECO2_LOGS)/images.log 2>&1 || { tail -20 $(ECO2_LOGS)/images.log; exit 1; }
	grep -h "^wrote" $(ECO2_LOGS)/images.log
	convert $(ECO2_FLOW)/reports/layout.png -colors 256 PNG8:$(ECO2_FLOW)/reports/layout_256.png
	convert $(ECO2_FLOW)/reports/eco_cells.png -colors 64 PNG8:$(ECO2_FLOW)/reports/eco_cells_64.png
