// Shootdown sequencer, replay queue and fault buffer, wired as in tonlesap_mmu
module block_space_capture
  import tonlesap_pkg::*;
(
  input logic clk,
  input logic reset,

  // Register bridge, banks, ports and engines
  input logic      shootdown_start,
  input logic [SPACE_BITS-1:0] shootdown_space,
  input logic      settled,
  input logic [BANKS-1:0] sweep_done,
  input logic [ENGINES-1:0] drain_done,
  input logic [ENGINES-1:0] inv_ack,

  // Miss unit and banks to the replay queue
  input logic      allocate_request,
  input parked_t   allocate_word,
  input logic      rewalk_valid,
  input logic [SLOT_BITS-1:0] rewalk_slot,
  input logic      cancel_valid,
  input logic [SLOT_BITS-1:0] cancel_slot,
  input logic      fill_read_request,
  input logic [SLOT_BITS-1:0] fill_read_slot,
  input logic      fill_free,
  input logic      fill_park,
  input logic      response_open,
  input logic      replay_command,
  input logic [ENGINES-1:0] replay_ready,
  input logic [BANKS-1:0] slot_release_valid,
  input logic [BANKS-1:0][SLOT_BITS-1:0] slot_release,

  // Miss unit and register bridge to the fault buffer
  input logic      record_valid,
  input fault_record_t record,
  input logic      fault_read_request,
  input logic [1:0] fault_read_word,
  input logic      fault_pop,
  input logic      fault_clear_overflow,

  // Memory BIST
  input logic      bist_select,
  input logic      bist_enable,
  input logic      bist_write,
  input logic [SET_BITS-1:0] bist_address,
  input logic      bist_data,
  input logic      bist_compare
);

  // Encoding of STEP_SWEEP in the sequencer, which the front end cannot reach by name
  localparam logic [2:0] STEP_SWEEP = 3'd2;

  logic first = 1'b1;
  logic [SPACE_BITS-1:0] space_before;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Shared wires
  logic [SPACE_BITS-1:0] block_space;
  logic sweep_start;
  logic queue_scan_done;
  logic fault_scan_done;

  shootdown_seq u_shootdown_seq (
    .clk(clk),
    .reset(reset),
    .shootdown_start(shootdown_start),
    .shootdown_space(shootdown_space),
    .shootdown_active(),
    .shootdown_done(),
    .shootdown_done_space(),
    .ack_ignored(),
    .block_valid(),
    .block_space(block_space),
    .settle_mark(),
    .settled(settled),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done),
    .queue_scan_done(queue_scan_done),
    .fault_scan_done(fault_scan_done),
    .drain_mark(),
    .drain_done(drain_done),
    .inv_valid(),
    .inv_data(),
    .inv_ack(inv_ack)
  );

  replay_queue u_replay_queue (
    .clk(clk),
    .reset(reset),
    .free_slot_valid(),
    .free_slot(),
    .allocate_request(allocate_request),
    .allocate_word(allocate_word),
    .allocate_grant(),
    .rewalk_valid(rewalk_valid),
    .rewalk_slot(rewalk_slot),
    .cancel_valid(cancel_valid),
    .cancel_slot(cancel_slot),
    .fill_read_request(fill_read_request),
    .fill_read_slot(fill_read_slot),
    .fill_read_grant(),
    .stored_word(),
    .stored_walking(),
    .stored_stale(),
    .fill_free(fill_free),
    .fill_park(fill_park),
    .response_open(response_open),
    .response_claim(),
    .scan_response_valid(),
    .scan_response_port(),
    .scan_response_tag(),
    .block_space(block_space),
    .sweep_start(sweep_start),
    .scan_done(queue_scan_done),
    .replay_command(replay_command),
    .replay_valid(),
    .replay_request(),
    .replay_slot(),
    .replay_ready(replay_ready),
    .replay_pending(),
    .slot_release_valid(slot_release_valid),
    .slot_release(slot_release),
    .bist_select(bist_select),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_fail()
  );

  fault_buffer u_fault_buffer (
    .clk(clk),
    .reset(reset),
    .record_valid(record_valid),
    .record(record),
    .record_ready(),
    .fault_read_request(fault_read_request),
    .fault_read_word(fault_read_word),
    .fault_read_done(),
    .fault_read_data(),
    .fault_pop(fault_pop),
    .fault_clear_overflow(fault_clear_overflow),
    .fault_count(),
    .fault_overflow(),
    .fault_head_cancelled(),
    .fault_recorded(),
    .fault_overflowed(),
    .block_space(block_space),
    .sweep_start(sweep_start),
    .scan_done(fault_scan_done),
    .bist_select(bist_select),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_fail()
  );

  always_ff @(posedge clk) begin
    space_before <= block_space;
  end

  // Environment
  // Reset is asserted at the first edge and free after it, every other input is free.
  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // Induction invariants
  // A scan runs only while the sequencer sweeps, and it has stopped once it reports done.
  // A sweep start is sent only on entry to the sweep.
  always_comb begin
    if (!first) begin
      assert (!sweep_start || u_shootdown_seq.step == STEP_SWEEP);
      assert (!u_replay_queue.scan_active || u_shootdown_seq.step == STEP_SWEEP);
      assert (!u_replay_queue.scan_done || !u_replay_queue.scan_active);
      assert (!u_fault_buffer.scan_active || u_shootdown_seq.step == STEP_SWEEP);
      assert (!u_fault_buffer.scan_finished || !u_fault_buffer.scan_active);
    end
  end

  // Two-cycle path from block_space
  // In the cycle after a new space is loaded, neither scan decides on a read.
  always_comb begin
    if (!first && block_space != space_before) begin
      assert (!u_replay_queue.decide_scan);
      assert (!u_fault_buffer.scan_decide);
    end
  end

endmodule
