# Core clock tree and routing

CORE_ROUTE := $(CORE_BUILD)/route
CORE_ROUTE_INPUT ?= $(CORE_BUILD)/detail_place.odb
CORE_ROUTE_LOGS := $(CORE_ROUTE)/logs
CORE_SHIFT_SDC ?= constraints/serval_core.shift.sdc
CORE_ROUTE_TCL := flow/scenes.tcl flow/slack.tcl flow/extract.tcl flow/clocks.tcl $(CORE_PLATFORM) $(CORE_SDC_FILES) $(CORE_SHIFT_SDC) constraints/serval_shift_crossings.sdc
KLAYOUT ?= klayout

# Run an OpenROAD script with its environment and a log of its own, and drop the target if the run fails
# The log is taken from standard output through tee, because OpenROAD's own -log file is written
# in blocks and shows a long stage's progress only minutes late.
route_openroad = @mkdir -p $(CORE_ROUTE_LOGS) $(CORE_ROUTE)/reports && echo "core: $(1) -> $(CORE_ROUTE_LOGS)/$(3).log" && \
  set -o pipefail && $(2) REPORTS=$(CORE_ROUTE)/reports $(OPENROAD) -no_init -exit $(1) 2>&1 | \
  tee $(CORE_ROUTE_LOGS)/$(3).log > /dev/null || { rm -f $@; exit 1; }

.PHONY: core-cts core-grt core-drt core-eco core-patch core-post-route core-final core-routed-picture

# Clock trees, then timing repair in both modes at both corners
core-cts: $(CORE_ROUTE)/cts.odb

# Two sessions, since the tree builder runs only once a session: the line clock's trunk and trees
# and spi_sclk, then core_clk and the SRAM tree
$(CORE_ROUTE)/cts_tree.md5: $(CORE_ROUTE_INPUT) core-stamp-force
	$(call core_stamp,flow/cts_line.tcl flow/line_trunk.tcl flow/cts.tcl $(CORE_ROUTE_TCL) $(CORE_ROUTE_INPUT))

$(CORE_ROUTE)/cts_tree.odb: $(CORE_ROUTE)/cts_tree.md5
	$(call route_openroad,flow/cts_line.tcl,IN_ODB=$(CORE_ROUTE_INPUT) OUT_ODB=$(CORE_ROUTE)/cts_line.odb SDC=$(CORE_FUNC_SDC) LINE_SINKS=$(CORE_ROUTE)/line_sinks.tcl,cts_line)
	$(call route_openroad,flow/cts.tcl,IN_ODB=$(CORE_ROUTE)/cts_line.odb OUT_ODB=$@ SDC=$(CORE_FUNC_SDC) LINE_SINKS=$(CORE_ROUTE)/line_sinks.tcl,cts)

$(CORE_ROUTE)/cts.md5: $(CORE_ROUTE)/cts_tree.odb core-stamp-force
	$(call core_stamp,flow/cts_repair.tcl $(CORE_ROUTE_TCL) $(CORE_ROUTE)/cts_tree.odb)

$(CORE_ROUTE)/cts.odb: $(CORE_ROUTE)/cts.md5
	$(call route_openroad,flow/cts_repair.tcl,IN_ODB=$(CORE_ROUTE)/cts_tree.odb OUT_ODB=$@ SDC=$(CORE_FUNC_SDC) SHIFT_SDC=$(CORE_SHIFT_SDC),cts_repair)

# Global routing, repair and antennas
core-grt: $(CORE_ROUTE)/global_route.odb

$(CORE_ROUTE)/global_route.md5: $(CORE_ROUTE)/cts.odb core-stamp-force
	$(call core_stamp,flow/global_route.tcl $(CORE_ROUTE_TCL) $(CORE_ROUTE)/cts.odb)

$(CORE_ROUTE)/global_route.odb: $(CORE_ROUTE)/global_route.md5
	$(call route_openroad,flow/global_route.tcl,IN_ODB=$(CORE_ROUTE)/cts.odb OUT_ODB=$@ SDC=$(CORE_FUNC_SDC) SHIFT_SDC=$(CORE_SHIFT_SDC),global_route)

# Detailed routing
core-drt: $(CORE_ROUTE)/detail_route.odb

$(CORE_ROUTE)/detail_route.md5: $(CORE_ROUTE)/global_route.odb core-stamp-force
	$(call core_stamp,flow/detail_route.tcl $(CORE_PLATFORM) $(CORE_ROUTE)/global_route.odb)

$(CORE_ROUTE)/detail_route.odb: $(CORE_ROUTE)/detail_route.md5
	$(call route_openroad,flow/detail_route.tcl,IN_ODB=$(CORE_ROUTE)/global_route.odb OUT_ODB=$@,detail_route)

# Timing ECO on the extracted wires
CORE_SETUP_MARGIN ?= 0.3
CORE_HOLD_MARGIN ?= 0.05

core-eco: $(CORE_ROUTE)/eco.odb

$(CORE_ROUTE)/eco.md5: $(CORE_ROUTE)/detail_route.odb core-stamp-force
	@mkdir -p $(dir $@) && { md5sum flow/eco.tcl $(CORE_ROUTE_TCL) $(CORE_ROUTE)/detail_route.odb; \
	  echo "margins $(CORE_SETUP_MARGIN) $(CORE_HOLD_MARGIN)"; } > $@.new && \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CORE_ROUTE)/eco.odb: $(CORE_ROUTE)/eco.md5
	$(call route_openroad,flow/eco.tcl,IN_ODB=$(CORE_ROUTE)/detail_route.odb OUT_ODB=$@ SDC=$(CORE_FUNC_SDC) SHIFT_SDC=$(CORE_SHIFT_SDC) STAGE=eco SETUP_MARGIN=$(CORE_SETUP_MARGIN) HOLD_MARGIN=$(CORE_HOLD_MARGIN),eco)

# Timing patch on the extracted wires, with every unchanged wire held
# The patch session repairs and legalizes, the changed nets are routed with every other net held
# as special wiring, and their routing is spliced back into the patched DEF.
CORE_PATCH_THREADS ?= 8
CORE_PATCH := $(CORE_ROUTE)/patch
core_patch_env = THREADS=$(CORE_PATCH_THREADS) STAGE=patch REPORTS=$(CORE_ROUTE)/reports

core-patch: $(CORE_ROUTE)/patch.odb

$(CORE_PATCH)/patched.md5: $(CORE_ROUTE)/eco.odb core-stamp-force
	@mkdir -p $(dir $@) && { md5sum flow/eco_patch.tcl $(CORE_ROUTE_TCL) $(CORE_ROUTE)/eco.odb; \
	  echo "margins 0.1 $(CORE_HOLD_MARGIN)"; } > $@.new && \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CORE_PATCH)/patched.def: $(CORE_PATCH)/patched.md5
	$(call route_openroad,flow/eco_patch.tcl,$(core_patch_env) IN_ODB=$(CORE_ROUTE)/eco.odb OUT_ODB=$(CORE_PATCH)/patched.odb OUT_DEF=$@ CHANGED_CELLS=$(CORE_PATCH)/changed.txt SDC=$(CORE_FUNC_SDC) SHIFT_SDC=$(CORE_SHIFT_SDC) SETUP_MARGIN=0.1 HOLD_MARGIN=$(CORE_HOLD_MARGIN),patch)

$(CORE_PATCH)/route.md5: $(CORE_PATCH)/patched.def core-stamp-force
	$(call core_stamp,flow/eco_wires.py flow/eco_route.tcl flow/eco_merge.tcl $(CORE_PLATFORM) $(CORE_PATCH)/patched.def)

$(CORE_ROUTE)/patch.odb: $(CORE_PATCH)/route.md5
	python3 flow/eco_wires.py hold $(CORE_PATCH)/patched.def $(CORE_PATCH)/held.def $(CORE_PATCH)/nets.txt $(CORE_PATCH)/changed.txt || { rm -f $@; exit 1; }
	$(call route_openroad,flow/eco_route.tcl,$(core_patch_env) HELD_DEF=$(CORE_PATCH)/held.def OUT_DEF=$(CORE_PATCH)/routed.def,patch_route)
	python3 flow/eco_wires.py splice $(CORE_PATCH)/patched.def $(CORE_PATCH)/routed.def $(CORE_PATCH)/spliced.def || { rm -f $@; exit 1; }
	$(call route_openroad,flow/eco_merge.tcl,$(core_patch_env) SPLICED_DEF=$(CORE_PATCH)/spliced.def OUT_ODB=$@,patch_merge)

# Repair on the extraction of the ECO's last route, routing only the nets that it changes, in two
# passes: the router's search and repair moves a few kept nets beside the new cells, so the second
# pass repairs what the first one's route moved, and writes the database unchanged when nothing is
# left (runs post-route-2 and post-route-3). Each pass reads an extraction written in a session of
# its own, since the extractor rewrites the wires that the router must read back (post-route-1).
# As many threads as the detailed route, which is most of each pass
CORE_POST_ROUTE_THREADS ?= 14

define post_route_pass
$(call route_openroad,flow/extract_routed.tcl,IN_ODB=$(1) SPEF_PREFIX=$(CORE_ROUTE)/reports/$(3)_before THREADS=$(CORE_POST_ROUTE_THREADS),$(3)_extract)
$(call route_openroad,flow/post_route.tcl,IN_ODB=$(1) OUT_ODB=$(2) SDC=$(CORE_FUNC_SDC) SHIFT_SDC=$(CORE_SHIFT_SDC) STAGE=$(3) THREADS=$(CORE_POST_ROUTE_THREADS) HOLD_MARGIN=$(CORE_HOLD_MARGIN) SPEF_PREFIX=$(CORE_ROUTE)/reports/$(3)_before,$(3))
endef

core-post-route: $(CORE_ROUTE)/post_route.odb

$(CORE_ROUTE)/post_route.md5: $(CORE_ROUTE)/eco.odb core-stamp-force
	@mkdir -p $(dir $@) && { md5sum flow/post_route.tcl flow/extract_routed.tcl $(CORE_ROUTE_TCL) $(CORE_ROUTE)/eco.odb; \
	  echo "hold margin $(CORE_HOLD_MARGIN) threads $(CORE_POST_ROUTE_THREADS)"; } > $@.new && \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CORE_ROUTE)/post_route.odb: $(CORE_ROUTE)/post_route.md5
	$(call post_route_pass,$(CORE_ROUTE)/eco.odb,$(CORE_ROUTE)/post_route_1.odb,post_route_1)
	$(call post_route_pass,$(CORE_ROUTE)/post_route_1.odb,$@,post_route_2)

# Fill, hand-off views and the GDS
# The views go to the core's build folder, where sign-off reads them.
core-final: $(CORE_BUILD)/final.gds

$(CORE_ROUTE)/final.md5: $(CORE_ROUTE)/post_route.odb core-stamp-force
	$(call core_stamp,flow/finish.tcl flow/stream_gds.py $(CORE_ROUTE_TCL) $(CORE_ROUTE)/post_route.odb)

$(CORE_BUILD)/final.odb: $(CORE_ROUTE)/final.md5
	$(call route_openroad,flow/finish.tcl,IN_ODB=$(CORE_ROUTE)/post_route.odb OUT_ODB=$@ SDC=$(CORE_FUNC_SDC) SHIFT_SDC=$(CORE_SHIFT_SDC),finish)

$(CORE_BUILD)/final.gds: $(CORE_BUILD)/final.odb
	@echo "core: flow/stream_gds.py -> $(CORE_ROUTE_LOGS)/stream_gds.log"
	@set -o pipefail && $(KLAYOUT) -zz -rd def_file=$(CORE_BUILD)/final.def -rd gds_file=$@ \
	  -rd tech_dir=$(CORE_ROUTE) -rd design=serval_core -r flow/stream_gds.py 2>&1 | \
	  tee $(CORE_ROUTE_LOGS)/stream_gds.log > /dev/null || { rm -f $@; exit 1; }

# Routed core picture
core-routed-picture: doc/images/core_routed.png

$(CORE_ROUTE)/picture.md5: $(CORE_BUILD)/final.odb core-stamp-force
	$(call core_stamp,flow/picture.tcl $(CORE_BUILD)/final.odb)

doc/images/core_routed.png: $(CORE_ROUTE)/picture.md5
	@mkdir -p $(CORE_ROUTE_LOGS) && echo "core: flow/picture.tcl -> $@"
	@QT_QPA_PLATFORM=offscreen IN_ODB=$(CORE_BUILD)/final.odb OUT_PNG=$@ \
	  $(OPENROAD) -no_init -gui -exit -log $(CORE_ROUTE_LOGS)/picture.log flow/picture.tcl || { rm -f $@; exit 1; }
