// Replay queue: 256 walk slots whose parked requests sit in one SRAM, written once at
// allocation. Slot states and each engine's doubly linked list of faulted and queued
// slots are flip-flops, reached only through decoders of registered slot numbers.
// A read on the SRAM port is decided one cycle later and its list operation written one
// cycle after that, and a decision that overlaps a write takes the write's pending values.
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
  localparam int HALF_BITS = SLOT_BITS / 2;
  localparam int HALF_SLOTS = 1 << HALF_BITS;

  // Slot states and lists
  slot_state_t [SLOTS-1:0] state;
  logic [SLOTS-1:0][SLOT_BITS-1:0] next_link;
  logic [SLOTS-1:0][SLOT_BITS-1:0] prev_link;
  logic [ENGINES-1:0][SLOT_BITS-1:0] head;
  logic [ENGINES-1:0][SLOT_BITS-1:0] tail;
  logic [ENGINES-1:0][LENGTH_BITS-1:0] length;
  logic [ENGINES-1:0][LENGTH_BITS-1:0] queued;
  logic [ENGINES-1:0] queued_any;

  // Lowest free slot
  logic [SLOTS-1:0] free_any;
  logic [2*SLOT_BITS+1:0] lowest_two;
  logic lowest_taken;

  // Scan
  logic scan_active;
  logic [SLOT_BITS-1:0] scan_index;
  logic [SLOT_BITS-1:0] scan_index_next;
  logic [SLOT_BITS-1:0] scan_following;
  logic [SLOTS-1:0] slot_needs_read;
  logic scan_needs_read;
  logic scan_advance;
  logic needs_same;
  logic needs_following;
  logic needs_first;
  logic scan_advanced;
  logic scan_restarted;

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
  logic scan_want;
  logic grant_scan;
  logic grant_replay;
  logic sram_ce;
  logic [SLOT_BITS-1:0] sram_address;
  logic [WORD_BITS-1:0] sram_rdata;

  // Decide stage
  logic decide_fill;
  logic decide_scan;
  logic decide_replay;
  logic [SLOT_BITS-1:0] decide_slot;
  logic [ENGINE_BITS-1:0] decide_engine;
  logic [HALF_SLOTS-1:0] decide_upper;
  logic [HALF_SLOTS-1:0] decide_lower;
  logic [SLOTS-1:0] decide_select;
  slot_state_t decide_state;
  logic [SLOT_BITS-1:0] decide_next;
  logic [SLOT_BITS-1:0] decide_prev;
  logic in_space;
  logic scan_stale;
  logic scan_remove;
  logic append;
  logic pop;
  logic [ENGINE_BITS-1:0] list_engine;
  logic [SLOT_BITS-1:0] list_head;
  logic [SLOT_BITS-1:0] list_tail;
  logic [LENGTH_BITS-1:0] list_length;
  logic list_empty;
  logic removed_head;
  logic removed_tail;

  // Write stage
  logic write_state_valid;
  slot_state_t write_state;
  logic [SLOT_BITS-1:0] write_slot;
  logic [ENGINE_BITS-1:0] write_engine;
  logic write_next_valid;
  logic [SLOT_BITS-1:0] write_next_index;
  logic [SLOT_BITS-1:0] write_next_value;
  logic write_prev_valid;
  logic [SLOT_BITS-1:0] write_prev_index;
  logic [SLOT_BITS-1:0] write_prev_value;
  logic write_head_valid;
  logic [SLOT_BITS-1:0] write_head_value;
  logic write_tail_valid;
  logic [SLOT_BITS-1:0] write_tail_value;
  logic write_grow;
  logic write_shrink;
  logic write_pop;
  logic [SLOTS-1:0] write_select;
  logic [SLOTS-1:0] next_select;
  logic [SLOTS-1:0] prev_select;

  // Events from outside, registered
  logic allocate_held;
  logic [SLOT_BITS-1:0] allocate_slot;
  logic [SLOTS-1:0] allocate_select;
  logic rewalk_held;
  logic [SLOT_BITS-1:0] rewalk_held_slot;
  logic [SLOTS-1:0] rewalk_select;
  logic cancel_held;
  logic [SLOT_BITS-1:0] cancel_held_slot;
  logic [BANKS-1:0] release_held_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0] release_held;
  logic [SLOTS-1:0] released;

  // One-hot slot select from two 4-to-16 predecoders
  function automatic logic [SLOTS-1:0] slot_select(input logic [SLOT_BITS-1:0] slot);
    logic [(1 << HALF_BITS)-1:0] upper;
    logic [(1 << HALF_BITS)-1:0] lower;
    upper = '0;
    lower = '0;
    upper[slot[SLOT_BITS-1:HALF_BITS]] = 1'b1;
    lower[slot[HALF_BITS-1:0]] = 1'b1;
    for (int j = 0; j < SLOTS; j++) begin
      slot_select[j] = upper[j >> HALF_BITS] && lower[j % (1 << HALF_BITS)];
    end
  endfunction

  // Link of the selected slot
  function automatic logic [SLOT_BITS-1:0] select_link(
    input logic [SLOTS-1:0] select,
    input logic [SLOTS-1:0][SLOT_BITS-1:0] links
  );
    select_link = '0;
    for (int j = 0; j < SLOTS; j++) begin
      select_link = select_link | (select[j] ? links[j] : '0);
    end
  endfunction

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
  // Only the kind of read and its slot are registered. State and links are read in the
  // decide stage, from the registered slot through its decoder.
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

  // The slot is also registered as its two predecoded halves, so that the decide
  // stage's select is one gate from flip-flops.
  always_ff @(posedge clk) begin
    if (sram_ce) begin
      decide_slot <= sram_address;
      decide_engine <= issue_engine;
      decide_upper <= HALF_SLOTS'(1) << sram_address[SLOT_BITS-1:HALF_BITS];
      decide_lower <= HALF_SLOTS'(1) << sram_address[HALF_BITS-1:0];
    end
  end

  // Decide stage
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      decide_select[j] = decide_upper[j >> HALF_BITS] && decide_lower[j % HALF_SLOTS];
    end
  end

  always_comb begin
    decide_state = SLOT_FREE;
    for (int j = 0; j < SLOTS; j++) begin
      decide_state = slot_state_t'(decide_state | (decide_select[j] ? state[j] : SLOT_FREE));
    end
  end

  // A write stage that overlaps this one holds the last change to a link, head, tail or
  // length, so those are taken from it. Only a replay read next to another read overlaps.
  always_comb begin
    decide_next = select_link(decide_select, next_link);
    decide_prev = select_link(decide_select, prev_link);
    if (write_next_valid && write_next_index == decide_slot) begin
      decide_next = write_next_value;
    end
    if (write_prev_valid && write_prev_index == decide_slot) begin
      decide_prev = write_prev_value;
    end
  end

  assign stored_word = parked_t'(sram_rdata);
  assign stored_walking = decide_state == SLOT_WALKING;
  assign stored_stale = decide_state == SLOT_STALE;

  // A REPLAY write in this cycle queues the faulted slot, so a removal is dropped and the
  // bank cancels the replayed lookup instead.
  assign in_space = stored_word.request.space == block_space;
  assign scan_stale = decide_scan && in_space && decide_state == SLOT_WALKING;
  assign scan_remove = decide_scan && in_space && decide_state == SLOT_FAULTED && !replay_command;
  assign scan_response_valid = scan_stale || scan_remove;
  assign scan_response_port = stored_word.engine;
  assign scan_response_tag = stored_word.request.tag;

  assign append = decide_fill && fill_park;
  assign pop = decide_replay;
  assign list_engine = decide_replay ? decide_engine : stored_word.engine;

  always_comb begin
    list_head = head[list_engine];
    list_tail = tail[list_engine];
    list_length = length[list_engine];
    if (write_engine == list_engine) begin
      if (write_head_valid) begin
        list_head = write_head_value;
      end
      if (write_tail_valid) begin
        list_tail = write_tail_value;
      end
      if (write_grow) begin
        list_length = list_length + 1'b1;
      end
      if (write_shrink) begin
        list_length = list_length - 1'b1;
      end
    end
  end

  assign list_empty = list_length == '0;
  assign removed_head = list_head == decide_slot;
  assign removed_tail = list_tail == decide_slot;

  // Write stage, registered from the decision
  always_ff @(posedge clk) begin
    if (reset) begin
      write_state_valid <= 1'b0;
      write_next_valid <= 1'b0;
      write_prev_valid <= 1'b0;
      write_head_valid <= 1'b0;
      write_tail_valid <= 1'b0;
      write_grow <= 1'b0;
      write_shrink <= 1'b0;
      write_pop <= 1'b0;
    end else begin
      write_state_valid <= (decide_fill && fill_free) || append || scan_stale || scan_remove || pop;
      write_next_valid <= (append && !list_empty) || (scan_remove && !removed_head);
      write_prev_valid <= (append && !list_empty) || (scan_remove && !removed_tail);
      write_head_valid <= (append && list_empty) || pop || (scan_remove && removed_head);
      write_tail_valid <= append || (scan_remove && removed_tail);
      write_grow <= append;
      write_shrink <= pop || scan_remove;
      write_pop <= pop;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= decide_slot;
    write_engine <= list_engine;
    if (append) begin
      write_state <= SLOT_FAULTED;
    end else if (scan_stale) begin
      write_state <= SLOT_STALE;
    end else if (pop) begin
      write_state <= SLOT_REPLAYING;
    end else begin
      write_state <= SLOT_FREE;
    end
    if (append) begin
      write_next_index <= list_tail;
      write_next_value <= decide_slot;
      write_prev_index <= decide_slot;
      write_prev_value <= list_tail;
      write_head_value <= decide_slot;
      write_tail_value <= decide_slot;
    end else begin
      write_next_index <= decide_prev;
      write_next_value <= decide_next;
      write_prev_index <= decide_next;
      write_prev_value <= decide_prev;
      write_head_value <= decide_next;
      write_tail_value <= decide_prev;
    end
  end

  assign write_select = slot_select(write_slot);

  // Links
  assign next_select = write_next_valid ? slot_select(write_next_index) : '0;
  assign prev_select = write_prev_valid ? slot_select(write_prev_index) : '0;

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (next_select[j]) begin
        next_link[j] <= write_next_value;
      end
      if (prev_select[j]) begin
        prev_link[j] <= write_prev_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (write_engine == ENGINE_BITS'(e)) begin
        if (write_head_valid) begin
          head[e] <= write_head_value;
        end
        if (write_tail_valid) begin
          tail[e] <= write_tail_value;
        end
      end
    end
  end

  // Queued entries lead every list, so a count per engine tells whether its head is queued.
  // Whether the count is zero is kept in a flag of its own for the replay arbiter. A REPLAY
  // write counts the list as the write stage leaves it, less a slot appended there.
  always_ff @(posedge clk) begin
    if (reset) begin
      length <= '0;
      queued <= '0;
      queued_any <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic here;
        logic [LENGTH_BITS-1:0] kept;
        here = write_engine == ENGINE_BITS'(e);
        kept = (here && write_shrink) ? length[e] - 1'b1 : length[e];
        length[e] <= (here && write_grow) ? length[e] + 1'b1 : kept;
        if (replay_command) begin
          queued[e] <= kept;
          queued_any[e] <= kept != '0;
        end else if (here && write_pop) begin
          queued[e] <= queued[e] - 1'b1;
          queued_any[e] <= queued[e] != LENGTH_BITS'(1);
        end
      end
    end
  end

  // Events from outside
  // Each reaches the states one cycle late through a decoder of its registered slot. A
  // slot being allocated is kept off the free-slot search until it is walking.
  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_held <= 1'b0;
      rewalk_held <= 1'b0;
      cancel_held <= 1'b0;
      release_held_valid <= '0;
    end else begin
      allocate_held <= allocate_grant;
      rewalk_held <= rewalk_valid;
      cancel_held <= cancel_valid;
      release_held_valid <= slot_release_valid;
    end
    allocate_slot <= free_slot;
    rewalk_held_slot <= rewalk_slot;
    cancel_held_slot <= cancel_slot;
    release_held <= slot_release;
  end

  assign allocate_select = allocate_held ? slot_select(allocate_slot) : '0;
  assign rewalk_select = rewalk_held ? slot_select(rewalk_held_slot) : '0;

  always_comb begin
    released = cancel_held ? slot_select(cancel_held_slot) : '0;
    for (int b = 0; b < BANKS; b++) begin
      if (release_held_valid[b]) begin
        released = released | slot_select(release_held[b]);
      end
    end
  end

  // Slot states
  // The write stage only moves a slot out of walking, stale, faulted or queued, and the
  // events from outside touch only free and replaying slots, so the two never meet on one
  // slot. A REPLAY write queues every faulted slot but one that the write stage changes.
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (reset) begin
        state[j] <= SLOT_FREE;
      end else if (write_state_valid && write_select[j]) begin
        state[j] <= write_state;
      end else if (allocate_select[j]) begin
        state[j] <= SLOT_WALKING;
      end else if (state[j] == SLOT_REPLAYING) begin
        if (rewalk_select[j]) begin
          state[j] <= SLOT_WALKING;
        end else if (released[j]) begin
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
      free_any[j] = state[j] == SLOT_FREE && !allocate_select[j];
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
    needs_same <= (slot_needs_read & slot_select(scan_index)) != '0;
    needs_following <= (slot_needs_read & slot_select(scan_following)) != '0;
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
    if (replay_out_valid) begin
      replay_valid[replay_out_engine] = 1'b1;
    end
  end

endmodule
