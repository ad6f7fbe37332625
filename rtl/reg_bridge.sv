// mclk end of the AHB commands and reads, the shootdown start and done, and the
// ECC and drop counters. A command arrives as a level request with its payload held
// by ahb_regs. It is captured, carried out once, and answered with an acknowledge
// level that stays up until the request falls. While reset is high nothing is answered.
module reg_bridge
  import tonlesap_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // Commands and reads from hclk
  input  logic             command_request,
  input  logic [3:0]       command_index,
  input  ecc_flip_t        command_data,
  output logic             command_acknowledge,
  output logic [31:0]      command_response,

  // Shootdown to and from hclk
  input  logic             shootdown_request,
  input  logic [15:0]      shootdown_request_space,
  output logic             shootdown_acknowledge,
  output logic             shootdown_running,
  output logic             shootdown_finished_toggle,
  output logic [15:0]      shootdown_finished_space,

  // Fault events to hclk
  output logic             fault_toggle,
  output logic             overflow_toggle,

  // Shootdown sequencer
  output logic             shootdown_start,
  output logic [15:0]      shootdown_space,
  input  logic             shootdown_active,
  input  logic             shootdown_done,
  input  logic [15:0]      shootdown_done_space,

  // Replay queue
  output logic             replay_command,

  // Fault buffer
  output logic             fault_read_request,
  output logic [1:0]       fault_read_word,
  input  logic             fault_read_done,
  input  logic [31:0]      fault_read_data,
  output logic             fault_pop,
  output logic             fault_clear_overflow,
  input  logic [8:0]       fault_count,
  input  logic             fault_overflow,
  input  logic             fault_head_cancelled,
  input  logic             fault_recorded,
  input  logic             fault_overflowed,

  // Miss unit
  output logic             ecc_inject_valid,
  output ecc_flip_t        ecc_inject,

  // Counter events
  input  logic [BANKS-1:0] ecc_corrected,
  input  logic [BANKS-1:0] ecc_uncorrectable,
  input  logic             fill_dropped,
  input  logic [4:0]       ack_ignored
);

  localparam logic [3:0] INDEX_REPLAY = REG_REPLAY[5:2];
  localparam logic [3:0] INDEX_FAULT_COUNT = REG_FAULT_COUNT[5:2];
  localparam logic [3:0] INDEX_FAULT_POP = REG_FAULT_POP[5:2];
  localparam logic [3:0] INDEX_FAULT_DATA0 = REG_FAULT_DATA0[5:2];
  localparam logic [3:0] INDEX_FAULT_DATA1 = REG_FAULT_DATA1[5:2];
  localparam logic [3:0] INDEX_FAULT_DATA2 = REG_FAULT_DATA2[5:2];
  localparam logic [3:0] INDEX_FAULT_DATA3 = REG_FAULT_DATA3[5:2];
  localparam logic [3:0] INDEX_ECC_INJECT = REG_ECC_INJECT[5:2];
  localparam logic [3:0] INDEX_ECC_COUNT = REG_ECC_COUNT[5:2];
  localparam logic [3:0] INDEX_DROP_COUNT = REG_DROP_COUNT[5:2];

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_EXECUTE,
    COMMAND_READ,
    COMMAND_ANSWER
  } command_state_t;

  logic           command_request_synced;
  logic           shootdown_request_synced;
  command_state_t command_state;
  logic [3:0]     command_index_held;
  ecc_flip_t      command_data_held;

  logic           start_pending;
  logic           finished_pending;

  logic           fault_pending;
  logic           overflow_pending;
  logic [2:0]     holdoff_count;
  logic           event_flip;

  logic [BANKS-1:0] corrected_events;
  logic [BANKS-1:0] uncorrectable_events;
  logic             dropped_event;
  logic [4:0]       ignored_event;
  logic [15:0]      corrected_count;
  logic [15:0]      uncorrectable_count;
  logic [15:0]      dropped_count;
  logic [15:0]      ignored_count;

  // Synchronizers
  sync_2ff u_command_sync (
    .clk(clk),
    .data_in(command_request),
    .data_out(command_request_synced)
  );

  sync_2ff u_shootdown_sync (
    .clk(clk),
    .data_in(shootdown_request),
    .data_out(shootdown_request_synced)
  );

  // Command handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      command_state <= COMMAND_IDLE;
      command_acknowledge <= 1'b0;
      fault_read_request <= 1'b0;
      replay_command <= 1'b0;
      fault_pop <= 1'b0;
      fault_clear_overflow <= 1'b0;
      ecc_inject_valid <= 1'b0;
    end else begin
      replay_command <= 1'b0;
      fault_pop <= 1'b0;
      fault_clear_overflow <= 1'b0;
      ecc_inject_valid <= 1'b0;

      case (command_state)
        COMMAND_IDLE: begin
          if (command_request_synced) begin
            command_state <= COMMAND_EXECUTE;
          end
        end

        COMMAND_EXECUTE: begin
          command_state <= COMMAND_ANSWER;
          command_acknowledge <= 1'b1;
          case (command_index_held)
            INDEX_REPLAY: begin
              replay_command <= 1'b1;
            end
            // FAULT_POP bits 0 and 16 travel in the places of first[0] and flip_first
            INDEX_FAULT_POP: begin
              fault_pop <= command_data_held.first[0];
              fault_clear_overflow <= command_data_held.flip_first;
            end
            INDEX_ECC_INJECT: begin
              ecc_inject_valid <= 1'b1;
            end
            INDEX_FAULT_DATA0, INDEX_FAULT_DATA1, INDEX_FAULT_DATA2, INDEX_FAULT_DATA3: begin
              if (fault_count != 9'd0) begin
                command_state <= COMMAND_READ;
                command_acknowledge <= 1'b0;
                fault_read_request <= 1'b1;
              end
            end
            default: begin
            end
          endcase
        end

        COMMAND_READ: begin
          if (fault_read_done) begin
            command_state <= COMMAND_ANSWER;
            command_acknowledge <= 1'b1;
            fault_read_request <= 1'b0;
          end
        end

        default: begin
          if (!command_request_synced) begin
            command_state <= COMMAND_IDLE;
            command_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Command payload and answer
  always_ff @(posedge clk) begin
    if (command_state == COMMAND_IDLE && command_request_synced) begin
      command_index_held <= command_index;
      command_data_held <= command_data;
    end
  end

  always_ff @(posedge clk) begin
    if (command_state == COMMAND_EXECUTE) begin
      fault_read_word <= command_index_held[1:0];
      ecc_inject <= command_data_held;
      case (command_index_held)
        INDEX_FAULT_COUNT:  command_response <= {7'd0, fault_head_cancelled, 7'd0, fault_overflow, 7'd0, fault_count};
        INDEX_ECC_COUNT:    command_response <= {uncorrectable_count, corrected_count};
        INDEX_DROP_COUNT:   command_response <= {ignored_count, dropped_count};
        default:            command_response <= 32'd0;
      endcase
    end else if (command_state == COMMAND_READ && fault_read_done) begin
      command_response <= fault_read_data;
    end
  end

  // Shootdown start
  always_ff @(posedge clk) begin
    if (reset) begin
      shootdown_start <= 1'b0;
      shootdown_acknowledge <= 1'b0;
      start_pending <= 1'b0;
      shootdown_running <= 1'b0;
    end else begin
      shootdown_start <= shootdown_request_synced && !shootdown_acknowledge;
      if (shootdown_request_synced) begin
        shootdown_acknowledge <= 1'b1;
      end else begin
        shootdown_acknowledge <= 1'b0;
      end

      if (shootdown_start) begin
        start_pending <= 1'b1;
      end else if (shootdown_active || shootdown_done) begin
        start_pending <= 1'b0;
      end
      shootdown_running <= shootdown_active || start_pending || shootdown_start;
    end
  end

  always_ff @(posedge clk) begin
    if (shootdown_request_synced && !shootdown_acknowledge) begin
      shootdown_space <= shootdown_request_space;
    end
  end

  // Shootdown done
  // The toggle flips only once shootdown_running has been low for a cycle, so hclk
  // never sees the done before the level falls. The reload after an hclk reset
  // depends on that order.
  always_ff @(posedge clk) begin
    if (reset) begin
      finished_pending <= 1'b0;
    end else if (shootdown_done) begin
      finished_pending <= 1'b1;
    end else if (!shootdown_running) begin
      finished_pending <= 1'b0;
    end
  end

  // The toggles clear one cycle after reset rises, so hclk sees the reset level
  // no later than the change and ignores it.
  always_ff @(posedge clk) begin
    if (reset) begin
      shootdown_finished_toggle <= 1'b0;
    end else if (finished_pending && !shootdown_done && !shootdown_running) begin
      shootdown_finished_toggle <= !shootdown_finished_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (shootdown_done) begin
      shootdown_finished_space <= shootdown_done_space;
    end
  end

  // Fault events
  // Events are merged and the toggles flip at most once in 8 cycles, so that every
  // flip is held for more than two hclk periods.
  assign event_flip = (fault_pending || overflow_pending) && holdoff_count == 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_pending <= 1'b0;
      overflow_pending <= 1'b0;
      holdoff_count <= 3'd0;
    end else begin
      fault_pending <= fault_recorded || (fault_pending && !event_flip);
      overflow_pending <= fault_overflowed || (overflow_pending && !event_flip);
      if (event_flip) begin
        holdoff_count <= 3'd7;
      end else if (holdoff_count != 3'd0) begin
        holdoff_count <= holdoff_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (event_flip && fault_pending) begin
        fault_toggle <= !fault_toggle;
      end
      if (event_flip && overflow_pending) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_events <= '0;
      uncorrectable_events <= '0;
      dropped_event <= 1'b0;
      ignored_event <= 5'd0;
      corrected_count <= 16'd0;
      uncorrectable_count <= 16'd0;
      dropped_count <= 16'd0;
      ignored_count <= 16'd0;
    end else begin
      corrected_events <= ecc_corrected;
      uncorrectable_events <= ecc_uncorrectable;
      dropped_event <= fill_dropped;
      ignored_event <= ack_ignored;
      corrected_count <= saturating_add(corrected_count, {2'd0, event_total(corrected_events)});
      uncorrectable_count <= saturating_add(uncorrectable_count, {2'd0, event_total(uncorrectable_events)});
      dropped_count <= saturating_add(dropped_count, {4'd0, dropped_event});
      ignored_count <= saturating_add(ignored_count, ignored_event);
    end
  end

  function automatic logic [2:0] event_total(input logic [BANKS-1:0] events);
    logic [2:0] total;
    total = 3'd0;
    for (int bank = 0; bank < BANKS; bank++) begin
      total = total + {2'd0, events[bank]};
    end
    return total;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [4:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {12'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

endmodule
