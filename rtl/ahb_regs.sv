// AHB-Lite slave with the unit's registers, the interrupt and the hclk end of the
// crossings to reg_bridge. Local registers answer with no wait state. A transfer that
// needs mclk raises a level request with its payload held, waits for the acknowledge,
// and ends with ERROR if the mclk reset is seen before the answer. The shootdown busy
// state lives here and is reloaded from mclk for a few cycles after an hclk reset.
module ahb_regs
  import tonlesap_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // mclk reset level
  input  logic        mclk_reset,

  // Commands and reads to mclk
  output logic        command_request,
  output logic [3:0]  command_index,
  output ecc_flip_t   command_data,
  input  logic        command_acknowledge,
  input  logic [31:0] command_response,

  // Shootdown to and from mclk
  output logic        shootdown_request,
  output logic [15:0] shootdown_request_space,
  input  logic        shootdown_acknowledge,
  input  logic        shootdown_running,
  input  logic [15:0] shootdown_space,
  input  logic        shootdown_finished_toggle,
  input  logic [15:0] shootdown_finished_space,

  // Fault events from mclk
  input  logic        fault_toggle,
  input  logic        overflow_toggle
);

  localparam int REGISTERS = 15;
  localparam int INDEX_ID = int'(REG_ID[5:2]);
  localparam int INDEX_STATUS = int'(REG_STATUS[5:2]);
  localparam int INDEX_IRQ_STATUS = int'(REG_IRQ_STATUS[5:2]);
  localparam int INDEX_IRQ_ENABLE = int'(REG_IRQ_ENABLE[5:2]);
  localparam int INDEX_SHOOTDOWN = int'(REG_SHOOTDOWN[5:2]);
  localparam int INDEX_REPLAY = int'(REG_REPLAY[5:2]);
  localparam int INDEX_FAULT_COUNT = int'(REG_FAULT_COUNT[5:2]);
  localparam int INDEX_FAULT_POP = int'(REG_FAULT_POP[5:2]);
  localparam int INDEX_FAULT_DATA0 = int'(REG_FAULT_DATA0[5:2]);
  localparam int INDEX_FAULT_DATA1 = int'(REG_FAULT_DATA1[5:2]);
  localparam int INDEX_FAULT_DATA2 = int'(REG_FAULT_DATA2[5:2]);
  localparam int INDEX_FAULT_DATA3 = int'(REG_FAULT_DATA3[5:2]);
  localparam int INDEX_ECC_INJECT = int'(REG_ECC_INJECT[5:2]);
  localparam int INDEX_ECC_COUNT = int'(REG_ECC_COUNT[5:2]);
  localparam int INDEX_DROP_COUNT = int'(REG_DROP_COUNT[5:2]);

  localparam logic [REGISTERS-1:0] MCLK_WRITES =
    REGISTERS'(1 << INDEX_REPLAY) | REGISTERS'(1 << INDEX_FAULT_POP) | REGISTERS'(1 << INDEX_ECC_INJECT);
  localparam logic [REGISTERS-1:0] MCLK_READS =
    REGISTERS'(1 << INDEX_FAULT_COUNT) | REGISTERS'(1 << INDEX_FAULT_DATA0) | REGISTERS'(1 << INDEX_FAULT_DATA1) |
    REGISTERS'(1 << INDEX_FAULT_DATA2) | REGISTERS'(1 << INDEX_FAULT_DATA3) | REGISTERS'(1 << INDEX_ECC_COUNT) |
    REGISTERS'(1 << INDEX_DROP_COUNT);
  localparam logic [REGISTERS-1:0] READ_ONLY =
    MCLK_READS | REGISTERS'(1 << INDEX_ID) | REGISTERS'(1 << INDEX_STATUS);

  localparam int IRQ_DONE = 0;
  localparam int IRQ_ABORTED = 1;
  localparam int IRQ_FAULT = 2;
  localparam int IRQ_OVERFLOW = 3;

  typedef enum logic [2:0] {
    PHASE_READY,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND,
    PHASE_MCLK_START,
    PHASE_MCLK_WAIT
  } phase_t;

  logic                 reset_n_synced;
  logic                 reset;
  logic                 mclk_reset_synced;
  logic                 command_acknowledge_synced;
  logic                 shootdown_acknowledge_synced;
  logic                 shootdown_running_synced;
  logic                 finished_synced;
  logic                 fault_synced;
  logic                 overflow_synced;
  logic                 finished_seen;
  logic                 fault_seen;
  logic                 overflow_seen;

  logic                 transfer;
  logic                 transfer_taken;
  logic [3:0]           address_index;
  logic [REGISTERS-1:0] address_select;
  logic                 address_error;
  logic                 shootdown_refused;
  logic                 shootdown_accepted;
  logic                 mclk_access;

  phase_t               phase;
  logic [REGISTERS-1:0] data_select;
  logic [3:0]           data_index;
  logic                 data_write;
  logic                 local_write;
  logic                 mclk_phase;
  logic                 shootdown_data_phase;
  logic                 command_answered;
  logic [31:0]          response_held;

  logic                 busy;
  logic                 reload;
  logic [2:0]           reload_count;
  logic                 start_pending;
  logic [15:0]          space_written;
  logic [15:0]          last_space;
  ecc_flip_t            ecc_inject_written;
  logic [3:0]           irq_status;
  logic [3:0]           irq_enable;
  logic [3:0]           irq_status_next;
  logic [3:0]           irq_enable_next;
  logic                 irq_raised;
  logic                 done_event;
  logic                 abort_event;
  logic                 fault_event;
  logic                 overflow_event;

  // hclk reset
  sync_2ff u_reset_sync (
    .clk(hclk),
    .data_in(hresetn),
    .data_out(reset_n_synced)
  );

  assign reset = !reset_n_synced;

  // Levels and toggles from mclk
  sync_2ff u_mclk_reset_sync (
    .clk(hclk),
    .data_in(mclk_reset),
    .data_out(mclk_reset_synced)
  );

  sync_2ff u_command_sync (
    .clk(hclk),
    .data_in(command_acknowledge),
    .data_out(command_acknowledge_synced)
  );

  sync_2ff u_shootdown_acknowledge_sync (
    .clk(hclk),
    .data_in(shootdown_acknowledge),
    .data_out(shootdown_acknowledge_synced)
  );

  sync_2ff u_shootdown_running_sync (
    .clk(hclk),
    .data_in(shootdown_running),
    .data_out(shootdown_running_synced)
  );

  sync_2ff u_finished_sync (
    .clk(hclk),
    .data_in(shootdown_finished_toggle),
    .data_out(finished_synced)
  );

  sync_2ff u_fault_sync (
    .clk(hclk),
    .data_in(fault_toggle),
    .data_out(fault_synced)
  );

  sync_2ff u_overflow_sync (
    .clk(hclk),
    .data_in(overflow_toggle),
    .data_out(overflow_synced)
  );

  // The last seen toggle values follow the synchronizers through either reset. An
  // mclk reset clears the toggles, so changes are ignored while it is seen.
  always_ff @(posedge hclk) begin
    finished_seen <= finished_synced;
    fault_seen <= fault_synced;
    overflow_seen <= overflow_synced;
  end

  assign done_event = finished_synced != finished_seen && !mclk_reset_synced;
  assign fault_event = fault_synced != fault_seen && !mclk_reset_synced;
  assign overflow_event = overflow_synced != overflow_seen && !mclk_reset_synced;

  // Address phase decode
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_index = ahb_haddr[5:2];

  always_comb begin
    address_select = '0;
    if (ahb_haddr[7:6] == 2'b00 && address_index != 4'hF) begin
      address_select[address_index] = 1'b1;
    end
  end

  assign address_error = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || address_select == '0 ||
                         (ahb_hwrite && (address_select & READ_ONLY) != '0);
  assign shootdown_refused = ahb_hwrite && address_select[INDEX_SHOOTDOWN] && (busy || reload || mclk_reset_synced);
  assign shootdown_accepted = transfer && !address_error && ahb_hwrite && address_select[INDEX_SHOOTDOWN] &&
                              !shootdown_refused;
  assign mclk_access = (address_select & (ahb_hwrite ? MCLK_WRITES : MCLK_READS)) != '0;

  // Data phase. The reset holds these flops in READY, except in the cycle after an address
  // phase, so that a transfer whose address phase falls in the last cycles of the
  // synchronized hclk reset is still answered. The master drives IDLE while hresetn is low,
  // so the flops are READY by the time it rises. A wait for mclk left over from before the
  // reset is dropped once it is past its first cycle.
  always_ff @(posedge hclk) begin
    transfer_taken <= transfer;
  end

  always_ff @(posedge hclk) begin
    if (reset && !transfer && !transfer_taken) begin
      phase <= PHASE_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      data_select <= '0;
      data_write <= 1'b0;
    end else case (phase)
      PHASE_ERROR_FIRST: begin
        phase <= PHASE_ERROR_SECOND;
        ahb_hreadyout <= 1'b1;
      end

      PHASE_MCLK_START, PHASE_MCLK_WAIT: begin
        phase <= PHASE_MCLK_WAIT;
        data_write <= 1'b0;
        if (reset && phase == PHASE_MCLK_WAIT) begin
          phase <= PHASE_READY;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          data_select <= '0;
        end else if (mclk_reset_synced) begin
          phase <= PHASE_ERROR_FIRST;
          ahb_hresp <= 1'b1;
          data_select <= '0;
        end else if (command_answered) begin
          phase <= PHASE_READY;
          ahb_hreadyout <= 1'b1;
        end
      end

      default: begin
        ahb_hresp <= 1'b0;
        ahb_hreadyout <= 1'b1;
        phase <= PHASE_READY;
        data_select <= '0;
        data_write <= 1'b0;
        if (transfer) begin
          if (address_error || shootdown_refused || (mclk_access && mclk_reset_synced)) begin
            phase <= PHASE_ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else begin
            data_select <= address_select;
            data_index <= address_index;
            data_write <= ahb_hwrite;
            if (mclk_access) begin
              phase <= PHASE_MCLK_START;
              ahb_hreadyout <= 1'b0;
            end
          end
        end
      end
    endcase
  end

  assign local_write = phase == PHASE_READY && data_write;
  assign mclk_phase = phase == PHASE_MCLK_START || phase == PHASE_MCLK_WAIT;
  assign shootdown_data_phase = local_write && data_select[INDEX_SHOOTDOWN];

  // Command handshake
  assign command_answered = command_request && command_acknowledge_synced;

  always_ff @(posedge hclk) begin
    if (reset) begin
      command_request <= 1'b0;
    end else if (mclk_phase && !mclk_reset_synced && !command_request) begin
      command_request <= !command_acknowledge_synced;
    end else if (command_answered || mclk_reset_synced) begin
      command_request <= 1'b0;
    end
  end

  // The master holds hwdata through the wait states, so the payload is taken on
  // the cycle the request rises and stays put while it is high.
  always_ff @(posedge hclk) begin
    if (mclk_phase && !command_request) begin
      command_index <= data_index;
      command_data <= {ahb_hwdata[17:16], ahb_hwdata[14:8], ahb_hwdata[6:0]};
    end
  end

  always_ff @(posedge hclk) begin
    if (mclk_phase && command_answered) begin
      response_held <= command_response;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      ecc_inject_written <= '0;
    end else if (mclk_phase && command_answered && !mclk_reset_synced &&
                 data_select[INDEX_ECC_INJECT]) begin
      ecc_inject_written <= command_data;
    end
  end

  // Shootdown busy and reload
  assign abort_event = busy && mclk_reset_synced && !reload && !done_event && !shootdown_data_phase;

  always_ff @(posedge hclk) begin
    if (reset) begin
      reload <= 1'b1;
      reload_count <= 3'd0;
    end else if (reload) begin
      reload_count <= reload_count + 3'd1;
      if (reload_count == 3'd4) begin
        reload <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (reload) begin
      busy <= shootdown_running_synced;
    end else if (shootdown_accepted) begin
      busy <= 1'b1;
    end else if (done_event || abort_event) begin
      busy <= 1'b0;
    end
  end

  // The space is the request's payload to mclk, so it holds while the request is up,
  // through an hclk reset too, until mclk has taken it.
  always_ff @(posedge hclk) begin
    if (shootdown_request) begin
      space_written <= space_written;
    end else if (reset) begin
      space_written <= 16'd0;
    end else if (shootdown_data_phase) begin
      space_written <= ahb_hwdata[15:0];
    end else if (reload && shootdown_running_synced) begin
      space_written <= shootdown_space;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      last_space <= 16'd0;
    end else if (done_event) begin
      last_space <= shootdown_finished_space;
    end else if (abort_event) begin
      last_space <= space_written;
    end
  end

  // Shootdown start handshake
  // A raised request is seen by mclk and carried out, so an hclk reset does not drop it.
  // It falls with the acknowledge as usual, or with the mclk reset.
  always_ff @(posedge hclk) begin
    if (mclk_reset_synced || (reset && !shootdown_request)) begin
      start_pending <= 1'b0;
      shootdown_request <= 1'b0;
    end else if (shootdown_data_phase) begin
      start_pending <= 1'b1;
    end else if (shootdown_request) begin
      if (shootdown_acknowledge_synced) begin
        shootdown_request <= 1'b0;
        start_pending <= 1'b0;
      end
    end else if (start_pending && !shootdown_acknowledge_synced) begin
      shootdown_request <= 1'b1;
    end
  end

  assign shootdown_request_space = space_written;

  // Interrupt
  always_comb begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (local_write && data_select[INDEX_IRQ_STATUS]) begin
      irq_status_next = irq_status & ~ahb_hwdata[3:0];
    end
    if (local_write && data_select[INDEX_IRQ_ENABLE]) begin
      irq_enable_next = ahb_hwdata[3:0];
    end
    if (done_event) begin
      irq_status_next[IRQ_DONE] = 1'b1;
    end
    if (abort_event) begin
      irq_status_next[IRQ_ABORTED] = 1'b1;
    end
    if (fault_event) begin
      irq_status_next[IRQ_FAULT] = 1'b1;
    end
    if (overflow_event) begin
      irq_status_next[IRQ_OVERFLOW] = 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (reset) begin
      irq_status <= 4'd0;
      irq_raised <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_raised <= (irq_status_next & irq_enable_next) != 4'd0;
    end
  end

  // A write to IRQ_ENABLE in the last reset cycle belongs to the first transfer after
  // the reset, so it wins over the reset.
  always_ff @(posedge hclk) begin
    if (local_write && data_select[INDEX_IRQ_ENABLE]) begin
      irq_enable <= ahb_hwdata[3:0];
    end else if (reset) begin
      irq_enable <= 4'd0;
    end
  end

  // The synchronized reset takes the interrupt down one cycle before its flop clears
  assign ahb_irq = irq_raised && !reset;

  // Read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_select[INDEX_ID]) begin
      ahb_hrdata = ID_VALUE;
    end
    if (data_select[INDEX_STATUS]) begin
      ahb_hrdata = {last_space, 13'd0, !mclk_reset_synced, reload, busy};
    end
    if (data_select[INDEX_IRQ_STATUS]) begin
      ahb_hrdata = {28'd0, irq_status};
    end
    if (data_select[INDEX_IRQ_ENABLE]) begin
      ahb_hrdata = {28'd0, irq_enable};
    end
    if (data_select[INDEX_SHOOTDOWN]) begin
      ahb_hrdata = {16'd0, space_written};
    end
    if (data_select[INDEX_ECC_INJECT]) begin
      ahb_hrdata = {14'd0, ecc_inject_written.flip_second, ecc_inject_written.flip_first, 1'b0,
                    ecc_inject_written.second, 1'b0, ecc_inject_written.first};
    end
    if ((data_select & MCLK_READS) != '0 && !mclk_phase) begin
      ahb_hrdata = response_held;
    end
  end

endmodule
