// Engine port: buffers one engine's requests, presents one lookup a cycle to the
// request crossbar, and queues the responses from the banks and the miss unit.
// Every lookup presented needs a free credit of the 4-entry response queue, which the
// grant takes and the bank's response or credit return gives back, so a response
// never waits outside the queue. The replay register is presented ahead of the buffer.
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
  output logic      miss_rsp_credit,

  input  logic      drain_mark,
  output logic      drain_done
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BUFFER_COUNT_BITS = $clog2(REQ_BUFFER_DEPTH + 1);

  logic gated_clk;
  logic clock_enable;

  request_t buffer [REQ_BUFFER_DEPTH];
  logic [BUFFER_COUNT_BITS-1:0] buffer_count;
  logic [BUFFER_COUNT_BITS-1:0] buffer_count_next;
  logic buffer_push;
  logic buffer_pop;
  logic ready_register;

  logic replay_full;
  request_t replay_held;
  logic [SLOT_BITS-1:0] replay_slot_held;

  response_t queue [QUEUE_DEPTH];
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic [2:0] free_credits;
  logic [2:0] drain_remaining;
  logic response_valid;
  logic response_pop;
  logic miss_write;
  logic replay_hold;

  // Clock gate
  assign clock_enable = reset
                      || req_valid
                      || buffer_count != '0
                      || replay_full
                      || replay_valid
                      || replay_pending
                      || replay_hold
                      || free_credits != 3'(QUEUE_DEPTH)
                      || miss_rsp_valid
                      || drain_mark;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Request buffer
  assign req_ready = ready_register && !reset;
  assign buffer_push = req_valid && req_ready;
  assign buffer_pop = lookup_grant && !replay_full;

  always_comb begin
    buffer_count_next = buffer_count;
    if (buffer_push && !buffer_pop) begin
      buffer_count_next = buffer_count + 1'b1;
    end else if (buffer_pop && !buffer_push) begin
      buffer_count_next = buffer_count - 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      buffer_count <= '0;
      ready_register <= 1'b1;
    end else begin
      buffer_count <= buffer_count_next;
      ready_register <= buffer_count_next < BUFFER_COUNT_BITS'(REQ_BUFFER_DEPTH);
    end
  end

  // The head is always entry 0, so the lookup leaves straight from a flop
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < REQ_BUFFER_DEPTH; i++) begin
      if (buffer_pop) begin
        if (buffer_push && BUFFER_COUNT_BITS'(i + 1) == buffer_count) begin
          buffer[i] <= req_data;
        end else if (i + 1 < REQ_BUFFER_DEPTH) begin
          buffer[i] <= buffer[i + 1];
        end
      end else if (buffer_push && BUFFER_COUNT_BITS'(i) == buffer_count) begin
        buffer[i] <= req_data;
      end
    end
  end

  // Replay register
  assign replay_ready = !replay_full;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      replay_full <= 1'b0;
    end else if (replay_valid && replay_ready) begin
      replay_full <= 1'b1;
    end else if (lookup_grant) begin
      replay_full <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (replay_valid && replay_ready) begin
      replay_held <= replay_request;
      replay_slot_held <= replay_slot;
    end
  end

  // New requests wait while the engine has replays queued, so that replays go first
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      replay_hold <= 1'b0;
    end else begin
      replay_hold <= replay_pending;
    end
  end

  // Lookup to the crossbar
  assign lookup_valid = (replay_full || (buffer_count != '0 && !replay_hold)) && free_credits != '0;

  always_comb begin
    if (replay_full) begin
      lookup.request = replay_held;
      lookup.replay = 1'b1;
      lookup.slot = replay_slot_held;
    end else begin
      lookup.request = buffer[0];
      lookup.replay = 1'b0;
      lookup.slot = '0;
    end
  end

  // Credits
  // A miss-unit write must leave a credit for a grant that can come in the same cycle.
  assign miss_rsp_credit = free_credits >= 3'd2 || (free_credits == 3'd1 && !lookup_valid);
  assign miss_write = miss_rsp_valid;
  assign response_pop = response_valid && rsp_ready;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      free_credits <= 3'(QUEUE_DEPTH);
    end else begin
      free_credits <= free_credits
                    - 3'(lookup_grant)
                    - 3'(miss_write)
                    + 3'(port_credit_return)
                    + 3'(response_pop);
    end
  end

  // Response queue
  assign queue_count_next = queue_count + 3'(port_rsp_valid) + 3'(miss_write) - 3'(response_pop);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
      response_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 2'(response_pop);
      write_pointer <= write_pointer + 2'(port_rsp_valid) + 2'(miss_write);
      queue_count <= queue_count_next;
      response_valid <= queue_count_next != '0;
    end
  end

  // The bank response takes the first free entry when both write in one cycle
  always_ff @(posedge gated_clk) begin
    if (port_rsp_valid) begin
      queue[write_pointer] <= port_rsp;
    end
    if (miss_write) begin
      queue[write_pointer + 2'(port_rsp_valid)] <= miss_rsp;
    end
  end

  assign rsp_valid = response_valid && !reset;
  assign rsp_data = response_valid ? queue[read_pointer] : '0;

  // Drain count
  // The count includes responses written at the mark's edge. Entries leave in order,
  // so counting pops is exact.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      drain_remaining <= '0;
    end else if (drain_mark) begin
      drain_remaining <= queue_count_next;
    end else if (response_pop && drain_remaining != '0) begin
      drain_remaining <= drain_remaining - 1'b1;
    end
  end

  assign drain_done = drain_remaining == '0;

endmodule
