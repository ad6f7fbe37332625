// March C- controller for the ten SRAMs, driven through their broadcast BIST ports.
// Each operation is one cycle: elements 1 to 4 read then write every address, and
// each read is compared in the SRAM wrappers one cycle after the macro returns it.
// The run starts when bist_active rises and ends with done and the fail bits held
// until bist_active falls.
module mbist (
  input  logic       clk,
  input  logic       bist_active,
  output logic       bist_enable,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic       bist_data,
  output logic       bist_compare,
  input  logic [9:0] bist_fail,
  output logic       done,
  output logic [9:0] fail_status
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_DONE
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       phase;
  logic [7:0] address;
  logic [2:0] drain_count;

  logic       operation_write;
  logic       operation_data;
  logic       descending;
  logic       last_address;
  logic       element_end;

  // Current operation
  always_comb begin
    operation_write = (element == 3'd0) || phase;
    if (operation_write) begin
      operation_data = (element == 3'd1) || (element == 3'd3);
    end else begin
      operation_data = (element == 3'd2) || (element == 3'd4);
    end
    descending = (element == 3'd3) || (element == 3'd4);
    last_address = descending ? (address == 8'd0) : (address == 8'd255);
    element_end = last_address && (phase || element == 3'd0 || element == 3'd5);
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!bist_active) begin
      state <= STATE_IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      address <= 8'd0;
      drain_count <= 3'd0;
      done <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          state <= STATE_RUN;
        end

        STATE_RUN: begin
          if (element == 3'd0 || element == 3'd5) begin
            phase <= 1'b0;
          end else begin
            phase <= !phase;
          end
          if (element_end) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            if (element == 3'd5) begin
              state <= STATE_DRAIN;
            end
          end else if (phase || element == 3'd0 || element == 3'd5) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end

        // The last fail flags settle three cycles after the final read is issued,
        // and done follows two cycles later so the TAP never sees it before them.
        STATE_DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd4) begin
            state <= STATE_DONE;
            done <= 1'b1;
          end
        end

        default: begin
          state <= STATE_DONE;
        end
      endcase
    end
  end

  // Broadcast ports
  always_ff @(posedge clk) begin
    if (!bist_active) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_enable <= state == STATE_RUN;
      bist_write <= state == STATE_RUN && operation_write;
      bist_compare <= bist_enable && !bist_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_address <= address;
    bist_data <= operation_data;
  end

  // Fail flags
  always_ff @(posedge clk) begin
    if (!bist_active) begin
      fail_status <= 10'd0;
    end else if (!done) begin
      fail_status <= bist_fail;
    end
  end

endmodule
