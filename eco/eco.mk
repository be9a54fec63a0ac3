# release 1.2: a metal-only functional ECO on the routed database of release 1.1
#
# the frozen design's RTL, bench and flow stay as they are, so that the stages above still rebuild
# release 1.1; the revised RTL, bench and model are patched copies in the build folder, and the
# ECO stages below start from release 1.1's final database

ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCES := $(shell find rtl tb model tests/cases -type f 2>/dev/null | sort)

.PHONY: eco_src
eco_src: $(ECO_SRC)/.patched

# a fresh copy each time the sources or the patches change
$(ECO_SRC)/.patched: $(ECO_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do test ! -s $$patch || patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

export ECO_DIR
ECO_LOGS := $(ECO_DIR)/logs

# as run_stage, with the ECO's own logs
define eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "eco $(3): log in $(ECO_LOGS)/$(3).log"
	@$(1) > $(ECO_LOGS)/$(3).log 2>&1 || { tail -n 20 $(ECO_LOGS)/$(3).log; rm -f $(2); exit 1; }
endef

# the revised RTL synthesized afresh, only as the reference of the equivalence check
ECO_RTL := $(patsubst %,$(ECO_SRC)/%,$(RTL_SOURCES))

$(ECO_DIR)/1_synth.sha256: stamp_settings = $(SLOW_LIBS) $(TECH_LEF) $(DONT_USE_CELLS)
$(ECO_DIR)/1_synth.sha256: $(ECO_SRC)/.patched $(SDC_FILE) $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(ECO_DIR)/reports
	@{ sha256sum $(ECO_RTL) $(SDC_FILE) $(SYNTH_SCRIPT); echo '$(stamp_settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/1_synth.sha256
	$(call eco_stage,RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports RTL_SOURCES="$(ECO_RTL)" $(run_synth),$@,1_synth)

# stage 1: netlist edits on release 1.1's final DEF
$(ECO_DIR)/7_edit.sha256: stamp_settings = $(CELL_LEFS)
$(ECO_DIR)/7_edit.sha256: $(RESULTS)/6_final.def flow/settings.tcl eco/edit.tcl eco/edits.tcl FORCE
	$(content_stamp)

$(ECO_DIR)/7_edit.def $(ECO_DIR)/7_edit.nets &: $(ECO_DIR)/7_edit.sha256
	$(call eco_stage,ECO_START_DEF=$(RESULTS)/6_final.def $(run_layout) eco/edit.tcl,$(ECO_DIR)/7_edit.def $(ECO_DIR)/7_edit.nets,7_edit)

# stage 2: the changed nets routed in a scratch session, the rest held
$(ECO_DIR)/7_route.sha256: stamp_settings = $(CELL_LEFS) $(THREADS)
$(ECO_DIR)/7_route.sha256: $(ECO_DIR)/7_edit.def $(ECO_DIR)/7_edit.nets flow/settings.tcl eco/route.tcl FORCE
	$(content_stamp)

$(ECO_DIR)/7_route_scratch.def: $(ECO_DIR)/7_route.sha256
	$(call eco_stage,$(run_layout) eco/route.tcl,$@,7_route)

# stage 3: the new wiring spliced into the edited DEF
$(ECO_DIR)/6_final.def: $(ECO_DIR)/7_route_scratch.def $(ECO_DIR)/7_edit.def $(ECO_DIR)/7_edit.nets eco/splice.py
	$(call eco_stage,python3 eco/splice.py --edited $(ECO_DIR)/7_edit.def --scratch $< --nets $(ECO_DIR)/7_edit.nets --output $@,$@,7_splice)

# stage 4: checks, netlist, parasitics and timing
ECO_VIEWS := $(ECO_DIR)/5_fill.odb $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.sdc \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(ECO_DIR)/6_final.$(corner).spef)

$(ECO_DIR)/6_final.rpt: $(ECO_DIR)/6_final.def $(SDC_FILE) flow/settings.tcl eco/finish.tcl $(FINISH_HOOK)
	$(call eco_stage,$(run_layout) eco/finish.tcl,$@ $(ECO_VIEWS),8_finish)

$(ECO_VIEWS): $(ECO_DIR)/6_final.rpt ;

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.def
	{ echo 'read_lef $(TECH_LEF)'; for lef in $(CELL_LEFS); do echo "read_lef $$lef"; done; \
	  echo 'read_def $<'; echo 'write_db $@'; } > $(ECO_DIR)/6_final_odb.tcl
	openroad -no_init -exit $(ECO_DIR)/6_final_odb.tcl > $(ECO_LOGS)/6_final_odb.log 2>&1 || { tail $(ECO_LOGS)/6_final_odb.log; rm -f $@; exit 1; }

# the GDS, with the metal fill drawn afresh and the base fill from the unchanged cells
$(ECO_DIR)/6_final.stream.gds: $(ECO_DIR)/6_final.def flow/gds.py
	@mkdir -p $(ECO_LOGS)
	@echo "eco 6_final_gds: log in $(ECO_LOGS)/6_final_gds.log"
	@python3 flow/gds.py --def $(ECO_DIR)/6_final.def --top $(DESIGN) --map $(LAYER_MAP) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --output $@ --report $(ECO_DIR)/6_final_gds.rpt --picture $(ECO_DIR)/6_final_corner.png \
	  > $(ECO_LOGS)/6_final_gds.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_final_gds.log; rm -f $@; exit 1; }

# the second metal fill held to the kit's filler space (MxFil.b): squares of neighbouring gaps that
# the stream's second pass put closer than 0.42 um are taken out; Metal2 to Metal5 change anyway
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.stream.gds eco/fill_space.py
	@echo "eco 6_final_fill_space: log in $(ECO_LOGS)/6_final_fill_space.log"
	@python3 eco/fill_space.py $< --top $(DESIGN) --output $@ --report $(ECO_DIR)/6_final_fill_space.rpt \
	  > $(ECO_LOGS)/6_final_fill_space.log 2>&1 || { tail -n 20 $(ECO_LOGS)/6_final_fill_space.log; rm -f $@; exit 1; }

# the project's own checks on the ECO's layout, with the layers that the ECO must leave as they are
ECO_HELD_LAYERS := Metal1 TopMetal1 TopVia1 TopMetal2 TopVia2
ECO_CHECKS := RESULTS=$(ECO_DIR) SIGNOFF_DIR=$(BUILD_DIR)/signoff/$(DESIGN)_eco CONFIG=signoff/$(DESIGN)_eco.toml \
  DESIGN_JSON=eco/design.json CHECKS_OUT=$(BUILD_DIR)/checks_eco REFERENCE_GDS=$(RESULTS)/6_final.gds \
  HELD_LAYERS="$(ECO_HELD_LAYERS)" CLOCK_SHOW="spare_019_cell00/CLK spare_019_cell02/CLK u_core.u_register_file.irq*/CLK"

.PHONY: eco_checks
eco_checks:
	$(ECO_CHECKS) bash scripts/own_checks.sh

.PHONY: eco_layout eco_synth
eco_layout: $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.rpt
eco_synth: $(ECO_DIR)/1_synth.v

# hand-off views of release 1.2, one session for each corner, beside release 1.1's
ECO_VIEW_DIR := $(ECO_DIR)/views

$(ECO_VIEW_DIR)/$(DESIGN).%.lib: $(ECO_DIR)/5_fill.odb $(ECO_DIR)/6_final.%.spef $(wildcard constraints/$(DESIGN).*.sdc) flow/views.tcl
	@mkdir -p $(ECO_VIEW_DIR)
	$(call eco_stage,RESULTS_DIR=$(ECO_DIR) VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" $(run_layout) flow/views.tcl,$@,views_$*)

.PHONY: eco_handoff
eco_handoff: $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEW_DIR)/$(DESIGN).$(corner).lib) $(ECO_DIR)/6_final.gds
	cp $(ECO_DIR)/6_final.gds $(ECO_VIEW_DIR)/$(DESIGN).gds
	cd $(ECO_VIEW_DIR) && sha256sum $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).*.lib $(DESIGN).*.spef $(DESIGN).*.sdc > MANIFEST
	cat $(ECO_VIEW_DIR)/MANIFEST

handoff: eco_handoff
