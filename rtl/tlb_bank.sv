// TLB bank: a fixed pipeline of address, read and compare stages over two SRAM ways
// of 256 sets, with the valid and replacement bits of each set in flip-flops.
// Each cycle the bank's slot goes to a waiting fill, else to a lookup, and during a
// sweep to an 8-cycle frame of 3 sweep reads, 4 lookups and one fill or lookup.
// Compare corrects each way, decides the outcome by the specification's precedence and
// registers one response or credit return for every lookup. Valid and replacement bit
// changes are registered too and written a cycle later, and every reader forwards them.
module tlb_bank
  import tonlesap_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic      clk,
  input  logic      reset,
  input  logic      scan_en,

  input  logic      bank_lookup_valid,
  input  lookup_t   bank_lookup_north,
  input  lookup_t   bank_lookup_south,
  input  logic [ENGINE_BITS-1:0] bank_lookup_port,
  output logic      bank_accept,

  output logic [ENGINES-1:0] bank_rsp_ports,
  output logic      bank_rsp_has_data,
  output response_t bank_rsp,

  output logic      slot_release_valid,
  output logic [SLOT_BITS-1:0] slot_release,

  output logic      miss_valid,
  output miss_t     miss,
  input  logic      miss_ready,

  input  logic [BANKS-1:0] fill_valid,
  input  logic [SET_BITS-1:0] fill_set_in,
  input  logic [WORD_BITS-1:0] fill_word_in,

  input  logic      block_valid,
  input  logic [SPACE_BITS-1:0] block_space,
  input  logic      sweep_start,
  output logic      sweep_done,

  output logic      ecc_corrected,
  output logic      ecc_uncorrectable,

  input  logic      bist_select,
  input  logic      bist_enable,
  input  logic      bist_write,
  input  logic [SET_BITS-1:0] bist_address,
  input  logic      bist_data,
  input  logic      bist_compare,
  output logic [WAYS-1:0] bist_fail
);

  localparam int MISS_DEPTH = 4;

  logic gated_clk;
  logic clock_enable;

  // Valid and replacement bits
  logic [WAYS-1:0][SETS-1:0] valid_bits;
  logic [SETS-1:0] replacement;

  // Slot schedule
  logic own_fill_valid;
  logic sweep_active;
  logic [SET_BITS-1:0] sweep_set;
  logic sweep_slot;
  logic fill_slot;
  logic fill_ready;
  logic fill_take;

  // Work waiting for the address stage
  logic fill_pending;
  logic [SET_BITS-1:0] fill_set;
  logic [WAYS-1:0] fill_way_valid;
  logic fill_replacement;
  logic sweep_read_pending;
  logic [SET_BITS-1:0] sweep_read_set;
  logic sweep_read_last;

  // Valid and replacement updates, written at the end of the cycle after their decision
  logic update_fill;
  logic update_fill_way;
  logic [SET_BITS-1:0] update_fill_set;
  logic [WAYS-1:0] update_clear;
  logic update_touch;
  logic update_touch_way;
  logic [SET_BITS-1:0] update_set;

  // Address stage
  lookup_t address_lookup;
  logic address_read;
  logic [SET_BITS-1:0] address_set;
  logic [WAYS-1:0] fill_valid_now;
  logic fill_replacement_now;
  logic fill_victim;
  logic [WORD_BITS-1:0] fill_word;
  logic [WAYS-1:0] sram_ce;
  logic [WAYS-1:0] sram_we;
  logic [WAYS-1:0][WORD_BITS-1:0] sram_rdata;

  // Read stage
  logic read_valid;
  logic read_is_sweep;
  logic read_last;
  logic [SET_BITS-1:0] read_set;
  lookup_t read_lookup;
  logic [ENGINE_BITS-1:0] read_port;
  logic [WAYS-1:0] read_way_valid;
  logic [SET_BITS-1:0] fill_read_set;

  // Compare stage
  logic compare_valid;
  logic compare_is_sweep;
  logic compare_last;
  logic [SET_BITS-1:0] compare_set;
  lookup_t compare_lookup;
  logic [ENGINE_BITS-1:0] compare_port;
  logic bank_rsp_valid;
  logic [WAYS-1:0] compare_way_valid;
  logic [WAYS-1:0] compare_cleared;
  logic compare_blocked;
  logic [WAYS-1:0][DATA_BITS-1:0] compare_data;
  logic [WAYS-1:0][secded_pkg::HAMMING_BITS:0] compare_syndrome;

  entry_t [WAYS-1:0] way_entry;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_bad;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_in_space;
  logic [WAYS-1:0] way_clear;
  logic compare_lookup_valid;
  logic compare_sweep_valid;
  logic blocked;
  logic hit;
  logic hit_way;
  logic miss_push;
  logic has_data;

  // Miss queue
  miss_t miss_entries [MISS_DEPTH];
  logic [1:0] miss_read;
  logic [1:0] miss_write;
  logic [2:0] miss_count;
  logic miss_pop;

  // Clock gate
  assign clock_enable = reset
                      || sweep_start
                      || sweep_active
                      || own_fill_valid
                      || fill_pending
                      || sweep_read_pending
                      || bank_lookup_valid
                      || read_valid
                      || compare_valid
                      || bank_rsp_valid
                      || slot_release_valid
                      || ecc_corrected
                      || ecc_uncorrectable
                      || update_fill
                      || update_clear != '0
                      || update_touch
                      || miss_count != '0;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Slot schedule
  assign own_fill_valid = fill_valid[BANK_INDEX];
  assign fill_ready = fill_slot && !reset;
  assign fill_take = own_fill_valid && fill_ready;
  // Not gated by reset: the grant goes across the die to the ports, which are in reset
  // in the same cycles, and the lookup it takes is cleared at the next edge.
  assign bank_accept = !sweep_slot && !(fill_slot && own_fill_valid);

  // The gate is open whenever the frame moves, so the miss unit's copy of the frame on the
  // free clock keeps exactly in step.
  sweep_frame u_frame (
    .clk(gated_clk),
    .reset(reset),
    .sweep_start(sweep_start),
    .sweep_active(sweep_active),
    .sweep_slot(sweep_slot),
    .fill_slot(fill_slot),
    .sweep_set(sweep_set)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fill_pending <= 1'b0;
      sweep_read_pending <= 1'b0;
    end else begin
      fill_pending <= fill_take;
      sweep_read_pending <= sweep_slot && !sweep_start;
    end
  end

  // Fill preparation
  // The victim's inputs are read here from the fill's set, as they stand after this edge's
  // updates, so that the address stage only forwards the updates of the next edge.
  assign fill_read_set = fill_set_in;

  always_ff @(posedge gated_clk) begin
    if (fill_take) begin
      for (int w = 0; w < WAYS; w++) begin
        fill_way_valid[w] <= (update_fill && update_fill_way == w[0] && update_fill_set == fill_read_set)
                          || (valid_bits[w][fill_read_set] && !(update_clear[w] && update_set == fill_read_set));
      end
      if (update_fill && update_fill_set == fill_read_set) begin
        fill_replacement <= !update_fill_way;
      end else if (update_touch && update_set == fill_read_set) begin
        fill_replacement <= !update_touch_way;
      end else begin
        fill_replacement <= replacement[fill_read_set];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fill_take) begin
      fill_set <= fill_read_set;
      fill_word <= fill_word_in;
    end
    sweep_read_set <= sweep_set;
    sweep_read_last <= sweep_set == SET_BITS'(SETS - 1);
  end

  // Address stage
  assign address_lookup = bank_lookup_port[ENGINE_BITS-1] ? bank_lookup_south : bank_lookup_north;
  assign address_read = bank_lookup_valid || sweep_read_pending;

  always_comb begin
    if (fill_pending) begin
      address_set = fill_set;
    end else if (sweep_read_pending) begin
      address_set = sweep_read_set;
    end else begin
      address_set = set_of(address_lookup.request.vpn);
    end
  end

  // Fill victim and word
  // A clear decided at compare in this cycle is not seen here. It lands a cycle later, and
  // a fill into the same way at this edge wins over it.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fill_valid_now[w] = (update_fill && update_fill_way == w[0] && update_fill_set == fill_set)
                       || (fill_way_valid[w] && !(update_clear[w] && update_set == fill_set));
    end
    if (update_fill && update_fill_set == fill_set) begin
      fill_replacement_now = !update_fill_way;
    end else if (update_touch && update_set == fill_set) begin
      fill_replacement_now = !update_touch_way;
    end else begin
      fill_replacement_now = fill_replacement;
    end
  end

  always_comb begin
    if (!fill_valid_now[0]) begin
      fill_victim = 1'b0;
    end else if (!fill_valid_now[1]) begin
      fill_victim = 1'b1;
    end else begin
      fill_victim = fill_replacement_now;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      sram_we[w] = fill_pending && fill_victim == w[0];
      sram_ce[w] = address_read || fill_pending;
    end
  end

  sram_256x128 u_way0 (
    .clk(clk),
    .ce(sram_ce[0]),
    .we(sram_we[0]),
    .address(address_set),
    .wdata(fill_word),
    .rdata(sram_rdata[0]),
    .bist_select(bist_select),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail[0])
  );

  sram_256x128 u_way1 (
    .clk(clk),
    .ce(sram_ce[1]),
    .we(sram_we[1]),
    .address(address_set),
    .wdata(fill_word),
    .rdata(sram_rdata[1]),
    .bist_select(bist_select),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail[1])
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_is_sweep <= sweep_read_pending;
    read_last <= sweep_read_last;
    read_set <= address_set;
    read_lookup <= address_lookup;
    read_port <= bank_lookup_port;
  end

  // Read stage
  // Lookups and sweeps read the valid bits here, a stage after the SRAM, so a fill is
  // already in them and the clears of the last compare are forwarded.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_way_valid[w] = valid_bits[w][read_set] && !(update_clear[w] && update_set == read_set);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    compare_is_sweep <= read_is_sweep;
    compare_last <= read_last;
    compare_set <= read_set;
    compare_lookup <= read_lookup;
    compare_port <= read_port;
    compare_blocked <= block_valid && read_lookup.request.space == block_space;
    for (int w = 0; w < WAYS; w++) begin
      compare_way_valid[w] <= read_way_valid[w];
      compare_cleared[w] <= way_clear[w] && compare_set == read_set;
      compare_data[w] <= sram_rdata[w][DATA_BITS-1:0];
      compare_syndrome[w] <= secded_pkg::syndrome(sram_rdata[w]);
    end
  end

  // Compare stage
  assign compare_lookup_valid = compare_valid && !compare_is_sweep;
  assign compare_sweep_valid = compare_valid && compare_is_sweep;
  assign blocked = compare_blocked;

  always_comb begin
    logic permitted;
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = compare_way_valid[w] && !compare_cleared[w];
      way_entry[w] = entry_t'(secded_pkg::correct(compare_data[w], compare_syndrome[w]));
      way_bad[w] = way_valid[w] && secded_pkg::uncorrectable(compare_syndrome[w]);
      way_in_space[w] = way_valid[w] && !way_bad[w] && way_entry[w].space == block_space;
      way_match[w] = way_valid[w]
                  && !way_bad[w]
                  && way_entry[w].space == compare_lookup.request.space
                  && way_entry[w].vpn_tag == vpn_tag_of(compare_lookup.request.vpn);
      permitted = (!compare_lookup.request.access[ACCESS_WRITE] || way_entry[w].perm[PERM_WRITE])
               && (!compare_lookup.request.access[ACCESS_EXECUTE] || way_entry[w].perm[PERM_EXECUTE]);
      way_hit[w] = way_match[w] && permitted;
    end
  end

  assign hit = way_hit[0] || way_hit[1];
  assign hit_way = !way_hit[0];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (compare_sweep_valid) begin
        way_clear[w] = way_bad[w] || way_in_space[w];
      end else if (compare_lookup_valid && !blocked) begin
        way_clear[w] = way_bad[w] || (way_match[w] && !hit);
      end else begin
        way_clear[w] = 1'b0;
      end
    end
  end

  assign miss_push = compare_lookup_valid && !blocked && !hit && miss_count != 3'(MISS_DEPTH);
  assign has_data = !miss_push;

  // Outcome registers
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bank_rsp_valid <= 1'b0;
      slot_release_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      bank_rsp_valid <= compare_lookup_valid;
      slot_release_valid <= compare_lookup_valid && compare_lookup.replay && has_data;
      ecc_corrected <= compare_lookup_valid && !blocked && hit
                    && secded_pkg::corrected(compare_syndrome[hit_way]);
      ecc_uncorrectable <= (compare_sweep_valid || (compare_lookup_valid && !blocked))
                        && way_bad != '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < ENGINES; p++) begin
      bank_rsp_ports[p] <= compare_lookup_valid && !reset && compare_port == ENGINE_BITS'(p);
    end
    bank_rsp_has_data <= has_data;
    bank_rsp.tag <= compare_lookup.request.tag;
    slot_release <= compare_lookup.slot;
    if (blocked) begin
      bank_rsp.status <= STATUS_CANCELLED;
    end else if (hit) begin
      bank_rsp.status <= STATUS_OK;
    end else begin
      bank_rsp.status <= STATUS_RETRY;
    end
    if (!blocked && hit) begin
      bank_rsp.ppn <= way_entry[hit_way].ppn;
      bank_rsp.perm <= way_entry[hit_way].perm;
    end else begin
      bank_rsp.ppn <= '0;
      bank_rsp.perm <= '0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sweep_done <= 1'b0;
    end else if (sweep_start) begin
      sweep_done <= 1'b0;
    end else if (compare_sweep_valid && compare_last) begin
      sweep_done <= 1'b1;
    end
  end

  // Valid and replacement updates
  // A fill's set wins over a clear at the same edge, since the clear was decided on the old entry.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      update_fill <= 1'b0;
      update_clear <= '0;
      update_touch <= 1'b0;
    end else begin
      update_fill <= fill_pending;
      update_clear <= way_clear;
      update_touch <= compare_lookup_valid && !blocked && hit;
    end
  end

  always_ff @(posedge gated_clk) begin
    update_fill_way <= fill_victim;
    update_fill_set <= fill_set;
    update_touch_way <= hit_way;
    update_set <= compare_set;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      valid_bits <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        for (int s = 0; s < SETS; s++) begin
          if (update_fill && update_fill_way == w[0] && update_fill_set == SET_BITS'(s)) begin
            valid_bits[w][s] <= 1'b1;
          end else if (update_clear[w] && update_set == SET_BITS'(s)) begin
            valid_bits[w][s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SETS; s++) begin
      if (update_fill && update_fill_set == SET_BITS'(s)) begin
        replacement[s] <= !update_fill_way;
      end else if (update_touch && update_set == SET_BITS'(s)) begin
        replacement[s] <= !update_touch_way;
      end
    end
  end

  // Miss queue
  // The entry at the write pointer is written by every lookup at compare while the queue
  // has room, so only the pointers wait for the late push and pop decisions.
  assign miss_valid = miss_count != '0;
  assign miss = miss_entries[miss_read];
  assign miss_pop = miss_valid && miss_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      miss_count <= '0;
      miss_read <= '0;
      miss_write <= '0;
    end else begin
      miss_count <= miss_count + 3'(miss_push) - 3'(miss_pop);
      miss_read <= miss_read + 2'(miss_pop);
      miss_write <= miss_write + 2'(miss_push);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (compare_lookup_valid && miss_count != 3'(MISS_DEPTH)) begin
      miss_entries[miss_write].lookup <= compare_lookup;
      miss_entries[miss_write].port <= compare_port;
    end
  end

endmodule
