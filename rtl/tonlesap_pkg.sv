// Field layouts and sizes shared by the units and the testbench
package tonlesap_pkg;

  // Sizes
  localparam int ENGINES = 16;
  localparam int BANKS = 4;
  localparam int WAYS = 2;
  localparam int SETS = 256;
  localparam int SLOTS = 256;
  localparam int FAULT_RECORDS = 256;
  localparam int SCAN_CHAINS = 24;

  // Field widths
  localparam int VPN_BITS = 45;
  localparam int PPN_BITS = 28;
  localparam int SPACE_BITS = 16;
  localparam int ACCESS_BITS = 3;
  localparam int TAG_BITS = 8;
  localparam int PERM_BITS = 2;
  localparam int STATUS_BITS = 2;
  localparam int FAULT_CODE_BITS = 4;
  localparam int ENGINE_BITS = 4;
  localparam int BANK_BITS = 2;
  localparam int SET_BITS = 8;
  localparam int SLOT_BITS = 8;
  localparam int VPN_TAG_BITS = VPN_BITS - BANK_BITS - SET_BITS;

  localparam int REQUEST_BITS = 72;
  localparam int RESPONSE_BITS = 40;
  localparam int FILL_BITS = 128;
  localparam int INVALIDATE_BITS = 32;
  localparam int WORD_BITS = 128;
  localparam int DATA_BITS = 120;
  localparam int CHECK_BITS = 8;

  // Request from an engine, and walk request with the slot as tag
  typedef struct packed {
    logic [VPN_BITS-1:0] vpn;
    logic [SPACE_BITS-1:0] space;
    logic [ACCESS_BITS-1:0] access;
    logic [TAG_BITS-1:0] tag;
  } request_t;

  // Access bits: write and execute need the matching permission
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_EXECUTE = 1;

  // Permission bits; read is always allowed
  localparam int PERM_WRITE = 0;
  localparam int PERM_EXECUTE = 1;

  typedef enum logic [STATUS_BITS-1:0] {
    STATUS_OK = 2'd0,
    STATUS_FAULT = 2'd1,
    STATUS_CANCELLED = 2'd2,
    STATUS_RETRY = 2'd3
  } status_t;

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [PPN_BITS-1:0] ppn;
    logic [PERM_BITS-1:0] perm;
    status_t status;
  } response_t;

  // Fill from the page walker
  typedef struct packed {
    logic [SLOT_BITS-1:0] walk_id;
    logic [SPACE_BITS-1:0] space;
    logic [VPN_BITS-1:0] vpn;
    logic [PPN_BITS-1:0] ppn;
    logic [PERM_BITS-1:0] perm;
    logic [FAULT_CODE_BITS-1:0] fault_code;
    logic [24:0] reserved;
  } fill_t;

  // Fault codes 1 to 7 are replayable, 8 to 15 fatal
  localparam int FAULT_FATAL = 3;

  typedef struct packed {
    logic [15:0] sequence_number;
    logic [SPACE_BITS-1:0] space;
  } invalidate_t;

  // TLB entry, the 120 data bits of a bank word
  typedef struct packed {
    logic [38:0] zero;
    logic [PERM_BITS-1:0] perm;
    logic [PPN_BITS-1:0] ppn;
    logic [SPACE_BITS-1:0] space;
    logic [VPN_TAG_BITS-1:0] vpn_tag;
  } entry_t;

  // Fault record, one fault-buffer word
  typedef struct packed {
    logic [47:0] zero;
    logic [TAG_BITS-1:0] tag;
    logic [FAULT_CODE_BITS-1:0] fault_code;
    logic [ENGINE_BITS-1:0] engine;
    logic [ACCESS_BITS-1:0] access;
    logic [SPACE_BITS-1:0] space;
    logic [VPN_BITS-1:0] vpn;
  } fault_record_t;

  // Parked request, one replay-queue word
  typedef struct packed {
    logic [51:0] zero;
    logic [ENGINE_BITS-1:0] engine;
    request_t request;
  } parked_t;

  // Request on its way through a bank; slot is meaningful for replays only
  typedef struct packed {
    request_t request;
    logic replay;
    logic [SLOT_BITS-1:0] slot;
  } lookup_t;

  // Miss queue entry
  typedef struct packed {
    lookup_t lookup;
    logic [ENGINE_BITS-1:0] port;
  } miss_t;

  // ECC injection: codeword bit positions to invert on the next installed entry
  typedef struct packed {
    logic flip_second;
    logic flip_first;
    logic [6:0] second;
    logic [6:0] first;
  } ecc_flip_t;

  function automatic logic [BANK_BITS-1:0] bank_of(input logic [VPN_BITS-1:0] vpn);
    return vpn[BANK_BITS-1:0];
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(input logic [VPN_BITS-1:0] vpn);
    return vpn[BANK_BITS+SET_BITS-1:BANK_BITS];
  endfunction

  function automatic logic [VPN_TAG_BITS-1:0] vpn_tag_of(input logic [VPN_BITS-1:0] vpn);
    return vpn[VPN_BITS-1:BANK_BITS+SET_BITS];
  endfunction

  // Register offsets on the AHB slave
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] REG_SHOOTDOWN = 8'h10;
  localparam logic [7:0] REG_REPLAY = 8'h14;
  localparam logic [7:0] REG_FAULT_COUNT = 8'h18;
  localparam logic [7:0] REG_FAULT_POP = 8'h1C;
  localparam logic [7:0] REG_FAULT_DATA0 = 8'h20;
  localparam logic [7:0] REG_FAULT_DATA1 = 8'h24;
  localparam logic [7:0] REG_FAULT_DATA2 = 8'h28;
  localparam logic [7:0] REG_FAULT_DATA3 = 8'h2C;
  localparam logic [7:0] REG_ECC_INJECT = 8'h30;
  localparam logic [7:0] REG_ECC_COUNT = 8'h34;
  localparam logic [7:0] REG_DROP_COUNT = 8'h38;

  localparam logic [31:0] ID_VALUE = 32'h544C_0001;

endpackage
