// Reference model of translations, walks, faults and shootdowns
import tonlesap_pkg::*;

class ref_model;

  typedef bit [SPACE_BITS+VPN_BITS-1:0] key_t;

  typedef struct packed {
    bit [PPN_BITS-1:0] ppn;
    bit [PERM_BITS-1:0] perm;
    bit [FAULT_CODE_BITS-1:0] fault_code;
  } page_t;

  typedef struct {
    fault_record_t record;
    bit owner_known;
    bit cancelled;
  } expected_record_t;

  // Outstanding engine requests, by engine and tag
  bit busy [ENGINES][256];
  request_t pending [ENGINES][256];
  longint accepted_at [ENGINES][256];
  bit walked [ENGINES][256];
  int outstanding;

  // Page table
  page_t page_override [key_t];
  int unsigned generation [bit [SPACE_BITS-1:0]];
  bit faulty_space [bit [SPACE_BITS-1:0]];

  // Walks the unit has sent and the walker has not answered
  bit walk_busy [SLOTS];
  request_t walk_request [SLOTS];
  int walks_outstanding;
  int walks_seen;

  // Translations given by fills, cleared by a finished shootdown or a reset
  bit [PPN_BITS+PERM_BITS-1:0] given [key_t][$];
  int fatal_given [key_t];

  // Fault buffer as software will read it
  expected_record_t records [$];
  bit overflow;
  bit records_uncertain;

  // Shootdown in progress, from the accepted write to done
  bit shootdown_active;
  bit [SPACE_BITS-1:0] shootdown_space;
  longint shootdown_write_cycle;
  bit invalidate_seen;
  bit [15:0] sequence_number;

  // Status counts for the figures and directed checks
  int responses_by_status [4];

  function new();
    walks_seen = 0;
    foreach (responses_by_status[i]) responses_by_status[i] = 0;
    reset();
  endfunction

  function automatic key_t key_of(bit [SPACE_BITS-1:0] space, bit [VPN_BITS-1:0] vpn);
    return {space, vpn};
  endfunction

  // Page table

  function automatic bit [63:0] mix(bit [63:0] value);
    value = value ^ (value >> 31);
    value = value * 64'h9E37_79B9_7F4A_7C15;
    value = value ^ (value >> 29);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    return value ^ (value >> 32);
  endfunction

  function automatic page_t page(bit [SPACE_BITS-1:0] space, bit [VPN_BITS-1:0] vpn);
    page_t entry;
    bit [63:0] hash;
    key_t key = key_of(space, vpn);
    if (page_override.exists(key)) return page_override[key];
    hash = mix({3'b0, space, vpn} ^ (64'(generation.exists(space) ? generation[space] : 0) << 61));
    entry.ppn = hash[PPN_BITS-1:0];
    entry.perm = {hash[40], 1'b1};
    entry.fault_code = 0;
    if (faulty_space.exists(space) && hash[47:44] == 4'd3) entry.fault_code = 4'(1 + hash[50:48] % 7);
    return entry;
  endfunction

  function automatic void set_page(bit [SPACE_BITS-1:0] space, bit [VPN_BITS-1:0] vpn,
                                   bit [PPN_BITS-1:0] ppn, bit [PERM_BITS-1:0] perm,
                                   bit [FAULT_CODE_BITS-1:0] fault_code);
    page_override[key_of(space, vpn)] = '{ppn: ppn, perm: perm, fault_code: fault_code};
  endfunction

  // Software maps every page that gave a replayable fault
  function automatic void fix_faults();
    faulty_space.delete();
    foreach (page_override[key]) begin
      if (page_override[key].fault_code inside {[1:7]}) page_override[key].fault_code = 0;
    end
  endfunction

  // Remapping a space is only legal ahead of its shootdown
  function automatic void remap_space(bit [SPACE_BITS-1:0] space);
    generation[space] = (generation.exists(space) ? generation[space] : 0) + 1;
  endfunction

  // Resets

  function automatic void drop_requests();
    foreach (busy[e, t]) busy[e][t] = 0;
    outstanding = 0;
  endfunction

  function automatic void drop_walks();
    foreach (walk_busy[i]) walk_busy[i] = 0;
    walks_outstanding = 0;
  endfunction

  function automatic void reset();
    drop_requests();
    drop_walks();
    given.delete();
    fatal_given.delete();
    records.delete();
    overflow = 0;
    records_uncertain = 0;
    shootdown_active = 0;
    invalidate_seen = 0;
    sequence_number = 0;
  endfunction

  // Engine side

  function automatic bit tag_busy(int engine, bit [7:0] tag);
    return busy[engine][tag];
  endfunction

  function automatic string accept(int engine, request_t request, longint cycle);
    if (busy[engine][request.tag]) return $sformatf("engine %0d reused tag %02h", engine, request.tag);
    busy[engine][request.tag] = 1;
    pending[engine][request.tag] = request;
    accepted_at[engine][request.tag] = cycle;
    walked[engine][request.tag] = 0;
    outstanding++;
    return "";
  endfunction

  // Requests accepted up to 8 cycles after the write may be answered normally, so they must be gone at the invalidate
  function automatic int unblocked_in_space(bit [SPACE_BITS-1:0] space);
    int count = 0;
    foreach (busy[e, t]) begin
      if (busy[e][t] && pending[e][t].space == space && !must_cancel(pending[e][t], accepted_at[e][t])) count++;
    end
    return count;
  endfunction

  function automatic bit must_cancel(request_t request, longint accepted_cycle);
    return shootdown_active && request.space == shootdown_space && accepted_cycle > shootdown_write_cycle + 8;
  endfunction

  function automatic bit has_permission(bit [ACCESS_BITS-1:0] access, bit [PERM_BITS-1:0] perm);
    if (access[ACCESS_WRITE] && !perm[PERM_WRITE]) return 0;
    if (access[ACCESS_EXECUTE] && !perm[PERM_EXECUTE]) return 0;
    return 1;
  endfunction

  function automatic string respond(int engine, response_t response, longint cycle, output request_t request);
    key_t key;
    bit found;
    bit [7:0] tag = response.tag;
    request = '0;
    if (!busy[engine][tag]) return $sformatf("engine %0d response with tag %02h that is not outstanding", engine, tag);
    request = pending[engine][tag];
    busy[engine][tag] = 0;
    outstanding--;
    responses_by_status[response.status]++;
    key = key_of(request.space, request.vpn);

    if (shootdown_active && invalidate_seen && request.space == shootdown_space && response.status != STATUS_CANCELLED) begin
      return $sformatf("engine %0d tag %02h space %04h answered status %0d after its invalidate", engine, tag,
                       request.space, response.status);
    end
    if (response.status != STATUS_OK && (response.ppn != 0 || response.perm != 0)) begin
      return $sformatf("engine %0d tag %02h status %0d with nonzero ppn or perm", engine, tag, response.status);
    end
    if (response.status != STATUS_CANCELLED && must_cancel(request, accepted_at[engine][tag])) begin
      return $sformatf("engine %0d tag %02h accepted %0d cycles after the shootdown write, answered status %0d",
                       engine, tag, accepted_at[engine][tag] - shootdown_write_cycle, response.status);
    end

    case (response.status)
      STATUS_OK: begin
        found = 0;
        if (given.exists(key)) begin
          foreach (given[key][i]) begin
            if (given[key][i] == {response.ppn, response.perm}) found = 1;
          end
        end
        if (!found) begin
          return $sformatf("engine %0d tag %02h space %04h vpn %h: ppn %h perm %b was never given by the walker",
                           engine, tag, request.space, request.vpn, response.ppn, response.perm);
        end
        if (!has_permission(request.access, response.perm) && !walked[engine][tag]) begin
          return $sformatf("engine %0d tag %02h: hit without the needed permission answered ok", engine, tag);
        end
      end
      STATUS_FAULT: begin
        if (!fatal_given.exists(key) || !walked[engine][tag]) begin
          return $sformatf("engine %0d tag %02h space %04h vpn %h answered fault without a fatal fill",
                           engine, tag, request.space, request.vpn);
        end
      end
      STATUS_CANCELLED: begin
        if (!(shootdown_active && request.space == shootdown_space)) begin
          return $sformatf("engine %0d tag %02h space %04h cancelled with no shootdown of the space",
                           engine, tag, request.space);
        end
      end
      default: ;
    endcase
    return "";
  endfunction

  // Walker side

  function automatic string walk(request_t walk_word, longint cycle);
    bit found = 0;
    bit allowed = 0;
    bit [7:0] id = walk_word.tag;
    walks_seen++;
    if (walk_busy[id]) return $sformatf("walk ID %02h sent while already outstanding", id);
    foreach (busy[e, t]) begin
      if (busy[e][t] && pending[e][t].space == walk_word.space && pending[e][t].vpn == walk_word.vpn &&
          pending[e][t].access == walk_word.access) begin
        found = 1;
        walked[e][t] = 1;
        if (!must_cancel(pending[e][t], accepted_at[e][t])) allowed = 1;
      end
    end
    walk_busy[id] = 1;
    walk_request[id] = walk_word;
    walks_outstanding++;
    if (!found) return $sformatf("walk ID %02h space %04h vpn %h access %b matches no outstanding request",
                                 id, walk_word.space, walk_word.vpn, walk_word.access);
    if (!allowed) return $sformatf("walk ID %02h started for space %04h after its shootdown blocked it",
                                   id, walk_word.space);
    return "";
  endfunction

  function automatic fill_t make_fill(bit [7:0] id);
    fill_t fill;
    page_t entry = page(walk_request[id].space, walk_request[id].vpn);
    fill = '0;
    fill.walk_id = id;
    fill.space = walk_request[id].space;
    fill.vpn = walk_request[id].vpn;
    fill.ppn = entry.ppn;
    fill.perm = entry.perm;
    fill.fault_code = entry.fault_code;
    return fill;
  endfunction

  // A fill for an outstanding walk with a matching request answers that walk
  function automatic bit fill_taken(fill_t fill);
    key_t key = key_of(fill.space, fill.vpn);
    request_t word = walk_request[fill.walk_id];
    expected_record_t entry;
    int owners = 0;
    if (!walk_busy[fill.walk_id] || word.space != fill.space || word.vpn != fill.vpn) return 0;
    walk_busy[fill.walk_id] = 0;
    walks_outstanding--;
    if (fill.fault_code == 0) begin
      given[key].push_back({fill.ppn, fill.perm});
      return 1;
    end
    if (fill.fault_code >= 8) fatal_given[key] = 1;
    if (shootdown_active && fill.space == shootdown_space) begin
      records_uncertain = 1;
      return 1;
    end
    entry.record = '0;
    entry.record.vpn = fill.vpn;
    entry.record.space = fill.space;
    entry.record.access = word.access;
    entry.record.fault_code = fill.fault_code;
    entry.cancelled = 0;
    foreach (busy[e, t]) begin
      if (busy[e][t] && walked[e][t] && pending[e][t].space == word.space && pending[e][t].vpn == word.vpn &&
          pending[e][t].access == word.access) begin
        owners++;
        entry.record.engine = 4'(e);
        entry.record.tag = 8'(t);
      end
    end
    entry.owner_known = owners == 1;
    if (records.size() >= FAULT_RECORDS) overflow = 1;
    else records.push_back(entry);
    return 1;
  endfunction

  function automatic string check_record(fault_record_t record);
    expected_record_t head;
    if (records.size() == 0) return "fault record read with none expected";
    head = records[0];
    if (record.vpn != head.record.vpn || record.space != head.record.space || record.access != head.record.access ||
        record.fault_code != head.record.fault_code || record.zero != 0) begin
      return $sformatf("fault record %h, expected space %04h vpn %h access %b code %0d", record,
                       head.record.space, head.record.vpn, head.record.access, head.record.fault_code);
    end
    if (head.owner_known && (record.engine != head.record.engine || record.tag != head.record.tag)) begin
      return $sformatf("fault record engine %0d tag %02h, expected engine %0d tag %02h", record.engine, record.tag,
                       head.record.engine, head.record.tag);
    end
    return "";
  endfunction

  function automatic void pop_record();
    if (records.size() > 0) void'(records.pop_front());
  endfunction

  // Shootdown

  function automatic void start_shootdown(bit [SPACE_BITS-1:0] space, longint cycle);
    shootdown_active = 1;
    shootdown_space = space;
    shootdown_write_cycle = cycle;
    invalidate_seen = 0;
    foreach (records[i]) begin
      if (records[i].record.space == space) records[i].cancelled = 1;
    end
  endfunction

  function automatic string invalidate(invalidate_t word);
    string message = "";
    if (!shootdown_active) message = $sformatf("invalidate of space %04h with no shootdown running", word.space);
    else if (invalidate_seen) message = $sformatf("second invalidate of space %04h", word.space);
    else if (word.space != shootdown_space) message = $sformatf("invalidate of space %04h, expected %04h",
                                                                word.space, shootdown_space);
    else if (word.sequence_number != sequence_number) message = $sformatf("invalidate sequence %0d, expected %0d",
                                                                          word.sequence_number, sequence_number);
    else if (unblocked_in_space(word.space) != 0) message = $sformatf("invalidate of space %04h with %0d requests unanswered",
                                                                      word.space, unblocked_in_space(word.space));
    sequence_number = word.sequence_number + 1;
    invalidate_seen = 1;
    return message;
  endfunction

  function automatic void finish_shootdown();
    key_t stale [$];
    foreach (given[key]) begin
      if (key[SPACE_BITS+VPN_BITS-1:VPN_BITS] == shootdown_space) stale.push_back(key);
    end
    foreach (stale[i]) given.delete(stale[i]);
    shootdown_active = 0;
    invalidate_seen = 0;
  endfunction

  function automatic bit head_cancelled();
    return records.size() > 0 && records[0].cancelled;
  endfunction

endclass
