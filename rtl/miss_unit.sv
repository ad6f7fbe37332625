// Miss and fill unit. The drain takes one miss a cycle from the four bank miss queues in
// round-robin order into a two-entry holding queue, whose head is cancelled, retried, walked
// again in its own slot or given a new slot, and its walk request joins a two-entry queue.
// A fill is held, its slot's word is read from the replay queue, and the next cycle decides
// its outcome: an install, a response, a fault record and the slot's new state.
// Responses leave through a two-entry queue, written only when an entry will be free.
module miss_unit
  import tonlesap_pkg::*;
(
  input  logic      clk,
  input  logic      reset,

  // Bank miss queues
  input  logic [BANKS-1:0] miss_valid,
  input  miss_t [BANKS-1:0] miss,
  output logic [BANKS-1:0] miss_ready,

  // Page walker
  output logic      ptw_req_valid,
  input  logic      ptw_req_ready,
  output request_t  ptw_req_data,
  input  logic      ptw_fill_valid,
  output logic      ptw_fill_ready,
  input  fill_t     ptw_fill_data,

  // Bank fills
  output logic [BANKS-1:0] fill_valid,
  output logic [BANKS-1:0][SET_BITS-1:0] fill_set,
  output logic [WORD_BITS-1:0] fill_word,
  input  logic      sweep_start,

  // Responses to the engine ports
  output logic [ENGINES-1:0] miss_rsp_valid,
  output logic [ENGINES-1:0] miss_rsp_waiting,
  output response_t miss_rsp,
  input  logic [ENGINES-1:0] miss_rsp_credit,

  // Replay queue
  input  logic      free_slot_valid,
  input  logic [SLOT_BITS-1:0] free_slot,
  output logic      allocate_request,
  output parked_t   allocate_word,
  input  logic      allocate_grant,
  output logic      rewalk_valid,
  output logic [SLOT_BITS-1:0] rewalk_slot,
  output logic      cancel_valid,
  output logic [SLOT_BITS-1:0] cancel_slot,
  output logic      fill_read_request,
  output logic [SLOT_BITS-1:0] fill_read_slot,
  input  logic      fill_read_grant,
  input  parked_t   stored_word,
  input  logic      stored_walking,
  input  logic      stored_stale,
  output logic      fill_free,
  output logic      fill_park,
  output logic      response_open,
  input  logic      response_claim,
  input  logic      scan_response_valid,
  input  logic [ENGINE_BITS-1:0] scan_response_port,
  input  logic [TAG_BITS-1:0] scan_response_tag,

  // Fault buffer
  output logic      record_valid,
  output fault_record_t record,
  input  logic      record_ready,

  // Shootdown sequencer
  input  logic      block_valid,
  input  logic [SPACE_BITS-1:0] block_space,
  input  logic      settle_mark,
  output logic      settled,

  // Register bridge
  input  logic      ecc_inject_valid,
  input  ecc_flip_t ecc_inject,
  output logic      fill_dropped
);

  localparam int WALK_DEPTH = 2;

  // Drain
  logic [BANK_BITS-1:0] drain_last;
  logic [BANK_BITS-1:0] drain_bank;
  logic drain_pop;
  logic held_valid;
  miss_t held;
  logic spare_valid;
  miss_t spare;
  logic held_load;
  logic held_blocked;
  logic held_cancel;
  logic held_rewalk;
  logic held_allocate;
  logic held_retry;
  logic held_done;
  logic drain_respond;

  // Walk request queue
  request_t walk_entries [WALK_DEPTH];
  logic [1:0] walk_count;
  logic walk_push;
  logic walk_pop;
  request_t walk_pushed;

  // Fill path
  logic fill_held_valid;
  fill_t fill_held;
  logic check_valid;
  fill_t checked;
  logic check_match;
  logic check_blocked;
  logic check_install;
  logic check_replayable;
  logic check_record;
  logic check_respond;
  status_t check_status;

  // Install register
  logic install_valid;
  logic [BANK_BITS-1:0] install_bank;
  logic install_taken;
  logic frame_fill_slot;
  logic ecc_armed;
  ecc_flip_t ecc_armed_flip;
  logic [WORD_BITS-1:0] flip_mask;
  logic [WORD_BITS-1:0] install_word;

  // Response queue
  localparam int RESPONSE_DEPTH = 2;
  logic [RESPONSE_DEPTH-1:0] response_valid;
  logic [RESPONSE_DEPTH-1:0] response_settled;
  logic [RESPONSE_DEPTH-1:0][ENGINES-1:0] response_port;
  response_t [RESPONSE_DEPTH-1:0] response_entry;
  logic response_read;
  logic response_write;
  logic response_send;
  logic [ENGINES-1:0] send_ports;
  logic [ENGINES-1:0] credit_seen;
  logic [ENGINES-1:0] last_sent;
  logic response_free;
  logic decision_pending;
  logic response_load;
  logic [ENGINE_BITS-1:0] load_port;
  response_t load_response;

  // Settle marks
  logic install_marked;
  logic [RESPONSE_DEPTH-1:0] response_marked;

  // Drain: round-robin pick among the miss queues, one miss a cycle into the holding queue
  // The pop looks only at registers, so it never waits on the head's outcome in the same cycle.
  always_comb begin
    drain_bank = drain_last;
    for (int i = BANKS; i >= 1; i--) begin
      if (miss_valid[2'(drain_last + 2'(i))]) begin
        drain_bank = drain_last + 2'(i);
      end
    end
  end

  assign drain_pop = miss_valid != '0 && !spare_valid && walk_count != 2'(WALK_DEPTH) && !reset;

  always_comb begin
    miss_ready = '0;
    miss_ready[drain_bank] = drain_pop;
  end

  assign held_load = spare_valid ? held_done : drain_pop && (!held_valid || held_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_last <= '0;
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (drain_pop) begin
        drain_last <= drain_bank;
      end
      held_valid <= spare_valid || drain_pop || (held_valid && !held_done);
      spare_valid <= (spare_valid || drain_pop) && held_valid && !held_done;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held <= spare_valid ? spare : miss[drain_bank];
    end
    if (!spare_valid) begin
      spare <= miss[drain_bank];
    end
  end

  // Held miss
  assign held_blocked = block_valid && held.lookup.request.space == block_space;
  assign held_cancel = held_valid && held_blocked;
  assign held_rewalk = held_valid && !held_blocked && held.lookup.replay;
  assign held_allocate = held_valid && !held_blocked && !held.lookup.replay && free_slot_valid;
  assign held_retry = held_valid && !held_blocked && !held.lookup.replay && !free_slot_valid;

  assign drain_respond = (held_cancel || held_retry) && response_open && !response_claim;
  assign rewalk_valid = held_rewalk && walk_count != 2'(WALK_DEPTH);
  assign rewalk_slot = held.lookup.slot;
  assign cancel_valid = held_cancel && held.lookup.replay && drain_respond;
  assign cancel_slot = held.lookup.slot;
  assign allocate_request = held_allocate && walk_count != 2'(WALK_DEPTH);
  assign allocate_word.zero = '0;
  assign allocate_word.engine = held.port;
  assign allocate_word.request = held.lookup.request;
  assign held_done = drain_respond || rewalk_valid || (allocate_request && allocate_grant);

  // Walk request queue
  assign walk_push = rewalk_valid || (allocate_request && allocate_grant);
  assign walk_pop = ptw_req_valid && ptw_req_ready;

  always_comb begin
    walk_pushed = held.lookup.request;
    walk_pushed.tag = held_rewalk ? held.lookup.slot : free_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_count <= '0;
    end else begin
      walk_count <= walk_count + 2'(walk_push) - 2'(walk_pop);
    end
  end

  // A push never finds the queue full, since the drain stops first
  always_ff @(posedge clk) begin
    if (walk_pop) begin
      walk_entries[0] <= walk_push && walk_count == 2'd1 ? walk_pushed : walk_entries[1];
      if (walk_push) begin
        walk_entries[1] <= walk_pushed;
      end
    end else if (walk_push) begin
      walk_entries[walk_count[0]] <= walk_pushed;
    end
  end

  assign ptw_req_valid = walk_count != '0 && !reset;
  assign ptw_req_data = walk_entries[0];

  // Fill capture
  assign ptw_fill_ready = !fill_held_valid && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_held_valid <= 1'b0;
    end else if (ptw_fill_valid && ptw_fill_ready) begin
      fill_held_valid <= 1'b1;
    end else if (fill_read_grant) begin
      fill_held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ptw_fill_valid && ptw_fill_ready) begin
      fill_held <= ptw_fill_data;
    end
  end

  // Slot read, only when every place the outcome can go is free in the next cycle
  // An install that the bank takes in this cycle leaves its register free in time, so good
  // fills can follow each other every two cycles rather than three. A fill with a fault code
  // never installs, so it need not wait for the bank's fill slot, one in eight during a sweep.
  assign fill_read_request = fill_held_valid
                          && (!install_valid || install_taken || fill_held.fault_code != '0)
                          && record_ready && response_open;
  assign fill_read_slot = fill_held.walk_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= fill_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_read_grant) begin
      checked <= fill_held;
    end
  end

  // Fill outcome
  assign check_match = (stored_walking || stored_stale)
                    && stored_word.request.space == checked.space
                    && stored_word.request.vpn == checked.vpn;
  assign check_blocked = block_valid && stored_word.request.space == block_space;
  assign check_install = check_valid && check_match && stored_walking && !check_blocked
                      && checked.fault_code == '0;
  assign check_replayable = checked.fault_code != '0 && !checked.fault_code[FAULT_FATAL];
  assign check_record = check_valid && check_match && stored_walking && !check_blocked
                     && checked.fault_code != '0;
  assign check_respond = check_valid && check_match && stored_walking
                      && (check_blocked || !check_replayable);

  always_comb begin
    if (check_blocked) begin
      check_status = STATUS_CANCELLED;
    end else if (checked.fault_code == '0) begin
      check_status = STATUS_OK;
    end else begin
      check_status = STATUS_FAULT;
    end
  end

  assign fill_free = check_valid && check_match && !(stored_walking && !check_blocked && check_replayable);
  assign fill_park = check_record && check_replayable;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_dropped <= 1'b0;
    end else begin
      fill_dropped <= check_valid && (!check_match || stored_stale);
    end
  end

  // Fault record
  assign record_valid = check_record;
  assign record.zero = '0;
  assign record.tag = stored_word.request.tag;
  assign record.fault_code = checked.fault_code;
  assign record.engine = stored_word.engine;
  assign record.access = stored_word.request.access;
  assign record.space = stored_word.request.space;
  assign record.vpn = stored_word.request.vpn;

  // Install register
  // Every bank runs the same sweep frame, so the unit follows it on a copy of its own rather
  // than waiting for a bank's fill slot to cross the die.
  sweep_frame u_frame (
    .clk(clk),
    .reset(reset),
    .sweep_start(sweep_start),
    .sweep_active(),
    .sweep_slot(),
    .fill_slot(frame_fill_slot),
    .sweep_set()
  );

  // A copy of the set for each bank, placed beside it, since each bank reads its valid
  // bits at the set in the cycle it takes the fill. keep stops synthesis from merging them.
  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_fill_set
    (* keep *)
    always_ff @(posedge clk) begin
      if (!install_valid) begin
        fill_set[bank] <= set_of(checked.vpn);
      end
    end
  end

  assign install_taken = install_valid && frame_fill_slot && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      install_valid <= 1'b0;
    end else if (check_install) begin
      install_valid <= 1'b1;
    end else if (install_taken) begin
      install_valid <= 1'b0;
    end
  end

  // The fields follow the checked fill while the register is empty, so only the valid bit
  // waits for the outcome. The codeword is formed here, beside the checked fill, so that
  // the wire to the banks ends in their flip-flops.
  always_comb begin
    entry_t entry;
    entry.zero = '0;
    entry.perm = checked.perm;
    entry.ppn = checked.ppn;
    entry.space = checked.space;
    entry.vpn_tag = vpn_tag_of(checked.vpn);
    flip_mask = '0;
    if (ecc_armed && ecc_armed_flip.flip_first) begin
      flip_mask[ecc_armed_flip.first] = 1'b1;
    end
    if (ecc_armed && ecc_armed_flip.flip_second) begin
      flip_mask[ecc_armed_flip.second] = !flip_mask[ecc_armed_flip.second];
    end
    install_word = secded_pkg::encode(entry) ^ flip_mask;
  end

  always_ff @(posedge clk) begin
    if (!install_valid) begin
      install_bank <= bank_of(checked.vpn);
      fill_word <= install_word;
    end
  end

  // Valids to other units are not gated by reset. Every mclk unit is reset in the same
  // cycles, and the register that takes a valid is cleared at the same edge.
  always_comb begin
    fill_valid = '0;
    if (install_valid) begin
      fill_valid[install_bank] = 1'b1;
    end
  end

  // ECC injection, armed until the next install
  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_armed <= 1'b0;
    end else if (ecc_inject_valid) begin
      ecc_armed <= 1'b1;
    end else if (check_install) begin
      ecc_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ecc_inject_valid) begin
      ecc_armed_flip <= ecc_inject;
    end
  end

  // Response queue
  // A fill or scan read claims an entry for the cycle of its decision, so the drain
  // answers only in cycles that no decision and no claim take.
  // The ports sit across the die, so their credits are registered here as well. A
  // response leaves only from its second cycle here, when its port has seen
  // miss_rsp_waiting and presents no lookup, so a credit reported a cycle ago still holds.
  // Nor does it leave in the cycle after a response to the same port, whose credit
  // report is then a cycle too old. The second entry lets a decision load while the
  // first response waits out its cycle, so fills still run at one every two cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_seen <= '0;
      last_sent <= '0;
    end else begin
      credit_seen <= miss_rsp_credit;
      last_sent <= response_send ? response_port[response_read] : '0;
    end
  end

  assign send_ports = credit_seen & response_port[response_read] & ~last_sent;
  assign response_send = response_valid[response_read] && response_settled[response_read] && send_ports != '0;
  assign response_free = !response_valid[response_write] || response_send;
  assign response_open = response_free && !decision_pending;

  // A port stops presenting lookups while a response waits for it here. Otherwise a
  // port that keeps one credit in use by lookups never lets the queue drain.
  always_comb begin
    miss_rsp_waiting = '0;
    for (int i = 0; i < RESPONSE_DEPTH; i++) begin
      if (response_valid[i]) begin
        miss_rsp_waiting = miss_rsp_waiting | response_port[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_pending <= 1'b0;
    end else begin
      decision_pending <= response_claim;
    end
  end

  always_comb begin
    response_load = 1'b1;
    load_response.ppn = '0;
    load_response.perm = '0;
    if (check_respond) begin
      load_port = stored_word.engine;
      load_response.tag = stored_word.request.tag;
      load_response.status = check_status;
      if (check_install) begin
        load_response.ppn = checked.ppn;
        load_response.perm = checked.perm;
      end
    end else if (scan_response_valid) begin
      load_port = scan_response_port;
      load_response.tag = scan_response_tag;
      load_response.status = STATUS_CANCELLED;
    end else begin
      response_load = drain_respond;
      load_port = held.port;
      load_response.tag = held.lookup.request.tag;
      load_response.status = held_cancel ? STATUS_CANCELLED : STATUS_RETRY;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= '0;
      response_settled <= '0;
      response_read <= 1'b0;
      response_write <= 1'b0;
    end else begin
      for (int i = 0; i < RESPONSE_DEPTH; i++) begin
        logic loaded;
        logic sent;
        loaded = response_load && response_write == 1'(i);
        sent = response_send && response_read == 1'(i);
        if (loaded) begin
          response_valid[i] <= 1'b1;
        end else if (sent) begin
          response_valid[i] <= 1'b0;
        end
        response_settled[i] <= response_valid[i] && !sent && !loaded;
      end
      response_read <= response_read ^ response_send;
      response_write <= response_write ^ response_load;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      response_port[response_write] <= ENGINES'(1) << load_port;
      response_entry[response_write] <= load_response;
    end
  end

  assign miss_rsp = response_entry[response_read];

  always_comb begin
    miss_rsp_valid = '0;
    if (response_valid[response_read] && response_settled[response_read]) begin
      miss_rsp_valid = send_ports;
    end
  end

  // Settle marks
  // A mark flags whatever the install and response registers hold after it, and settled
  // rises once those have left and the fault buffer has written its last record.
  always_ff @(posedge clk) begin
    if (reset) begin
      install_marked <= 1'b0;
      response_marked <= '0;
    end else if (settle_mark) begin
      install_marked <= check_install || (install_valid && !install_taken);
      for (int i = 0; i < RESPONSE_DEPTH; i++) begin
        response_marked[i] <= (response_load && response_write == 1'(i))
                           || (response_valid[i] && !(response_send && response_read == 1'(i)));
      end
    end else begin
      install_marked <= install_marked && !install_taken;
      for (int i = 0; i < RESPONSE_DEPTH; i++) begin
        response_marked[i] <= response_marked[i] && !(response_send && response_read == 1'(i));
      end
    end
  end

  assign settled = !install_marked && response_marked == '0 && record_ready;

endmodule
