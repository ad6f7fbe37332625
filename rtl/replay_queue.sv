// Replay queue: 256 walk slots whose parked requests sit in one SRAM, written once at
// allocation, while slot states and the per-engine lists of faulted slots are flip-flops.
// The SRAM serves a fill read, an allocation write, then a scan or replay read, and a
// waiting scan or replay read takes every third cycle. Every read is acted on in the next
// cycle, so fill checks, scan steps and replay issues change states and lists one at a time.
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

  // Slot states and lists
  slot_state_t [SLOTS-1:0] state;
  logic [SLOTS-1:0][SLOT_BITS-1:0] next_slot;
  logic [ENGINES-1:0][SLOT_BITS-1:0] head;
  logic [ENGINES-1:0][SLOT_BITS-1:0] tail;
  logic [ENGINES-1:0][LENGTH_BITS-1:0] length;
  logic [ENGINES-1:0][LENGTH_BITS-1:0] queued;

  // Lowest free slot
  logic [SLOTS-1:0] free_vector;
  logic [SLOT_BITS-1:0] lowest_free;

  // Scan
  logic scan_active;
  logic [SLOT_BITS-1:0] scan_index;
  logic scan_needs_read;
  logic scan_want;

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
  logic before_reserved;
  logic scan_pending;
  logic grant_scan;
  logic grant_replay;
  logic sram_ce;
  logic [SLOT_BITS-1:0] sram_address;
  logic [WORD_BITS-1:0] sram_rdata;

  // Decision stage, one cycle after the read
  logic decide_fill;
  logic decide_scan;
  logic decide_replay;
  logic [SLOT_BITS-1:0] decide_slot;
  logic [ENGINE_BITS-1:0] decide_engine;
  slot_state_t decide_state;
  logic [SLOT_BITS-1:0] decide_next;
  logic in_space;
  logic scan_stale;
  logic scan_remove;
  logic append;
  logic pop;
  logic [ENGINE_BITS-1:0] list_engine;
  logic [SLOTS-1:0] predecessor;
  logic [SLOT_BITS-1:0] predecessor_index;
  logic remove_tail;

  // Bank releases as one vector
  logic [SLOTS-1:0] released;

  // SRAM port
  // A scan waits whenever it has a slot to read, even while the response register
  // is taken, and no fill is read just before the reserved cycle. Otherwise a
  // fill every cycle keeps the response register busy and the scan never reads.
  assign scan_pending = scan_active && scan_needs_read;
  assign scan_want = scan_pending && response_open;
  assign replay_want = issue_eligible != '0;
  assign reserved = wait_count == 2'd2 && (scan_pending || replay_want);
  assign before_reserved = wait_count == 2'd1 && scan_pending;

  assign fill_read_grant = fill_read_request && !reserved && !before_reserved;
  assign allocate_grant = allocate_request && !fill_read_grant && !reserved;
  assign grant_scan = scan_want && (reserved || (!fill_read_grant && !allocate_grant));
  assign grant_replay = replay_want && !grant_scan && (reserved || (!fill_read_grant && !allocate_grant));
  assign response_claim = fill_read_grant || grant_scan;

  // The count stops at the reserved cycle until a waiting read is granted
  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
    end else if (grant_scan || grant_replay || !(scan_pending || replay_want)) begin
      wait_count <= '0;
    end else if (wait_count != 2'd2) begin
      wait_count <= wait_count + 1'b1;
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

  // Decision stage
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
    end
  end

  assign stored_word = parked_t'(sram_rdata);
  assign decide_state = state[decide_slot];
  assign decide_next = next_slot[decide_slot];
  assign stored_walking = decide_state == SLOT_WALKING;
  assign stored_stale = decide_state == SLOT_STALE;

  assign in_space = stored_word.request.space == block_space;
  assign scan_stale = decide_scan && in_space && decide_state == SLOT_WALKING;
  assign scan_remove = decide_scan && in_space && decide_state == SLOT_FAULTED;
  assign scan_response_valid = scan_stale || scan_remove;
  assign scan_response_port = stored_word.engine;
  assign scan_response_tag = stored_word.request.tag;

  assign append = decide_fill && fill_park;
  assign pop = decide_replay;
  assign list_engine = decide_replay ? decide_engine : stored_word.engine;

  // Predecessor of the removed slot
  // Every tail points at itself, so the only linked slot that points at the removed
  // slot is its predecessor, and no match means that it is the head.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      predecessor[j] = (state[j] == SLOT_FAULTED || state[j] == SLOT_QUEUED)
                    && next_slot[j] == decide_slot
                    && decide_slot != SLOT_BITS'(j);
    end
  end

  always_comb begin
    predecessor_index = '0;
    for (int j = 0; j < SLOTS; j++) begin
      predecessor_index = predecessor_index | (predecessor[j] ? SLOT_BITS'(j) : '0);
    end
  end

  assign remove_tail = decide_next == decide_slot;

  // Links
  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (append && (decide_slot == SLOT_BITS'(j)
                     || (length[list_engine] != '0 && tail[list_engine] == SLOT_BITS'(j)))) begin
        next_slot[j] <= decide_slot;
      end else if (scan_remove && predecessor[j]) begin
        next_slot[j] <= remove_tail ? SLOT_BITS'(j) : decide_next;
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
          if (predecessor == '0) begin
            head[e] <= decide_next;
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

  // Queued entries lead every list, so a count per engine tells whether its head is queued
  always_ff @(posedge clk) begin
    if (reset) begin
      length <= '0;
      queued <= '0;
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        logic here;
        logic [LENGTH_BITS-1:0] kept;
        here = list_engine == ENGINE_BITS'(e);
        kept = length[e] - LENGTH_BITS'(here && (scan_remove || pop));
        length[e] <= kept + LENGTH_BITS'(here && append);
        if (replay_command) begin
          queued[e] <= kept;
        end else begin
          queued[e] <= queued[e] - LENGTH_BITS'(here && pop);
        end
      end
    end
  end

  // Slot states
  always_comb begin
    released = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (slot_release_valid[b]) begin
        released[slot_release[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (reset) begin
        state[j] <= SLOT_FREE;
      end else if ((decide_fill || decide_scan || decide_replay) && decide_slot == SLOT_BITS'(j)) begin
        if (decide_fill && fill_free) begin
          state[j] <= SLOT_FREE;
        end else if (decide_fill && fill_park) begin
          state[j] <= SLOT_FAULTED;
        end else if (scan_stale) begin
          state[j] <= SLOT_STALE;
        end else if (scan_remove) begin
          state[j] <= SLOT_FREE;
        end else if (decide_replay) begin
          state[j] <= SLOT_REPLAYING;
        end else if (replay_command && state[j] == SLOT_FAULTED) begin
          state[j] <= SLOT_QUEUED;
        end
      end else if (allocate_grant && free_slot == SLOT_BITS'(j)) begin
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
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      free_vector[j] = state[j] == SLOT_FREE && !(allocate_grant && free_slot == SLOT_BITS'(j));
    end
    lowest_free = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (free_vector[j]) begin
        lowest_free = SLOT_BITS'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_slot_valid <= 1'b0;
    end else begin
      free_slot_valid <= free_vector != '0;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= lowest_free;
  end

  // Shootdown scan
  assign scan_needs_read = state[scan_index] == SLOT_WALKING || state[scan_index] == SLOT_FAULTED;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_index <= '0;
      scan_done <= 1'b0;
    end else if (sweep_start) begin
      scan_active <= 1'b1;
      scan_index <= '0;
      scan_done <= 1'b0;
    end else if (scan_active && (grant_scan || !scan_needs_read)) begin
      scan_index <= scan_index + 1'b1;
      if (scan_index == SLOT_BITS'(SLOTS - 1)) begin
        scan_active <= 1'b0;
        scan_done <= 1'b1;
      end
    end
  end

  // Replay issue
  // An engine is issued to only while its replay register is empty and nothing for it is
  // in flight, so the word always finds the register free two cycles after its read.
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      issue_busy[e] = (decide_replay && decide_engine == ENGINE_BITS'(e))
                   || (replay_out_valid && replay_out_engine == ENGINE_BITS'(e));
      issue_eligible[e] = queued[e] != '0 && replay_ready[e] && !issue_busy[e];
      replay_pending[e] = queued[e] != '0 || issue_busy[e];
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
