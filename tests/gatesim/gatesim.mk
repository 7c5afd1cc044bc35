# Gate-level simulation

GATESIM_CONFIG ?= signoff/serval_core.toml
GATESIM_ODB ?= build/core/final.odb
GATESIM_SYNTH ?= build/core/synth/serval_core.synth.v
GATESIM_OUT ?= build/signoff/gatesim
GATESIM_BUILD ?= build/gatesim
GATESIM_JOBS ?= 4
GATESIM_SOURCES := signoff/serval_core.limits.toml designs/serval_core.json rtl/serval_chip.sv \
  model/serval_model.sv tb/serval_spi_peer.sv tb/serval_tb.sv

.PHONY: gatesim gatesim-force

gatesim-force:

# Run every bench run on the synthesized and the final netlist of the core, by sign-off's own check
# The netlists are read but not made here, so that this check never starts the core flow.
gatesim: $(GATESIM_BUILD)/pass.md5

$(GATESIM_BUILD)/inputs.md5: gatesim-force
	$(call core_stamp,$(GATESIM_CONFIG) $(GATESIM_SOURCES) $(GATESIM_SYNTH) $(GATESIM_ODB))

$(GATESIM_BUILD)/pass.md5: $(GATESIM_BUILD)/inputs.md5
	@rm -f $@
	signoff run $(GATESIM_CONFIG) --only gatesim -j $(GATESIM_JOBS) -v --out $(GATESIM_OUT)
	@cp $< $@
