// 256x128 SRAM macro with its BIST multiplexer and fail comparator.
// While bist_select is high the BIST ports drive the macro, and a read issued
// with bist_data is checked one cycle later against that background.
module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   address,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  output logic         bist_fail
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_address;
  logic [127:0] macro_wdata;
  logic         read_background;
  logic         mismatch;

  // Port select
  always_comb begin
    if (bist_select) begin
      macro_ce = bist_enable;
      macro_we = bist_write;
      macro_address = bist_address;
      macro_wdata = {128{bist_data}};
    end else begin
      macro_ce = ce;
      macro_we = we;
      macro_address = address;
      macro_wdata = wdata;
    end
  end

  fakeram_256x128 u_macro (
    .rd_out(rdata),
    .addr_in(macro_address),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // Compare against the background of the read
  assign mismatch = |(rdata ^ {128{read_background}});

  always_ff @(posedge clk) begin
    read_background <= bist_data;
  end

  always_ff @(posedge clk) begin
    if (!bist_select) begin
      bist_fail <= 1'b0;
    end else if (bist_compare && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
