// Top level of the second-level TLB and shootdown unit
module tonlesap_mmu
  import tonlesap_pkg::*;
(
  // Clocks and resets
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // Engine 0
  input  logic         eng0_req_valid,
  output logic         eng0_req_ready,
  input  logic [71:0]  eng0_req_data,
  output logic         eng0_rsp_valid,
  input  logic         eng0_rsp_ready,
  output logic [39:0]  eng0_rsp_data,

  // Engine 1
  input  logic         eng1_req_valid,
  output logic         eng1_req_ready,
  input  logic [71:0]  eng1_req_data,
  output logic         eng1_rsp_valid,
  input  logic         eng1_rsp_ready,
  output logic [39:0]  eng1_rsp_data,

  // Engine 2
  input  logic         eng2_req_valid,
  output logic         eng2_req_ready,
  input  logic [71:0]  eng2_req_data,
  output logic         eng2_rsp_valid,
  input  logic         eng2_rsp_ready,
  output logic [39:0]  eng2_rsp_data,

  // Engine 3
  input  logic         eng3_req_valid,
  output logic         eng3_req_ready,
  input  logic [71:0]  eng3_req_data,
  output logic         eng3_rsp_valid,
  input  logic         eng3_rsp_ready,
  output logic [39:0]  eng3_rsp_data,

  // Engine 4
  input  logic         eng4_req_valid,
  output logic         eng4_req_ready,
  input  logic [71:0]  eng4_req_data,
  output logic         eng4_rsp_valid,
  input  logic         eng4_rsp_ready,
  output logic [39:0]  eng4_rsp_data,

  // Engine 5
  input  logic         eng5_req_valid,
  output logic         eng5_req_ready,
  input  logic [71:0]  eng5_req_data,
  output logic         eng5_rsp_valid,
  input  logic         eng5_rsp_ready,
  output logic [39:0]  eng5_rsp_data,

  // Engine 6
  input  logic         eng6_req_valid,
  output logic         eng6_req_ready,
  input  logic [71:0]  eng6_req_data,
  output logic         eng6_rsp_valid,
  input  logic         eng6_rsp_ready,
  output logic [39:0]  eng6_rsp_data,

  // Engine 7
  input  logic         eng7_req_valid,
  output logic         eng7_req_ready,
  input  logic [71:0]  eng7_req_data,
  output logic         eng7_rsp_valid,
  input  logic         eng7_rsp_ready,
  output logic [39:0]  eng7_rsp_data,

  // Engine 8
  input  logic         eng8_req_valid,
  output logic         eng8_req_ready,
  input  logic [71:0]  eng8_req_data,
  output logic         eng8_rsp_valid,
  input  logic         eng8_rsp_ready,
  output logic [39:0]  eng8_rsp_data,

  // Engine 9
  input  logic         eng9_req_valid,
  output logic         eng9_req_ready,
  input  logic [71:0]  eng9_req_data,
  output logic         eng9_rsp_valid,
  input  logic         eng9_rsp_ready,
  output logic [39:0]  eng9_rsp_data,

  // Engine 10
  input  logic         eng10_req_valid,
  output logic         eng10_req_ready,
  input  logic [71:0]  eng10_req_data,
  output logic         eng10_rsp_valid,
  input  logic         eng10_rsp_ready,
  output logic [39:0]  eng10_rsp_data,

  // Engine 11
  input  logic         eng11_req_valid,
  output logic         eng11_req_ready,
  input  logic [71:0]  eng11_req_data,
  output logic         eng11_rsp_valid,
  input  logic         eng11_rsp_ready,
  output logic [39:0]  eng11_rsp_data,

  // Engine 12
  input  logic         eng12_req_valid,
  output logic         eng12_req_ready,
  input  logic [71:0]  eng12_req_data,
  output logic         eng12_rsp_valid,
  input  logic         eng12_rsp_ready,
  output logic [39:0]  eng12_rsp_data,

  // Engine 13
  input  logic         eng13_req_valid,
  output logic         eng13_req_ready,
  input  logic [71:0]  eng13_req_data,
  output logic         eng13_rsp_valid,
  input  logic         eng13_rsp_ready,
  output logic [39:0]  eng13_rsp_data,

  // Engine 14
  input  logic         eng14_req_valid,
  output logic         eng14_req_ready,
  input  logic [71:0]  eng14_req_data,
  output logic         eng14_rsp_valid,
  input  logic         eng14_rsp_ready,
  output logic [39:0]  eng14_rsp_data,

  // Engine 15
  input  logic         eng15_req_valid,
  output logic         eng15_req_ready,
  input  logic [71:0]  eng15_req_data,
  output logic         eng15_rsp_valid,
  input  logic         eng15_rsp_ready,
  output logic [39:0]  eng15_rsp_data,

  // Page walker
  output logic         ptw_req_valid,
  input  logic         ptw_req_ready,
  output logic [71:0]  ptw_req_data,
  input  logic         ptw_fill_valid,
  output logic         ptw_fill_ready,
  input  logic [127:0] ptw_fill_data,

  // Invalidate bus
  output logic         inv_valid,
  output logic [31:0]  inv_data,
  input  logic [15:0]  inv_ack,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // Scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  // Test access port
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo
);

  // mclk reset copies and BIST select
  localparam int RESET_PORT = 0;
  localparam int RESET_BANK = RESET_PORT + ENGINES;
  localparam int RESET_REQ_XBAR = RESET_BANK + BANKS;
  localparam int RESET_MISS_UNIT = RESET_REQ_XBAR + 1;
  localparam int RESET_REPLAY_QUEUE = RESET_MISS_UNIT + 1;
  localparam int RESET_FAULT_BUFFER = RESET_REPLAY_QUEUE + 1;
  localparam int RESET_SHOOTDOWN = RESET_FAULT_BUFFER + 1;
  localparam int RESET_REG_BRIDGE = RESET_SHOOTDOWN + 1;
  localparam int RESET_AHB = RESET_REG_BRIDGE + 1;
  localparam int RESET_COPIES = RESET_AHB + 1;
  logic [RESET_COPIES-1:0] reset;
  logic bist_select;
  logic bist_active;

  // Engine port buses
  logic      [ENGINES-1:0] engine_req_valid;
  request_t  [ENGINES-1:0] engine_req_data;
  logic      [ENGINES-1:0] engine_req_ready;
  logic      [ENGINES-1:0] engine_rsp_valid;
  response_t [ENGINES-1:0] engine_rsp_data;
  logic      [ENGINES-1:0] engine_rsp_ready;

  // Request crossbar
  logic      [ENGINES-1:0] lookup_valid;
  lookup_t   [ENGINES-1:0] lookup;
  logic      [ENGINES-1:0] lookup_grant;
  logic      [BANKS-1:0] bank_accept;
  logic      [BANKS-1:0] bank_lookup_valid;
  lookup_t   [BANKS-1:0] bank_lookup_north;
  lookup_t   [BANKS-1:0] bank_lookup_south;
  logic      [BANKS-1:0][ENGINE_BITS-1:0] bank_lookup_port;

  // Response crossbar
  logic      [BANKS-1:0][ENGINES-1:0] bank_rsp_ports;
  logic      [BANKS-1:0] bank_rsp_has_data;
  response_t [BANKS-1:0] bank_rsp;
  logic      [ENGINES-1:0] port_rsp_valid;
  response_t [ENGINES-1:0] port_rsp;
  logic      [ENGINES-1:0] port_credit_return;

  // Miss path
  logic      [BANKS-1:0] miss_valid;
  miss_t     [BANKS-1:0] miss;
  logic      [BANKS-1:0] miss_ready;
  logic      [BANKS-1:0] slot_release_valid;
  logic      [BANKS-1:0][SLOT_BITS-1:0] slot_release;
  logic      [BANKS-1:0] fill_valid;
  logic      [BANKS-1:0][SET_BITS-1:0] fill_set;
  logic      [WORD_BITS-1:0] fill_word;
  logic      [ENGINES-1:0] miss_rsp_valid;
  response_t miss_rsp;
  logic      [ENGINES-1:0] miss_rsp_credit;
  logic      [ENGINES-1:0] miss_rsp_waiting;

  // Replay
  logic      [ENGINES-1:0] replay_valid;
  request_t  replay_request;
  logic      [SLOT_BITS-1:0] replay_slot;
  logic      [ENGINES-1:0] replay_ready;
  logic      [ENGINES-1:0] replay_pending;

  // Shootdown
  logic      [BANKS:0] block_valid;
  logic      [SPACE_BITS-1:0] block_space;
  logic      port_block;
  logic      sweep_start;
  logic      [BANKS-1:0] sweep_done;
  logic      drain_mark;
  logic      [ENGINES-1:0] drain_done;

  // Register bridge
  logic      shootdown_start;
  logic      [SPACE_BITS-1:0] shootdown_space;
  logic      shootdown_active;
  logic      shootdown_done;
  logic      [SPACE_BITS-1:0] shootdown_done_space;
  logic      replay_command;
  logic      fault_read_request;
  logic      [1:0] fault_read_word;
  logic      fault_read_done;
  logic      [31:0] fault_read_data;
  logic      fault_pop;
  logic      fault_clear_overflow;
  logic      [8:0] fault_count;
  logic      fault_overflow;
  logic      fault_head_cancelled;
  logic      fault_recorded;
  logic      fault_overflowed;
  logic      ecc_inject_valid;
  ecc_flip_t ecc_inject;
  logic      [BANKS-1:0] ecc_corrected;
  logic      [BANKS-1:0] ecc_uncorrectable;
  logic      fill_dropped;
  logic      [4:0] ack_ignored;

  // Register crossings
  logic      command_request;
  logic      [3:0] command_index;
  ecc_flip_t command_data;
  logic      command_acknowledge;
  logic      [31:0] command_response;
  logic      shootdown_request;
  logic      [15:0] shootdown_request_space;
  logic      shootdown_acknowledge;
  logic      shootdown_running;
  logic      [15:0] shootdown_running_space;
  logic      shootdown_finished_toggle;
  logic      [15:0] shootdown_finished_space;
  logic      fault_toggle;
  logic      overflow_toggle;

  // Memory BIST
  logic      bist_enable;
  logic      bist_write;
  logic      [SET_BITS-1:0] bist_address;
  logic      bist_data;
  logic      bist_compare;
  logic      [9:0] bist_fail;
  logic      bist_done;
  logic      [9:0] bist_fail_status;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  mclk_reset_ctrl #(
    .COPIES(RESET_COPIES)
  ) u_reset_ctrl (
    .clk(mclk),
    .mrst_n(mrst_n),
    .bist_select(bist_select),
    .reset(reset),
    .bist_active(bist_active)
  );

  // Engine port buses
  assign engine_req_valid[0] = eng0_req_valid;
  assign engine_req_data[0] = eng0_req_data;
  assign engine_rsp_ready[0] = eng0_rsp_ready;
  assign eng0_req_ready = engine_req_ready[0];
  assign eng0_rsp_valid = engine_rsp_valid[0];
  assign eng0_rsp_data = engine_rsp_data[0];

  assign engine_req_valid[1] = eng1_req_valid;
  assign engine_req_data[1] = eng1_req_data;
  assign engine_rsp_ready[1] = eng1_rsp_ready;
  assign eng1_req_ready = engine_req_ready[1];
  assign eng1_rsp_valid = engine_rsp_valid[1];
  assign eng1_rsp_data = engine_rsp_data[1];

  assign engine_req_valid[2] = eng2_req_valid;
  assign engine_req_data[2] = eng2_req_data;
  assign engine_rsp_ready[2] = eng2_rsp_ready;
  assign eng2_req_ready = engine_req_ready[2];
  assign eng2_rsp_valid = engine_rsp_valid[2];
  assign eng2_rsp_data = engine_rsp_data[2];

  assign engine_req_valid[3] = eng3_req_valid;
  assign engine_req_data[3] = eng3_req_data;
  assign engine_rsp_ready[3] = eng3_rsp_ready;
  assign eng3_req_ready = engine_req_ready[3];
  assign eng3_rsp_valid = engine_rsp_valid[3];
  assign eng3_rsp_data = engine_rsp_data[3];

  assign engine_req_valid[4] = eng4_req_valid;
  assign engine_req_data[4] = eng4_req_data;
  assign engine_rsp_ready[4] = eng4_rsp_ready;
  assign eng4_req_ready = engine_req_ready[4];
  assign eng4_rsp_valid = engine_rsp_valid[4];
  assign eng4_rsp_data = engine_rsp_data[4];

  assign engine_req_valid[5] = eng5_req_valid;
  assign engine_req_data[5] = eng5_req_data;
  assign engine_rsp_ready[5] = eng5_rsp_ready;
  assign eng5_req_ready = engine_req_ready[5];
  assign eng5_rsp_valid = engine_rsp_valid[5];
  assign eng5_rsp_data = engine_rsp_data[5];

  assign engine_req_valid[6] = eng6_req_valid;
  assign engine_req_data[6] = eng6_req_data;
  assign engine_rsp_ready[6] = eng6_rsp_ready;
  assign eng6_req_ready = engine_req_ready[6];
  assign eng6_rsp_valid = engine_rsp_valid[6];
  assign eng6_rsp_data = engine_rsp_data[6];

  assign engine_req_valid[7] = eng7_req_valid;
  assign engine_req_data[7] = eng7_req_data;
  assign engine_rsp_ready[7] = eng7_rsp_ready;
  assign eng7_req_ready = engine_req_ready[7];
  assign eng7_rsp_valid = engine_rsp_valid[7];
  assign eng7_rsp_data = engine_rsp_data[7];

  assign engine_req_valid[8] = eng8_req_valid;
  assign engine_req_data[8] = eng8_req_data;
  assign engine_rsp_ready[8] = eng8_rsp_ready;
  assign eng8_req_ready = engine_req_ready[8];
  assign eng8_rsp_valid = engine_rsp_valid[8];
  assign eng8_rsp_data = engine_rsp_data[8];

  assign engine_req_valid[9] = eng9_req_valid;
  assign engine_req_data[9] = eng9_req_data;
  assign engine_rsp_ready[9] = eng9_rsp_ready;
  assign eng9_req_ready = engine_req_ready[9];
  assign eng9_rsp_valid = engine_rsp_valid[9];
  assign eng9_rsp_data = engine_rsp_data[9];

  assign engine_req_valid[10] = eng10_req_valid;
  assign engine_req_data[10] = eng10_req_data;
  assign engine_rsp_ready[10] = eng10_rsp_ready;
  assign eng10_req_ready = engine_req_ready[10];
  assign eng10_rsp_valid = engine_rsp_valid[10];
  assign eng10_rsp_data = engine_rsp_data[10];

  assign engine_req_valid[11] = eng11_req_valid;
  assign engine_req_data[11] = eng11_req_data;
  assign engine_rsp_ready[11] = eng11_rsp_ready;
  assign eng11_req_ready = engine_req_ready[11];
  assign eng11_rsp_valid = engine_rsp_valid[11];
  assign eng11_rsp_data = engine_rsp_data[11];

  assign engine_req_valid[12] = eng12_req_valid;
  assign engine_req_data[12] = eng12_req_data;
  assign engine_rsp_ready[12] = eng12_rsp_ready;
  assign eng12_req_ready = engine_req_ready[12];
  assign eng12_rsp_valid = engine_rsp_valid[12];
  assign eng12_rsp_data = engine_rsp_data[12];

  assign engine_req_valid[13] = eng13_req_valid;
  assign engine_req_data[13] = eng13_req_data;
  assign engine_rsp_ready[13] = eng13_rsp_ready;
  assign eng13_req_ready = engine_req_ready[13];
  assign eng13_rsp_valid = engine_rsp_valid[13];
  assign eng13_rsp_data = engine_rsp_data[13];

  assign engine_req_valid[14] = eng14_req_valid;
  assign engine_req_data[14] = eng14_req_data;
  assign engine_rsp_ready[14] = eng14_rsp_ready;
  assign eng14_req_ready = engine_req_ready[14];
  assign eng14_rsp_valid = engine_rsp_valid[14];
  assign eng14_rsp_data = engine_rsp_data[14];

  assign engine_req_valid[15] = eng15_req_valid;
  assign engine_req_data[15] = eng15_req_data;
  assign engine_rsp_ready[15] = eng15_rsp_ready;
  assign eng15_req_ready = engine_req_ready[15];
  assign eng15_rsp_valid = engine_rsp_valid[15];
  assign eng15_rsp_data = engine_rsp_data[15];

  // Engine ports
  for (genvar e = 0; e < ENGINES; e++) begin : gen_port
    eng_port #(
      .REQ_BUFFER_DEPTH(2)
    ) u_port (
      .clk(mclk),
      .reset(reset[RESET_PORT + e]),
      .scan_en(scan_en),
      .req_valid(engine_req_valid[e]),
      .req_ready(engine_req_ready[e]),
      .req_data(engine_req_data[e]),
      .rsp_valid(engine_rsp_valid[e]),
      .rsp_ready(engine_rsp_ready[e]),
      .rsp_data(engine_rsp_data[e]),
      .replay_valid(replay_valid[e]),
      .replay_pending(replay_pending[e]),
      .replay_ready(replay_ready[e]),
      .replay_request(replay_request),
      .replay_slot(replay_slot),
      .lookup_valid(lookup_valid[e]),
      .lookup(lookup[e]),
      .lookup_grant(lookup_grant[e]),
      .port_rsp_valid(port_rsp_valid[e]),
      .port_rsp(port_rsp[e]),
      .port_credit_return(port_credit_return[e]),
      .miss_rsp_valid(miss_rsp_valid[e]),
      .miss_rsp(miss_rsp),
      .miss_rsp_waiting(miss_rsp_waiting[e]),
      .miss_rsp_credit(miss_rsp_credit[e]),
      .port_block(port_block),
      .block_space(block_space),
      .drain_mark(drain_mark),
      .drain_done(drain_done[e])
    );
  end

  req_xbar u_req_xbar (
    .clk(mclk),
    .reset(reset[RESET_REQ_XBAR]),
    .lookup_valid(lookup_valid),
    .lookup(lookup),
    .lookup_grant(lookup_grant),
    .bank_accept(bank_accept),
    .bank_lookup_valid(bank_lookup_valid),
    .bank_lookup_north(bank_lookup_north),
    .bank_lookup_south(bank_lookup_south),
    .bank_lookup_port(bank_lookup_port)
  );

  // TLB banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    tlb_bank #(
      .BANK_INDEX(b)
    ) u_bank (
      .clk(mclk),
      .reset(reset[RESET_BANK + b]),
      .scan_en(scan_en),
      .bank_lookup_valid(bank_lookup_valid[b]),
      .bank_lookup_north(bank_lookup_north[b]),
      .bank_lookup_south(bank_lookup_south[b]),
      .bank_lookup_port(bank_lookup_port[b]),
      .bank_accept(bank_accept[b]),
      .bank_rsp_ports(bank_rsp_ports[b]),
      .bank_rsp_has_data(bank_rsp_has_data[b]),
      .bank_rsp(bank_rsp[b]),
      .slot_release_valid(slot_release_valid[b]),
      .slot_release(slot_release[b]),
      .miss_valid(miss_valid[b]),
      .miss(miss[b]),
      .miss_ready(miss_ready[b]),
      .fill_valid(fill_valid),
      .fill_set_in(fill_set[b]),
      .fill_word_in(fill_word),
      .block_valid(block_valid[b]),
      .block_space(block_space),
      .sweep_start(sweep_start),
      .sweep_done(sweep_done[b]),
      .ecc_corrected(ecc_corrected[b]),
      .ecc_uncorrectable(ecc_uncorrectable[b]),
      .bist_select(bist_active),
      .bist_enable(bist_enable),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .bist_compare(bist_compare),
      .bist_fail(bist_fail[2*b+1:2*b])
    );
  end

  rsp_xbar u_rsp_xbar (
    .bank_rsp_ports(bank_rsp_ports),
    .bank_rsp_has_data(bank_rsp_has_data),
    .bank_rsp(bank_rsp),
    .port_rsp_valid(port_rsp_valid),
    .port_rsp(port_rsp),
    .port_credit_return(port_credit_return)
  );

  // Miss path and shootdown

  // Miss unit and replay queue
  logic      free_slot_valid;
  logic      [SLOT_BITS-1:0] free_slot;
  logic      allocate_request;
  parked_t   allocate_word;
  logic      allocate_grant;
  logic      rewalk_valid;
  logic      [SLOT_BITS-1:0] rewalk_slot;
  logic      cancel_valid;
  logic      [SLOT_BITS-1:0] cancel_slot;
  logic      fill_read_request;
  logic      [SLOT_BITS-1:0] fill_read_slot;
  logic      fill_read_grant;
  parked_t   stored_word;
  logic      stored_walking;
  logic      stored_stale;
  logic      fill_free;
  logic      fill_park;
  logic      response_open;
  logic      response_claim;
  logic      scan_response_valid;
  logic      [ENGINE_BITS-1:0] scan_response_port;
  logic      [TAG_BITS-1:0] scan_response_tag;

  // Miss unit and fault buffer
  logic      record_valid;
  fault_record_t record;
  logic      record_ready;

  // Shootdown steps
  logic      settle_mark;
  logic      settled;
  logic      queue_scan_done;
  logic      fault_scan_done;

  miss_unit u_miss_unit (
    .clk(mclk),
    .reset(reset[RESET_MISS_UNIT]),
    .miss_valid(miss_valid),
    .miss(miss),
    .miss_ready(miss_ready),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_ready(ptw_req_ready),
    .ptw_req_data(ptw_req_data),
    .ptw_fill_valid(ptw_fill_valid),
    .ptw_fill_ready(ptw_fill_ready),
    .ptw_fill_data(ptw_fill_data),
    .fill_valid(fill_valid),
    .fill_set(fill_set),
    .fill_word(fill_word),
    .sweep_start(sweep_start),
    .miss_rsp_valid(miss_rsp_valid),
    .miss_rsp_waiting(miss_rsp_waiting),
    .miss_rsp(miss_rsp),
    .miss_rsp_credit(miss_rsp_credit),
    .free_slot_valid(free_slot_valid),
    .free_slot(free_slot),
    .allocate_request(allocate_request),
    .allocate_word(allocate_word),
    .allocate_grant(allocate_grant),
    .rewalk_valid(rewalk_valid),
    .rewalk_slot(rewalk_slot),
    .cancel_valid(cancel_valid),
    .cancel_slot(cancel_slot),
    .fill_read_request(fill_read_request),
    .fill_read_slot(fill_read_slot),
    .fill_read_grant(fill_read_grant),
    .stored_word(stored_word),
    .stored_walking(stored_walking),
    .stored_stale(stored_stale),
    .fill_free(fill_free),
    .fill_park(fill_park),
    .response_open(response_open),
    .response_claim(response_claim),
    .scan_response_valid(scan_response_valid),
    .scan_response_port(scan_response_port),
    .scan_response_tag(scan_response_tag),
    .record_valid(record_valid),
    .record(record),
    .record_ready(record_ready),
    .block_valid(block_valid[BANKS]),
    .block_space(block_space),
    .settle_mark(settle_mark),
    .settled(settled),
    .ecc_inject_valid(ecc_inject_valid),
    .ecc_inject(ecc_inject),
    .fill_dropped(fill_dropped)
  );

  replay_queue u_replay_queue (
    .clk(mclk),
    .reset(reset[RESET_REPLAY_QUEUE]),
    .free_slot_valid(free_slot_valid),
    .free_slot(free_slot),
    .allocate_request(allocate_request),
    .allocate_word(allocate_word),
    .allocate_grant(allocate_grant),
    .rewalk_valid(rewalk_valid),
    .rewalk_slot(rewalk_slot),
    .cancel_valid(cancel_valid),
    .cancel_slot(cancel_slot),
    .fill_read_request(fill_read_request),
    .fill_read_slot(fill_read_slot),
    .fill_read_grant(fill_read_grant),
    .stored_word(stored_word),
    .stored_walking(stored_walking),
    .stored_stale(stored_stale),
    .fill_free(fill_free),
    .fill_park(fill_park),
    .response_open(response_open),
    .response_claim(response_claim),
    .scan_response_valid(scan_response_valid),
    .scan_response_port(scan_response_port),
    .scan_response_tag(scan_response_tag),
    .block_space(block_space),
    .sweep_start(sweep_start),
    .scan_done(queue_scan_done),
    .replay_command(replay_command),
    .replay_valid(replay_valid),
    .replay_request(replay_request),
    .replay_slot(replay_slot),
    .replay_ready(replay_ready),
    .replay_pending(replay_pending),
    .slot_release_valid(slot_release_valid),
    .slot_release(slot_release),
    .bist_select(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail[8])
  );

  fault_buffer u_fault_buffer (
    .clk(mclk),
    .reset(reset[RESET_FAULT_BUFFER]),
    .record_valid(record_valid),
    .record(record),
    .record_ready(record_ready),
    .fault_read_request(fault_read_request),
    .fault_read_word(fault_read_word),
    .fault_read_done(fault_read_done),
    .fault_read_data(fault_read_data),
    .fault_pop(fault_pop),
    .fault_clear_overflow(fault_clear_overflow),
    .fault_count(fault_count),
    .fault_overflow(fault_overflow),
    .fault_head_cancelled(fault_head_cancelled),
    .fault_recorded(fault_recorded),
    .fault_overflowed(fault_overflowed),
    .block_space(block_space),
    .sweep_start(sweep_start),
    .scan_done(fault_scan_done),
    .bist_select(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail[9])
  );

  shootdown_seq #(
    .BLOCK_COPIES(BANKS + 1)
  ) u_shootdown_seq (
    .clk(mclk),
    .reset(reset[RESET_SHOOTDOWN]),
    .shootdown_start(shootdown_start),
    .shootdown_space(shootdown_space),
    .shootdown_active(shootdown_active),
    .shootdown_done(shootdown_done),
    .shootdown_done_space(shootdown_done_space),
    .ack_ignored(ack_ignored),
    .block_valid(block_valid),
    .block_space(block_space),
    .port_block(port_block),
    .settle_mark(settle_mark),
    .settled(settled),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done),
    .queue_scan_done(queue_scan_done),
    .fault_scan_done(fault_scan_done),
    .drain_mark(drain_mark),
    .drain_done(drain_done),
    .inv_valid(inv_valid),
    .inv_data(inv_data),
    .inv_ack(inv_ack)
  );

  reg_bridge u_reg_bridge (
    .clk(mclk),
    .reset(reset[RESET_REG_BRIDGE]),
    .command_request(command_request),
    .command_index(command_index),
    .command_data(command_data),
    .command_acknowledge(command_acknowledge),
    .command_response(command_response),
    .shootdown_request(shootdown_request),
    .shootdown_request_space(shootdown_request_space),
    .shootdown_acknowledge(shootdown_acknowledge),
    .shootdown_running(shootdown_running),
    .shootdown_finished_toggle(shootdown_finished_toggle),
    .shootdown_finished_space(shootdown_finished_space),
    .fault_toggle(fault_toggle),
    .overflow_toggle(overflow_toggle),
    .shootdown_start(shootdown_start),
    .shootdown_space(shootdown_space),
    .shootdown_active(shootdown_active),
    .shootdown_done(shootdown_done),
    .shootdown_done_space(shootdown_done_space),
    .replay_command(replay_command),
    .fault_read_request(fault_read_request),
    .fault_read_word(fault_read_word),
    .fault_read_done(fault_read_done),
    .fault_read_data(fault_read_data),
    .fault_pop(fault_pop),
    .fault_clear_overflow(fault_clear_overflow),
    .fault_count(fault_count),
    .fault_overflow(fault_overflow),
    .fault_head_cancelled(fault_head_cancelled),
    .fault_recorded(fault_recorded),
    .fault_overflowed(fault_overflowed),
    .ecc_inject_valid(ecc_inject_valid),
    .ecc_inject(ecc_inject),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .fill_dropped(fill_dropped),
    .ack_ignored(ack_ignored)
  );

  // hclk side; the upper address bits are decoded by the fabric
  ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr[7:0]),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .mclk_reset(reset[RESET_AHB]),
    .command_request(command_request),
    .command_index(command_index),
    .command_data(command_data),
    .command_acknowledge(command_acknowledge),
    .command_response(command_response),
    .shootdown_request(shootdown_request),
    .shootdown_request_space(shootdown_request_space),
    .shootdown_acknowledge(shootdown_acknowledge),
    .shootdown_running(shootdown_running),
    .shootdown_space(shootdown_running_space),
    .shootdown_finished_toggle(shootdown_finished_toggle),
    .shootdown_finished_space(shootdown_finished_space),
    .fault_toggle(fault_toggle),
    .overflow_toggle(overflow_toggle)
  );

  // The space that ahb_regs reloads after its own reset is the one mclk is shooting down
  assign shootdown_running_space = shootdown_space;

  mbist u_mbist (
    .clk(mclk),
    .bist_active(bist_active),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail),
    .done(bist_done),
    .fail_status(bist_fail_status)
  );

  tap_ctrl u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_select(bist_select),
    .bist_done(bist_done),
    .bist_fail(bist_fail_status)
  );

endmodule
