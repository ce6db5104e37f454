package dta_tb_pkg;

  localparam int INPUTS = 4;
  localparam int SLICES = 4;
  localparam int SETS = 256;
  localparam int WAYS = 5;
  localparam int QUEUE_ENTRIES = 64;
  localparam int INIT_CYCLES_MAX = 160;

  localparam int CAUSE_CAPACITY = 0;
  localparam int CAUSE_AGING = 1;
  localparam int CAUSE_FLUSH = 2;
  localparam int CAUSE_COUNT_FULL = 3;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_FLUSH = 16'h0004;
  localparam logic [15:0] ADDR_AGE_LIMIT = 16'h0008;
  localparam logic [15:0] ADDR_TICK_SHIFT = 16'h000C;
  localparam logic [15:0] ADDR_PACE_RATE = 16'h0010;
  localparam logic [15:0] ADDR_PACE_DEPTH = 16'h0014;
  localparam logic [15:0] ADDR_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_REPORTS = 16'h0300;

  typedef struct packed {
    logic [17:0] length;
    logic [7:0] reason;
    logic [7:0] queue;
    logic [7:0] port;
    logic [103:0] key;
  } event_t;

  typedef struct packed {
    logic [16:0] seq;
    logic [31:0] stamp;
    logic [7:0] set;
    logic [2:0] way;
    logic [1:0] slice;
    logic [1:0] cause;
    logic [11:0] last_seen;
    logic [31:0] bytes;
    logic [19:0] packets;
    logic [127:0] key_word;
  } report_t;

  // key construction lives in a class so that its loops are compiled once
  // rather than at every call
  class flow_keys;

    static bit used [logic [103:0]];
    static logic [15:0] inverse [65536];
    static bit inverse_built = 1'b0;

    static function logic [15:0] crc16(logic [103:0] key);
      logic [15:0] crc;
      logic feedback;
      crc = 16'hFFFF;
      for (int i = 103; i >= 0; i--) begin
        feedback = crc[15] ^ key[i];
        crc = {crc[14:0], 1'b0};
        if (feedback)
          crc = crc ^ 16'h1021;
      end
      return crc;
    endfunction

    // the register value that sixteen zero bits carry to each CRC
    static function void build_inverse();
      logic [15:0] register;
      for (int value = 0; value < 65536; value++) begin
        register = 16'(value);
        for (int i = 0; i < 16; i++)
          register = {register[14:0], 1'b0} ^ (register[15] ? 16'h1021 : 16'h0000);
        inverse[register] = 16'(value);
      end
      inverse_built = 1'b1;
    endfunction

    // a key for a chosen slice or set takes its last 16 bits from the CRC of
    // the first 88, so no search is needed
    static function logic [103:0] fresh(int slice, int set);
      logic [103:0] key;
      logic [15:0] register;
      logic [15:0] target;
      logic feedback;
      if (!inverse_built)
        build_inverse();
      do begin
        key = 104'({$urandom, $urandom, $urandom, $urandom});
        if (slice >= 0 || set >= 0) begin
          target = 16'($urandom);
          if (slice >= 0)
            target[1:0] = 2'(slice);
          if (set >= 0)
            target[9:2] = 8'(set);
          register = 16'hFFFF;
          for (int i = 103; i >= 16; i--) begin
            feedback = register[15] ^ key[i];
            register = {register[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
          end
          key[15:0] = register ^ inverse[target];
        end
      end while (used.exists(key));
      used[key] = 1'b1;
      return key;
    endfunction

    static function event_t flow_event(logic [103:0] key, int length);
      event_t item;
      item.key = key;
      item.port = key[7:0] ^ key[71:64];
      item.queue = key[15:8] ^ key[87:80];
      item.reason = key[23:16] ^ key[103:96];
      item.length = 18'(length);
      return item;
    endfunction

    static function event_t varied_event(logic [103:0] key, int length);
      event_t item;
      item.key = key;
      item.port = 8'($urandom);
      item.queue = 8'($urandom);
      item.reason = 8'($urandom);
      item.length = 18'(length);
      return item;
    endfunction

  endclass

  // reference model of the tables, exact when each slice is fed by one input
  class table_model;

    logic [127:0] word [SLICES][SETS][WAYS];
    int unsigned packets [SLICES][SETS][WAYS];
    longint bytes [SLICES][SETS][WAYS];
    logic [11:0] last [SLICES][SETS][WAYS];
    logic [11:0] tick;
    report_t expected [SLICES][$];
    longint hits [SLICES];
    longint misses [SLICES];

    function void clear();
      tick = '0;
      for (int s = 0; s < SLICES; s++) begin
        hits[s] = 0;
        misses[s] = 0;
        expected[s].delete();
        for (int j = 0; j < SETS; j++)
          for (int w = 0; w < WAYS; w++)
            packets[s][j][w] = 0;
      end
    endfunction

    function void expect_report(int slice, int set, int way, int cause);
      report_t item;
      item = '0;
      item.key_word = word[slice][set][way];
      item.packets = 20'(packets[slice][set][way]);
      item.bytes = 32'(bytes[slice][set][way]);
      item.last_seen = last[slice][set][way];
      item.cause = 2'(cause);
      item.slice = 2'(slice);
      item.way = 3'(way);
      item.set = 8'(set);
      expected[slice].push_back(item);
    endfunction

    function void take(event_t item);
      logic [15:0] crc;
      int slice;
      int set;
      int hit;
      int victim;
      int oldest;
      int age;
      crc = flow_keys::crc16(item.key);
      slice = crc[1:0];
      set = crc[9:2];
      hit = -1;
      for (int w = 0; w < WAYS; w++)
        if (packets[slice][set][w] != 0 && word[slice][set][w][103:0] == item.key)
          hit = w;
      if (hit >= 0) begin
        hits[slice]++;
        if (packets[slice][set][hit] + 1 > 32'hFFFFF || bytes[slice][set][hit] + longint'(item.length) > 64'hFFFFFFFF) begin
          expect_report(slice, set, hit, CAUSE_COUNT_FULL);
          packets[slice][set][hit] = 1;
          bytes[slice][set][hit] = item.length;
        end else begin
          packets[slice][set][hit]++;
          bytes[slice][set][hit] += item.length;
        end
        last[slice][set][hit] = tick;
        return;
      end
      misses[slice]++;
      victim = -1;
      for (int w = WAYS - 1; w >= 0; w--)
        if (packets[slice][set][w] == 0)
          victim = w;
      if (victim < 0) begin
        oldest = -1;
        for (int w = 0; w < WAYS; w++) begin
          age = int'(12'(tick - last[slice][set][w]));
          if (age > oldest) begin
            oldest = age;
            victim = w;
          end
        end
        expect_report(slice, set, victim, CAUSE_CAPACITY);
      end
      word[slice][set][victim] = item[127:0];
      packets[slice][set][victim] = 1;
      bytes[slice][set][victim] = item.length;
      last[slice][set][victim] = tick;
    endfunction

    // each flush visit takes the lowest valid way, so a slice reports in set
    // order and way order
    function void flush();
      for (int s = 0; s < SLICES; s++)
        for (int j = 0; j < SETS; j++)
          for (int w = 0; w < WAYS; w++)
            if (packets[s][j][w] != 0) begin
              expect_report(s, j, w, CAUSE_FLUSH);
              packets[s][j][w] = 0;
            end
    endfunction

    function string compare(report_t item);
      report_t model;
      string seen;
      string wanted;
      if (expected[item.slice].size() == 0)
        return $sformatf("slice %0d sent a report that the model does not expect: key %h cause %0d set %0d way %0d packets %0d",
                         item.slice, item.key_word[103:0], item.cause, item.set, item.way, item.packets);
      model = expected[item.slice].pop_front();
      if (item.key_word == model.key_word && item.packets == model.packets && item.bytes == model.bytes
          && item.last_seen == model.last_seen && item.cause == model.cause && item.way == model.way
          && item.set == model.set)
        return "";
      seen = $sformatf("key_word %h packets %0d bytes %0d last_seen %0d cause %0d set %0d way %0d", item.key_word,
                       item.packets, item.bytes, item.last_seen, item.cause, item.set, item.way);
      wanted = $sformatf("key_word %h packets %0d bytes %0d last_seen %0d cause %0d set %0d way %0d", model.key_word,
                         model.packets, model.bytes, model.last_seen, model.cause, model.set, model.way);
      return $sformatf("slice %0d report seq %0d differs from the model\n  seen     %s\n  expected %s", item.slice,
                       item.seq, seen, wanted);
    endfunction

    function string missing();
      for (int s = 0; s < SLICES; s++)
        if (expected[s].size() != 0)
          return $sformatf("slice %0d: %0d reports that the model expects were not seen, first key %h cause %0d", s,
                           expected[s].size(), expected[s][0].key_word[103:0], expected[s][0].cause);
      return "";
    endfunction

  endclass

  function automatic logic [15:0] crc16(logic [103:0] key);
    return flow_keys::crc16(key);
  endfunction

  function automatic int slice_of(logic [103:0] key);
    logic [15:0] crc;
    crc = crc16(key);
    return int'(crc[1:0]);
  endfunction

  function automatic int set_of(logic [103:0] key);
    logic [15:0] crc;
    crc = crc16(key);
    return int'(crc[9:2]);
  endfunction

  function automatic logic [15:0] hits_addr(int slice);
    return 16'h0100 + 16'(16 * slice);
  endfunction

  function automatic logic [15:0] misses_addr(int slice);
    return 16'h0104 + 16'(16 * slice);
  endfunction

  function automatic logic [15:0] evicts_addr(int slice);
    return 16'h0108 + 16'(16 * slice);
  endfunction

  function automatic logic [15:0] aged_addr(int slice);
    return 16'h010C + 16'(16 * slice);
  endfunction

  function automatic logic [15:0] accepted_addr(int input_index);
    return 16'h0200 + 16'(8 * input_index);
  endfunction

  function automatic logic [15:0] stalls_addr(int input_index);
    return 16'h0204 + 16'(8 * input_index);
  endfunction

endpackage
