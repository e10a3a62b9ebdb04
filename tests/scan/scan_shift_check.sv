`timescale 1ns/1ps
module scan_shift_check #(
  parameter int CHAINS = 2,
  parameter int MARGIN = 64,
  parameter real PERIOD_NS = 40.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int lengths [CHAINS];
  string clocks [CHAINS];
  bit patterns [CHAINS][$];
  int errors;

  // chain order file of the stitched netlist
  task automatic read_chains(string path);
    int file;
    int fields;
    int line_number;
    int chain;
    int position;
    string line;
    string clock;
    string name;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "scan: cannot read the chain file %s", path);
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") continue;
      fields = $sscanf(line, "%d %d %s %s", chain, position, clock, name);
      if (fields != 4) $fatal(1, "scan: %s line %0d not understood: %s", path, line_number, line);
      if (chain < 0 || chain >= CHAINS) $fatal(1, "scan: %s line %0d names chain %0d of %0d", path, line_number, chain, CHAINS);
      if (position != lengths[chain]) $fatal(1, "scan: %s line %0d gives position %0d, expected %0d", path, line_number, position, lengths[chain]);
      if (lengths[chain] == 0) clocks[chain] = clock;
      else if (clock != clocks[chain]) $fatal(1, "scan: chain %0d mixes clocks %s and %s", chain, clocks[chain], clock);
      lengths[chain]++;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (lengths[index] == 0) $fatal(1, "scan: chain %0d has no element in %s", index, path);
    end
  endtask

  // a different maximal-length sequence on each chain, so that no shift or swap of chains matches
  task automatic make_patterns();
    bit [30:0] state;
    for (int index = 0; index < CHAINS; index++) begin
      state = 31'h2A5F0C93 ^ (31'(index + 1) * 31'h0111_1111);
      for (int bit_index = 0; bit_index < lengths[index] + MARGIN; bit_index++) begin
        patterns[index].push_back(state[30]);
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  endtask

  initial begin
    string path;
    int longest;
    int expected_bit;
    int mismatches [CHAINS];
    clk = 1'b0;
    scan_in = '0;
    errors = 0;
    for (int index = 0; index < CHAINS; index++) begin
      lengths[index] = 0;
      mismatches[index] = 0;
    end
    if (!$value$plusargs("chain_file=%s", path)) $fatal(1, "scan: no +chain_file given");
    read_chains(path);
    make_patterns();
    $display("scan: clk %0.3f ns in shift mode", PERIOD_NS);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("scan: chain %0d on %s, %0d elements, %0d bits shifted", index, clocks[index], lengths[index], patterns[index].size());
      if (2 * lengths[index] + MARGIN > longest) longest = 2 * lengths[index] + MARGIN;
    end

    // settle the scan controls before the first edge
    #(PERIOD_NS);

    // Bit k of a pattern enters at rising edge k + 1 and must leave at scan_out after exactly length more edges.
    for (int edge_count = 0; edge_count < longest; edge_count++) begin
      for (int index = 0; index < CHAINS; index++) begin
        scan_in[index] = edge_count < patterns[index].size() ? patterns[index][edge_count] : 1'b0;
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      for (int index = 0; index < CHAINS; index++) begin
        expected_bit = edge_count + 1 - lengths[index];
        if (expected_bit < 0 || expected_bit >= patterns[index].size()) continue;
        if (scan_out[index] !== patterns[index][expected_bit]) begin
          mismatches[index]++;
          if (mismatches[index] <= 4) $display("scan: chain %0d after %0d edges: scan_out %b, expected pattern bit %0d = %b", index, edge_count + 1, scan_out[index], expected_bit, patterns[index][expected_bit]);
        end
      end
    end

    for (int index = 0; index < CHAINS; index++) begin
      if (mismatches[index] != 0) begin
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong", index, mismatches[index], patterns[index].size());
        errors++;
      end else begin
        $display("scan: chain %0d pass, %0d bits through %0d elements", index, patterns[index].size(), lengths[index]);
      end
    end
    if (errors != 0) begin
      $display("SCAN FAIL (%0d of %0d chains)", errors, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS (%0d chains)", CHAINS);
    end
    $finish;
  end

endmodule
