// Self-checking top-level testbench of tonlesap_mmu
module tonlesap_mmu_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tonlesap_pkg::*;

  // Clocks and resets
  localparam real HCLK_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;

  real mclk_period = 1.0;
  logic mclk = 0;
  logic hclk = 0;
  logic tck = 0;
  bit tck_running = 1;
  logic mrst_n = 0;
  logic hresetn = 0;
  logic trst_n = 0;

  string test_name = "workload";
  int errors = 0;
  longint cycle = 0;
  longint hclk_cycle = 0;

  // Engine ports
  logic req_valid [ENGINES];
  logic req_ready [ENGINES];
  logic [REQUEST_BITS-1:0] req_data [ENGINES];
  logic rsp_valid [ENGINES];
  logic rsp_ready [ENGINES];
  logic [RESPONSE_BITS-1:0] rsp_data [ENGINES];

  // Walker, invalidate, AHB, TAP and scan ports
  logic ptw_req_valid;
  logic ptw_req_ready = 0;
  logic [REQUEST_BITS-1:0] ptw_req_data;
  logic ptw_fill_valid = 0;
  logic ptw_fill_ready;
  logic [FILL_BITS-1:0] ptw_fill_data = '0;
  logic inv_valid;
  logic [INVALIDATE_BITS-1:0] inv_data;
  logic [ENGINES-1:0] inv_ack = '0;

  logic ahb_hsel = 0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;

  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tonlesap_mmu dut (
    .eng0_req_valid(req_valid[0]), .eng0_req_ready(req_ready[0]), .eng0_req_data(req_data[0]),
    .eng0_rsp_valid(rsp_valid[0]), .eng0_rsp_ready(rsp_ready[0]), .eng0_rsp_data(rsp_data[0]),
    .eng1_req_valid(req_valid[1]), .eng1_req_ready(req_ready[1]), .eng1_req_data(req_data[1]),
    .eng1_rsp_valid(rsp_valid[1]), .eng1_rsp_ready(rsp_ready[1]), .eng1_rsp_data(rsp_data[1]),
    .eng2_req_valid(req_valid[2]), .eng2_req_ready(req_ready[2]), .eng2_req_data(req_data[2]),
    .eng2_rsp_valid(rsp_valid[2]), .eng2_rsp_ready(rsp_ready[2]), .eng2_rsp_data(rsp_data[2]),
    .eng3_req_valid(req_valid[3]), .eng3_req_ready(req_ready[3]), .eng3_req_data(req_data[3]),
    .eng3_rsp_valid(rsp_valid[3]), .eng3_rsp_ready(rsp_ready[3]), .eng3_rsp_data(rsp_data[3]),
    .eng4_req_valid(req_valid[4]), .eng4_req_ready(req_ready[4]), .eng4_req_data(req_data[4]),
    .eng4_rsp_valid(rsp_valid[4]), .eng4_rsp_ready(rsp_ready[4]), .eng4_rsp_data(rsp_data[4]),
    .eng5_req_valid(req_valid[5]), .eng5_req_ready(req_ready[5]), .eng5_req_data(req_data[5]),
    .eng5_rsp_valid(rsp_valid[5]), .eng5_rsp_ready(rsp_ready[5]), .eng5_rsp_data(rsp_data[5]),
    .eng6_req_valid(req_valid[6]), .eng6_req_ready(req_ready[6]), .eng6_req_data(req_data[6]),
    .eng6_rsp_valid(rsp_valid[6]), .eng6_rsp_ready(rsp_ready[6]), .eng6_rsp_data(rsp_data[6]),
    .eng7_req_valid(req_valid[7]), .eng7_req_ready(req_ready[7]), .eng7_req_data(req_data[7]),
    .eng7_rsp_valid(rsp_valid[7]), .eng7_rsp_ready(rsp_ready[7]), .eng7_rsp_data(rsp_data[7]),
    .eng8_req_valid(req_valid[8]), .eng8_req_ready(req_ready[8]), .eng8_req_data(req_data[8]),
    .eng8_rsp_valid(rsp_valid[8]), .eng8_rsp_ready(rsp_ready[8]), .eng8_rsp_data(rsp_data[8]),
    .eng9_req_valid(req_valid[9]), .eng9_req_ready(req_ready[9]), .eng9_req_data(req_data[9]),
    .eng9_rsp_valid(rsp_valid[9]), .eng9_rsp_ready(rsp_ready[9]), .eng9_rsp_data(rsp_data[9]),
    .eng10_req_valid(req_valid[10]), .eng10_req_ready(req_ready[10]), .eng10_req_data(req_data[10]),
    .eng10_rsp_valid(rsp_valid[10]), .eng10_rsp_ready(rsp_ready[10]), .eng10_rsp_data(rsp_data[10]),
    .eng11_req_valid(req_valid[11]), .eng11_req_ready(req_ready[11]), .eng11_req_data(req_data[11]),
    .eng11_rsp_valid(rsp_valid[11]), .eng11_rsp_ready(rsp_ready[11]), .eng11_rsp_data(rsp_data[11]),
    .eng12_req_valid(req_valid[12]), .eng12_req_ready(req_ready[12]), .eng12_req_data(req_data[12]),
    .eng12_rsp_valid(rsp_valid[12]), .eng12_rsp_ready(rsp_ready[12]), .eng12_rsp_data(rsp_data[12]),
    .eng13_req_valid(req_valid[13]), .eng13_req_ready(req_ready[13]), .eng13_req_data(req_data[13]),
    .eng13_rsp_valid(rsp_valid[13]), .eng13_rsp_ready(rsp_ready[13]), .eng13_rsp_data(rsp_data[13]),
    .eng14_req_valid(req_valid[14]), .eng14_req_ready(req_ready[14]), .eng14_req_data(req_data[14]),
    .eng14_rsp_valid(rsp_valid[14]), .eng14_rsp_ready(rsp_ready[14]), .eng14_rsp_data(rsp_data[14]),
    .eng15_req_valid(req_valid[15]), .eng15_req_ready(req_ready[15]), .eng15_req_data(req_data[15]),
    .eng15_rsp_valid(rsp_valid[15]), .eng15_rsp_ready(rsp_ready[15]), .eng15_rsp_data(rsp_data[15]),
    .ptw_req_valid(ptw_req_valid), .ptw_req_ready(ptw_req_ready), .ptw_req_data(ptw_req_data),
    .ptw_fill_valid(ptw_fill_valid), .ptw_fill_ready(ptw_fill_ready), .ptw_fill_data(ptw_fill_data),
    .inv_valid(inv_valid), .inv_data(inv_data), .inv_ack(inv_ack),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(ahb_hburst), .ahb_hprot(ahb_hprot), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo),
    .mclk(mclk), .mrst_n(mrst_n), .hclk(hclk), .hresetn(hresetn)
  );

  ref_model model = new();

  // Clock generation, with phase offsets that never line up
  initial begin
    if ($value$plusargs("period_ns=%f", mclk_period)) ;
    #(0.37 * mclk_period);
    forever begin
      mclk = 1;
      #(mclk_period / 2.0);
      mclk = 0;
      #(mclk_period / 2.0);
    end
  end

  initial begin
    #0.913;
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #3.131;
    forever begin
      if (tck_running) tck = 1;
      #(TCK_PERIOD / 2.0);
      tck = 0;
      #(TCK_PERIOD / 2.0);
    end
  end

  // Reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns, mclk cycle %0d (%s): %s", $realtime, cycle, test_name, message);
    if (errors >= 25) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // Engine traffic
  typedef enum int {TRAFFIC_IDLE, TRAFFIC_STREAM, TRAFFIC_RANDOM} traffic_t;

  traffic_t traffic [ENGINES];
  bit [SPACE_BITS-1:0] traffic_space [ENGINES];
  bit [VPN_BITS-1:0] traffic_base [ENGINES];
  int traffic_length [ENGINES];
  int traffic_position [ENGINES];
  bit [ACCESS_BITS-1:0] traffic_access [ENGINES];
  int traffic_budget [ENGINES];
  request_t directed [ENGINES][$];
  request_t retry_queue [ENGINES][$];
  bit [7:0] next_tag [ENGINES];
  int rsp_ready_percent [ENGINES];
  bit space_paused [bit [SPACE_BITS-1:0]];
  bit resend_retries = 1;

  // Engine statistics
  int accepted_count [ENGINES];
  int answered_count [ENGINES][4];
  longint accepted_total = 0;
  longint accepted_other_space = 0;
  bit [SPACE_BITS-1:0] counted_space = '1;
  response_t last_response [ENGINES];
  request_t last_answered [ENGINES];
  longint last_response_cycle [ENGINES];
  longint last_accept_cycle [ENGINES];
  request_t last_accepted [ENGINES];
  int first_ready_transfers = 0;
  bit ready_seen_low [ENGINES];
  bit presenting [ENGINES];
  bit awaiting_first_ready [ENGINES];
  bit ready_rise_transfer [ENGINES];
  longint other_at_invalidate = 0;
  longint fills_at_invalidate = 0;
  longint pulse_cycle = 0;

  // Walker
  typedef struct {
    bit [7:0] id;
    longint due;
  } scheduled_fill_t;

  scheduled_fill_t walker_queue [$];
  fill_t injected_fills [$];
  int walker_ready_percent = 100;
  int walker_latency_min = 8;
  int walker_latency_max = 40;
  bit walker_in_order = 0;
  bit presenting_injected = 0;
  bit fill_presenting = 0;
  request_t walk_log [$];
  bit [7:0] walk_id_log [$];
  int walk_count [bit [SPACE_BITS+VPN_BITS-1:0]];
  bit log_walks = 0;
  longint fills_taken = 0;
  longint last_fill_hclk = 0;
  request_t fault_log [$];
  bit [7:0] fault_id_log [$];
  bit ecc_injected = 0;

  // Invalidate and acknowledgments
  int ack_delay_min = 2;
  int ack_delay_max = 30;
  longint ack_due [ENGINES];
  bit ack_hold [ENGINES];
  bit ack_extra [ENGINES];
  int invalidates_seen = 0;
  longint invalidate_cycle = 0;
  bit pause_on_invalidate = 0;
  invalidate_t last_invalidate;

  // Reset tracking on the mclk side
  bit bist_select_model = 0;
  bit reset_request_q = 1;
  bit mclk_reset_seen = 0;
  bit reset_acted = 0;
  int edges_since_assert = 0;
  int edges_since_release = 0;
  bit quiet_window = 0;
  int engine_hold_edges = 0;

  // Previous-edge samples for the valid/ready rules
  bit rsp_valid_q [ENGINES];
  bit rsp_ready_q [ENGINES];
  logic [RESPONSE_BITS-1:0] rsp_data_q [ENGINES];
  bit ptw_req_valid_q = 0;
  bit ptw_req_ready_q = 0;
  logic [REQUEST_BITS-1:0] ptw_req_data_q;
  bit inv_valid_q = 0;

  event mclk_sampled;
  event hclk_sampled;

  initial begin
    foreach (traffic[e]) begin
      traffic[e] = TRAFFIC_IDLE;
      traffic_space[e] = '0;
      traffic_base[e] = '0;
      traffic_length[e] = 1;
      traffic_position[e] = 0;
      traffic_access[e] = '0;
      traffic_budget[e] = -1;
      next_tag[e] = '0;
      rsp_ready_percent[e] = 100;
      accepted_count[e] = 0;
      foreach (answered_count[e][s]) answered_count[e][s] = 0;
      last_response[e] = '0;
      last_answered[e] = '0;
      last_response_cycle[e] = 0;
      last_accept_cycle[e] = 0;
      last_accepted[e] = '0;
      ready_seen_low[e] = 0;
      presenting[e] = 0;
      awaiting_first_ready[e] = 0;
      ready_rise_transfer[e] = 0;
      ack_due[e] = -1;
      ack_hold[e] = 0;
      ack_extra[e] = 0;
      rsp_valid_q[e] = 0;
      rsp_ready_q[e] = 0;
      rsp_data_q[e] = '0;
      req_valid[e] = 0;
      req_data[e] = '0;
      rsp_ready[e] = 0;
    end
    ptw_req_data_q = '0;
    last_invalidate = '0;
  end

  // Request selection for one engine
  function automatic bit take_tag(int e, output bit [7:0] tag);
    for (int i = 0; i < 256; i++) begin
      tag = next_tag[e] + 8'(i);
      if (!model.tag_busy(e, tag)) begin
        next_tag[e] = tag + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit next_request(int e, output request_t request);
    bit [7:0] tag;
    request = '0;
    if (retry_queue[e].size() > 0 && !space_paused.exists(retry_queue[e][0].space)) begin
      if (!take_tag(e, tag)) return 0;
      request = retry_queue[e].pop_front();
      request.tag = tag;
      return 1;
    end
    if (directed[e].size() > 0) begin
      if (model.tag_busy(e, directed[e][0].tag)) return 0;
      request = directed[e].pop_front();
      return 1;
    end
    if (traffic[e] == TRAFFIC_IDLE || traffic_budget[e] == 0) return 0;
    if (space_paused.exists(traffic_space[e])) return 0;
    if (!take_tag(e, tag)) return 0;
    request.space = traffic_space[e];
    request.access = traffic_access[e];
    request.tag = tag;
    if (traffic[e] == TRAFFIC_STREAM) begin
      request.vpn = traffic_base[e] + VPN_BITS'(traffic_position[e] % traffic_length[e]);
      traffic_position[e]++;
    end else begin
      request.vpn = traffic_base[e] + VPN_BITS'($urandom_range(traffic_length[e] - 1));
    end
    if (traffic_budget[e] > 0) traffic_budget[e]--;
    return 1;
  endfunction

  // Scheduled fills leave in due order, or in walk order when asked
  function automatic int ready_fill();
    int best = -1;
    foreach (walker_queue[i]) begin
      if (walker_queue[i].due <= cycle && (best < 0 || walker_queue[i].due < walker_queue[best].due)) best = i;
      if (walker_in_order) break;
    end
    return best;
  endfunction

  function automatic void walker_reset();
    walker_queue.delete();
    injected_fills.delete();
    presenting_injected = 0;
    fill_presenting = 0;
    model.drop_walks();
  endfunction

  // mclk side: sample at the edge, check, update the models, then drive
  always @(posedge mclk) begin : mclk_side
    bit reset_request;
    bit transfer;
    bit [ENGINES-1:0] ack_next;
    request_t request;
    request_t answered;
    response_t response;
    string message;
    fill_t fill;
    int pick;

    cycle++;

    // Reset windows
    reset_request = !mrst_n || bist_select_model;
    if (reset_request && !reset_request_q) begin
      edges_since_assert = 0;
      walker_reset();
    end
    if (reset_request) begin
      mclk_reset_seen = 1;
      edges_since_release = 0;
    end else begin
      edges_since_release++;
    end
    edges_since_assert++;
    reset_request_q = reset_request;
    quiet_window = mclk_reset_seen && edges_since_assert >= 5 && (reset_request || edges_since_release <= 16);
    if (mclk_reset_seen && edges_since_assert == 5) begin
      reset_acted = 1;
      model.reset();
      foreach (retry_queue[e]) retry_queue[e].delete();
      foreach (ack_due[e]) ack_due[e] = -1;
    end
    if (!mrst_n) engine_hold_edges = 4;
    else if (engine_hold_edges > 0) engine_hold_edges--;

    if (reset_acted && edges_since_assert >= 5) begin

      // No unknowns on control outputs
      foreach (req_ready[e]) begin
        if ($isunknown(req_ready[e]) || $isunknown(rsp_valid[e])) fail($sformatf("engine %0d control output unknown", e));
      end
      if ($isunknown({ptw_req_valid, ptw_fill_ready, inv_valid})) fail("walker or invalidate control output unknown");

      // Outputs held low while the mclk logic is in reset
      if (quiet_window) begin
        foreach (req_ready[e]) begin
          if (req_ready[e] || rsp_valid[e]) fail($sformatf("engine %0d ready or response valid during the mclk reset", e));
        end
        if (ptw_req_valid || ptw_fill_ready || inv_valid) fail("walker or invalidate output high during the mclk reset");
      end

      // Valid held with unchanged data until the transfer
      if (!reset_request && !quiet_window) begin
        foreach (rsp_valid[e]) begin
          if (rsp_valid_q[e] && !rsp_ready_q[e] && (!rsp_valid[e] || rsp_data[e] !== rsp_data_q[e])) begin
            fail($sformatf("engine %0d response dropped or changed before its transfer", e));
          end
        end
        if (ptw_req_valid_q && !ptw_req_ready_q && (!ptw_req_valid || ptw_req_data !== ptw_req_data_q)) begin
          fail("walk request dropped or changed before its transfer");
        end
        if (inv_valid && inv_valid_q) fail("inv_valid high for more than one cycle");
      end
    end

    // Request transfers
    foreach (req_valid[e]) begin
      if (!req_ready[e]) ready_seen_low[e] = 1;
      if (quiet_window) awaiting_first_ready[e] = 1;
      else if (req_ready[e] && awaiting_first_ready[e]) begin
        ready_rise_transfer[e] = req_valid[e];
        awaiting_first_ready[e] = 0;
      end
      if (req_valid[e] && req_ready[e] && reset_acted && !quiet_window) begin
        request = req_data[e];
        if (ready_seen_low[e]) first_ready_transfers++;
        ready_seen_low[e] = 0;
        message = model.accept(e, request, cycle);
        if (message != "") fail(message);
        accepted_count[e]++;
        accepted_total++;
        if (request.space != counted_space) accepted_other_space++;
        last_accept_cycle[e] = cycle;
        last_accepted[e] = request;
        presenting[e] = 0;
      end else if (req_ready[e]) begin
        ready_seen_low[e] = 0;
      end
    end

    // Responses
    foreach (rsp_valid[e]) begin
      if (rsp_valid[e] && rsp_ready[e] && reset_acted && !quiet_window) begin
        response = rsp_data[e];
        message = model.respond(e, response, cycle, answered);
        if (message != "") fail(message);
        answered_count[e][response.status]++;
        last_response[e] = response;
        last_answered[e] = answered;
        last_response_cycle[e] = cycle;
        if (response.status == STATUS_RETRY && resend_retries) retry_queue[e].push_back(answered);
      end
      rsp_valid_q[e] = rsp_valid[e];
      rsp_ready_q[e] = rsp_ready[e];
      rsp_data_q[e] = rsp_data[e];
    end

    // Walk requests
    if (ptw_req_valid && ptw_req_ready && reset_acted && !quiet_window) begin
      request = ptw_req_data;
      message = model.walk(request, cycle);
      if (message != "") fail(message);
      if (log_walks) begin
        walk_log.push_back(request);
        walk_id_log.push_back(request.tag);
        if (walk_count.exists({request.space, request.vpn})) walk_count[{request.space, request.vpn}]++;
        else walk_count[{request.space, request.vpn}] = 1;
      end

      // A walk taken at the first edge of a reset is dropped too, because ptw_req_ready was driven before it
      if (!reset_request) begin
        walker_queue.push_back('{id: request.tag,
                                 due: cycle + longint'($urandom_range(walker_latency_max, walker_latency_min))});
      end
    end
    ptw_req_valid_q = ptw_req_valid;
    ptw_req_ready_q = ptw_req_ready;
    ptw_req_data_q = ptw_req_data;

    // Fills
    if (ptw_fill_valid && ptw_fill_ready) begin
      fill = ptw_fill_data;
      if (!presenting_injected) begin
        if (model.fill_taken(fill) && fill.fault_code inside {[1:7]}) begin
          fault_log.push_back(model.walk_request[fill.walk_id]);
          fault_id_log.push_back(fill.walk_id);
        end
        fills_taken++;
        last_fill_hclk = hclk_cycle;
      end
      fill_presenting = 0;
      presenting_injected = 0;
    end

    // Invalidates
    if (inv_valid && reset_acted && !quiet_window) begin
      last_invalidate = inv_data;
      invalidates_seen++;
      invalidate_cycle = cycle;
      other_at_invalidate = accepted_other_space;
      fills_at_invalidate = fills_taken;
      message = model.invalidate(inv_data);
      if (message != "") fail(message);
      if (pause_on_invalidate) space_paused[last_invalidate.space] = 1;
      foreach (ack_due[e]) ack_due[e] = cycle + ack_delay_min + longint'($urandom_range(ack_delay_max));
    end
    inv_valid_q = inv_valid;

    ack_next = '0;
    foreach (ack_due[e]) begin
      if (ack_due[e] >= 0 && ack_due[e] <= cycle && !ack_hold[e] && !reset_request) begin
        ack_next[e] = 1;
        ack_due[e] = -1;
      end
      if (ack_extra[e]) begin
        ack_next[e] = 1;
        ack_extra[e] = 0;
      end
    end

    -> mclk_sampled;

    // Drive after the edge
    #(0.2 * mclk_period);

    foreach (req_valid[e]) begin
      if (!mrst_n || engine_hold_edges > 0) begin
        presenting[e] = 0;
        rsp_ready[e] = 0;
        directed[e].delete();
        retry_queue[e].delete();
      end else begin
        if (!presenting[e] && next_request(e, request)) begin
          presenting[e] = 1;
          req_data[e] = request;
        end
        rsp_ready[e] = rsp_ready_percent[e] >= 100 || $urandom_range(99) < rsp_ready_percent[e];
      end
    end

    if (!mrst_n || bist_select_model) begin
      ptw_req_ready = 0;
      fill_presenting = 0;
    end else begin
      ptw_req_ready = walker_ready_percent >= 100 || $urandom_range(99) < walker_ready_percent;
      if (!fill_presenting) begin
        if (injected_fills.size() > 0) begin
          ptw_fill_data = injected_fills.pop_front();
          fill_presenting = 1;
          presenting_injected = 1;
        end else begin
          pick = ready_fill();
          if (pick >= 0) begin
            ptw_fill_data = model.make_fill(walker_queue[pick].id);
            walker_queue.delete(pick);
            fill_presenting = 1;
          end
        end
      end
    end

    foreach (req_valid[e]) req_valid[e] = presenting[e];
    ptw_fill_valid = fill_presenting;
    inv_ack = ack_next;
  end

  // hclk side: AHB response rules and the interrupt in reset
  bit hresp_error_q = 0;
  bit hclk_reset_seen = 0;
  int hclk_low_edges = 0;

  always @(posedge hclk) begin : hclk_side
    hclk_cycle++;
    if (!hresetn) hclk_low_edges++;
    else hclk_low_edges = 0;
    if (hclk_low_edges >= 3) hclk_reset_seen = 1;
    if (hclk_low_edges >= 3 && ahb_irq) fail("ahb_irq high during the hclk reset");
    if (hresetn && hclk_reset_seen) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq})) fail("AHB control output unknown");
      if (ahb_hresp && ahb_hreadyout && !hresp_error_q) fail("AHB ERROR without its first cycle");
      if (hresp_error_q && !(ahb_hresp && ahb_hreadyout)) fail("AHB ERROR first cycle not followed by the second");
      hresp_error_q = ahb_hresp && !ahb_hreadyout;
    end else begin
      hresp_error_q = 0;
    end
    -> hclk_sampled;
  end

  // AHB master
  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_LOST} ahb_result_t;

  int ahb_last_waits = 0;
  longint ahb_end_cycle = 0;
  longint pair_first_end_cycle = 0;
  bit ahb_immediate = 0;

  task automatic ahb_idle();
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_data_phase(output bit [31:0] read_data, output ahb_result_t result);
    int waits = 0;
    result = AHB_LOST;
    read_data = '0;
    forever begin
      @(hclk_sampled);
      if (!hresetn) return;
      if (ahb_hreadyout) break;
      waits++;
      if (waits > 400) begin
        fail("AHB transfer never ends");
        return;
      end
    end
    ahb_end_cycle = cycle;
    ahb_last_waits = waits;
    read_data = ahb_hrdata;
    result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
  endtask

  task automatic ahb_transfer(input bit write, input bit [31:0] address, input bit [31:0] data,
                              input bit [2:0] size, output bit [31:0] read_data, output ahb_result_t result);

    // An immediate transfer puts its address phase on the very next edge
    if (ahb_immediate) ahb_immediate = 0;
    else begin
      @(hclk_sampled);
      #(0.2 * HCLK_PERIOD);
    end
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(hclk_sampled);
    if (!hresetn || !ahb_hreadyout) begin
      ahb_idle();
      result = AHB_LOST;
      read_data = '0;
      return;
    end
    #(0.2 * HCLK_PERIOD);
    ahb_idle();
    ahb_hwdata = data;
    ahb_data_phase(read_data, result);
  endtask

  task automatic ahb_write(input bit [31:0] address, input bit [31:0] data, output ahb_result_t result);
    bit [31:0] unused;
    ahb_transfer(1, address, data, 3'd2, unused, result);
  endtask

  task automatic ahb_read(input bit [31:0] address, output bit [31:0] data, output ahb_result_t result);
    ahb_transfer(0, address, '0, 3'd2, data, result);
  endtask

  task automatic expect_write(input bit [31:0] address, input bit [31:0] data, input ahb_result_t expected,
                              input string what);
    ahb_result_t result;
    ahb_write(address, data, result);
    check(result == expected, $sformatf("%s: write %02h gave %s, expected %s", what, address[7:0], result.name(),
                                        expected.name()));
  endtask

  task automatic expect_read(input bit [31:0] address, input bit [31:0] mask, input bit [31:0] value,
                             input string what);
    ahb_result_t result;
    bit [31:0] data;
    ahb_read(address, data, result);
    check(result == AHB_OKAY, $sformatf("%s: read %02h gave %s", what, address[7:0], result.name()));
    check((data & mask) == value, $sformatf("%s: read %02h gave %h, expected %h under mask %h", what, address[7:0],
                                            data, value, mask));
  endtask

  task automatic read_register(input bit [7:0] offset, output bit [31:0] data);
    ahb_result_t result;
    ahb_read({24'h0, offset}, data, result);
    check(result == AHB_OKAY, $sformatf("read %02h gave %s", offset, result.name()));
  endtask

  // Two writes on consecutive transfers, the second address phase during the first data phase
  task automatic ahb_write_pair(input bit [31:0] first_address, input bit [31:0] first_data,
                                input bit [31:0] second_address, input bit [31:0] second_data,
                                output ahb_result_t first_result, output ahb_result_t second_result);
    bit [31:0] unused;
    @(hclk_sampled);
    #(0.2 * HCLK_PERIOD);
    ahb_hsel = 1;
    ahb_haddr = first_address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1;
    ahb_hsize = 3'd2;
    @(hclk_sampled);
    #(0.2 * HCLK_PERIOD);
    ahb_haddr = second_address;
    ahb_hwdata = first_data;
    ahb_data_phase(unused, first_result);
    pair_first_end_cycle = ahb_end_cycle;
    #(0.2 * HCLK_PERIOD);
    ahb_idle();
    ahb_hwdata = second_data;
    ahb_data_phase(unused, second_result);
  endtask

  // TAP master
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam bit [3:0] IR_BIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS = 4'b1111;
  localparam bit [31:0] IDCODE_VALUE = 32'h17A0_1001;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_to_idle();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_shift_ir(input bit [3:0] instruction, output bit [3:0] captured);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, instruction[i], captured[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  // The BIST select model follows the Update-DR falling edge
  task automatic tap_shift_dr(input int length, input bit [31:0] data_in, output bit [31:0] data_out,
                              input int select_update = -1);
    bit unused;
    data_out = '0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++) tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, unused);
    @(negedge tck);
    if (select_update >= 0) bist_select_model = select_update[0];
    #1;
    tms = 0;
    @(posedge tck);
  endtask

  task automatic tap_reset_async();
    #(0.3 * TCK_PERIOD);
    trst_n = 0;
    bist_select_model = 0;
    tms = 1;
    #(1.7 * TCK_PERIOD);
    trst_n = 1;
  endtask

  task automatic check_idcode(string what);
    bit [3:0] captured;
    bit [31:0] value;
    tap_to_idle();
    tap_shift_dr(32, '0, value);
    check(value == IDCODE_VALUE, $sformatf("%s: IDCODE after reset %h", what, value));
    tap_shift_ir(IR_IDCODE, captured);
    check(captured == 4'b0001, $sformatf("%s: instruction capture %b", what, captured));
    tap_shift_dr(32, '0, value);
    check(value == IDCODE_VALUE, $sformatf("%s: IDCODE %h", what, value));
  endtask

  // Common steps
  task automatic wait_cycles(int count);
    repeat (count) @(mclk_sampled);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(hclk_sampled);
  endtask

  task automatic assert_mrst(int low_cycles);
    @(mclk_sampled);
    #(0.43 * mclk_period);
    mrst_n = 0;
    repeat (low_cycles) @(mclk_sampled);
    #(0.43 * mclk_period);
    mrst_n = 1;
  endtask

  task automatic mclk_reset(int low_cycles);
    assert_mrst(low_cycles);
    wait_cycles(20);
  endtask

  task automatic assert_hresetn(int low_cycles);
    @(hclk_sampled);
    #(0.37 * HCLK_PERIOD);
    ahb_idle();
    hresetn = 0;
    repeat (low_cycles) @(hclk_sampled);
    #(0.37 * HCLK_PERIOD);
    hresetn = 1;
  endtask

  function automatic bit engines_quiet();
    foreach (presenting[e]) begin
      if (presenting[e] || retry_queue[e].size() > 0 || directed[e].size() > 0) return 0;
    end
    return 1;
  endfunction

  task automatic stop_traffic();
    foreach (traffic[e]) traffic[e] = TRAFFIC_IDLE;
  endtask

  // Waits until every request is answered, or until only parked ones are left
  task automatic settle(int limit, bit parked_allowed, string what);
    int stable = 0;
    int last = -1;
    for (int i = 0; i < limit; i++) begin
      wait_cycles(1);
      if (engines_quiet() && model.outstanding == 0 && walker_queue.size() == 0 && !ptw_fill_valid) return;
      if (engines_quiet() && model.outstanding == last) stable++;
      else stable = 0;
      last = model.outstanding;
      if (parked_allowed && stable > 300) return;
    end
    fail($sformatf("%s: %0d requests still unanswered after %0d cycles", what, model.outstanding, limit));
  endtask

  task automatic replay_all(string what);
    model.fix_faults();
    expect_write(REG_REPLAY, 1, AHB_OKAY, what);
    settle(6000, 0, what);
  endtask

  task automatic start_shootdown(bit [SPACE_BITS-1:0] space, string what);
    expect_write(REG_SHOOTDOWN, space, AHB_OKAY, what);
    model.start_shootdown(space, ahb_end_cycle);
  endtask

  task automatic wait_invalidate(int count_before, int limit, string what);
    for (int i = 0; i < limit && invalidates_seen == count_before; i++) wait_cycles(1);
    check(invalidates_seen > count_before, $sformatf("%s: no invalidate within %0d cycles", what, limit));
  endtask

  task automatic wait_done(bit [SPACE_BITS-1:0] space, string what);
    bit [31:0] status;
    int polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[1:0] != 2'b00 && polls < 400);
    check(status[1:0] == 2'b00, $sformatf("%s: BUSY never cleared", what));
    check(status[31:16] == space, $sformatf("%s: LAST_SPACE %04h, expected %04h", what, status[31:16], space));
    expect_read(REG_IRQ_STATUS, 32'h1, 32'h1, {what, " DONE"});
    expect_write(REG_IRQ_STATUS, 32'hF, AHB_OKAY, what);
    model.finish_shootdown();
  endtask

  task automatic shootdown(bit [SPACE_BITS-1:0] space, string what, output longint cycles);
    int count_before = invalidates_seen;
    start_shootdown(space, what);
    wait_invalidate(count_before, 3000, what);
    cycles = invalidate_cycle - model.shootdown_write_cycle;
    wait_done(space, what);
  endtask

  task automatic read_head(output fault_record_t record, output bit [31:0] count);
    bit [31:0] word;
    record = '0;
    read_register(REG_FAULT_COUNT, count);
    for (int i = 0; i < 4; i++) begin
      read_register(REG_FAULT_DATA0 + 8'(4 * i), word);
      record[32 * i +: 32] = word;
    end
  endtask

  function automatic void compare_count(bit [31:0] count, string what);
    check(count[8:0] == model.records.size(), $sformatf("%s: FAULT_COUNT %0d records, expected %0d", what, count[8:0],
                                                        model.records.size()));
    check(count[16] == model.overflow, $sformatf("%s: OVERFLOW flag %b", what, count[16]));
    check(count[24] == model.head_cancelled(), $sformatf("%s: HEAD_CANCELLED %b, expected %b", what, count[24],
                                                         model.head_cancelled()));
  endfunction

  task automatic check_count(string what);
    bit [31:0] count;
    read_register(REG_FAULT_COUNT, count);
    compare_count(count, what);
  endtask

  task automatic check_head(string what);
    fault_record_t record;
    bit [31:0] count;
    string message;
    read_head(record, count);
    compare_count(count, what);
    if (model.records.size() > 0) begin
      message = model.check_record(record);
      if (message != "") fail({what, ": ", message});
    end else begin
      check(record == '0, $sformatf("%s: fault data %h with no record", what, record));
    end
  endtask

  // FAULT and OVERFLOW can reach IRQ_STATUS up to 24 hclk cycles after the fill
  task automatic wait_fault_status();
    while (hclk_cycle <= last_fill_hclk + 24) wait_hclk(1);
  endtask

  task automatic pop_head(string what);
    expect_write(REG_FAULT_POP, 1, AHB_OKAY, what);
    model.pop_record();
  endtask

  task automatic pop_all(string what);
    while (model.records.size() > 0) pop_head(what);
  endtask

  function automatic request_t make_request(bit [SPACE_BITS-1:0] space, bit [VPN_BITS-1:0] vpn,
                                            bit [ACCESS_BITS-1:0] access, bit [7:0] tag);
    request_t request;
    request.space = space;
    request.vpn = vpn;
    request.access = access;
    request.tag = tag;
    return request;
  endfunction

  task automatic send(int engine, request_t request);
    directed[engine].push_back(request);
  endtask

  // Sends one request and waits for its response
  task automatic lookup(int engine, request_t request, output response_t response, input int limit = 400);
    int count_before = answered_count[engine][0] + answered_count[engine][1] + answered_count[engine][2] +
                 answered_count[engine][3];
    send(engine, request);
    for (int i = 0; i < limit; i++) begin
      wait_cycles(1);
      if (answered_count[engine][0] + answered_count[engine][1] + answered_count[engine][2] +
          answered_count[engine][3] > count_before && last_response[engine].tag == request.tag) break;
    end
    response = last_response[engine];
    check(last_response[engine].tag == request.tag && last_response_cycle[engine] > last_accept_cycle[engine],
          $sformatf("engine %0d tag %02h: no response within %0d cycles", engine, request.tag, limit));
  endtask

  task automatic expect_lookup(int engine, request_t request, status_t status, string what);
    response_t response;
    lookup(engine, request, response);
    check(response.status == status, $sformatf("%s: status %0d, expected %0d", what, response.status, status));
  endtask

  function automatic int walks_for(bit [SPACE_BITS-1:0] space, bit [VPN_BITS-1:0] vpn);
    int count = 0;
    if (walk_count.exists({space, vpn})) count = walk_count[{space, vpn}];
    return count;
  endfunction

  function automatic bit [VPN_BITS-1:0] page_in_set(int bank, int set, int page);
    return {VPN_BITS'(page), 8'(set), 2'(bank)};
  endfunction

  // Lookups sent back to back on one engine, each answered ok after a walk or without one
  task automatic probe(int engine, bit [SPACE_BITS-1:0] space, bit [VPN_BITS-1:0] vpn [], bit [ACCESS_BITS-1:0] access,
                       bit walk_expected [], string what);
    int walks [];
    bit [7:0] tag;
    int ok_before = answered_count[engine][STATUS_OK];
    walks = new[vpn.size()];
    foreach (vpn[i]) begin
      walks[i] = walks_for(space, vpn[i]);
      void'(take_tag(engine, tag));
      send(engine, make_request(space, vpn[i], access, tag));
    end
    settle(1000, 0, what);
    check(answered_count[engine][STATUS_OK] == ok_before + vpn.size(), $sformatf("%s: not every lookup answered ok", what));
    foreach (vpn[i]) begin
      if (walk_expected[i]) check(walks_for(space, vpn[i]) == walks[i] + 1, $sformatf("%s: page %h hit, expected a walk",
                                                                                     what, vpn[i]));
      else check(walks_for(space, vpn[i]) == walks[i], $sformatf("%s: page %h walked, expected a hit", what, vpn[i]));
    end
  endtask

  // One lookup in every set of every bank, page `regular` except in `special_set`, four engines per bank.
  // The sets go in groups of 32, so that the misses of a group never use up the walk slots.
  task automatic sweep(bit [SPACE_BITS-1:0] space, int regular, int special_set, int special, bit walk_expected,
                       bit special_walk_expected, string what);
    bit [VPN_BITS-1:0] vpn;
    int walks [BANKS][SETS];
    int status_before;
    bit [7:0] tag;
    status_before = 0;
    foreach (answered_count[e]) status_before += answered_count[e][STATUS_OK];
    for (int set = 0; set < SETS; set++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        vpn = page_in_set(bank, set, set == special_set ? special : regular);
        walks[bank][set] = walks_for(space, vpn);
        void'(take_tag(bank + BANKS * (set % 4), tag));
        send(bank + BANKS * (set % 4), make_request(space, vpn, 3'b000, tag));
      end
      if (set % 32 == 31) settle(2000, 0, what);
    end
    foreach (answered_count[e]) status_before -= answered_count[e][STATUS_OK];
    check(status_before == -BANKS * SETS, $sformatf("%s: %0d lookups not answered ok", what, BANKS * SETS + status_before));
    for (int set = 0; set < SETS; set++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        vpn = page_in_set(bank, set, set == special_set ? special : regular);
        if ((set == special_set ? special_walk_expected : walk_expected) != (walks_for(space, vpn) > walks[bank][set])) begin
          fail($sformatf("%s: bank %0d set %02h page %0d %s", what, bank, set, set == special_set ? special : regular,
                         walks_for(space, vpn) > walks[bank][set] ? "walked, expected a hit" : "hit, expected a walk"));
        end
      end
    end
  endtask

  // Replacement of the less recently used entry in every set, and permission misses in every bank
  task automatic check_replacement();
    bit [SPACE_BITS-1:0] space = 16'h0055;
    bit [VPN_BITS-1:0] p, q;
    int engine;
    string what;

    // Pages 1 and 2 everywhere and page 1 hit, then page 2 of set 0 is the last hit of each bank
    sweep(space, 1, -1, 0, 1, 1, "replacement, first page");
    sweep(space, 2, -1, 0, 1, 1, "replacement, second page");
    sweep(space, 1, -1, 0, 0, 0, "replacement, hit");
    for (int bank = 0; bank < BANKS; bank++) probe(bank, space, '{page_in_set(bank, 0, 2)}, 3'b000, '{0}, "last hit");
    sweep(space, 3, -1, 0, 1, 1, "replacement, third page");
    sweep(space, 1, 0, 2, 0, 0, "replacement, recently hit page kept");
    sweep(space, 2, 0, 1, 1, 1, "replacement, older page replaced");

    // The same with the ways swapped, and page 1 of set 1 as the last hit
    sweep(space, 1, -1, 0, 0, 0, "replacement, hit on the older page");
    sweep(space, 2, -1, 0, 0, 0, "replacement, hit on the newer page");
    for (int bank = 0; bank < BANKS; bank++) probe(bank, space, '{page_in_set(bank, 1, 1)}, 3'b000, '{0}, "last hit");
    sweep(space, 3, -1, 0, 1, 1, "replacement, third page again");
    sweep(space, 2, 1, 1, 0, 0, "replacement, recently hit page kept again");
    sweep(space, 1, 1, 2, 1, 1, "replacement, older page replaced again");

    // A write to a read-only page removes that entry alone
    for (int bank = 0; bank < BANKS; bank++) begin
      engine = (3 * bank + 1) % ENGINES;
      what = $sformatf("bank %0d permission miss", bank);
      p = page_in_set(bank, 8'h42 + 8 * bank, 4);
      q = page_in_set(bank, 8'h42 + 8 * bank, 5);
      model.set_page(space, p, 28'h0555_000 + 28'(bank), 2'b00, 0);
      probe(engine, space, '{p}, 3'b000, '{1}, what);
      probe(engine, space, '{q}, 3'b000, '{1}, what);
      model.set_page(space, p, 28'h0555_000 + 28'(bank), 2'b01, 0);
      probe(engine, space, '{p}, 3'b001, '{1}, what);
      probe(engine, space, '{q}, 3'b000, '{0}, {what, ", other page of the set"});
      probe(engine, space, '{p}, 3'b001, '{0}, {what, ", upgraded page"});
    end
  endtask

  task automatic set_stream(int engine, bit [SPACE_BITS-1:0] space, bit [VPN_BITS-1:0] base, int length,
                            traffic_t kind = TRAFFIC_STREAM);
    traffic_space[engine] = space;
    traffic_base[engine] = base;
    traffic_length[engine] = length;
    traffic_position[engine] = 0;
    traffic_access[engine] = '0;
    traffic_budget[engine] = -1;
    traffic[engine] = kind;
  endtask

  task automatic print_figure(string name, real value, bit integer_value = 0);
    if (integer_value) $display("FIGURE %s %0d", name, longint'(value));
    else $display("FIGURE %s %0.3f", name, value);
  endtask

  // Throughput, sweep time and sweep throughput
  task automatic test_workload();
    longint start_count;
    longint start_walks;
    longint sweep_cycles;
    longint other_at_write;
    longint fills_at_write;
    int count_before;
    bit [31:0] value;

    // Warm every engine's 64 pages
    foreach (traffic[e]) set_stream(e, 16'h0100 + 16'(e), VPN_BITS'(e * 64), 64);
    for (int i = 0; i < 40; i++) begin
      start_walks = model.walks_seen;
      wait_cycles(200);
      if (i > 3 && model.walks_seen == start_walks) break;
    end
    check(model.walks_seen >= 1024, $sformatf("warm-up walked only %0d times", model.walks_seen));

    // Steady state with consecutive pages
    start_count = accepted_total;
    wait_cycles(4000);
    print_figure("lookups_per_cycle", real'(accepted_total - start_count) / 4000.0);

    // Random banks inside the warm pages
    foreach (traffic[e]) traffic[e] = TRAFFIC_RANDOM;
    wait_cycles(100);
    start_count = accepted_total;
    wait_cycles(2000);
    print_figure("lookups_per_cycle_random_banks", real'(accepted_total - start_count) / 2000.0);

    // Misses, fills and faults on half the ports, hits on the rest
    foreach (traffic[e]) traffic[e] = TRAFFIC_STREAM;
    for (int e = 8; e < ENGINES; e++) begin
      set_stream(e, 16'h0200 + 16'(e), VPN_BITS'(45'h10000 + e * 4096), 4096);
      if (e >= 12) model.faulty_space[16'h0200 + 16'(e)] = 1;
    end
    traffic[0] = TRAFFIC_IDLE;
    expect_write(REG_IRQ_ENABLE, 32'hF, AHB_OKAY, "workload");
    wait_cycles(400);

    // Shootdown of engine 0's space while the others run
    counted_space = 16'h0100;
    space_paused[16'h0100] = 1;
    count_before = invalidates_seen;
    start_shootdown(16'h0100, "workload shootdown");
    other_at_write = accepted_other_space;
    fills_at_write = fills_taken;
    wait_invalidate(count_before, 3000, "workload shootdown");
    sweep_cycles = invalidate_cycle - model.shootdown_write_cycle;
    print_figure("sweep_cycles", real'(sweep_cycles), 1);
    print_figure("sweep_lookups_per_cycle", real'(other_at_invalidate - other_at_write) / real'(sweep_cycles));
    $display("INFO fills taken during the sweep: %0d in %0d cycles", fills_at_invalidate - fills_at_write, sweep_cycles);
    check(fills_at_invalidate - fills_at_write > 100, "too few fills during the sweep");
    wait_done(16'h0100, "workload shootdown");
    counted_space = '1;
    space_paused.delete();

    // The shot-down pages must walk again
    set_stream(0, 16'h0100, '0, 64);
    wait_cycles(1500);
    stop_traffic();
    settle(8000, 1, "workload drain");
    read_register(REG_FAULT_COUNT, value);
    check(value[8:0] > 0, "workload wrote no fault record");
    replay_all("workload replay");
  endtask

  // Hit latency without contention, and the permission rules
  task automatic test_latency();
    request_t request;
    response_t response;
    longint latency;
    int engine;
    int walks;

    log_walks = 1;
    check_replacement();
    for (int b = 0; b < BANKS; b++) begin
      engine = (b * 5) % ENGINES;
      request = make_request(16'h0033, VPN_BITS'(45'h1230 + b), 3'b000, 8'(b));
      expect_lookup(engine, request, STATUS_OK, "latency fill");
      wait_cycles(20);
      request.tag = 8'(b + 16);
      expect_lookup(engine, request, STATUS_OK, "latency hit");
      latency = last_response_cycle[engine] - last_accept_cycle[engine];
      if (b == 0) print_figure("hit_latency_cycles", real'(latency), 1);
      check(latency == 6, $sformatf("bank %0d hit latency %0d cycles, specified 6", b, latency));
      check(walks_for(16'h0033, request.vpn) == 1, $sformatf("bank %0d hit walked", b));
    end

    // Hit without the needed permission
    model.set_page(16'h0044, 45'h777, 28'h0ABCDE, 2'b00, 0);
    expect_lookup(5, make_request(16'h0044, 45'h777, 3'b000, 8'h40), STATUS_OK, "read of a read-only page");
    model.set_page(16'h0044, 45'h777, 28'h0ABCDE, 2'b01, 0);
    walks = walks_for(16'h0044, 45'h777);
    lookup(5, make_request(16'h0044, 45'h777, 3'b001, 8'h41), response);
    check(walks_for(16'h0044, 45'h777) == walks + 1, "write hit on a read-only entry did not walk");
    check(response.status == STATUS_OK && response.perm == 2'b01, "write after the upgrade not answered writable");
    lookup(5, make_request(16'h0044, 45'h777, 3'b001, 8'h42), response);
    check(walks_for(16'h0044, 45'h777) == walks + 1, "write hit on a writable entry walked");
    check(last_response_cycle[5] - last_accept_cycle[5] == 6, "write hit latency");
    lookup(5, make_request(16'h0044, 45'h777, 3'b010, 8'h43), response);
    check(walks_for(16'h0044, 45'h777) == walks + 2, "execute hit without execute permission did not walk");
    check(response.status == STATUS_OK && response.perm == 2'b01, "execute fill not answered with its perm");
    lookup(5, make_request(16'h0044, 45'h777, 3'b010, 8'h44), response);
    check(walks_for(16'h0044, 45'h777) == walks + 3, "second execute hit without permission did not walk");

    // Responses held by the engine
    rsp_ready_percent[3] = 30;
    rsp_ready_percent[4] = 10;
    set_stream(3, 16'h0033, 45'h1230, 4);
    set_stream(4, 16'h0033, 45'h1230, 4);
    wait_cycles(600);
    stop_traffic();
    settle(2000, 0, "latency backpressure");
  endtask

  // mclk reset alone: traffic, shootdown, late fills, idle banks, counters
  task automatic test_mclk_reset();
    fill_t late_fill;
    bit found = 0;
    bit [31:0] value;
    ahb_result_t result;
    int count_before;
    longint cycles;
    int walks;

    log_walks = 1;
    walker_latency_min = 40;
    walker_latency_max = 200;
    foreach (traffic[e]) set_stream(e, 16'h0300 + 16'(e % 4), VPN_BITS'(e * 256), 256);
    wait_cycles(500);
    injected_fills.push_back('{walk_id: 8'h00, space: 16'hDEAD, vpn: 45'h1, default: '0});
    wait_cycles(100);
    read_register(REG_DROP_COUNT, value);
    check(value[15:0] == 1, $sformatf("DROP_COUNT before the reset %h", value));

    // A walk still held by the walker when the reset comes
    foreach (walker_queue[i]) begin
      if (!found) begin
        late_fill = model.make_fill(walker_queue[i].id);
        found = 1;
      end
    end
    check(found, "no walk outstanding at the reset");

    // Reset in mid-traffic, then requests waiting for the first ready cycle
    assert_mrst(12);
    wait_cycles(6);
    foreach (directed[e]) send(e, make_request(16'h0310, VPN_BITS'(45'h4000 + e), 3'b000, 8'h10));
    wait_cycles(40);
    foreach (ready_rise_transfer[e]) begin
      check(ready_rise_transfer[e], $sformatf("engine %0d request not taken in the first ready cycle", e));
    end
    stop_traffic();
    settle(3000, 0, "after the mclk reset");

    // Counters start again from zero
    read_register(REG_DROP_COUNT, value);
    check(value == 0, $sformatf("DROP_COUNT after the reset %h", value));
    read_register(REG_FAULT_COUNT, value);
    check(value == 0, $sformatf("FAULT_COUNT after the reset %h", value));
    read_register(REG_ECC_COUNT, value);
    check(value == 0, $sformatf("ECC_COUNT after the reset %h", value));

    // Late fill and a fill for the wrong page are dropped and counted
    injected_fills.push_back(late_fill);
    walker_latency_min = 150;
    walker_latency_max = 150;
    send(2, make_request(16'h0311, 45'h5000, 3'b000, 8'h20));
    wait_cycles(60);
    check(model.walks_outstanding == 1, "expected exactly one walk outstanding");
    foreach (model.walk_busy[id]) begin
      if (model.walk_busy[id]) injected_fills.push_back('{walk_id: 8'(id), space: 16'h0311, vpn: 45'h5001, default: '0});
    end
    settle(1000, 0, "late fill");
    check(last_response[2].status == STATUS_OK, "request beside the late fill not answered ok");
    read_register(REG_DROP_COUNT, value);
    check(value[15:0] == 2, $sformatf("dropped fills %0d, expected 2", value[15:0]));
    walker_latency_min = 8;
    walker_latency_max = 40;

    // Reset during a shootdown aborts it
    shootdown(16'h0300, "first shootdown", cycles);
    check(last_invalidate.sequence_number == 0, "first invalidate sequence number");
    foreach (traffic[e]) set_stream(e, 16'h0300 + 16'(e % 4), VPN_BITS'(e * 256), 256);
    space_paused[16'h0301] = 1;
    space_paused[16'h0302] = 1;
    wait_cycles(300);
    count_before = invalidates_seen;
    start_shootdown(16'h0301, "aborted shootdown");
    wait_cycles(100);
    fork
      assert_mrst(60);
      begin
        wait_hclk(6);
        expect_read(REG_STATUS, 32'h4, 32'h0, "MCLK_READY during the reset");
        ahb_read(REG_FAULT_COUNT, value, result);
        check(result == AHB_ERROR, "mclk register read during the reset did not end with ERROR");
        expect_write(REG_SHOOTDOWN, 16'h0302, AHB_ERROR, "shootdown write during the mclk reset");
      end
    join
    wait_cycles(20);
    check(invalidates_seen == count_before, "aborted shootdown sent an invalidate");
    expect_read(REG_STATUS, 32'hFFFF_0007, 32'h0301_0004, "STATUS after the abort");
    expect_read(REG_IRQ_STATUS, 32'h2, 32'h2, "ABORTED after the abort");
    expect_write(REG_IRQ_STATUS, 32'hF, AHB_OKAY, "clear ABORTED");
    shootdown(16'h0301, "shootdown after the abort", cycles);
    check(last_invalidate.sequence_number == 0, "invalidate sequence number not restarted by the reset");
    shootdown(16'h0302, "next shootdown", cycles);
    check(last_invalidate.sequence_number == 1, "second invalidate sequence number");
    space_paused.delete();
    stop_traffic();
    settle(3000, 0, "after the aborted shootdown");

    // Reset with three idle banks, then their old entries must walk
    for (int b = 1; b < BANKS; b++) expect_lookup(2, make_request(16'h0320, VPN_BITS'(45'h80 + b), 3'b000, 8'(b)),
                                                  STATUS_OK, "idle bank fill");
    set_stream(0, 16'h0320, 45'h100, 64);
    traffic_length[0] = 1;
    wait_cycles(300);
    stop_traffic();
    settle(500, 0, "bank 0 traffic");
    assert_mrst(3);
    wait_cycles(25);
    for (int b = 1; b < BANKS; b++) begin
      walks = walks_for(16'h0320, VPN_BITS'(45'h80 + b));
      expect_lookup(2, make_request(16'h0320, VPN_BITS'(45'h80 + b), 3'b000, 8'(b + 8)), STATUS_OK, "idle bank lookup");
      check(walks_for(16'h0320, VPN_BITS'(45'h80 + b)) == walks + 1,
            $sformatf("bank %0d entry survived the mclk reset", b));
    end

    // Two-cycle pulses during waiting register reads
    for (int delay = 0; delay < 6; delay++) begin
      fork
        begin
          ahb_read(REG_FAULT_COUNT, value, result);
          check(result != AHB_LOST, "register read lost during a short mclk reset");
          if (ahb_end_cycle > pulse_cycle + 12) begin
            check(result == AHB_ERROR, $sformatf("read cut by a 2-cycle mclk reset ended %s", result.name()));
          end
        end
        begin
          wait_hclk(2 + delay / 2);
          #(0.6 * delay);
          pulse_cycle = cycle;
          assert_mrst(2);
        end
      join
      wait_cycles(30);
    end

    check_stale_ways();
  endtask

  // An mclk reset leaves the SRAM words in place, so a fill into way 0 must not bring back the old
  // entry of way 1, in any set
  task automatic check_stale_ways();
    bit [SPACE_BITS-1:0] space = 16'h0330;
    assert_mrst(3);
    wait_cycles(25);
    sweep(space, 1, -1, 0, 1, 1, "stale ways, first page");
    sweep(space, 2, -1, 0, 1, 1, "stale ways, second page");
    assert_mrst(3);
    wait_cycles(25);
    sweep(space, 3, -1, 0, 1, 1, "stale ways, fill after the reset");
    sweep(space, 2, -1, 0, 1, 1, "stale ways, second page after the reset");
  endtask

  // hclk and TAP resets alone
  task automatic test_hclk_tap_reset();
    longint start_count;
    bit [31:0] value;
    ahb_result_t result;
    int count_before;
    longint cycles;
    bit [31:0] captured;

    foreach (traffic[e]) set_stream(e, 16'h0400 + 16'(e % 4), VPN_BITS'(e * 128), 128);
    wait_cycles(400);

    // hclk reset in mid-traffic, then an access in its first cycle
    expect_write(REG_IRQ_ENABLE, 32'h1, AHB_OKAY, "IRQ_ENABLE");
    space_paused[16'h0403] = 1;
    wait_cycles(50);
    shootdown(16'h0403, "shootdown before the hclk reset", cycles);
    expect_write(REG_IRQ_ENABLE, 32'h1, AHB_OKAY, "IRQ_ENABLE");
    count_before = invalidates_seen;
    start_shootdown(16'h0403, "shootdown left with DONE set");
    wait_invalidate(count_before, 3000, "shootdown left with DONE set");
    for (int i = 0; i < 400 && !ahb_irq; i++) wait_hclk(1);
    check(ahb_irq, "DONE interrupt not raised");
    model.finish_shootdown();
    space_paused.delete();
    start_count = accepted_total;
    assert_hresetn(6);
    ahb_immediate = 1;
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "first access after the hclk reset");
    check(accepted_total > start_count + 20, "traffic stalled during the hclk reset");
    expect_read(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after the hclk reset");
    expect_read(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS after the hclk reset");
    wait_hclk(8);
    expect_read(REG_STATUS, 32'h7, 32'h4, "STATUS after the hclk reset");

    // hclk reset while a shootdown waits for its acknowledgments
    foreach (ack_hold[e]) ack_hold[e] = 1;
    space_paused[16'h0402] = 1;
    wait_cycles(50);
    count_before = invalidates_seen;
    start_shootdown(16'h0402, "shootdown across the hclk reset");
    wait_invalidate(count_before, 3000, "shootdown across the hclk reset");
    assert_hresetn(4);
    ahb_immediate = 1;
    expect_write(REG_SHOOTDOWN, 16'h0401, AHB_ERROR, "shootdown write in the first cycle after the hclk reset");
    wait_hclk(8);
    expect_read(REG_STATUS, 32'h3, 32'h1, "BUSY reloaded after the hclk reset");
    expect_write(REG_SHOOTDOWN, 16'h0401, AHB_ERROR, "shootdown write while the reloaded BUSY is set");
    foreach (ack_hold[e]) ack_hold[e] = 0;
    wait_done(16'h0402, "shootdown across the hclk reset");
    check(invalidates_seen == count_before + 1, "shootdown across the hclk reset invalidated more than once");

    // hclk reset during the sweep
    count_before = invalidates_seen;
    start_shootdown(16'h0402, "shootdown with an early hclk reset");
    wait_cycles(40);
    assert_hresetn(3);
    wait_done(16'h0402, "shootdown with an early hclk reset");
    check(invalidates_seen == count_before + 1, "early hclk reset changed the number of invalidates");
    space_paused.delete();

    // hclk reset during a waiting mclk register read
    fork
      begin
        ahb_read(REG_FAULT_COUNT, value, result);
        check(result == AHB_LOST, "read across the hclk reset was not lost");
      end
      begin
        wait_hclk(3);
        assert_hresetn(3);
      end
    join
    ahb_immediate = 1;
    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the lost read");
    expect_read(REG_FAULT_COUNT, 32'h0, 32'h0, "mclk register after the lost read");

    // TAP reset in the middle of a shift, then an access
    trst_n = 1;
    fork
      begin
        tap_to_idle();
        tap_shift_dr(32, '0, captured);
      end
      begin
        #(12.5 * TCK_PERIOD);
        tap_reset_async();
      end
    join
    check_idcode("after the TAP reset");

    // TAP reset with tck stopped releases the BIST hold
    start_count = accepted_total;
    tap_shift_ir(IR_BIST_CONTROL, captured[3:0]);
    tap_shift_dr(1, 1, captured, 1);
    wait_cycles(300);
    tck_running = 0;
    #(3 * TCK_PERIOD);
    tap_reset_async();
    #(3 * TCK_PERIOD);
    tck_running = 1;
    wait_cycles(40);
    start_count = accepted_total;
    wait_cycles(200);
    check(accepted_total > start_count + 100, "traffic did not resume after the TAP reset");
    check_idcode("after the TAP reset with tck stopped");
    stop_traffic();
    settle(3000, 0, "hclk and TAP resets");
  endtask

  // Register map, wait states and every ERROR case
  task automatic test_registers();
    bit [31:0] value;
    ahb_result_t result;
    longint cycles;
    bit [7:0] unmapped [4] = '{8'h3C, 8'h40, 8'h80, 8'hFC};
    bit [7:0] read_only [9] = '{REG_ID, REG_STATUS, REG_FAULT_COUNT, REG_FAULT_DATA0, REG_FAULT_DATA1,
                                REG_FAULT_DATA2, REG_FAULT_DATA3, REG_ECC_COUNT, REG_DROP_COUNT};

    expect_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_read(32'hABCD_EF00, 32'hFFFF_FFFF, ID_VALUE, "ID with upper address bits");
    expect_read(REG_STATUS, 32'h7, 32'h4, "STATUS idle");
    expect_write(REG_IRQ_ENABLE, 32'h5, AHB_OKAY, "IRQ_ENABLE");
    expect_read(REG_IRQ_ENABLE, 32'hF, 32'h5, "IRQ_ENABLE");
    expect_write(REG_IRQ_ENABLE, 32'h0, AHB_OKAY, "IRQ_ENABLE");
    expect_read(REG_IRQ_STATUS, 32'hF, 32'h0, "IRQ_STATUS idle");
    ecc_injected = 1;
    expect_write(REG_ECC_INJECT, 32'h0002_4A05, AHB_OKAY, "ECC_INJECT");
    expect_read(REG_ECC_INJECT, 32'h0003_7F7F, 32'h0002_4A05, "ECC_INJECT");
    expect_read(REG_REPLAY, 32'hFFFF_FFFF, 32'h0, "REPLAY");
    expect_read(REG_FAULT_POP, 32'hFFFF_FFFF, 32'h0, "FAULT_POP");

    // mclk registers insert wait states
    read_register(REG_FAULT_COUNT, value);
    check(ahb_last_waits >= 1 && ahb_last_waits <= 40, $sformatf("FAULT_COUNT read with %0d wait states", ahb_last_waits));
    read_register(REG_ID, value);
    check(ahb_last_waits == 0, "local register read with wait states");

    // SHOOTDOWN reads back the last space written
    shootdown(16'h0ABC, "register shootdown", cycles);
    expect_read(REG_SHOOTDOWN, 32'hFFFF, 32'h0ABC, "SHOOTDOWN read");

    // ERROR cases
    foreach (unmapped[i]) begin
      ahb_read({24'h0, unmapped[i]}, value, result);
      check(result == AHB_ERROR, $sformatf("read of unmapped %02h gave %s", unmapped[i], result.name()));
      expect_write({24'h0, unmapped[i]}, 32'h1, AHB_ERROR, "write of an unmapped offset");
    end
    foreach (read_only[i]) expect_write({24'h0, read_only[i]}, 32'hFFFF_FFFF, AHB_ERROR, "write of a read-only register");
    expect_read(REG_FAULT_COUNT, 32'hFFFF_FFFF, 32'h0, "FAULT_COUNT after the refused write");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_transfer(0, REG_ID, '0, 3'(size), value, result);
      check(result == AHB_ERROR, $sformatf("read of size %0d gave %s", size, result.name()));
    end
    ahb_transfer(1, REG_IRQ_ENABLE, 32'hF, 3'd1, value, result);
    check(result == AHB_ERROR, "halfword write gave OKAY");
    ahb_transfer(1, REG_SHOOTDOWN, 32'h0123, 3'd0, value, result);
    check(result == AHB_ERROR, "byte write to SHOOTDOWN gave OKAY");
    for (int offset = 1; offset < 4; offset++) begin
      ahb_read(32'(offset), value, result);
      check(result == AHB_ERROR, $sformatf("unaligned read at %0d gave %s", offset, result.name()));
    end
    expect_write(32'(REG_IRQ_ENABLE) + 2, 32'hF, AHB_ERROR, "unaligned write");
    expect_write(32'(REG_SHOOTDOWN) + 1, 32'h0123, AHB_ERROR, "unaligned SHOOTDOWN write");
    expect_read(REG_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after refused writes");
    expect_read(REG_STATUS, 32'h7, 32'h4, "STATUS after refused SHOOTDOWN writes");
    expect_read(REG_SHOOTDOWN, 32'hFFFF, 32'h0ABC, "SHOOTDOWN after refused writes");

    // IDLE and BUSY transfers get a zero-wait OKAY
    for (int kind = 0; kind < 2; kind++) begin
      @(hclk_sampled);
      #(0.2 * HCLK_PERIOD);
      ahb_hsel = 1;
      ahb_haddr = REG_FAULT_COUNT;
      ahb_htrans = 2'(kind);
      @(hclk_sampled);
      #(0.2 * HCLK_PERIOD);
      ahb_idle();
      @(hclk_sampled);
      check(ahb_hreadyout && !ahb_hresp, $sformatf("htrans %0d not answered with a zero-wait OKAY", kind));
    end

    // A burst is a series of single reads
    @(hclk_sampled);
    #(0.2 * HCLK_PERIOD);
    ahb_hsel = 1;
    ahb_hburst = 3'd3;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_ID;
    for (int beat = 1; beat <= 4; beat++) begin
      do @(hclk_sampled); while (!ahb_hreadyout);
      if (beat > 1) begin
        if (beat == 2) check(ahb_hrdata == ID_VALUE && !ahb_hresp, "burst beat 1");
        if (beat == 3) check(ahb_hrdata[2:0] == 3'b100 && !ahb_hresp, "burst beat 2");
        if (beat == 4) check(ahb_hrdata[3:0] == 4'b0000 && !ahb_hresp, "burst beat 3");
      end
      #(0.2 * HCLK_PERIOD);
      if (beat < 4) begin
        ahb_htrans = 2'b11;
        ahb_haddr = 32'(4 * beat);
      end else begin
        ahb_idle();
      end
    end
    do @(hclk_sampled); while (!ahb_hreadyout);
    check(!ahb_hresp && ahb_hrdata[3:0] == 4'b0000, "burst beat 4");
    ahb_hburst = 3'd0;

    // Acknowledgments with no shootdown, and fills with no walk
    ack_extra[3] = 1;
    wait_cycles(3);
    ack_extra[9] = 1;
    ack_extra[3] = 1;
    injected_fills.push_back('{walk_id: 8'h07, space: 16'h0001, vpn: 45'h2, default: '0});
    injected_fills.push_back('{walk_id: 8'hFF, space: 16'h0001, vpn: 45'h3, default: '0});
    wait_cycles(20);
    expect_read(REG_DROP_COUNT, 32'hFFFF_FFFF, 32'h0003_0002, "DROP_COUNT");
  endtask

  // Faults, records, replay order, overflow
  task automatic test_faults();
    bit [31:0] value;
    int first_walks;
    int position;
    bit [7:0] replay_ids [$];

    log_walks = 1;
    walker_in_order = 1;
    walker_latency_min = 20;
    walker_latency_max = 20;
    expect_write(REG_IRQ_ENABLE, 32'hC, AHB_OKAY, "IRQ_ENABLE");

    // Replayable, fatal and good fills on one engine
    model.set_page(16'h0500, 45'h100, 28'h1, 2'b01, 4'd1);
    model.set_page(16'h0500, 45'h104, 28'h2, 2'b01, 4'd3);
    model.set_page(16'h0500, 45'h108, 28'h3, 2'b01, 4'd9);
    model.set_page(16'h0500, 45'h10C, 28'h4, 2'b01, 4'd0);
    send(2, make_request(16'h0500, 45'h100, 3'b001, 8'h01));
    send(2, make_request(16'h0500, 45'h104, 3'b000, 8'h02));
    send(2, make_request(16'h0500, 45'h108, 3'b010, 8'h03));
    send(2, make_request(16'h0500, 45'h10C, 3'b000, 8'h04));
    settle(600, 1, "first faults");
    check(model.outstanding == 2, $sformatf("%0d requests parked, expected 2", model.outstanding));
    check(answered_count[2][STATUS_FAULT] == 1 && answered_count[2][STATUS_OK] == 1, "fatal or good fill answer");
    wait_fault_status();
    check(ahb_irq, "FAULT interrupt not raised");
    expect_read(REG_IRQ_STATUS, 32'hF, 32'h4, "FAULT status");
    check_head("first record");
    check_head("head unchanged by reading");
    pop_head("first pop");
    check_head("second record");

    // Replay in fault order per engine, ahead of the engine's new request
    for (int i = 0; i < 4; i++) model.set_page(16'h0501, VPN_BITS'(45'h200 + 4 * i), 28'h10 + 28'(i), 2'b01, 4'd2);
    for (int i = 0; i < 4; i++) send(3, make_request(16'h0501, VPN_BITS'(45'h200 + 4 * i), 3'b000, 8'(16 + i)));
    settle(600, 1, "list faults");
    check(model.outstanding == 6, $sformatf("%0d requests parked, expected 6", model.outstanding));
    replay_ids.delete();
    foreach (walk_log[i]) if (walk_log[i].space == 16'h0501) replay_ids.push_back(walk_id_log[i]);
    model.fix_faults();
    first_walks = walk_log.size();
    expect_write(REG_REPLAY, 1, AHB_OKAY, "replay");
    send(3, make_request(16'h0501, 45'h210, 3'b000, 8'h30));
    settle(2000, 0, "replay");
    position = 0;
    for (int i = first_walks; i < walk_log.size(); i++) begin
      if (walk_log[i].space != 16'h0501) continue;
      if (position < 4) begin
        check(walk_log[i].vpn == VPN_BITS'(45'h200 + 4 * position), $sformatf("replay walk %0d out of list order", position));
        check(walk_id_log[i] == replay_ids[position], $sformatf("replay walk %0d took a new walk ID", position));
      end else begin
        check(walk_log[i].vpn == 45'h210, "new request walked before the replayed ones");
      end
      position++;
    end
    check(position == 5, $sformatf("%0d walks after the replay, expected 5", position));
    pop_all("after replay");
    wait_fault_status();
    expect_write(REG_IRQ_STATUS, 32'hF, AHB_OKAY, "clear FAULT");

    // A second replayable fault parks the request again with a new record
    model.set_page(16'h0502, 45'h300, 28'h20, 2'b01, 4'd5);
    send(6, make_request(16'h0502, 45'h300, 3'b000, 8'h50));
    settle(600, 1, "fault before replay");
    expect_write(REG_REPLAY, 1, AHB_OKAY, "replay into the same fault");
    settle(600, 1, "second fault");
    check(model.outstanding == 1, "request not parked again");
    check_head("record of the first fault");
    pop_head("pop");
    check_head("record of the second fault");
    pop_head("pop");

    // Fault record of a shot-down space
    model.set_page(16'h0503, 45'h400, 28'h30, 2'b01, 4'd7);
    send(7, make_request(16'h0503, 45'h400, 3'b000, 8'h60));
    settle(600, 1, "fault to cancel");
    check_head("record before the shootdown");
    shootdown_quick(16'h0503, "shootdown of a faulted space");
    check(answered_count[7][STATUS_CANCELLED] == 1, "parked request of the shot-down space not cancelled");
    check_head("cancelled head record");
    pop_head("pop cancelled");
    replay_all("replay of the remaining request");

    // Overflow with fatal faults
    walker_in_order = 0;
    walker_latency_min = 5;
    walker_latency_max = 30;
    for (int i = 0; i < 258; i++) begin
      model.set_page(16'h0504, VPN_BITS'(45'h1000 + i), 28'h40, 2'b01, 4'd12);
      send(i % ENGINES, make_request(16'h0504, VPN_BITS'(45'h1000 + i), 3'b000, 8'(128 + i / ENGINES)));
    end
    settle(6000, 0, "overflow faults");
    wait_fault_status();
    expect_read(REG_IRQ_STATUS, 32'hC, 32'hC, "OVERFLOW status");
    read_register(REG_FAULT_COUNT, value);
    check(value[8:0] == 256 && value[16], $sformatf("FAULT_COUNT at overflow %h", value));
    expect_write(REG_FAULT_POP, 32'h1_0000, AHB_OKAY, "clear OVERFLOW");
    model.overflow = 0;
    read_register(REG_FAULT_COUNT, value);
    check(value[8:0] == 256 && !value[16], $sformatf("FAULT_COUNT after clearing OVERFLOW %h", value));
    check_head("head at overflow");
    repeat (3) pop_head("pop at overflow");
    check_head("head after pops");

    // Full buffer, every record cancelled
    for (int i = 0; i < 3; i++) begin
      model.set_page(16'h0504, VPN_BITS'(45'h1200 + i), 28'h40, 2'b01, 4'd12);
      expect_lookup(i, make_request(16'h0504, VPN_BITS'(45'h1200 + i), 3'b000, 8'h10), STATUS_FAULT, "refill");
    end
    check_count("full buffer");
    shootdown_quick(16'h0504, "shootdown of a full fault buffer");

    // Each freed position takes a new record while the rest are still cancelled
    for (int i = 0; i < FAULT_RECORDS; i++) begin
      check_count("cancelled record");
      pop_head("pop of a cancelled record");
      model.set_page(16'h0505, VPN_BITS'(45'h2000 + i), 28'h41, 2'b01, 4'd13);
      expect_lookup(i % ENGINES, make_request(16'h0505, VPN_BITS'(45'h2000 + i), 3'b000, 8'(i / ENGINES)), STATUS_FAULT,
                    "fault into a freed position");
    end

    // None of the new records is cancelled
    for (int i = 0; i < FAULT_RECORDS; i++) begin
      if (i % 64 == 0) check_head("record after the wrap");
      else check_count("record after the wrap");
      pop_head("pop after the wrap");
    end
    check_head("empty buffer");
    wait_fault_status();
    expect_write(REG_IRQ_STATUS, 32'hF, AHB_OKAY, "clear");
    wait_hclk(1);
    check(!ahb_irq, "interrupt still high after clearing");
  endtask

  task automatic shootdown_quick(bit [SPACE_BITS-1:0] space, string what);
    longint cycles;
    shootdown(space, what, cycles);
  endtask

  // Replay with walks in flight, under full load, and across a shootdown
  task automatic test_replay();
    response_t response;
    longint start_count;
    int walks;
    int count_before;

    log_walks = 1;

    // Replay while another request of the engine still walks, then its tag is reused
    walker_latency_min = 300;
    walker_latency_max = 300;
    model.set_page(16'h0600, 45'h500, 28'h50, 2'b01, 4'd2);
    send(5, make_request(16'h0600, 45'h504, 3'b000, 8'h12));
    wait_cycles(20);
    walker_latency_min = 10;
    walker_latency_max = 10;
    send(5, make_request(16'h0600, 45'h500, 3'b000, 8'h13));
    wait_cycles(100);
    check(model.outstanding == 2, "expected one parked and one walking request");
    walks = walks_for(16'h0600, 45'h504);
    model.fix_faults();
    expect_write(REG_REPLAY, 1, AHB_OKAY, "replay beside a walk");
    wait_cycles(100);
    check(walks_for(16'h0600, 45'h504) == walks, "replay re-issued a walking request");
    settle(600, 0, "walking request");
    model.set_page(16'h0600, 45'h508, 28'h58, 2'b01, 4'd0);
    expect_lookup(5, make_request(16'h0600, 45'h508, 3'b000, 8'h12), STATUS_OK, "reused tag");
    wait_cycles(400);

    // Replayed hits on every port under full load
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < 4; i++) model.set_page(16'h0610, VPN_BITS'(45'h2000 + 16 * e + i), 28'(e * 16 + i), 2'b01, 4'd4);
      for (int i = 0; i < 4; i++) send(e, make_request(16'h0610, VPN_BITS'(45'h2000 + 16 * e + i), 3'b000, 8'(200 + i)));
    end
    settle(2000, 1, "parked for the loaded replay");
    check(model.outstanding == 64, $sformatf("%0d parked, expected 64", model.outstanding));
    model.fix_faults();
    for (int e = 0; e < ENGINES; e++) begin
      for (int i = 0; i < 4; i++) send((e + 1) % ENGINES, make_request(16'h0610, VPN_BITS'(45'h2000 + 16 * e + i),
                                                                       3'b000, 8'(210 + i)));
    end
    wait_cycles(400);
    foreach (traffic[e]) set_stream(e, 16'h0610, VPN_BITS'(45'h2000 + 16 * ((e + 15) % ENGINES)), 4);
    wait_cycles(50);
    start_count = accepted_total;
    expect_write(REG_REPLAY, 1, AHB_OKAY, "replay under load");
    wait_cycles(300);
    stop_traffic();
    settle(2000, 0, "replay under load");

    // REPLAY during a shootdown: the space goes cancelled, the rest replays
    for (int i = 0; i < 4; i++) begin
      model.set_page(16'h0640 + 16'(i % 2), VPN_BITS'(45'h4000 + 4 * i), 28'h300 + 28'(i), 2'b01, 4'd1);
      send(8, make_request(16'h0640 + 16'(i % 2), VPN_BITS'(45'h4000 + 4 * i), 3'b000, 8'(i)));
    end
    settle(1000, 1, "faults before the shootdown");
    model.fix_faults();
    count_before = invalidates_seen;
    start_shootdown(16'h0641, "shootdown with replay");
    expect_write(REG_REPLAY, 1, AHB_OKAY, "replay during a shootdown");
    wait_invalidate(count_before, 3000, "shootdown with replay");
    wait_done(16'h0641, "shootdown with replay");
    settle(1000, 0, "replay during a shootdown");
    pop_all("records");

    check_long_lists();
    check_list_surgery(9, "ABABA", 16'h0670, 16'h0671);
    check_list_surgery(10, "AAB", 16'h0672, 16'h0673);
    check_list_surgery(11, "BAA", 16'h0674, 16'h0675);
    check_list_surgery(12, "ABB", 16'h0676, 16'h0677);
    check_list_surgery(13, "BBA", 16'h0678, 16'h0679);
    check_list_surgery(9, "B", 16'h067A, 16'h067B);
    check_replay_race();
    check_every_slot();
  endtask

  // Pages of the long lists, every engine in one bank so that its walks keep its replay order
  function automatic bit [VPN_BITS-1:0] list_page(int engine, int position);
    return VPN_BITS'(45'h6000 + 128 * engine + 4 * position + engine % BANKS);
  endfunction

  function automatic int list_engine(bit [VPN_BITS-1:0] vpn);
    int engine = -1;
    if (vpn >= 45'h6000 && vpn < 45'h6000 + 128 * ENGINES) engine = int'((vpn - 45'h6000) / 128);
    return engine;
  endfunction

  function automatic int cancelled_total();
    int count = 0;
    foreach (answered_count[e]) count += answered_count[e][STATUS_CANCELLED];
    return count;
  endfunction

  // Every engine's list loses its head, middle and tail to a shootdown, new faults take the freed slots,
  // and the replay must follow the fault order of what is left
  task automatic check_long_lists();
    bit [SPACE_BITS-1:0] space;
    bit [VPN_BITS-1:0] vpn;
    int first_fault;
    int first_walk;
    int cancelled_before;
    request_t expected [ENGINES][$];
    bit [7:0] expected_id [ENGINES][$];
    int position [ENGINES];

    walker_in_order = 1;
    walker_latency_min = 20;
    walker_latency_max = 20;
    first_fault = fault_log.size();
    for (int i = 0; i < 15; i++) begin
      for (int e = 0; e < ENGINES; e++) begin
        space = 16'h0660 + 16'(i % 2);
        model.set_page(space, list_page(e, i), 28'h400 + 28'(32 * e + i), 2'b01, 4'd1 + 4'(i % 7));
        send(e, make_request(space, list_page(e, i), 3'b000, 8'(i)));
      end
    end
    settle(3000, 1, "long lists");
    check(model.outstanding == 240, $sformatf("%0d parked in the long lists, expected 240", model.outstanding));

    cancelled_before = cancelled_total();
    shootdown_quick(16'h0660, "shootdown of every other list entry");
    check(cancelled_total() == cancelled_before + 128, $sformatf("%0d list entries cancelled, expected 128",
                                                                  cancelled_total() - cancelled_before));

    for (int i = 15; i < 22; i++) begin
      for (int e = 0; e < ENGINES; e++) begin
        model.set_page(16'h0662, list_page(e, i), 28'h400 + 28'(32 * e + i), 2'b01, 4'd2);
        send(e, make_request(16'h0662, list_page(e, i), 3'b000, 8'(i)));
      end
    end
    settle(3000, 1, "faults in the freed slots");
    check(model.outstanding == 224, $sformatf("%0d parked after the refill, expected 224", model.outstanding));

    // Expected replay order per engine
    for (int k = first_fault; k < fault_log.size(); k++) begin
      if (fault_log[k].space == 16'h0660 || list_engine(fault_log[k].vpn) < 0) continue;
      expected[list_engine(fault_log[k].vpn)].push_back(fault_log[k]);
      expected_id[list_engine(fault_log[k].vpn)].push_back(fault_id_log[k]);
    end

    model.fix_faults();
    first_walk = walk_log.size();
    expect_write(REG_REPLAY, 1, AHB_OKAY, "replay of the long lists");
    settle(4000, 0, "replay of the long lists");

    foreach (position[e]) position[e] = 0;
    for (int k = first_walk; k < walk_log.size(); k++) begin
      automatic int e = list_engine(walk_log[k].vpn);
      if (e < 0 || !(walk_log[k].space inside {16'h0661, 16'h0662})) continue;
      if (position[e] < expected[e].size()) begin
        check(walk_log[k].space == expected[e][position[e]].space && walk_log[k].vpn == expected[e][position[e]].vpn,
              $sformatf("engine %0d replay walk %0d for page %h, expected %h in fault order", e, position[e],
                        walk_log[k].vpn, expected[e][position[e]].vpn));
        check(walk_id_log[k] == expected_id[e][position[e]],
              $sformatf("engine %0d replay walk %0d under walk ID %02h, parked under %02h", e, position[e],
                        walk_id_log[k], expected_id[e][position[e]]));
      end
      position[e]++;
    end
    foreach (position[e]) begin
      check(expected[e].size() == 14 && position[e] == 14,
            $sformatf("engine %0d: %0d faults and %0d replay walks, expected 14 of each", e, expected[e].size(),
                      position[e]));
    end
  endtask

  // Held fills leave only when released by walk ID
  function automatic void release_walk(bit [7:0] id);
    foreach (walker_queue[i]) if (walker_queue[i].id == id) walker_queue[i].due = cycle;
  endfunction

  function automatic void release_all_walks();
    foreach (walker_queue[i]) walker_queue[i].due = cycle;
  endfunction

  // Every walk slot busy, then a freed slot is the only one the next miss can take
  task automatic check_walk_slots();
    bit [SPACE_BITS-1:0] space = 16'h0804;
    bit [7:0] freed [] = '{8'd0, 8'd5, 8'd63, 8'd96, 8'd97, 8'd130, 8'd200, 8'd255};
    bit [7:0] tag;
    int page = 0;
    int engine;
    int walks_before;
    int answers_before;
    response_t response;
    string what;

    walker_latency_min = 1_000_000;
    walker_latency_max = 1_000_000;
    for (int i = 0; i < SLOTS; i++) begin
      void'(take_tag(i % ENGINES, tag));
      send(i % ENGINES, make_request(space, VPN_BITS'(45'h10000 + page), 3'b000, tag));
      page++;
    end
    for (int i = 0; i < 4000 && (model.walks_outstanding < SLOTS || !engines_quiet()); i++) wait_cycles(1);
    check(model.walks_outstanding == SLOTS && engines_quiet(),
          $sformatf("%0d walks outstanding with the walker holding every fill, expected %0d", model.walks_outstanding,
                    SLOTS));

    resend_retries = 0;
    void'(take_tag(0, tag));
    lookup(0, make_request(space, VPN_BITS'(45'h10000 + page), 3'b000, tag), response);
    page++;
    check(response.status == STATUS_RETRY, $sformatf("miss with every walk slot busy answered %0d, expected retry",
                                                     response.status));

    foreach (freed[k]) begin
      what = $sformatf("walk ID %02h freed", freed[k]);
      release_walk(freed[k]);
      for (int i = 0; i < 200 && model.walk_busy[freed[k]]; i++) wait_cycles(1);
      check(!model.walk_busy[freed[k]], {what, ": fill not taken"});
      wait_cycles(20);

      engine = (3 * k + 1) % ENGINES;
      walks_before = walk_log.size();
      answers_before = answered_count[engine][STATUS_RETRY];
      void'(take_tag(engine, tag));
      send(engine, make_request(space, VPN_BITS'(45'h10000 + page), 3'b000, tag));
      page++;
      for (int i = 0; i < 200 && walk_log.size() == walks_before && answered_count[engine][STATUS_RETRY] == answers_before;
           i++) wait_cycles(1);
      check(answered_count[engine][STATUS_RETRY] == answers_before, {what, ": next miss answered retry"});
      check(walk_log.size() == walks_before + 1, {what, ": next miss did not walk"});
      if (walk_log.size() > walks_before) begin
        check(walk_id_log[walks_before] == freed[k], $sformatf("%s: next miss walked under walk ID %02h", what,
                                                               walk_id_log[walks_before]));
      end
    end

    resend_retries = 1;
    walker_latency_min = 8;
    walker_latency_max = 40;
    release_all_walks();
    settle(3000, 0, "walk slots");
  endtask

  // Both ways of one set filled one after the other and back to back, then both hit, in every bank
  task automatic check_both_ways();
    bit [SPACE_BITS-1:0] space = 16'h0A03;
    string what;
    for (int bank = 0; bank < BANKS; bank++) begin
      what = $sformatf("bank %0d", bank);
      probe(bank, space, '{page_in_set(bank, 8'h21, 1)}, 3'b000, '{1}, {what, " first way"});
      probe(bank, space, '{page_in_set(bank, 8'h21, 2)}, 3'b000, '{1}, {what, " second way"});
      probe(bank, space, '{page_in_set(bank, 8'h21, 1), page_in_set(bank, 8'h21, 2)}, 3'b000, '{0, 0},
            {what, " both ways hit"});
      probe(bank, space, '{page_in_set(bank, 8'h37, 1), page_in_set(bank, 8'h37, 2)}, 3'b000, '{1, 1},
            {what, " two fills of one set in a row"});
      probe(bank, space, '{page_in_set(bank, 8'h37, 2), page_in_set(bank, 8'h37, 1)}, 3'b000, '{0, 0},
            {what, " both ways hit after fills in a row"});
    end
  endtask

  // One engine's faults in spaces A and B in the order of the pattern, B shot down, two more faults in A,
  // then the replay must follow the fault order of what is left, under the original walk IDs
  task automatic check_list_surgery(int engine, string pattern, bit [SPACE_BITS-1:0] space_a,
                                    bit [SPACE_BITS-1:0] space_b);
    bit [SPACE_BITS-1:0] space;
    bit [VPN_BITS-1:0] vpn;
    int first_fault = fault_log.size();
    int first_walk;
    int faults;
    int count_b = 0;
    int cancelled_before;
    int position = 0;
    request_t expected [$];
    bit [7:0] expected_id [$];
    string what = $sformatf("list %s on engine %0d", pattern, engine);

    walker_in_order = 1;
    walker_latency_min = 20;
    walker_latency_max = 20;
    for (int i = 0; i < pattern.len() + 2; i++) begin
      space = (i < pattern.len() && pattern[i] == "B") ? space_b : space_a;
      if (space == space_b) count_b++;
      vpn = list_page(engine, 24 + i);
      model.set_page(space, vpn, 28'h500 + 28'(32 * engine + i), 2'b01, 4'd1 + 4'(i % 7));
      faults = fault_log.size();
      send(engine, make_request(space, vpn, 3'b000, 8'(40 + i)));
      for (int k = 0; k < 300 && fault_log.size() == faults; k++) wait_cycles(1);
      check(fault_log.size() == faults + 1, $sformatf("%s: no fault for position %0d", what, i));

      if (i == pattern.len() - 1) begin
        cancelled_before = cancelled_total();
        shootdown_quick(space_b, what);
        check(cancelled_total() == cancelled_before + count_b,
              $sformatf("%s: %0d cancelled by the shootdown, expected %0d", what, cancelled_total() - cancelled_before,
                        count_b));
      end
    end

    for (int k = first_fault; k < fault_log.size(); k++) begin
      if (fault_log[k].space != space_a || list_engine(fault_log[k].vpn) != engine) continue;
      expected.push_back(fault_log[k]);
      expected_id.push_back(fault_id_log[k]);
    end
    check(expected.size() == pattern.len() - count_b + 2, $sformatf("%s: %0d faults left in A", what, expected.size()));

    model.fix_faults();
    first_walk = walk_log.size();
    expect_write(REG_REPLAY, 1, AHB_OKAY, what);
    settle(2000, 0, what);
    for (int k = first_walk; k < walk_log.size(); k++) begin
      if (list_engine(walk_log[k].vpn) != engine) continue;
      if (position < expected.size()) begin
        check(walk_log[k].space == expected[position].space && walk_log[k].vpn == expected[position].vpn,
              $sformatf("%s: replay walk %0d for space %04h page %h, expected page %h", what, position,
                        walk_log[k].space, walk_log[k].vpn, expected[position].vpn));
        check(walk_id_log[k] == expected_id[position],
              $sformatf("%s: replay walk %0d under walk ID %02h, parked under %02h", what, position, walk_id_log[k],
                        expected_id[position]));
      end
      position++;
    end
    check(position == expected.size(), $sformatf("%s: %0d replay walks, expected %0d", what, position, expected.size()));
  endtask

  // REPLAY written while the fill of a request that faults is still held by the walker, released at
  // every offset from 0 to 15 cycles after the write starts
  task automatic check_replay_race();
    bit [SPACE_BITS-1:0] space = 16'h0680;
    int engine = 14;
    bit [VPN_BITS-1:0] pages [3];
    bit [7:0] ids [3];
    int first_fault;
    int first_walk;
    int position;
    int late_walks;
    string what;

    for (int trial = 0; trial < 16; trial++) begin
      what = $sformatf("REPLAY with a fill released %0d cycles after the write starts", trial);
      walker_in_order = 0;
      walker_latency_min = 20;
      walker_latency_max = 20;
      foreach (pages[i]) pages[i] = VPN_BITS'(45'h7000 + 16 * trial + 4 * i + engine % BANKS);
      first_fault = fault_log.size();
      for (int i = 0; i < 2; i++) begin
        model.set_page(space, pages[i], 28'h600 + 28'(4 * trial + i), 2'b01, 4'd3);
        send(engine, make_request(space, pages[i], 3'b000, 8'(60 + i)));
      end
      for (int k = 0; k < 300 && fault_log.size() < first_fault + 2; k++) wait_cycles(1);
      check(fault_log.size() == first_fault + 2, {what, ": first two faults not seen"});
      for (int i = 0; i < 2; i++) ids[i] = fault_id_log[first_fault + i];

      model.set_page(space, pages[2], 28'h600 + 28'(4 * trial + 2), 2'b01, 4'd4);
      walker_latency_min = 1_000_000;
      walker_latency_max = 1_000_000;
      first_walk = walk_log.size();
      send(engine, make_request(space, pages[2], 3'b000, 8'd62));
      for (int k = 0; k < 100 && walk_log.size() == first_walk; k++) wait_cycles(1);
      check(walk_log.size() == first_walk + 1, {what, ": third request did not walk"});
      ids[2] = walk_id_log[first_walk];
      walker_latency_min = 20;
      walker_latency_max = 20;

      for (int i = 0; i < 2; i++) model.set_page(space, pages[i], 28'h600 + 28'(4 * trial + i), 2'b01, 4'd0);
      first_walk = walk_log.size();
      fork
        expect_write(REG_REPLAY, 1, AHB_OKAY, what);
        begin
          wait_cycles(trial);
          release_walk(ids[2]);
        end
      join
      settle(1000, 1, what);
      check(model.outstanding == 1, $sformatf("%s: %0d requests left, expected the third parked", what,
                                              model.outstanding));

      model.set_page(space, pages[2], 28'h600 + 28'(4 * trial + 2), 2'b01, 4'd0);
      expect_write(REG_REPLAY, 1, AHB_OKAY, what);
      settle(1000, 0, what);

      position = 0;
      late_walks = 0;
      for (int k = first_walk; k < walk_log.size(); k++) begin
        if (walk_log[k].space != space) continue;
        if (position < 2) begin
          check(walk_log[k].vpn == pages[position] && walk_id_log[k] == ids[position],
                $sformatf("%s: replay walk %0d for page %h under walk ID %02h, expected page %h under %02h", what,
                          position, walk_log[k].vpn, walk_id_log[k], pages[position], ids[position]));
        end else begin
          check(walk_log[k].vpn == pages[2] && walk_id_log[k] == ids[2],
                $sformatf("%s: walk for page %h under walk ID %02h, expected page %h under %02h", what,
                          walk_log[k].vpn, walk_id_log[k], pages[2], ids[2]));
          late_walks++;
        end
        position++;
      end
      check(late_walks inside {[1:2]}, $sformatf("%s: %0d walks of the third request after the write", what,
                                                 late_walks));
    end
  endtask

  // Every-slot lists: one engine and one bank keep the misses in order, so on an idle unit the
  // k-th miss takes slot k
  bit [7:0] every_slot_id [SLOTS];

  function automatic bit [VPN_BITS-1:0] slot_page(int round, int request);
    return page_in_set(2, request, 16 + round);
  endfunction

  // Kept requests come in pairs of a slot and its complement, so that every link written by the
  // removal of an entry points far away from its own slot
  function automatic int chain_request(int round, int position);
    int slot = 64 * round + position / 2;
    return position % 2 == 0 ? slot : 255 - slot;
  endfunction

  function automatic bit request_kept(int round, int request);
    return (request < 128 ? request : 255 - request) / 64 == round;
  endfunction

  function automatic bit [SPACE_BITS-1:0] request_space(int round, int request);
    if (round >= 2) return 16'h06A4;
    return 16'h06A0 + 16'(2 * round) + 16'(!request_kept(round, request));
  endfunction

  // 256 misses on engine 0 with the walker holding every fill, and every one of them must walk
  task automatic take_every_slot(int round, bit [FAULT_CODE_BITS-1:0] fault_code, string what);
    int first_walk = walk_log.size();
    int walked [bit [VPN_BITS-1:0]];
    bit [SPACE_BITS-1:0] space;

    walker_latency_min = 1_000_000;
    walker_latency_max = 1_000_000;
    for (int k = 0; k < SLOTS; k++) begin
      space = request_space(round, k);
      model.set_page(space, slot_page(round, k), 28'h700 + 28'(k), 2'b01, fault_code == 0 ? 4'd0 : 4'd1 + 4'(k % 7));
      send(0, make_request(space, slot_page(round, k), 3'b000, 8'(k)));
      wait_cycles(2);
    end
    for (int i = 0; i < 1000 && walk_log.size() < first_walk + SLOTS; i++) wait_cycles(1);
    check(walk_log.size() == first_walk + SLOTS, $sformatf("%s: %0d of %0d misses walked with every slot free", what,
                                                         walk_log.size() - first_walk, SLOTS));
    for (int k = first_walk; k < walk_log.size(); k++) walked[walk_log[k].vpn] = walk_id_log[k];
    for (int k = 0; k < SLOTS; k++) begin
      every_slot_id[k] = walked.exists(slot_page(round, k)) ? 8'(walked[slot_page(round, k)]) : 8'(k);
    end
    walker_latency_min = 8;
    walker_latency_max = 40;
  endtask

  // One engine parks all 256 slots, kept and removed requests taken in turn, and the removed space is
  // shot down. Engine 1 then installs the kept pages, so the replay answers every kept request with a
  // hit, and the next round must find all 256 slots free again.
  task automatic check_every_slot();
    int kept [$];
    int removed [$];
    int order [$];
    bit [7:0] id;
    bit [7:0] tag;
    int first_fault;
    int first_walk;
    int cancelled_before;
    int ok_before;
    int walks;
    string what;

    walker_in_order = 0;
    for (int round = 0; round < 2; round++) begin
      what = $sformatf("every slot, round %0d", round);
      take_every_slot(round, 1, what);

      // Fault order, starting with a kept request in round 0 and a removed one in round 1
      kept.delete();
      removed.delete();
      order.delete();
      for (int i = 0; i < SLOTS / 2; i++) kept.push_back(chain_request(round, i));
      for (int k = 0; k < SLOTS; k++) if (!request_kept(round, k)) removed.push_back(k);
      for (int i = 0; i < SLOTS / 2; i++) begin
        if (round == 0) begin
          order.push_back(kept[i]);
          order.push_back(removed[i]);
        end else begin
          order.push_back(removed[i]);
          order.push_back(kept[i]);
        end
      end
      first_fault = fault_log.size();
      foreach (order[position]) begin
        id = every_slot_id[order[position]];
        foreach (walker_queue[i]) if (walker_queue[i].id == id) walker_queue[i].due = cycle + 1 + position;
      end
      for (int i = 0; i < 3000 && fault_log.size() < first_fault + SLOTS; i++) wait_cycles(1);
      check(fault_log.size() == first_fault + SLOTS, $sformatf("%s: %0d of %0d faults seen", what,
                                                             fault_log.size() - first_fault, SLOTS));

      cancelled_before = cancelled_total();
      shootdown_quick(request_space(round, removed[0]), what);
      check(cancelled_total() == cancelled_before + SLOTS / 2,
            $sformatf("%s: %0d cancelled by the shootdown, expected %0d", what, cancelled_total() - cancelled_before,
                      SLOTS / 2));

      // Engine 1 installs the kept pages
      model.fix_faults();
      ok_before = answered_count[1][STATUS_OK];
      foreach (kept[i]) begin
        void'(take_tag(1, tag));
        send(1, make_request(request_space(round, kept[i]), slot_page(round, kept[i]), 3'b000, tag));
      end
      for (int i = 0; i < 3000 && answered_count[1][STATUS_OK] < ok_before + SLOTS / 2; i++) wait_cycles(1);
      check(answered_count[1][STATUS_OK] == ok_before + SLOTS / 2,
            $sformatf("%s: %0d of %0d kept pages installed", what, answered_count[1][STATUS_OK] - ok_before, SLOTS / 2));

      first_walk = walk_log.size();
      ok_before = answered_count[0][STATUS_OK];
      expect_write(REG_REPLAY, 1, AHB_OKAY, what);
      settle(3000, 0, what);
      check(answered_count[0][STATUS_OK] == ok_before + SLOTS / 2,
            $sformatf("%s: %0d of %0d replayed requests answered ok", what, answered_count[0][STATUS_OK] - ok_before,
                      SLOTS / 2));
      walks = 0;
      for (int k = first_walk; k < walk_log.size(); k++) if (walk_log[k].space == request_space(round, kept[0])) walks++;
      check(walks == 0, $sformatf("%s: %0d replayed requests walked, expected every one to hit", what, walks));
    end

    // The slots freed by the replayed hits of round 1
    take_every_slot(2, 0, "every slot after the replayed hits");
    release_all_walks();
    settle(3000, 0, "every slot after the replayed hits");
  endtask

  // Shootdown rules
  task automatic test_shootdown();
    ahb_result_t first_result;
    ahb_result_t second_result;
    bit [31:0] value;
    longint cycles;
    int count_before;

    // Two writes on consecutive transfers
    foreach (traffic[e]) set_stream(e, 16'h0700 + 16'(e % 4), VPN_BITS'(e * 64), 64);
    wait_cycles(800);
    count_before = invalidates_seen;
    ahb_write_pair(REG_SHOOTDOWN, 16'h0701, REG_SHOOTDOWN, 16'h0702, first_result, second_result);
    model.start_shootdown(16'h0701, pair_first_end_cycle);
    check(first_result == AHB_OKAY && second_result == AHB_ERROR,
          $sformatf("back-to-back writes gave %s then %s", first_result.name(), second_result.name()));
    expect_read(REG_STATUS, 32'h1, 32'h1, "BUSY after the write");
    wait_cycles(50);
    space_paused[16'h0701] = 1;
    wait_invalidate(count_before, 3000, "first of two writes");
    wait_done(16'h0701, "first of two writes");
    check(invalidates_seen == count_before + 1 && last_invalidate.space == 16'h0701, "refused write changed the shootdown");
    check(last_invalidate.sequence_number == 0, "sequence number of the first invalidate");
    space_paused.delete();

    // Fills in flight across the block, then acknowledgments held back
    foreach (traffic[e]) set_stream(e, 16'h0710 + 16'(e % 4), VPN_BITS'(45'h8000 + e * 4096), 4096);
    wait_cycles(300);
    count_before = invalidates_seen;
    ack_extra[5] = 1;
    start_shootdown(16'h0712, "shootdown with fills");
    ack_extra[4] = 1;
    wait_cycles(50);
    space_paused[16'h0712] = 1;
    ack_hold[15] = 1;
    ack_hold[3] = 1;
    expect_read(REG_STATUS, 32'hFFFF_0001, 32'h0701_0001, "LAST_SPACE during the sweep");
    wait_invalidate(count_before, 3000, "shootdown with fills");
    print_figure("sweep_cycles_miss_load", real'(invalidate_cycle - model.shootdown_write_cycle), 1);
    wait_cycles(50);
    ack_hold[3] = 0;
    wait_cycles(2);
    ack_extra[3] = 1;
    wait_cycles(150);
    expect_read(REG_STATUS, 32'hFFFF_0001, 32'h0701_0001, "BUSY and the previous LAST_SPACE while one acknowledgment is missing");
    expect_read(REG_IRQ_STATUS, 32'h1, 32'h0, "DONE while one acknowledgment is missing");
    ack_hold[15] = 0;
    wait_done(16'h0712, "shootdown with fills");
    check(last_invalidate.sequence_number == 1, "sequence number of the second invalidate");
    space_paused.delete();
    wait_cycles(200);
    stop_traffic();
    settle(4000, 1, "shootdown with fills");
    read_register(REG_DROP_COUNT, value);
    check(value[31:16] == 3, $sformatf("ignored acknowledgments %0d, expected 3", value[31:16]));

    // Shootdown and replay under a heavy miss load
    foreach (traffic[e]) set_stream(e, 16'h0720 + 16'(e % 4), VPN_BITS'(45'h40000 + e * 4096), 4096);
    model.faulty_space[16'h0721] = 1;
    wait_cycles(800);
    model.fix_faults();
    expect_write(REG_REPLAY, 1, AHB_OKAY, "replay under miss load");
    space_paused[16'h0723] = 1;
    shootdown(16'h0723, "shootdown under miss load", cycles);
    check(cycles <= 1100, $sformatf("shootdown under miss load took %0d cycles", cycles));
    check(last_invalidate.sequence_number == 2, "sequence number of the third invalidate");
    space_paused.delete();
    stop_traffic();
    settle(4000, 1, "miss load");
    replay_all("replay after the miss load");
    check_last_space();
  endtask

  // STATUS.LAST_SPACE after shootdowns of spaces that differ in every bit, with every acknowledgment in one
  // cycle from the first cycle after the invalidate on, a REPLAY write of other data during some of them,
  // and an mclk reset while a shootdown waits for its acknowledgments
  task automatic check_last_space();
    bit [SPACE_BITS-1:0] spaces [] = '{16'h5A3C, 16'hA5C3, 16'h0FF0, 16'hF00F};
    bit [SPACE_BITS-1:0] space;
    bit [31:0] drops;
    bit [31:0] value;
    int count_before;
    longint cycles;
    string what;

    read_register(REG_DROP_COUNT, drops);
    for (int k = 0; k < 16; k++) begin
      space = spaces[k % 4];
      if (k < 12) begin
        ack_delay_min = k / 4;
        ack_delay_max = 0;
      end else begin
        ack_delay_min = 0;
        ack_delay_max = 3;
      end
      what = $sformatf("LAST_SPACE, shootdown %0d of space %04h, acknowledgments %0d to %0d cycles after the invalidate",
                       k, space, ack_delay_min, ack_delay_min + ack_delay_max);
      count_before = invalidates_seen;
      start_shootdown(space, what);
      if (k % 2 == 1) expect_write(REG_REPLAY, {~space, ~space}, AHB_OKAY, what);
      wait_invalidate(count_before, 3000, what);
      wait_done(space, what);
    end
    read_register(REG_DROP_COUNT, value);
    check(value[31:16] == drops[31:16], $sformatf("LAST_SPACE: %0d acknowledgments ignored, expected none",
                                                  value[31:16] - drops[31:16]));
    ack_delay_min = 2;
    ack_delay_max = 30;

    // Aborted while it waits for its acknowledgments: LAST_SPACE takes the aborted space
    what = "LAST_SPACE, shootdown aborted while it waits";
    foreach (ack_hold[e]) ack_hold[e] = 1;
    count_before = invalidates_seen;
    start_shootdown(16'h3CA5, what);
    wait_invalidate(count_before, 3000, what);
    wait_cycles(20);
    expect_read(REG_STATUS, 32'hFFFF_0001, 32'hF00F_0001, {what, ", before the reset"});
    mclk_reset(10);
    foreach (ack_hold[e]) ack_hold[e] = 0;
    expect_read(REG_STATUS, 32'hFFFF_0007, 32'h3CA5_0004, {what, ", after the reset"});
    expect_read(REG_IRQ_STATUS, 32'h3, 32'h2, {what, ", ABORTED without DONE"});
    expect_write(REG_IRQ_STATUS, 32'hF, AHB_OKAY, what);
    shootdown(16'hC35A, "LAST_SPACE, shootdown after the abort", cycles);
    check(last_invalidate.sequence_number == 0, "LAST_SPACE: invalidate sequence number after the abort");
  endtask

  // Sets 0 to 255 of every bank missed at once, 64 requests per engine, each engine on one bank
  task automatic miss_burst(bit [SPACE_BITS-1:0] space, int limit, string what);
    int bound = 2 * SLOTS + walker_latency_max + SETS / 4 + 8;
    int engine;
    int ok_before = 0;
    int retries_before = 0;
    int ok_count = 0;
    int retry_count = 0;
    int oldest;
    int oldest_engine;
    int oldest_tag;
    int worst = 0;
    int late = 0;
    int fill_wait = 0;
    int longest_fill_wait = 0;
    longint fill_wait_start = 0;
    longint start = cycle;
    bit [7:0] tag;
    bit done = 0;
    bit [ENGINES-1:0] ready_vector;
    bit late_requests [bit [75:0]];
    int late_walked = 0;
    int fill_offered = 0;
    int fills_before = fills_taken;

    foreach (answered_count[e]) begin
      ok_before += answered_count[e][STATUS_OK];
      retries_before += answered_count[e][STATUS_RETRY];
    end
    for (int set = 0; set < SETS; set++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        engine = bank + BANKS * (set % 4);
        void'(take_tag(engine, tag));
        send(engine, make_request(space, page_in_set(bank, set, 1), 3'b000, tag));
      end
    end

    for (int i = 0; i < limit && !done; i++) begin
      wait_cycles(1);

      // Fill held at the port
      if (ptw_fill_valid) fill_offered++;
      if (ptw_fill_valid && !ptw_fill_ready) begin
        if (fill_wait == 0) fill_wait_start = cycle;
        fill_wait++;
        if (fill_wait > longest_fill_wait) longest_fill_wait = fill_wait;
      end else begin
        fill_wait = 0;
      end

      // Oldest unanswered request
      oldest = 0;
      oldest_engine = -1;
      oldest_tag = -1;
      for (int e = 0; e < ENGINES; e++) begin
        for (int t = 0; t < 256; t++) begin
          if (model.busy[e][t] && int'(cycle - model.accepted_at[e][t]) > bound) begin
            late_requests[{4'(e), 8'(t), model.accepted_at[e][t]}] = model.walked[e][t];
          end
          if (model.busy[e][t] && int'(cycle - model.accepted_at[e][t]) > oldest) begin
            oldest = int'(cycle - model.accepted_at[e][t]);
            oldest_engine = e;
            oldest_tag = t;
          end
        end
      end
      if (oldest > worst) worst = oldest;
      if (oldest > bound && late == 0) begin
        foreach (req_ready[e]) ready_vector[e] = req_ready[e];
        fail($sformatf("%s: engine %0d tag %02h (vpn %h) accepted at cycle %0d and unanswered after %0d cycles",
                       what, oldest_engine, oldest_tag, model.pending[oldest_engine][oldest_tag].vpn,
                       model.accepted_at[oldest_engine][oldest_tag], bound));
        $display("INFO %s: walk seen %b, %0d walks of the page, engine %0d rsp_valid %b rsp_ready %b", what,
                 model.walked[oldest_engine][oldest_tag],
                 walks_for(space, model.pending[oldest_engine][oldest_tag].vpn), oldest_engine,
                 rsp_valid[oldest_engine], rsp_ready[oldest_engine]);
        $display("INFO %s: %0d requests and %0d walks outstanding, %0d walks queued at the walker", what,
                 model.outstanding, model.walks_outstanding, walker_queue.size());
        $display("INFO %s: ptw_fill_valid %b, ptw_fill_ready %b (low with a fill for %0d cycles), ptw_req_valid %b, req_ready %04h",
                 what, ptw_fill_valid, ptw_fill_ready, fill_wait, ptw_req_valid, ready_vector);
      end
      if (oldest > bound) late++;
      done = engines_quiet() && model.outstanding == 0 && walker_queue.size() == 0 && !ptw_fill_valid;
    end

    foreach (answered_count[e]) begin
      ok_count += answered_count[e][STATUS_OK];
      retry_count += answered_count[e][STATUS_RETRY];
    end
    ok_count -= ok_before;
    retry_count -= retries_before;
    foreach (late_requests[key]) late_walked += late_requests[key];
    $display("INFO %s: %0d cycles, %0d ok, %0d retries, oldest request %0d cycles (bound %0d)", what, cycle - start,
             ok_count, retry_count, worst, bound);
    $display("INFO %s: %0d requests over the bound (%0d of them walked) in %0d cycles, longest fill wait %0d cycles",
             what, late_requests.size(), late_walked, late, longest_fill_wait);
    $display("INFO %s: %0d fills taken in %0d cycles with a fill presented", what, fills_taken - fills_before, fill_offered);
    check(done, $sformatf("%s: %0d requests still unanswered after %0d cycles", what, model.outstanding, limit));
    check(ok_count == BANKS * SETS, $sformatf("%s: %0d of %0d lookups answered ok", what, ok_count, BANKS * SETS));
  endtask

  // Cold start with every port missing and the walker stalled
  task automatic test_cold_start();
    int retries;

    log_walks = 1;
    walker_ready_percent = 0;
    foreach (traffic[e]) begin
      set_stream(e, 16'h0800, VPN_BITS'(e * 64), 64);
      traffic_budget[e] = 64;
    end
    send(0, make_request(16'h0801, 45'h9, 3'b000, 8'hF0));
    send(1, make_request(16'h0801, 45'h9, 3'b000, 8'hF0));
    wait_cycles(400);
    retries = 0;
    foreach (answered_count[e]) retries += answered_count[e][STATUS_RETRY];
    check(retries > 0, "no retry while the walker was stalled");
    check(model.walks_seen == 0, "walk transferred while ptw_req_ready was low");
    walker_ready_percent = 100;
    settle(6000, 0, "cold start");
    check(walks_for(16'h0801, 45'h9) >= 2, "two misses on one page did not walk separately");
    foreach (accepted_count[e]) begin
      check(answered_count[e][STATUS_OK] >= 64, $sformatf("engine %0d: %0d ok answers", e, answered_count[e][STATUS_OK]));
    end
    walker_ready_percent = 30;
    foreach (traffic[e]) set_stream(e, 16'h0802, VPN_BITS'(e * 64), 64);
    wait_cycles(1500);
    stop_traffic();
    settle(6000, 0, "walker back-pressure");

    walker_ready_percent = 100;
    miss_burst(16'h0803, 6000, "miss burst");
    check_walk_slots();
  endtask

  // Memory BIST in mid-traffic through the TAP
  task automatic test_bist();
    bit [3:0] captured;
    bit [31:0] value;
    ahb_result_t result;
    int walks;

    log_walks = 1;
    trst_n = 1;
    check_idcode("BIST");
    tap_shift_ir(IR_BYPASS, captured);
    tap_shift_dr(8, 32'hA5, value);
    check(value[7:1] == 7'(32'hA5), $sformatf("BYPASS register %h", value[7:0]));

    foreach (traffic[e]) set_stream(e, 16'h0900 + 16'(e % 4), VPN_BITS'(e * 32), 32);
    wait_cycles(1000);
    tap_shift_ir(IR_BIST_CONTROL, captured);
    tap_shift_dr(1, 1, value, 1);
    tap_shift_ir(IR_BIST_STATUS, captured);
    wait_hclk(4);
    expect_read(REG_STATUS, 32'h4, 32'h0, "MCLK_READY during BIST");
    ahb_read(REG_ECC_COUNT, value, result);
    check(result == AHB_ERROR, "mclk register read during BIST did not end with ERROR");
    wait_cycles(2700);
    tap_shift_dr(12, '0, value);
    check(value[11:0] == 12'h001, $sformatf("BIST_STATUS %03h, expected done without fail", value[11:0]));
    tap_shift_ir(IR_BIST_CONTROL, captured);
    tap_shift_dr(1, 0, value, 0);
    wait_cycles(25);
    expect_read(REG_STATUS, 32'h4, 32'h4, "MCLK_READY after BIST");
    wait_cycles(500);
    stop_traffic();
    settle(3000, 0, "traffic after BIST");

    // Pages from count_before BIST must walk again
    for (int e = 0; e < 4; e++) begin
      walks = walks_for(16'h0900 + 16'(e), VPN_BITS'(e * 32));
      expect_lookup(e, make_request(16'h0900 + 16'(e), VPN_BITS'(e * 32), 3'b000, 8'hEE), STATUS_OK, "after BIST");
    end
  endtask

  // SEC-DED through ECC_INJECT
  task automatic test_ecc();
    response_t response;
    request_t request;
    int walks;
    int first_banks [] = '{0, 1, 2, 3, 0};
    int second_banks [] = '{1, 0, 3, 2, 0};
    bit [VPN_BITS-1:0] first_page;
    bit [VPN_BITS-1:0] second_page;

    log_walks = 1;
    ecc_injected = 1;

    // One flipped bit is corrected on every hit
    expect_write(REG_ECC_INJECT, 32'h0001_0005, AHB_OKAY, "single-bit injection");
    request = make_request(16'h0A00, 45'h40, 3'b000, 8'h01);
    expect_lookup(1, request, STATUS_OK, "fill with a flipped bit");
    for (int i = 0; i < 3; i++) begin
      request.tag = 8'(2 + i);
      expect_lookup(1, request, STATUS_OK, "corrected hit");
      check(last_response_cycle[1] - last_accept_cycle[1] == 6, "corrected hit latency");
    end
    check(walks_for(16'h0A00, 45'h40) == 1, "corrected hit walked");
    expect_read(REG_ECC_COUNT, 32'hFFFF_FFFF, 32'h0000_0003, "ECC_COUNT after corrected hits");

    // Injection disarms after one install
    request = make_request(16'h0A00, 45'h41, 3'b000, 8'h10);
    expect_lookup(1, request, STATUS_OK, "clean fill");
    request.tag = 8'h11;
    expect_lookup(1, request, STATUS_OK, "clean hit");
    expect_read(REG_ECC_COUNT, 32'hFFFF_FFFF, 32'h0000_0003, "ECC_COUNT after a clean hit");

    // Two flipped bits make the hit a miss
    expect_write(REG_ECC_INJECT, 32'h0003_5A07, AHB_OKAY, "double-bit injection");
    expect_read(REG_ECC_INJECT, 32'h0003_7F7F, 32'h0003_5A07, "ECC_INJECT read");
    request = make_request(16'h0A00, 45'h42, 3'b000, 8'h20);
    expect_lookup(2, request, STATUS_OK, "fill with two flipped bits");
    walks = walks_for(16'h0A00, 45'h42);
    request.tag = 8'h21;
    expect_lookup(2, request, STATUS_OK, "uncorrectable hit");
    check(walks_for(16'h0A00, 45'h42) == walks + 1, "uncorrectable hit did not walk");
    expect_read(REG_ECC_COUNT, 32'hFFFF_FFFF, 32'h0001_0003, "ECC_COUNT after the uncorrectable hit");
    request.tag = 8'h22;
    expect_lookup(2, request, STATUS_OK, "hit on the new entry");
    check(walks_for(16'h0A00, 45'h42) == walks + 1, "new entry missed");
    check(last_response_cycle[2] - last_accept_cycle[2] == 6, "hit latency after the uncorrectable hit");

    // Injection arms only the first of two fills in a row, over several bank pairs
    walker_in_order = 1;
    walker_latency_min = 20;
    walker_latency_max = 20;
    foreach (first_banks[k]) begin
      first_page = page_in_set(first_banks[k], 8'h50 + 8'(k), 1);
      second_page = page_in_set(second_banks[k], 8'h50 + 8'(k), 2);
      expect_write(REG_ECC_INJECT, 32'h0001_0009 + 32'(k), AHB_OKAY, "injection before two fills");
      walks = walk_log.size();
      send(4, make_request(16'h0A02, first_page, 3'b000, 8'(8'h30 + k)));
      wait_cycles(1);
      send(5, make_request(16'h0A02, second_page, 3'b000, 8'(8'h30 + k)));
      settle(600, 0, "two fills in a row");
      check(walk_log.size() == walks + 2, $sformatf("banks %0d and %0d: two misses did not give two walks",
                                                    first_banks[k], second_banks[k]));

      // The fills leave in walk order, which the unit chooses
      if (walk_log.size() == walks + 2 && walk_log[walks].vpn == second_page) begin
        second_page = first_page;
        first_page = walk_log[walks].vpn;
      end
      probe(6, 16'h0A02, '{first_page}, 3'b000, '{0}, "hit on the first of two fills");
      expect_read(REG_ECC_COUNT, 32'hFFFF_FFFF, 32'h0001_0004 + 32'(k),
                  $sformatf("ECC_COUNT after a hit on the first of two fills, page %h", first_page));
      probe(6, 16'h0A02, '{second_page}, 3'b000, '{0}, "hit on the second of two fills");
      expect_read(REG_ECC_COUNT, 32'hFFFF_FFFF, 32'h0001_0004 + 32'(k),
                  $sformatf("ECC_COUNT after a hit on the second of two fills, page %h", second_page));
    end
    walker_in_order = 0;
    walker_latency_min = 8;
    walker_latency_max = 40;

    // Corrections on every bank under traffic
    for (int b = 0; b < BANKS; b++) begin
      expect_write(REG_ECC_INJECT, 32'h0001_0000 + 32'(b * 29 + 1), AHB_OKAY, "single-bit injection per bank");
      expect_lookup(3, make_request(16'h0A01, VPN_BITS'(45'h60 + b), 3'b000, 8'(b)), STATUS_OK, "fill per bank");
    end
    foreach (traffic[e]) set_stream(e, 16'h0A01, 45'h60, 4);
    wait_cycles(300);
    stop_traffic();
    settle(1000, 0, "ECC traffic");
    check_injection_in_sweep();
    check_both_ways();
  endtask

  // ECC_INJECT armed ahead of a run of fills that reach the banks during a sweep of another space, so that
  // good installs wait for the banks' fill slot while the following fills, fatal ones among them, are checked.
  // Only the first entry installed after the write may carry the flip.
  task automatic check_injection_in_sweep();
    bit [SPACE_BITS-1:0] space = 16'h0A03;
    bit [VPN_BITS-1:0] pages [7];
    bit good [7];
    bit pattern [7] = '{0, 1, 0, 1, 1, 0, 1};
    bit [VPN_BITS-1:0] first_good;
    bit [VPN_BITS-1:0] page;
    bit [31:0] count_before;
    bit [31:0] expected;
    bit [7:0] tag;
    int walks;
    int invalidates_before;
    int waits;
    bit found;
    string what;
    string note;

    walker_in_order = 1;
    walker_latency_min = 20;
    walker_latency_max = 20;
    for (int round = 0; round < 4; round++) begin
      what = $sformatf("injection during a sweep, round %0d", round);
      foreach (pages[k]) begin
        pages[k] = page_in_set((round + k) % BANKS, 8'h60 + 8'(8 * round + k), 1);
        good[k] = pattern[(k + round) % 7];
        if (!good[k]) model.set_page(space, pages[k], 28'h0A3_0000 + 28'(16 * round + k), 2'b01, 4'd9);
      end
      read_register(REG_ECC_COUNT, count_before);
      expect_write(REG_ECC_INJECT, 32'h0001_0000 + 32'(7 + 13 * round), AHB_OKAY, what);
      invalidates_before = invalidates_seen;
      start_shootdown(16'h0AF0 + 16'(round), what);
      walks = walk_log.size();
      foreach (pages[k]) begin
        void'(take_tag(4, tag));
        send(4, make_request(space, pages[k], 3'b000, tag));
      end
      waits = 0;
      for (int i = 0; i < 600 && !(engines_quiet() && model.outstanding == 0 && walker_queue.size() == 0 &&
                                   !ptw_fill_valid); i++) begin
        wait_cycles(1);
        if (ptw_fill_valid && !ptw_fill_ready) waits++;
      end
      check(model.outstanding == 0, $sformatf("%s: %0d requests unanswered", what, model.outstanding));
      $display("INFO %s: fills done %0s the invalidate, fill port held for %0d cycles", what,
               invalidates_seen == invalidates_before ? "before" : "after", waits);
      wait_invalidate(invalidates_before, 3000, what);
      wait_done(16'h0AF0 + 16'(round), what);

      // The first good fill in walk order is the first entry installed
      check(walk_log.size() == walks + 7, $sformatf("%s: %0d walks, expected 7", what, walk_log.size() - walks));
      found = 0;
      first_good = '0;
      for (int i = walks; i < walk_log.size(); i++) begin
        foreach (pages[k]) begin
          if (!found && good[k] && walk_log[i].vpn == pages[k]) begin
            first_good = pages[k];
            found = 1;
          end
        end
      end
      check(found, $sformatf("%s: no good page walked", what));
      expected = count_before;
      for (int i = walks; i < walk_log.size(); i++) begin
        page = walk_log[i].vpn;
        foreach (pages[k]) begin
          if (good[k] && page == pages[k]) begin
            probe(6, space, '{page}, 3'b000, '{0}, what);
            note = "";
            if (page == first_good) begin
              expected[15:0] += 1;
              note = ", the first installed";
            end
            expect_read(REG_ECC_COUNT, 32'hFFFF_FFFF, expected,
                        $sformatf("%s: ECC_COUNT after a hit on page %h%s", what, page, note));
          end
        end
      end
    end
    walker_in_order = 0;
    walker_latency_min = 8;
    walker_latency_max = 40;
  endtask

  // Random traffic on shared pages, with back-pressure everywhere
  task automatic test_mixed();
    longint cycles;
    walker_ready_percent = 70;
    walker_latency_min = 4;
    walker_latency_max = 120;
    foreach (traffic[e]) begin
      set_stream(e, 16'h0B00 + 16'(e % 3), VPN_BITS'(45'h100), 600, TRAFFIC_RANDOM);
      traffic_access[e] = 3'(e % 3);
      rsp_ready_percent[e] = 60 + 2 * e;
    end
    model.faulty_space[16'h0B01] = 1;
    wait_cycles(1500);
    expect_write(REG_REPLAY, 1, AHB_OKAY, "mixed replay");
    wait_cycles(500);
    space_paused[16'h0B02] = 1;
    wait_cycles(30);
    model.remap_space(16'h0B02);
    shootdown(16'h0B02, "mixed shootdown", cycles);
    space_paused.delete();
    wait_cycles(1000);
    stop_traffic();
    settle(6000, 1, "mixed");
    replay_all("mixed replay");
  endtask

  // Replay queue overlaps
  localparam bit [SPACE_BITS-1:0] HIT_SPACE = 16'h0C00;

  int page_owner [bit [VPN_BITS-1:0]];

  // Fields of a page: region, trial, engine, position and the engine's own bank. Positions 24 to 29
  // are kept for the hit pages, so that no other page shares their sets.
  function automatic bit [VPN_BITS-1:0] overlap_page(int region, int trial, int engine, int position);
    return VPN_BITS'(region) << 24 | VPN_BITS'(trial) << 12 | VPN_BITS'(engine) << 7 | VPN_BITS'(position) << 2 |
           VPN_BITS'(engine % BANKS);
  endfunction

  function automatic bit [VPN_BITS-1:0] hit_page(int engine, int index);
    return overlap_page(1, 0, engine, 24 + index);
  endfunction

  function automatic bit [PPN_BITS-1:0] overlap_ppn(bit [VPN_BITS-1:0] vpn);
    return PPN_BITS'(28'h0C0_0000 ^ vpn[27:0]);
  endfunction

  task automatic send_page(int engine, bit [SPACE_BITS-1:0] space, bit [VPN_BITS-1:0] vpn);
    bit [7:0] tag;
    void'(take_tag(engine, tag));
    page_owner[vpn] = engine;
    send(engine, make_request(space, vpn, 3'b000, tag));
  endtask

  task automatic send_hits(int engine, int first, int count);
    bit [7:0] tag;
    for (int i = first; i < first + count; i++) begin
      void'(take_tag(engine, tag));
      send(engine, make_request(HIT_SPACE, hit_page(engine, i), 3'b000, tag));
    end
  endtask

  task automatic hold_walks(bit hold);
    walker_latency_min = hold ? 1_000_000 : 20;
    walker_latency_max = hold ? 1_000_000 : 20;
  endtask

  task automatic wait_walk_count(int count, string what);
    for (int i = 0; i < 600 && walk_log.size() < count; i++) wait_cycles(1);
    check(walk_log.size() >= count, $sformatf("%s: %0d walks seen, expected %0d", what, walk_log.size(), count));
  endtask

  task automatic wait_fault_count(int count, string what);
    for (int i = 0; i < 600 && fault_log.size() < count; i++) wait_cycles(1);
    check(fault_log.size() == count, $sformatf("%s: %0d faults seen, expected %0d", what, fault_log.size(), count));
  endtask

  function automatic int walk_id_of(bit [SPACE_BITS-1:0] space, bit [VPN_BITS-1:0] vpn);
    for (int k = walk_log.size() - 1; k >= 0; k--) begin
      if (walk_log[k].space == space && walk_log[k].vpn == vpn) return walk_id_log[k];
    end
    return 0;
  endfunction

  function automatic int answered_total(int engine);
    return answered_count[engine][0] + answered_count[engine][1] + answered_count[engine][2] + answered_count[engine][3];
  endfunction

  task automatic read_drops(output int drops);
    bit [31:0] value;
    read_register(REG_DROP_COUNT, value);
    drops = value[15:0];
  endtask

  // The walks from first_walk on for pages of the engine in the space must be the faults from first_fault
  // on, in fault order and under the walk IDs they were parked with
  task automatic check_replay_order(int engine, bit [SPACE_BITS-1:0] space, int first_fault, int first_walk,
                                    int expected_count, string what);
    request_t expected [$];
    bit [7:0] expected_id [$];
    int position = 0;

    for (int k = first_fault; k < fault_log.size(); k++) begin
      if (fault_log[k].space != space || !page_owner.exists(fault_log[k].vpn) || page_owner[fault_log[k].vpn] != engine)
        continue;
      expected.push_back(fault_log[k]);
      expected_id.push_back(fault_id_log[k]);
    end
    check(expected.size() == expected_count, $sformatf("%s: engine %0d has %0d faults, expected %0d", what, engine,
                                                       expected.size(), expected_count));
    for (int k = first_walk; k < walk_log.size(); k++) begin
      if (walk_log[k].space != space || !page_owner.exists(walk_log[k].vpn) || page_owner[walk_log[k].vpn] != engine)
        continue;
      if (position < expected.size()) begin
        check(walk_log[k].vpn == expected[position].vpn && walk_id_log[k] == expected_id[position],
              $sformatf("%s: engine %0d replay walk %0d for page %h under walk ID %02h, expected page %h under %02h",
                        what, engine, position, walk_log[k].vpn, walk_id_log[k], expected[position].vpn,
                        expected_id[position]));
      end
      position++;
    end
    check(position == expected.size(), $sformatf("%s: engine %0d has %0d replay walks, expected %0d", what, engine,
                                                 position, expected.size()));
  endtask

  // A held page is mapped only after its faulting fill is taken, because the walker builds a fill when it
  // presents it
  task automatic fix_after_fill(bit [7:0] ids [$], bit [SPACE_BITS-1:0] space, bit [VPN_BITS-1:0] vpns [$],
                                string what);
    bit fixed [$];
    int left = ids.size();
    foreach (ids[i]) fixed.push_back(0);
    for (int i = 0; i < 400 && left > 0; i++) begin
      foreach (ids[k]) begin
        if (!fixed[k] && !model.walk_busy[ids[k]]) begin
          model.set_page(space, vpns[k], overlap_ppn(vpns[k]), 2'b01, 4'd0);
          fixed[k] = 1;
          left--;
        end
      end
      if (left > 0) wait_cycles(1);
    end
    check(left == 0, $sformatf("%s: %0d held fills never taken", what, left));
  endtask

  // REPLAY against the issue of a list head and against a fault that parks behind it. Engines 4 to 6 hold
  // their response queues full, so the head issued by the first REPLAY stays in the port's replay register
  // and the next pop waits for the rise of rsp_ready. Engines 7 to 9 take their responses throughout.
  task automatic check_replay_pops();
    int engines [] = '{4, 5, 6, 7, 8, 9};
    int lengths [] = '{1, 2, 3, 1, 2, 3};
    bit [SPACE_BITS-1:0] space;
    bit [VPN_BITS-1:0] pages [ENGINES][$];
    bit [7:0] first_ids [$];
    bit [7:0] second_ids [$];
    bit [VPN_BITS-1:0] first_pages [$];
    bit [VPN_BITS-1:0] second_pages [$];
    int ok_before [ENGINES];
    int first_fault;
    int first_walk;
    int replay_walk;
    int parked;
    longint replay_start;
    int e;
    string what;

    for (int trial = 0; trial < 28; trial++) begin
      what = $sformatf("second REPLAY started %0d cycles before rsp_ready and the fill", trial);
      space = 16'h0C10 + 16'(trial);
      hold_walks(0);

      // Parked lists of 1 to 3 per engine
      first_fault = fault_log.size();
      parked = 0;
      foreach (engines[i]) begin
        e = engines[i];
        pages[e].delete();
        for (int p = 0; p < lengths[i] + 2; p++) begin
          pages[e].push_back(overlap_page(2, trial, e, p));
          model.set_page(space, pages[e][p], overlap_ppn(pages[e][p]), 2'b01, 4'd1 + 4'(p % 7));
        end
        parked += lengths[i];
      end
      for (int p = 0; p < 3; p++) begin
        foreach (engines[i]) if (p < lengths[i]) send_page(engines[i], space, pages[engines[i]][p]);
      end
      wait_fault_count(first_fault + parked, what);

      // Two more faulting walks per engine, both fills held
      hold_walks(1);
      first_walk = walk_log.size();
      foreach (engines[i]) begin
        send_page(engines[i], space, pages[engines[i]][lengths[i]]);
        send_page(engines[i], space, pages[engines[i]][lengths[i] + 1]);
      end
      wait_walk_count(first_walk + 2 * engines.size(), what);
      hold_walks(0);
      first_ids.delete();
      second_ids.delete();
      first_pages.delete();
      second_pages.delete();
      foreach (engines[i]) begin
        e = engines[i];
        first_pages.push_back(pages[e][lengths[i]]);
        second_pages.push_back(pages[e][lengths[i] + 1]);
        first_ids.push_back(8'(walk_id_of(space, pages[e][lengths[i]])));
        second_ids.push_back(8'(walk_id_of(space, pages[e][lengths[i] + 1])));
      end

      // Full response queues on engines 4 to 6
      for (int i = 0; i < 3; i++) begin
        rsp_ready_percent[engines[i]] = 0;
        send_hits(engines[i], 0, 4);
      end
      wait_cycles(30);

      foreach (engines[i]) begin
        e = engines[i];
        for (int p = 0; p < lengths[i]; p++) model.set_page(space, pages[e][p], overlap_ppn(pages[e][p]), 2'b01, 4'd0);
        ok_before[e] = answered_count[e][STATUS_OK];
      end
      replay_walk = walk_log.size();
      expect_write(REG_REPLAY, 1, AHB_OKAY, what);
      wait_cycles(10);

      // First append behind the queued slots
      foreach (first_ids[i]) release_walk(first_ids[i]);
      fix_after_fill(first_ids, space, first_pages, what);
      wait_cycles(20);

      replay_start = cycle;
      fork
        expect_write(REG_REPLAY, 1, AHB_OKAY, what);
        begin
          wait_cycles(trial);
          for (int i = 0; i < 3; i++) rsp_ready_percent[engines[i]] = 100;
          foreach (second_ids[i]) release_walk(second_ids[i]);
        end
      join
      if (trial == 0) $display("INFO second REPLAY write ends %0d cycles after it starts", ahb_end_cycle - replay_start);
      fix_after_fill(second_ids, space, second_pages, what);
      wait_cycles(200);

      // Only a last fault that missed the second REPLAY may still be parked
      foreach (engines[i]) begin
        e = engines[i];
        for (int t = 0; t < 256; t++) begin
          if (model.busy[e][t] && model.pending[e][t].space == space) begin
            check(model.pending[e][t].vpn == pages[e][lengths[i] + 1],
                  $sformatf("%s: engine %0d page %h still parked after the second REPLAY", what, e,
                            model.pending[e][t].vpn));
          end
        end
      end

      expect_write(REG_REPLAY, 1, AHB_OKAY, what);
      settle(1500, 0, what);
      foreach (engines[i]) begin
        e = engines[i];
        check_replay_order(e, space, first_fault, replay_walk, lengths[i] + 2, what);
        check(answered_count[e][STATUS_OK] == ok_before[e] + lengths[i] + 2 + (i < 3 ? 4 : 0),
              $sformatf("%s: engine %0d answered %0d ok, expected %0d", what, e, answered_count[e][STATUS_OK] -
                        ok_before[e], lengths[i] + 2 + (i < 3 ? 4 : 0)));
      end
    end
  endtask

  // REPLAY against the scan's removal of a faulted entry. Every engine parks a list in spaces A and B,
  // B is shot down, and the REPLAY write lands at a different point of the scan in each trial.
  task automatic check_replay_removals();
    string patterns [] = '{"B", "A", "AB", "BA", "BB", "ABA", "BAB", "AAB", "BAA", "ABB", "BBA", "BBB", "AB", "BA"};
    bit [SPACE_BITS-1:0] space_a;
    bit [SPACE_BITS-1:0] space_b;
    bit [SPACE_BITS-1:0] space;
    bit [VPN_BITS-1:0] vpn;
    int count_a [ENGINES];
    int count_b;
    int total;
    int first_fault;
    int first_walk;
    int cancelled_before;
    int count_before;
    int walks_b;
    int delay;
    longint cycles;
    string what;

    for (int trial = 0; trial < 8; trial++) begin
      delay = 4 + 11 * trial;
      what = $sformatf("REPLAY written %0d cycles after the shootdown", delay);
      space_a = 16'h0C40 + 16'(2 * trial);
      space_b = space_a + 1;
      hold_walks(0);
      first_fault = fault_log.size();
      count_b = 0;
      total = 0;
      foreach (patterns[e]) count_a[e] = 0;
      for (int p = 0; p < 3; p++) begin
        foreach (patterns[e]) begin
          if (p >= patterns[e].len()) continue;
          space = patterns[e][p] == "B" ? space_b : space_a;
          vpn = overlap_page(3, trial, e, p);
          model.set_page(space, vpn, overlap_ppn(vpn), 2'b01, 4'd1 + 4'((p + e) % 7));
          send_page(e, space, vpn);
          if (space == space_b) count_b++;
          else count_a[e]++;
          total++;
        end
      end
      wait_fault_count(first_fault + total, what);
      model.fix_faults();

      cancelled_before = cancelled_total();
      first_walk = walk_log.size();
      count_before = invalidates_seen;
      start_shootdown(space_b, what);
      wait_cycles(delay);
      expect_write(REG_REPLAY, 1, AHB_OKAY, what);
      wait_invalidate(count_before, 3000, what);
      cycles = invalidate_cycle - model.shootdown_write_cycle;
      check(cycles <= 1100, $sformatf("%s: invalidate %0d cycles after the write", what, cycles));
      wait_done(space_b, what);
      for (int i = 0; i < 1000 && model.outstanding > 0; i++) wait_cycles(1);
      check(model.outstanding == 0, $sformatf("%s: %0d requests left parked", what, model.outstanding));
      expect_write(REG_REPLAY, 1, AHB_OKAY, what);
      settle(1000, 0, what);

      check(cancelled_total() == cancelled_before + count_b, $sformatf("%s: %0d cancelled, expected %0d", what,
                                                                      cancelled_total() - cancelled_before, count_b));
      walks_b = 0;
      for (int k = first_walk; k < walk_log.size(); k++) if (walk_log[k].space == space_b) walks_b++;
      check(walks_b == 0, $sformatf("%s: %0d walks of the space shot down", what, walks_b));
      foreach (patterns[e]) check_replay_order(e, space_a, first_fault, first_walk, count_a[e], what);
    end
  endtask

  // Engine 12 at one free credit with rsp_ready low while a fill burst and hits arrive for it
  task automatic check_credit_fills();
    int engine = 12;
    bit [SPACE_BITS-1:0] space;
    bit [VPN_BITS-1:0] vpn;
    bit [7:0] ids [$];
    int first_walk;
    int ok_before;
    int fault_before;
    int answered_before;
    string what;

    for (int offset = 0; offset < 8; offset++) begin
      what = $sformatf("engine %0d at one free credit, hits %0d cycles after the fills", engine, offset);
      space = 16'h0C60 + 16'(offset);
      hold_walks(1);
      first_walk = walk_log.size();
      for (int i = 0; i < 4; i++) begin
        vpn = overlap_page(4, offset, engine, i);
        model.set_page(space, vpn, overlap_ppn(vpn), 2'b01, i == 1 ? 4'd9 : 4'd0);
        send_page(engine, space, vpn);
      end
      wait_walk_count(first_walk + 4, what);
      hold_walks(0);
      ids.delete();
      for (int k = first_walk; k < walk_log.size(); k++) ids.push_back(walk_id_log[k]);

      rsp_ready_percent[engine] = 0;
      send_hits(engine, 0, 3);
      wait_cycles(25);
      ok_before = answered_count[engine][STATUS_OK];
      fault_before = answered_count[engine][STATUS_FAULT];
      answered_before = answered_total(engine);
      foreach (ids[i]) release_walk(ids[i]);
      wait_cycles(offset);
      send_hits(engine, 3, 2);
      wait_cycles(60);
      check(rsp_valid[engine], {what, ": no response waiting while rsp_ready is low"});
      check(walk_log.size() == first_walk + 4, {what, ": a hit walked"});
      rsp_ready_percent[engine] = 100;
      settle(800, 0, what);
      check(answered_count[engine][STATUS_OK] == ok_before + 3 + 5 && answered_count[engine][STATUS_FAULT] ==
            fault_before + 1 && answered_total(engine) == answered_before + 9,
            $sformatf("%s: %0d ok and %0d fault responses of %0d, expected 8, 1 and 9", what,
                      answered_count[engine][STATUS_OK] - ok_before, answered_count[engine][STATUS_FAULT] -
                      fault_before, answered_total(engine) - answered_before));
    end
  endtask

  // Engine 12 at one free credit with rsp_ready low while the scan cancels its walks and its lookups
  // of the blocked space come in
  task automatic check_credit_cancels();
    int engine = 12;
    bit [SPACE_BITS-1:0] space = 16'h0C70;
    bit [VPN_BITS-1:0] vpn;
    bit [7:0] ids [$];
    int first_walk;
    int ok_before;
    int cancelled_before;
    int drops_before;
    int drops;
    int count_before;
    string what = "engine 12 at one free credit during a shootdown of its walks";

    read_drops(drops_before);
    hold_walks(1);
    first_walk = walk_log.size();
    for (int i = 0; i < 4; i++) send_page(engine, space, overlap_page(5, 0, engine, i));
    wait_walk_count(first_walk + 4, what);
    hold_walks(0);
    for (int k = first_walk; k < walk_log.size(); k++) ids.push_back(walk_id_log[k]);

    rsp_ready_percent[engine] = 0;
    send_hits(engine, 0, 3);
    wait_cycles(25);
    ok_before = answered_count[engine][STATUS_OK];
    cancelled_before = answered_count[engine][STATUS_CANCELLED];
    count_before = invalidates_seen;
    start_shootdown(space, what);
    wait_cycles(12);
    for (int i = 4; i < 6; i++) send_page(engine, space, overlap_page(5, 0, engine, i));
    wait_cycles(80);
    check(rsp_valid[engine], {what, ": no response waiting while rsp_ready is low"});
    rsp_ready_percent[engine] = 100;
    wait_invalidate(count_before, 3000, what);
    wait_done(space, what);

    foreach (ids[i]) release_walk(ids[i]);
    for (int i = 0; i < 400 && model.walks_outstanding > 0; i++) wait_cycles(1);
    wait_cycles(20);
    settle(800, 0, what);
    read_drops(drops);
    check(drops == drops_before + 4, $sformatf("%s: %0d fills dropped, expected 4", what, drops - drops_before));
    check(answered_count[engine][STATUS_CANCELLED] == cancelled_before + 6 && answered_count[engine][STATUS_OK] ==
          ok_before + 3, $sformatf("%s: %0d cancelled and %0d ok, expected 6 and 3", what,
                                   answered_count[engine][STATUS_CANCELLED] - cancelled_before,
                                   answered_count[engine][STATUS_OK] - ok_before));
  endtask

  // A fill for a walking slot of the space released around the scan's stale mark. The first trial
  // holds the fill past done and gives the cycle of the scan's cancelled response, and the others
  // release it from 10 cycles before that to 2 cycles after.
  task automatic check_stale_fill();
    int engine = 13;
    int holder = 14;
    bit [SPACE_BITS-1:0] space;
    bit [SPACE_BITS-1:0] other;
    bit [VPN_BITS-1:0] vpn;
    bit [7:0] id;
    int calibrated = 0;
    int offset;
    int first_walk;
    int cancelled_before;
    int answered_before;
    int drops_before;
    int drops;
    int count_before;
    int dropped_trials = 0;
    int accepted_trials = 0;
    longint write_cycle;
    longint fill_cycle;
    longint response_cycle;
    string what;

    for (int trial = 0; trial < 14; trial++) begin
      offset = trial == 0 ? -1 : calibrated - 11 + trial;
      what = trial == 0 ? "stale fill held past done" : $sformatf("fill released %0d cycles after the shootdown write",
                                                                 offset);
      space = 16'h0CA0 + 16'(trial);
      other = 16'h0CC0 + 16'(trial);

      // Six walks of another space ahead of the slot
      hold_walks(1);
      first_walk = walk_log.size();
      for (int i = 0; i < 6; i++) send_page(holder, other, overlap_page(6, trial, holder, i));
      wait_walk_count(first_walk + 6, what);
      vpn = overlap_page(6, trial, engine, 0);
      send_page(engine, space, vpn);
      wait_walk_count(first_walk + 7, what);
      id = 8'(walk_id_of(space, vpn));
      hold_walks(0);

      read_drops(drops_before);
      cancelled_before = answered_count[engine][STATUS_CANCELLED];
      answered_before = answered_total(engine);
      count_before = invalidates_seen;
      fill_cycle = 0;
      response_cycle = 0;
      fork
        start_shootdown(space, what);
        if (offset >= 0) begin
          while (!model.shootdown_active) wait_cycles(1);
          while (cycle < model.shootdown_write_cycle + offset) wait_cycles(1);
          release_walk(id);
        end
      join
      write_cycle = model.shootdown_write_cycle;
      for (int i = 0; i < 3000 && (response_cycle == 0 || (offset >= 0 && fill_cycle == 0)); i++) begin
        wait_cycles(1);
        if (response_cycle == 0 && answered_total(engine) > answered_before) response_cycle = last_response_cycle[engine];
        if (fill_cycle == 0 && !model.walk_busy[id]) fill_cycle = cycle;
      end
      wait_invalidate(count_before, 3000, what);
      wait_done(space, what);
      if (trial == 0) begin
        calibrated = int'(response_cycle - write_cycle);
        $display("INFO %s: cancelled response %0d cycles after the shootdown write", what, calibrated);
        release_walk(id);
        for (int i = 0; i < 200 && model.walk_busy[id]; i++) wait_cycles(1);
        fill_cycle = cycle;
      end
      release_all_walks();
      settle(800, 0, what);
      read_drops(drops);

      check(answered_count[engine][STATUS_CANCELLED] == cancelled_before + 1 && answered_total(engine) ==
            answered_before + 1, $sformatf("%s: %0d responses, %0d cancelled, expected one cancelled", what,
                                           answered_total(engine) - answered_before,
                                           answered_count[engine][STATUS_CANCELLED] - cancelled_before));
      check(drops - drops_before <= 1, $sformatf("%s: %0d fills dropped", what, drops - drops_before));
      if (fill_cycle > response_cycle) begin
        check(drops == drops_before + 1, $sformatf("%s: fill taken %0d cycles after the cancelled response, %0d dropped",
                                                   what, fill_cycle - response_cycle, drops - drops_before));
      end
      if (drops == drops_before) begin
        check(response_cycle > fill_cycle, $sformatf("%s: fill accepted, but the cancelled response came %0d cycles before it",
                                                     what, fill_cycle - response_cycle));
        accepted_trials++;
      end else begin
        dropped_trials++;
      end
      $display("INFO %s: fill taken %0d, response %0d cycles after the write, %0d dropped", what,
               fill_cycle - write_cycle, response_cycle - write_cycle, drops - drops_before);
    end
    check(dropped_trials > 1 && accepted_trials > 0, $sformatf("stale fill: %0d trials dropped the fill and %0d accepted it",
                                                              dropped_trials, accepted_trials));
  endtask

  // Every slot walking in the space shot down, with the other engines streaming misses that can only be
  // answered retry, at one free credit
  task automatic check_full_sweep();
    int retries_before [ENGINES];
    int cancelled_before;
    int drops_before;
    int drops;
    int count_before;
    int busy;
    longint cycles;
    string what = "sweep with every slot walking";

    take_every_slot(3, 0, what);
    read_drops(drops_before);

    // Retries for engine 12 at one free credit with rsp_ready low
    rsp_ready_percent[12] = 0;
    send_hits(12, 0, 3);
    wait_cycles(25);
    retries_before[12] = answered_count[12][STATUS_RETRY];
    for (int i = 0; i < 3; i++) send_page(12, 16'h0C90, overlap_page(7, 0, 12, i));
    wait_cycles(60);
    check(rsp_valid[12] && answered_count[12][STATUS_RETRY] == retries_before[12],
          {what, ": engine 12 response not held while rsp_ready is low"});

    for (int e = 1; e < ENGINES; e++) begin
      set_stream(e, 16'h0C80 + 16'(e), VPN_BITS'(45'h4000_0000) + VPN_BITS'(e) * 45'h1_0000, 4096);
      rsp_ready_percent[e] = 50;
      retries_before[e] = answered_count[e][STATUS_RETRY];
    end
    wait_cycles(200);
    for (int e = 1; e < ENGINES; e++) begin
      check(answered_count[e][STATUS_RETRY] > retries_before[e], $sformatf("%s: engine %0d got no retry", what, e));
    end

    cancelled_before = answered_count[0][STATUS_CANCELLED];
    count_before = invalidates_seen;
    start_shootdown(request_space(3, 0), what);
    wait_invalidate(count_before, 3000, what);
    cycles = invalidate_cycle - model.shootdown_write_cycle;
    $display("INFO %s: invalidate %0d cycles after the write", what, cycles);
    check(cycles <= 1100, $sformatf("%s: invalidate %0d cycles after the write, limit 1100", what, cycles));
    wait_done(request_space(3, 0), what);
    check(answered_count[0][STATUS_CANCELLED] == cancelled_before + SLOTS,
          $sformatf("%s: %0d walking requests cancelled, expected %0d", what,
                    answered_count[0][STATUS_CANCELLED] - cancelled_before, SLOTS));

    // The held fills are all stale now
    release_all_walks();
    busy = SLOTS;
    for (int i = 0; i < 3000 && busy > 0; i++) begin
      wait_cycles(1);
      busy = 0;
      foreach (model.walk_busy[k]) if (model.walk_busy[k] && model.walk_request[k].space == request_space(3, 0)) busy++;
    end
    check(busy == 0, $sformatf("%s: %0d stale fills never taken", what, busy));
    wait_cycles(20);
    read_drops(drops);
    check(drops == drops_before + SLOTS, $sformatf("%s: %0d fills dropped, expected %0d", what, drops - drops_before,
                                                   SLOTS));

    stop_traffic();
    foreach (rsp_ready_percent[e]) rsp_ready_percent[e] = 100;
    settle(6000, 0, what);
  endtask

  task automatic test_replay_overlap();
    log_walks = 1;
    walker_in_order = 0;
    foreach (traffic[e]) begin
      for (int i = 0; i < 6; i++) model.set_page(HIT_SPACE, hit_page(e, i), overlap_ppn(hit_page(e, i)), 2'b01, 4'd0);
    end
    foreach (traffic[e]) if (e inside {[4:6], 12}) send_hits(e, 0, 6);
    settle(1000, 0, "hit pages");

    check_credit_fills();
    check_replay_pops();
    check_replay_removals();
    check_credit_cancels();
    check_stale_fill();
    check_full_sweep();
  endtask

  // SHOOTDOWN writes cut by hresetn in their data phase
  localparam bit [SPACE_BITS-1:0] CUT_SPACE = 16'hA5C3;
  localparam bit [VPN_BITS-1:0] KEPT_PAGE = 45'h2468;

  task automatic test_hclk_reset_shootdown();
    response_t response;
    bit [7:0] tag;
    real offset;
    int low_cycles;
    int count_before;
    int taken;
    int walks;
    int polls;
    int trials = 0;
    int carried_out = 0;
    int failed = 0;
    bit [31:0] status;
    bit [31:0] irq_status;
    string seen;

    log_walks = 1;
    ack_delay_min = 1;
    ack_delay_max = 7;
    expect_lookup(2, make_request(16'h0000, KEPT_PAGE, 3'b000, 8'h01), STATUS_OK, "space 0 fill");
    expect_lookup(2, make_request(16'h0000, KEPT_PAGE, 3'b000, 8'h02), STATUS_OK, "space 0 hit");
    check(walks_for(16'h0000, KEPT_PAGE) == 1, "space 0 page walked again after its fill");

    for (int trial = 0; trial < 32 && errors < 20; trial++) begin
      offset = 0.05 + 2.30 * real'(trial) / 31.0;
      low_cycles = 4 + trial % 3;
      count_before = invalidates_seen;
      trials++;

      // Odd and even hclk edges sit at different mclk phases, so both are used
      @(hclk_sampled);
      if (hclk_cycle % 2 != trial % 2) @(hclk_sampled);
      #(0.2 * HCLK_PERIOD);
      ahb_hsel = 1;
      ahb_haddr = 32'(REG_SHOOTDOWN);
      ahb_htrans = 2'b10;
      ahb_hwrite = 1;
      ahb_hsize = 3'd2;
      @(hclk_sampled);
      check(ahb_hreadyout, $sformatf("hclk reset trial %0d: SHOOTDOWN address phase not taken", trial));

      // Data phase, with hresetn falling inside it
      fork
        begin
          #(0.2 * HCLK_PERIOD);
          ahb_idle();
          ahb_hwdata = 32'(CUT_SPACE);
        end
        begin
          #(offset);
          hresetn = 0;
        end
      join
      @(hclk_sampled);
      model.start_shootdown(CUT_SPACE, cycle);
      repeat (low_cycles - 1) @(hclk_sampled);
      #(0.2 * HCLK_PERIOD);
      hresetn = 1;

      // A shootdown that is carried out must end before the next trial
      polls = 0;
      do begin
        read_register(REG_STATUS, status);
        polls++;
      end while (status[1:0] != 2'b00 && polls < 400);
      wait_cycles(20);
      read_register(REG_IRQ_STATUS, irq_status);
      expect_write(REG_IRQ_STATUS, 32'hF, AHB_OKAY, "IRQ_STATUS clear");
      model.finish_shootdown();
      taken = invalidates_seen - count_before;
      if (taken > 0) carried_out++;

      // The translation of space 0 must still hit
      walks = walks_for(16'h0000, KEPT_PAGE);
      void'(take_tag(2, tag));
      lookup(2, make_request(16'h0000, KEPT_PAGE, 3'b000, tag), response);

      seen = "";
      if (status[1:0] != 2'b00) seen = {seen, $sformatf(", STATUS %h never idle", status)};
      if (taken > 1) seen = {seen, $sformatf(", %0d invalidates", taken)};
      if (taken > 0 && last_invalidate.space != CUT_SPACE) seen = {seen, $sformatf(", invalidate of space %04h",
                                                                                   last_invalidate.space)};
      if (taken > 0 && status[31:16] != CUT_SPACE) seen = {seen, $sformatf(", LAST_SPACE %04h at done", status[31:16])};
      if (taken > 0 && !irq_status[0]) seen = {seen, ", no DONE"};
      if (taken == 0 && irq_status[0]) seen = {seen, ", DONE without an invalidate"};
      if (response.status != STATUS_OK) seen = {seen, $sformatf(", space 0 page answered status %0d", response.status)};
      if (walks_for(16'h0000, KEPT_PAGE) != walks) seen = {seen, $sformatf(", space 0 page %0h walked", KEPT_PAGE)};
      if (seen != "") begin
        failed++;
        fail($sformatf("hclk reset trial %0d (hresetn fell %0.3f ns after the address edge, low for %0d edges): %s",
                       trial, offset, low_cycles, seen.substr(2, seen.len() - 1)));
      end
    end
    $display("INFO SHOOTDOWN writes cut by hresetn: %0d trials, %0d carried out, %0d failed", trials, carried_out,
             failed);
    ack_delay_min = 2;
    ack_delay_max = 30;
  endtask

  // Sweep with half of the engines sending requests of the space being shot down
  localparam bit [SPACE_BITS-1:0] KEPT_SPACE = 16'h0110;
  localparam bit [SPACE_BITS-1:0] BLOCKED_SPACE = 16'h7710;

  // The sweep reaches set 255 last, about 683 cycles after it starts. Right after DONE, the page of set 255 of the
  // space in each bank is looked up, all four at once on engine 1: each must be answered ok after a walk, since the
  // shootdown removed it, and a hit would answer with a translation that the finished shootdown took away.
  task automatic lookup_last_set_after_done(bit [SPACE_BITS-1:0] space, string what);
    bit [VPN_BITS-1:0] vpn [BANKS];
    int walks [BANKS];
    int ok_before = answered_count[1][STATUS_OK];
    bit logging = log_walks;
    bit [7:0] tag;
    log_walks = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      vpn[bank] = page_in_set(bank, SETS - 1, 0);
      walks[bank] = walks_for(space, vpn[bank]);
      void'(take_tag(1, tag));
      send(1, make_request(space, vpn[bank], 3'b000, tag));
    end
    for (int i = 0; i < 1000 && answered_count[1][STATUS_OK] < ok_before + BANKS; i++) wait_cycles(1);
    check(answered_count[1][STATUS_OK] == ok_before + BANKS,
          $sformatf("%s: %0d of %0d lookups of set %0d after DONE answered ok", what,
                    answered_count[1][STATUS_OK] - ok_before, BANKS, SETS - 1));
    for (int bank = 0; bank < BANKS; bank++) begin
      check(walks_for(space, vpn[bank]) == walks[bank] + 1,
            $sformatf("%s: bank %0d set %0d page of space %04h hit right after DONE, expected a walk", what, bank,
                      SETS - 1, space));
    end
    log_walks = logging;
  endtask

  task automatic blocked_sweep(bit blocked_engines_run, string what);
    longint other_at_write;
    longint cycles;
    real rate;
    int count_before;
    int cancelled_before = 0;
    int cancelled_after = 0;

    foreach (traffic[e]) begin
      if (e % 2 == 0) set_stream(e, KEPT_SPACE, VPN_BITS'(e * 64), 64);
      else if (blocked_engines_run) set_stream(e, BLOCKED_SPACE, VPN_BITS'(e * 64), 64);
      else traffic[e] = TRAFFIC_IDLE;
      if (e % 2 == 1) cancelled_before += answered_count[e][STATUS_CANCELLED];
    end
    wait_cycles(200);

    // The blocked engines stop only at the invalidate
    counted_space = BLOCKED_SPACE;
    pause_on_invalidate = 1;
    count_before = invalidates_seen;
    start_shootdown(BLOCKED_SPACE, what);
    other_at_write = accepted_other_space;
    wait_invalidate(count_before, 3000, what);
    cycles = invalidate_cycle - model.shootdown_write_cycle;
    rate = real'(other_at_invalidate - other_at_write) / real'(cycles);
    $display("INFO %s: %0.3f lookups a cycle of space %04h, invalidate %0d cycles after the write", what, rate,
             KEPT_SPACE, cycles);
    check(rate >= 2.0, $sformatf("%s: %0.3f lookups a cycle of space %04h, at least 2.0 required", what, rate,
                                 KEPT_SPACE));
    check(cycles <= 1100, $sformatf("%s: invalidate %0d cycles after the write, limit 1100", what, cycles));
    wait_done(BLOCKED_SPACE, what);
    lookup_last_set_after_done(BLOCKED_SPACE, what);
    pause_on_invalidate = 0;
    space_paused.delete();
    counted_space = '1;

    foreach (traffic[e]) if (e % 2 == 1) cancelled_after += answered_count[e][STATUS_CANCELLED];
    if (blocked_engines_run) check(cancelled_after > cancelled_before, $sformatf("%s: no request of space %04h cancelled",
                                                                                 what, BLOCKED_SPACE));
  endtask

  task automatic test_sweep_blocked();
    longint start_walks;

    // Install the 64 pages of every engine
    foreach (traffic[e]) set_stream(e, e % 2 == 0 ? KEPT_SPACE : BLOCKED_SPACE, VPN_BITS'(e * 64), 64);
    for (int i = 0; i < 40; i++) begin
      start_walks = model.walks_seen;
      wait_cycles(200);
      if (i > 3 && model.walks_seen == start_walks) break;
    end
    check(model.walks_seen >= 1024, $sformatf("warm-up walked only %0d times", model.walks_seen));

    blocked_sweep(1, "sweep with lookups of the blocked space");
    blocked_sweep(0, "sweep with the blocked space idle");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "mclk_reset": test_mclk_reset();
      "hclk_tap_reset": test_hclk_tap_reset();
      "registers": test_registers();
      "faults": test_faults();
      "replay": begin
        test_replay();
        test_replay_overlap();
      end
      "shootdown": test_shootdown();
      "cold_start": test_cold_start();
      "bist": test_bist();
      "ecc": test_ecc();
      "mixed": test_mixed();
      "hclk_reset_shootdown": test_hclk_reset_shootdown();
      "sweep_blocked": test_sweep_blocked();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Main sequence
  initial begin : main
    string tests = test_name;
    int separator;
    if ($value$plusargs("test=%s", tests)) ;
    #(1.0);

    // Every domain starts in reset
    wait_cycles(12);
    trst_n = 1;
    #(0.71 * HCLK_PERIOD);
    hresetn = 1;
    wait_cycles(8);
    #(0.43 * mclk_period);
    mrst_n = 1;
    wait_cycles(24);

    // A run can name several tests, which follow one another in one simulation
    while (tests != "") begin
      separator = 0;
      while (separator < tests.len() && tests[separator] != ",") separator++;
      test_name = tests.substr(0, separator - 1);
      tests = separator < tests.len() ? tests.substr(separator + 1, tests.len() - 1) : "";
      run_test();
      stop_traffic();
      settle(3000, 0, "end of test");
    end

    if (!ecc_injected) expect_read(REG_ECC_COUNT, 32'hFFFF_FFFF, 32'h0, "ECC_COUNT with nothing injected");
    $display("INFO %0d mclk cycles, %0d requests accepted, %0d walks", cycle, accepted_total, model.walks_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0);
    #(90000.0 * mclk_period);
    $display("BENCH FAIL watchdog at mclk cycle %0d", cycle);
    $finish;
  end

endmodule
