# Gokyo-PEA tile hand-off for chip integration, built under build/handoff/. Included from the Makefile.

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/tmp
HANDOFF_CHECK := $(HANDOFF)/check

# Another database with its netlist and parasitics can stand in, such as a placed one with a SPEF of
# its placement estimate. It must lie outside build/flow/, or make rebuilds it by the flow's rules.
# The names differ from the grade set-up's HANDOFF_ODB and HANDOFF_SPEF, which are passed on below.
HANDOFF_DB ?= $(FLOW)/final.odb
HANDOFF_GDS ?= $(FLOW)/final.gds
HANDOFF_NETLIST ?= $(FLOW)/final.v
HANDOFF_PARASITICS ?= $(HANDOFF)/pea_tile.ss.spef
HANDOFF_OPENROAD := openroad -no_init -threads 4 -exit
HANDOFF_STA := sta -no_init -threads 4 -exit

# Models by mode and corner, and the largest difference that the model check accepts
MODEL_VIEWS := func_ss func_aged_ss func_ff func_aged_ff
MODEL_LIBS := $(foreach view,$(MODEL_VIEWS),$(HANDOFF)/pea_tile_$(view).lib)
MODEL_TOLERANCE_PS ?= 1

# Standalone constraints of each mode and corner, from the handoff-sdc target, and the grade set-up
HANDOFF_SDC_FILES := $(foreach mode,func func_aged shift shift_aged,$(foreach corner,slow fast,$(HANDOFF)/sdc/pea_tile_$(mode)_$(corner).sdc))
GRADE_SETUP := constraints/grade.tcl

HANDOFF_VIEWS := $(HANDOFF)/pea_tile.gds $(HANDOFF)/pea_tile.v $(HANDOFF)/pea_tile.ss.spef $(HANDOFF)/pea_tile.ff.spef \
  $(HANDOFF)/pea_tile.lef $(HANDOFF)/pea_tile.pins.csv $(MODEL_LIBS)

.PHONY: handoff handoff-views handoff-models handoff-model-check handoff-model-negative

# Layout, netlist and parasitics
$(HANDOFF)/pea_tile.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pea_tile.v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pea_tile.ss.spef: $(HANDOFF_DB) scripts/handoff_parasitics.tcl flow/kit.tcl
	@mkdir -p $(HANDOFF_WORK)
	DATABASE=$< OUTPUT=$@ $(HANDOFF_OPENROAD) scripts/handoff_parasitics.tcl > $(HANDOFF_WORK)/parasitics.log 2>&1 || \
	  { tail -3 $(HANDOFF_WORK)/parasitics.log; exit 1; }
	grep -h "^wrote" $(HANDOFF_WORK)/parasitics.log

# ASAP7 has one extraction model, so the FF parasitics are the SS extraction itself.
$(HANDOFF)/pea_tile.ff.spef: $(HANDOFF)/pea_tile.ss.spef
	cp $< $@

# Abstract and pin order
$(HANDOFF)/pea_tile.lef: $(HANDOFF_DB) scripts/handoff_lef.tcl
	@mkdir -p $(HANDOFF_WORK)
	DATABASE=$< OUTPUT=$@ WORK=$(HANDOFF_WORK)/lef $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1 || \
	  { tail -3 $(HANDOFF_WORK)/lef.log; exit 1; }
	grep -h "^abstract lef" $(HANDOFF_WORK)/lef.log

$(HANDOFF)/pea_tile.pins.csv: $(HANDOFF_DB) scripts/pin_order.tcl
	@mkdir -p $(HANDOFF_WORK)
	DATABASE=$< PIN_FILE=$@ EXPECTED_PINS= REPORT=$(HANDOFF_WORK)/pin_order.txt $(HANDOFF_OPENROAD) scripts/pin_order.tcl \
	  > $(HANDOFF_WORK)/pin_order.log 2>&1 || { tail -3 $(HANDOFF_WORK)/pin_order.log; exit 1; }
	grep -h "^pin order" $(HANDOFF_WORK)/pin_order.log

# Liberty models, one session each (VIEW is MODE_CORNER, with ss or ff)
$(HANDOFF)/pea_tile_%.lib: $(HANDOFF_DB) $(HANDOFF_PARASITICS) $(wildcard constraints/*.sdc) $(GRADE_SETUP) \
  scripts/handoff_model.tcl scripts/boundary_timing.tcl flow/kit.tcl
	@mkdir -p $(HANDOFF_WORK)
	view=$*; corner=$${view##*_}; \
	MODE=$${view%_*} CORNER=$$([ $$corner = ss ] && echo slow || echo fast) DATABASE=$(HANDOFF_DB) SPEF=$(HANDOFF_PARASITICS) \
	  OUTPUT=$@ WORK=$(HANDOFF_WORK)/$* $(HANDOFF_OPENROAD) scripts/handoff_model.tcl > $(HANDOFF_WORK)/$*.log 2>&1 || \
	  { tail -3 $(HANDOFF_WORK)/$*.log; exit 1; }
	grep -h "^wrote" $(HANDOFF_WORK)/$*.log

handoff-models: $(MODEL_LIBS)

# Each model against the tile's own timing in OpenSTA, on the netlist with the same parasitics
handoff-model-check: $(MODEL_LIBS) $(HANDOFF_NETLIST) $(HANDOFF_PARASITICS)
	status=0; \
	for view in $(MODEL_VIEWS); do \
	  corner=$${view##*_}; \
	  export MODE=$${view%_*} CORNER=$$([ $$corner = ss ] && echo slow || echo fast) NETLIST=$(HANDOFF_NETLIST) \
	    SPEF=$(HANDOFF_PARASITICS) WORK=$(HANDOFF_CHECK)/$$view; \
	  mkdir -p $$WORK; \
	  SIDE=block $(HANDOFF_STA) scripts/model_check.tcl > $$WORK/block.log 2>&1 || \
	    { tail -3 $$WORK/block.log; status=1; continue; }; \
	  SIDE=model MODEL=$(HANDOFF)/pea_tile_$$view.lib TOLERANCE_PS=$(MODEL_TOLERANCE_PS) \
	    $(HANDOFF_STA) scripts/model_check.tcl > $$WORK/model.log 2>&1 || status=1; \
	  grep -h "model check" $$WORK/model.log | tail -1; \
	done; exit $$status

# The check must refuse a model whose setup constraints are shifted
handoff-model-negative: $(HANDOFF)/pea_tile_func_aged_ss.lib $(HANDOFF_NETLIST) $(HANDOFF_PARASITICS)
	mkdir -p $(HANDOFF_CHECK)/negative
	MODE=func_aged CORNER=slow NETLIST=$(HANDOFF_NETLIST) SPEF=$(HANDOFF_PARASITICS) WORK=$(HANDOFF_CHECK)/negative SIDE=block \
	  $(HANDOFF_STA) scripts/model_check.tcl > $(HANDOFF_CHECK)/negative/block.log 2>&1 || \
	  { tail -3 $(HANDOFF_CHECK)/negative/block.log; exit 1; }
	bash tests/handoff/model_negative.sh $< $(HANDOFF_CHECK)/negative env MODE=func_aged CORNER=slow \
	  TOLERANCE_PS=$(MODEL_TOLERANCE_PS) $(HANDOFF_STA) scripts/model_check.tcl

handoff-views: $(HANDOFF_VIEWS)

# The whole hand-off: views and their check, the standalone constraints on the same database and
# parasitics and their check (handoff-check writes them first), the grade set-up, then the manifest
handoff: handoff-views handoff-model-check
	$(MAKE) --no-print-directory handoff-check HANDOFF_ODB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_PARASITICS)
	missing=0; \
	for file in $(HANDOFF_SDC_FILES) $(GRADE_SETUP); do \
	  [ -s $$file ] || { echo "hand-off: $$file is missing"; missing=1; }; \
	done; exit $$missing
	cp $(GRADE_SETUP) $(HANDOFF)/grade.tcl
	bash scripts/handoff_manifest.sh $(HANDOFF) $(HANDOFF)/manifest.csv \
	  "Built from $(HANDOFF_DB), its netlist $(HANDOFF_NETLIST) and the parasitics $(HANDOFF_PARASITICS)." \
	  "Layout pea_tile.gds is the filled final GDS, pea_tile.v the final netlist without fillers." \
	  "Parasitics: the kit has one extraction model (rcx_patterns.rules), so pea_tile.ff.spef is a copy of pea_tile.ss.spef." \
	  "The corner is made by the cell libraries alone: SS at 0.63 V and 100 C, FF at 0.77 V and 0 C." \
	  "Models carry the derates of their mode (func: OCV 5%, func_aged: OCV and 4% aging), relate every port to clk," \
	  "and give the latest clock-to-output at SS and the earliest at FF. Checked within $(MODEL_TOLERANCE_PS) ps by make handoff-model-check." \
	  "sdc/ holds the standalone constraints of each mode and corner, grade.tcl the automotive grade set-up."

# Sign-off compares the committed views with these, so they are built first.
signoff: handoff
