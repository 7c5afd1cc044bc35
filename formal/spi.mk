# SPI port reset proof

SPI_PROOF_DIR := build/formal
SPI_PROOF_CONFIG := formal/serval_spi_shift_reset.sby

.PHONY: spi-reset-proof spi-reset-proof-bad

# Prove that rst_n alone resets the SPI port in test mode, and cover a frame in progress
spi-reset-proof:
	mkdir -p $(SPI_PROOF_DIR)
	sby -f --prefix $(SPI_PROOF_DIR)/spi_shift_reset $(SPI_PROOF_CONFIG) prove cover
	@echo "spi-reset-proof: passed"

# Drop the test-mode bypass of the frame reset in a copy of the RTL and require the proof to fail
spi-reset-proof-bad:
	mkdir -p $(SPI_PROOF_DIR)/bad
	sed 's/frame_rst_n = test_mode ? rst_n : /frame_rst_n = /' rtl/serval_spi.sv > $(SPI_PROOF_DIR)/bad/serval_spi.sv
	@if cmp -s rtl/serval_spi.sv $(SPI_PROOF_DIR)/bad/serval_spi.sv; then \
	  echo "spi-reset-proof-bad: the test-mode bypass was not found"; exit 1; fi
	sed 's|^rtl/serval_spi.sv$$|$(SPI_PROOF_DIR)/bad/serval_spi.sv|' $(SPI_PROOF_CONFIG) > $(SPI_PROOF_DIR)/bad/serval_spi_shift_reset.sby
	@if sby -f --prefix $(SPI_PROOF_DIR)/bad/spi_shift_reset $(SPI_PROOF_DIR)/bad/serval_spi_shift_reset.sby prove \
	  > $(SPI_PROOF_DIR)/bad/sby.log 2>&1; then \
	  echo "spi-reset-proof-bad: the proof passed without the bypass"; exit 1; fi
	@grep -m1 'failed assertion' $(SPI_PROOF_DIR)/bad/sby.log
	@grep -q 'DONE (FAIL' $(SPI_PROOF_DIR)/bad/sby.log || { echo "spi-reset-proof-bad: sby stopped without a failed assertion"; exit 1; }
	@echo "spi-reset-proof-bad: passed, the proof fails without the bypass"
