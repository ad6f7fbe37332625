// Request crossbar: one 16-way round-robin arbiter per bank over the ports whose
// lookup maps to that bank, with the grant returned to the port in the same cycle.
// The winner is registered at the bank's channel mouths in two 8:1 halves, ports 0-7
// in the north half and 8-15 in the south half. The half without the selected port
// loads zero, and the bank merges the halves in its address stage by bit 3 of the port
// index.
module req_xbar
  import tonlesap_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic    [ENGINES-1:0] lookup_valid,
  input  lookup_t [ENGINES-1:0] lookup,
  output logic    [ENGINES-1:0] lookup_grant,

  input  logic    [BANKS-1:0] bank_accept,
  output logic    [BANKS-1:0] bank_lookup_valid,
  output lookup_t [BANKS-1:0] bank_lookup_north,
  output lookup_t [BANKS-1:0] bank_lookup_south,
  output logic    [BANKS-1:0][ENGINE_BITS-1:0] bank_lookup_port
);

  localparam int HALF = ENGINES / 2;

  logic [BANKS-1:0][ENGINES-1:0] bank_request;
  logic [BANKS-1:0][ENGINES-1:0] bank_select;
  logic [BANKS-1:0][ENGINES-1:0] bank_grant;
  logic [BANKS-1:0][ENGINES-1:0] priority_mask;
  logic [BANKS-1:0][ENGINES-1:0] mask_next;
  logic [BANKS-1:0] request_any;

  // Ones above the lowest set bit, in a log-depth prefix
  function automatic logic [ENGINES-1:0] above_lowest(input logic [ENGINES-1:0] bits);
    logic [ENGINES-1:0] prefix;
    prefix = bits << 1;
    prefix = prefix | (prefix << 1);
    prefix = prefix | (prefix << 2);
    prefix = prefix | (prefix << 4);
    prefix = prefix | (prefix << 8);
    return prefix;
  endfunction

  function automatic logic [ENGINE_BITS-1:0] index_of(input logic [ENGINES-1:0] one_hot);
    logic [ENGINE_BITS-1:0] index;
    index = '0;
    for (int p = 0; p < ENGINES; p++) begin
      if (one_hot[p]) begin
        index = index | ENGINE_BITS'(p);
      end
    end
    return index;
  endfunction

  // Bank requests
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < ENGINES; p++) begin
        bank_request[b][p] = lookup_valid[p] && bank_of(lookup[p].request.vpn) == BANK_BITS'(b);
      end
    end
  end

  // Round-robin grants
  // The mask holds the ports after the last one granted, which go first. Each port is
  // blocked by a masked request below it, or when unmasked by any request below it and
  // any masked request above it, so every grant is one wide OR deep. The mouth registers
  // select on the grant before bank_accept, since a refused slot loads no valid bit, and
  // the next mask comes from the same prefixes rather than from the grant.
  always_comb begin
    logic [ENGINES-1:0] masked;
    logic [ENGINES-1:0] masked_below;
    logic [ENGINES-1:0] plain_below;
    logic [ENGINES-1:0] masked_above;
    for (int b = 0; b < BANKS; b++) begin
      masked = bank_request[b] & priority_mask[b];
      masked_below = above_lowest(masked);
      plain_below = above_lowest(bank_request[b]);
      masked_above = '0;
      for (int p = 0; p < ENGINES; p++) begin
        for (int q = p + 1; q < ENGINES; q++) begin
          masked_above[p] = masked_above[p] | masked[q];
        end
      end
      for (int p = 0; p < ENGINES; p++) begin
        if (priority_mask[b][p]) begin
          bank_select[b][p] = bank_request[b][p] && !masked_below[p];
        end else begin
          bank_select[b][p] = bank_request[b][p] && !plain_below[p] && !masked_above[p];
        end
      end
      bank_grant[b] = bank_accept[b] ? bank_select[b] : '0;
      request_any[b] = bank_request[b] != '0;
      mask_next[b] = masked != '0 ? masked_below : plain_below;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        priority_mask[b] <= '0;
      end else if (bank_accept[b] && request_any[b]) begin
        priority_mask[b] <= mask_next[b];
      end
    end
  end

  always_comb begin
    lookup_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      lookup_grant = lookup_grant | bank_grant[b];
    end
  end

  // Channel mouth registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_lookup_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_lookup_valid[b] <= bank_accept[b] && request_any[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_t north;
    lookup_t south;
    for (int b = 0; b < BANKS; b++) begin
      north = '0;
      south = '0;
      for (int p = 0; p < HALF; p++) begin
        north = north | (bank_select[b][p] ? lookup[p] : '0);
        south = south | (bank_select[b][p + HALF] ? lookup[p + HALF] : '0);
      end
      bank_lookup_north[b] <= north;
      bank_lookup_south[b] <= south;
      bank_lookup_port[b] <= index_of(bank_select[b]);
    end
  end

endmodule
