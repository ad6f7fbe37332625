// Simulation model of the fakeram_256x128 macro, with writes that overwrite the word
module fakeram_256x128 #(
  parameter int BITS = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8,
  parameter int corrupt_mem_on_X_p = 1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] mem [WORD_DEPTH];

  // Planted fault
  // +fakeram_stuck=PATH makes one bit of one word read as a constant in the
  // instance whose path ends in PATH (gen_bank[2].u_bank.u_way1.u_macro, say),
  // so that a memory BIST run can be shown to flag that macro. The word, bit
  // and level can be moved with +fakeram_stuck_word, _bit and _level.
  bit stuck = 0;
  int stuck_word = 93;
  int stuck_bit = 42;
  bit stuck_level = 0;
  string wanted;
  string path;

  // Declarations inside the initial block would add a scope to %m
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("fakeram_stuck=%s", wanted)) begin
      if (path == wanted || (path.len() > wanted.len() &&
          path.substr(path.len() - wanted.len() - 1, path.len() - 1) == {".", wanted})) begin
        stuck = 1;
        if ($value$plusargs("fakeram_stuck_word=%d", stuck_word)) ;
        if ($value$plusargs("fakeram_stuck_bit=%d", stuck_bit)) ;
        if ($value$plusargs("fakeram_stuck_level=%d", stuck_level)) ;
        $display("INFO %m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_word, stuck_level);
      end
    end
  end

  function automatic logic [BITS-1:0] read_word(logic [ADDR_WIDTH-1:0] address);
    logic [BITS-1:0] word = mem[address];
    if (stuck && int'(address) == stuck_word) word[stuck_bit] = stuck_level;
    return word;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      // An unknown write enable or address spoils the whole array, as on silicon
      if (corrupt_mem_on_X_p != 0 && ((^we_in) === 1'bx || (^addr_in) === 1'bx)) begin
        for (int i = 0; i < WORD_DEPTH; i++) begin
          mem[i] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= read_word(addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
