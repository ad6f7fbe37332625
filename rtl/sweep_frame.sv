// Sweep frame of the TLB banks: 3 sweep slots, 4 lookup slots and one fill slot every 8 cycles
module sweep_frame
  import tonlesap_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      sweep_start,
  output logic      sweep_active,
  output logic      sweep_slot,
  output logic      fill_slot,
  output logic [SET_BITS-1:0] sweep_set
);

  localparam logic [7:0] SWEEP_POSITIONS = 8'b0001_0101;
  localparam logic [2:0] FILL_POSITION = 3'd6;

  logic [2:0] frame_position;

  assign sweep_slot = sweep_active && SWEEP_POSITIONS[frame_position];
  assign fill_slot = !sweep_active || frame_position == FILL_POSITION;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b0;
      frame_position <= '0;
      sweep_set <= '0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      frame_position <= '0;
      sweep_set <= '0;
    end else if (sweep_active) begin
      frame_position <= frame_position + 1'b1;
      if (sweep_slot) begin
        sweep_set <= sweep_set + 1'b1;
        if (sweep_set == SET_BITS'(SETS - 1)) begin
          sweep_active <= 1'b0;
        end
      end
    end
  end

endmodule
