// Request crossbar: one 16-way round-robin arbiter per bank over the ports whose
// lookup maps to that bank, with the grant returned to the port in the same cycle.
// The winner is registered at the bank's channel mouths in two 8:1 halves, ports 0-7
// in the north half and 8-15 in the south half. The half without a grant loads zero,
// and the bank merges the halves in its address stage by bit 3 of the port index.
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
  logic [BANKS-1:0][ENGINES-1:0] bank_grant;
  logic [BANKS-1:0][ENGINES-1:0] priority_mask;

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
  // The mask holds the ports after the last one granted, which go first.
  always_comb begin
    logic [ENGINES-1:0] masked;
    logic [ENGINES-1:0] masked_grant;
    logic [ENGINES-1:0] plain_grant;
    for (int b = 0; b < BANKS; b++) begin
      masked = bank_request[b] & priority_mask[b];
      masked_grant = masked & ~above_lowest(masked);
      plain_grant = bank_request[b] & ~above_lowest(bank_request[b]);
      if (!bank_accept[b]) begin
        bank_grant[b] = '0;
      end else if (masked != '0) begin
        bank_grant[b] = masked_grant;
      end else begin
        bank_grant[b] = plain_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        priority_mask[b] <= '0;
      end else if (bank_grant[b] != '0) begin
        priority_mask[b] <= above_lowest(bank_grant[b]);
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
        bank_lookup_valid[b] <= bank_grant[b] != '0;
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
        north = north | (bank_grant[b][p] ? lookup[p] : '0);
        south = south | (bank_grant[b][p + HALF] ? lookup[p + HALF] : '0);
      end
      bank_lookup_north[b] <= north;
      bank_lookup_south[b] <= south;
      bank_lookup_port[b] <= index_of(bank_grant[b]);
    end
  end

endmodule
