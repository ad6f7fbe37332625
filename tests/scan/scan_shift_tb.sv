// Scan shift bench: flushes a pseudo-random pattern through every chain of a gate netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Ports, ties and the netlist instance, written from the netlist's port list
  `include "scan_shift_dut.svh"

  localparam int MAX_CHAINS = 64;
  localparam int MAX_STEPS = 16384;
  localparam int EXTRA_BITS = 200;
  localparam int SINGLE_CLOCK_STEPS = 48;
  localparam int CHECKED_MINIMUM = 64;

  // Chain list
  int chain_count;
  int chain_id [MAX_CHAINS];
  int chain_clock [MAX_CHAINS];
  int chain_length [MAX_CHAINS];
  int chain_in [MAX_CHAINS];
  int chain_out [MAX_CHAINS];

  // Per chain: the bits taken in, and what scan_out showed after each step
  int shifts [MAX_CHAINS];
  bit taken [MAX_CHAINS][MAX_STEPS];
  int seen_shifts [MAX_CHAINS][MAX_STEPS];
  bit seen [MAX_CHAINS][MAX_STEPS];
  int steps;

  int checked [MAX_CHAINS];
  int mismatches [MAX_CHAINS];
  string first_report [MAX_CHAINS];

  bit [SCAN_WIDTH-1:0] toggled;
  bit [SCAN_WIDTH-1:0] previous_out;
  bit [SCAN_WIDTH-1:0] listed_out;
  bit [SCAN_WIDTH-1:0] listed_in;
  longint unsigned random_state;

  function automatic bit [SCAN_WIDTH-1:0] next_pattern();
    bit [SCAN_WIDTH-1:0] pattern;
    for (int i = 0; i < SCAN_WIDTH; i++) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      pattern[i] = random_state[32];
    end
    return pattern;
  endfunction

  task automatic read_chains(input string path);
    int file;
    int fields;
    int id, clock, length, in_bit, out_bit;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain table %s", path);
    chain_count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d\n", id, clock, length, in_bit, out_bit);
      if (fields <= 0) break;
      if (fields != 5) $fatal(1, "chain table %s: row %0d has %0d fields", path, chain_count, fields);
      if (chain_count == MAX_CHAINS) $fatal(1, "more than %0d chains", MAX_CHAINS);
      if (in_bit < 0 || in_bit >= SCAN_WIDTH || out_bit < 0 || out_bit >= SCAN_WIDTH)
        $fatal(1, "chain %0d: port bit outside scan_in/scan_out[%0d:0]", id, SCAN_WIDTH - 1);
      if (listed_in[in_bit] || listed_out[out_bit])
        $fatal(1, "chain %0d: scan_in[%0d] or scan_out[%0d] listed twice", id, in_bit, out_bit);
      if (length < 1) $fatal(1, "chain %0d: length %0d", id, length);
      listed_in[in_bit] = 1;
      listed_out[out_bit] = 1;
      chain_id[chain_count] = id;
      chain_clock[chain_count] = clock;
      chain_length[chain_count] = length;
      chain_in[chain_count] = in_bit;
      chain_out[chain_count] = out_bit;
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0) $fatal(1, "chain table %s is empty", path);
  endtask

  function automatic string clock_name(int clock);
    return clock == 0 ? "mclk" : "hclk";
  endfunction

  function automatic string chain_name(int c);
    return $sformatf("chain %0d (%s, %0d flops, scan_in[%0d] -> scan_out[%0d])", chain_id[c],
                     clock_name(chain_clock[c]), chain_length[c], chain_in[c], chain_out[c]);
  endfunction

  // One 10 ns shift cycle: new scan_in bits, a rising edge on the chosen clocks, then
  // scan_out is sampled at the end of the low phase.
  task automatic shift_step(input bit pulse_mclk, input bit pulse_hclk, input string phase);
    bit [SCAN_WIDTH-1:0] pattern;
    bit pulsed;
    bit expected;
    int n;
    if (steps == MAX_STEPS) $fatal(1, "more than %0d steps", MAX_STEPS);
    pattern = next_pattern();
    scan_in = pattern;
    #5;
    mclk = pulse_mclk;
    hclk = pulse_hclk;
    for (int c = 0; c < chain_count; c++) begin
      pulsed = chain_clock[c] == 0 ? pulse_mclk : pulse_hclk;
      if (pulsed) begin
        taken[c][shifts[c]] = pattern[chain_in[c]];
        shifts[c]++;
      end
    end
    #5;
    mclk = 0;
    hclk = 0;

    if (steps > 0) toggled |= scan_out ^ previous_out;
    previous_out = scan_out;
    for (int c = 0; c < chain_count; c++) begin
      n = shifts[c];
      seen_shifts[c][steps] = n;
      seen[c][steps] = scan_out[chain_out[c]];
      if (n >= chain_length[c]) begin
        expected = taken[c][n - chain_length[c]] ^ chain_length[c][0];
        checked[c]++;
        if (scan_out[chain_out[c]] !== expected) begin
          if (mismatches[c] == 0) begin
            first_report[c] = $sformatf("after shift %0d (%s), scan_out[%0d] = %b, expected %b (bit %0d shifted in)",
                                        n, phase, chain_out[c], scan_out[chain_out[c]], expected,
                                        n - chain_length[c]);
          end
          mismatches[c]++;
        end
      end
    end
    steps++;
  endtask

  // For a failed chain, the length and polarity that scan_out does follow, if any
  function automatic string diagnose(int c);
    string inverters;
    int matched;
    int count;
    bit expected;
    for (int length = 1; length < shifts[c]; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        matched = 1;
        count = 0;
        for (int s = 0; s < steps && matched == 1; s++) begin
          if (seen_shifts[c][s] >= length) begin
            expected = taken[c][seen_shifts[c][s] - length] ^ polarity[0];
            if (seen[c][s] != expected) matched = 0;
            count++;
          end
        end
        if (matched == 1 && count >= CHECKED_MINIMUM) begin
          inverters = "";
          if (polarity[0] != length[0]) inverters = " and an odd number of inverters";
          return $sformatf("scan_out[%0d] follows a chain of %0d flops%s", chain_out[c], length, inverters);
        end
      end
    end
    return $sformatf("scan_out[%0d] follows no chain of up to %0d flops", chain_out[c], shifts[c] - 1);
  endfunction

  initial begin
    string chains_path;
    int longest;
    int live;
    int failed;
    int port_errors;

    mclk = 0;
    hclk = 0;
    mrst_n = 1;
    hresetn = 1;
    trst_n = 1;
    scan_en = 1;
    scan_in = '0;
    random_state = 64'h9e37_79b9_7f4a_7c15;
    if ($value$plusargs("seed=%d", random_state)) random_state |= 1;
    if (!$value$plusargs("chains=%s", chains_path)) $fatal(1, "no +chains=<chain table>");
    read_chains(chains_path);

    longest = 0;
    for (int c = 0; c < chain_count; c++) if (chain_length[c] > longest) longest = chain_length[c];
    $display("scan shift: %0d chains, longest %0d flops, scan_in/scan_out %0d bits", chain_count, longest,
             SCAN_WIDTH);

    // Both clocks fill every chain, then each clock runs alone, so that a chain with
    // a flop on the other clock or a wrong clock in the list shows up too.
    #10;
    for (int s = 0; s < longest + EXTRA_BITS; s++) shift_step(1, 1, "both clocks");
    for (int s = 0; s < SINGLE_CLOCK_STEPS; s++) shift_step(1, 0, "mclk alone");
    for (int s = 0; s < SINGLE_CLOCK_STEPS; s++) shift_step(0, 1, "hclk alone");

    failed = 0;
    for (int c = 0; c < chain_count; c++) begin
      if (checked[c] < CHECKED_MINIMUM) begin
        $display("%s: FAIL, only %0d bits checked", chain_name(c), checked[c]);
        failed++;
      end else if (mismatches[c] != 0) begin
        $display("%s: FAIL, %0d of %0d bits wrong, first %s; %s", chain_name(c), mismatches[c], checked[c],
                 first_report[c], diagnose(c));
        failed++;
      end else begin
        $display("%s: PASS, %0d bits checked", chain_name(c), checked[c]);
      end
    end

    // Every live scan_out bit must be a listed chain
    live = 0;
    port_errors = 0;
    for (int i = 0; i < SCAN_WIDTH; i++) begin
      if (toggled[i]) live++;
      if (toggled[i] && !listed_out[i]) begin
        $display("scan_out[%0d] toggles but no chain in the list ends on it", i);
        port_errors++;
      end
      if (!toggled[i] && listed_out[i]) begin
        $display("scan_out[%0d] never toggles but a chain in the list ends on it", i);
        port_errors++;
      end
    end
    $display("scan_out: %0d of %0d bits toggle, %0d chains listed", live, SCAN_WIDTH, chain_count);

    if (failed != 0 || port_errors != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains failed, %0d scan_out bits disagree with the list", failed,
               chain_count, port_errors);
      $fatal(1, "scan shift bench failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", chain_count, steps);
    $finish;
  end

endmodule
