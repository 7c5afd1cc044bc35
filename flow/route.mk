# Core clock tree and routing

CORE_ROUTE := $(CORE_BUILD)/route
CORE_ROUTE_INPUT ?= $(CORE_BUILD)/detail_place.odb
CORE_ROUTE_LOGS := $(CORE_ROUTE)/logs
KLAYOUT ?= klayout

# Run an OpenROAD script with its environment and a log of its own, and drop the target if the run fails
# The log is taken from standard output through tee, because OpenROAD's own -log file is written
# in blocks and shows a long stage's progress only minutes late.
route_openroad = @mkdir -p $(CORE_ROUTE_LOGS) $(CORE_ROUTE)/reports && echo "core: $(1) -> $(CORE_ROUTE_LOGS)/$(3).log" && \
  set -o pipefail && $(2) REPORTS=$(CORE_ROUTE)/reports $(OPENROAD) -no_init -exit $(1) 2>&1 | \
  tee $(CORE_ROUTE_LOGS)/$(3).log > /dev/null || { rm -f $@; exit 1; }

.PHONY: core-cts core-grt core-drt core-final

# Clock trees and timing repair at both corners
core-cts: $(CORE_ROUTE)/cts.odb

$(CORE_ROUTE)/cts.md5: $(CORE_ROUTE_INPUT) core-stamp-force
	$(call core_stamp,flow/cts.tcl $(CORE_PLATFORM) $(CORE_SDC_FILES) $(CORE_ROUTE_INPUT))

$(CORE_ROUTE)/cts.odb: $(CORE_ROUTE)/cts.md5
	$(call route_openroad,flow/cts.tcl,IN_ODB=$(CORE_ROUTE_INPUT) OUT_ODB=$@ SDC=$(CORE_FUNC_SDC),cts)

# Global routing, repair and antennas
core-grt: $(CORE_ROUTE)/global_route.odb

$(CORE_ROUTE)/global_route.md5: $(CORE_ROUTE)/cts.odb core-stamp-force
	$(call core_stamp,flow/global_route.tcl $(CORE_PLATFORM) $(CORE_SDC_FILES) $(CORE_ROUTE)/cts.odb)

$(CORE_ROUTE)/global_route.odb: $(CORE_ROUTE)/global_route.md5
	$(call route_openroad,flow/global_route.tcl,IN_ODB=$(CORE_ROUTE)/cts.odb OUT_ODB=$@ SDC=$(CORE_FUNC_SDC),global_route)

# Detailed routing
core-drt: $(CORE_ROUTE)/detail_route.odb

$(CORE_ROUTE)/detail_route.md5: $(CORE_ROUTE)/global_route.odb core-stamp-force
	$(call core_stamp,flow/detail_route.tcl $(CORE_PLATFORM) $(CORE_ROUTE)/global_route.odb)

$(CORE_ROUTE)/detail_route.odb: $(CORE_ROUTE)/detail_route.md5
	$(call route_openroad,flow/detail_route.tcl,IN_ODB=$(CORE_ROUTE)/global_route.odb OUT_ODB=$@,detail_route)

# Fill, hand-off views and the GDS
# The views go to the core's build folder, where sign-off reads them.
core-final: $(CORE_BUILD)/final.gds

$(CORE_ROUTE)/final.md5: $(CORE_ROUTE)/detail_route.odb core-stamp-force
	$(call core_stamp,flow/finish.tcl flow/stream_gds.py $(CORE_PLATFORM) $(CORE_SDC_FILES) $(CORE_ROUTE)/detail_route.odb)

$(CORE_BUILD)/final.odb: $(CORE_ROUTE)/final.md5
	$(call route_openroad,flow/finish.tcl,IN_ODB=$(CORE_ROUTE)/detail_route.odb OUT_ODB=$@ SDC=$(CORE_FUNC_SDC),finish)

$(CORE_BUILD)/final.gds: $(CORE_BUILD)/final.odb
	@echo "core: flow/stream_gds.py -> $(CORE_ROUTE_LOGS)/stream_gds.log"
	@set -o pipefail && $(KLAYOUT) -zz -rd def_file=$(CORE_BUILD)/final.def -rd gds_file=$@ \
	  -rd tech_dir=$(CORE_ROUTE) -rd design=serval_core -r flow/stream_gds.py 2>&1 | \
	  tee $(CORE_ROUTE_LOGS)/stream_gds.log > /dev/null || { rm -f $@; exit 1; }
