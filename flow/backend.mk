FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
TYP_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

CTS_HOOK ?= tools/cts_hook.tcl
ROUTE_HOOK ?= tools/route_hook.tcl
ROUTE_LAYERS_HOOK ?= tools/route_layers_hook.tcl
ROUTE_TEST_HOOK ?= tools/route_test_hook.tcl
FINISH_HOOK ?= tools/finish_hook.tcl

export FAST_LIBS TYP_LIBS CTS_HOOK ROUTE_HOOK ROUTE_LAYERS_HOOK ROUTE_TEST_HOOK FINISH_HOOK

.PHONY: cts test_hold route route_test finish gds views eco handoff
cts: $(RESULTS)/5_cts.odb

$(RESULTS)/5_cts.sha256: stamp_settings = $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS)$(if $(CORE_PERIOD_NS), $(CORE_PERIOD_NS))
$(RESULTS)/5_cts.sha256: $(RESULTS)/4_place.odb $(SDC_FILE) flow/settings.tcl flow/cts.tcl $(CTS_HOOK) FORCE
	$(content_stamp)

$(RESULTS)/5_cts.odb $(RESULTS)/5_cts.def &: $(RESULTS)/5_cts.sha256
	$(call run_stage,$(run_layout) flow/cts.tcl,$(RESULTS)/5_cts.odb $(RESULTS)/5_cts.def)

test_hold: $(RESULTS)/5_test_hold.odb

$(RESULTS)/5_test_hold.sha256: stamp_settings = $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS)$(if $(CORE_PERIOD_NS), $(CORE_PERIOD_NS))
$(RESULTS)/5_test_hold.sha256: $(RESULTS)/5_cts.odb constraints/$(DESIGN).shift.sdc constraints/$(DESIGN).capture.sdc \
    flow/settings.tcl flow/test_hold.tcl FORCE
	$(content_stamp)

$(RESULTS)/5_test_hold.odb $(RESULTS)/5_test_hold.def &: $(RESULTS)/5_test_hold.sha256
	$(call run_stage,$(run_layout) flow/test_hold.tcl,$(RESULTS)/5_test_hold.odb $(RESULTS)/5_test_hold.def)

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.sha256: stamp_settings = $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(THREADS)$(if $(CORE_PERIOD_NS), $(CORE_PERIOD_NS))
$(RESULTS)/5_route.sha256: $(RESULTS)/5_test_hold.odb $(SDC_FILE) flow/settings.tcl flow/route.tcl $(ROUTE_HOOK) $(ROUTE_LAYERS_HOOK) FORCE
	$(content_stamp)

$(RESULTS)/5_route.odb $(RESULTS)/5_route.def &: $(RESULTS)/5_route.sha256
	$(call run_stage,$(run_layout) flow/route.tcl,$(RESULTS)/5_route.odb $(RESULTS)/5_route.def)

route_test: $(RESULTS)/5_route_test.odb

$(RESULTS)/5_route_test.sha256: stamp_settings = $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(THREADS)$(if $(CORE_PERIOD_NS), $(CORE_PERIOD_NS))
$(RESULTS)/5_route_test.sha256: $(RESULTS)/5_route.odb constraints/$(DESIGN).shift.sdc constraints/$(DESIGN).capture.sdc \
    $(SDC_FILE) flow/settings.tcl flow/route_test.tcl flow/route_test_setup.tcl $(ROUTE_TEST_HOOK) $(ROUTE_LAYERS_HOOK) FORCE
	$(content_stamp)

# the test-mode repair, then functional setup on its extraction, which fails the stage when negative
$(RESULTS)/5_route_test.odb $(RESULTS)/5_route_test.def &: $(RESULTS)/5_route_test.sha256
	$(call run_stage,$(run_layout) flow/route_test.tcl,$(RESULTS)/5_route_test.odb $(RESULTS)/5_route_test.def)
	@echo "5_route_test_setup: log in $(LOGS)/5_route_test_setup.log"
	@$(run_layout) flow/route_test_setup.tcl > $(LOGS)/5_route_test_setup.log 2>&1 || \
	  { tail -n 20 $(LOGS)/5_route_test_setup.log; rm -f $(RESULTS)/5_route_test.odb $(RESULTS)/5_route_test.def; exit 1; }

finish: $(RESULTS)/6_final.odb $(RESULTS)/6_final.png

FINAL_VIEWS := $(RESULTS)/5_fill.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(RESULTS)/6_final.$(corner).spef)

$(RESULTS)/6_final.sha256: stamp_settings = $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS)$(if $(CORE_PERIOD_NS), $(CORE_PERIOD_NS))
$(RESULTS)/6_final.sha256: $(RESULTS)/5_route_test.odb $(SDC_FILE) flow/settings.tcl flow/finish.tcl $(FINISH_HOOK) FORCE
	$(content_stamp)

# one target runs the stage, so that its log keeps one name whichever view is asked for
$(RESULTS)/6_final.def: $(RESULTS)/6_final.sha256
	$(call run_stage,$(run_layout) flow/finish.tcl,$(FINAL_VIEWS))

$(filter-out $(RESULTS)/6_final.def,$(FINAL_VIEWS)): $(RESULTS)/6_final.def ;

# sign-off and the pictures read the layout through OpenROAD, which takes the DEF
$(RESULTS)/6_final.odb: $(RESULTS)/6_final.def
	{ echo 'read_lef $(TECH_LEF)'; for lef in $(CELL_LEFS); do echo "read_lef $$lef"; done; \
	  echo 'read_def $<'; echo 'write_db $@'; } > $(RESULTS)/6_final_odb.tcl
	openroad -no_init -exit $(RESULTS)/6_final_odb.tcl > $(LOGS)/6_final_odb.log 2>&1 || { tail $(LOGS)/6_final_odb.log; rm -f $@; exit 1; }

# gds
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
  $(PLATFORM_DIR)/gds/bondpad_70x70.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final_gds.sha256: stamp_settings = $(CELL_LEFS) $(CELL_GDS) $(LAYER_MAP)
$(RESULTS)/6_final_gds.sha256: $(RESULTS)/6_final.def flow/gds.py scripts/check_fill_space.py FORCE
	$(content_stamp)

# the log takes the stage's own name, since the final stage already writes 6_final.log
$(RESULTS)/6_final.gds: $(RESULTS)/6_final_gds.sha256
	@echo "6_final_gds: log in $(LOGS)/6_final_gds.log"
	@python3 flow/gds.py --def $(RESULTS)/6_final.def --top $(DESIGN) --map $(LAYER_MAP) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --output $@ --report $(REPORTS)/6_final_gds.rpt --picture $(RESULTS)/6_final_corner.png \
	  > $(LOGS)/6_final_gds.log 2>&1 || { tail -n 20 $(LOGS)/6_final_gds.log; rm -f $@; exit 1; }
	@python3 scripts/check_fill_space.py $@ --top $(DESIGN) --report $(REPORTS)/6_final_fill_space.rpt \
	  > $(LOGS)/6_final_fill_space.log 2>&1 || { cat $(LOGS)/6_final_fill_space.log; rm -f $@; exit 1; }

# hand-off views, one session for each corner
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS := $(RESULTS)/views
view_libs_slow_1p08V_125C := $(SLOW_LIBS)
view_libs_typ_1p20V_25C := $(TYP_LIBS)
view_libs_fast_1p32V_m40C := $(FAST_LIBS)

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN).$(corner).lib)

$(VIEWS)/$(DESIGN).%.lib: $(RESULTS)/5_fill.odb $(RESULTS)/6_final.%.spef $(wildcard constraints/$(DESIGN).*.sdc) flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call run_stage,VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" $(run_layout) flow/views.tcl,$@)

handoff: views gds
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cd $(VIEWS) && sha256sum $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).*.lib $(DESIGN).*.spef $(DESIGN).*.sdc > MANIFEST
	cat $(VIEWS)/MANIFEST

# eco round on the routed database, against sign-off's own parasitics where they exist
ECO_PARASITICS ?= $(BUILD_DIR)/signoff/$(DESIGN)/parasitics
export ECO_PARASITICS

eco: $(RESULTS)/7_eco.def

$(RESULTS)/7_eco.sha256: stamp_settings = $(CELL_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(ECO_PARASITICS)$(if $(CORE_PERIOD_NS), $(CORE_PERIOD_NS))
$(RESULTS)/7_eco.sha256: $(RESULTS)/5_fill.odb $(SDC_FILE) flow/settings.tcl flow/eco.tcl $(FINISH_HOOK) FORCE
	$(content_stamp)

$(RESULTS)/7_eco.odb $(RESULTS)/7_eco.def &: $(RESULTS)/7_eco.sha256
	$(call run_stage,$(run_layout) flow/eco.tcl,$(RESULTS)/7_eco.odb $(RESULTS)/7_eco.def)

# the Activ and GatPoly fill must not change when only the routing does, with a removed group of cells as control
.PHONY: base_fill_test
base_fill_test: $(RESULTS)/6_final.def
	python3 scripts/test_base_fill.py $(RESULTS)/6_final.def --top $(DESIGN) --map $(LAYER_MAP) \
	  $(foreach lef,$(TECH_LEF) $(CELL_LEFS),--lef $(lef)) $(foreach gds,$(CELL_GDS),--gds $(gds)) \
	  --out $(RESULTS)/base_fill_test

# the report domain's hold padding at the fast corner on sign-off's parasitics (after a sign-off run),
# against the routed repair's margin of 0.1 ns and the bound of 0.4 ns above it,
# timed in a session of that corner alone, and its divided clock's latency in three sessions: the
# layout tool's with both corners loaded, as the flow's repairs time it, the layout tool's with the
# fast corner alone, and OpenROAD's with the fast corner alone, as sign-off times it
SIGNOFF_PARASITICS ?= $(BUILD_DIR)/signoff/$(DESIGN)/parasitics
DOMAIN_REGISTER := u_core.u_event_report.read_pointer?0?$$*
export SIGNOFF_PARASITICS

.PHONY: report_domain
report_domain: $(RESULTS)/6_final.def
	@mkdir -p $(REPORTS) $(LOGS)
	DOMAIN_DEF=$< DOMAIN_SPEF=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef DOMAIN_LIBS="$(FAST_LIBS)" \
	  DOMAIN_CLOCK=report_div_clk DOMAIN_FROM='u_core.u_register_file.dp_rst$$*' DOMAIN_MARGIN_NS=0.1 \
	  DOMAIN_BOUND_NS=0.4 DOMAIN_REPORT=$(REPORTS)/report_domain_hold.rpt \
	  openroad -threads $(THREADS) -no_splash -no_init -exit scripts/report_domain_hold.tcl > $(LOGS)/report_domain_hold.log 2>&1
	LATENCY_DEF=$< LATENCY_SPEF_DIR=$(SIGNOFF_PARASITICS) LATENCY_REGISTER='$(DOMAIN_REGISTER)' LATENCY_CORNERS="slow fast" \
	  LATENCY_REPORT=$(REPORTS)/report_latency_flow_two_corners.rpt \
	  $(run_layout) scripts/report_clock_latency.tcl > $(LOGS)/report_latency_flow_two_corners.log 2>&1
	LATENCY_DEF=$< LATENCY_SPEF_DIR=$(SIGNOFF_PARASITICS) LATENCY_REGISTER='$(DOMAIN_REGISTER)' LATENCY_CORNERS=fast \
	  LATENCY_REPORT=$(REPORTS)/report_latency_flow_fast.rpt \
	  $(run_layout) scripts/report_clock_latency.tcl > $(LOGS)/report_latency_flow_fast.log 2>&1
	LATENCY_DEF=$< LATENCY_SPEF_DIR=$(SIGNOFF_PARASITICS) LATENCY_REGISTER='$(DOMAIN_REGISTER)' LATENCY_CORNERS=fast \
	  LATENCY_REPORT=$(REPORTS)/report_latency_openroad_fast.rpt \
	  openroad -threads $(THREADS) -no_splash -no_init -exit scripts/report_clock_latency.tcl > $(LOGS)/report_latency_openroad_fast.log 2>&1
	@grep -h '^figures\|_endpoints\|_delay_cells\|_over_' $(REPORTS)/report_domain_hold.rpt $(REPORTS)/report_latency_*.rpt
