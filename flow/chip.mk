# Chip level make rules

CHIP_BUILD ?= build/chip
CHIP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHIP_CORE_RTL ?= $(filter-out rtl/serval_chip.sv,$(wildcard rtl/*.sv))
CHIP_CORE_LEF ?= build/core/serval_core.lef
CHIP_CORE_DB ?= build/core/floorplan.odb
CHIP_THREADS ?= 4
CHIP_NETLIST := $(CHIP_BUILD)/synth/serval_chip.synth.v

CHIP_SYNTH_INPUTS := rtl/serval_chip.sv $(CHIP_CORE_RTL) flow/chip_synth.tcl \
  $(CHIP_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(CHIP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(sort $(wildcard $(CHIP_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_*_slow_1p08V_125C.lib))

CHIP_FLOORPLAN_INPUTS := $(CHIP_NETLIST) flow/chip_floorplan.tcl flow/chip_geometry.tcl \
  flow/pad_order.tcl $(wildcard $(CHIP_CORE_LEF) $(CHIP_CORE_DB)) \
  $(CHIP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(CHIP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(CHIP_KIT)/sg13g2_io/lef/sg13g2_io.lef $(CHIP_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CHIP_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

.PHONY: chip-synth chip-floorplan chip-force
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
$(CHIP_BUILD)/floorplan.md5: $(CHIP_NETLIST) chip-force
	$(call chip_stamp,$(CHIP_FLOORPLAN_INPUTS))

$(CHIP_BUILD)/floorplan.odb: $(CHIP_BUILD)/floorplan.md5
	CHIP_BUILD=$(CHIP_BUILD) CHIP_NETLIST=$(CHIP_NETLIST) CHIP_CORE_LEF=$(CHIP_CORE_LEF) CHIP_CORE_DB=$(CHIP_CORE_DB) \
	  openroad -no_init -no_splash -threads $(CHIP_THREADS) -exit -log $(CHIP_BUILD)/floorplan.log \
	  flow/chip_floorplan.tcl
