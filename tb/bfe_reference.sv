package bfe_reference_pkg;

  // entry numbering: reach chunks, egress chunks, bit-index entries
  localparam int REACH_BASE = 0;
  localparam int EGRESS_BASE = 256;
  localparam int BIT_BASE = 768;
  localparam int ENTRY_IDS = BIT_BASE + 4 * 2048;
  localparam real NEVER = 1.0e30;
  localparam int COUNTER_ADDRESS = 256;
  localparam int COUNTER_CHUNK = 1;
  localparam longint COUNT_LIMIT = 64'hFFFFFFFF;

  typedef struct {
    logic [33:0] value;
    bit          known;
    bit          definite;
    real         t_done;
    int          previous;
  } write_t;

  typedef logic [33:0] value_queue_t[$];
  typedef logic [7:0] neighbor_queue_t[$];

  typedef struct {
    logic [255:0] bitstring;
    logic [4:0]   set;
    logic [19:0]  entropy;
    logic [15:0]  handle;
  } packet_t;

  typedef struct {
    packet_t      packet;
    real          t_accept;
    longint       cycle_accept;
    int           serial;
    int           replicas;
    int           last_neighbor;
    logic [255:0] covered;
  } flight_t;

  typedef enum int {
    KIND_PASS,
    KIND_BAD,
    KIND_STAGING,
    KIND_TABLE,
    KIND_COUNTER
  } command_kind_t;

  function automatic logic [15:0] entropy_hash(logic [19:0] entropy);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 19; i >= 0; i--) begin
      feedback = crc[15] ^ entropy[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [7:0] pick_candidate(logic [33:0] entry, logic [15:0] hash);
    int count;
    int k;
    count = int'(entry[33:32]) + 1;
    k = int'(32'(hash) % count);
    return entry[8*k +: 8];
  endfunction

  function automatic logic [31:0] ring_header(bit write, int node, bit table_select, int address, int chunk,
                                              int count);
    logic [31:0] header;
    header = '0;
    header[30] = write;
    header[29:27] = 3'(node);
    header[26] = table_select;
    header[25:15] = 11'(address);
    header[14:12] = 3'(chunk);
    header[1:0] = 2'(count);
    return header;
  endfunction

  function automatic command_kind_t command_kind(logic [31:0] header);
    int node;
    int address;
    int chunk;
    node = int'(header[29:27]);
    address = int'(header[25:15]);
    chunk = int'(header[14:12]);
    if (node >= 5) return KIND_PASS;
    if (node == 0) begin
      if (!header[26]) begin
        if (address >= 32) return KIND_BAD;
        if (header[30] && chunk != 7) return KIND_STAGING;
        return KIND_TABLE;
      end
      if (address == COUNTER_ADDRESS && chunk == COUNTER_CHUNK) return KIND_COUNTER;
      if (address >= 256 || chunk > 1) return KIND_BAD;
      if (header[30] && chunk != 1) return KIND_STAGING;
      return KIND_TABLE;
    end
    if (header[26] || chunk != 0) return KIND_BAD;
    return KIND_TABLE;
  endfunction

  function automatic int command_entry(logic [31:0] header);
    int node;
    node = int'(header[29:27]);
    if (node == 0 && !header[26]) return REACH_BASE + int'(header[25:15]) * 8 + int'(header[14:12]);
    if (node == 0) return EGRESS_BASE + int'(header[25:15]) * 2 + int'(header[14:12]);
    return BIT_BASE + (node - 1) * 2048 + int'(header[25:15]);
  endfunction

  function automatic int bit_entry(int slice, int set, int bit_index);
    return BIT_BASE + slice * 2048 + set * 64 + bit_index;
  endfunction

  class bfe_reference;

    // every write of every entry, each linked to the entry's write before it
    write_t writes[$];
    int newest[ENTRY_IDS];
    int unsigned revision;

    // node 0 staging register, seven low chunks shared by both tables
    logic [31:0] staging[7];
    bit staging_known[7];

    // the one outstanding ring command
    bit command_open;
    logic [31:0] command_header;
    logic [31:0] command_data;
    real command_start_time;
    command_kind_t kind;
    int command_ids[$];

    // packets accepted and not yet fully returned
    flight_t flights[$];
    int serial_next;
    bit completed;

    // per-packet view of the tables, rebuilt when the tables' history changes
    int prepared_serial;
    int unsigned prepared_revision;
    logic [255:0] possible_mask;
    logic [255:0] exact_mask;
    bit exact;
    logic [31:0] chunk_values[8][$];
    neighbor_queue_t bit_neighbors[256];

    bit undefined_seen;

    // drop counter, as the range of counts that it may hold
    longint count_low;
    longint count_high;
    longint window_low;
    longint window_high;
    longint window_drops;
    bit window_reset;

    function new();
      revision = 0;
      command_open = 0;
      serial_next = 0;
      prepared_serial = -1;
      count_low = 0;
      count_high = 0;
      foreach (newest[i]) newest[i] = -1;
      for (int c = 0; c < 7; c++) begin
        staging[c] = '0;
        staging_known[c] = 0;
      end
    endfunction

    // values that an access starting at time t may see, with undefined_seen set where the entry may be unwritten
    function value_queue_t allowed(int id, real t);
      value_queue_t values;
      bit settled;
      undefined_seen = 0;
      settled = 0;
      for (int i = newest[id]; i >= 0; i = writes[i].previous) begin
        if (!writes[i].known) undefined_seen = 1;
        values.push_back(writes[i].value);
        if (writes[i].definite && writes[i].t_done < t) begin
          settled = 1;
          break;
        end
      end
      if (!settled) undefined_seen = 1;
      return values;
    endfunction

    function bit usable(int id, real t);
      value_queue_t values;
      values = allowed(id, t);
      return !undefined_seen;
    endfunction

    function bit single(int id, real t, output logic [33:0] value);
      value_queue_t values;
      values = allowed(id, t);
      value = values.size() > 0 ? values[0] : '0;
      if (undefined_seen) return 0;
      foreach (values[i]) if (values[i] !== values[0]) return 0;
      return 1;
    endfunction

    function bit egress_usable(int neighbor, real t);
      return usable(EGRESS_BASE + neighbor * 2, t) && usable(EGRESS_BASE + neighbor * 2 + 1, t);
    endfunction

    // an entry is usable for lookups when it and every record that it can select are defined
    function bit entry_usable(int slice, int set, int bit_index, real t);
      value_queue_t values;
      int id;
      id = bit_entry(slice, set, bit_index);
      values = allowed(id, t);
      if (undefined_seen) return 0;
      foreach (values[i]) begin
        for (int k = 0; k <= int'(values[i][33:32]); k++) begin
          if (!egress_usable(int'(values[i][8*k +: 8]), t)) return 0;
        end
      end
      return 1;
    endfunction

    function bit reach_usable(int set, real t);
      for (int c = 0; c < 8; c++) if (!usable(REACH_BASE + set * 8 + c, t)) return 0;
      return 1;
    endfunction

    // the single current value of a reach word, egress record or entry, for stimulus that builds on it
    function logic [255:0] reach_value(int set, real t);
      logic [255:0] word;
      logic [33:0] value;
      word = '0;
      for (int c = 0; c < 8; c++) begin
        void'(single(REACH_BASE + set * 8 + c, t, value));
        word[32*c +: 32] = value[31:0];
      end
      return word;
    endfunction

    function void add_write(int id, logic [33:0] value, bit known, bit definite, real t_done);
      write_t w;
      w.value = value;
      w.known = known;
      w.definite = definite;
      w.t_done = t_done;
      w.previous = newest[id];
      writes.push_back(w);
      newest[id] = writes.size() - 1;
      revision++;
    endfunction

    // drop counter

    function longint saturate(longint count);
      return count > COUNT_LIMIT ? COUNT_LIMIT : count;
    endfunction

    function void drop_counted();
      count_low = saturate(count_low + 1);
      count_high = saturate(count_high + 1);
      window_drops++;
      if (count_high > window_high) window_high = count_high;
    endfunction

    function void counter_clear();
      count_low = 0;
      count_high = 0;
      window_low = 0;
      window_reset = 1;
    endfunction

    // the count where the counter holds one value, else -1
    function longint count_exact();
      return count_low == count_high ? count_low : -1;
    endfunction

    // a write may land at any edge of its command, so drops in the command count on top or not
    function void counter_load(logic [31:0] data, bit certain);
      if (certain) begin
        count_low = longint'(data);
        count_high = saturate(longint'(data) + window_drops);
      end else begin
        if (longint'(data) < count_low) count_low = longint'(data);
        if (saturate(longint'(data) + window_drops) > count_high)
          count_high = saturate(longint'(data) + window_drops);
      end
    endfunction

    // ring commands

    function void ring_reset();
      for (int c = 0; c < 7; c++) begin
        staging[c] = '0;
        staging_known[c] = 1;
      end
    endfunction

    function void command_start(logic [31:0] header, logic [31:0] data, real t);
      int id;
      command_open = 1;
      command_header = header;
      command_data = data;
      command_start_time = t;
      kind = command_kind(header);
      command_ids.delete();
      window_low = count_low;
      window_high = count_high;
      window_drops = 0;
      window_reset = 0;
      if (kind != KIND_TABLE || !header[30]) return;
      id = command_entry(header);
      if (int'(header[29:27]) != 0) begin
        command_ids.push_back(id);
        add_write(id, {header[1:0], data}, 1, 0, NEVER);
      end else if (!header[26]) begin
        for (int c = 0; c < 7; c++) begin
          command_ids.push_back(id - 7 + c);
          add_write(id - 7 + c, {2'b00, staging[c]}, staging_known[c], 0, NEVER);
        end
        command_ids.push_back(id);
        add_write(id, {2'b00, data}, 1, 0, NEVER);
      end else begin
        command_ids.push_back(id - 1);
        add_write(id - 1, {2'b00, staging[0]}, staging_known[0], 0, NEVER);
        command_ids.push_back(id);
        add_write(id, {2'b00, data}, 1, 0, NEVER);
      end
    endfunction

    // the command's writes stay possible but unconfirmed
    function void command_lost();
      command_open = 0;
      if (kind == KIND_COUNTER && command_header[30]) counter_load(command_data, 0);
      revision++;
    endfunction

    function string command_response(logic [31:0] header, logic [31:0] data, real t, bit may_reset,
                                     bit must_reset);
      logic [31:0] expected_header;
      logic [1:0] status;
      bit status_ok;
      bit is_read;
      int id;
      value_queue_t values;
      logic [33:0] seen;
      bit found;
      string message;

      command_open = 0;
      if (kind == KIND_PASS) begin
        if (header !== command_header || data !== command_data)
          return $sformatf("command %h %h for node %0d came back as %h %h", command_header, command_data,
                           command_header[29:27], header, data);
        return "";
      end

      status = header[3:2];
      case (kind)
        KIND_BAD: status_ok = status == 2;
        KIND_STAGING: status_ok = status == 0;
        default: status_ok = must_reset ? status == 1 : (status == 0 || (may_reset && status == 1));
      endcase
      if (!status_ok)
        return $sformatf("command %h %h answered with status %0d (kind %s, core reset %0d/%0d)", command_header,
                         command_data, status, kind.name(), may_reset, must_reset);

      is_read = !command_header[30];
      expected_header = command_header;
      expected_header[31] = 1'b1;
      expected_header[3:2] = status;
      if (is_read && kind == KIND_TABLE && status == 0 && command_header[29:27] != 0)
        expected_header[1:0] = header[1:0];
      if (header !== expected_header)
        return $sformatf("response header %h to command %h, expected %h", header, command_header,
                         expected_header);

      if (status != 0) begin
        if (data !== '0) return $sformatf("refused response to %h carries data %h", command_header, data);
        return "";
      end

      if (!is_read) begin
        if (data !== command_data)
          return $sformatf("write response to %h carries data %h, expected %h", command_header, data,
                           command_data);
        if (kind == KIND_COUNTER) begin
          counter_load(command_data, !window_reset);
        end else if (kind == KIND_STAGING) begin
          staging[int'(command_header[14:12])] = command_data;
          staging_known[int'(command_header[14:12])] = 1;
        end else begin
          // whole-element update: Verilator mishandles member writes into queues of structs here
          foreach (command_ids[i]) begin
            write_t w;
            w = writes[newest[command_ids[i]]];
            w.definite = 1;
            w.t_done = t;
            writes[newest[command_ids[i]]] = w;
          end
          revision++;
        end
        return "";
      end

      // a counter read sees the count at one edge of its command, and pins the count
      if (kind == KIND_COUNTER) begin
        if ($isunknown(data) || longint'(data) < window_low || longint'(data) > window_high)
          return $sformatf("counter read returned %h, expected %h to %h", data, window_low, window_high);
        if (!window_reset) begin
          if (longint'(data) > count_low) count_low = longint'(data);
          if (saturate(longint'(data) + window_drops) < count_high)
            count_high = saturate(longint'(data) + window_drops);
        end
        return "";
      end

      // a read sees one of the values that the entry may hold, and pins it
      id = command_entry(command_header);
      values = allowed(id, command_start_time);
      seen = {header[1:0], data};
      if (command_header[29:27] == 0) seen[33:32] = 2'b00;
      if (undefined_seen) return "";
      found = 0;
      foreach (values[i]) if (values[i] === seen) found = 1;
      if (!found) begin
        message = $sformatf("read %h returned %h, expected", command_header, seen);
        foreach (values[i]) message = {message, $sformatf(" %h", values[i])};
        return message;
      end
      add_write(id, seen, 1, 1, t);
      return "";
    endfunction

    // packets

    function void packet_accept(packet_t packet, real t, longint cycle);
      flight_t flight;
      flight.packet = packet;
      flight.t_accept = t;
      flight.cycle_accept = cycle;
      flight.serial = serial_next++;
      flight.replicas = 0;
      flight.last_neighbor = -1;
      flight.covered = '0;
      flights.push_back(flight);
    endfunction

    function void packet_flush();
      flights.delete();
      prepared_serial = -1;
    endfunction

    function string prepare(flight_t flight);
      value_queue_t values;
      logic [15:0] hash;
      logic [255:0] word;
      bit undefined;
      int slice;

      if (prepared_serial == flight.serial && prepared_revision == revision) return "";
      prepared_serial = flight.serial;
      prepared_revision = revision;
      hash = entropy_hash(flight.packet.entropy);
      possible_mask = '0;
      exact = 1;

      for (int c = 0; c < 8; c++) begin
        values = allowed(REACH_BASE + int'(flight.packet.set) * 8 + c, flight.t_accept);
        if (undefined_seen)
          return $sformatf("stimulus: packet %h uses set %0d whose mask is not defined", flight.packet.handle,
                           flight.packet.set);
        chunk_values[c].delete();
        foreach (values[i]) begin
          chunk_values[c].push_back(values[i][31:0]);
          possible_mask[32*c +: 32] |= flight.packet.bitstring[32*c +: 32] & values[i][31:0];
          if (values[i][31:0] !== values[0][31:0]) exact = 0;
        end
        exact_mask[32*c +: 32] = flight.packet.bitstring[32*c +: 32] & values[0][31:0];
      end

      for (int i = 0; i < 256; i++) begin
        bit_neighbors[i].delete();
        if (!possible_mask[i]) continue;
        slice = i / 64;
        values = allowed(bit_entry(slice, int'(flight.packet.set), i % 64), flight.t_accept);
        if (undefined_seen)
          return $sformatf("stimulus: packet %h bit %0d of set %0d has no defined entry", flight.packet.handle, i,
                           flight.packet.set);
        foreach (values[k]) begin
          logic [7:0] neighbor;
          bit known;
          neighbor = pick_candidate(values[k], hash);
          known = 0;
          for (int j = 0; j < bit_neighbors[i].size(); j++) if (bit_neighbors[i][j] == neighbor) known = 1;
          if (!known) bit_neighbors[i].push_back(neighbor);
        end
        if (bit_neighbors[i].size() > 1) exact = 0;
      end
      return "";
    endfunction

    function bit record_allowed(int neighbor, logic [63:0] record, real t, output string expected);
      value_queue_t low;
      value_queue_t high;
      bit low_ok;
      bit high_ok;
      low = allowed(EGRESS_BASE + neighbor * 2, t);
      high = allowed(EGRESS_BASE + neighbor * 2 + 1, t);
      expected = $sformatf("%h%h", high.size() > 0 ? high[0][31:0] : 32'h0, low.size() > 0 ? low[0][31:0] : 32'h0);
      low_ok = 0;
      high_ok = 0;
      foreach (low[i]) if (low[i][31:0] === record[31:0]) low_ok = 1;
      foreach (high[i]) if (high[i][31:0] === record[63:32]) high_ok = 1;
      return low_ok && high_ok;
    endfunction

    // cycles of the slowest slice for a packet, one per step plus one for each further neighbor in a bank
    function int lookup_cycles(packet_t packet, real t);
      logic [15:0] hash;
      logic [255:0] masked;
      logic [33:0] value;
      logic [7:0] neighbors[8];
      bit requests[8];
      int total;
      int worst;
      int distinct;
      int slowest;
      hash = entropy_hash(packet.entropy);
      masked = packet.bitstring & reach_value(int'(packet.set), t);
      slowest = 0;
      for (int slice = 0; slice < 4; slice++) begin
        total = 0;
        for (int step = 0; step < 8; step++) begin
          for (int l = 0; l < 8; l++) begin
            requests[l] = masked[64 * slice + 8 * step + l];
            void'(single(bit_entry(slice, int'(packet.set), 8 * step + l), t, value));
            neighbors[l] = pick_candidate(value, hash);
          end
          worst = 1;
          for (int bank = 0; bank < 8; bank++) begin
            distinct = 0;
            for (int l = 0; l < 8; l++) begin
              bit repeated;
              if (!requests[l] || neighbors[l][2:0] != 3'(bank)) continue;
              repeated = 0;
              for (int j = 0; j < l; j++) if (requests[j] && neighbors[j] == neighbors[l]) repeated = 1;
              if (!repeated) distinct++;
            end
            if (distinct > worst) worst = distinct;
          end
          total += worst;
        end
        if (total > slowest) slowest = total;
      end
      return slowest;
    endfunction

    function bit chunk_possible(int c, logic [31:0] bits, logic [31:0] masked_source);
      for (int i = 0; i < chunk_values[c].size(); i++) if ((masked_source & chunk_values[c][i]) === bits) return 1;
      return 0;
    endfunction

    // checks one replica transfer against the oldest packet, and sets completed after its last
    function string check_replica(logic [7:0] neighbor, logic [255:0] bitstring, logic [63:0] record,
                                  logic [15:0] handle, logic last, logic drop);
      flight_t flight;
      string message;
      string expected_record;
      int expected_neighbor;
      logic [255:0] expected_bits;
      logic [255:0] remaining;

      completed = 0;
      if (flights.size() == 0)
        return $sformatf("replica for handle %h neighbor %0d with no packet outstanding", handle, neighbor);
      flight = flights[0];
      message = prepare(flight);
      if (message != "") return message;
      if (handle !== flight.packet.handle)
        return $sformatf("replica carries handle %h, expected %h (packets out of order or lost)", handle,
                         flight.packet.handle);

      if (drop) begin
        if (!last) return $sformatf("drop for handle %h without last", handle);
        if (flight.replicas != 0) return $sformatf("drop for handle %h after %0d replicas", handle, flight.replicas);
        if (neighbor !== '0 || bitstring !== '0 || record !== '0)
          return $sformatf("drop for handle %h has neighbor %0d, bits or record set", handle, neighbor);
        for (int c = 0; c < 8; c++)
          if (!chunk_possible(c, 32'h0, flight.packet.bitstring[32*c +: 32]))
            return $sformatf("handle %h dropped, but its masked bitstring is %h", handle, exact_mask);
        flights.pop_front();
        completed = 1;
        return "";
      end

      if (exact) begin
        remaining = exact_mask & ~flight.covered;
        if (remaining == '0)
          return $sformatf("replica to neighbor %0d for handle %h after all bits were served", neighbor, handle);
        expected_neighbor = 256;
        for (int i = 0; i < 256; i++)
          if (remaining[i] && int'(bit_neighbors[i][0]) < expected_neighbor)
            expected_neighbor = int'(bit_neighbors[i][0]);
        expected_bits = '0;
        for (int i = 0; i < 256; i++)
          if (remaining[i] && int'(bit_neighbors[i][0]) == expected_neighbor) expected_bits[i] = 1'b1;
        if (int'(neighbor) != expected_neighbor || bitstring !== expected_bits)
          return $sformatf("handle %h replica %0d: neighbor %0d bits %h, expected neighbor %0d bits %h", handle,
                           flight.replicas, neighbor, bitstring, expected_neighbor, expected_bits);
        if (last !== ((remaining & ~expected_bits) == '0))
          return $sformatf("handle %h replica to neighbor %0d: last is %b", handle, neighbor, last);
      end

      if (int'(neighbor) <= flight.last_neighbor)
        return $sformatf("handle %h: neighbor %0d after neighbor %0d", handle, neighbor, flight.last_neighbor);
      if (bitstring == '0) return $sformatf("handle %h: replica to neighbor %0d has no bits", handle, neighbor);
      if ((bitstring & ~possible_mask) != '0)
        return $sformatf("handle %h: replica to neighbor %0d carries bits %h outside the masked bitstring", handle,
                         neighbor, bitstring & ~possible_mask);
      if ((bitstring & flight.covered) != '0)
        return $sformatf("handle %h: bits %h served twice", handle, bitstring & flight.covered);
      for (int i = 0; i < 256; i++) begin
        bit fits;
        if (!bitstring[i]) continue;
        fits = 0;
        for (int j = 0; j < bit_neighbors[i].size(); j++) if (bit_neighbors[i][j] == neighbor) fits = 1;
        if (!fits)
          return $sformatf("handle %h: bit %0d sent to neighbor %0d, its entry selects %0d", handle, i, neighbor,
                           bit_neighbors[i][0]);
      end
      if (!record_allowed(int'(neighbor), record, flight.t_accept, expected_record))
        return $sformatf("handle %h: neighbor %0d record %h, expected %s", handle, neighbor, record,
                         expected_record);

      flights[0].covered = flight.covered | bitstring;
      flights[0].replicas = flight.replicas + 1;
      flights[0].last_neighbor = int'(neighbor);
      if (last) begin
        for (int c = 0; c < 8; c++)
          if (!chunk_possible(c, flights[0].covered[32*c +: 32], flight.packet.bitstring[32*c +: 32]))
            return $sformatf("handle %h ended with bits %h, the masked bitstring is %h", handle,
                             flights[0].covered, exact_mask);
        flights.pop_front();
        completed = 1;
      end
      return "";
    endfunction

  endclass

endpackage
