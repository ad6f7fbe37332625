// SRAM stand-in for proofs that do not depend on stored data: read data is free
module sram_256x128 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   address,
  input  [127:0] wdata,
  output [127:0] rdata,

  input          bist_select,
  input          bist_enable,
  input          bist_write,
  input  [7:0]   bist_address,
  input          bist_data,
  input          bist_compare,
  output         bist_fail
);

  (* anyseq *) wire [127:0] free_word;
  (* anyseq *) wire         free_fail;

  assign rdata = free_word;
  assign bist_fail = free_fail;

endmodule
