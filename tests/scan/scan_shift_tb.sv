// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int ChainLimit = 32;
  localparam int ExtraBits = 64;
  localparam realtime HalfPeriod = 25ns;

  logic        core_clk = 1'b0;
  logic        line_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [31:0] rx_data = '0;
  logic        rx_sync = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire  [31:0] tx_data;
  wire         tx_sync;
  wire         spi_miso;
  wire         spi_miso_en;
  wire         irq;

  serval_core u_core (
    .core_clk    (core_clk),
    .line_clk    (line_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .rx_data     (rx_data),
    .rx_sync     (rx_sync),
    .tx_data     (tx_data),
    .tx_sync     (tx_sync),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .spi_miso_en (spi_miso_en),
    .irq         (irq)
  );

  string domains[3] = '{"core_clk", "line_clk", "spi_sclk"};

  bit    listed[ChainLimit];
  string chain_domain[ChainLimit];
  int    chain_length[ChainLimit];
  int    mismatches[ChainLimit];
  int    first_mismatch[ChainLimit];
  int    checked[ChainLimit];
  int    idle_moves[ChainLimit];
  bit    sent[ChainLimit][$];
  int    list_errors = 0;

  // Read the chain list
  task automatic read_chains(input string path);
    int    file;
    int    line_number;
    string line;
    int    chain;
    string domain;
    int    length;
    string first;
    string last;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open chain list %s", path);
      list_errors++;
      return;
    end
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line.substr(0, 4) == "chain") begin
        continue;
      end
      if ($sscanf(line, "%d %s %d %s %s", chain, domain, length, first, last) != 5) begin
        $display("scan: %s line %0d is not a chain: %s", path, line_number, line);
        list_errors++;
      end else if (chain < 0 || chain >= ChainLimit || listed[chain]) begin
        $display("scan: %s line %0d gives chain %0d, out of range or repeated", path, line_number, chain);
        list_errors++;
      end else if (!(domain inside {domains[0], domains[1], domains[2]})) begin
        $display("scan: %s line %0d puts chain %0d on %s, which is no shift clock", path, line_number, chain, domain);
        list_errors++;
      end else if (length < 1) begin
        $display("scan: %s line %0d gives chain %0d a length of %0d", path, line_number, chain, length);
        list_errors++;
      end else begin
        listed[chain] = 1'b1;
        chain_domain[chain] = domain;
        chain_length[chain] = length;
      end
    end
    $fclose(file);
  endtask

  // Pulse one clock
  task automatic pulse(input string domain);
    #(HalfPeriod);
    case (domain)
      "core_clk": core_clk = 1'b1;
      "line_clk": line_clk = 1'b1;
      "spi_sclk": spi_sclk = 1'b1;
      default: ;
    endcase
    #(HalfPeriod);
    core_clk = 1'b0;
    line_clk = 1'b0;
    spi_sclk = 1'b0;
  endtask

  // Shift every chain of one clock while the other clocks stay low
  task automatic shift_domain(input string domain);
    int          shifts;
    int          length;
    int          bit_index;
    logic [31:0] state[ChainLimit];
    logic [31:0] idle_value;

    shifts = 0;
    for (int i = 0; i < ChainLimit; i++) begin
      if (listed[i] && chain_domain[i] == domain) begin
        shifts = (2 * chain_length[i] + ExtraBits > shifts) ? 2 * chain_length[i] + ExtraBits : shifts;
        state[i] = 32'h2545_f491 ^ (32'(i + 1) * 32'h9e37_79b9);
      end
    end
    if (shifts == 0) begin
      return;
    end
    $display("scan: shifting %s for %0d cycles", domain, shifts);

    idle_value = tx_data;
    for (int n = 1; n <= shifts; n++) begin
      // Drive the next pattern bit of each chain on this clock
      for (int i = 0; i < ChainLimit; i++) begin
        if (listed[i] && chain_domain[i] == domain) begin
          state[i] = state[i] ^ (state[i] << 13);
          state[i] = state[i] ^ (state[i] >> 17);
          state[i] = state[i] ^ (state[i] << 5);
          rx_data[i] = state[i][0];
          sent[i].push_back(state[i][0]);
        end
      end

      pulse(domain);

      // Compare the bit that entered exactly length shifts ago
      for (int i = 0; i < ChainLimit; i++) begin
        if (!listed[i]) begin
          continue;
        end
        length = chain_length[i];
        if (chain_domain[i] != domain) begin
          if (tx_data[i] !== idle_value[i]) begin
            idle_moves[i]++;
            idle_value[i] = tx_data[i];
          end
          continue;
        end
        bit_index = n - length;
        if (bit_index >= 0 && bit_index < length + ExtraBits) begin
          checked[i]++;
          if (tx_data[i] !== sent[i][bit_index]) begin
            if (mismatches[i] == 0) begin
              first_mismatch[i] = bit_index;
            end
            mismatches[i]++;
          end
        end
      end
    end
  endtask

  initial begin
    string path;
    int    passed;
    int    failed;
    string result;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: no chain list given (+chains=PATH)");
      $display("scan: 0 passed, 1 failed");
      $fatal(1, "scan: shift check failed");
    end
    read_chains(path);

    // Shift one clock at a time, so that a flop clocked apart from its chain loses bits
    for (int d = 0; d < 3; d++) begin
      shift_domain(domains[d]);
    end

    // Report each chain
    passed = 0;
    failed = 0;
    for (int i = 0; i < ChainLimit; i++) begin
      if (!listed[i]) begin
        continue;
      end
      if (mismatches[i] == 0 && idle_moves[i] == 0 && checked[i] == chain_length[i] + ExtraBits) begin
        passed++;
        result = "pass";
      end else begin
        failed++;
        result = "FAIL";
        if (mismatches[i] != 0) begin
          result = {result, $sformatf(", %0d wrong from bit %0d", mismatches[i], first_mismatch[i])};
        end
        if (idle_moves[i] != 0) begin
          result = {result, $sformatf(", output moved %0d times with %s stopped", idle_moves[i], chain_domain[i])};
        end
        if (checked[i] != chain_length[i] + ExtraBits) begin
          result = {result, ", too few bits"};
        end
      end
      $display("scan: chain %2d  %-8s  length %4d  checked %4d  %s", i, chain_domain[i], chain_length[i], checked[i], result);
    end
    failed += list_errors;
    if (passed + failed == 0) begin
      $display("scan: the chain list holds no chain");
      failed = 1;
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan: shift check failed");
    end
    $finish;
  end

endmodule
