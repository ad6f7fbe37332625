// Engine port with its clock gate as written against the same port with the gate held open
module eng_port_gate
  import tonlesap_pkg::*;
(
  input logic     reset,
  input logic     req_valid,
  input request_t req_data,
  input logic     rsp_ready,
  input logic     replay_valid,
  input logic     replay_pending,
  input request_t replay_request,
  input logic [SLOT_BITS-1:0] replay_slot,
  input logic     lookup_grant,
  input logic     port_rsp_valid,
  input response_t port_rsp,
  input logic     port_credit_return,
  input logic     miss_rsp_valid,
  input response_t miss_rsp,
  input logic     miss_rsp_waiting,
  input logic     port_block,
  input logic [SPACE_BITS-1:0] block_space,
  input logic     drain_mark
);

  logic clk;
  logic first;

  formal_clock u_clock (
    .clk(clk),
    .first(first)
  );

  // Gated port, scan_en low
  logic      gated_req_ready;
  logic      gated_rsp_valid;
  response_t gated_rsp_data;
  logic      gated_replay_ready;
  logic      gated_lookup_valid;
  lookup_t   gated_lookup;
  logic      gated_miss_rsp_credit;
  logic      gated_drain_done;

  eng_port #(
    .REQ_BUFFER_DEPTH(2)
  ) u_gated (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .req_valid(req_valid),
    .req_ready(gated_req_ready),
    .req_data(req_data),
    .rsp_valid(gated_rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(gated_rsp_data),
    .replay_valid(replay_valid),
    .replay_pending(replay_pending),
    .replay_ready(gated_replay_ready),
    .replay_request(replay_request),
    .replay_slot(replay_slot),
    .lookup_valid(gated_lookup_valid),
    .lookup(gated_lookup),
    .lookup_grant(lookup_grant),
    .port_rsp_valid(port_rsp_valid),
    .port_rsp(port_rsp),
    .port_credit_return(port_credit_return),
    .miss_rsp_valid(miss_rsp_valid),
    .miss_rsp(miss_rsp),
    .miss_rsp_waiting(miss_rsp_waiting),
    .miss_rsp_credit(gated_miss_rsp_credit),
    .port_block(port_block),
    .block_space(block_space),
    .drain_mark(drain_mark),
    .drain_done(gated_drain_done)
  );

  // Open port, test enable stuck at 1
  logic      open_req_ready;
  logic      open_rsp_valid;
  response_t open_rsp_data;
  logic      open_replay_ready;
  logic      open_lookup_valid;
  lookup_t   open_lookup;
  logic      open_miss_rsp_credit;
  logic      open_drain_done;

  eng_port #(
    .REQ_BUFFER_DEPTH(2)
  ) u_open (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b1),
    .req_valid(req_valid),
    .req_ready(open_req_ready),
    .req_data(req_data),
    .rsp_valid(open_rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(open_rsp_data),
    .replay_valid(replay_valid),
    .replay_pending(replay_pending),
    .replay_ready(open_replay_ready),
    .replay_request(replay_request),
    .replay_slot(replay_slot),
    .lookup_valid(open_lookup_valid),
    .lookup(open_lookup),
    .lookup_grant(lookup_grant),
    .port_rsp_valid(port_rsp_valid),
    .port_rsp(port_rsp),
    .port_credit_return(port_credit_return),
    .miss_rsp_valid(miss_rsp_valid),
    .miss_rsp(miss_rsp),
    .miss_rsp_waiting(miss_rsp_waiting),
    .miss_rsp_credit(open_miss_rsp_credit),
    .port_block(port_block),
    .block_space(block_space),
    .drain_mark(drain_mark),
    .drain_done(open_drain_done)
  );

  // Lookups granted and not yet answered by a bank
  logic [3:0] outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(lookup_grant) - 4'(port_rsp_valid) - 4'(port_credit_return);
    end
  end

  logic [2:0] cancels;

  always_comb begin
    cancels = '0;
    for (int stage = 0; stage < 4; stage++) begin
      cancels = cancels + 3'(u_gated.cancel_valid[stage]);
    end
  end

  // Environment
  // The crossbar grants only a presented lookup, a bank answers only a granted one,
  // and the miss unit writes only with a credit. Reset is asserted at the first edge.
  // A bank answers a grant four cycles later, so no bank response meets the port's own
  // cancel, and the response crossbar drives zero data with no response.
  always_comb begin
    if (first) begin
      assume (reset);
    end
    if (lookup_grant) begin
      assume (gated_lookup_valid);
    end
    assume (4'(port_rsp_valid) + 4'(port_credit_return) <= outstanding);
    if (miss_rsp_valid) begin
      assume (gated_miss_rsp_credit);
    end
    if (u_gated.cancel_valid[3]) begin
      assume (!port_rsp_valid);
    end
    if (!port_rsp_valid) begin
      assume (port_rsp == '0);
    end
  end

  // Induction invariants
  // The gated port's counters and flags agree with one another, every control register
  // matches between the two ports, and so does every entry that holds live data. The
  // request entry at the write pointer, the empty replay register, the free queue entries
  // and present_bank load on every edge, so there the two ports can differ.
  always_comb begin
    if (!first) begin
      assert (u_gated.buffer_count <= 2'd2);
      assert (u_gated.ready_register == (u_gated.buffer_count != 2'd2));
      assert (u_gated.buffer_write == u_gated.buffer_read + u_gated.buffer_count[0]);
      assert (!u_gated.present_lookup || u_gated.replay_full || u_gated.buffer_count != '0);
      assert (!u_gated.present_lookup || u_gated.free_credits != '0);
      assert (!u_gated.present_cancel || (!u_gated.replay_full && u_gated.buffer_count != '0));
      assert (!u_gated.present_cancel || u_gated.free_credits != '0);
      assert (!(u_gated.present_cancel && u_gated.present_lookup));
      assert (u_gated.response_valid == (u_gated.queue_count != '0));
      assert (u_gated.write_pointer == u_gated.read_pointer + u_gated.queue_count[1:0]);
      assert (5'(u_gated.free_credits) + 5'(u_gated.queue_count) + 5'(outstanding) + 5'(cancels) == 5'd4);

      assert (u_open.buffer_count == u_gated.buffer_count);
      assert (u_open.buffer_read == u_gated.buffer_read);
      assert (u_open.buffer_write == u_gated.buffer_write);
      assert (u_open.ready_register == u_gated.ready_register);
      assert (u_open.replay_full == u_gated.replay_full);
      assert (u_open.present_lookup == u_gated.present_lookup);
      assert (u_open.present_cancel == u_gated.present_cancel);
      assert (u_open.cancel_valid == u_gated.cancel_valid);
      assert (u_open.block_held == u_gated.block_held);
      assert (u_open.block_space_held == u_gated.block_space_held);
      assert (u_open.free_credits == u_gated.free_credits);
      assert (u_open.read_pointer == u_gated.read_pointer);
      assert (u_open.write_pointer == u_gated.write_pointer);
      assert (u_open.queue_count == u_gated.queue_count);
      assert (u_open.response_valid == u_gated.response_valid);
      assert (u_open.drain_load == u_gated.drain_load);
      assert (u_open.drain_remaining == u_gated.drain_remaining);

      if (u_gated.buffer_count != '0) begin
        assert (u_open.buffer[u_gated.buffer_read] == u_gated.buffer[u_gated.buffer_read]);
      end
      if (u_gated.buffer_count == 2'd2) begin
        assert (u_open.buffer[!u_gated.buffer_read] == u_gated.buffer[!u_gated.buffer_read]);
      end
      for (int offset = 0; offset < 4; offset++) begin
        if (3'(offset) < u_gated.queue_count) begin
          assert (u_open.queue[u_gated.read_pointer + 2'(offset)] == u_gated.queue[u_gated.read_pointer + 2'(offset)]);
        end
      end
      if (u_gated.replay_full) begin
        assert (u_open.replay_held == u_gated.replay_held);
        assert (u_open.replay_slot_held == u_gated.replay_slot_held);
      end
      if (u_gated.present_lookup) begin
        assert (u_open.present_bank == u_gated.present_bank);
      end
      for (int stage = 0; stage < 4; stage++) begin
        if (u_gated.cancel_valid[stage]) begin
          assert (u_open.cancel_tag[stage] == u_gated.cancel_tag[stage]);
        end
      end
    end
  end

  // Outputs after the first edge
  // The crossbar reads a lookup only while it is valid, so the payload is compared then.
  always_comb begin
    if (!first) begin
      assert (open_req_ready == gated_req_ready);
      assert (open_rsp_valid == gated_rsp_valid);
      assert (open_rsp_data == gated_rsp_data);
      assert (open_replay_ready == gated_replay_ready);
      assert (open_lookup_valid == gated_lookup_valid);
      assert (!gated_lookup_valid || open_lookup == gated_lookup);
      assert (open_miss_rsp_credit == gated_miss_rsp_credit);
      assert (open_drain_done == gated_drain_done);
    end
  end

endmodule
