// Fault buffer: a ring of 256 fault records in one SRAM, with the pointers, the count,
// the overflow flag and one cancelled flag per record in flip-flops. A record is counted
// when it arrives and waits in a write register for its SRAM cycle, which comes first
// unless a waiting scan read has its reserved cycle. During a shootdown the scan reads
// the space of every held record and marks the records of the blocked space cancelled.
// Flag updates land one cycle after the event that causes them, from registers.
module fault_buffer
  import tonlesap_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  // Records from the miss unit
  input  logic          record_valid,
  input  fault_record_t record,
  output logic          record_ready,

  // Register bridge
  input  logic          fault_read_request,
  input  logic [1:0]    fault_read_word,
  output logic          fault_read_done,
  output logic [31:0]   fault_read_data,
  input  logic          fault_pop,
  input  logic          fault_clear_overflow,
  output logic [8:0]    fault_count,
  output logic          fault_overflow,
  output logic          fault_head_cancelled,
  output logic          fault_recorded,
  output logic          fault_overflowed,

  // Shootdown scan
  input  logic [SPACE_BITS-1:0] block_space,
  input  logic          sweep_start,
  output logic          scan_done,

  // Memory BIST
  input  logic          bist_select,
  input  logic          bist_enable,
  input  logic          bist_write,
  input  logic [SET_BITS-1:0] bist_address,
  input  logic          bist_data,
  input  logic          bist_compare,
  output logic          bist_fail
);

  // Ring state
  logic [7:0] put_pointer;
  logic [7:0] get_pointer;
  logic [8:0] count;
  logic [FAULT_RECORDS-1:0] cancelled;
  logic accept;
  logic overflow_event;
  logic pop;

  // Flag updates
  logic clear_pending;
  logic mark_valid;
  logic [7:0] mark_index;

  // Write register
  logic write_pending;
  logic [7:0] write_address;
  fault_record_t write_record;

  // Head read
  logic read_busy;
  logic [1:0] read_word;
  logic head_want;

  // Scan
  logic scan_active;
  logic [7:0] scan_index;
  logic [7:0] scan_offset;
  logic scan_held;
  logic scan_want;
  logic [1:0] scan_wait;
  logic scan_reserved;
  logic scan_decide;
  logic [7:0] scan_decide_index;
  logic scan_finished;
  fault_record_t scanned;

  // SRAM port
  logic grant_write;
  logic grant_head;
  logic grant_scan;
  logic sram_ce;
  logic [7:0] sram_address;
  logic [WORD_BITS-1:0] sram_rdata;

  // Arrival and pop
  assign accept = record_valid && count != 9'(FAULT_RECORDS);
  assign overflow_event = record_valid && count == 9'(FAULT_RECORDS);
  assign pop = fault_pop && count != '0;
  assign record_ready = !write_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      put_pointer <= '0;
      get_pointer <= '0;
      count <= '0;
      fault_overflow <= 1'b0;
    end else begin
      put_pointer <= put_pointer + 8'(accept);
      get_pointer <= get_pointer + 8'(pop);
      count <= count + 9'(accept) - 9'(pop);
      if (overflow_event) begin
        fault_overflow <= 1'b1;
      end else if (fault_clear_overflow) begin
        fault_overflow <= 1'b0;
      end
    end
  end

  assign fault_recorded = accept;
  assign fault_overflowed = overflow_event;
  assign fault_count = count;
  assign fault_head_cancelled = count != '0 && cancelled[get_pointer]
                             && !(clear_pending && write_address == get_pointer);

  // Cancelled flags
  // A new record clears its flag even when a scan mark lands on the same entry in that
  // cycle, because the scan read the record that the new one replaces.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      clear_pending <= accept;
      mark_valid <= scan_decide && scanned.space == block_space;
    end
  end

  always_ff @(posedge clk) begin
    mark_index <= scan_decide_index;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FAULT_RECORDS; i++) begin
      if (clear_pending && write_address == 8'(i)) begin
        cancelled[i] <= 1'b0;
      end else if (mark_valid && mark_index == 8'(i)) begin
        cancelled[i] <= 1'b1;
      end
    end
  end

  // Write register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (accept) begin
      write_pending <= 1'b1;
    end else if (grant_write) begin
      write_pending <= 1'b0;
    end
  end

  // Loaded while empty, which is whenever the miss unit may send
  always_ff @(posedge clk) begin
    if (!write_pending) begin
      write_address <= put_pointer;
      write_record <= record;
    end
  end

  // Head read
  assign head_want = fault_read_request && !read_busy && !fault_read_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_busy <= 1'b0;
      fault_read_done <= 1'b0;
    end else begin
      fault_read_done <= grant_head;
      if (grant_head) begin
        read_busy <= 1'b1;
      end else if (!fault_read_request) begin
        read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_head) begin
      read_word <= fault_read_word;
    end
  end

  assign fault_read_data = sram_rdata[32 * read_word +: 32];

  // Scan over the held records
  // A record still in the write register is skipped. It was made while the space was
  // blocked, so it is never of that space, and the SRAM still holds the old record.
  assign scan_offset = scan_index - get_pointer;
  assign scan_held = 9'(scan_offset) < count && !(write_pending && write_address == scan_index);
  assign scan_want = scan_active && scan_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_index <= '0;
      scan_finished <= 1'b0;
      scan_decide <= 1'b0;
    end else begin
      scan_decide <= grant_scan;
      if (sweep_start) begin
        scan_active <= 1'b1;
        scan_index <= '0;
        scan_finished <= 1'b0;
      end else if (scan_active && (grant_scan || !scan_held)) begin
        scan_index <= scan_index + 1'b1;
        if (scan_index == 8'(FAULT_RECORDS - 1)) begin
          scan_active <= 1'b0;
          scan_finished <= 1'b1;
        end
      end
    end
  end

  assign scan_done = scan_finished && !scan_decide && !mark_valid;

  always_ff @(posedge clk) begin
    if (grant_scan) begin
      scan_decide_index <= scan_index;
    end
  end

  assign scanned = fault_record_t'(sram_rdata);

  // SRAM port: the write, then the head read, then the scan, which takes every third cycle while it waits
  assign scan_reserved = scan_want && scan_wait == 2'd2;
  assign grant_write = write_pending && !scan_reserved;
  assign grant_head = head_want && !write_pending && !scan_reserved;
  assign grant_scan = scan_want && (scan_reserved || (!write_pending && !head_want));

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_wait <= '0;
    end else if (grant_scan || !scan_want) begin
      scan_wait <= '0;
    end else begin
      scan_wait <= scan_wait + 1'b1;
    end
  end

  assign sram_ce = grant_write || grant_head || grant_scan;

  always_comb begin
    if (grant_write) begin
      sram_address = write_address;
    end else if (grant_head) begin
      sram_address = get_pointer;
    end else begin
      sram_address = scan_index;
    end
  end

  sram_256x128 u_store (
    .clk(clk),
    .ce(sram_ce),
    .we(grant_write),
    .address(sram_address),
    .wdata(write_record),
    .rdata(sram_rdata),
    .bist_select(bist_select),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_fail(bist_fail)
  );

endmodule
