// mclk reset synchronizer, 16-cycle stretch and BIST hold
module mclk_reset_ctrl #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              mrst_n,
  input  logic              bist_select,
  output logic [COPIES-1:0] reset,
  output logic              bist_active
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
    end else if (stretch_count != 4'd0) begin
      stretch_count <= stretch_count - 4'd1;
    end
  end

  // Reset copies
  // Each unit takes its reset from a register of its own, which placement puts beside
  // its logic, since one register could not reach every flop of the domain in a cycle.
  // The copies share their inputs, so they always agree, and keep stops synthesis from
  // merging them.
  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (hold) begin
        reset[copy] <= 1'b1;
      end else if (stretch_count == 4'd0) begin
        reset[copy] <= 1'b0;
      end
    end
  end

endmodule
