// Sweep frame behind the bank's clock gate against the miss unit's copy on the free clock
module sweep_frame_gate
  import tonlesap_pkg::*;
(
  input logic reset,
  input logic sweep_start,
  input logic bank_activity,
  input logic scan_en
);

  logic clk;
  logic first;

  formal_clock u_clock (
    .clk(clk),
    .first(first)
  );

  // Bank frame on the gated clock
  // bank_activity stands for every other term of the bank's clock enable.
  logic gated_clk;
  logic clock_enable;
  logic gated_sweep_active;
  logic gated_sweep_slot;
  logic gated_fill_slot;
  logic [SET_BITS-1:0] gated_sweep_set;

  assign clock_enable = reset
                      || sweep_start
                      || gated_sweep_active
                      || bank_activity;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  sweep_frame u_gated (
    .clk(gated_clk),
    .reset(reset),
    .sweep_start(sweep_start),
    .sweep_active(gated_sweep_active),
    .sweep_slot(gated_sweep_slot),
    .fill_slot(gated_fill_slot),
    .sweep_set(gated_sweep_set)
  );

  // Miss unit frame on the free clock
  logic free_sweep_active;
  logic free_sweep_slot;
  logic free_fill_slot;
  logic [SET_BITS-1:0] free_sweep_set;

  sweep_frame u_free (
    .clk(clk),
    .reset(reset),
    .sweep_start(sweep_start),
    .sweep_active(free_sweep_active),
    .sweep_slot(free_sweep_slot),
    .fill_slot(free_fill_slot),
    .sweep_set(free_sweep_set)
  );

  // Environment
  // Reset is asserted at the first edge and free after it, and scan_en is low in
  // functional mode.
  always_comb begin
    if (first) begin
      assume (reset);
    end
    assume (!scan_en);
  end

  // Induction invariant
  // frame_position is the one register that no output shows while the frame is idle.
  always_comb begin
    if (!first) begin
      assert (u_free.frame_position == u_gated.frame_position);
    end
  end

  // Outputs after the first edge
  always_comb begin
    if (!first) begin
      assert (free_sweep_active == gated_sweep_active);
      assert (free_sweep_slot == gated_sweep_slot);
      assert (free_fill_slot == gated_fill_slot);
      assert (free_sweep_set == gated_sweep_set);
    end
  end

endmodule
