# Core partition flow

CORE_BUILD ?= build/core
CORE_SYNTH_NETLIST := $(CORE_BUILD)/synth/serval_core.synth.v
CORE_NETLIST ?= $(CORE_SYNTH_NETLIST)
CORE_FUNC_SDC ?= constraints/serval_core.func.sdc
CORE_SDC_FILES ?= $(CORE_FUNC_SDC) constraints/serval_core.common.sdc
CORE_SCAN_REPLACE ?= flow/scan_replace.tcl
CORE_SCAN_STITCH ?= flow/scan_stitch.tcl
CORE_REPORT_TIMING ?= flow/report_timing.tcl
CORE_PLATFORM := flow/platform.tcl
CORE_RTL ?= flow/core_files.f $(shell sed -e 's/\#.*//' flow/core_files.f 2>/dev/null)
OPENROAD ?= openroad
YOSYS ?= yosys

CORE_LOGS := $(CORE_BUILD)/logs
CORE_CHAINS := $(CORE_BUILD)/scan/chains.txt

# Write $@ from the md5 sums of the files given, keeping its date when they are unchanged
# Each stage depends on such a stamp rather than on its inputs, because the checkout, and so every
# file date in it, is laid anew for each session.
core_stamp = @mkdir -p $(dir $@) && md5sum $(1) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run an OpenROAD script with its environment and log, and drop the target if the run fails
core_openroad = @mkdir -p $(CORE_LOGS) && echo "core: $(1) -> $(CORE_LOGS)/$(3).log" && \
  $(2) $(OPENROAD) -no_init -exit -log $(CORE_LOGS)/$(3).log $(1) || \
  { rm -f $@; exit 1; }

.PHONY: core-synth core-floorplan core-scan-replace core-pdn core-gpl core-place core-check core-picture core-stamp-force

core-stamp-force:

# Synthesis
core-synth: $(CORE_SYNTH_NETLIST)

$(CORE_BUILD)/synth.md5: core-stamp-force
	$(call core_stamp,flow/synth.tcl $(CORE_PLATFORM) $(CORE_RTL))

$(CORE_SYNTH_NETLIST): $(CORE_BUILD)/synth.md5
	@mkdir -p $(CORE_LOGS) $(dir $@)
	@echo "core: flow/synth.tcl -> $@"
	@SYNTH_DIR=$(abspath $(dir $@)) $(YOSYS) -l $(CORE_LOGS)/synth.log -c flow/synth.tcl || { rm -f $@; exit 1; }

# Floorplan
core-floorplan: $(CORE_BUILD)/floorplan.odb

$(CORE_BUILD)/floorplan.md5: $(CORE_NETLIST) core-stamp-force
	$(call core_stamp,flow/floorplan.tcl flow/pad_order.tcl $(CORE_PLATFORM) $(CORE_SDC_FILES) $(CORE_NETLIST))

$(CORE_BUILD)/floorplan.odb: $(CORE_BUILD)/floorplan.md5
	$(call core_openroad,flow/floorplan.tcl,NETLIST=$(CORE_NETLIST) SDC=$(CORE_FUNC_SDC) OUT_ODB=$@,floorplan)

# Scan replacement, before the power grid
core-scan-replace: $(CORE_BUILD)/scan_replace.odb

$(CORE_BUILD)/scan_replace.md5: $(CORE_BUILD)/floorplan.odb core-stamp-force
	$(call core_stamp,$(CORE_SCAN_REPLACE) $(CORE_BUILD)/floorplan.odb)

$(CORE_BUILD)/scan_replace.odb: $(CORE_BUILD)/scan_replace.md5
	$(call core_openroad,$(CORE_SCAN_REPLACE),IN_ODB=$(CORE_BUILD)/floorplan.odb OUT_ODB=$@,scan_replace)

# Power grid
core-pdn: $(CORE_BUILD)/pdn.odb

$(CORE_BUILD)/pdn.md5: $(CORE_BUILD)/scan_replace.odb core-stamp-force
	$(call core_stamp,flow/pdn.tcl $(CORE_BUILD)/scan_replace.odb)

$(CORE_BUILD)/pdn.odb: $(CORE_BUILD)/pdn.md5
	$(call core_openroad,flow/pdn.tcl,IN_ODB=$(CORE_BUILD)/scan_replace.odb OUT_ODB=$@,pdn)

# Global placement and scan stitching
core-gpl: $(CORE_BUILD)/global_place.odb

$(CORE_BUILD)/global_place.md5: $(CORE_BUILD)/pdn.odb core-stamp-force
	$(call core_stamp,flow/global_place.tcl $(CORE_SCAN_STITCH) $(CORE_PLATFORM) $(CORE_SDC_FILES) $(CORE_BUILD)/pdn.odb)

$(CORE_BUILD)/global_place.odb: $(CORE_BUILD)/global_place.md5
	$(call core_openroad,flow/global_place.tcl,IN_ODB=$(CORE_BUILD)/pdn.odb OUT_ODB=$@ SDC=$(CORE_FUNC_SDC) SCAN_STITCH=$(CORE_SCAN_STITCH) SCAN_DIR=$(patsubst %/,%,$(dir $(CORE_CHAINS))),global_place)

# Repair, detailed placement and timing
core-place: $(CORE_BUILD)/detail_place.odb

$(CORE_BUILD)/detail_place.md5: $(CORE_BUILD)/global_place.odb core-stamp-force
	$(call core_stamp,flow/detail_place.tcl $(CORE_REPORT_TIMING) $(CORE_PLATFORM) $(CORE_SDC_FILES) $(CORE_BUILD)/global_place.odb)

$(CORE_BUILD)/detail_place.odb: $(CORE_BUILD)/detail_place.md5
	$(call core_openroad,flow/detail_place.tcl,IN_ODB=$(CORE_BUILD)/global_place.odb OUT_ODB=$@ SDC=$(CORE_FUNC_SDC),detail_place)
	$(call core_openroad,$(CORE_REPORT_TIMING),IN_ODB=$@ MODE=func,report_timing_func)
	$(call core_openroad,$(CORE_REPORT_TIMING),IN_ODB=$@ MODE=shift,report_timing_shift)

# Floorplan and scan targets on the placed design
core-check: $(CORE_BUILD)/global_place.odb
	$(call core_openroad,flow/check_floorplan.tcl,IN_ODB=$< CHAINS=$(CORE_CHAINS),check_floorplan)

# Layout picture
core-picture: $(CORE_BUILD)/placed.png

$(CORE_BUILD)/picture.md5: $(CORE_BUILD)/detail_place.odb core-stamp-force
	$(call core_stamp,flow/picture.tcl $(CORE_BUILD)/detail_place.odb)

# The picture needs the GUI's renderer, which runs without a display on Qt's offscreen platform
$(CORE_BUILD)/placed.png: $(CORE_BUILD)/picture.md5
	@mkdir -p $(CORE_LOGS) && echo "core: flow/picture.tcl -> $@"
	@QT_QPA_PLATFORM=offscreen IN_ODB=$(CORE_BUILD)/detail_place.odb OUT_PNG=$@ \
	  $(OPENROAD) -no_init -gui -exit -log $(CORE_LOGS)/picture.log flow/picture.tcl || { rm -f $@; exit 1; }
