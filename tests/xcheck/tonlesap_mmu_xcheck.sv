// Four-state check that no control output of tonlesap_mmu is unknown after reset
`timescale 1ns/1ps

module tonlesap_mmu_xcheck;

  // Control outputs, one index each
  localparam int REQ_READY      = 0;
  localparam int RSP_VALID      = 16;
  localparam int PTW_REQ_VALID  = 32;
  localparam int PTW_FILL_READY = 33;
  localparam int INV_VALID      = 34;
  localparam int SCAN_OUT       = 35;
  localparam int HREADYOUT      = 59;
  localparam int HRESP          = 60;
  localparam int IRQ            = 61;
  localparam int TDO            = 62;
  localparam int HRDATA         = 63;
  localparam int CONTROLS       = 64;

  localparam int MCLK_CYCLES_AFTER_RESET = 400;
  localparam int AHB_WAIT_LIMIT          = 64;

  // Clocks
  logic mclk = 1'b0;
  logic hclk = 1'b0;
  logic tck  = 1'b0;

  always #0.5  mclk = ~mclk;
  always #1.25 hclk = ~hclk;
  always #10   tck  = ~tck;

  // Resets, asserted from time zero
  logic mrst_n  = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n  = 1'b0;

  // Engines, walker and invalidate bus, idle
  logic [15:0]       req_valid = '0;
  logic [15:0][71:0] req_data  = '0;
  logic [15:0]       rsp_ready = '1;
  logic [15:0]       req_ready;
  logic [15:0]       rsp_valid;
  logic [15:0][39:0] rsp_data;

  logic         ptw_req_ready  = 1'b1;
  logic         ptw_fill_valid = 1'b0;
  logic [127:0] ptw_fill_data  = '0;
  logic         ptw_req_valid;
  logic [71:0]  ptw_req_data;
  logic         ptw_fill_ready;

  logic [15:0] inv_ack = '0;
  logic        inv_valid;
  logic [31:0] inv_data;

  // AHB-Lite, idle
  logic        ahb_hsel   = 1'b0;
  logic [31:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot  = 4'd0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  // The unit is the only slave, so the bus ready follows its own. An unknown
  // ready is reported by the check and taken as high here, so that the inputs
  // stay known.
  wire ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  // Scan and TAP
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;

  tonlesap_mmu dut (
    .mclk(mclk), .mrst_n(mrst_n), .hclk(hclk), .hresetn(hresetn),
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
    .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata), .ahb_irq(ahb_irq),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo)
  );

  // Bookkeeping
  int unknown_edges [CONTROLS];
  int sanity_failures = 0;
  logic mclk_armed  = 1'b0;
  logic hclk_armed  = 1'b0;
  logic tap_shifting = 1'b0;

  function automatic string control_name(input int index);
    if (index < RSP_VALID)      return $sformatf("eng%0d_req_ready", index - REQ_READY);
    if (index < PTW_REQ_VALID)  return $sformatf("eng%0d_rsp_valid", index - RSP_VALID);
    if (index == PTW_REQ_VALID) return "ptw_req_valid";
    if (index == PTW_FILL_READY) return "ptw_fill_ready";
    if (index == INV_VALID)     return "inv_valid";
    if (index < HREADYOUT)      return $sformatf("scan_out[%0d]", index - SCAN_OUT);
    if (index == HREADYOUT)     return "ahb_hreadyout";
    if (index == HRESP)         return "ahb_hresp";
    if (index == IRQ)           return "ahb_irq";
    if (index == TDO)           return "tdo";
    return "ahb_hrdata";
  endfunction

  // The first unknown edge of each output is printed, later ones are counted
  task automatic note(input int index, input logic value, input string edge_name);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown_edges[index] == 0)
        $display("XCHECK ERROR %t: %s is %b at the %s edge", $realtime, control_name(index), value, edge_name);
      unknown_edges[index]++;
    end
  endtask

  task automatic sanity_error(input string message);
    $display("XCHECK ERROR %t: %s", $realtime, message);
    sanity_failures++;
  endtask

  // Checks on every edge of each output's clock
  always @(posedge mclk or negedge mclk) begin
    if (mclk_armed) begin
      for (int n = 0; n < 16; n++) begin
        note(REQ_READY + n, req_ready[n], mclk ? "rising mclk" : "falling mclk");
        note(RSP_VALID + n, rsp_valid[n], mclk ? "rising mclk" : "falling mclk");
      end
      note(PTW_REQ_VALID, ptw_req_valid, mclk ? "rising mclk" : "falling mclk");
      note(PTW_FILL_READY, ptw_fill_ready, mclk ? "rising mclk" : "falling mclk");
      note(INV_VALID, inv_valid, mclk ? "rising mclk" : "falling mclk");
      if (hclk_armed)
        for (int k = 0; k < 24; k++)
          note(SCAN_OUT + k, scan_out[k], mclk ? "rising mclk" : "falling mclk");
    end
  end

  always @(posedge hclk or negedge hclk) begin
    if (hclk_armed) begin
      note(HREADYOUT, ahb_hreadyout, hclk ? "rising hclk" : "falling hclk");
      note(HRESP, ahb_hresp, hclk ? "rising hclk" : "falling hclk");
      note(IRQ, ahb_irq, hclk ? "rising hclk" : "falling hclk");
    end
  end

  // TDO is driven only in Shift-IR and Shift-DR
  always @(posedge tck)
    if (tap_shifting)
      note(TDO, tdo, "rising tck");

  // The mclk logic resets within 4 cycles of mrst_n falling, and the hclk
  // flops take their reset values at the third hclk edge, two synchronizer
  // stages on. The flags are set without blocking, so that the checks at that
  // same edge still see them low whatever order the simulator picks, and the
  // first check is on the following falling edge.
  initial begin
    repeat (6) @(posedge mclk);
    mclk_armed <= 1'b1;
  end

  initial begin
    repeat (3) @(posedge hclk);
    hclk_armed <= 1'b1;
  end

  // Reset release, a quarter period after an edge
  initial begin
    repeat (20) @(posedge mclk);
    #0.25 mrst_n = 1'b1;
  end

  initial begin
    repeat (8) @(posedge hclk);
    #0.6 hresetn = 1'b1;
  end

  initial begin
    repeat (2) @(posedge tck);
    #5 trst_n = 1'b1;
  end

  // AHB single read, with the read data checked when it ends OKAY
  task automatic ahb_read(input logic [7:0] offset, output logic [31:0] data, output logic error);
    int waits;
    waits = 0;
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= {24'h0, offset};
    ahb_hwrite <= 1'b0;
    ahb_hsize  <= 3'd2;
    @(posedge hclk);
    while (ahb_hready !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      @(posedge hclk);
      waits++;
    end
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT) begin
      @(posedge hclk);
      waits++;
    end
    data  = ahb_hrdata;
    error = ahb_hresp;
    if (waits >= AHB_WAIT_LIMIT)
      sanity_error($sformatf("AHB read of offset 0x%02h did not end within %0d hclk cycles", offset, AHB_WAIT_LIMIT));
    else if (error === 1'b0)
      note(HRDATA, ^data, "rising hclk");
  endtask

  // TAP step, tms and tdi changed on the falling edge and tdo sampled on the rising one
  task automatic tap_step(input logic tms_value, input logic tdi_value, input logic shifting, output logic tdo_sample);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    tap_shifting = shifting;
    @(posedge tck);
    tdo_sample = tdo;
  endtask

  // Register reads once the mclk logic is out of reset
  logic ahb_done = 1'b0;
  logic [31:0] read_data;
  logic        read_error;

  initial begin
    wait (mrst_n === 1'b1);
    repeat (24) @(posedge mclk);
    for (int tries = 0; tries < 32; tries++) begin
      ahb_read(8'h04, read_data, read_error);
      if (read_error === 1'b0 && read_data[2] === 1'b1)
        break;
    end
    if (read_error !== 1'b0 || read_data[2] !== 1'b1)
      sanity_error("STATUS.MCLK_READY did not rise after the mclk reset");
    ahb_read(8'h00, read_data, read_error);
    if (read_error !== 1'b0 || read_data !== 32'h544C0001)
      sanity_error($sformatf("ID read gave 0x%08h, response %b", read_data, read_error));
    ahb_read(8'h08, read_data, read_error);
    ahb_read(8'h0C, read_data, read_error);
    ahb_read(8'h18, read_data, read_error);
    ahb_read(8'h20, read_data, read_error);
    ahb_read(8'h34, read_data, read_error);
    ahb_read(8'h38, read_data, read_error);
    ahb_done = 1'b1;
  end

  // IR scan of IDCODE, then a DR scan of the IDCODE register
  localparam logic [3:0]  IDCODE_INSTRUCTION = 4'b0001;
  localparam logic [31:0] IDCODE             = 32'h17A01001;

  logic        tap_done = 1'b0;
  logic [3:0]  ir_captured;
  logic [31:0] dr_captured;
  logic        sample;

  initial begin
    wait (trst_n === 1'b1);
    tap_step(1'b1, 1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, 1'b0, sample);

    tap_step(1'b1, 1'b0, 1'b0, sample);
    tap_step(1'b1, 1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, 1'b0, sample);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IDCODE_INSTRUCTION[i], 1'b1, sample);
      ir_captured[i] = sample;
    end
    tap_step(1'b1, 1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, 1'b0, sample);

    tap_step(1'b1, 1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, 1'b0, sample);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, 1'b1, sample);
      dr_captured[i] = sample;
    end
    tap_step(1'b1, 1'b0, 1'b0, sample);
    tap_step(1'b0, 1'b0, 1'b0, sample);

    if (ir_captured !== 4'b0001)
      sanity_error($sformatf("instruction register captured %b", ir_captured));
    if (dr_captured !== IDCODE)
      sanity_error($sformatf("IDCODE shifted out as 0x%08h", dr_captured));
    tap_done = 1'b1;
  end

  // End of run and verdict
  initial begin
    int outputs_unknown;
    $timeformat(-9, 3, " ns", 12);
    wait (mrst_n === 1'b1);
    repeat (MCLK_CYCLES_AFTER_RESET) @(posedge mclk);
    wait (ahb_done && tap_done);
    repeat (20) @(posedge mclk);

    outputs_unknown = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_edges[i] != 0) begin
        $display("XCHECK %s unknown on %0d edges", control_name(i), unknown_edges[i]);
        outputs_unknown++;
      end
    end
    if (outputs_unknown != 0 || sanity_failures != 0) begin
      $display("XCHECK FAIL: %0d outputs unknown, %0d other errors, at %t", outputs_unknown, sanity_failures, $realtime);
      $fatal(1, "X check failed");
    end
    $display("XCHECK PASS: every control output known on every edge up to %t", $realtime);
    $finish;
  end

  initial begin
    #5000;
    $display("XCHECK FAIL: run did not finish within 5 us");
    $fatal(1, "X check timed out");
  end

endmodule

