// Engine port: buffers one engine's requests, presents one lookup a cycle to the
// request crossbar, and queues the responses from the banks and the miss unit.
// Every lookup presented needs a free credit of the 4-entry response queue, which the
// grant takes and the bank's response or credit return gives back. The replay register
// goes ahead of the buffer, and whether a lookup is presented next cycle, and to which
// bank, is decided a cycle early into flops, so the crossbar starts from registers.
// While a space is blocked for a shootdown, the port answers a new request of that space
// cancelled itself, in the cycle in which a bank would have answered it.
module eng_port
  import tonlesap_pkg::*;
#(
  parameter int REQ_BUFFER_DEPTH = 2
) (
  input  logic      clk,
  input  logic      reset,
  input  logic      scan_en,

  input  logic      req_valid,
  output logic      req_ready,
  input  request_t  req_data,

  output logic      rsp_valid,
  input  logic      rsp_ready,
  output response_t rsp_data,

  input  logic      replay_valid,
  input  logic      replay_pending,
  output logic      replay_ready,
  input  request_t  replay_request,
  input  logic [SLOT_BITS-1:0] replay_slot,

  output logic      lookup_valid,
  output lookup_t   lookup,
  input  logic      lookup_grant,

  input  logic      port_rsp_valid,
  input  response_t port_rsp,
  input  logic      port_credit_return,

  input  logic      miss_rsp_valid,
  input  response_t miss_rsp,
  input  logic      miss_rsp_waiting,
  output logic      miss_rsp_credit,

  input  logic      port_block,
  input  logic [SPACE_BITS-1:0] block_space,

  input  logic      drain_mark,
  output logic      drain_done
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BANK_LATENCY = 4;
  localparam int BUFFER_COUNT_BITS = $clog2(REQ_BUFFER_DEPTH + 1);
  localparam int BUFFER_INDEX_BITS = REQ_BUFFER_DEPTH > 1 ? $clog2(REQ_BUFFER_DEPTH) : 1;

  logic gated_clk;
  logic clock_enable;

  request_t buffer [REQ_BUFFER_DEPTH];
  logic [BUFFER_INDEX_BITS-1:0] buffer_read;
  logic [BUFFER_INDEX_BITS-1:0] buffer_write;
  logic [BUFFER_INDEX_BITS-1:0] buffer_second;
  logic [BUFFER_COUNT_BITS-1:0] buffer_count;
  logic [BUFFER_COUNT_BITS-1:0] buffer_count_pushed;
  logic [BUFFER_COUNT_BITS-1:0] buffer_count_next;
  logic buffer_push;
  logic buffer_pop;
  logic ready_register;

  logic replay_full;
  logic replay_full_next;
  request_t replay_held;
  logic [SLOT_BITS-1:0] replay_slot_held;

  logic present_lookup;
  logic present_cancel;
  logic [BANK_BITS-1:0] present_bank;
  logic [BANK_BITS-1:0] head_bank_next;
  logic [BANK_BITS-1:0] replay_bank_next;
  logic credit_next;
  logic present_valid_next;
  logic head_blocked_next;
  logic cancel_next;
  logic taken;

  logic block_held;
  logic [SPACE_BITS-1:0] block_space_held;
  logic [BANK_LATENCY-1:0] cancel_valid;
  logic [TAG_BITS-1:0] cancel_tag [BANK_LATENCY];
  logic arriving_valid;
  response_t arriving;

  response_t queue [QUEUE_DEPTH];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [1:0] miss_slot;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic [2:0] free_credits;
  logic [2:0] free_credits_next;
  logic [2:0] credit_base;
  logic [1:0] credits_taken;
  logic [2:0] drain_remaining;
  logic [2:0] drain_base;
  logic drain_load;
  logic response_valid;
  logic response_pop;
  logic miss_write;

  function automatic logic [BUFFER_INDEX_BITS-1:0] buffer_next(input logic [BUFFER_INDEX_BITS-1:0] index);
    if (index == BUFFER_INDEX_BITS'(REQ_BUFFER_DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // Clock gate
  assign clock_enable = reset
                      || req_valid
                      || buffer_count != '0
                      || replay_full
                      || replay_valid
                      || free_credits != 3'(QUEUE_DEPTH)
                      || miss_rsp_valid
                      || drain_mark
                      || drain_load
                      || cancel_valid != '0;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Request buffer
  // The entry at the write pointer is free while ready_register is high, so it takes
  // req_data every cycle and only the pointer waits for req_valid, which arrives late.
  assign req_ready = ready_register && !reset;
  assign buffer_push = req_valid && req_ready;
  assign buffer_pop = (lookup_grant && !replay_full) || present_cancel;
  assign buffer_second = buffer_next(buffer_read);
  assign buffer_count_pushed = buffer_count + BUFFER_COUNT_BITS'(buffer_push);
  assign buffer_count_next = buffer_pop ? buffer_count_pushed - 1'b1 : buffer_count_pushed;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      buffer_count <= '0;
      buffer_read <= '0;
      buffer_write <= '0;
      ready_register <= 1'b1;
    end else begin
      buffer_count <= buffer_count_next;
      ready_register <= buffer_count_next != BUFFER_COUNT_BITS'(REQ_BUFFER_DEPTH);
      if (buffer_pop) begin
        buffer_read <= buffer_second;
      end
      if (buffer_push) begin
        buffer_write <= buffer_next(buffer_write);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ready_register) begin
      buffer[buffer_write] <= req_data;
    end
  end

  // Replay register
  assign replay_ready = !replay_full;
  assign replay_full_next = replay_full ? !lookup_grant : replay_valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      replay_full <= 1'b0;
    end else begin
      replay_full <= replay_full_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!replay_full) begin
      replay_held <= replay_request;
      replay_slot_held <= replay_slot;
    end
  end

  // Next lookup
  // New requests wait while the engine has replays queued, so that replays go first.
  // A lookup and a cancel of the port's own take a credit alike.
  assign taken = lookup_grant || present_cancel;
  assign credits_taken = 2'(taken) + 2'(miss_write);
  assign credit_next = free_credits > 3'(credits_taken) || port_credit_return || response_pop;
  assign replay_bank_next = replay_full ? bank_of(replay_held.vpn) : bank_of(replay_request.vpn);
  assign present_valid_next = (replay_full_next || (buffer_count_next != '0 && !replay_pending)) && credit_next && !miss_rsp_waiting;

  always_comb begin
    if (buffer_count == '0 || (buffer_count == BUFFER_COUNT_BITS'(1) && buffer_pop)) begin
      head_bank_next = bank_of(req_data.vpn);
    end else if (buffer_pop) begin
      head_bank_next = bank_of(buffer[buffer_second].vpn);
    end else begin
      head_bank_next = bank_of(buffer[buffer_read].vpn);
    end
  end

  // Block copy
  // On the free clock, so that a port that wakes up never sees a stale block.
  always_ff @(posedge clk) begin
    if (reset) begin
      block_held <= 1'b0;
    end else begin
      block_held <= port_block;
    end
    block_space_held <= block_space;
  end

  // Only new requests are cancelled here. A replay goes to its bank, which releases its slot.
  always_comb begin
    if (buffer_count == '0 || (buffer_count == BUFFER_COUNT_BITS'(1) && buffer_pop)) begin
      head_blocked_next = req_data.space == block_space_held;
    end else if (buffer_pop) begin
      head_blocked_next = buffer[buffer_second].space == block_space_held;
    end else begin
      head_blocked_next = buffer[buffer_read].space == block_space_held;
    end
  end

  assign cancel_next = block_held && !replay_full_next && head_blocked_next;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      present_lookup <= 1'b0;
      present_cancel <= 1'b0;
    end else begin
      present_lookup <= present_valid_next && !cancel_next;
      present_cancel <= present_valid_next && cancel_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    present_bank <= replay_full_next ? replay_bank_next : head_bank_next;
  end

  // Lookup to the crossbar
  assign lookup_valid = present_lookup;

  always_comb begin
    if (replay_full) begin
      lookup.request = replay_held;
      lookup.replay = 1'b1;
      lookup.slot = replay_slot_held;
    end else begin
      lookup.request = buffer[buffer_read];
      lookup.replay = 1'b0;
      lookup.slot = '0;
    end
    lookup.request.vpn[BANK_BITS-1:0] = present_bank;
  end

  // Credits
  // A miss-unit write must leave a credit for a grant that can come in the same cycle.
  // The grant comes last and only selects between two sums. The miss unit's credit is
  // registered from the next counts, because the miss unit sits across the die.
  assign miss_write = miss_rsp_valid;
  assign response_pop = response_valid && rsp_ready;
  assign credit_base = free_credits + 3'(port_credit_return) + 3'(response_pop) - 3'(miss_write);
  assign free_credits_next = taken ? credit_base - 1'b1 : credit_base;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      free_credits <= 3'(QUEUE_DEPTH);
      miss_rsp_credit <= QUEUE_DEPTH >= 2;
    end else begin
      free_credits <= free_credits_next;
      miss_rsp_credit <= free_credits_next >= 3'd2 || (free_credits_next == 3'd1 && !present_valid_next);
    end
  end

  // Own cancels
  // A cancel reaches the queue BANK_LATENCY cycles after it is taken, where the bank
  // response of a granted lookup would be. The port had no grant in that cycle, so no
  // bank response arrives with it, and port_rsp is zero and can be merged by OR.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cancel_valid <= '0;
    end else begin
      cancel_valid <= {cancel_valid[BANK_LATENCY-2:0], present_cancel};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (present_cancel) begin
      cancel_tag[0] <= buffer[buffer_read].tag;
    end
    for (int stage = 1; stage < BANK_LATENCY; stage++) begin
      if (cancel_valid[stage-1]) begin
        cancel_tag[stage] <= cancel_tag[stage-1];
      end
    end
  end

  always_comb begin
    arriving = port_rsp;
    if (cancel_valid[BANK_LATENCY-1]) begin
      arriving.tag = port_rsp.tag | cancel_tag[BANK_LATENCY-1];
      arriving.status = status_t'(port_rsp.status | STATUS_CANCELLED);
    end
  end

  assign arriving_valid = port_rsp_valid || cancel_valid[BANK_LATENCY-1];

  // Response queue
  assign queue_count_next = queue_count + 3'(arriving_valid) + 3'(miss_write) - 3'(response_pop);
  assign miss_slot = write_pointer + 2'(arriving_valid);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
      response_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 2'(response_pop);
      write_pointer <= miss_slot + 2'(miss_write);
      queue_count <= queue_count_next;
      response_valid <= arriving_valid
                     || miss_write
                     || queue_count >= 3'd2
                     || (queue_count == 3'd1 && !response_pop);
    end
  end

  // The bank response takes the first free entry, the miss unit's the next. The miss
  // entry is written whenever it is free and only the pointer waits for miss_rsp_valid.
  always_ff @(posedge gated_clk) begin
    if (arriving_valid) begin
      queue[write_pointer] <= arriving;
    end
    if (queue_count + 3'(arriving_valid) < 3'(QUEUE_DEPTH)) begin
      queue[miss_slot] <= miss_rsp;
    end
  end

  assign rsp_valid = response_valid && !reset;
  assign rsp_data = response_valid ? queue[read_pointer] : '0;

  // Drain count
  // A mark counts every entry queued at its edge, which is the queue count in the cycle
  // after it. Entries leave in order, so counting pops from there is exact.
  assign drain_base = drain_load ? queue_count : drain_remaining;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      drain_load <= 1'b0;
      drain_remaining <= '0;
    end else begin
      drain_load <= drain_mark;
      drain_remaining <= drain_base - 3'(response_pop && drain_base != '0);
    end
  end

  assign drain_done = drain_base == '0;

endmodule
