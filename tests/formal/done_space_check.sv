// Shootdown sequencer as written against a copy that loads the done space in every wait cycle but the last
module done_space_check
  import tonlesap_pkg::*;
(
  input logic clk,
  input logic reset,
  input logic shootdown_start,
  input logic [SPACE_BITS-1:0] shootdown_space,
  input logic settled,
  input logic [BANKS-1:0] sweep_done,
  input logic queue_scan_done,
  input logic fault_scan_done,
  input logic [ENGINES-1:0] drain_done,
  input logic [ENGINES-1:0] inv_ack
);

  // Step encodings in the sequencer, which the front end cannot reach by name
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_COLLECT = 3'd5;

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Sequencer as written
  logic        written_active;
  logic        written_done;
  logic [SPACE_BITS-1:0] written_done_space;
  logic [4:0]  written_ack_ignored;
  logic        written_block_valid;
  logic [SPACE_BITS-1:0] written_block_space;
  logic        written_settle_mark;
  logic        written_sweep_start;
  logic        written_drain_mark;
  logic        written_inv_valid;
  invalidate_t written_inv_data;

  shootdown_seq u_written (
    .clk(clk),
    .reset(reset),
    .shootdown_start(shootdown_start),
    .shootdown_space(shootdown_space),
    .shootdown_active(written_active),
    .shootdown_done(written_done),
    .shootdown_done_space(written_done_space),
    .ack_ignored(written_ack_ignored),
    .block_valid(written_block_valid),
    .block_space(written_block_space),
    .settle_mark(written_settle_mark),
    .settled(settled),
    .sweep_start(written_sweep_start),
    .sweep_done(sweep_done),
    .queue_scan_done(queue_scan_done),
    .fault_scan_done(fault_scan_done),
    .drain_mark(written_drain_mark),
    .drain_done(drain_done),
    .inv_valid(written_inv_valid),
    .inv_data(written_inv_data),
    .inv_ack(inv_ack)
  );

  // Copy with the done space condition inverted
  logic        inverted_active;
  logic        inverted_done;
  logic [SPACE_BITS-1:0] inverted_done_space;
  logic [4:0]  inverted_ack_ignored;
  logic        inverted_block_valid;
  logic [SPACE_BITS-1:0] inverted_block_space;
  logic        inverted_settle_mark;
  logic        inverted_sweep_start;
  logic        inverted_drain_mark;
  logic        inverted_inv_valid;
  invalidate_t inverted_inv_data;

  shootdown_seq_inverted u_inverted (
    .clk(clk),
    .reset(reset),
    .shootdown_start(shootdown_start),
    .shootdown_space(shootdown_space),
    .shootdown_active(inverted_active),
    .shootdown_done(inverted_done),
    .shootdown_done_space(inverted_done_space),
    .ack_ignored(inverted_ack_ignored),
    .block_valid(inverted_block_valid),
    .block_space(inverted_block_space),
    .settle_mark(inverted_settle_mark),
    .settled(settled),
    .sweep_start(inverted_sweep_start),
    .sweep_done(sweep_done),
    .queue_scan_done(queue_scan_done),
    .fault_scan_done(fault_scan_done),
    .drain_mark(inverted_drain_mark),
    .drain_done(drain_done),
    .inv_valid(inverted_inv_valid),
    .inv_data(inverted_inv_data),
    .inv_ack(inv_ack)
  );

  // Environment
  // Reset is asserted at the first edge and free after it, every other input is free.
  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // Induction invariants
  // Every register with a reset matches between the two copies, and so does block_space
  // from a start until the done. The invalidate's own cycle opens the wait with nothing
  // acknowledged, so the copy always loads the space in the wait before the written
  // sequencer does, and at the done both hold the space.
  always_comb begin
    if (!first) begin
      assert (u_inverted.step == u_written.step);
      assert (u_inverted.wait_count == u_written.wait_count);
      assert (u_inverted.sequence_number == u_written.sequence_number);
      assert (u_inverted.acked == u_written.acked);
      assert (u_inverted.ack_sample == u_written.ack_sample);
      assert (u_inverted.collect_window == u_written.collect_window);
      assert (u_inverted.ignored == u_written.ignored);
      assert (u_inverted.block_valid == u_written.block_valid);

      if (u_written.step != STEP_IDLE || u_written.block_valid || u_written.shootdown_done) begin
        assert (u_inverted.block_space == u_written.block_space);
      end
      if (u_written.inv_valid) begin
        assert (u_written.step == STEP_COLLECT);
        assert (u_written.acked == '0);
        assert (!u_written.collect_window);
      end
      if (u_written.step == STEP_COLLECT && !u_written.inv_valid) begin
        assert (u_inverted.shootdown_done_space == u_written.block_space);
      end
      if (u_written.shootdown_done) begin
        assert (u_written.shootdown_done_space == u_written.block_space);
        assert (u_inverted.shootdown_done_space == u_written.block_space);
      end
    end
  end

  // Outputs after the first edge
  // The copy's done space runs ahead during the wait, and the register bridge reads it
  // only with shootdown_done. block_space has no reset, and every reader uses it only
  // while block_valid is high. Each is compared only then.
  always_comb begin
    if (!first) begin
      assert (inverted_active == written_active);
      assert (inverted_done == written_done);
      assert (!written_done || inverted_done_space == written_done_space);
      assert (inverted_ack_ignored == written_ack_ignored);
      assert (inverted_block_valid == written_block_valid);
      assert (!written_block_valid || inverted_block_space == written_block_space);
      assert (inverted_settle_mark == written_settle_mark);
      assert (inverted_sweep_start == written_sweep_start);
      assert (inverted_drain_mark == written_drain_mark);
      assert (inverted_inv_valid == written_inv_valid);
      assert (inverted_inv_data == written_inv_data);
    end
  end

endmodule
