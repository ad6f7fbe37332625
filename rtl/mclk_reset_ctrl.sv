// mclk reset synchronizer, 16-cycle stretch and BIST hold
module mclk_reset_ctrl (
  input  logic clk,
  input  logic mrst_n,
  input  logic bist_select,
  output logic reset,
  output logic bist_active
);

  logic       mrst_n_synced;
  logic       hold;
  logic [3:0] stretch_count;

  // Synchronizers
  sync_2ff u_reset_sync (
    .clk(clk),
    .data_in(mrst_n),
    .data_out(mrst_n_synced)
  );

  sync_2ff u_bist_sync (
    .clk(clk),
    .data_in(bist_select),
    .data_out(bist_active)
  );

  assign hold = !mrst_n_synced || bist_active;

  // Stretch
  always_ff @(posedge clk) begin
    if (hold) begin
      stretch_count <= 4'd15;
      reset <= 1'b1;
    end else if (stretch_count != 4'd0) begin
      stretch_count <= stretch_count - 4'd1;
    end else begin
      reset <= 1'b0;
    end
  end

endmodule
