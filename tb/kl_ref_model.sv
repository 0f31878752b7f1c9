// Reference model of the Kluang-IFC slice, as seen at its ports

package kl_ref;

  localparam int SETS = 512;
  localparam int MAX_WAYS = 7;
  localparam int KEY_W = 185;
  localparam int CREDIT_POOL = 16;

  typedef logic [184:0] key_t;
  typedef logic [255:0] word_t;
  typedef logic [246:0] data_t;
  typedef logic [1023:0] window_t;
  typedef logic [511:0] result_t;
  typedef logic [255:0] miss_t;

  // flow commands and KEY_STATUS codes
  localparam logic [1:0] CMD_INSERT = 2'd0;
  localparam logic [1:0] CMD_DELETE = 2'd1;
  localparam int ST_NONE = 0;
  localparam int ST_INSERTED = 1;
  localparam int ST_UPDATED = 2;
  localparam int ST_DELETED = 3;
  localparam int ST_SET_FULL = 4;
  localparam int ST_NOT_FOUND = 5;
  localparam int ST_BAD_COMMAND = 6;

  // register word addresses
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_PORT_STATUS = 12'h001;
  localparam logic [11:0] A_SCRATCH = 12'h002;
  localparam logic [11:0] A_KEY0 = 12'h008;
  localparam logic [11:0] A_CMD_APP = 12'h00E;
  localparam logic [11:0] A_KEY_CMD = 12'h00F;
  localparam logic [11:0] A_KEY_STATUS = 12'h010;
  localparam logic [11:0] A_ECC_INJECT = 12'h011;
  localparam logic [11:0] A_CONTROL = 12'h020;
  localparam logic [11:0] A_AGE_INTERVAL = 12'h021;
  localparam logic [11:0] A_STATUS = 12'h022;
  localparam logic [11:0] A_RAW_SEL = 12'h030;
  localparam logic [11:0] A_RAW_DATA0 = 12'h038;
  localparam logic [11:0] A_HEADERS = 12'h040;
  localparam logic [11:0] A_HITS = 12'h041;
  localparam logic [11:0] A_MISSES = 12'h042;
  localparam logic [11:0] A_MISS_DROPS = 12'h043;
  localparam logic [11:0] A_UNSUPPORTED = 12'h044;
  localparam logic [11:0] A_MALFORMED = 12'h045;
  localparam logic [11:0] A_WRITEBACKS = 12'h046;
  localparam logic [11:0] A_WRITEBACK_DROPS = 12'h047;
  localparam logic [11:0] A_INSERTS = 12'h048;
  localparam logic [11:0] A_UPDATES = 12'h049;
  localparam logic [11:0] A_INSERT_FAILS = 12'h04A;
  localparam logic [11:0] A_DELETES = 12'h04B;
  localparam logic [11:0] A_DELETE_MISSES = 12'h04C;
  localparam logic [11:0] A_ECC_CORRECTED = 12'h04D;
  localparam logic [11:0] A_ECC_UNCORRECTED = 12'h04E;
  localparam logic [11:0] A_AGED_OUT = 12'h04F;
  localparam logic [11:0] A_BAD_COMMANDS = 12'h050;
  localparam logic [11:0] A_APP_CLASS = 12'h400;
  localparam logic [11:0] A_MARKING = 12'h600;
  localparam int COUNTERS = 17;

  function automatic string counter_name(int i);
    case (i)
      0: return "HEADERS";
      1: return "HITS";
      2: return "MISSES";
      3: return "MISS_DROPS";
      4: return "UNSUPPORTED";
      5: return "MALFORMED";
      6: return "WRITEBACKS";
      7: return "WRITEBACK_DROPS";
      8: return "INSERTS";
      9: return "UPDATES";
      10: return "INSERT_FAILS";
      11: return "DELETES";
      12: return "DELETE_MISSES";
      13: return "ECC_CORRECTED";
      14: return "ECC_UNCORRECTED";
      15: return "AGED_OUT";
      16: return "BAD_COMMANDS";
      default: return "?";
    endcase
  endfunction

  // CRC-9, x^9 + x^4 + 1, key bit 184 first
  function automatic logic [8:0] set_index(key_t key);
    logic [8:0] crc = '0;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      logic top = crc[8];
      crc = {crc[7:0], 1'b0};
      if (top != key[i]) crc ^= 9'h011;
    end
    return crc;
  endfunction

  // SEC-DED code positions: data bit j sits at the j-th number of 1..255 that is not a power of two
  function automatic int code_position(int j);
    int count = 0;
    for (int p = 1; p < 256; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (count == j) return p;
        count++;
      end
    end
    return -1;
  endfunction

  class ecc_tables;
    static data_t check_mask[8];
    static int data_at_position[256];
    static bit ready = 0;

    static function void build();
      if (ready) return;
      foreach (check_mask[i]) check_mask[i] = '0;
      foreach (data_at_position[p]) data_at_position[p] = -1;
      for (int j = 0; j < 247; j++) begin
        int p = code_position(j);
        data_at_position[p] = j;
        for (int i = 0; i < 8; i++) if (p[i]) check_mask[i][j] = 1'b1;
      end
      ready = 1;
    endfunction
  endclass

  function automatic word_t encode(data_t d);
    logic [7:0] c;
    ecc_tables::build();
    for (int i = 0; i < 8; i++) c[i] = ^(d & ecc_tables::check_mask[i]);
    return {(^d) ^ (^c), c, d};
  endfunction

  typedef struct packed {
    data_t data;
    logic corrected;
    logic uncorrectable;
  } decoded_t;

  function automatic decoded_t decode(word_t w);
    decoded_t r;
    logic [7:0] syndrome;
    logic parity_error;
    ecc_tables::build();
    r.data = w[246:0];
    r.corrected = 1'b0;
    r.uncorrectable = 1'b0;
    for (int i = 0; i < 8; i++) syndrome[i] = w[247 + i] ^ (^(w[246:0] & ecc_tables::check_mask[i]));
    parity_error = ^w;
    if (parity_error) begin
      r.corrected = 1'b1;
      if (syndrome != 0 && (syndrome & (syndrome - 1)) != 0) r.data[ecc_tables::data_at_position[syndrome]] ^= 1'b1;
    end else if (syndrome != 0) begin
      r.uncorrectable = 1'b1;
    end
    return r;
  endfunction

  function automatic word_t entry_word(key_t key, logic [7:0] app, logic active);
    data_t d = '0;
    d[0] = 1'b1;
    d[1] = active;
    d[9:2] = app;
    d[194:10] = key;
    return encode(d);
  endfunction

  // key fields
  function automatic key_t make_key(logic [11:0] sta, logic [3:0] wlan, logic ipv6, logic [7:0] proto,
                                    logic [15:0] sport, logic [15:0] dport, logic [127:0] addr);
    return {addr, dport, sport, proto, ipv6, wlan, sta};
  endfunction

  // parsed frame
  typedef struct {
    logic converted;
    logic snap_ok;
    logic vlan;
    logic ipv4;
    logic ipv6;
    logic tcp;
    logic udp;
    logic options;
    logic fragment;
    logic unsupported;
    logic malformed;
    logic bad_last;
    logic [143:0] header;
    logic [15:0] length;
    logic [7:0] l3;
    logic [7:0] l4;
    logic [7:0] proto;
    logic [15:0] sport;
    logic [15:0] dport;
    logic [127:0] addr;
    logic [3:0] wlan;
    logic [11:0] sta;
    logic [13:0] hdr_len;
    key_t key;
    logic [8:0] set;
  } parse_t;

  function automatic logic [7:0] window_byte(window_t w, int i);
    if (i < 0 || i > 127) return 8'h00;
    return w[8 * i +: 8];
  endfunction

  function automatic parse_t parse(window_t w, int unsigned len, logic [3:0] wlan, logic [11:0] sta, logic bad_last);
    parse_t p;
    logic [7:0] fc0;
    logic [7:0] fc1;
    logic to_ds;
    logic from_ds;
    int header_len;
    logic [47:0] address[4];
    logic [47:0] da;
    logic [47:0] sa;
    logic [15:0] ethertype;
    logic [15:0] inner;
    int l3;
    int l4;
    int ip_end;
    int ihl;
    logic [12:0] fragment_offset;
    logic more_fragments;
    logic l4_present;

    p = '{default: '0};
    p.wlan = wlan;
    p.sta = sta;
    p.hdr_len = len[13:0];
    p.bad_last = bad_last;
    p.malformed = bad_last;

    fc0 = window_byte(w, 0);
    fc1 = window_byte(w, 1);
    p.converted = (fc0[3:2] == 2'd2) && !fc0[6];
    to_ds = fc1[0];
    from_ds = fc1[1];
    header_len = 24;
    if (to_ds && from_ds) header_len += 6;
    if (fc0[7]) header_len += 2;
    if (fc0[7] && fc1[7]) header_len += 4;

    for (int a = 0; a < 4; a++) begin
      int first = (a == 3) ? 24 : 4 + 6 * a;
      for (int b = 0; b < 6; b++) address[a][47 - 8 * b -: 8] = window_byte(w, first + b);
    end
    case ({to_ds, from_ds})
      2'b00: begin da = address[0]; sa = address[1]; end
      2'b10: begin da = address[2]; sa = address[1]; end
      2'b01: begin da = address[0]; sa = address[2]; end
      default: begin da = address[2]; sa = address[3]; end
    endcase

    if (!p.converted) begin
      p.unsupported = 1'b1;
      return p;
    end

    p.length = 16'(len) - 16'(header_len) + 16'd6;
    p.snap_ok = window_byte(w, header_len) == 8'hAA && window_byte(w, header_len + 1) == 8'hAA &&
                window_byte(w, header_len + 2) == 8'h03 && window_byte(w, header_len + 3) == 8'h00 &&
                window_byte(w, header_len + 4) == 8'h00 &&
                (window_byte(w, header_len + 5) == 8'h00 || window_byte(w, header_len + 5) == 8'hF8);
    if (!p.snap_ok) begin
      p.unsupported = 1'b1;
      return p;
    end

    // 802.3 header, byte i at bits 8i+7:8i
    ethertype = {window_byte(w, header_len + 6), window_byte(w, header_len + 7)};
    for (int b = 0; b < 6; b++) begin
      p.header[8 * b +: 8] = da[47 - 8 * b -: 8];
      p.header[8 * (6 + b) +: 8] = sa[47 - 8 * b -: 8];
    end
    l3 = header_len + 8;
    if (ethertype == 16'h8100) begin
      p.vlan = 1'b1;
      inner = {window_byte(w, header_len + 10), window_byte(w, header_len + 11)};
      p.header[8 * 12 +: 8] = 8'h81;
      p.header[8 * 13 +: 8] = 8'h00;
      p.header[8 * 14 +: 8] = window_byte(w, header_len + 8);
      p.header[8 * 15 +: 8] = window_byte(w, header_len + 9);
      p.header[8 * 16 +: 8] = inner[15:8];
      p.header[8 * 17 +: 8] = inner[7:0];
      ethertype = inner;
      l3 += 4;
    end else begin
      p.header[8 * 12 +: 8] = ethertype[15:8];
      p.header[8 * 13 +: 8] = ethertype[7:0];
    end

    if (ethertype == 16'h0800) begin
      p.ipv4 = 1'b1;
      if (window_byte(w, l3) >> 4 != 4) p.malformed = 1'b1;
      ihl = window_byte(w, l3) & 8'h0F;
      if (ihl < 5) p.malformed = 1'b1;
      p.options = ihl > 5;
      more_fragments = window_byte(w, l3 + 6) >> 5 & 1;
      fragment_offset = {window_byte(w, l3 + 6) & 8'h1F, window_byte(w, l3 + 7)};
      p.fragment = more_fragments || fragment_offset != 0;
      p.proto = window_byte(w, l3 + 9);
      for (int b = 0; b < 4; b++) p.addr[31 - 8 * b -: 8] = window_byte(w, l3 + 16 + b);
      ip_end = l3 + 4 * ihl;
      l4_present = fragment_offset == 0;
    end else if (ethertype == 16'h86DD) begin
      p.ipv6 = 1'b1;
      if (window_byte(w, l3) >> 4 != 6) p.malformed = 1'b1;
      p.proto = window_byte(w, l3 + 6);
      for (int b = 0; b < 16; b++) p.addr[127 - 8 * b -: 8] = window_byte(w, l3 + 24 + b);
      ip_end = l3 + 40;
      l4_present = 1'b1;
    end else begin
      p.unsupported = 1'b1;
      return p;
    end

    p.l3 = 8'(l3);
    l4 = ip_end;
    if (l4_present && (p.proto == 8'd6 || p.proto == 8'd17)) begin
      p.tcp = p.proto == 8'd6;
      p.udp = p.proto == 8'd17;
      p.l4 = 8'(l4);
      p.sport = {window_byte(w, l4), window_byte(w, l4 + 1)};
      p.dport = {window_byte(w, l4 + 2), window_byte(w, l4 + 3)};
      if (l4 + 4 > int'(len) || l4 + 4 > 128) p.malformed = 1'b1;
    end else begin
      if (ip_end > int'(len) || ip_end > 128) p.malformed = 1'b1;
    end

    p.key = make_key(sta, wlan, p.ipv6, p.proto, p.sport, p.dport, p.addr);
    p.set = set_index(p.key);
    return p;
  endfunction

  function automatic logic looked_up(parse_t p);
    return !p.unsupported && !p.malformed;
  endfunction

  // one flow command
  typedef struct {
    logic [1:0] cmd;
    key_t key;
    logic [7:0] app;
    longint taken;
    longint done_by;
    logic from_reg;
    int id;
    logic [MAX_WAYS-1:0] handed;
  } command_t;

  typedef struct {
    int status;
    int way;
    logic wrote;
    int kept;
  } command_outcome_t;

  // the table's answer to one lookup
  typedef struct {
    logic hit;
    int way;
    logic [7:0] app;
    logic corrected;
    logic uncorrectable;
    int corrected_ways;
    int uncorrectable_ways;
    int prefix;
    int aged_way;
  } lookup_t;

  // marking choice for one result
  typedef struct {
    logic [3:0] class_id;
    logic [5:0] dscp;
    logic [2:0] up;
  } mark_t;

  // a table word and the window in which it may have been written
  typedef struct {
    logic [63:0] value;
    longint from_time;
    longint sure_time;
  } version_t;

  class kl_ref_model;
    int ways = 6;

    word_t table_[SETS][MAX_WAYS];
    logic active_unknown[SETS][MAX_WAYS];
    longint safe_until[SETS][MAX_WAYS];
    logic aging_on;
    longint aging_until;
    int unsigned age_interval;
    logic must_stay[key_t];

    version_t app_versions[256][$];
    version_t marking_versions[256][$];
    logic [31:0] app_low_held;

    command_t pending[$];
    command_outcome_t finished[int];
    int next_command_id;
    logic [31:0] ecc_inject;
    int last_reg_status;
    int last_reg_way;

    longint unsigned counter[COUNTERS];
    int writeback_possible;

    logic [15:0] result_seq;
    logic [15:0] miss_seq;

    function new(int ways_in = 6);
      ways = ways_in;
      ecc_tables::build();
      reset();
    endfunction

    // core reset and clearing sweep
    function void reset();
      foreach (table_[s, w]) begin
        table_[s][w] = '0;
        active_unknown[s][w] = 1'b0;
        safe_until[s][w] = 0;
      end
      aging_on = 1'b0;
      aging_until = -1;
      age_interval = 4096;
      must_stay.delete();
      foreach (app_versions[a]) begin
        app_versions[a].delete();
        app_versions[a].push_back('{value: '0, from_time: -1, sure_time: -1});
        marking_versions[a].delete();
        marking_versions[a].push_back('{value: '0, from_time: -1, sure_time: -1});
      end
      app_low_held = '0;
      pending.delete();
      finished.delete();
      ecc_inject = '0;
      last_reg_status = ST_NONE;
      last_reg_way = 0;
      foreach (counter[i]) counter[i] = 0;
      writeback_possible = 0;
      result_seq = '0;
      miss_seq = '0;
    endfunction

    function void count(logic [11:0] address, int amount = 1);
      counter[address - A_HEADERS] += amount;
    endfunction

    // flow commands
    function int take_command(logic [1:0] cmd, key_t key, logic [7:0] app, longint taken, logic from_reg,
                              longint settle = 400);
      command_t c;
      longint previous = pending.size() > 0 ? pending[$].done_by : taken;
      c.cmd = cmd;
      c.key = key;
      c.app = app;
      c.taken = taken;
      c.done_by = (previous > taken ? previous : taken) + settle;
      c.from_reg = from_reg;
      c.id = next_command_id++;
      c.handed = '0;
      pending.push_back(c);
      return c.id;
    endfunction

    function void drop_command(int id);
      foreach (pending[i]) if (pending[i].id == id) begin
        pending.delete(i);
        return;
      end
    endfunction

    function int pending_index(int id);
      foreach (pending[i]) if (pending[i].id == id) return i;
      return -1;
    endfunction

    // commands are carried out in order, so a done command means every earlier one is done
    function void mark_done(int index, longint t);
      for (int i = 0; i <= index && i < pending.size(); i++) if (pending[i].done_by > t) pending[i].done_by = t;
    endfunction

    function void mark_all_done(longint t);
      mark_done(pending.size() - 1, t);
    endfunction

    // working copy of one set, for apply and probe
    word_t words[MAX_WAYS];
    logic [31:0] inject;

    function command_outcome_t apply(command_t c);
      command_outcome_t r;
      int holder = -1;
      int free_way = -1;
      int idle_way = -1;
      r.status = ST_NONE;
      r.way = 0;
      r.wrote = 1'b0;
      r.kept = 0;
      if (c.cmd > CMD_DELETE) begin
        r.status = ST_BAD_COMMAND;
        return r;
      end
      for (int w = 0; w < ways; w++) begin
        decoded_t d = decode(words[w]);
        logic valid = !d.uncorrectable && d.data[0];
        if (valid && d.data[194:10] == c.key && holder < 0) holder = w;
        if (!valid && free_way < 0) free_way = w;
        if (valid && !d.data[1] && !c.handed[w] && idle_way < 0) idle_way = w;
      end
      if (c.cmd == CMD_DELETE) begin
        if (holder < 0) r.status = ST_NOT_FOUND;
        else begin
          r.status = ST_DELETED;
          r.way = holder;
          words[holder] = '0;
          r.wrote = 1'b1;
        end
      end else begin
        if (holder >= 0) begin
          r.status = ST_UPDATED;
          r.way = holder;
        end else if (free_way >= 0) begin
          r.status = ST_INSERTED;
          r.way = free_way;
        end else if (idle_way >= 0) begin
          r.status = ST_INSERTED;
          r.way = idle_way;
        end else begin
          r.status = ST_SET_FULL;
        end
        if (r.status != ST_SET_FULL) begin
          words[r.way] = entry_word(c.key, c.app, 1'b1);
          r.wrote = 1'b1;
        end
      end
      if (r.wrote) begin
        if (inject[8]) words[r.way][inject[7:0]] ^= 1'b1;
        if (inject[24]) words[r.way][inject[23:16]] ^= 1'b1;
        inject = '0;
      end

      // handed ways that the command did not replace go back active, from corrected data
      for (int w = 0; w < ways; w++) begin
        if (c.handed[w] && !(r.wrote && r.way == w)) begin
          decoded_t d = decode(words[w]);
          if (!d.uncorrectable && d.data[0]) begin
            d.data[1] = 1'b1;
            words[w] = encode(d.data);
            r.kept++;
          end
        end
      end
      return r;
    endfunction

    function void count_command(command_outcome_t r);
      case (r.status)
        ST_INSERTED: count(A_INSERTS);
        ST_UPDATED: count(A_UPDATES);
        ST_DELETED: count(A_DELETES);
        ST_SET_FULL: count(A_INSERT_FAILS);
        ST_NOT_FOUND: count(A_DELETE_MISSES);
        ST_BAD_COMMAND: count(A_BAD_COMMANDS);
        default: ;
      endcase
    endfunction

    // A hit on way w was handed to the insert engine while it held the lock for command id.
    // The bench often learns this after the command has been carried out in the model.
    function void hand_over(int id, int s, int w);
      foreach (pending[i]) if (pending[i].id == id) begin
        command_t c = pending[i];
        c.handed[w] = 1'b1;
        pending[i] = c;
        return;
      end
      if (finished.exists(id) && finished[id].wrote && finished[id].way == w) return;
      writeback_written(s, w);
    endfunction

    // a write-back known to have been written, by the buffer or by a lock holder
    function void writeback_written(int s, int w);
      decoded_t d = decode(table_[s][w]);
      if (d.uncorrectable || !d.data[0]) return;
      d.data[1] = 1'b1;
      table_[s][w] = encode(d.data);
      active_unknown[s][w] = 1'b0;
      count(A_WRITEBACKS);
    endfunction

    // carry out commands known done before the given cycle
    function void retire(longint cutoff, longint now);
      while (pending.size() > 0 && pending[0].done_by < cutoff) begin
        command_t c = pending.pop_front();
        logic [8:0] s = set_index(c.key);
        command_outcome_t r;
        for (int w = 0; w < MAX_WAYS; w++) words[w] = table_[s][w];
        inject = ecc_inject;
        r = apply(c);
        ecc_inject = inject;
        for (int w = 0; w < MAX_WAYS; w++) table_[s][w] = words[w];
        if (r.wrote) begin
          active_unknown[s][r.way] = 1'b0;
          safe_until[s][r.way] = c.taken + longint'(SETS) * age_interval - 32;
        end
        for (int w = 0; w < ways; w++) if (c.handed[w] && !(r.wrote && r.way == w)) active_unknown[s][w] = 1'b0;
        count_command(r);
        count(A_WRITEBACKS, r.kept);
        finished[c.id] = r;
        if (c.from_reg) begin
          last_reg_status = r.status;
          last_reg_way = r.way;
        end
      end
    endfunction

    // outcome of a pending command, by simulating the queue ahead of it
    function command_outcome_t preview(int id);
      word_t scratch[int];
      command_outcome_t r;
      r.status = ST_NONE;
      r.way = 0;
      r.wrote = 0;
      inject = ecc_inject;
      foreach (pending[i]) begin
        int s = set_index(pending[i].key);
        if (!scratch.exists(8 * s)) for (int w = 0; w < MAX_WAYS; w++) scratch[8 * s + w] = table_[s][w];
        for (int w = 0; w < MAX_WAYS; w++) words[w] = scratch[8 * s + w];
        r = apply(pending[i]);
        for (int w = 0; w < MAX_WAYS; w++) scratch[8 * s + w] = words[w];
        if (pending[i].id == id) return r;
      end
      return r;
    endfunction

    function lookup_t probe(key_t key);
      lookup_t l;
      l = '{default: 0};
      l.aged_way = -1;
      for (int w = 0; w < ways; w++) begin
        decoded_t d = decode(words[w]);
        if (d.corrected) begin
          l.corrected = 1'b1;
          l.corrected_ways++;
        end
        if (d.uncorrectable) begin
          l.uncorrectable = 1'b1;
          l.uncorrectable_ways++;
        end
        if (!d.uncorrectable && d.data[0] && d.data[194:10] == key && !l.hit) begin
          l.hit = 1'b1;
          l.way = w;
          l.app = d.data[9:2];
        end
      end
      return l;
    endfunction

    function logic may_be_aged(int s, int w, longint t);
      return (aging_on && t > safe_until[s][w]) || (!aging_on && aging_until > safe_until[s][w]);
    endfunction

    // a test that has read back what aging did makes the table certain again
    function void forget_aging();
      aging_on = 1'b0;
      aging_until = -1;
    endfunction

    // every answer the table may give to a lookup that reads between r0 and r1
    function void lookup_candidates(key_t key, longint r0, longint r1, ref lookup_t out[$]);
      logic [8:0] s = set_index(key);
      word_t scratch[int];
      int low = 0;
      int high = 0;
      out.delete();
      foreach (pending[i]) begin
        if (pending[i].done_by < r0) low = i + 1;
        if (pending[i].taken <= r1) high = i + 1;
      end
      if (high < low) high = low;
      for (int w = 0; w < MAX_WAYS; w++) scratch[8 * s + w] = table_[s][w];
      inject = ecc_inject;
      for (int k = 0; k <= high; k++) begin
        if (k > 0 && (inject != 0 || set_index(pending[k - 1].key) == s)) begin
          int cs = set_index(pending[k - 1].key);
          if (!scratch.exists(8 * cs)) for (int w = 0; w < MAX_WAYS; w++) scratch[8 * cs + w] = table_[cs][w];
          for (int w = 0; w < MAX_WAYS; w++) words[w] = scratch[8 * cs + w];
          void'(apply(pending[k - 1]));
          for (int w = 0; w < MAX_WAYS; w++) scratch[8 * cs + w] = words[w];
        end
        if (k >= low) begin
          lookup_t l;
          for (int w = 0; w < MAX_WAYS; w++) words[w] = scratch[8 * s + w];
          l = probe(key);
          l.prefix = k;
          out.push_back(l);
          // an entry past its safe time may already have been aged out
          if (l.hit && may_be_aged(s, l.way, r1) && !must_stay.exists(key) && table_[s][l.way] == words[l.way]) begin
            lookup_t gone = l;
            gone.hit = 1'b0;
            gone.way = 0;
            gone.app = '0;
            gone.aged_way = l.way;
            out.push_back(gone);
          end
        end
      end
    endfunction

    // what the observed answer tells about the table
    function void observe(key_t key, lookup_t l, longint r1);
      logic [8:0] s = set_index(key);
      if (l.prefix > 0) mark_done(l.prefix - 1, r1);
      if (l.aged_way >= 0) begin
        table_[s][l.aged_way] = '0;
        active_unknown[s][l.aged_way] = 1'b0;
        count(A_AGED_OUT);
      end
      if (l.hit) begin
        decoded_t d = decode(table_[s][l.way]);
        count(A_HITS);
        // a hit on an entry whose activity bit may be clear may write it back
        if (aging_on || active_unknown[s][l.way] || !d.data[1]) begin
          active_unknown[s][l.way] = 1'b1;
          writeback_possible++;
        end
      end else begin
        count(A_MISSES);
      end
      count(A_ECC_CORRECTED, l.corrected_ways);
      count(A_ECC_UNCORRECTED, l.uncorrectable_ways);
    endfunction

    // aging configuration; an entry known active survives at least until two visits of its set
    function void set_aging(logic on, int unsigned interval, longint t);
      if (on && !aging_on) begin
        foreach (table_[s, w]) begin
          if (active_unknown[s][w]) safe_until[s][w] = t;
          else if (safe_until[s][w] < t + longint'(SETS) * interval - 32) safe_until[s][w] = t + longint'(SETS) * interval - 32;
        end
      end
      if (!on && aging_on) aging_until = t;
      aging_on = on;
      age_interval = interval;
    endfunction

    // valid entries that aging may have removed by cycle t
    function int entries_at_risk(longint t);
      int n = 0;
      foreach (table_[s, w]) begin
        decoded_t d = decode(table_[s][w]);
        if (w < ways && !d.uncorrectable && d.data[0] && may_be_aged(s, w, t) && !must_stay.exists(d.data[194:10])) n++;
      end
      return n;
    endfunction

    // One aging visit, for tests that know when it happened. Ways handed over to aging before
    // its write to them was granted are left alone.
    function void age_visit(int s, logic [MAX_WAYS-1:0] handed = '0);
      for (int w = 0; w < ways; w++) begin
        decoded_t d = decode(table_[s][w]);
        if (handed[w]) continue;
        if (d.uncorrectable || (d.data[0] && !d.data[1])) begin
          table_[s][w] = '0;
          active_unknown[s][w] = 1'b0;
          count(A_AGED_OUT);
        end else if (d.data[0]) begin
          // a kept entry is re-encoded from corrected data, which removes a single-bit error
          data_t n = d.data;
          n[1] = 1'b0;
          table_[s][w] = encode(n);
          active_unknown[s][w] = 1'b0;
        end
      end
    endfunction

    // application class and marking tables
    function void write_app_class(logic [11:0] address, logic [31:0] data, longint from_time, longint sure_time);
      int entry = address[8:1];
      if (!address[0]) begin
        app_low_held = data;
      end else begin
        version_t v;
        v.value = {data, app_low_held};
        v.from_time = from_time;
        v.sure_time = sure_time;
        app_versions[entry].push_back(v);
      end
    endfunction

    function void write_marking(logic [11:0] address, logic [31:0] data, longint from_time, longint sure_time);
      version_t v;
      v.value = {32'h0, data};
      v.from_time = from_time;
      v.sure_time = sure_time;
      marking_versions[address[7:0]].push_back(v);
    endfunction

    function logic [63:0] app_class_now(int entry);
      return app_versions[entry][$].value;
    endfunction

    function logic [31:0] marking_now(int entry);
      return marking_versions[entry][$].value[31:0];
    endfunction

    // versions that may be in force at some time between r0 and r1
    function void versions_between(ref version_t list[$], input longint r0, input longint r1, ref logic [63:0] out[$]);
      out.delete();
      foreach (list[i]) begin
        logic superseded = (i + 1 < list.size()) && list[i + 1].sure_time <= r0;
        if (!superseded && list[i].from_time <= r1) out.push_back(list[i].value);
      end
      if (out.size() == 0) out.push_back(list[0].value);
    endfunction

    // old versions that no lookup can see any more are dropped
    function void trim_versions(longint cutoff);
      foreach (app_versions[a]) begin
        while (app_versions[a].size() > 1 && app_versions[a][1].sure_time < cutoff) void'(app_versions[a].pop_front());
        while (marking_versions[a].size() > 1 && marking_versions[a][1].sure_time < cutoff) void'(marking_versions[a].pop_front());
      end
    endfunction

    function void mark_candidates(logic hit, logic [7:0] app, logic [3:0] wlan, longint r0, longint r1, ref mark_t out[$]);
      logic [63:0] classes[$];
      logic [63:0] marks[$];
      out.delete();
      if (hit) versions_between(app_versions[app], r0, r1, classes);
      else classes.push_back('0);
      foreach (classes[i]) begin
        mark_t m;
        m.class_id = hit ? classes[i][4 * wlan +: 4] : 4'd0;
        versions_between(marking_versions[{wlan, m.class_id}], r0, r1, marks);
        foreach (marks[j]) begin
          m.dscp = marks[j][5:0];
          m.up = marks[j][8:6];
          out.push_back(m);
        end
      end
    endfunction

    // result word and the bits the specification fixes
    function void expected_result(parse_t p, lookup_t l, mark_t m, logic [15:0] seq,
                                  output result_t value, output result_t care);
      value = '0;
      care = '1;
      value[176] = l.hit;
      value[184] = p.unsupported;
      value[185] = p.malformed;
      value[186] = l.corrected;
      value[187] = l.uncorrectable;
      value[197:192] = m.dscp;
      value[202:200] = m.up;
      value[211:208] = m.class_id;
      value[223:216] = l.hit ? l.app : 8'h00;
      value[227:224] = p.wlan;
      value[243:232] = p.sta;
      value[250:248] = l.hit ? 3'(l.way) : 3'd0;
      value[287:272] = seq;

      if (looked_up(p)) begin
        value[143:0] = p.header;
        value[159:144] = p.length;
        value[167:160] = p.l3;
        value[175:168] = p.l4;
        value[177] = p.vlan;
        value[178] = p.ipv4;
        value[179] = p.ipv6;
        value[180] = p.tcp;
        value[181] = p.udp;
        value[182] = p.options;
        value[183] = p.fragment;
        value[264:256] = p.set;
        value[415:288] = p.addr;
        value[431:416] = p.sport;
        value[447:432] = p.dport;
        value[455:448] = p.proto;
        return;
      end

      // frames that are not looked up: only what conversion fixes
      care[264:256] = '0;
      if (!p.converted) begin
        value[175:0] = '0;
        value[183:177] = '0;
        value[455:288] = '0;
      end else if (!p.snap_ok) begin
        care[159:144] = '0;
        care[183:160] = '0;
        care[455:288] = '0;
      end else begin
        value[143:0] = p.header;
        value[159:144] = p.length;
        value[177] = p.vlan;
        if (p.malformed) begin
          care[175:160] = '0;
          care[183:178] = '0;
          care[455:288] = '0;
        end
      end
      // a malformed frame may or may not also be flagged as not looked up
      if (p.malformed && !p.unsupported) care[184] = 1'b0;
    endfunction

    function miss_t expected_miss(parse_t p, logic [15:0] seq);
      miss_t m = '0;
      m[184:0] = p.key;
      m[193:185] = p.set;
      m[223:208] = seq;
      m[237:224] = p.hdr_len;
      return m;
    endfunction

  endclass

endpackage
