// Replay queue: 256 walk slots whose parked requests sit in one SRAM, written once at
// allocation, while slot states and the per-engine lists of faulted slots are flip-flops.
// The SRAM serves a fill read, an allocation write, then a replay read, and a waiting replay
// read takes every third cycle. A scan with a slot to read takes the cycles in which the miss
// unit's response register is open, leaving one in three of them to a waiting fill, and all
// of them while the scan is ahead of three cycles a slot. Every read is acted on in the next
// cycle, so fill checks, scan steps and replay issues change states and lists one at a time.
// The state of the slot read, its one-hot address and, for a scan, its link and its
// predecessor in the list are registered along with the read, so the decision starts from
// flip-flops.
module replay_queue
  import tonlesap_pkg::*;
(
  input  logic      clk,
  input  logic      reset,

  // Allocation and walks from the miss unit
  output logic      free_slot_valid,
  output logic [SLOT_BITS-1:0] free_slot,
  input  logic      allocate_request,
  input  parked_t   allocate_word,
  output logic      allocate_grant,
  input  logic      rewalk_valid,
  input  logic [SLOT_BITS-1:0] rewalk_slot,
  input  logic      cancel_valid,
  input  logic [SLOT_BITS-1:0] cancel_slot,

  // Fill check for the miss unit
  input  logic      fill_read_request,
  input  logic [SLOT_BITS-1:0] fill_read_slot,
  output logic      fill_read_grant,
  output parked_t   stored_word,
  output logic      stored_walking,
  output logic      stored_stale,
  input  logic      fill_free,
  input  logic      fill_park,

  // Response register of the miss unit
  input  logic      response_open,
  output logic      response_claim,
  output logic      scan_response_valid,
  output logic [ENGINE_BITS-1:0] scan_response_port,
  output logic [TAG_BITS-1:0] scan_response_tag,

  // Shootdown scan
  input  logic [SPACE_BITS-1:0] block_space,
  input  logic      sweep_start,
  output logic      scan_done,

  // Replay to the engine ports
  input  logic      replay_command,
  output logic [ENGINES-1:0] replay_valid,
  output request_t  replay_request,
  output logic [SLOT_BITS-1:0] replay_slot,
  input  logic [ENGINES-1:0] replay_ready,
  output logic [ENGINES-1:0] replay_pending,

  // Releases from the banks
  input  logic [BANKS-1:0] slot_release_valid,
  input  logic [BANKS-1:0][SLOT_BITS-1:0] slot_release,

  // Memory BIST
  input  logic      bist_select,
  input  logic      bist_enable,
  input  logic      bist_write,
  input  logic [SET_BITS-1:0] bist_address,
  input  logic      bist_data,
  input  logic      bist_compare,
  output logic      bist_fail
);

  // Replaying is split in two: queued (still on the list) and replaying (issued to a port)
  typedef enum logic [2:0] {
    SLOT_FREE = 3'd0,
    SLOT_WALKING = 3'd1,
    SLOT_STALE = 3'd2,
    SLOT_FAULTED = 3'd3,
    SLOT_QUEUED = 3'd4,
    SLOT_REPLAYING = 3'd5
  } slot_state_t;

  localparam int LENGTH_BITS = SLOT_BITS + 1;
  localparam int LEAD_BITS = SLOT_BITS + 4;
  localparam int SCAN_GROUPS = 8;
  localparam int GROUP_SLOTS = SLOTS / SCAN_GROUPS;
  localparam int GROUP_BITS = SLOT_BITS - $clog2(SCAN_GROUPS);

  // Slot states and lists
  slot_state_t [SLOTS-1:0] state;
  logic [SLOTS-1:0][SLOT_BITS-1:0] next_slot;
  logic [ENGINES-1:0][SLOT_BITS-1:0] head;
  logic [ENGINES-1:0][SLOT_BITS-1:0] tail;
  logic [ENGINES-1:0][LENGTH_BITS-1:0] length;
  logic [ENGINES-1:0][LENGTH_BITS-1:0] queued;
  logic [ENGINES-1:0] queued_any;

  // Lowest free slot
  logic [SLOTS-1:0] free_any;
  logic [SLOTS-1:0] free_onehot;
  logic [2*SLOT_BITS+1:0] lowest_two;
  logic lowest_taken;

  // Scan
  logic scan_active;
  logic [SLOT_BITS-1:0] scan_index;
  logic [SLOT_BITS-1:0] scan_index_next;
  logic [SCAN_GROUPS-1:0][SLOT_BITS-1:0] scan_index_copy;
  logic [SLOT_BITS-1:0] scan_following;
  logic [SLOTS-1:0] slot_needs_read;
  slot_state_t [SCAN_GROUPS-1:0] group_state;
  logic [SCAN_GROUPS-1:0][SLOT_BITS-1:0] group_next;
  logic [SCAN_GROUPS-1:0] group_needs_read;
  slot_state_t scan_state;
  logic scan_needs_read;
  logic scan_want;
  logic scan_advance;
  logic needs_same;
  logic needs_following;
  logic needs_first;
  logic scan_advanced;
  logic scan_restarted;
  logic [SLOTS-1:0] scan_predecessor;
  logic [SLOTS-1:0] popping;
  logic [SCAN_GROUPS-1:0] group_any;
  logic [SCAN_GROUPS-1:0] group_found;
  logic [SCAN_GROUPS-1:0][GROUP_BITS-1:0] group_index;

  // Replay issue
  logic [ENGINES-1:0] issue_eligible;
  logic [ENGINES-1:0] issue_busy;
  logic [ENGINE_BITS-1:0] issue_engine;
  logic [ENGINE_BITS-1:0] issue_last;
  logic replay_want;
  logic replay_out_valid;
  logic [ENGINE_BITS-1:0] replay_out_engine;

  // SRAM port
  logic [1:0] wait_count;
  logic reserved;
  logic [1:0] share_count;
  logic [LEAD_BITS-1:0] scan_lead;
  logic scan_ahead;
  logic fill_turn;
  logic scan_pending;
  logic grant_scan;
  logic grant_replay;
  logic sram_ce;
  logic [SLOT_BITS-1:0] sram_address;
  logic [WORD_BITS-1:0] sram_rdata;
  slot_state_t read_state;

  // Decision stage, one cycle after the read
  logic decide_fill;
  logic decide_scan;
  logic decide_replay;
  logic [SLOT_BITS-1:0] decide_slot;
  logic [SLOTS-1:0] decide_onehot;
  logic [ENGINE_BITS-1:0] decide_engine;
  slot_state_t read_state_held;
  slot_state_t decide_state;
  logic [SLOT_BITS-1:0] decide_next;
  logic [SLOT_BITS-1:0] scan_next;
  logic [SLOT_BITS-1:0] predecessor_index;
  logic predecessor_found;
  logic in_space;
  logic scan_stale;
  logic scan_remove;
  logic decide_free;
  logic append;
  logic pop;
  logic [ENGINE_BITS-1:0] list_engine;
  logic list_empty;
  logic [SLOT_BITS-1:0] list_tail;
  logic remove_tail;

  // Events of the read cycle that the held state must follow
  logic rewalk_seen;
  logic command_seen;

  // Bank releases, registered, as one vector
  logic [BANKS-1:0] release_held_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0] release_held;
  logic [SLOTS-1:0] released;

  // Found flags and indices of the two lowest set bits, by a tree of pairs
  function automatic logic [2*SLOT_BITS+1:0] lowest_set_two(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] found;
    logic [SLOTS-1:0] found_second;
    logic [SLOTS-1:0][SLOT_BITS-1:0] index;
    logic [SLOTS-1:0][SLOT_BITS-1:0] index_second;
    found = vector;
    found_second = '0;
    index = '0;
    index_second = '0;
    for (int level = 0; level < SLOT_BITS; level++) begin
      for (int n = 0; n < (SLOTS >> (level + 1)); n++) begin
        logic [SLOT_BITS-1:0] upper;
        logic [SLOT_BITS-1:0] upper_second;
        upper = index[2 * n + 1] | SLOT_BITS'(1 << level);
        upper_second = index_second[2 * n + 1] | SLOT_BITS'(1 << level);
        if (found_second[2 * n]) begin
          index_second[n] = index_second[2 * n];
        end else if (found[2 * n]) begin
          index_second[n] = upper;
        end else begin
          index_second[n] = upper_second;
        end
        found_second[n] = found_second[2 * n] || (found[2 * n] ? found[2 * n + 1] : found_second[2 * n + 1]);
        index[n] = found[2 * n] ? index[2 * n] : upper;
        found[n] = found[2 * n] || found[2 * n + 1];
      end
    end
    return {found_second[0], index_second[0], found[0], index[0]};
  endfunction

  // SRAM port
  // Fill and scan reads both claim the response register for their decision cycle, so
  // they share the cycles in which it is open: two scan reads, then a waiting fill. With
  // plain priority either one can starve the other. Allocations and replays take the
  // cycles left over, which include every decision cycle.
  // A fill may also go first while the scan is at least two cycles ahead of three cycles
  // a slot. It then costs the scan two cycles, leaves it on that schedule, and from there
  // the share alone ends the scan within three cycles a slot.
  assign scan_pending = scan_active && scan_needs_read;
  assign scan_want = scan_pending && response_open;
  assign replay_want = issue_eligible != '0;
  assign reserved = wait_count == 2'd2 && replay_want;
  assign scan_ahead = !scan_lead[LEAD_BITS-1] && scan_lead[LEAD_BITS-2:1] != '0;
  assign fill_turn = share_count == 2'd2 || scan_ahead;

  assign fill_read_grant = fill_read_request && (scan_pending ? fill_turn : !reserved);
  assign grant_scan = scan_want && !fill_read_grant;
  assign allocate_grant = allocate_request && !fill_read_grant && !grant_scan && !reserved;
  assign grant_replay = replay_want && !fill_read_grant && !grant_scan && !allocate_grant;
  assign response_claim = fill_read_grant || grant_scan;

  // The count stops at the reserved cycle until the replay read is granted
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
    end else if (grant_replay || !replay_want) begin
      wait_count <= '0;
    end else if (wait_count != 2'd2) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // Scan reads since the last fill read
  always_ff @(posedge clk) begin
    if (reset || sweep_start || fill_read_grant) begin
      share_count <= '0;
    end else if (grant_scan && share_count != 2'd2) begin
      share_count <= share_count + 1'b1;
    end
  end

  // Scan lead, two's complement
  // Three cycles for every slot passed, less the cycles since sweep start. It stops at its
  // lowest value, which only a scan held off the port for over two thousand cycles reaches.
  always_ff @(posedge clk) begin
    if (reset || sweep_start) begin
      scan_lead <= '0;
    end else if (scan_advance) begin
      scan_lead <= scan_lead + LEAD_BITS'(2);
    end else if (scan_active && scan_lead != {1'b1, {(LEAD_BITS - 1){1'b0}}}) begin
      scan_lead <= scan_lead - 1'b1;
    end
  end

  assign sram_ce = fill_read_grant || allocate_grant || grant_scan || grant_replay;

  always_comb begin
    if (fill_read_grant) begin
      sram_address = fill_read_slot;
    end else if (allocate_grant) begin
      sram_address = free_slot;
    end else if (grant_scan) begin
      sram_address = scan_index;
    end else begin
      sram_address = head[issue_engine];
    end
  end

  sram_256x128 u_store (
    .clk(clk),
    .ce(sram_ce),
    .we(allocate_grant),
    .address(sram_address),
    .wdata(allocate_word),
    .rdata(sram_rdata),
    .bist_select(bist_select),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail)
  );

  // Read stage
  // Only fill and scan decisions look at the state. Both addresses are registers, so the
  // lookup runs beside the arbiter, and a replay read always finds its slot queued.
  assign read_state = fill_read_grant ? state[fill_read_slot] : scan_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_fill <= 1'b0;
      decide_scan <= 1'b0;
      decide_replay <= 1'b0;
    end else begin
      decide_fill <= fill_read_grant;
      decide_scan <= grant_scan;
      decide_replay <= grant_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_ce) begin
      decide_slot <= sram_address;
      decide_engine <= issue_engine;
      read_state_held <= read_state;
      for (int j = 0; j < SLOTS; j++) begin
        decide_onehot[j] <= sram_address == SLOT_BITS'(j);
      end
    end
  end

  // A rewalk is matched against the fill or scan address here, since only those
  // decisions look at the state.
  always_ff @(posedge clk) begin
    if (reset) begin
      rewalk_seen <= 1'b0;
      command_seen <= 1'b0;
    end else begin
      rewalk_seen <= rewalk_valid && rewalk_slot == (fill_read_grant ? fill_read_slot : scan_index);
      command_seen <= replay_command;
    end
  end

  // Link of the slot the scan reads
  // A scan read is never next to another claim, so no append or removal can change the
  // link between its read and its decision.
  always_ff @(posedge clk) begin
    scan_next <= group_next[scan_index[SLOT_BITS-1:GROUP_BITS]];
  end

  // Decision stage
  // Claims never come in consecutive cycles, so in the read cycle only a replay pop, a
  // rewalk or a REPLAY write can change what was read. The first two are caught here.
  always_comb begin
    decide_state = read_state_held;
    if (rewalk_seen && read_state_held == SLOT_REPLAYING) begin
      decide_state = SLOT_WALKING;
    end else if (command_seen && read_state_held == SLOT_FAULTED) begin
      decide_state = SLOT_QUEUED;
    end
  end

  always_comb begin
    decide_next = '0;
    for (int j = 0; j < SLOTS; j++) begin
      decide_next = decide_next | (decide_onehot[j] ? next_slot[j] : '0);
    end
  end

  assign stored_word = parked_t'(sram_rdata);
  assign stored_walking = decide_state == SLOT_WALKING;
  assign stored_stale = decide_state == SLOT_STALE;

  assign in_space = stored_word.request.space == block_space;
  assign scan_stale = decide_scan && in_space && decide_state == SLOT_WALKING;
  assign scan_remove = decide_scan && in_space && decide_state == SLOT_FAULTED;
  assign scan_response_valid = scan_stale || scan_remove;
  assign scan_response_port = stored_word.engine;
  assign scan_response_tag = stored_word.request.tag;

  assign decide_free = (decide_fill && fill_free) || scan_remove;
  assign append = decide_fill && fill_park;
  assign pop = decide_replay;
  assign list_engine = decide_replay ? decide_engine : stored_word.engine;
  assign list_empty = length[list_engine] == '0;
  assign list_tail = tail[list_engine];

  // Predecessor of the slot the scan reads next
  // Every tail points at itself, so the only linked slot that points at the scanned slot
  // is its predecessor, and no match means that it is the head. A pop in the read cycle
  // unlinks the old head, which then no longer counts. The search is registered for each
  // group of slots, each group comparing against its own copy of the scan index.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      scan_predecessor[j] = (state[j] == SLOT_FAULTED || state[j] == SLOT_QUEUED)
                         && next_slot[j] == scan_index_copy[j / GROUP_SLOTS]
                         && scan_index_copy[j / GROUP_SLOTS] != SLOT_BITS'(j);
      popping[j] = decide_replay && decide_onehot[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < SCAN_GROUPS; g++) begin
      logic [GROUP_BITS-1:0] index;
      index = '0;
      for (int k = 0; k < GROUP_SLOTS; k++) begin
        index = index | (scan_predecessor[g * GROUP_SLOTS + k] ? GROUP_BITS'(k) : '0);
      end
      group_any[g] <= scan_predecessor[g * GROUP_SLOTS +: GROUP_SLOTS] != '0;
      group_found[g] <= (scan_predecessor[g * GROUP_SLOTS +: GROUP_SLOTS] & ~popping[g * GROUP_SLOTS +: GROUP_SLOTS]) != '0;
      group_index[g] <= index;
    end
  end

  always_comb begin
    predecessor_index = '0;
    for (int g = 0; g < SCAN_GROUPS; g++) begin
      predecessor_index = predecessor_index | (group_any[g] ? SLOT_BITS'(g * GROUP_SLOTS) | SLOT_BITS'(group_index[g]) : '0);
    end
  end

  assign predecessor_found = group_found != '0;
  assign remove_tail = scan_next == decide_slot;

  // Links
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (append && (decide_onehot[j] || (!list_empty && list_tail == SLOT_BITS'(j)))) begin
        next_slot[j] <= decide_slot;
      end else if (scan_remove && predecessor_found && predecessor_index == SLOT_BITS'(j)) begin
        next_slot[j] <= remove_tail ? SLOT_BITS'(j) : scan_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (list_engine == ENGINE_BITS'(e)) begin
        if (append) begin
          tail[e] <= decide_slot;
          if (length[e] == '0) begin
            head[e] <= decide_slot;
          end
        end else if (scan_remove) begin
          if (!predecessor_found) begin
            head[e] <= scan_next;
          end
          if (remove_tail) begin
            tail[e] <= predecessor_index;
          end
        end else if (pop) begin
          head[e] <= decide_next;
        end
      end
    end
  end

  // Queued entries lead every list, so a count per engine tells whether its head is queued.
  // Whether the count is zero is kept in a flag of its own for the replay arbiter.
  always_ff @(posedge clk) begin
    if (reset) begin
      length <= '0;
      queued <= '0;
      queued_any <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic here;
        logic [LENGTH_BITS-1:0] kept;
        here = list_engine == ENGINE_BITS'(e);
        kept = (here && (scan_remove || pop)) ? length[e] - 1'b1 : length[e];
        length[e] <= (here && append) ? length[e] + 1'b1 : kept;
        if (replay_command) begin
          queued[e] <= kept;
          queued_any[e] <= (here && (scan_remove || pop)) ? length[e] != LENGTH_BITS'(1) : length[e] != '0;
        end else if (here && pop) begin
          queued[e] <= queued[e] - 1'b1;
          queued_any[e] <= queued[e] != LENGTH_BITS'(1);
        end
      end
    end
  end

  // Slot states
  // A release takes effect a cycle late, because the banks sit across the die. The slot is
  // replaying until then, which no other event can change.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_held_valid <= '0;
    end else begin
      release_held_valid <= slot_release_valid;
    end
    release_held <= slot_release;
  end

  always_comb begin
    released = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (release_held_valid[b]) begin
        released[release_held[b]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      free_onehot[j] = free_slot == SLOT_BITS'(j);
    end
  end

  // A decision only moves a slot out of walking, stale, faulted or queued, so the other
  // transitions of the same slot can never coincide with one.
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (reset) begin
        state[j] <= SLOT_FREE;
      end else if (decide_onehot[j] && decide_free) begin
        state[j] <= SLOT_FREE;
      end else if (decide_onehot[j] && append) begin
        state[j] <= SLOT_FAULTED;
      end else if (decide_onehot[j] && scan_stale) begin
        state[j] <= SLOT_STALE;
      end else if (decide_onehot[j] && decide_replay) begin
        state[j] <= SLOT_REPLAYING;
      end else if (allocate_grant && free_onehot[j]) begin
        state[j] <= SLOT_WALKING;
      end else if (state[j] == SLOT_REPLAYING) begin
        if (rewalk_valid && rewalk_slot == SLOT_BITS'(j)) begin
          state[j] <= SLOT_WALKING;
        end else if ((cancel_valid && cancel_slot == SLOT_BITS'(j)) || released[j]) begin
          state[j] <= SLOT_FREE;
        end
      end else if (replay_command && state[j] == SLOT_FAULTED) begin
        state[j] <= SLOT_QUEUED;
      end
    end
  end

  // Lowest free slot, one cycle behind the states
  // The two lowest free slots are searched. When the slot on offer is taken and is the
  // lowest, the second is offered next.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      free_any[j] = state[j] == SLOT_FREE;
    end
    lowest_two = lowest_set_two(free_any);
    lowest_taken = allocate_grant && lowest_two[SLOT_BITS-1:0] == free_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_slot_valid <= 1'b0;
    end else if (lowest_taken) begin
      free_slot_valid <= lowest_two[2*SLOT_BITS+1];
    end else begin
      free_slot_valid <= lowest_two[SLOT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= lowest_taken ? lowest_two[2*SLOT_BITS:SLOT_BITS+1] : lowest_two[SLOT_BITS-1:0];
  end

  // Shootdown scan
  // Whether a slot needs a read is taken from the states of the cycle before, for the
  // slot the scan is on and the one after it. A slot that changes in that cycle is never
  // of the blocked space, so reading it needlessly or skipping it does no harm.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_needs_read[j] = state[j] == SLOT_WALKING || state[j] == SLOT_FAULTED;
    end
  end

  always_ff @(posedge clk) begin
    needs_same <= group_needs_read[scan_index[SLOT_BITS-1:GROUP_BITS]];
    needs_following <= slot_needs_read[scan_following];
    needs_first <= slot_needs_read[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_advanced <= 1'b0;
      scan_restarted <= 1'b0;
    end else begin
      scan_advanced <= scan_advance;
      scan_restarted <= sweep_start;
    end
  end

  always_comb begin
    if (scan_restarted) begin
      scan_needs_read = needs_first;
    end else if (scan_advanced) begin
      scan_needs_read = needs_following;
    end else begin
      scan_needs_read = needs_same;
    end
  end

  assign scan_advance = scan_active && !sweep_start && (grant_scan || !scan_needs_read);

  always_comb begin
    if (reset || sweep_start) begin
      scan_index_next = '0;
    end else if (scan_advance) begin
      scan_index_next = scan_index + 1'b1;
    end else begin
      scan_index_next = scan_index;
    end
  end

  // Copies of the scan index, one for each group of 32 slots
  // One register could not reach the 2,048 comparators of the predecessor search and the
  // multiplexers of the scanned slot's state and link in a cycle. Each group selects its
  // own slot by its copy, and scan_index picks the group. The copies share the next value
  // of scan_index, and keep stops synthesis from merging them.
  for (genvar group = 0; group < SCAN_GROUPS; group++) begin : gen_scan_copy
    (* keep *)
    always_ff @(posedge clk) begin
      scan_index_copy[group] <= scan_index_next;
    end

    assign group_state[group] = state[group * GROUP_SLOTS + int'(scan_index_copy[group][GROUP_BITS-1:0])];
    assign group_next[group] = next_slot[group * GROUP_SLOTS + int'(scan_index_copy[group][GROUP_BITS-1:0])];
    assign group_needs_read[group] = slot_needs_read[group * GROUP_SLOTS + int'(scan_index_copy[group][GROUP_BITS-1:0])];
  end

  assign scan_state = group_state[scan_index[SLOT_BITS-1:GROUP_BITS]];

  always_ff @(posedge clk) begin
    scan_index <= scan_index_next;
    scan_following <= scan_index_next + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_done <= 1'b0;
    end else if (sweep_start) begin
      scan_active <= 1'b1;
      scan_done <= 1'b0;
    end else if (scan_advance) begin
      if (scan_index == SLOT_BITS'(SLOTS - 1)) begin
        scan_active <= 1'b0;
        scan_done <= 1'b1;
      end
    end
  end

  // Replay issue
  // An engine is issued to only while its replay register is empty and nothing for it is
  // in flight, so the word always finds the register free two cycles after its read.
  // Busy is registered from what the read and decision stages will hold next cycle
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (reset) begin
        issue_busy[e] <= 1'b0;
      end else begin
        issue_busy[e] <= (grant_replay && issue_engine == ENGINE_BITS'(e))
                      || (decide_replay && decide_engine == ENGINE_BITS'(e));
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      issue_eligible[e] = queued_any[e] && replay_ready[e] && !issue_busy[e];
      replay_pending[e] = queued_any[e] || issue_busy[e];
    end
  end

  always_comb begin
    issue_engine = issue_last;
    for (int i = ENGINES; i >= 1; i--) begin
      if (issue_eligible[4'(issue_last + 4'(i))]) begin
        issue_engine = issue_last + 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_last <= '0;
    end else if (grant_replay) begin
      issue_last <= issue_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_out_valid <= 1'b0;
    end else begin
      replay_out_valid <= decide_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_replay) begin
      replay_out_engine <= decide_engine;
      replay_request <= stored_word.request;
      replay_slot <= decide_slot;
    end
  end

  always_comb begin
    replay_valid = '0;
    if (replay_out_valid && !reset) begin
      replay_valid[replay_out_engine] = 1'b1;
    end
  end

endmodule
