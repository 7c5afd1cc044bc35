# Chip level make rules

CHIP_BUILD ?= build/chip
CORE_BUILD ?= build/core
CORE_ABSTRACT ?= $(CORE_BUILD)/abstract
CORE_FINAL_ODB ?= $(CORE_BUILD)/final.odb
CORE_FINAL_GDS ?= $(CORE_BUILD)/final.gds
CORE_SPEF_DIR ?= $(CORE_BUILD)/route/reports
CORE_ABSTRACT_SDC ?= constraints/serval_core.func.sdc constraints/serval_core.common.sdc
CORE_CORNERS := slow typ fast
CORE_LIBS := $(foreach corner,$(CORE_CORNERS),$(CORE_ABSTRACT)/serval_core_$(corner).lib)
CHIP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHIP_CORE_RTL ?= $(filter-out rtl/serval_chip.sv,$(wildcard rtl/*.sv))
# Once the partition is routed, its abstract and outline come from the routed database, and until
# then from a placeholder of the core floorplan's outline
CHIP_CORE_ABSTRACT := $(if $(wildcard $(CORE_FINAL_ODB)),$(CORE_ABSTRACT)/serval_core.lef)
CHIP_CORE_LEF ?= $(CHIP_CORE_ABSTRACT)
CHIP_CORE_DB ?= $(if $(wildcard $(CORE_FINAL_ODB)),$(CORE_FINAL_ODB),$(CORE_BUILD)/floorplan.odb)
CHIP_THREADS ?= 4
CHIP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_BOND_PAD_LEF := $(CHIP_PLATFORM)/lef/bondpad_70x70.lef
CHIP_BOND_PAD_GDS := $(CHIP_PLATFORM)/gds/bondpad_70x70.gds
CHIP_NETLIST := $(CHIP_BUILD)/synth/serval_chip.synth.v

CHIP_SYNTH_INPUTS := rtl/serval_chip.sv $(CHIP_CORE_RTL) flow/chip_synth.tcl \
  $(CHIP_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(CHIP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(sort $(wildcard $(CHIP_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib))

CHIP_FLOORPLAN_INPUTS := $(CHIP_NETLIST) flow/chip_floorplan.tcl flow/chip_geometry.tcl \
  flow/pad_order.tcl $(wildcard $(CHIP_CORE_LEF) $(CHIP_CORE_DB)) \
  $(CHIP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(CHIP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(CHIP_KIT)/sg13g2_io/lef/sg13g2_io.lef $(CHIP_BOND_PAD_LEF) $(CHIP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHIP_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

.PHONY: chip-synth chip-floorplan chip-force core-abstract chip-place chip-grt chip-drt chip-final chip-gds chip-pads chip-picture
.DELETE_ON_ERROR:

chip-synth: $(CHIP_NETLIST)

chip-floorplan: $(CHIP_BUILD)/floorplan.odb

# Rewrite a digest list only when a digest changes, so that make follows content and not dates
define chip_stamp
	@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "No inputs for $@"; exit 1; }
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $@ changed"; fi
endef

chip-force:

$(CHIP_BUILD)/synth.md5: chip-force
	@test -n "$(strip $(CHIP_CORE_RTL))" || { echo "No serval_core RTL: set CHIP_CORE_RTL"; exit 1; }
	$(call chip_stamp,$(CHIP_SYNTH_INPUTS))

$(CHIP_NETLIST): $(CHIP_BUILD)/synth.md5
	@mkdir -p $(@D)
	CHIP_BUILD=$(CHIP_BUILD) CHIP_NETLIST=$@ CHIP_CORE_RTL="$(CHIP_CORE_RTL)" \
	  yosys -c flow/chip_synth.tcl -l $(@D)/synth.log

# Take the digest of the netlist after it is written, so that an unchanged netlist starts no floorplan
$(CHIP_BUILD)/floorplan.md5: $(CHIP_NETLIST) $(CHIP_CORE_ABSTRACT) chip-force
	$(call chip_stamp,$(CHIP_FLOORPLAN_INPUTS))

$(CHIP_BUILD)/floorplan.odb: $(CHIP_BUILD)/floorplan.md5
	CHIP_BUILD=$(CHIP_BUILD) CHIP_NETLIST=$(CHIP_NETLIST) CHIP_CORE_LEF=$(CHIP_CORE_LEF) CHIP_CORE_DB=$(CHIP_CORE_DB) \
	  CHIP_BOND_PAD_LEF=$(CHIP_BOND_PAD_LEF) openroad -no_init -no_splash -threads $(CHIP_THREADS) -exit -log $(CHIP_BUILD)/floorplan.log \
	  flow/chip_floorplan.tcl

# Core partition abstract and timing views
# Each corner is written in an OpenROAD session of its own, because with several corners loaded
# every view gets the slow corner's clock-to-output. The LEF comes from the slow session.

# Use a corner's own SPEF (final_CORNER.spef) where the core flow writes one
core_spef = $(or $(CORE_SPEF_$(1)),$(wildcard $(CORE_SPEF_DIR)/final_$(1).spef),$(CORE_SPEF_DIR)/final.spef)

core_abstract_session = @mkdir -p $(CORE_ABSTRACT)/logs && echo "core-abstract: $(1) -> $(CORE_ABSTRACT)/logs/$(1).log" && \
  set -o pipefail && CORNER=$(1) OUT_DIR=$(CORE_ABSTRACT) IN_ODB=$(CORE_FINAL_ODB) SPEF=$(call core_spef,$(1)) \
  SDC_FILES="$(CORE_ABSTRACT_SDC)" $(2) openroad -no_init -no_splash -exit flow/core_abstract.tcl 2>&1 | \
  tee $(CORE_ABSTRACT)/logs/$(1).log | grep -E '^abstract|ERROR' || { rm -f $@; exit 1; }

core-abstract: $(CORE_ABSTRACT)/views.rpt

$(CORE_ABSTRACT)/serval_core_%.md5: chip-force
	$(call chip_stamp,flow/core_abstract.tcl flow/platform.tcl $(CORE_ABSTRACT_SDC) $(CORE_FINAL_ODB) $(call core_spef,$*))

$(CORE_ABSTRACT)/serval_core_slow.lib $(CORE_ABSTRACT)/serval_core.lef &: $(CORE_ABSTRACT)/serval_core_slow.md5
	$(call core_abstract_session,slow,OUT_LEF=$(CORE_ABSTRACT)/serval_core.lef CHECK_LEF=$(CORE_ABSTRACT)/serval_core.lef)

$(CORE_ABSTRACT)/serval_core_%.lib: $(CORE_ABSTRACT)/serval_core_%.md5
	$(call core_abstract_session,$*,)

.NOTINTERMEDIATE: $(CORE_ABSTRACT)/serval_core_%.md5

# Check that every clock-to-output falls from the slow to the typical to the fast view
$(CORE_ABSTRACT)/views.md5: $(CORE_LIBS) $(CORE_ABSTRACT)/serval_core.lef chip-force
	$(call chip_stamp,flow/check_core_views.tcl $(CORE_LIBS))

$(CORE_ABSTRACT)/views.rpt: $(CORE_ABSTRACT)/views.md5
	@set -o pipefail && tclsh flow/check_core_views.tcl $(CORE_LIBS) | tee $@.new && mv $@.new $@ || { rm -f $@.new; exit 1; }

# Run one stage of the chip in OpenROAD, with a log of its own, and drop the target if it fails
chip_openroad = @mkdir -p $(CHIP_BUILD)/logs && echo "chip: $(1) -> $(CHIP_BUILD)/logs/$(3).log" && \
  set -o pipefail && REPORTS=$(CHIP_BUILD)/reports CHIP_THREADS=$(CHIP_THREADS) $(2) openroad -no_init -no_splash -exit $(1) 2>&1 | \
  tee $(CHIP_BUILD)/logs/$(3).log | grep -E '^(place|global_route|detail_route|finish|pad_list):|ERROR' || { rm -f $@; exit 1; }

# Pad buffers and antenna diodes at the partition's pins
chip-place: $(CHIP_BUILD)/place.odb

CHIP_FUNC_SDC ?= constraints/serval_chip.func.sdc
CHIP_CORE_SLOW_LIB := $(if $(CHIP_CORE_ABSTRACT),$(CORE_ABSTRACT)/serval_core_slow.lib)

$(CHIP_BUILD)/place.md5: $(CHIP_BUILD)/floorplan.odb $(CHIP_CORE_SLOW_LIB) chip-force
	@test -n "$(CHIP_CORE_SLOW_LIB)" || { echo "No routed partition at $(CORE_FINAL_ODB)"; exit 1; }
	$(call chip_stamp,flow/chip_place.tcl flow/platform.tcl $(CHIP_FUNC_SDC) constraints/serval_chip.common.sdc $(CHIP_CORE_SLOW_LIB) $(CHIP_BUILD)/floorplan.odb)

$(CHIP_BUILD)/place.odb: $(CHIP_BUILD)/place.md5
	$(call chip_openroad,flow/chip_place.tcl,IN_ODB=$(CHIP_BUILD)/floorplan.odb OUT_ODB=$@ CORE_LIB=$(CHIP_CORE_SLOW_LIB) SDC=$(CHIP_FUNC_SDC),place)

# Global routing
chip-grt: $(CHIP_BUILD)/global_route.odb

$(CHIP_BUILD)/global_route.md5: $(CHIP_BUILD)/place.odb chip-force
	$(call chip_stamp,flow/chip_global_route.tcl $(CHIP_BUILD)/place.odb)

$(CHIP_BUILD)/global_route.odb: $(CHIP_BUILD)/global_route.md5
	$(call chip_openroad,flow/chip_global_route.tcl,IN_ODB=$(CHIP_BUILD)/place.odb OUT_ODB=$@,global_route)

# Detailed routing and antenna repair
chip-drt: $(CHIP_BUILD)/detail_route.odb

$(CHIP_BUILD)/detail_route.md5: $(CHIP_BUILD)/global_route.odb chip-force
	$(call chip_stamp,flow/chip_detail_route.tcl $(CHIP_BUILD)/global_route.odb)

$(CHIP_BUILD)/detail_route.odb: $(CHIP_BUILD)/detail_route.md5
	$(call chip_openroad,flow/chip_detail_route.tcl,IN_ODB=$(CHIP_BUILD)/global_route.odb OUT_ODB=$@,detail_route)

# Hand-off views and parasitics
chip-final: $(CHIP_BUILD)/final.odb

# The partition's three timing views, which sign-off reads at each corner, come with the final chip
$(CHIP_BUILD)/final.md5: $(CHIP_BUILD)/detail_route.odb $(if $(CHIP_CORE_ABSTRACT),$(CORE_ABSTRACT)/views.rpt) chip-force
	$(call chip_stamp,flow/chip_finish.tcl $(CHIP_BUILD)/detail_route.odb)

$(CHIP_BUILD)/final.odb: $(CHIP_BUILD)/final.md5
	$(call chip_openroad,flow/chip_finish.tcl,IN_ODB=$(CHIP_BUILD)/detail_route.odb OUT_ODB=$@,finish)

# Chip layout: seal ring from the kit's generator, the stream with the platform's bond pad, then fill
# The generator needs the kit's KLayout setup and its PCell library.
CHIP_KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
chip_kit_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_KLAYOUT_KIT) klayout -n sg13g2 -zz
chip_klayout_log = @mkdir -p $(CHIP_BUILD)/logs && echo "chip: $(1) -> $(CHIP_BUILD)/logs/$(2).log" && set -o pipefail
CHIP_GDS := $(CHIP_BUILD)/gds

chip-gds: $(CHIP_BUILD)/final.gds

# Size the seal ring to the die of the routed DEF
# The kit's sealring.py lays its width along y and its height along x, so the die's height is
# passed as the width.
$(CHIP_GDS)/sealring.md5: $(CHIP_BUILD)/final.odb chip-force
	$(call chip_stamp,$(CHIP_KLAYOUT_KIT)/tech/scripts/sealring.py $(CHIP_BUILD)/final.def)

$(CHIP_GDS)/sealring.gds: $(CHIP_GDS)/sealring.md5
	$(call chip_klayout_log,sealring.py,sealring) && \
	  size=$$(awk '/^UNITS DISTANCE MICRONS/ {units = $$4} /^DIEAREA/ {printf "-rd width=%.3f -rd height=%.3f", $$8 / units, $$7 / units}' $(CHIP_BUILD)/final.def) && \
	  test -n "$$size" || { echo "No die area in $(CHIP_BUILD)/final.def"; exit 1; } && echo "chip: seal ring $$size" && \
	  $(chip_kit_klayout) -r $(CHIP_KLAYOUT_KIT)/tech/scripts/sealring.py $$size -rd output=$@ 2>&1 | \
	  tee $(CHIP_BUILD)/logs/sealring.log > /dev/null && test -s $@ || { rm -f $@; exit 1; }

# Merge the routed DEF with the cells, pads, bond pads, partition and seal ring
$(CHIP_GDS)/merged.md5: $(CHIP_BUILD)/final.odb $(CHIP_GDS)/sealring.gds $(CHIP_CORE_ABSTRACT) chip-force
	$(call chip_stamp,flow/chip_stream.py $(CHIP_BUILD)/final.def $(CHIP_CORE_LEF) $(CORE_FINAL_GDS) $(CHIP_BOND_PAD_LEF) $(CHIP_BOND_PAD_GDS) $(CHIP_GDS)/sealring.gds)

$(CHIP_GDS)/merged.gds: $(CHIP_GDS)/merged.md5
	$(call chip_klayout_log,flow/chip_stream.py,stream) && klayout -zz -rd def_file=$(CHIP_BUILD)/final.def -rd gds_file=$@ \
	  -rd tech_dir=$(CHIP_BUILD) -rd core_lef=$(CHIP_CORE_LEF) -rd core_gds=$(CORE_FINAL_GDS) \
	  -rd bond_pad_lef=$(CHIP_BOND_PAD_LEF) -rd bond_pad_gds=$(CHIP_BOND_PAD_GDS) \
	  -rd seal_gds=$(CHIP_GDS)/sealring.gds -r flow/chip_stream.py 2>&1 | tee $(CHIP_BUILD)/logs/stream.log | \
	  grep '^chip_stream' || { rm -f $@; exit 1; }

# Fill every metal and Activ inside the seal ring, in tiles
# The kit's filler.py took about 20 minutes for Metal1 to Metal5 alone on this die, and its Activ step longer.
$(CHIP_BUILD)/gds.md5: $(CHIP_GDS)/merged.gds chip-force
	$(call chip_stamp,flow/chip_fill.py $(CHIP_GDS)/merged.gds)

$(CHIP_BUILD)/final.gds: $(CHIP_BUILD)/gds.md5
	$(call chip_klayout_log,flow/chip_fill.py,fill) && klayout -zz -rd in_gds=$(CHIP_GDS)/merged.gds -rd out_gds=$@ \
	  -r flow/chip_fill.py 2>&1 | tee $(CHIP_BUILD)/logs/fill.log | grep '^chip_fill: [A-Z]\|wrote\|no \|got' || { rm -f $@; exit 1; }

# Pad list and bond diagram from the routed database
chip-pads: doc/pads.rst doc/images/bond_diagram.png

$(CHIP_BUILD)/pads.md5: $(CHIP_BUILD)/final.odb chip-force
	$(call chip_stamp,flow/pad_list.tcl flow/pad_order.tcl flow/bond_diagram.py $(CHIP_BUILD)/final.odb)

doc/pads.rst $(CHIP_BUILD)/pads.tsv &: $(CHIP_BUILD)/pads.md5
	$(call chip_openroad,flow/pad_list.tcl,IN_ODB=$(CHIP_BUILD)/final.odb OUT_RST=doc/pads.rst OUT_TSV=$(CHIP_BUILD)/pads.tsv,pad_list)

doc/images/bond_diagram.png: $(CHIP_BUILD)/pads.tsv
	@set -o pipefail && klayout -zz -rd pads_tsv=$(CHIP_BUILD)/pads.tsv -rd out_png=$@ -r flow/bond_diagram.py 2>&1 | \
	  tee $(CHIP_BUILD)/logs/bond_diagram.log | grep '^bond_diagram' || { rm -f $@; exit 1; }

# Layout picture, drawn on Qt's offscreen platform
chip-picture: doc/images/chip.png

$(CHIP_BUILD)/picture.md5: $(CHIP_BUILD)/final.odb chip-force
	$(call chip_stamp,flow/chip_picture.tcl $(CHIP_BUILD)/final.odb)

doc/images/chip.png: $(CHIP_BUILD)/picture.md5
	@mkdir -p $(CHIP_BUILD)/logs && echo "chip: flow/chip_picture.tcl -> $@"
	@QT_QPA_PLATFORM=offscreen IN_ODB=$(CHIP_BUILD)/final.odb OUT_PNG=$@ \
	  openroad -no_init -no_splash -gui -exit -log $(CHIP_BUILD)/logs/picture.log flow/chip_picture.tcl > /dev/null || { rm -f $@; exit 1; }
