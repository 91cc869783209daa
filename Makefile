include flow/config.mk
include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

TOP         := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
B           := $(BUILD_DIR)

.PHONY: test synth place route gds views handoff check-views check-harness signoff signoff-grade ci-flow equiv early check-floorplan picture \
        floorplan-picture congestion power-sources cell-counts design-descriptions check-design-descriptions clean-flow FORCE

ifeq ($(PIXEL_PERIOD_PS),)
$(error constraints/grade_$(GRADE).sdc gives no pixel period)
endif

CHECKS      := $(B)/checks

# CONTENT KEYS
# Each step has a key file that holds the digests of its inputs and the values
# of its settings. The key is rewritten only when that content changes, and the
# step reruns only when its key is newer than its done mark. A step whose result
# has the same content as before leaves the steps after it alone, because they
# read the digest of that result, not its date.
define write_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: $@"; fi
endef

define write_digest
	@sha256sum < $(1) > $(2).new
	@if cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi
endef

# CONSTRAINTS
# Each mode's constraints behind the grade's pixel period, in one file that
# synthesis, the layout steps and the hand-off read.
.PRECIOUS: $(B)/constraints/%.sdc
$(B)/constraints/%.sdc: constraints/grade_$(GRADE).sdc constraints/%.sdc
	@mkdir -p $(@D)
	@{ echo '# made by make from $^'; cat $^; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; echo "constraints made: $@"; fi

# SPEED GRADE DESCRIPTIONS
# design.json describes the 1.0 grade. Each other grade's description is made
# from it with the pixel period of the grade's constraints.
OTHER_GRADES := $(filter-out sechura_cfa,$(GRADES))

design-descriptions:
	for grade in $(OTHER_GRADES); do \
	  python3 scripts/grade_design.py --grade $$grade --out signoff/$$grade.design.json; done

check-design-descriptions:
	for grade in $(OTHER_GRADES); do \
	  python3 scripts/grade_design.py --grade $$grade --out signoff/$$grade.design.json --check; done

COMMON_KEYS := DESIGN_NAME TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS DONT_USE_CELLS \
               PNR_THREADS SDC_FILE TRACKS_TCL RC_TCL

# SYNTHESIS
SYNTH_KEYS := SYNTH_PARAMS SYNTH_THREADS SYNTH_LATE_DERATE SLOW_LIBS MACRO_LIBS DONT_USE_CELLS

$(B)/synth/synth.key: $(SDC_FILE) FORCE
	$(call write_key,$(RTL_FILES) tools/synth.tcl $(SDC_FILE),$(SYNTH_KEYS))

$(B)/synth/synth.done: $(B)/synth/synth.key
	rm -rf $(B)/synth/stages
	SYNTH_OUT=$(B)/synth SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	  SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	  $(SYNTHESIZE) > $(B)/synth/synth.log 2>&1 || { tail -30 $(B)/synth/synth.log; exit 1; }
	$(call write_digest,$(B)/synth/synth.v,$(B)/synth/synth.digest)
	@touch $@

synth: $(B)/synth/synth.done

# LAYOUT STEPS
# Each step reads the database of the step before it and saves its own, with a
# DEF, in build/sechura_cfa/<step>/.
STAGES := floorplan macros pins pdn scan gpl spares stitch dpl cts chains repair grt drt eco final

previous_floorplan := synth
previous_macros    := floorplan
previous_pins      := macros
previous_pdn       := pins
previous_scan      := pdn
previous_gpl       := scan
previous_spares    := gpl
previous_stitch    := spares
previous_dpl       := stitch
previous_cts       := dpl
previous_chains    := cts
previous_repair    := chains
previous_grt       := repair
previous_drt       := grt
previous_eco       := drt
previous_final     := eco

settings_floorplan := FLOORPLAN_%
settings_macros    := MACRO_%
settings_pins      := PIN_% PDN_M5_% MACRO_MASTER
settings_pdn       := PDN_% MACRO_HALO MACRO_ROW_MIN_WIDTH MACRO_MASTER
settings_scan      :=
settings_gpl       := GPL_% ROUTING_% CLOCK_ROUTING_LAYERS
settings_spares    := SPARE_% MACRO_HALO
settings_stitch    := SCAN_%
settings_dpl       := DPL_% SPARE_PREFIX ROUTING_LAYERS CLOCK_ROUTING_LAYERS
settings_cts       := CTS_% PNR_CTS_OPTIONS DPL_% MACRO_MASTER MACRO_CLOCK_PIN ROUTING_LAYERS CLOCK_ROUTING_LAYERS
settings_chains    := SCAN_%
settings_repair    := REPAIR_% HOLD_% PNR_HOLD_OPTIONS CTS_WIRE_LAYER DPL_% MACRO_CLOCK_PIN FAST_LIBS ROUTING_LAYERS CLOCK_ROUTING_LAYERS
settings_grt       := GRT_% HOLD_% PNR_HOLD_OPTIONS ROUTING_% CTS_WIRE_LAYER DPL_% MACRO_CLOCK_PIN FAST_LIBS CLOCK_ROUTING_LAYERS
settings_drt       := DRT_% CTS_WIRE_LAYER FAST_LIBS ROUTING_LAYERS CLOCK_ROUTING_LAYERS
settings_eco       := ECO_% HOLD_% PNR_HOLD_OPTIONS DRT_% DPL_% CTS_WIRE_LAYER FAST_LIBS RCX_RULES ROUTING_LAYERS CLOCK_ROUTING_LAYERS
settings_final     := FILL_CELLS RCX_RULES CTS_WIRE_LAYER MACRO_CLOCK_PIN FAST_LIBS ROUTING_LAYERS CLOCK_ROUTING_LAYERS

input_synth        := $(B)/synth/synth.digest
define stage_rules
input_$(1) := $(B)/$(1)/$(1).digest

$(B)/$(1)/$(1).key: $(B)/$(previous_$(1))/$(previous_$(1)).done $(SDC_FILE) FORCE
	$$(call write_key,flow/$(1).tcl flow/common.tcl $$(SDC_FILE) $$(input_$(previous_$(1))),$$(COMMON_KEYS) $$(sort $$(filter $(settings_$(1)),$$(.VARIABLES))))

$(B)/$(1)/$(1).done: $(B)/$(1)/$(1).key
	$$(PNR) flow/$(1).tcl > $(B)/$(1)/$(1).log 2>&1 || { tail -30 $(B)/$(1)/$(1).log; exit 1; }
	@if grep -E '$$(PNR_UNMATCHED)' $(B)/$(1)/$(1).log; then echo "$(1): a constraint matches nothing"; exit 1; fi
	$$(call write_digest,$(B)/$(1)/$(1).def,$(B)/$(1)/$(1).digest)
	@touch $$@

$(1): $(B)/$(1)/$(1).done
.PHONY: $(1)
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

place: dpl picture

# PICTURES AND CONGESTION
# The placement, and the same with the estimated routing congestion over it.
PICTURE_WIDTH := 1600

$(B)/dpl/dpl.png: $(B)/dpl/dpl.done flow/picture.tcl
	PICTURE_DEF=$(B)/dpl/dpl.def PICTURE_OUT=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(VIEWER) flow/picture.tcl > $(B)/dpl/picture.log 2>&1

$(B)/dpl/dpl_congestion.png: $(B)/dpl/dpl.done flow/picture.tcl
	PICTURE_DEF=$(B)/dpl/dpl.def PICTURE_OUT=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_HEATMAP="Estimated Congestion (RUDY)" \
	  $(VIEWER) flow/picture.tcl > $(B)/dpl/picture_congestion.log 2>&1

picture: $(B)/dpl/dpl.png $(B)/dpl/dpl_congestion.png

congestion: $(B)/dpl/dpl.done
	$(PNR) flow/congestion.tcl > $(B)/dpl/congestion.log 2>&1 || { tail -30 $(B)/dpl/congestion.log; exit 1; }

# ROUTED PICTURE
# The SRAMs, the pins and the wiring on M4 to M7, small enough to keep with
# the run records.
$(B)/final/final.png: $(B)/final/final.done flow/picture.tcl
	PICTURE_DEF=$(B)/final/final.def PICTURE_OUT=$@ PICTURE_WIDTH=600 PICTURE_LAYERS="M4 M5 M6 M7" \
	  $(VIEWER) flow/picture.tcl > $(B)/final/picture.log 2>&1

# FLOORPLAN PICTURE
# The SRAMs and their pin edges, the cells coloured by unit, the pins and the
# upper levels of the clock trees with the SRAM branch, drawn by KLayout's
# Python module from the routed DEF. The log gives the cells of each unit.
PYTHON_EXE ?= python3

$(B)/final/floorplan.png: $(B)/final/final.done scripts/floorplan_picture.py
	$(PYTHON_EXE) scripts/floorplan_picture.py --def $(B)/final/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --out $@ --width 800 > $(B)/final/floorplan.log 2>&1 || { tail -20 $(B)/final/floorplan.log; exit 1; }

floorplan-picture: $(B)/final/floorplan.png

# GDS
# KLayout streams the final DEF and puts in the kit's cell layouts. Its
# technology file is made at run time, since the platform's finds its LEFs
# relative to the DEF's folder, and a lost via is only a warning there, so any
# warning but the database unit's fails the step. The kit has no layout of the
# SRAM, which stays an empty cell and a black box to sign-off.
GDS_CELLS       := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_EMPTY_CELLS := $(MACRO_MASTER)

$(B)/final/final.gds: $(B)/final/final.done
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B)/final/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(B)/final
	GDS_ALLOW_EMPTY='$(GDS_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(B)/final/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd tech_file=$(B)/final/klayout.lyt -rd out_file=$(B)/final/merging.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B)/final/gds.log 2>&1 || { tail -20 $(B)/final/gds.log; exit 1; }
	@if grep -iE 'warn|error' $(B)/final/gds.log | grep -v -e '$(GDS_EMPTY_CELLS)' -e 'DEF UNITS does not match reader DBU'; then \
	  echo "gds: the merge warned"; exit 1; fi
	mv $(B)/final/merging.gds $@

gds: $(B)/final/final.gds
route: gds $(B)/final/final.png $(B)/final/floorplan.png

# HAND-OFF
# Everything that a top takes from the block, made from the final database
# into build/handoff/GRADE/: the views, both modes' SDC, the pin order, the
# figures, the scan chains, the spare cells and a manifest of checksums. Every
# view and file carries the grade's master name, so that one chip can hold
# both grades. Work files and logs stay in build/GRADE/handoff/. Each made file
# names its target in a comment line where its format has one, and in the
# manifest in any case.
HANDOFF_NAME   ?= $(GRADE)
HANDOFF        ?= build/handoff/$(GRADE)
HANDOFF_WORK   := $(B)/handoff
VIEW_SDC       := $(HANDOFF_WORK)/views.sdc
CORNER_LIBS_SS := $(SLOW_LIBS)
CORNER_LIBS_FF := $(FAST_LIBS)
H              := $(HANDOFF)/$(HANDOFF_NAME)

made_by = made by make $(1) from $(or $(2),$(B)/final/final.odb)
rename  = python3 scripts/rename_views.py text --old $(DESIGN_NAME) --new $(HANDOFF_NAME)

HANDOFF_VIEWS  := $(addprefix $(H),.gds .lef .v .def .spef _SS.lib _FF.lib) \
                  $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc
HANDOFF_FILES  := $(HANDOFF_VIEWS) $(H)_pins.txt $(H)_figures.txt $(H)_chains.txt $(H)_spares.txt

# Sign-off's extraction of the layout, one file a corner, from the grade's
# last whole sign-off run. The views are timed on it and the hand-off SPEF is
# the SS file, so that a top reads the wires that sign-off read. The flow's
# own extraction read hold inside the block up to 1.7 ps better than
# sign-off on r16 at FF.
SIGNOFF_PARASITICS := $(B)/signoff/full/parasitics

$(VIEW_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# One session a corner. The SS session also writes the abstract LEF and the
# netlist, and each writes the clock insertion of its corner.
$(HANDOFF_WORK)/$(DESIGN_NAME)_%.lib: $(B)/final/final.done $(SIGNOFF_PARASITICS)/%.spef $(VIEW_SDC) flow/views.tcl \
  flow/common.tcl
	VIEW_CORNER=$* VIEW_LIBS="$(CORNER_LIBS_$*)" VIEW_SDC=$(VIEW_SDC) VIEW_DIR=$(HANDOFF_WORK) \
	  VIEW_SPEF=$(SIGNOFF_PARASITICS)/$*.spef \
	  $(PNR) flow/views.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1; }

$(HANDOFF_WORK)/$(DESIGN_NAME).lef $(HANDOFF_WORK)/$(DESIGN_NAME).v: $(HANDOFF_WORK)/$(DESIGN_NAME)_SS.lib ;

$(H)_%.lib: $(HANDOFF_WORK)/$(DESIGN_NAME)_%.lib scripts/rename_views.py
	@mkdir -p $(@D)
	$(rename) --kind liberty --input $< --output $@ --header '/* $(call made_by,views) */'

$(H).v: $(HANDOFF_WORK)/$(DESIGN_NAME).v scripts/rename_views.py
	@mkdir -p $(@D)
	$(rename) --kind verilog --input $< --output $@ --header '// $(call made_by,views)'

$(H).lef: $(HANDOFF_WORK)/$(DESIGN_NAME).lef scripts/rename_views.py
	@mkdir -p $(@D)
	$(rename) --kind lef --input $< --output $@

$(H).def: $(B)/final/final.done scripts/rename_views.py
	@mkdir -p $(@D)
	$(rename) --kind def --input $(B)/final/final.def --output $@

# The extraction rules have one corner, so sign-off's SS extraction serves both.
$(H).spef: $(SIGNOFF_PARASITICS)/SS.spef scripts/rename_views.py
	@mkdir -p $(@D)
	$(rename) --kind spef --input $< --output $@

$(H).gds: $(B)/final/final.gds scripts/rename_views.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/rename_views.py gds --old $(DESIGN_NAME) --new $(HANDOFF_NAME) --kit $(GDS_CELLS) \
	  --keep $(GDS_EMPTY_CELLS) --input $< --output $@

$(HANDOFF)/%.sdc: $(B)/constraints/%.sdc
	@mkdir -p $(@D)
	{ echo '# made by make views from $<'; cat $<; } > $@

views: $(HANDOFF_VIEWS)

# Pin order and outline, read from the final database.
$(HANDOFF_WORK)/pins.txt: $(B)/final/final.done flow/pin_order.tcl
	@mkdir -p $(@D)
	PIN_ORDER_DIR=$(HANDOFF_WORK) $(PNR) flow/pin_order.tcl > $(HANDOFF_WORK)/pin_order.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/pin_order.log; exit 1; }

$(HANDOFF_WORK)/outline.txt: $(HANDOFF_WORK)/pins.txt ;

$(H)_pins.txt: $(HANDOFF_WORK)/pins.txt
	@mkdir -p $(@D)
	{ echo '# $(call made_by,handoff)'; cat $<; } > $@

# The scan chains of the final netlist for pattern generation: each chain's
# clock and flops in scan order, and for each flop and scan_out whether it
# sees the bit applied at scan_in inverted. The chains are checked as for the
# shift simulation, and the listing is written only when they pass.
$(H)_chains.txt: $(B)/final/final.done scripts/scan_chains.py
	@mkdir -p $(@D) $(HANDOFF_WORK)
	python3 scripts/scan_chains.py --netlist $(B)/final/final.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --pixel-chains $(SCAN_CHAINS_PIX) --fabric-chains $(SCAN_CHAINS_FAB) --balance $(SCAN_BALANCE) \
	  --out $(HANDOFF_WORK)/chains.txt --listing $@ --made-by '$(call made_by,handoff,$(B)/final/final.v)' \
	  > $(HANDOFF_WORK)/chains.rpt || { cat $(HANDOFF_WORK)/chains.rpt; exit 1; }

# The spare cells of the final DEF, with their cells, places and orientations.
$(H)_spares.txt: $(B)/final/final.done scripts/spares.py
	@mkdir -p $(@D)
	python3 scripts/spares.py list --def $(B)/final/final.def --prefix $(SPARE_PREFIX) \
	  --made-by '$(call made_by,handoff,$(B)/final/final.def)' --out $@

# Every spare of the list written at legalization must be in the final DEF
# with the same cell, place and orientation, and no other spare may be there.
# SPARES_REFERENCE and SPARES_DEF point the check at other files.
SPARES_REFERENCE ?= $(B)/dpl/spares.txt
SPARES_DEF       ?= $(B)/final/final.def

.PHONY: check-spares
check-spares:
	@python3 scripts/spares.py check --reference $(SPARES_REFERENCE) --def $(SPARES_DEF) --prefix $(SPARE_PREFIX)

# The frozen latency comes from the specification, the bounds from the
# grade's constraints, the outline and the clock insertion from the final
# database, the power and the hold margin from the grade's last whole sign-off
# run, and the commit from git at the time of the hand-off, so the figures and
# the manifest are made afresh every time.
SIGNOFF_REPORT := $(B)/signoff/full/report.json

$(H)_figures.txt: $(HANDOFF_WORK)/outline.txt $(HANDOFF_WORK)/$(DESIGN_NAME)_SS.lib \
  $(HANDOFF_WORK)/$(DESIGN_NAME)_FF.lib doc/specification.rst scripts/handoff.py FORCE
	@mkdir -p $(@D)
	python3 scripts/handoff.py figures --spec doc/specification.rst --outline $(HANDOFF_WORK)/outline.txt \
	  --clocks $(HANDOFF_WORK)/clocks_SS.txt $(HANDOFF_WORK)/clocks_FF.txt --master $(HANDOFF_NAME) \
	  --sdc $(SDC_FILE) --report $(SIGNOFF_REPORT) --layout $(B)/final/final.gds --made-by '$(call made_by,handoff)' --out $@

handoff: $(HANDOFF_FILES)
	python3 scripts/handoff.py manifest --dir $(HANDOFF) --made-by '$(call made_by,handoff)' --file \
	  '$(HANDOFF_NAME).gds=make gds, the final DEF streamed with the kit cell layouts; top and own structures renamed by make views' \
	  '$(HANDOFF_NAME).lef=make views, abstract written in the SS session' \
	  '$(HANDOFF_NAME).v=make views, netlist written in the SS session' \
	  '$(HANDOFF_NAME).def=make views, the final DEF under the master name' \
	  '$(HANDOFF_NAME).spef=make views, the sign-off extraction of the layout at SS, which serves every corner' \
	  '$(HANDOFF_NAME)_SS.lib=make views, timing view written in a session with SS only' \
	  '$(HANDOFF_NAME)_FF.lib=make views, timing view written in a session with FF only' \
	  'func.sdc=make views, copy of the functional constraints with the pixel period of constraints/grade_$(GRADE).sdc' \
	  'shift.sdc=make views, copy of the shift constraints with the pixel period of constraints/grade_$(GRADE).sdc' \
	  '$(HANDOFF_NAME)_pins.txt=make handoff, pin order of the final database' \
	  '$(HANDOFF_NAME)_figures.txt=make handoff, figures of the grade' \
	  '$(HANDOFF_NAME)_chains.txt=make handoff, scan chains of the final netlist: clocks, flops in scan order and inversions' \
	  '$(HANDOFF_NAME)_spares.txt=make handoff, spare cells of the final DEF with their cells, places and orientations'
	@cat $(HANDOFF)/MANIFEST

# VIEW CHECK
# The hand-off's LEF against the pin order of the integration notes, and the
# ports of the LEF, both timing views and the netlist against each other. At
# SS and FF each timing view is then timed in a harness that holds only the
# block, and its port slacks must be those of the final layout on sign-off's
# extraction, timed with the same SDC, driver, load, derates and uncertainty,
# and like sign-off (PNR_SIGNOFF_TIMING), to within the bounds below.
# Both count the port budgets from the clock pin, where the views' arcs
# start. The chain listing must give the chains traced again in the final
# netlist, flop for flop with the same clocks and inversions, and the spare
# list the spares of the final DEF. VIEWS_DIR points the check at other views.
VIEW_CHECK     := $(CHECKS)/views
VIEWS_DIR      ?= $(HANDOFF)
# A view may read a port up to half the 10 ps hold margin that the block keeps
# for the top better than the layout, so that it never hides more than half of
# that margin. Interpolation in the views' tables and their lumped pin loads
# take a few picoseconds of it. A view that reads a port worse hides nothing
# but costs the top padding, and since the views are timed like sign-off
# (PNR_SIGNOFF_TIMING) they read every port within 3.3 ps of the layout on r16
# and g07, so the same half margin bounds that side too.
VIEW_TOLERANCE := 5
VIEW_PESSIMISM := 5
HARNESS_SDC    := $(VIEW_CHECK)/harness.sdc

# rst_pix_n asserts asynchronously and is only bounded by a max delay that
# ignores the clock, so no setup or hold arc of a view stands for it.
VIEW_TIMING_SKIP := rst_pix_n

# The harness keeps the SDC's clocks, port budgets and global derates, as a
# top would. The exceptions and the SRAM derate name cells and pins inside the
# block, which the harness does not have, so it leaves them out.
$(HARNESS_SDC): $(SDC_FILE) Makefile
	@mkdir -p $(@D)
	grep -v -E '^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path) |\[get_(pins|cells|lib_cells) ' $< > $@

define view_timing
rm -f $(VIEW_CHECK)/layout_$(1).txt $(VIEW_CHECK)/view_$(1).txt; \
( PORT_LIBS="$(CORNER_LIBS_$(1))" PORT_SDC=$(SDC_FILE) PORT_REPORT=$(VIEW_CHECK)/layout_$(1).txt \
    PORT_SPEF=$(SIGNOFF_PARASITICS)/$(1).spef \
    $(PNR) scripts/port_timing.tcl > $(VIEW_CHECK)/layout_$(1).log 2>&1 \
    || { tail -5 $(VIEW_CHECK)/layout_$(1).log; echo "check-views: the layout timing at $(1) stopped"; exit 1; } ) \
  && ( PORT_LIBS="$(CORNER_LIBS_$(1))" PORT_VIEW=$(VIEWS_DIR)/$(HANDOFF_NAME)_$(1).lib PORT_MASTER=$(HANDOFF_NAME) PORT_HARNESS=$(VIEW_CHECK)/harness_$(1).v \
    PORT_SDC=$(HARNESS_SDC) PORT_REPORT=$(VIEW_CHECK)/view_$(1).txt $(PNR) scripts/port_timing.tcl > $(VIEW_CHECK)/view_$(1).log 2>&1 \
    || { tail -5 $(VIEW_CHECK)/view_$(1).log; echo "check-views: the view timing at $(1) stopped"; exit 1; } ) \
  && python3 scripts/check_views.py timing --corner $(1) --reference $(VIEW_CHECK)/layout_$(1).txt \
    --view $(VIEW_CHECK)/view_$(1).txt --tolerance $(VIEW_TOLERANCE) --pessimism $(VIEW_PESSIMISM) --skip $(VIEW_TIMING_SKIP)
endef

check-views: $(HARNESS_SDC)
	@mkdir -p $(VIEW_CHECK); rm -f $(VIEW_CHECK)/failed $(VIEW_CHECK)/harness_*.v
	@python3 scripts/check_views.py ports --design $(HANDOFF_NAME) --lef $(VIEWS_DIR)/$(HANDOFF_NAME).lef \
	  --liberty SS=$(VIEWS_DIR)/$(HANDOFF_NAME)_SS.lib FF=$(VIEWS_DIR)/$(HANDOFF_NAME)_FF.lib \
	  --netlist $(VIEWS_DIR)/$(HANDOFF_NAME).v --notes doc/integration.rst --harness $(VIEW_CHECK) \
	  || echo ports >> $(VIEW_CHECK)/failed
	@python3 scripts/check_views.py netlist --view $(VIEWS_DIR)/$(HANDOFF_NAME).v --layout $(B)/final/final.v \
	  --master $(HANDOFF_NAME) --design $(DESIGN_NAME) || echo netlist >> $(VIEW_CHECK)/failed
	@python3 scripts/scan_chains.py --netlist $(B)/final/final.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --check-listing $(VIEWS_DIR)/$(HANDOFF_NAME)_chains.txt || echo chains >> $(VIEW_CHECK)/failed
	@python3 scripts/spares.py check --reference $(VIEWS_DIR)/$(HANDOFF_NAME)_spares.txt --def $(B)/final/final.def \
	  --prefix $(SPARE_PREFIX) || echo spares >> $(VIEW_CHECK)/failed
	@$(PYTHON_EXE) scripts/gds_names.py equal --signed $(B)/final/final.gds --handoff $(VIEWS_DIR)/$(HANDOFF_NAME).gds \
	  --old $(DESIGN_NAME) --new $(HANDOFF_NAME) --kit $(GDS_CELLS) --keep $(GDS_EMPTY_CELLS) || echo gds >> $(VIEW_CHECK)/failed
	@( $(call view_timing,SS) ) || echo timing-SS >> $(VIEW_CHECK)/failed
	@( $(call view_timing,FF) ) || echo timing-FF >> $(VIEW_CHECK)/failed
	@if [ -s $(VIEW_CHECK)/failed ]; then echo "check-views failed: $$(tr '\n' ' ' < $(VIEW_CHECK)/failed)"; exit 1; fi

# HARNESS
# A chip that holds two instances of the 1.0 grade and one of the 1100 grade,
# made from the grades' hand-offs as a top would take them. Its netlist must
# link down to the kit's cells with each instance on its own hand-off netlist.
# One timing session reads both grades' LEF and their SS and FF views, and
# times each instance's ports at its own pixel clock, which must give the
# port slacks of that grade's view check. The GDS must merge with no
# structure name that carries two different contents. HARNESS_HANDOFFS points
# the check at other hand-offs.
HARNESS          ?= build/harness
HARNESS_TOP      := sechura_chip
HARNESS_HANDOFFS ?= $(foreach grade,$(GRADES),$(grade)=build/handoff/$(grade))
HARNESS_INSTANCES := u_cfa0=sechura_cfa u_cfa1=sechura_cfa u_cfa2=sechura_cfa_1100
HARNESS_FOLDERS  := $(foreach entry,$(HARNESS_HANDOFFS),$(lastword $(subst =, ,$(entry))))
HARNESS_REFERENCE := build/{grade}/checks/views/view_{corner}.txt
# The chip's ports carry the same views and budgets as the view check's
# harness, so its slacks can differ only by rounding.
HARNESS_TOLERANCE := 0.5

check-harness:
	@mkdir -p $(HARNESS); rm -f $(HARNESS)/failed $(HARNESS)/chip.v $(HARNESS)/link.txt $(HARNESS)/ports_*.txt
	@python3 scripts/harness.py chip --handoff $(HARNESS_HANDOFFS) --instance $(HARNESS_INSTANCES) --top $(HARNESS_TOP) \
	  --out $(HARNESS)/chip.v --listing $(HARNESS)/instances.txt --sdc-out $(HARNESS)/chip.sdc || echo chip >> $(HARNESS)/failed
	@HARNESS_CHIP=$(HARNESS)/chip.v HARNESS_TOP=$(HARNESS_TOP) HARNESS_REPORT=$(HARNESS)/link.txt \
	  HARNESS_NETLISTS="$(foreach folder,$(HARNESS_FOLDERS),$(wildcard $(folder)/*.v))" \
	  $(PNR) scripts/harness_link.tcl > $(HARNESS)/link.log 2>&1 || { tail -5 $(HARNESS)/link.log; echo "check-harness: the link stopped"; }; \
	  python3 scripts/harness.py link --listing $(HARNESS)/instances.txt --report $(HARNESS)/link.txt || echo link >> $(HARNESS)/failed
	@HARNESS_CHIP=$(HARNESS)/chip.v HARNESS_TOP=$(HARNESS_TOP) HARNESS_SDC=$(HARNESS)/chip.sdc HARNESS_REPORT=$(HARNESS)/ports \
	  HARNESS_CLOCKS=$(HARNESS)/clocks.txt HARNESS_LEFS="$(foreach folder,$(HARNESS_FOLDERS),$(wildcard $(folder)/*.lef))" \
	  HARNESS_KIT_SS="$(SLOW_LIBS)" HARNESS_KIT_FF="$(FAST_LIBS)" \
	  HARNESS_VIEWS_SS="$(foreach folder,$(HARNESS_FOLDERS),$(wildcard $(folder)/*_SS.lib))" \
	  HARNESS_VIEWS_FF="$(foreach folder,$(HARNESS_FOLDERS),$(wildcard $(folder)/*_FF.lib))" \
	  $(PNR) scripts/harness_timing.tcl > $(HARNESS)/timing.log 2>&1 || { tail -5 $(HARNESS)/timing.log; echo "check-harness: the timing stopped"; }; \
	  cat $(HARNESS)/clocks.txt 2>/dev/null || true; \
	  for corner in SS FF; do python3 scripts/harness.py timing --listing $(HARNESS)/instances.txt \
	    --chip $(HARNESS)/ports_$$corner.txt --reference '$(HARNESS_REFERENCE)' --corner $$corner \
	    --tolerance $(HARNESS_TOLERANCE) || echo timing-$$corner >> $(HARNESS)/failed; done
	@$(PYTHON_EXE) scripts/gds_names.py merge --gds $(foreach folder,$(HARNESS_FOLDERS),$(wildcard $(folder)/*.gds)) \
	  --kit $(GDS_CELLS) --keep $(GDS_EMPTY_CELLS) --instance $(HARNESS_INSTANCES) --top $(HARNESS_TOP) \
	  --out $(HARNESS)/chip.gds || echo gds >> $(HARNESS)/failed
	@if [ -s $(HARNESS)/failed ]; then echo "check-harness failed: $$(tr '\n' ' ' < $(HARNESS)/failed)"; exit 1; fi

# FLAT TIMING
# The chip of the harness timed flat, as a top would time it: each instance
# on its hand-off netlist with its hand-off SPEF read under its instance path,
# every net that crosses an instance's edge stitched from the block's
# extraction and the top's pin, and each clock brought from a chip port
# through a chain of three clock buffers of the top with 120 um of M6 between
# them (scripts/flat_timing.py gives the reasons). Each mode and corner is a
# session of its own with the hand-offs' constraints given each instance's
# prefix and path: 5% derates, the locked uncertainties, propagated clocks
# and reconvergence credit. Each grade's hand-off is also timed alone in the
# same way, and the worst hold paths inside each instance at FF are traced in
# both. The port budgets of every run count from the register that the
# grade's last whole sign-off run took for each clock's mean arrival, so that
# every port figure is comparable with sign-off's. The report sets the figures beside sign-off's and the views-based
# harness's, and fails on an instance that does not link, a loaded wire
# without parasitics, a constraint that matches nothing, an unconstrained
# endpoint other than an unread input, a negative slack, an unread report or a
# session that stopped. FLAT_HANDOFFS points the run at other hand-offs.
FLAT           ?= build/flat
FLAT_HANDOFFS  ?= $(HARNESS_HANDOFFS)
FLAT_MODES     := func shift
FLAT_CORNERS   := SS FF
FLAT_TRACE     := 10
FLAT_SIGNOFF   := build/{grade}/signoff/full/timing/{mode}/{corner}/sta.tsv
FLAT_LIBS_SS   := $(SLOW_LIBS) $(MACRO_LIBS)
FLAT_LIBS_FF   := $(FAST_LIBS) $(MACRO_LIBS)
# The chip of timing views with the same clock chains, which tells the views'
# own share of a difference from the top's.
FLAT_VIEW_FOLDERS = $(foreach entry,$(FLAT_HANDOFFS),$(lastword $(subst =, ,$(entry))))
FLAT_VIEW_LEFS  = $(foreach folder,$(FLAT_VIEW_FOLDERS),$(wildcard $(folder)/*.lef))
FLAT_VIEW_LIBS  = $(foreach folder,$(FLAT_VIEW_FOLDERS),$(wildcard $(folder)/*_$(1).lib))
FLAT_FOLDER     = $(lastword $(subst =, ,$(filter $(1)=%,$(FLAT_HANDOFFS))))
FLAT_NETLISTS  := $(foreach folder,$(foreach entry,$(FLAT_HANDOFFS),$(lastword $(subst =, ,$(entry)))),$(wildcard $(folder)/*.v))

# $(call flat_session,NAME,MODE,CORNER,NETLISTS,TOP,SPEFS,TOP_SPEF,SDC,PIN_SDC,TRACE)
flat_session = FLAT_LIBS="$(strip $(if $(filter views_%,$(strip $(1))),$(if $(filter SS,$(strip $(3))),$(SLOW_LIBS),$(FAST_LIBS)) $(call FLAT_VIEW_LIBS,$(strip $(3))),$(FLAT_LIBS_$(strip $(3)))))" FLAT_NETLISTS="$(strip $(4))" FLAT_TOP=$(strip $(5)) FLAT_SPEFS="$(strip $(6))" FLAT_TOP_SPEF=$(strip $(7)) FLAT_SDC=$(strip $(8)) FLAT_PIN_SDC=$(strip $(9)) FLAT_TRACE=$(strip $(10)) FLAT_OUT=$(FLAT)/$(strip $(1)) $(PNR) scripts/flat_timing.tcl > $(FLAT)/$(strip $(1)).log 2>&1 || { tail -n 5 $(FLAT)/$(strip $(1)).log; echo "flat-timing: the session $(strip $(1)) stopped"; exit 1; }; if grep -E '$(PNR_UNMATCHED)' $(FLAT)/$(strip $(1)).log; then echo "flat-timing: a constraint of the session $(strip $(1)) matches nothing"; exit 1; fi

.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT); mkdir -p $(FLAT)
	@python3 scripts/flat_timing.py chip --handoff $(FLAT_HANDOFFS) --instance $(HARNESS_INSTANCES) --top $(HARNESS_TOP) \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --signoff '$(FLAT_SIGNOFF)' --out $(FLAT)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,chip_$(mode)_$(corner),$(mode),$(corner),$(FLAT)/chip.v $(FLAT_NETLISTS),$(HARNESS_TOP),\
	    $(foreach inst,$(HARNESS_INSTANCES),$(firstword $(subst =, ,$(inst)))=$(call FLAT_FOLDER,$(lastword $(subst =, ,$(inst))))/$(lastword $(subst =, ,$(inst))).spef),\
	    $(FLAT)/top.spef,$(FLAT)/$(mode)_$(corner).sdc,$(FLAT)/$(mode)_pin.sdc,$(FLAT_TRACE));))
	@$(foreach grade,$(GRADES),$(foreach mode,$(FLAT_MODES),\
	  python3 scripts/flat_timing.py pairs --listing $(FLAT)/instances.txt --traced $(FLAT)/chip_$(mode)_FF.traced \
	    --grade $(grade) --out $(FLAT)/alone_$(grade)_$(mode).pairs;))
	@$(foreach grade,$(GRADES),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_session,alone_$(grade)_$(mode)_$(corner),$(mode),$(corner),$(call FLAT_FOLDER,$(grade))/$(grade).v,$(grade),\
	    =$(call FLAT_FOLDER,$(grade))/$(grade).spef,,$(FLAT)/alone_$(grade)_$(mode)_$(corner).sdc,,\
	    $(if $(filter FF,$(corner)),$(FLAT)/alone_$(grade)_$(mode).pairs,0));)))
	@$(foreach corner,$(FLAT_CORNERS),\
	  FLAT_VIEWS=1 FLAT_LEFS="$(FLAT_VIEW_LEFS)" \
	  $(call flat_session,views_func_$(corner),func,$(corner),$(FLAT)/chip.v,$(HARNESS_TOP),,$(FLAT)/top_chains.spef,\
	    $(FLAT)/func_views.sdc,,0);)
	@python3 scripts/flat_timing.py report --dir $(FLAT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --signoff '$(FLAT_SIGNOFF)' --views '$(HARNESS)/ports_{corner}.txt' \
	  --out $(FLAT)/report.txt

# SIGN-OFF
# The whole flow to GDS, then every sign-off check in both modes at every
# corner, for each grade in turn, then the harness of both grades' hand-offs
# and the flat timing of its chip.
# SIGNOFF_OPTIONS=--record renews the grade's rows of runs/signoff.csv, and
# SIGNOFF_GRADES picks the grades. The last lines give each grade's verdict.
SIGNOFF_OPTIONS ?=
SIGNOFF_GRADES  ?= $(GRADES)
VERDICTS        := build/signoff_verdicts.txt

signoff:
	@mkdir -p $(dir $(VERDICTS)); rm -f $(VERDICTS); status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  if $(MAKE) signoff-grade GRADE=$$grade; then checks=passed; else checks=failed; status=1; fi; \
	  verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
	    build/$$grade/signoff/full/report.json 2>/dev/null || echo "no verdict"); \
	  echo "$$grade: $$verdict from the sign-off command, own checks and hand-off $$checks" >> $(VERDICTS); \
	done; \
	if [ "$(sort $(SIGNOFF_GRADES))" = "$(sort $(GRADES))" ]; then \
	  if $(MAKE) check-harness; then harness=passed; else harness=failed; status=1; fi; \
	  echo "harness of both grades' hand-offs: $$harness" >> $(VERDICTS); \
	  if $(MAKE) flat-timing; then flat=passed; else flat=failed; status=1; fi; \
	  echo "flat timing of the harness chip: $$flat" >> $(VERDICTS); \
	else \
	  echo "harness of both grades' hand-offs: not run, since this run made the hand-off of $(SIGNOFF_GRADES) only" >> $(VERDICTS); \
	  echo "flat timing of the harness chip: not run, since this run made the hand-off of $(SIGNOFF_GRADES) only" >> $(VERDICTS); \
	fi; \
	cat $(VERDICTS); exit $$status

# The sign-off command first, then the project's own checks on the routed
# design, the final netlist, the spare cells of the final DEF and the sign-off
# run's bench figures, and last the hand-off and the check of its views. Every
# step runs, and the target fails if any of them failed.
signoff-grade: gds
	status=0; \
	signoff run signoff/$(GRADE).toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) --out $(B)/signoff/full || status=1; \
	$(MAKE) checks CHECK_DB=$(B)/final/final.odb LATENCY_REPORT=$(B)/signoff/full/report.json || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(B)/final/final.v || status=1; \
	$(MAKE) check-reset-tree RESET_NETLIST=$(B)/final/final.v || status=1; \
	$(MAKE) check-spares || status=1; \
	$(MAKE) x-check || status=1; \
	{ $(MAKE) handoff && $(MAKE) check-views; } || status=1; \
	exit $$status

# POWER FEED POINTS
# The [power] sources of the sign-off configuration, from the placed DEF.
power-sources: $(B)/dpl/dpl.done
	@python3 scripts/power_sources.py --def $(B)/dpl/dpl.def --pitch $(PDN_TOP_M8_PITCH)

# EQUIVALENCE
# The placed netlist, scan chains included, is proved against the RTL with
# scan held off.
$(B)/equiv/equiv.done: $(B)/dpl/dpl.done
	$(EQUIV) $(B)/equiv $(TOP) "$(SYNTH_PARAMS)" $(B)/dpl/dpl.v $(B)/synth/stages "$(SLOW_LIBS) $(MACRO_LIBS)" $(RTL_FILES)
	@touch $@

equiv: $(B)/equiv/equiv.done

# EARLY SIGN-OFF
early: $(B)/dpl/dpl.done
	signoff run signoff/$(GRADE).toml --early $(B)/dpl/dpl.def --out $(B)/signoff/early

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(B)/dpl/dpl.done
	python3 scripts/check_floorplan.py --def $(B)/dpl/dpl.def --config flow/config.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --toml signoff/$(GRADE).toml

# CI
# The flow through global placement, scan stitching and legalization, then the
# proof, the early sign-off run on the placed DEF and the floorplan check.
ci-flow:
	$(MAKE) dpl
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-reset-tree

# TESTS
# The project's test command: model tests, the sign-off function checks
# (lock, design, bench, coverage and mutants) and the testbench runs with the
# clock-gate watch, then CI's flow part, the scan shift simulation and the
# four-state check, for each grade.
SIGNOFF_CORES  ?= 8
FUNCTION_CORES ?= 7

# The function checks of the grades run side by side, each on FUNCTION_CORES,
# and each prints its log once both have ended.
test: check-design-descriptions
	python3 -m pytest -q model/tests
	status=0; pids=""; \
	for grade in $(GRADES); do \
	  mkdir -p build/$$grade/signoff; \
	  signoff run signoff/$$grade.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) \
	    --out build/$$grade/signoff/function > build/$$grade/signoff/function.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do cat build/$$grade/signoff/function.log; done; \
	exit $$status
	for grade in $(GRADES); do $(MAKE) bench GRADE=$$grade || exit 1; done
	for grade in $(GRADES); do \
	  $(MAKE) ci-flow GRADE=$$grade && $(MAKE) scan-shift GRADE=$$grade && $(MAKE) x-check GRADE=$$grade || exit 1; \
	done

# CELL COUNTS
# One synthesis for each CAC_CANDIDATES value, in folders of their own.
cell-counts: $(SDC_FILE)
	for candidates in 5 9 17; do \
	  out=$(B)/counts/cac$$candidates; mkdir -p $$out; \
	  SYNTH_OUT=$$out SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
	    SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=/opt/signoff SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	    SYNTH_PARAMS=CAC_CANDIDATES=$$candidates $(SYNTHESIZE) > $$out/synth.log 2>&1; \
	  echo "CAC_CANDIDATES=$$candidates $$(head -3 $$out/synth_results.rpt | tr '\n' ' ')"; \
	done

# SIMULATION CHECKS
# The cell models are the kit's RVT models under the names of the L and SL
# cells that the netlists use, copied into the build folder.
.PHONY: scan-shift x-check check-reset-tree bench

CELL_MODEL_DIR     := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_SOURCES := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS        := $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
MACRO_MODELS       := tb/models/fakeram7_64x256.sv
SIM_TIME_LIMIT     := 300

$(CHECKS)/cells/asap7_%.v: $(CELL_MODEL_SOURCES)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# The scan chains of the stitched netlist are traced for their lengths and
# inversions. In shift mode every chain then shifts a walking one, a walking
# zero and a pseudo-random run, which scan_out must repeat exactly.
SCAN_NETLIST ?= $(B)/dpl/dpl.v

$(B)/dpl/dpl.v: $(B)/dpl/dpl.done ;

scan-shift: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan_shift
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --pixel-chains $(SCAN_CHAINS_PIX) --fabric-chains $(SCAN_CHAINS_FAB) --balance $(SCAN_BALANCE) \
	  --out $(CHECKS)/scan_shift/chains.txt > $(CHECKS)/scan_shift/chains.rpt || { cat $(CHECKS)/scan_shift/chains.rpt; exit 1; }
	timeout $(SIM_TIME_LIMIT) $(call SIMULATE_NETLIST,scan_shift_tb,$(MACRO_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv,$(CELL_MODELS),+chains=$(CHECKS)/scan_shift/chains.txt) \
	  > $(CHECKS)/scan_shift/sim.log 2>&1 || { tail -30 $(CHECKS)/scan_shift/sim.log; exit 1; }
	@sed -n '/^chain  clock/,$$p' $(CHECKS)/scan_shift/sim.log
	@grep -q '^scan shift: passed' $(CHECKS)/scan_shift/sim.log || { echo "scan shift: no pass in the log"; exit 1; }

# Every run of the testbench on the RTL, with the gate watch bound into the ICG
# cells, so that each run also judges the edges that every clock gate passes.
BENCH_PERIOD_NS := $(shell python3 -c 'print($(PIXEL_PERIOD_PS) / 1000)')
BENCH_TESTS := $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

bench: $(CELL_MODELS)
	@mkdir -p $(CHECKS)/bench
	@status=0; for test in $(BENCH_TESTS); do \
	  timeout $(SIM_TIME_LIMIT) $(call SIMULATE,sechura_cfa_tb,$(RTL_FILES) $(MACRO_MODELS) tb/sechura_cfa_tb.sv tb/clock_gate_watch.sv,$(CELL_MODELS),+test=$$test +gates +period_ns=$(BENCH_PERIOD_NS)) \
	    > $(CHECKS)/bench/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(CHECKS)/bench/$$test.log && ! grep -q '^BENCH FAIL' $(CHECKS)/bench/$$test.log; then \
	    echo "bench $$test at $(BENCH_PERIOD_NS) ns: passed"; \
	  else \
	    echo "bench $$test at $(BENCH_PERIOD_NS) ns: failed"; grep -m 5 '^ERROR' $(CHECKS)/bench/$$test.log; status=1; \
	  fi; \
	done; exit $$status

# The asynchronously cleared flops of the pixel reset synchronizer, and the
# first plain flop after them, may drive flop data pins only, so that every
# synchronous reset and gate enable sees an assertion at one clock edge.
RESET_NETLIST ?= $(B)/dpl/dpl.v

check-reset-tree: $(RESET_NETLIST)
	@mkdir -p $(CHECKS)/reset_tree
	python3 scripts/reset_tree.py --netlist $(RESET_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  > $(CHECKS)/reset_tree/reset_tree.rpt || { cat $(CHECKS)/reset_tree/reset_tree.rpt; exit 1; }
	@cat $(CHECKS)/reset_tree/reset_tree.rpt

# The RTL and the synthesized netlist start with every flop unknown and both
# resets low. No output may be X or Z once its domain's reset has acted,
# through the release, idle cycles and one register read.
X_RTL     ?= $(RTL_FILES)
X_NETLIST ?= $(B)/synth/synth.v

$(B)/synth/synth.v: $(B)/synth/synth.done ;

x-check: $(X_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/x_check
	timeout $(SIM_TIME_LIMIT) $(call SIMULATE,x_check_tb,$(X_RTL) $(MACRO_MODELS) tb/x_check_tb.sv,$(CELL_MODELS)) \
	  > $(CHECKS)/x_check/rtl.log 2>&1 || { tail -30 $(CHECKS)/x_check/rtl.log; exit 1; }
	@grep -q '^x check: passed' $(CHECKS)/x_check/rtl.log || { echo "x check: no pass in the RTL log"; exit 1; }
	@echo "x check: RTL passed"
	timeout $(SIM_TIME_LIMIT) $(call SIMULATE_NETLIST,x_check_tb,$(MACRO_MODELS) $(X_NETLIST) tb/x_check_tb.sv,$(CELL_MODELS)) \
	  > $(CHECKS)/x_check/netlist.log 2>&1 || { tail -30 $(CHECKS)/x_check/netlist.log; exit 1; }
	@grep -q '^x check: passed' $(CHECKS)/x_check/netlist.log || { echo "x check: no pass in the netlist log"; exit 1; }
	@echo "x check: netlist passed"

clean-flow:
	rm -rf $(B)

FORCE:

# OWN CHECKS
include scripts/checks.mk
