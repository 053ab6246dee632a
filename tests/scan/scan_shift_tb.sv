`timescale 1ns/1ps

`ifndef DUT
`define DUT nrx_bank
`endif
`ifndef CHAINS
`define CHAINS 4
`endif

module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int PATTERN_BITS = 104;
  localparam int REPORT_LIMIT = 5;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // every other input is left open
  `DUT dut (
    .clk(clock),
`ifdef WITH_PCLK
    .pclk(clock),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int expected_length[CHAINS];
  bit expected_invert[CHAINS];
  int measured_length[CHAINS];
  int mismatches[CHAINS];
  logic [PATTERN_BITS-1:0] pattern[CHAINS];

  // Each chain gets its own number ahead of the common part, so that two
  // chains that are swapped or joined show as a mismatch.
  function automatic logic [PATTERN_BITS-1:0] chain_pattern(int chain);
    logic [7:0] number = 8'(chain + 1);
    logic [15:0] alternating = 16'hAAAA;
    logic [15:0] pairs = 16'h3333;
    logic [31:0] walking_one = 32'h8000_0000;
    logic [31:0] walking_zero = 32'h7FFF_FFFF;
    return {number, alternating, pairs, walking_one, walking_zero};
  endfunction

  // bit shifted in before edge n, counted from 1
  function automatic logic input_bit(int chain, int edge_number);
    if (edge_number < 1 || edge_number > PATTERN_BITS) begin
      return 1'b0;
    end
    return pattern[chain][PATTERN_BITS - edge_number];
  endfunction

  // chain, length and parity from the netlist
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int length;
    int parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      expected_length[index] = -1;
    end
    while ($fscanf(file, "%d %d %d\n", chain, length, parity) == 3) begin
      if (chain < CHAINS) begin
        expected_length[chain] = length;
        expected_invert[chain] = parity[0];
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (expected_length[index] < 0) begin
        $fatal(1, "%s has no line for chain %0d", path, index);
      end
    end
  endtask

  initial begin
    int longest;
    int failed;
    longest = 0;
    failed = 0;
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = chain_pattern(chain);
      measured_length[chain] = -1;
      mismatches[chain] = 0;
      longest = expected_length[chain] > longest ? expected_length[chain] : longest;
    end

    // Every flop starts unknown, so a chain's output first becomes known
    // after exactly as many edges as it has flops.
    for (int edge_number = 1; edge_number <= longest + PATTERN_BITS + 8; edge_number++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = input_bit(chain, edge_number);
      end
      #(HALF_PERIOD_NS) clock = 1'b1;
      #(HALF_PERIOD_NS);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = expected_length[chain];
        if (measured_length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          measured_length[chain] = edge_number;
        end
        expected = edge_number < length ? 1'bx : input_bit(chain, edge_number - length + 1) ^ expected_invert[chain];
        if (edge_number >= length && scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            $error("chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_number, scan_out[chain], expected);
          end
        end
      end
      clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit passed;
      passed = measured_length[chain] == expected_length[chain] && mismatches[chain] == 0;
      $display("chain %0d: %0d flops expected, first known output after edge %0d, %s, %0d mismatches: %s",
               chain, expected_length[chain], measured_length[chain],
               expected_invert[chain] ? "inverting" : "not inverting", mismatches[chain], passed ? "PASS" : "FAIL");
      if (!passed) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
