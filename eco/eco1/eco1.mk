# Release 1.3: the rounding ECO on release 1.2's final database, built under build/eco1/.
# Included from the Makefile. The patched sources are copies; release 1.2's files stay as they are.

ECO1 := build/eco1
ECO1_FLOW := $(ECO1)/flow
ECO1_LOGS := $(ECO1_FLOW)/logs
ECO1_TIME = /usr/bin/time -f "$(@F) %e s" -a -o $(ECO1_LOGS)/eco1_times.log
ECO1_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach flavour,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)))

.PHONY: eco1 eco1-sources eco1-synth eco1-signoff

# Patched copies of the RTL, bench, model and cases
$(ECO1)/sources.sum: eco/eco1/sources.sh eco/eco1/rtl.patch eco/eco1/tests.patch $(RTL) tb/pea_tile_tb.sv \
  $(wildcard model/*.py) FORCE
	$(checksum)

$(ECO1)/src/done: $(ECO1)/sources.sum
	bash eco/eco1/sources.sh > $(ECO1)/sources.log 2>&1 || { tail -20 $(ECO1)/sources.log; exit 1; }
	touch $@

eco1-sources: $(ECO1)/src/done

# Synthesis of the patched RTL with release 1.2's settings
$(ECO1)/synth.sum: $(ECO1)/sources.sum flow/config.mk FORCE
	$(checksum)

$(ECO1)/synth/1_synth.v: $(ECO1)/synth.sum $(ECO1)/src/done
	@mkdir -p $(@D)
	rm -rf $(ECO1)/orfs
	$(ORFS) WORK_HOME=$(ECO1)/orfs VERILOG_FILES="$$(ls $(ECO1)/src/rtl/*.v | sort | tr '\n' ' ')" synth \
	  > $(ECO1)/synth/synth.log 2>&1 || { tail -20 $(ECO1)/synth/synth.log; exit 1; }
	cp $(ECO1)/orfs/results/asap7/pea_tile/base/1_2_yosys.v $@

eco1-synth: $(ECO1)/synth/1_synth.v

# The logic that the change needs, cut from the new netlist
$(ECO1_FLOW)/cone.sum: $(ECO1)/synth/1_synth.v $(FLOW)/results/1_synth.v $(FLOW)/final.odb eco/eco1/cone_patch.py \
  eco/eco1/nets.tcl FORCE
	$(checksum)

$(ECO1_FLOW)/cone_patch.txt: $(ECO1_FLOW)/cone.sum
	@mkdir -p $(ECO1_LOGS)
	$(OPENROAD) eco/eco1/nets.tcl > $(ECO1_LOGS)/nets.log 2>&1 || { tail -20 $(ECO1_LOGS)/nets.log; exit 1; }
	python3 eco/eco1/cone_patch.py --new $(ECO1)/synth/1_synth.v --old $(FLOW)/results/1_synth.v \
	  --nets $(ECO1_FLOW)/start_nets.txt --liberty $(ECO1_LIBERTY) --output $@ | tee $(ECO1_LOGS)/cone_patch.log

# Insertion, legalization and routing of the changed nets
$(ECO1_FLOW)/insert.sum: $(ECO1_FLOW)/cone_patch.txt $(FLOW)/final.odb $(FLOW)/tmp/global_route.guide eco/eco1/insert.tcl \
  flow/kit.tcl flow/via_keepouts.tcl FORCE
	$(checksum)

$(ECO1_FLOW)/route.odb: $(ECO1_FLOW)/insert.sum
	@mkdir -p $(ECO1_FLOW)/reports $(ECO1_FLOW)/tmp
	$(ECO1_TIME) $(OPENROAD) eco/eco1/insert.tcl > $(ECO1_LOGS)/insert.log 2>&1 || { tail -20 $(ECO1_LOGS)/insert.log; exit 1; }
	grep -h "^ECO insert\|^ECO route" $(ECO1_LOGS)/insert.log

# Timing repair in rounds, each on the extraction of the round before. Each round first judges its
# input (setup, hold, slew and route clean) in a session of its own, and stops when it closes or
# when ECO1_ROUNDS rounds have run; that input goes on, and sign-off judges it either way. Its
# global route's guides go on too, for release 1.4's insertion.
ECO1_ROUNDS := 4

$(ECO1_FLOW)/repair.sum: $(ECO1_FLOW)/route.odb $(SDC) constraints/grade.tcl eco/eco1/round.sdc eco/eco1/repair.tcl \
  eco/eco1/unrouted.tcl flow/kit.tcl flow/clock_nets.tcl flow/via_keepouts.tcl FORCE
	$(checksum)

$(ECO1_FLOW)/repair.odb $(ECO1_FLOW)/tmp/repair.guide &: $(ECO1_FLOW)/repair.sum
	rm -f $(ECO1_FLOW)/repair_*.odb $(ECO1_FLOW)/reports/repair_* $(ECO1_FLOW)/tmp/repair_* $(ECO1_LOGS)/repair_*
	round=1; input=route; \
	while :; do \
	  ROUND=$$round MAX_ROUNDS=$(ECO1_ROUNDS) $(ECO1_TIME) $(OPENROAD) eco/eco1/repair.tcl > $(ECO1_LOGS)/repair_$$round.log 2>&1 || \
	    { tail -20 $(ECO1_LOGS)/repair_$$round.log; exit 1; }; \
	  grep -h "^ECO repair" $(ECO1_LOGS)/repair_$$round.log; \
	  if grep -q "^ECO repair $$round: $$input \(closed\|open\)" $(ECO1_LOGS)/repair_$$round.log; then break; fi; \
	  input=repair_$$round; round=$$((round + 1)); \
	done; \
	cp $(ECO1_FLOW)/$$input.odb $(ECO1_FLOW)/repair.odb; \
	cp $(ECO1_FLOW)/tmp/$$input.guide $(ECO1_FLOW)/tmp/repair.guide

# Clock nets that the routes moved below the clock layers, routed again alone by the flow's own
# procedure. It writes its reports under build/flow/, so it runs from a folder whose build/flow is
# the ECO's, which keeps release 1.2's reports as they are.
ECO1_ROOT := $(ECO1)/root
ECO1_REGIONS := $(CURDIR)/$(ECO1_FLOW)/reports/clock_reroute_regions.txt

$(ECO1_FLOW)/clock_reroute.sum: $(ECO1_FLOW)/repair.odb $(FLOW)/tmp/global_route.guide flow/clock_reroute.tcl flow/clock_reroute_check.tcl flow/wires.tcl \
  flow/via_keepouts.tcl flow/clock_nets.tcl constraints/grade.tcl flow/kit.tcl FORCE
	$(checksum)

$(ECO1_FLOW)/clock_reroute.odb: $(ECO1_FLOW)/clock_reroute.sum
	@mkdir -p $(ECO1_ROOT)/build $(ECO1_FLOW)/reports
	ln -sfn $(CURDIR)/flow $(ECO1_ROOT)/flow
	ln -sfn $(CURDIR)/constraints $(ECO1_ROOT)/constraints
	ln -sfn $(CURDIR)/$(ECO1_FLOW) $(ECO1_ROOT)/build/flow
	cd $(ECO1_ROOT) && INPUT=build/flow/repair.odb OUTPUT=build/flow/clock_reroute.odb \
	  GUIDES=$(CURDIR)/$(FLOW)/tmp/global_route.guide REGIONS=$(ECO1_REGIONS) \
	  $(OPENROAD) flow/clock_reroute.tcl > $(CURDIR)/$(ECO1_LOGS)/clock_reroute.log 2>&1 || \
	  { tail -20 $(CURDIR)/$(ECO1_LOGS)/clock_reroute.log; exit 1; }
	grep -h "^clock reroute" $(ECO1_LOGS)/clock_reroute.log
	cd $(ECO1_ROOT) && TAG=before DATABASE=build/flow/repair.odb REGIONS=$(ECO1_REGIONS) $(OPENROAD) flow/clock_reroute_check.tcl \
	  > $(CURDIR)/$(ECO1_LOGS)/clock_reroute_before.log 2>&1 || { tail -20 $(CURDIR)/$(ECO1_LOGS)/clock_reroute_before.log; rm -f $(CURDIR)/$@; exit 1; }
	grep -h "^clock reroute check" $(ECO1_LOGS)/clock_reroute_before.log | tee $(ECO1_FLOW)/reports/clock_reroute_before.txt
	cd $(ECO1_ROOT) && TAG=after DATABASE=build/flow/clock_reroute.odb REGIONS=$(ECO1_REGIONS) \
	  BEFORE=build/flow/reports/clock_reroute_before.txt $(OPENROAD) flow/clock_reroute_check.tcl \
	  > $(CURDIR)/$(ECO1_LOGS)/clock_reroute_after.log 2>&1 || { tail -20 $(CURDIR)/$(ECO1_LOGS)/clock_reroute_after.log; rm -f $(CURDIR)/$@; exit 1; }
	grep -h "^clock reroute check" $(ECO1_LOGS)/clock_reroute_after.log

# Fill, final database, netlist and GDS
$(ECO1_FLOW)/finish.sum: $(ECO1_FLOW)/clock_reroute.odb eco/eco1/finish.tcl flow/stream_gds.py flow/kit.tcl FORCE
	$(checksum)

$(ECO1_FLOW)/final.odb $(ECO1_FLOW)/final.v $(ECO1_FLOW)/final.gds &: $(ECO1_FLOW)/finish.sum
	$(ECO1_TIME) $(OPENROAD) eco/eco1/finish.tcl > $(ECO1_LOGS)/finish.log 2>&1 || { tail -20 $(ECO1_LOGS)/finish.log; exit 1; }
	grep -h "^wrote" $(ECO1_LOGS)/finish.log

eco1: $(ECO1_FLOW)/final.gds

# Release 1.2's whole-die DRC on the ECO's GDS, judged against the rules that release 1.3's record
# run counted as stock, after make eco1-signoff
.PHONY: eco1-drc-full

eco1-drc-full: $(ECO1_FLOW)/final.gds
	@mkdir -p $(ECO1_LOGS)
	$(KLAYOUT_PYTHON) scripts/drc_full.py --gds $(ECO1_FLOW)/final.gds --out $(ECO1)/drc_full \
	  --stock build/signoff/pea_tile_eco1 --accept flow/drc_full.accept --jobs 14 > $(ECO1_LOGS)/drc_full.log 2>&1 || \
	  { tail -30 $(ECO1_LOGS)/drc_full.log; exit 1; }
	sed -n '/^markers:/,$$p' $(ECO1_LOGS)/drc_full.log

# Worst setup path through the new cells, on the routed insertion and on the repair's result
.PHONY: eco1-paths

eco1-paths: $(ECO1_FLOW)/repair.odb
	for stage in route repair; do \
	  spef=$$([ $$stage = route ] && echo route || sed -n 's/^ECO repair [0-9]*: \([a-z_0-9]*\) \(closed\|open, and no round is left\)$$/\1/p' $(ECO1_LOGS)/repair_*.log); \
	  DATABASE=$(ECO1_FLOW)/$$stage.odb SPEF=$(ECO1_FLOW)/tmp/$${spef:-missing}.spef REPORT=$(ECO1_FLOW)/reports/new_logic_$$stage.rpt \
	    $(OPENROAD) eco/eco1/new_logic_paths.tcl > $(ECO1_LOGS)/new_logic_$$stage.log 2>&1 || { tail -3 $(ECO1_LOGS)/new_logic_$$stage.log; exit 1; }; \
	  grep -h "^new logic paths" $(ECO1_LOGS)/new_logic_$$stage.log; \
	done

# Pictures of the ECO database for the run record, and copies in fewer colours for runs/ (ImageMagick)
.PHONY: eco1-images

eco1-images: $(ECO1_FLOW)/final.odb
	VIEW=layout xvfb-run -a $(OPENROAD) eco/eco1/images.tcl > $(ECO1_LOGS)/images.log 2>&1 || { tail -20 $(ECO1_LOGS)/images.log; exit 1; }
	VIEW=cells xvfb-run -a $(OPENROAD) eco/eco1/images.tcl >> $(ECO1_LOGS)/images.log 2>&1 || { tail -20 $(ECO1_LOGS)/images.log; exit 1; }
	grep -h "^wrote" $(ECO1_LOGS)/images.log
	convert $(ECO1_FLOW)/reports/layout.png -colors 256 PNG8:$(ECO1_FLOW)/reports/layout_256.png
	convert $(ECO1_FLOW)/reports/eco_cells.png -colors 64 PNG8:$(ECO1_FLOW)/reports/eco_cells_64.png

# Hand-off views of release 1.3, from the ECO database, in a folder of their own
ECO1_HANDOFF := build/handoff_1_3

.PHONY: eco1-handoff

# The standalone constraints of func and func_aged carry release 1.3's multicycle exception.
eco1-handoff: $(ECO1_FLOW)/final.gds
	ECO_SDC=eco/eco1/round.sdc ECO_SDC_MODES="func func_aged" $(MAKE) --no-print-directory handoff HANDOFF=$(ECO1_HANDOFF) HANDOFF_DB=$(ECO1_FLOW)/final.odb \
	  HANDOFF_NETLIST=$(ECO1_FLOW)/final.v HANDOFF_GDS=$(ECO1_FLOW)/final.gds

# Sign-off of release 1.3, after release 1.2's; it compares the committed views with those just built,
# and reads the patched sources and their synthesis.
eco1-signoff: eco1-handoff $(ECO1)/synth/1_synth.v
	mkdir -p build/signoff
	signoff run signoff/pea_tile_eco1.toml --record --out build/signoff/pea_tile_eco1 > build/signoff/pea_tile_eco1.log 2>&1; \
	  status=$$?; tail -n 1 build/signoff/pea_tile_eco1.log; exit $$status

# The project's own checks on the ECO database and netlist
.PHONY: eco1-checks eco1-clock-layers eco1-clock-tree eco1-vt-share eco1-pin-order eco1-scan-crossings eco1-scan-check \
  eco1-unrouted-negative

eco1-checks: eco1-clock-layers eco1-clock-tree eco1-vt-share eco1-pin-order eco1-scan-crossings eco1-scan-check \
  eco1-unrouted-negative

eco1-clock-layers: $(ECO1_FLOW)/final.odb
	DATABASE=$< REPORT=$(ECO1_FLOW)/reports/clock_layers.rpt $(OPENROAD) scripts/clock_layers.tcl \
	  > $(ECO1_LOGS)/clock_layers.log 2>&1 || { tail -3 $(ECO1_LOGS)/clock_layers.log; exit 1; }
	grep -h "^clock layers" $(ECO1_LOGS)/clock_layers.log

eco1-clock-tree: $(ECO1_FLOW)/final.odb
	status=0; \
	for corner in slow fast; do \
	  DATABASE=$< CORNER=$$corner REPORT=$(ECO1_FLOW)/reports/clock_tree_$$corner.rpt $(OPENROAD) scripts/clock_tree_report.tcl \
	    > $(ECO1_LOGS)/clock_tree_$$corner.log 2>&1 || status=1; \
	  grep -h "^clock tree" $(ECO1_LOGS)/clock_tree_$$corner.log || tail -3 $(ECO1_LOGS)/clock_tree_$$corner.log; \
	done; exit $$status

# The release 1.3 target on the SLVT share is 15%.
eco1-vt-share: $(ECO1_FLOW)/final.odb
	DATABASE=$< REPORT=$(ECO1_FLOW)/reports/vt_share.rpt MAX_SLVT_PERCENT=15 $(OPENROAD) scripts/vt_share.tcl \
	  > $(ECO1_LOGS)/vt_share.log 2>&1 || { tail -3 $(ECO1_LOGS)/vt_share.log; exit 1; }
	grep -h "^vt share" $(ECO1_LOGS)/vt_share.log

eco1-pin-order: $(ECO1_FLOW)/final.odb
	DATABASE=$< REPORT=$(ECO1_FLOW)/reports/pin_order.txt $(OPENROAD) scripts/pin_order.tcl \
	  > $(ECO1_LOGS)/pin_order.log 2>&1 || { tail -3 $(ECO1_LOGS)/pin_order.log; exit 1; }
	grep -h "^pin order" $(ECO1_LOGS)/pin_order.log

eco1-scan-crossings: $(ECO1_FLOW)/final.odb
	DATABASE=$< REPORT=$(ECO1_FLOW)/reports/scan_crossings.rpt $(OPENROAD) scripts/scan_crossings.tcl > $(ECO1_LOGS)/scan_crossings.log 2>&1 || \
	  { tail -3 $(ECO1_LOGS)/scan_crossings.log; exit 1; }
	grep -h "^scan crossings" $(ECO1_LOGS)/scan_crossings.log

eco1-scan-check: $(ECO1_FLOW)/final.v
	bash scripts/scan_shift.sh $(ECO1_FLOW)/final.v $(ECO1)/scan

# The repair's count of unrouted nets, on the routed insertion with one wire removed
eco1-unrouted-negative: $(ECO1_FLOW)/route.odb
	$(OPENROAD) eco/eco1/unrouted_negative.tcl > $(ECO1_LOGS)/unrouted_negative.log 2>&1 || { tail -3 $(ECO1_LOGS)/unrouted_negative.log; exit 1; }
	grep -h "^UNROUTED NEGATIVE" $(ECO1_LOGS)/unrouted_negative.log

# Four-state reset check on the patched RTL, by release 1.2's script run from a folder of its own
# whose design.json lists the patched Verilog files (the bound assertion's .sv file aside, which
# Icarus does not read)
.PHONY: eco1-reset-check
ECO1_XCHECK := $(ECO1)/xcheck_root

eco1-reset-check: $(ECO1)/src/done
	rm -rf $(ECO1_XCHECK)
	mkdir -p $(ECO1_XCHECK)
	ln -s $(CURDIR)/tests $(ECO1_XCHECK)/tests
	ln -s $(CURDIR)/$(ECO1)/src/rtl $(ECO1_XCHECK)/rtl
	{ echo '{"files": ['; ls $(ECO1)/src/rtl/*.v | sed 's|.*/\(.*\)|  "rtl/\1",|'; echo ']}'; } > $(ECO1_XCHECK)/design.json
	grep -q '"rtl/pea_round_up.v"' $(ECO1_XCHECK)/design.json
	cd $(ECO1_XCHECK) && bash $(CURDIR)/scripts/reset_xcheck.sh rtl work
