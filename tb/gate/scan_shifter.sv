`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4,
  // pattern bits beyond the longest chain
  parameter int EXTRA = 256,
  // pattern bits that must match to measure a chain's length
  parameter int WINDOW = 64
) (
  input  logic              shift_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int    length [CHAINS];
  string clock_of [CHAINS];
  int    chains_read = 0;
  int    longest_chain = 0;
  int    shortest_chain = 0;
  int    cycles_run = 0;
  string first_error = "";

  function automatic void fail(string message);
    $display("error: %s", message);
    if (first_error == "") first_error = message;
  endfunction

  initial scan_in = '0;

  // chain list from the netlist trace, one "chain BIT length N clock NAME" a line
  function automatic int read_chains(string path);
    int    file;
    int    chain;
    int    chain_length;
    string clock_name;
    string line;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read chain list %s", path));
      return 1;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d length %d clock %s", chain, chain_length, clock_name) != 3
          || chain < 0 || chain >= CHAINS || chain_length < 1 || seen[chain]) begin
        fail($sformatf("chain list %s has an unreadable line: %s", path, line));
        $fclose(file);
        return 1;
      end
      seen[chain] = 1'b1;
      length[chain] = chain_length;
      clock_of[chain] = clock_name;
      chains_read++;
    end
    $fclose(file);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        fail($sformatf("chain list %s has no chain %0d", path, chain));
        return 1;
      end
    end
    return 0;
  endfunction

  // Shifts a random pattern through every chain of one clock while the other
  // clocks stand still, and returns the number of failing chains. A chain
  // whose clock does not run must keep its output.
  task automatic shift(input string clock_name, output int failed);
    bit   active [CHAINS];
    int   longest = 0;
    int   pattern_bits;
    int   cycles;
    bit   pattern [CHAINS][];
    logic captured [CHAINS][];

    failed = 0;
    foreach (active[chain]) begin
      active[chain] = clock_of[chain] == clock_name;
      if (active[chain] && length[chain] > longest) longest = length[chain];
      if (active[chain] && (shortest_chain == 0 || length[chain] < shortest_chain)) shortest_chain = length[chain];
    end
    if (longest == 0) begin
      fail($sformatf("no chain runs on %s", clock_name));
      failed = 1;
      return;
    end
    if (longest > longest_chain) longest_chain = longest;
    pattern_bits = longest + EXTRA;
    cycles = pattern_bits + longest;
    cycles_run += cycles;

    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      captured[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) pattern[chain][cycle] = $urandom_range(1);
    end

    // drive after the falling edge, and sample what the last rising edge left
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        captured[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      int unknown = 0;
      int first_bad = -1;
      int measured = -1;

      if (!active[chain]) begin
        for (int cycle = 1; cycle < cycles; cycle++) begin
          if (captured[chain][cycle] !== captured[chain][0]) mismatches++;
        end
        if (mismatches != 0) begin
          fail($sformatf("chain %0d on %s moved %0d times while only %s ran", chain, clock_of[chain], mismatches, clock_name));
          failed++;
        end
        continue;
      end

      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(captured[chain][cycle])) unknown++;
        else if (captured[chain][cycle] != pattern[chain][cycle - length[chain]]) mismatches++;
        else continue;
        if (first_bad < 0) first_bad = cycle;
      end

      // the delay at which the first pattern bits come out
      for (int delay = 1; delay + WINDOW <= cycles && measured < 0; delay++) begin
        bit same = 1'b1;
        for (int bit_index = 0; bit_index < WINDOW && same; bit_index++) begin
          same = captured[chain][delay + bit_index] === logic'(pattern[chain][bit_index]);
        end
        if (same) measured = delay;
      end

      $display("chain %0d: clock %s, traced length %0d, measured %s, %0d bits compared, %0d wrong, %0d unknown",
               chain, clock_name, length[chain], measured < 0 ? "none" : $sformatf("%0d", measured),
               cycles - length[chain], mismatches, unknown);
      if (mismatches != 0 || unknown != 0 || measured != length[chain]) begin
        if (measured != length[chain]) begin
          fail($sformatf("chain %0d length disagrees: traced %0d, measured %s", chain, length[chain],
                         measured < 0 ? "none" : $sformatf("%0d", measured)));
        end
        if (first_bad >= 0) begin
          fail($sformatf("chain %0d first fails in shift cycle %0d, out %b", chain, first_bad, captured[chain][first_bad]));
        end
        failed++;
      end
    end
  endtask

endmodule
