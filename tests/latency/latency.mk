# Bank latency check on the final netlist and on a bad input

CORE_FINAL_V ?= build/core/final.v
LATENCY_NETLIST ?= $(CORE_FINAL_V)
LATENCY_BUILD ?= build/sim

.PHONY: latency-netlist latency-bad

# Run the latency check on the final netlist of the partition
# The netlist is read but not made here, so that this check never starts the core flow.
latency-netlist:
	NETLIST=$(LATENCY_NETLIST) BUILD_DIR=$(abspath $(LATENCY_BUILD))/latency_netlist bash tests/latency/run.sh

# Run the latency check on a bank that writes two cycles late, which must fail
latency-bad:
	BUILD_DIR=$(abspath $(LATENCY_BUILD))/latency_bad bash tests/latency/bad.sh
