// Dedup testbench package

package dedup_tb_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  localparam int PORTS = 8;
  localparam int MAX_BEATS = 64;
  localparam int HASHED_BEATS = 8;
  localparam int INDEXES = 512;
  localparam int WAYS = 4;

  // Raw bytes that the hash can reach, two tags past stripped position 255
  localparam int RAW_BYTES = HASHED_BEATS * 32 + 16;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_SLICE_PERIOD  = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h010;
  localparam logic [11:0] REG_VERDICTS      = 12'h020;
  localparam logic [11:0] REG_DROPS         = 12'h024;
  localparam logic [11:0] REG_EVICTIONS     = 12'h028;
  localparam logic [11:0] REG_ROLLOVERS     = 12'h02C;
  localparam logic [11:0] REG_PACKETS       = 12'h040;
  localparam logic [11:0] REG_STALLS        = 12'h060;

  localparam logic [31:0] ID_VALUE           = 32'h4444_5031;
  localparam logic [31:0] CTRL_RESET         = 32'h0000_0007;
  localparam logic [31:0] SLICE_PERIOD_RESET = 32'h0000_0400;
  localparam int PERIOD_MIN = 512;
  localparam int PERIOD_MAX = 2048;

  // Verdict fields
  localparam int VERDICT_EVICT  = 29;
  localparam int VERDICT_BYPASS = 28;
  localparam int VERDICT_DROP   = 27;

  // Reflected polynomials
  localparam logic [31:0] POLY_CRC32  = 32'hEDB8_8320;
  localparam logic [31:0] POLY_CRC32C = 32'h82F6_3B78;

  localparam int FRAME_MAX = 2048;

  typedef logic [7:0] raw_bytes_t [RAW_BYTES];

  // Packet states
  localparam int CREATED = 0;
  localparam int QUEUED  = 1;
  localparam int SENDING = 2;
  localparam int SENT    = 3;
  localparam int DONE    = 4;
  localparam int ABORTED = 5;
  localparam int LOST    = 6;

  // Whether a reset can take a packet's verdict away
  localparam int NORMAL    = 0;
  localparam int MAY_LOSE  = 1;
  localparam int MUST_LOSE = 2;

  typedef struct packed {
    int          port;
    logic [23:0] tag;
    int          first_byte;
    int          bytes;
    int          tags;
    int          l3;
    int          hole;
    logic [31:0] first_keep;
    logic [31:0] garbage;
    logic [63:0] signature;
    int          gap;
    int          state;
    int          fate;
    longint      queued_cycle;
    longint      first_rx;
    longint      tlast_rx;
    longint      tlast_cycle;
    longint      verdict_cycle;
    int          verdict_order;
    logic [31:0] verdict;
  } packet_t;

  function automatic logic [31:0] xorshift32(logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5679 : state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value, logic [31:0] poly);
    crc ^= {24'b0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ poly) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc_of_text(string text, logic [31:0] poly);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < text.len(); i++)
      crc = crc_byte(crc, text[i], poly);
    return ~crc;
  endfunction

  // Choose a text. A conditional of two literals would be a padded vector.
  function automatic string pick(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic bit is_vlan_type(logic [15:0] value);
    return value == 16'h8100 || value == 16'h88A8 || value == 16'h9100;
  endfunction

  // Bytes removed by the VLAN strip
  function automatic int strip_count(const ref raw_bytes_t raw, input bit strip_en);
    if (!strip_en || !is_vlan_type({raw[12], raw[13]})) return 0;
    return is_vlan_type({raw[16], raw[17]}) ? 8 : 4;
  endfunction

  // Stripped beats that enter the hash
  function automatic int hashed_beats(int raw_end, int strip);
    int span;
    span = raw_end - strip;
    if (span <= 0) return 0;
    span = (span + 31) / 32;
    return span > HASHED_BEATS ? HASHED_BEATS : span;
  endfunction

  // Build the hashed message. raw holds the kept bytes with unkept ones
  // zeroed, kept counts them and raw_end is one past the last kept one.
  function automatic int hash_message(const ref raw_bytes_t raw, input int kept, input int raw_end,
                                      input bit strip_en, input bit mask_en,
                                      output logic [7:0] message [HASHED_BEATS*32 + 2]); /* verilator no_inline_task */
    int strip;
    int length;
    int size;

    strip = strip_count(raw, strip_en);
    length = kept - strip;
    if (length < 0) length = 0;
    if (length > 65535) length = 65535;
    size = 32 * hashed_beats(raw_end, strip);

    for (int j = 0; j < size; j++)
      message[j] = raw[j < 12 ? j : j + strip];

    // Zero the fields that differ between taps
    if (mask_en && size > 0) begin
      if ({message[12], message[13]} == 16'h0800) begin
        message[22] = 8'h00;
        message[24] = 8'h00;
        message[25] = 8'h00;
      end else if ({message[12], message[13]} == 16'h86DD) begin
        message[21] = 8'h00;
      end
    end

    message[size] = length[15:8];
    message[size + 1] = length[7:0];
    return size + 2;
  endfunction

  // Compute the signature {crc_a, crc_b}
  function automatic logic [63:0] packet_signature(const ref raw_bytes_t raw, input int kept,
                                                   input int raw_end, input bit strip_en,
                                                   input bit mask_en); /* verilator no_inline_task */
    logic [7:0] message [HASHED_BEATS*32 + 2];
    logic [31:0] crc_a;
    logic [31:0] crc_b;
    int size;

    size = hash_message(raw, kept, raw_end, strip_en, mask_en, message);
    crc_a = '1;
    crc_b = '1;
    for (int j = 0; j < size; j++) begin
      crc_a = crc_byte(crc_a, message[j], POLY_CRC32);
      crc_b = crc_byte(crc_b, message[j], POLY_CRC32C);
    end
    return {~crc_a, ~crc_b};
  endfunction

  function automatic logic [8:0] signature_index(logic [63:0] signature);
    return signature[8:0];
  endfunction

  // Fold the tag, never to zero since zero marks an empty way
  function automatic logic [31:0] signature_fold(logic [63:0] signature);
    logic [31:0] fold;
    fold = signature[40:9] ^ {9'b0, signature[63:41]};
    return (fold == 0) ? 32'h0000_0001 : fold;
  endfunction

  // Lookup outcome as far as the model can tell
  typedef struct packed {
    bit drop_known;
    bit drop;
    bit evict_known;
    bit evict;
  } prediction_t;

  typedef struct packed {
    logic [8:0]  index;
    logic [31:0] fold;
    longint      lo;
    longint      hi;
    bit          gone;
    bit          doubt;
    int          prev_key;
    int          prev_row;
  } entry_t;

  // Window of recent signatures. Times are core cycles, and each lookup
  // comes with the earliest and latest cycle at which it can have happened.
  // Where the timing leaves the outcome open, the model follows the engine
  // and counts a skip.
  class window_model;
    int slices;
    int skips;
    entry_t entries [$];
    int last_of_key [logic [40:0]];
    int last_of_row [INDEXES];
    longint period_from [$];
    int period_value [$];
    bit known;
    longint known_lo;
    longint known_hi;
    int known_way [INDEXES][WAYS];
    bit row_doubt [INDEXES];

    function new(int slices);
      this.slices = slices;
      clear(0, int'(SLICE_PERIOD_RESET));
    endfunction

    function void clear(longint now, int period);
      entries.delete();
      last_of_key.delete();
      foreach (last_of_row[i]) last_of_row[i] = -1;
      period_from.delete();
      period_value.delete();
      period_from.push_back(now);
      period_value.push_back(period);
      known = 0;
      skips = 0;
    endfunction

    function void set_period(longint now, int period);
      period_from.push_back(now);
      period_value.push_back(period);
    endfunction

    function int period_now();
      return period_value[period_value.size() - 1];
    endfunction

    // Find the shortest and longest period in force between two cycles
    function int period_low(longint from, longint to);
      int value;
      value = PERIOD_MAX;
      for (int i = 0; i < period_from.size(); i++) begin
        if (period_from[i] > to) break;
        if (i + 1 < period_from.size() && period_from[i + 1] <= from) continue;
        if (period_value[i] < value) value = period_value[i];
      end
      return value;
    endfunction

    function int period_high(longint from, longint to);
      int value;
      value = PERIOD_MIN;
      for (int i = 0; i < period_from.size(); i++) begin
        if (period_from[i] > to) break;
        if (i + 1 < period_from.size() && period_from[i + 1] <= from) continue;
        if (period_value[i] > value) value = period_value[i];
      end
      return value;
    endfunction

    // Track the rows of a fresh slice. Its rollover came after cycle lo and
    // before cycle hi.
    function void rollover_seen(longint lo, longint hi);
      known = 1;
      known_lo = hi;
      known_hi = lo + period_low(lo, hi) - 2;
      foreach (known_way[i, w]) known_way[i][w] = -1;
      foreach (row_doubt[i]) row_doubt[i] = 0;

      // Doubt rows whose last insert may have come after the rollover
      foreach (entries[e])
        if (entries[e].hi >= lo) row_doubt[entries[e].index] = 1;
    endfunction

    function prediction_t lookup(logic [63:0] signature, longint lo, longint hi,
                                 bit drop, bit evict);
      prediction_t result;
      logic [40:0] key;
      logic [8:0] index;
      logic [31:0] fold;
      int e;
      int guaranteed;
      int longest;
      bit live_for_sure;
      bit open;

      index = signature_index(signature);
      fold = signature_fold(signature);
      key = {index, fold};
      result = '0;

      // Find the newest entry of this signature that may be live
      open = 0;
      live_for_sure = 0;
      e = last_of_key.exists(key) ? last_of_key[key] : -1;
      while (e >= 0) begin
        if (!entries[e].gone) begin
          guaranteed = (slices - 2) * period_low(entries[e].lo - 64, hi);
          longest = (slices - 1) * (period_high(entries[e].lo - 64, hi) + 1) + 2;
          if (hi - entries[e].lo <= guaranteed && !entries[e].doubt) live_for_sure = 1;
          else if (lo - entries[e].hi <= longest) open = 1;
          break;
        end
        e = entries[e].prev_key;
      end

      if (live_for_sure) begin
        result.drop_known = 1;
        result.drop = 1;
        result.evict_known = 1;
        return result;
      end
      if (open) begin
        skips++;
        if (drop) begin
          result.evict_known = 1;
          return result;
        end
      end else begin
        result.drop_known = 1;
      end

      // Insert into the current slice
      result.evict = insert(index, fold, lo, hi, evict, result.evict_known);
      return result;
    endfunction

    // Predict the evict flag, and whether the prediction is sure
    function bit insert(logic [8:0] index, logic [31:0] fold, longint lo, longint hi,
                        bit evict, output bit sure);
      entry_t entry;
      int id;
      int way;
      int victim;
      int count;
      int e;
      bit predicted;

      id = entries.size();
      entry = '0;
      entry.index = index;
      entry.fold = fold;
      entry.lo = lo;
      entry.hi = hi;
      entry.prev_key = last_of_key.exists({index, fold}) ? last_of_key[{index, fold}] : -1;
      entry.prev_row = last_of_row[index];
      sure = 0;
      predicted = 0;

      if (known && lo >= known_lo && hi <= known_hi && !row_doubt[index]) begin
        // Take the lowest empty way, else the tag's way
        way = -1;
        for (int w = WAYS - 1; w >= 0; w--)
          if (known_way[index][w] < 0) way = w;
        if (way < 0) begin
          way = fold[1:0];
          victim = known_way[index][way];
          entries[victim].gone = 1;
          predicted = 1;
        end
        known_way[index][way] = id;
        sure = 1;
      end else begin
        if (known && hi >= known_lo && lo <= known_hi) row_doubt[index] = 1;

        // Count the entries of this row that may share the current slice
        count = 0;
        e = last_of_row[index];
        while (e >= 0 && entries[e].hi >= lo - period_high(lo - 4096, hi) - 8) begin
          if (!entries[e].gone) count++;
          e = entries[e].prev_row;
        end
        if (count < WAYS) begin
          sure = 1;
        end else begin
          skips++;
          predicted = evict;
          if (evict) begin
            e = last_of_row[index];
            while (e >= 0 && entries[e].hi >= lo - period_high(lo - 4096, hi) - 8) begin
              entries[e].doubt = 1;
              e = entries[e].prev_row;
            end
          end
        end
      end

      entries.push_back(entry);
      last_of_key[{index, fold}] = id;
      last_of_row[index] = id;
      return predicted;
    endfunction
  endclass

  // Packets, sources and verdict checks. Nothing here waits for time, and
  // the bench module calls in from its clocked processes.
  class bench_state;
    string error;
    logic [31:0] random_state;
    window_model model;
    int slices;
    bit ctrl_enable;
    bit ctrl_strip;
    bit ctrl_mask;
    int slice_period;

    packet_t packets [$];
    logic [7:0] byte_store [$];
    int tx_queue [PORTS][$];
    int pending [PORTS][$];
    int recent [$];
    logic [23:0] next_tag;
    int unsettled;
    int verdict_order;
    longint last_verdict_cycle;
    bit lost_gap [PORTS];

    // Counts since the last core reset or counter clear. A port event in
    // the last cycles before a core reset's release may or may not count,
    // and open_* counts those.
    int count_verdicts;
    int count_drops;
    int count_evictions;
    int count_bypass;
    int count_packets [PORTS];
    int count_stalls [PORTS];
    int open_packets [PORTS];
    int open_stalls [PORTS];
    int count_lost;

    // Event lines of each port, and the last event that a core reset hid
    bit line_packet [PORTS];
    bit line_stall [PORTS];
    real hidden_packet_ns [PORTS];
    real hidden_stall_ns [PORTS];

    // Reset synchronizer depth, 0 in test mode where they are bypassed
    int sync_edges;
    real core_period_ns;

    // Sources
    longint rx_cycle [PORTS];
    int source_id [PORTS];
    int source_beat [PORTS];
    int source_gap [PORTS];
    bit source_waiting [PORTS];
    bit source_hold [PORTS];
    bit auto_traffic [PORTS];
    int rx_reset_edges [PORTS];

    // Release of each port's rx reset, as the port's edge count then.
    // bound_armed holds while the core domain has run since the assertion.
    longint rx_release [PORTS];
    bit bound_armed [PORTS];
    bit ready_at_bound [PORTS];

    // Flush after a core reset, in rx cycles of each port. epoch_state is 1
    // until tready falls, 2 until it rises again, then 3.
    int epoch_state [PORTS];
    longint epoch_reset_rx [PORTS];
    longint epoch_low_rx [PORTS];
    longint epoch_normal_rx [PORTS];

    // Generated traffic
    int traffic_min_bytes;
    int traffic_max_bytes;
    int traffic_tag_percent;
    int traffic_dup_percent;
    int traffic_variant_percent;
    int traffic_hole_percent;
    int traffic_gap_max;
    int traffic_bubble_percent;
    bit traffic_one_beat;
    bit traffic_steer;
    int steer_count [INDEXES];
    int steer_history [$];

    // Message bytes 14 and 15 that move the index by a given difference,
    // one table per hashed beat count
    logic [15:0] index_fix [HASHED_BEATS + 1][INDEXES];

    // Scratch frame and its raw bytes
    logic [7:0] scratch [FRAME_MAX + 16];
    raw_bytes_t raw_scratch;
    int raw_kept;
    int raw_end;

    function new();
      error = "";
      random_state = 32'h2545_F491;
      next_tag = 24'h00_1000;
      unsettled = 0;
      verdict_order = 0;
      last_verdict_cycle = 0;
      count_lost = 0;
      slices = 8;
      model = new(slices);
      for (int p = 0; p < PORTS; p++) begin
        rx_cycle[p] = 0;
        source_id[p] = -1;
        source_beat[p] = 0;
        source_gap[p] = 0;
        source_waiting[p] = 0;
        source_hold[p] = 0;
        auto_traffic[p] = 0;
        rx_reset_edges[p] = 0;
        rx_release[p] = 0;
        bound_armed[p] = 0;
        ready_at_bound[p] = 0;
        line_packet[p] = 0;
        line_stall[p] = 0;
        hidden_packet_ns[p] = -1.0e9;
        hidden_stall_ns[p] = -1.0e9;
        epoch_state[p] = 0;
        lost_gap[p] = 0;
      end
      sync_edges = 2;
      core_period_ns = 0.84;
      foreach (steer_count[i]) steer_count[i] = 0;
      set_traffic(16, 32, 0, 40, 1);
      defaults(0);
      build_index_fix();
    endfunction

    function void complain(string text);
      if (error.len() == 0) error = text;
    endfunction

    function logic [31:0] rand32();
      random_state = xorshift32(random_state);
      return random_state;
    endfunction

    // Uniform in lo..hi
    function int rand_range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(rand32() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return rand_range(0, 99) < percent;
    endfunction

    function void clear_counts();
      count_verdicts = 0;
      count_drops = 0;
      count_evictions = 0;
      count_bypass = 0;
      for (int p = 0; p < PORTS; p++) begin
        count_packets[p] = 0;
        count_stalls[p] = 0;
        open_packets[p] = 0;
        open_stalls[p] = 0;
      end
    endfunction

    // Restore what a core reset restores
    function void defaults(longint now);
      ctrl_enable = CTRL_RESET[0];
      ctrl_strip = CTRL_RESET[1];
      ctrl_mask = CTRL_RESET[2];
      slice_period = SLICE_PERIOD_RESET;
      model.clear(now, slice_period);
      clear_counts();
    endfunction

    function void set_ctrl(logic [31:0] value);
      ctrl_enable = value[0];
      ctrl_strip = value[1];
      ctrl_mask = value[2];
    endfunction

    // Limit a written word to 512..2,048, the whole word counting
    function void set_period(longint now, logic [31:0] value);
      int period;
      if (value < PERIOD_MIN) period = PERIOD_MIN;
      else if (value > PERIOD_MAX) period = PERIOD_MAX;
      else period = value;
      slice_period = period;
      model.set_period(now, period);
    endfunction

    // -------------------------------------------------------------------
    // Frames

    // Raw stream of the scratch frame as the engine sees it. Bytes past the
    // scratch buffer are never hashed, only counted.
    function void scratch_raw(int bytes, int hole, logic [31:0] first_keep = '1);
      raw_kept = 0;
      raw_end = 0;
      for (int i = 0; i < RAW_BYTES; i++) raw_scratch[i] = 8'h00;
      for (int i = 0; i < RAW_BYTES && i < bytes; i++) begin
        if (i == hole || (i < 32 && !first_keep[i])) continue;
        raw_scratch[i] = scratch[i];
        raw_kept++;
        raw_end = i + 1;
      end
      if (bytes > RAW_BYTES) begin
        raw_kept += bytes - RAW_BYTES - (hole >= RAW_BYTES);
        raw_end = (hole == bytes - 1) ? bytes - 1 : bytes;
      end
    endfunction

    function logic [63:0] scratch_signature(int bytes, int hole, logic [31:0] first_keep = '1);
      scratch_raw(bytes, hole, first_keep);
      return packet_signature(raw_scratch, raw_kept, raw_end, ctrl_strip, ctrl_mask);
    endfunction

    function void load_scratch(int id);
      for (int i = 0; i < packets[id].bytes && i < FRAME_MAX + 16; i++)
        scratch[i] = byte_store[packets[id].first_byte + i];
    endfunction

    // Store the scratch frame as a new packet for a port. A frame longer
    // than the scratch buffer gets random bytes after it.
    function int store_packet(int port, int bytes, int tags, int l3, int hole, logic [31:0] first_keep = '1);
      packet_t packet;
      packet = '0;
      packet.port = port;
      packet.tag = next_tag;
      next_tag = next_tag + 24'd1;
      packet.first_byte = byte_store.size();
      packet.bytes = bytes;
      packet.tags = tags;
      packet.l3 = l3;
      packet.hole = hole;
      packet.first_keep = first_keep;
      packet.garbage = rand32();
      packet.signature = scratch_signature(bytes, hole, first_keep);
      packet.state = CREATED;
      packet.fate = NORMAL;
      packet.verdict_order = -1;
      for (int i = 0; i < bytes; i++) byte_store.push_back(i < FRAME_MAX + 16 ? scratch[i] : rand32());
      packets.push_back(packet);
      return packets.size() - 1;
    endfunction

    // Pack beat b from lane 0, with junk in the other lanes
    function void packet_beat(int id, int b, output logic [255:0] data, output logic [31:0] keep,
                              output logic last);
      logic [31:0] state;
      int position;
      state = packets[id].garbage ^ (b * 32'h9E37_79B9);
      for (int lane = 0; lane < 32; lane++) begin
        state = xorshift32(state);
        position = 32 * b + lane;
        if (position < packets[id].bytes && position != packets[id].hole && (b > 0 || packets[id].first_keep[lane])) begin
          data[8*lane +: 8] = byte_store[packets[id].first_byte + position];
          keep[lane] = 1'b1;
        end else begin
          data[8*lane +: 8] = state[15:8];
          keep[lane] = 1'b0;
        end
      end
      last = (32 * (b + 1) >= packets[id].bytes);
    endfunction

    // Build an Ethernet frame in scratch
    function int build_frame(int body, int tags, int l3);
      int position;
      logic [15:0] tpid;
      for (int i = 0; i < 12; i++) scratch[i] = rand32();
      position = 12;
      for (int t = 0; t < tags; t++) begin
        case (rand_range(0, 2))
          0: tpid = 16'h8100;
          1: tpid = 16'h88A8;
          default: tpid = 16'h9100;
        endcase
        scratch[position] = tpid[15:8];
        scratch[position + 1] = tpid[7:0];
        scratch[position + 2] = rand32();
        scratch[position + 3] = rand32();
        position += 4;
      end
      for (int i = 12; i < body; i++) scratch[position + i - 12] = rand32();
      if (body >= 14) begin
        case (l3)
          1: {scratch[position], scratch[position + 1]} = 16'h0800;
          2: {scratch[position], scratch[position + 1]} = 16'h86DD;
          default: {scratch[position], scratch[position + 1]} = 16'h88B5;
        endcase
      end
      return body + 4 * tags;
    endfunction

    function void build_index_fix();
      logic [31:0] zero_crc;
      logic [31:0] crc;
      logic [8:0] effect [16];
      logic [8:0] reach;
      logic [15:0] value;
      bit seen [INDEXES];
      int flip;
      for (int beats = 1; beats <= HASHED_BEATS; beats++) begin
        zero_crc = '1;
        for (int j = 0; j < 32 * beats + 2; j++) zero_crc = crc_byte(zero_crc, 8'h00, POLY_CRC32C);
        for (int k = 0; k < 16; k++) begin
          crc = '1;
          for (int j = 0; j < 32 * beats + 2; j++)
            crc = crc_byte(crc, (j == 14 + k / 8) ? (8'h01 << (k % 8)) : 8'h00, POLY_CRC32C);
          effect[k] = crc[8:0] ^ zero_crc[8:0];
        end

        // Walk every value in Gray code order, one flipped bit a step
        foreach (seen[i]) seen[i] = 0;
        seen[0] = 1;
        index_fix[beats][0] = '0;
        value = '0;
        reach = '0;
        for (int step = 1; step < 65536; step++) begin
          flip = 0;
          while (((step >> flip) & 1) == 0) flip++;
          value[flip] = ~value[flip];
          reach ^= effect[flip];
          if (!seen[reach]) begin
            seen[reach] = 1;
            index_fix[beats][reach] = value;
          end
        end
        foreach (seen[i])
          if (!seen[i]) complain($sformatf("bench: index steering cannot reach %03x at %0d beats", i, beats));
      end
    endfunction

    // Set message bytes 14 and 15 so that the signature lands on a given index
    function bit steer_scratch(int bytes, int hole, logic [8:0] target);
      logic [63:0] signature;
      logic [15:0] fix;
      int strip;
      int beats;
      scratch_raw(bytes, hole);
      strip = strip_count(raw_scratch, ctrl_strip);
      beats = hashed_beats(raw_end, strip);
      if (beats == 0 || 16 + strip > raw_end || (hole >= 14 + strip && hole <= 15 + strip)) return 0;
      signature = packet_signature(raw_scratch, raw_kept, raw_end, ctrl_strip, ctrl_mask);
      fix = index_fix[beats][signature_index(signature) ^ target];
      scratch[14 + strip] ^= fix[7:0];
      scratch[15 + strip] ^= fix[15:8];
      signature = scratch_signature(bytes, hole);
      if (signature_index(signature) != target)
        complain($sformatf("bench: index steering gave %03x instead of %03x", signature_index(signature), target));
      return 1;
    endfunction

    // Pick an index with few recent inserts, so that generated traffic
    // never fills a row
    function logic [8:0] steer_target();
      logic [8:0] index;
      index = rand32();
      for (int i = 0; i < 16 && steer_count[index] >= 3; i++) index = rand32();
      steer_history.push_back(index);
      steer_count[index]++;
      if (steer_history.size() > 1280) begin
        steer_count[steer_history[0]]--;
        void'(steer_history.pop_front());
      end
      return index;
    endfunction

    // Make a packet of random content
    function int new_packet(int port, int body, int tags, int l3, bit steer, int hole = -1);
      int bytes;
      bytes = build_frame(body, tags, l3);
      if (steer) void'(steer_scratch(bytes, hole, steer_target()));
      return store_packet(port, bytes, tags, l3, hole);
    endfunction

    // Make a packet whose signature has a given index
    function int new_packet_at(int port, int body, int l3, logic [8:0] index);
      int bytes;
      bytes = build_frame(body, 0, l3);
      if (!steer_scratch(bytes, -1, index)) complain($sformatf("bench: cannot steer a frame of %0d bytes", bytes));
      return store_packet(port, bytes, 0, l3, -1);
    endfunction

    // Copy a packet as another tap would deliver it. Variant 0 changes the
    // junk in the unkept lanes, 1 the VLAN tags, and 2 the time to live or
    // hop limit.
    function int copy_packet(int original, int port, int variant, int max_bytes = FRAME_MAX);
      int body;
      int tags;
      int bytes;
      int hole;
      int position;
      load_scratch(original);
      tags = packets[original].tags;
      bytes = packets[original].bytes;
      hole = packets[original].hole;

      if (variant == 1 && bytes >= 12 + 4 * tags) begin
        body = bytes - 4 * tags;
        for (int i = 12; i < body; i++) scratch[i] = scratch[i + 4 * tags];
        tags = rand_range(0, 2);
        while (tags > 0 && body + 4 * tags > max_bytes) tags--;
        for (int i = body - 1; i >= 12; i--) scratch[i + 4 * tags] = scratch[i];
        for (int t = 0; t < tags; t++) begin
          position = 12 + 4 * t;
          if (t == 0 && tags == 2) {scratch[position], scratch[position + 1]} = 16'h88A8;
          else {scratch[position], scratch[position + 1]} = chance(50) ? 16'h8100 : 16'h9100;
          scratch[position + 2] = rand32();
          scratch[position + 3] = rand32();
        end
        bytes = body + 4 * tags;
        hole = -1;
      end else if (variant == 2) begin
        position = 12 + 4 * tags;
        if (packets[original].l3 == 1 && position + 14 <= bytes) begin
          scratch[position + 10] = rand32();
          scratch[position + 12] = rand32();
          scratch[position + 13] = rand32();
        end else if (packets[original].l3 == 2 && position + 10 <= bytes) begin
          scratch[position + 9] = rand32();
        end
      end
      return store_packet(port, bytes, tags, packets[original].l3, hole,
                          variant == 1 ? 32'hFFFF_FFFF : packets[original].first_keep);
    endfunction

    function void set_traffic(int min_bytes, int max_bytes, int gap_max, int dup_percent, bit one_beat);
      traffic_min_bytes = min_bytes;
      traffic_max_bytes = max_bytes;
      traffic_gap_max = gap_max;
      traffic_dup_percent = dup_percent;
      traffic_one_beat = one_beat;
      traffic_tag_percent = 30;
      traffic_variant_percent = 40;
      traffic_hole_percent = one_beat ? 0 : 5;
      traffic_bubble_percent = one_beat ? 0 : 8;
      traffic_steer = 1;
    endfunction

    // Generate the next packet for a port
    function int auto_packet(int port, longint now);
      int id;
      int body;
      int tags;
      int limit;
      int hole;
      if (recent.size() > 0 && chance(traffic_dup_percent)) begin
        id = copy_packet(recent[rand_range(0, recent.size() - 1)], port,
                         chance(traffic_variant_percent) ? rand_range(1, 2) : 0,
                         traffic_one_beat ? 32 : FRAME_MAX);
      end else begin
        tags = chance(traffic_tag_percent) ? (chance(85) ? rand_range(1, 2) : 3) : 0;
        limit = traffic_max_bytes;
        if (traffic_one_beat && limit > 32 - 4 * tags) limit = 32 - 4 * tags;
        body = rand_range(traffic_min_bytes, limit);
        hole = -1;
        if (chance(traffic_hole_percent) && body + 4 * tags > 20) hole = rand_range(20, body + 4 * tags - 1);
        id = new_packet(port, body, tags, rand_range(0, 2), traffic_steer, hole);
      end
      packets[id].gap = rand_range(0, traffic_gap_max);
      recent.push_back(id);
      if (recent.size() > 64) void'(recent.pop_front());
      queue(id, now);
      return id;
    endfunction

    function void queue(int id, longint now);
      packets[id].state = QUEUED;
      packets[id].queued_cycle = now;
      unsettled++;
    endfunction

    function void send(int id, longint now);
      queue(id, now);
      tx_queue[packets[id].port].push_back(id);
    endfunction

    function string describe(int id);
      return $sformatf("tag %06x on port %0d (%0d bytes, %0d tags, hole %0d, signature %016x)",
                       packets[id].tag, packets[id].port, packets[id].bytes, packets[id].tags,
                       packets[id].hole, packets[id].signature);
    endfunction

    // Name the latest earlier packet with the same signature
    function string earlier_copy(int id);
      for (int i = id - 1; i >= 0; i--)
        if (packets[i].signature == packets[id].signature && packets[i].state == DONE)
          return $sformatf(", after %s with verdict %08x %0d cycles earlier", describe(i), packets[i].verdict,
                           packets[id].verdict_cycle - packets[i].verdict_cycle);
      return "";
    endfunction

    // -------------------------------------------------------------------
    // Sources

    // Edges after an rx reset's release at which tready is still low
    function int ready_low_edges();
      return 6 + sync_edges;
    endfunction

    // Count an event of a port's line as the counter will see it. While the
    // core domain is in reset nothing counts, but the line still toggles.
    function void port_event(int p, bit stall, bit core_in_reset, real now_ns);
      if (core_in_reset) begin
        if (stall) hidden_stall_ns[p] = now_ns;
        else hidden_packet_ns[p] = now_ns;
      end else if (stall) begin
        count_stalls[p]++;
      end else begin
        count_packets[p]++;
      end
    endfunction

    // Open the count of events just before a core reset's release. The
    // counters take events from the last core edge before the release on,
    // or from three edges before it with the synchronizers bypassed.
    function void core_release(real now_ns);
      real window;
      window = (3 - sync_edges) * core_period_ns + 0.01;
      for (int p = 0; p < PORTS; p++) begin
        if (now_ns - hidden_packet_ns[p] < window) open_packets[p]++;
        if (now_ns - hidden_stall_ns[p] < window) open_stalls[p]++;
      end
    endfunction

    // Note the release of a port's rx reset
    function void rx_released(int p, bit armed);
      rx_release[p] = rx_cycle[p];
      bound_armed[p] = armed;
      ready_at_bound[p] = 0;
    endfunction

    // Sample a port at its rising edge
    function void source_edge(int p, logic valid, logic ready, logic last, logic in_reset,
                              bit core_in_reset, bit checking, longint now, real now_ns);
      int id;
      longint since;
      bit held;
      rx_cycle[p]++;
      rx_reset_edges[p] = in_reset ? rx_reset_edges[p] + 1 : 0;
      since = in_reset ? 0 : rx_cycle[p] - rx_release[p];
      if (checking && rx_reset_edges[p] >= 2 && ready !== 1'b0)
        complain($sformatf("s%0d_axis_tready is %b during its rx reset", p, ready));
      if (checking && !in_reset && !core_in_reset && $isunknown(ready))
        complain($sformatf("s%0d_axis_tready is unknown", p));

      // Hold tready low through the flush after an rx reset
      if (checking && bound_armed[p] && since >= 1 && since <= ready_low_edges() && ready !== 1'b0)
        complain($sformatf("s%0d_axis_tready is %b at edge %0d after its rx reset, before the flush can end",
                           p, ready, since));
      if (since == ready_low_edges() + 1) ready_at_bound[p] = ready === 1'b1;

      // Follow the event lines. The port's synchronized reset holds them at
      // 0 for a few edges after the pin.
      held = in_reset || since <= sync_edges;
      if (held) begin
        if (line_packet[p]) port_event(p, 0, core_in_reset, now_ns);
        if (line_stall[p]) port_event(p, 1, core_in_reset, now_ns);
        line_packet[p] = 0;
        line_stall[p] = 0;
      end else begin
        if (valid === 1'b1 && ready !== 1'b1) begin
          line_stall[p] = !line_stall[p];
          port_event(p, 1, core_in_reset, now_ns);
        end
        if (valid === 1'b1 && ready === 1'b1 && last === 1'b1) begin
          line_packet[p] = !line_packet[p];
          port_event(p, 0, core_in_reset, now_ns);
        end
      end

      // Follow the flush after a core reset
      if (epoch_state[p] == 1 && ready !== 1'b1) begin
        epoch_low_rx[p] = rx_cycle[p];
        epoch_state[p] = 2;
      end else if (epoch_state[p] == 2 && ready === 1'b1 && !core_in_reset) begin
        epoch_normal_rx[p] = rx_cycle[p];
        epoch_state[p] = 3;
      end

      if (valid === 1'b1 && ready === 1'b1 && !in_reset) begin
        source_waiting[p] = 0;
        id = source_id[p];
        if (source_beat[p] == 0) packets[id].first_rx = rx_cycle[p];
        if (last) begin
          packets[id].tlast_rx = rx_cycle[p];
          packets[id].tlast_cycle = now;
          packets[id].state = SENT;
          pending[p].push_back(id);
          if (epoch_state[p] != 0) classify(id);
          source_id[p] = -1;
          source_beat[p] = 0;
          source_gap[p] = packets[id].gap;
        end else begin
          source_beat[p]++;
        end
      end

    endfunction

    // Choose the beat for the next edge
    function void source_drive(int p, longint now, output logic valid, output logic [255:0] data,
                               output logic [31:0] keep, output logic last, output logic [23:0] user);
      if (source_id[p] < 0) begin
        if (source_gap[p] > 0) begin
          source_gap[p]--;
        end else if (!source_hold[p]) begin
          if (tx_queue[p].size() > 0) source_id[p] = tx_queue[p].pop_front();
          else if (auto_traffic[p]) source_id[p] = auto_packet(p, now);
          if (source_id[p] >= 0) packets[source_id[p]].state = SENDING;
        end
      end
      // A beat once offered stays until taken, but the source may pause
      // between beats of a packet
      if (source_id[p] >= 0 && (source_waiting[p] || source_beat[p] == 0 || !chance(traffic_bubble_percent))) begin
        packet_beat(source_id[p], source_beat[p], data, keep, last);
        valid = 1'b1;
        user = (source_beat[p] == 0) ? packets[source_id[p]].tag : rand32();
        source_waiting[p] = 1;
      end else begin
        valid = 1'b0;
        data = {8{rand32()}};
        keep = rand32();
        last = rand32();
        user = rand32();
      end
    endfunction

    function bit sources_idle();
      for (int p = 0; p < PORTS; p++)
        if (source_id[p] >= 0 || tx_queue[p].size() > 0 || auto_traffic[p]) return 0;
      return 1;
    endfunction

    function void set_fate(int id, int fate);
      if (packets[id].fate == NORMAL && fate != NORMAL &&
          (packets[id].state == QUEUED || packets[id].state == SENDING || packets[id].state == SENT))
        unsettled--;
      if (packets[id].fate != NORMAL && fate == NORMAL &&
          (packets[id].state == QUEUED || packets[id].state == SENDING || packets[id].state == SENT))
        unsettled++;
      packets[id].fate = fate;
    endfunction

    // Judge from where its beats fell against the flush whether a core
    // reset can have dropped a packet
    function void classify(int id);
      int p;
      p = packets[id].port;
      if (epoch_state[p] == 3 && packets[id].first_rx >= epoch_normal_rx[p])
        set_fate(id, NORMAL);
      else if (epoch_state[p] == 3 &&
               (packets[id].first_rx <= epoch_reset_rx[p] || packets[id].first_rx <= epoch_low_rx[p] - 4))
        set_fate(id, MUST_LOSE);
      else
        set_fate(id, MAY_LOSE);
    endfunction

    // A core reset flushes every FIFO. Signatures that left their port long
    // ago get no verdict, and recent ones may or may not.
    function void core_reset(longint now);
      int id;
      for (int p = 0; p < PORTS; p++) begin
        bound_armed[p] = 0;
        epoch_state[p] = 1;
        epoch_reset_rx[p] = rx_cycle[p];
        for (int i = 0; i < pending[p].size(); i++) begin
          id = pending[p][i];
          if (packets[id].fate == NORMAL)
            set_fate(id, packets[id].tlast_rx + 12 <= rx_cycle[p] ? MUST_LOSE : MAY_LOSE);
        end
      end
      defaults(now);
    endfunction

    // An rx reset abandons the packet in progress at once, and queued
    // signatures may or may not get verdicts. One whose tlast came in the
    // last two rx cycles is still in the rx pipeline and is lost.
    function void rx_reset(int p);
      if (source_id[p] >= 0) begin
        if (packets[source_id[p]].fate == NORMAL) unsettled--;
        packets[source_id[p]].state = ABORTED;
        packets[source_id[p]].fate = MUST_LOSE;
      end
      source_id[p] = -1;
      source_beat[p] = 0;
      source_waiting[p] = 0;
      for (int i = 0; i < pending[p].size(); i++)
        set_fate(pending[p][i], packets[pending[p][i]].tlast_rx + 2 >= rx_cycle[p] ? MUST_LOSE : MAY_LOSE);
    endfunction

    // Write off what a reset dropped
    function void settle();
      int id;
      for (int p = 0; p < PORTS; p++)
        while (pending[p].size() > 0) begin
          id = pending[p].pop_front();
          if (packets[id].fate == NORMAL) complain($sformatf("bench: %s settled without a verdict", describe(id)));
          packets[id].state = LOST;
          count_lost++;
        end
    endfunction

    // Name the oldest packet still owed a verdict
    function string owed();
      for (int p = 0; p < PORTS; p++)
        if (pending[p].size() > 0 && packets[pending[p][0]].fate == NORMAL) return describe(pending[p][0]);
      for (int p = 0; p < PORTS; p++)
        if (source_id[p] >= 0) return $sformatf("%s, still being sent", describe(source_id[p]));
      return $sformatf("%0d packets", unsettled);
    endfunction

    // -------------------------------------------------------------------
    // Verdicts

    function void verdict(logic [31:0] word, longint now, bit exact);
      int port;
      int id;
      bit drop;
      bit evict;
      bit bypass;
      longint lo;
      longint hi;
      prediction_t prediction;

      port = word[26:24];
      drop = word[VERDICT_DROP];
      evict = word[VERDICT_EVICT];
      bypass = word[VERDICT_BYPASS];
      if (word[31:30] != 2'b00) complain($sformatf("verdict %08x sets reserved bits", word));
      if (drop && (evict || bypass)) complain($sformatf("verdict %08x drops and evicts or bypasses", word));
      if (evict && bypass) complain($sformatf("verdict %08x evicts and bypasses", word));

      // Match the verdict to the next packet of its port
      forever begin
        if (pending[port].size() == 0) begin
          complain($sformatf("verdict %08x for tag %06x on port %0d with no packet outstanding there",
                             word, word[23:0], port));
          return;
        end
        id = pending[port][0];
        if (packets[id].tag == word[23:0]) break;
        if (packets[id].fate == NORMAL) begin
          complain($sformatf("verdict %08x on port %0d while %s is next", word, port, describe(id)));
          return;
        end
        void'(pending[port].pop_front());
        packets[id].state = LOST;
        count_lost++;
        lost_gap[port] = 1;
      end
      void'(pending[port].pop_front());
      if (packets[id].fate == MUST_LOSE) complain($sformatf("verdict for %s, which a reset dropped", describe(id)));
      if (packets[id].fate == MAY_LOSE && lost_gap[port])
        complain($sformatf("verdict for %s after an earlier packet of its port was flushed", describe(id)));
      if (packets[id].fate == NORMAL) begin
        unsettled--;
        lost_gap[port] = 0;
      end

      packets[id].state = DONE;
      packets[id].verdict = word;
      packets[id].verdict_cycle = now;
      packets[id].verdict_order = verdict_order++;
      last_verdict_cycle = now;
      count_verdicts++;
      if (drop) count_drops++;
      if (evict) count_evictions++;
      if (bypass) count_bypass++;

      // Expect a bypass while disabled
      if (!ctrl_enable) begin
        if (!bypass || drop || evict)
          complain($sformatf("verdict %08x for %s: expected a bypass keep with the engine disabled", word, describe(id)));
        return;
      end
      if (bypass) complain($sformatf("verdict %08x for %s: bypass with the engine enabled", word, describe(id)));

      // The lookup came between tlast and five cycles before the verdict.
      // With ready high for a while the verdict FIFO is empty and the delay
      // is exact.
      hi = now - 5;
      lo = exact ? hi : packets[id].tlast_cycle;
      prediction = model.lookup(packets[id].signature, lo, hi, drop, evict);
      if (prediction.drop_known && prediction.drop != drop)
        complain($sformatf("verdict %08x for %s: expected %s%s", word, describe(id),
                           pick(prediction.drop, "drop", "keep"), earlier_copy(id)));
      if (prediction.evict_known && prediction.evict != evict)
        complain($sformatf("verdict %08x for %s: expected evict flag %0d", word, describe(id), prediction.evict));
    endfunction
  endclass

endpackage
