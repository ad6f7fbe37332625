// Shootdown sequencer: blocks the space, lets the bank pipelines and the miss unit settle,
// sweeps the banks while the replay queue and fault buffer are scanned, drains the port
// queues, broadcasts the invalidate and collects one acknowledgment per engine before it
// unblocks and returns done. Every output is a register, and a reset aborts the sequence.
module shootdown_seq
  import tonlesap_pkg::*;
#(
  parameter int BLOCK_COPIES = 1
) (
  input  logic      clk,
  input  logic      reset,

  // Register bridge
  input  logic      shootdown_start,
  input  logic [SPACE_BITS-1:0] shootdown_space,
  output logic      shootdown_active,
  output logic      shootdown_done,
  output logic [SPACE_BITS-1:0] shootdown_done_space,
  output logic [4:0] ack_ignored,

  // Block, sweep and scans
  output logic [BLOCK_COPIES-1:0] block_valid,
  output logic [SPACE_BITS-1:0] block_space,
  output logic      port_block,
  output logic      settle_mark,
  input  logic      settled,
  output logic      sweep_start,
  input  logic [BANKS-1:0] sweep_done,
  input  logic      queue_scan_done,
  input  logic      fault_scan_done,

  // Port drain
  output logic      drain_mark,
  input  logic [ENGINES-1:0] drain_done,

  // Invalidate bus
  output logic      inv_valid,
  output invalidate_t inv_data,
  input  logic [ENGINES-1:0] inv_ack
);

  localparam int PIPELINE_WAIT = 8;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_SETTLE,
    STEP_SWEEP,
    STEP_FLUSH,
    STEP_DRAIN,
    STEP_COLLECT
  } step_t;

  step_t step;
  logic blocked;
  logic blocked_next;
  logic [3:0] wait_count;
  logic [15:0] sequence_number;
  logic [ENGINES-1:0] acked;
  logic [ENGINES-1:0] accepted;
  logic [ENGINES-1:0] ignored;
  logic [ENGINES-1:0] ack_sample;
  logic collecting;
  logic collect_window;

  assign shootdown_active = step != STEP_IDLE;

  // Acknowledgments
  // The pulses arrive late in the cycle, so they are registered first, together with
  // whether their cycle was open for them. Pulses in the invalidate's own cycle cannot
  // answer it.
  assign collecting = step == STEP_COLLECT && !inv_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_sample <= '0;
      collect_window <= 1'b0;
    end else begin
      ack_sample <= inv_ack;
      collect_window <= collecting;
    end
  end

  assign accepted = collect_window && step == STEP_COLLECT ? ack_sample & ~acked : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ignored <= '0;
    end else begin
      ignored <= ack_sample & ~accepted;
    end
  end

  always_comb begin
    ack_ignored = '0;
    for (int e = 0; e < ENGINES; e++) begin
      ack_ignored = ack_ignored + 5'(ignored[e]);
    end
  end

  // Steps
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_IDLE;
      blocked <= 1'b0;
      settle_mark <= 1'b0;
      sweep_start <= 1'b0;
      drain_mark <= 1'b0;
      inv_valid <= 1'b0;
      shootdown_done <= 1'b0;
      sequence_number <= '0;
      wait_count <= '0;
      acked <= '0;
    end else begin
      settle_mark <= 1'b0;
      sweep_start <= 1'b0;
      drain_mark <= 1'b0;
      inv_valid <= 1'b0;
      shootdown_done <= 1'b0;

      case (step)
        STEP_IDLE: begin
          if (shootdown_start) begin
            step <= STEP_SETTLE;
            blocked <= 1'b1;
            settle_mark <= 1'b1;
            wait_count <= '0;
          end
        end

        STEP_SETTLE: begin
          if (wait_count != 4'(PIPELINE_WAIT)) begin
            wait_count <= wait_count + 1'b1;
          end else if (settled) begin
            step <= STEP_SWEEP;
            sweep_start <= 1'b1;
          end
        end

        // Done flags still show the last sweep in the start cycle
        STEP_SWEEP: begin
          if (!sweep_start && sweep_done == '1 && queue_scan_done && fault_scan_done) begin
            step <= STEP_FLUSH;
            settle_mark <= 1'b1;
          end
        end

        STEP_FLUSH: begin
          if (!settle_mark && settled) begin
            step <= STEP_DRAIN;
            drain_mark <= 1'b1;
          end
        end

        STEP_DRAIN: begin
          if (!drain_mark && drain_done == '1) begin
            step <= STEP_COLLECT;
            inv_valid <= 1'b1;
            sequence_number <= sequence_number + 1'b1;
            acked <= '0;
          end
        end

        STEP_COLLECT: begin
          acked <= acked | accepted;
          if ((acked | accepted) == '1) begin
            step <= STEP_IDLE;
            blocked <= 1'b0;
            shootdown_done <= 1'b1;
          end
        end

        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // Block flag copies
  // The banks and the miss unit each take the block flag from a register of their own,
  // which placement puts beside them, since the miss unit's fill check cannot wait for a
  // wire across the die. The copies follow the next value of blocked, and keep stops
  // synthesis from merging them.
  always_comb begin
    blocked_next = blocked;
    if (step == STEP_IDLE && shootdown_start) begin
      blocked_next = 1'b1;
    end else if (step == STEP_COLLECT && (acked | accepted) == '1) begin
      blocked_next = 1'b0;
    end
  end

  for (genvar copy = 0; copy < BLOCK_COPIES; copy++) begin : gen_block_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        block_valid[copy] <= 1'b0;
      end else begin
        block_valid[copy] <= blocked_next;
      end
    end
  end

  // Port block
  // The ports answer requests of the space cancelled themselves, so that these take no
  // bank slot during the sweep. Their flag ends when the drain starts, at least five
  // cycles before the banks unblock, so a port never cancels a lookup that a bank would
  // no longer block. From the drain on, the banks cancel them.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_block <= 1'b0;
    end else if (step == STEP_IDLE && shootdown_start) begin
      port_block <= 1'b1;
    end else if (step == STEP_FLUSH && !settle_mark && settled) begin
      port_block <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inv_data <= '0;
    end else if (step == STEP_DRAIN && !drain_mark && drain_done == '1) begin
      inv_data.sequence_number <= sequence_number;
      inv_data.space <= block_space;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_IDLE && shootdown_start) begin
      block_space <= shootdown_space;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_COLLECT && (acked | accepted) == '1) begin
      shootdown_done_space <= block_space;
    end
  end

endmodule
