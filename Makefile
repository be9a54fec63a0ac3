DESIGN := pdl_chip
BUILD_DIR ?= build
THREADS ?= 8

RESULTS := $(BUILD_DIR)/$(DESIGN)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs

# kit and platform
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# the platform's technology LEF, which sign-off reads too, so that the DEF's generated vias name its rules
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef \
  $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# the standard cells come first, since the first library sets the units
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# design
RTL_SOURCES := rtl/pdl_pkg.sv $(filter-out rtl/pdl_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/$(DESIGN).func.sdc

# the functional constraints take another grade's core period from here; empty is the nominal one
CORE_PERIOD_NS ?=

# scan flops come in by swap after synthesis, and the pads only as instantiated
DONT_USE_CELLS := sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold \
  sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# the outline frozen at RTL freeze: 634,020 um2 of cells at synthesis and 1,668,499 um2 of macros
# make 52% of an L of width 2,233.98 um, in a die of 2,906.40 um; an empty width derives it afresh
CORE_WIDTH ?= 2233.98

export CORE_PERIOD_NS DESIGN THREADS PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS SDC_FILE DONT_USE_CELLS CORE_WIDTH
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export RTL_SOURCES

include tools/tools.mk
include flow/backend.mk

.PHONY: all synth floorplan pdn spares place picture signoff checks prove gating_reference clean FORCE
all: place

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/4_place.odb

# a stage reruns only when the content of its inputs changes: its stamp holds the sums of the
# inputs and settings and is rewritten only when they differ, so file dates alone trigger nothing
define content_stamp
	@mkdir -p $(@D) $(REPORTS) $(LOGS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(stamp_settings)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# run one stage, and leave no output behind when it fails
define run_stage
	@echo "$(notdir $(basename $@)): log in $(LOGS)/$(notdir $(basename $@)).log"
	@$(1) > $(LOGS)/$(notdir $(basename $@)).log 2>&1 || \
	  { tail -n 20 $(LOGS)/$(notdir $(basename $@)).log; rm -f $(2); exit 1; }
endef

$(RESULTS)/1_synth.sha256: stamp_settings = $(SLOW_LIBS) $(TECH_LEF) $(DONT_USE_CELLS)$(if $(CORE_PERIOD_NS), $(CORE_PERIOD_NS))
$(RESULTS)/1_synth.sha256: $(RTL_SOURCES) $(SDC_FILE) $(SYNTH_SCRIPT) FORCE
	$(content_stamp)

$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.sha256
	$(call run_stage,$(run_synth),$@)

$(RESULTS)/2_floorplan.sha256: stamp_settings = $(CELL_LEFS) $(SLOW_LIBS) $(CORE_WIDTH)$(if $(CORE_PERIOD_NS), $(CORE_PERIOD_NS))
$(RESULTS)/2_floorplan.sha256: $(RESULTS)/1_synth.v $(SDC_FILE) flow/settings.tcl flow/floorplan.tcl \
    flow/macros.tcl flow/pads.tcl flow/scan_swap.tcl FORCE
	$(content_stamp)

$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def &: $(RESULTS)/2_floorplan.sha256
	$(call run_stage,$(run_layout) flow/floorplan.tcl,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.def)

$(RESULTS)/3_pdn.sha256: stamp_settings = $(CELL_LEFS)
$(RESULTS)/3_pdn.sha256: $(RESULTS)/2_floorplan.odb flow/settings.tcl flow/pdn.tcl flow/pdn_notch.tcl flow/pdn_rails.tcl FORCE
	$(content_stamp)

$(RESULTS)/3_pdn.odb $(RESULTS)/3_pdn.def &: $(RESULTS)/3_pdn.sha256
	$(call run_stage,$(run_layout) flow/pdn.tcl,$(RESULTS)/3_pdn.odb $(RESULTS)/3_pdn.def)

spares: $(RESULTS)/3_spares.odb

$(RESULTS)/3_spares.sha256: stamp_settings = $(CELL_LEFS)
$(RESULTS)/3_spares.sha256: $(RESULTS)/3_pdn.odb $(RESULTS)/3_pdn.def flow/settings.tcl flow/spares.tcl \
    flow/spare_sites.py FORCE
	$(content_stamp)

$(RESULTS)/3_spares.odb $(RESULTS)/3_spares.def &: $(RESULTS)/3_spares.sha256
	$(call run_stage,$(run_layout) flow/spares.tcl,$(RESULTS)/3_spares.odb $(RESULTS)/3_spares.def)

$(RESULTS)/4_place.sha256: stamp_settings = $(CELL_LEFS) $(SLOW_LIBS)$(if $(CORE_PERIOD_NS), $(CORE_PERIOD_NS))
$(RESULTS)/4_place.sha256: $(RESULTS)/3_spares.odb $(SDC_FILE) flow/settings.tcl flow/place.tcl flow/place_guides.tcl \
    flow/scan_stitch.tcl flow/scan_enable_tree.tcl FORCE
	$(content_stamp)

$(RESULTS)/4_place.odb $(RESULTS)/4_place.def $(RESULTS)/4_place.v &: $(RESULTS)/4_place.sha256
	$(call run_stage,$(run_layout) flow/place.tcl,$(RESULTS)/4_place.odb $(RESULTS)/4_place.def $(RESULTS)/4_place.v)

# pictures come from OpenROAD, which reads the DEF
picture: $(RESULTS)/2_floorplan.png $(RESULTS)/4_place.png

$(RESULTS)/%.png: $(RESULTS)/%.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl \
	  > $(LOGS)/$*_image.log 2>&1

# the sign-off command, then the project's own checks on what it does not measure; both run even
# when the first fails, and make fails if either did (SIGNOFF_ARGS=--record renews runs/signoff.csv)
signoff: gds finish
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	bash scripts/own_checks.sh || status=1; \
	exit $$status

checks:
	bash scripts/own_checks.sh

# the clock-gated units against release 1.2's, whose files are copies of commit d1e8b1f's rtl/ with
# the later mends of function under mends/ applied (make gating_reference writes them again)
prove:
	bash scripts/prove_units.sh

GATED_UNITS := register_file spi_bridge event_report correlator pulse_queue position_unit peak_finder

gating_reference:
	for unit in $(GATED_UNITS); do git show d1e8b1f:rtl/$$unit.sv > tests/cases/prove_gates/release_1_2/$$unit.sv || exit 1; done
	for mend in tests/cases/prove_gates/mends/*.patch; do patch -s -p1 -d tests/cases/prove_gates/release_1_2 < $$mend || exit 1; done

clean:
	rm -rf $(RESULTS)

FORCE:
