// ============================================================================
// carlow_lpm_tb.sv  Self-checking top-level testbench of the lookup engine
// ============================================================================

module carlow_lpm_tb;

  timeunit      1ns;
  timeprecision 1ps;

  import lpm_tb_pkg::*;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  // A credit is never usable before the edge after its entry retires. How
  // long its return to the decoder takes is not specified, so a write is
  // only sent where its outcome holds for any return delay up to this bound.
  localparam longint CREDIT_EARLY = 1;
  localparam longint CREDIT_LATE  = 12;
  localparam longint READ_QUIET   = 36;
  localparam int     RING         = 64;
  localparam int     MAP_HISTORY  = 16;
  localparam int     ERROR_PRINTS = 40;
  localparam string  CASES        = "tests/cases";
  localparam int     QUIET_TAIL   = 72;

  // Traffic of a pipe: idle, random lookups, six lookups in seven cycles, every cycle
  localparam int     MODE_IDLE    = 0;
  localparam int     MODE_RANDOM  = 1;
  localparam int     MODE_LINE    = 2;
  localparam int     MODE_FULL    = 3;

  // Decoder outcome that the specification gives for a write
  localparam int     VERDICT_OK   = 0;
  localparam int     VERDICT_BUSY = 1;
  localparam int     VERDICT_OPEN = 2;

  // Route list cross-check of a hit: by next hop, or by result index
  localparam int     CROSS_NONE   = 0;
  localparam int     CROSS_HOP    = 1;
  localparam int     CROSS_INDEX  = 2;

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================

  real                   period_ns = 0.72;
  bit                    clk       = 1'b0;
  bit                    rst_n     = 1'b0;
  bit  [PIPES*96-1:0]    req       = '0;
  wire [PIPES*96-1:0]    rsp;
  wire [SCAN_CHAINS-1:0] scan_out;

  carlow_lpm dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (req),
    .rsp       (rsp),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ({SCAN_CHAINS{1'b0}}),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name  = "basic";
  string       step_name  = "start";
  int unsigned seed       = 1;
  longint      now        = 1;   // capture edge of the requests last set
  int          errors     = 0;
  int          checked    = 0;
  int          cross_checked = 0;

  // Reset edges, numbered by rising edges of clk
  longint reset_low_from  = 1;
  longint reset_low_until = 4;
  longint clear_edge      = 5;
  longint leave_edge      = 8;
  longint check_from      = 5;

  // Slot records by capture edge
  bit        slot_taken     [PIPES][RING];
  longint    slot_edge      [PIPES][RING];
  bit [95:0] slot_request   [PIPES][RING];
  bit [95:0] slot_expect    [PIPES][RING];
  bit        slot_lookup    [PIPES][RING];
  walk_t     slot_trace     [PIPES][RING];
  bit        slot_unknown   [PIPES][RING];
  bit        slot_cross     [PIPES][RING];
  bit        slot_reference [PIPES][RING];
  bit [19:0] slot_model     [PIPES][RING];
  bit [3:0]  last_status    [PIPES];

  // Stage-to-bank map of each partition, by the edge it took effect
  longint    map_edge  [PIPES][MAP_HISTORY];
  bit [47:0] map_value [PIPES][MAP_HISTORY];

  // Decoder
  bit        data_flag       = 1'b0;
  bit [63:0] data_low        = '0;
  longint    last_read_edge  = -1000;
  longint    last_clear      = 0;
  bit        writes_forced   = 1'b0;
  int        write_count     = 0;

  // Write queue entries of each partition
  typedef struct packed {
    bit [1:0]   table_code;
    bit [11:0]  address;
    bit [127:0] data;
    bit [63:0]  load_edge;
    bit         entered;
    bit [63:0]  token_edge;
    bit [63:0]  done_edge;
    bit [127:0] old_data;
    bit         old_known;
    bit [31:0]  write_number;
  } entry_t;

  entry_t    write_queue  [PIPES][$];
  longint    retired_low  [PIPES];
  longint    retired_high [PIPES];
  entry_t    dropped_writes [$];

  // Traffic
  int        pipe_mode    [PIPES];
  int        pipe_phase   [PIPES];
  int        pipe_percent [PIPES];
  bit [95:0] pipe_fifo    [PIPES][$];
  bit        forced_valid [PIPES];
  bit [95:0] forced_slot  [PIPES];
  bit [39:0] focus_keys   [$];
  int        focus_percent = 0;
  int        junk_percent  = 0;
  bit [13:0] tag_counter   = '0;
  int        cross_mode    = CROSS_NONE;
  int        route_index   [$];

  // Stated visibility bound for lookups on the other pipes after a write
  bit        bound_active  = 1'b0;
  longint    bound_edge    [PIPES];
  bit [9:0]  bound_word    = '0;
  bit [127:0] bound_value  = '0;

  // Counters
  longint    lookups_answered [PIPES];
  longint    lookups_sent     [PIPES];
  longint    status_seen      [16];
  longint    mixed_lookups    = 0;
  longint    refused_writes   = 0;

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_PRINTS) $display("ERROR %0.2f ns, edge %0d: %s", $realtime, now, text);
  endfunction

  function automatic void bench_fault(string text);
    fail({"bench: ", text});
  endfunction

  function automatic int ring_index(longint capture);
    return int'(((capture % longint'(RING)) + longint'(RING)) % longint'(RING));
  endfunction

  // ==========================================================================
  // Stage-to-bank map history
  // ==========================================================================

  function automatic void map_history_clear(int p, longint edge_number, bit [47:0] value);
    for (int i = 0; i < MAP_HISTORY; i++) begin
      map_edge[p][i]  = edge_number;
      map_value[p][i] = value;
    end
  endfunction

  function automatic void map_history_push(int p, longint edge_number, bit [47:0] value);
    for (int i = 0; i < MAP_HISTORY - 1; i++) begin
      map_edge[p][i]  = map_edge[p][i + 1];
      map_value[p][i] = map_value[p][i + 1];
    end
    map_edge[p][MAP_HISTORY - 1]  = edge_number;
    map_value[p][MAP_HISTORY - 1] = value;
  endfunction

  // Map seen in the cycle that starts at the given edge
  function automatic bit [47:0] map_at(int p, longint edge_number);
    for (int i = MAP_HISTORY - 1; i >= 0; i--) begin
      if (map_edge[p][i] <= edge_number) return map_value[p][i];
    end
    return map_value[p][0];
  endfunction

  // ==========================================================================
  // Write queues and credits
  // ==========================================================================

  function automatic void prune_queue(int p);
    longint low, high;
    while (write_queue[p].size() > 0 && write_queue[p][0].entered) begin
      low  = (longint'(write_queue[p][0].done_edge) > retired_low[p] + 1)  ? longint'(write_queue[p][0].done_edge) : retired_low[p] + 1;
      high = (longint'(write_queue[p][0].done_edge) > retired_high[p] + 1) ? longint'(write_queue[p][0].done_edge) : retired_high[p] + 1;
      if (high + CREDIT_LATE > now) break;
      retired_low[p]  = low;
      retired_high[p] = high;
      void'(write_queue[p].pop_front());
    end
  endfunction

  // Credits away at the verdict edge, counted for the earliest and latest return
  function automatic void credits_away(int p, longint verdict_edge, output int surely, output int maybe);
    longint low, high;
    bit     waiting;
    low     = retired_low[p];
    high    = retired_high[p];
    waiting = 1'b0;
    surely  = 0;
    maybe   = 0;
    for (int i = 0; i < write_queue[p].size(); i++) begin
      if (!write_queue[p][i].entered) waiting = 1'b1;
      if (waiting) begin
        surely++;
        maybe++;
        continue;
      end
      low  = (longint'(write_queue[p][i].done_edge) > low + 1)  ? longint'(write_queue[p][i].done_edge) : low + 1;
      high = (longint'(write_queue[p][i].done_edge) > high + 1) ? longint'(write_queue[p][i].done_edge) : high + 1;
      if (low + CREDIT_EARLY > verdict_edge) surely++;
      if (high + CREDIT_LATE > verdict_edge) maybe++;
    end
  endfunction

  // Credits over every partition at one verdict edge
  function automatic void credit_summary(longint verdict_edge, output bit full_surely, output bit full_maybe,
                                         output bit away_surely, output bit away_maybe);
    int surely, maybe;
    full_surely = 1'b0;
    full_maybe  = 1'b0;
    away_surely = 1'b0;
    away_maybe  = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      credits_away(p, verdict_edge, surely, maybe);
      if (surely >= QUEUE_DEPTH) full_surely = 1'b1;
      if (maybe >= QUEUE_DEPTH)  full_maybe  = 1'b1;
      if (surely > 0)            away_surely = 1'b1;
      if (maybe > 0)             away_maybe  = 1'b1;
    end
  endfunction

  // Decoder verdict for a CFG_WRITE with data and a valid address
  function automatic int verdict_from(bit [1:0] table_code, bit [11:0] address, longint capture,
                                      bit full_surely, bit full_maybe, bit away_surely, bit away_maybe);
    bit busy, ok, map_write, read_recent;
    map_write = (table_code == REGISTER_TABLE) && (address == MAP_REGISTER);
    busy      = full_surely || (map_write && away_surely);
    ok        = !full_maybe && !(map_write && away_maybe);

    // Quiet period after a taken CFG_READ; a read cut short by a reset leaves it open
    if (map_write) begin
      read_recent = (capture - last_read_edge) <= READ_QUIET;
      if (read_recent) ok = 1'b0;
      if (read_recent && last_read_edge >= last_clear) busy = 1'b1;
    end
    if (busy) return VERDICT_BUSY;
    if (ok)   return VERDICT_OK;
    return VERDICT_OPEN;
  endfunction

  function automatic int write_verdict(bit [1:0] table_code, bit [11:0] address, longint capture);
    bit full_surely, full_maybe, away_surely, away_maybe;
    credit_summary(capture + 1, full_surely, full_maybe, away_surely, away_maybe);
    return verdict_from(table_code, address, capture, full_surely, full_maybe, away_surely, away_maybe);
  endfunction

  // Verdict of a CFG_WRITE captured two edges after the last requests set
  bit planned_full_surely = 1'b0;
  bit planned_full_maybe  = 1'b0;
  bit planned_away_surely = 1'b0;
  bit planned_away_maybe  = 1'b0;

  function automatic int planned_verdict(bit [1:0] table_code, bit [11:0] address);
    return verdict_from(table_code, address, now + 2, planned_full_surely, planned_full_maybe,
                        planned_away_surely, planned_away_maybe);
  endfunction

  function automatic void enqueue_write(bit [1:0] table_code, bit [11:0] address, bit [127:0] data,
                                        longint capture);
    entry_t entry;
    entry              = '0;
    entry.table_code   = table_code;
    entry.address      = address;
    entry.data         = data;
    entry.write_number = write_count;
    write_count++;
    for (int p = 0; p < PIPES; p++) begin
      entry.load_edge = capture + 2 + longint'(p) / 2;
      write_queue[p].push_back(entry);
    end
  endfunction

  // Token of the oldest waiting entry rides a slot without a lookup or an executed read
  function automatic void inject_token(int p, longint capture);
    entry_t entry;
    int     stage;
    bit     known;
    for (int i = 0; i < write_queue[p].size(); i++) begin
      if (write_queue[p][i].entered) continue;
      if (longint'(write_queue[p][i].load_edge) > capture + 2) return;
      entry            = write_queue[p][i];
      entry.entered    = 1'b1;
      entry.token_edge = capture;
      entry.old_data   = image_word(p, entry.table_code, entry.address, known);
      entry.old_known  = known;
      case (entry.table_code)
        NODE_TABLE: begin
          stage = map_owned_stage(map_image[p], entry.address[11:8]);
          if (stage < 0) stage = 0;
          entry.done_edge = capture + 3 + 3 * longint'(stage);
        end
        RESULT_TABLE: entry.done_edge = capture + 34;
        default:      entry.done_edge = capture + 3;
      endcase
      image_write(p, entry.table_code, entry.address, entry.data);
      if (entry.table_code == REGISTER_TABLE && entry.address == MAP_REGISTER)
        map_history_push(p, capture + 3, entry.data[47:0]);
      write_queue[p][i] = entry;
      return;
    end
  endfunction

  // ==========================================================================
  // Reset of the bench model
  // ==========================================================================

  // A write whose SRAM edge is two or more edges before the clearing edge is
  // done and one after it is lost. The two edges between are left open, and
  // the word is taken as unknown until it is written again.
  function automatic void reset_model();
    entry_t entry;
    bit     listed;
    dropped_writes.delete();
    for (int p = 0; p < PIPES; p++) begin
      for (int i = write_queue[p].size() - 1; i >= 0; i--) begin
        entry = write_queue[p][i];
        if (!entry.entered || entry.table_code == REGISTER_TABLE) continue;
        if (longint'(entry.done_edge) > clear_edge) begin
          if (entry.old_known) image_write(p, entry.table_code, entry.address, entry.old_data);
          else                 image_forget(p, entry.table_code, entry.address);
        end
        else if (longint'(entry.done_edge) >= clear_edge - 1) begin
          image_forget(p, entry.table_code, entry.address);
        end
      end

      // Writes to repeat, in their order
      for (int i = 0; i < write_queue[p].size(); i++) begin
        if (write_queue[p][i].table_code == REGISTER_TABLE) continue;
        listed = 1'b0;
        foreach (dropped_writes[j]) if (dropped_writes[j].write_number == write_queue[p][i].write_number) listed = 1'b1;
        if (!listed) dropped_writes.push_back(write_queue[p][i]);
      end

      write_queue[p].delete();
      retired_low[p]  = clear_edge;
      retired_high[p] = clear_edge;
      map_image[p]    = MAP_RESET;
      root_image[p]   = '0;
      map_history_push(p, clear_edge, MAP_RESET);

      // Requests in flight are dropped
      for (int i = 0; i < RING; i++) begin
        if (slot_edge[p][i] + longint'(LATENCY) >= clear_edge) slot_taken[p][i] = 1'b0;
      end
    end
    data_flag  = 1'b0;
    last_clear = clear_edge;
  endfunction

  // ==========================================================================
  // Slot accounting
  // ==========================================================================

  // The bench decides each slot's response when the slot is captured. Only
  // the ownership checks of a lookup wait for the response edge, because a
  // map write behind the lookup can still change what its later stages see.
  function automatic void account(int p, longint capture, bit [95:0] request);
    int        r;
    bit [2:0]  kind;
    bit [13:0] tag;
    bit [3:0]  status;
    bit [63:0] data;
    bit [127:0] word;
    bit        known, eligible;
    int        verdict;

    r = ring_index(capture);
    slot_edge[p][r]      = capture;
    slot_taken[p][r]     = 1'b0;
    slot_lookup[p][r]    = 1'b0;
    slot_unknown[p][r]   = 1'b0;
    slot_cross[p][r]     = 1'b0;
    slot_reference[p][r] = 1'b0;
    slot_request[p][r]   = request;

    // Ignored while the block is in reset
    if (capture >= clear_edge && capture < leave_edge) return;
    if (!request[95]) begin
      inject_token(p, capture);
      return;
    end

    kind     = request[94:92];
    tag      = request[91:78];
    status   = OK;
    data     = '0;
    eligible = 1'b1;
    slot_taken[p][r] = 1'b1;

    if (kind == LOOKUP) begin
      slot_lookup[p][r] = 1'b1;
      slot_trace[p][r]  = walk(p, request[39:0]);
      slot_cross[p][r]  = (cross_mode != CROSS_NONE);
      eligible          = 1'b0;
      lookups_sent[p]++;
      if (bound_active && p > 0 && capture >= bound_edge[p] && result_image[p][bound_word] != bound_value)
        bench_fault($sformatf("pipe %0d lookup at edge %0d is past the stated bound but its token has not entered", p, capture));
    end
    else if (kind > CFG_READ || p != 0) begin
      status = REJECTED;
    end
    else if (kind == CFG_DATA) begin
      data_low  = request[63:0];
      data_flag = 1'b1;
    end
    else if (kind == CFG_WRITE) begin
      if (!data_flag || !address_exists(request[77:76], request[75:64])) begin
        status = REJECTED;
      end
      else begin
        verdict = writes_forced ? VERDICT_OK : write_verdict(request[77:76], request[75:64], capture);
        if (verdict == VERDICT_OPEN) bench_fault($sformatf("%s sent while its outcome is open", request_text(request)));
        status = (verdict == VERDICT_OK) ? OK : BUSY;
        if (status == OK) enqueue_write(request[77:76], request[75:64], {request[63:0], data_low}, capture);
      end
      data_flag = 1'b0;
    end
    else begin
      if (!address_exists(request[77:76], request[75:64])) begin
        status = REJECTED;
      end
      else begin
        word = image_word(0, request[77:76], request[75:64], known);
        data = request[0] ? word[127:64] : word[63:0];
        slot_unknown[p][r] = !known;
        last_read_edge     = capture;
        eligible           = 1'b0;
      end
    end

    last_status[p]    = status;
    slot_expect[p][r] = response_word(kind, tag, status, data);
    if (eligible) inject_token(p, capture);
  endfunction

  // ==========================================================================
  // Response check
  // ==========================================================================

  function automatic void check_lookup(int p, int r, logic [95:0] got);
    bit [STAGES*48-1:0] maps;
    bit [19:0]  outcome;
    bit [95:0]  expected;
    bit         unknown, mixed;
    int         route;
    longint     capture;
    walk_t      trace;

    capture = slot_edge[p][r];
    trace   = slot_trace[p][r];
    mixed   = 1'b0;
    for (int s = 0; s < STAGES; s++) begin
      maps[48*s +: 48] = map_at(p, capture + 2 + 3 * s);
      if (maps[48*s +: 48] != maps[47:0]) mixed = 1'b1;
    end
    if (mixed) mixed_lookups++;
    outcome  = walk_outcome(trace, maps, unknown);
    expected = response_word(LOOKUP, slot_request[p][r][91:78], outcome[19:16], {48'd0, outcome[15:0]});

    if (unknown) bench_fault($sformatf("pipe %0d %s walks a word that was never written", p,
                                       request_text(slot_request[p][r])));

    if (got !== expected) begin
      fail($sformatf("pipe %0d request %s captured at edge %0d: expected %s, got %s", p,
                     request_text(slot_request[p][r]), capture, response_text(expected), response_text(got)));
    end

    // Route list and model cross-checks of the bench's own walk
    if (slot_cross[p][r] && (outcome[19:16] == OK || outcome[19:16] == MISS)) begin
      cross_checked++;
      route = longest_match(slot_request[p][r][39:0]);
      if (route < 0 && outcome[19:16] != MISS)
        bench_fault($sformatf("key %010h: walk gives %s but no route covers it", slot_request[p][r][39:0], status_name(outcome[19:16])));
      if (route >= 0 && outcome[19:16] != OK)
        bench_fault($sformatf("key %010h: walk misses route %010h/%0d", slot_request[p][r][39:0], route_key[route], route_length[route]));
      if (route >= 0 && outcome[19:16] == OK && cross_mode == CROSS_HOP && outcome[15:0] != route_next_hop[route])
        bench_fault($sformatf("key %010h: walk gives %04h, route %010h/%0d gives %04h", slot_request[p][r][39:0],
                              outcome[15:0], route_key[route], route_length[route], route_next_hop[route]));
      if (route >= 0 && outcome[19:16] == OK && cross_mode == CROSS_INDEX && trace.best != 13'(route_index[route]))
        bench_fault($sformatf("key %010h: walk reaches result %04h, route %010h/%0d is at %04h", slot_request[p][r][39:0],
                              trace.best, route_key[route], route_length[route], route_index[route]));
    end
    if (slot_reference[p][r] && outcome != slot_model[p][r])
      bench_fault($sformatf("key %010h: walk gives %s %04h, the model's file gives %s %04h", slot_request[p][r][39:0],
                            status_name(outcome[19:16]), outcome[15:0], status_name(slot_model[p][r][19:16]),
                            slot_model[p][r][15:0]));
  endfunction

  function automatic void check_responses();
    logic [95:0] got;
    longint      capture;
    int          r;
    if (now < check_from) return;
    capture = now - longint'(LATENCY);
    r       = ring_index(capture);
    for (int p = 0; p < PIPES; p++) begin
      got = rsp[96*p +: 96];
      checked++;
      if (got[95] === 1'b1) status_seen[got[77:74]]++;
      if (got[95] === 1'b1 && got[94:92] === LOOKUP) lookups_answered[p]++;
      if (got[95] === 1'b1 && got[94:92] === CFG_WRITE && got[77:74] !== OK) refused_writes++;

      if (capture >= 0 && slot_edge[p][r] == capture && slot_taken[p][r]) begin
        if (slot_lookup[p][r]) begin
          check_lookup(p, r, got);
        end
        else if (slot_unknown[p][r]) begin
          bench_fault($sformatf("pipe %0d %s reads a word that was never written", p, request_text(slot_request[p][r])));
        end
        else if (got !== slot_expect[p][r]) begin
          fail($sformatf("pipe %0d request %s captured at edge %0d: expected %s, got %s", p,
                         request_text(slot_request[p][r]), capture, response_text(slot_expect[p][r]),
                         response_text(got)));
        end
        slot_taken[p][r] = 1'b0;
      end
      else if (got !== 96'd0) begin
        fail($sformatf("pipe %0d: response %s at edge %0d without a request captured at edge %0d", p,
                       response_text(got), now, capture));
      end
    end
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================

  function automatic bit [13:0] next_tag();
    tag_counter = tag_counter + 14'd3;
    return tag_counter;
  endfunction

  // Keys inside routes, on route edges, random in a VRF and in other VRFs
  function automatic bit [39:0] traffic_key();
    int        choice, r;
    bit [39:0] key;
    if (focus_keys.size() > 0 && random_chance(focus_percent)) return focus_keys[random_below(focus_keys.size())];
    choice = random_below(100);
    if (route_count == 0 || choice >= 90) return 40'(random64());
    r = random_below(route_count);
    if (choice < 55) return key_in_route(r);
    if (choice < 65) return route_key[r];
    if (choice < 72) return route_key[r] | ~key_mask(route_length[r]);
    if (choice < 84) begin
      key = 40'(random64());
      return {route_key[r][39:32], key[31:0]};
    end
    key = 40'(random64());
    return {8'(route_key[r][39:32] ^ (8'h40 << random_below(2))), key[31:0]};
  endfunction

  // Requests that are rejected: unused types on any pipe, configuration beats
  // on pipes 1 to 7, and reads of the missing table on pipe 0
  function automatic bit [95:0] junk_request(int p);
    int        choice;
    bit [63:0] bits;
    choice = random_below(p == 0 ? 2 : 5);
    bits   = random64();
    case (choice)
      0:       return unused_request(next_tag(), 3'(4 + bits[1:0]));
      1:       return read_request(next_tag(), (p == 0) ? MISSING_TABLE : bits[1:0], bits[13:2], bits[14]);
      2:       return data_request(next_tag(), bits);
      3:       return write_request(next_tag(), bits[1:0], bits[13:2], random64());
      default: return read_request(next_tag(), RESULT_TABLE, 12'(random_below(RESULT_WORDS)), 1'b0);
    endcase
  endfunction

  function automatic bit [95:0] next_request(int p, longint capture);
    bit spare;
    if (forced_valid[p]) begin
      forced_valid[p] = 1'b0;
      return forced_slot[p];
    end
    case (pipe_mode[p])
      MODE_FULL: return lookup_request(next_tag(), traffic_key());

      MODE_LINE: begin
        spare = int'(capture % 7) == pipe_phase[p];
        if (!spare) return lookup_request(next_tag(), traffic_key());
        if (pipe_fifo[p].size() > 0) return pipe_fifo[p].pop_front();
        return '0;
      end

      MODE_RANDOM: begin
        if (pipe_fifo[p].size() > 0) return pipe_fifo[p].pop_front();
        if (random_chance(pipe_percent[p])) return lookup_request(next_tag(), traffic_key());
        if (random_chance(junk_percent)) return junk_request(p);
        return '0;
      end

      default: begin
        if (pipe_fifo[p].size() > 0) return pipe_fifo[p].pop_front();
        return '0;
      end
    endcase
  endfunction

  function automatic void set_modes(int mode, int percent);
    for (int p = 0; p < PIPES; p++) begin
      pipe_mode[p]    = mode;
      pipe_percent[p] = percent;
      pipe_phase[p]   = random_below(7);
    end
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  // The driver checks the responses of the rising edge just passed and then
  // sets the requests that the next rising edge captures. The runs wait on
  // its event, so every request they queue is taken at the next falling edge.
  event cycle_done;

  always @(negedge clk) begin : driver
    longint    capture;
    bit [95:0] request;
    check_responses();
    capture = now + 1;
    if (capture == clear_edge) reset_model();
    for (int p = 0; p < PIPES; p++) begin
      prune_queue(p);
      request = next_request(p, capture);
      req[96*p +: 96] = request;
      account(p, capture, request);
    end
    rst_n = !(capture >= reset_low_from && capture < reset_low_until);
    now   = capture;
    credit_summary(now + 3, planned_full_surely, planned_full_maybe, planned_away_surely, planned_away_maybe);
    -> cycle_done;
  end

  task automatic cycle();
    @(cycle_done);
  endtask

  task automatic cycles(int count);
    repeat (count) cycle();
  endtask

  // Until every pipe's queued requests are sent
  task automatic flush();
    bit waiting;
    do begin
      waiting = 1'b0;
      for (int p = 0; p < PIPES; p++) if (pipe_fifo[p].size() > 0) waiting = 1'b1;
      if (waiting) cycle();
    end while (waiting);
  endtask

  // Until every response of the requests sent so far has been checked
  task automatic drain();
    flush();
    cycles(LATENCY + 1);
  endtask

  // rst_n low from the next edge for the given number of edges
  task automatic start_reset(int low_cycles);
    reset_low_from  = now + 1;
    reset_low_until = now + 1 + longint'(low_cycles);
    clear_edge      = reset_low_from + 4;
    leave_edge      = reset_low_until + 4;
  endtask

  task automatic wait_reset_done();
    while (now < leave_edge - 1) cycle();
  endtask

  // ==========================================================================
  // Configuration steps on pipe 0
  // ==========================================================================

  function automatic void expect_status(int p, bit [3:0] status, string what);
    if (last_status[p] != status)
      bench_fault($sformatf("%s: the bench predicts %s where the run needs %s", what,
                            status_name(last_status[p]), status_name(status)));
  endfunction

  // Waits until the write is surely taken, then sends both beats back to back
  task automatic write_word(bit [1:0] table_code, bit [11:0] address, bit [127:0] data);
    int waited = 0;
    flush();
    while (planned_verdict(table_code, address) != VERDICT_OK) begin
      cycle();
      waited++;
      if (waited > 2000) begin
        bench_fault($sformatf("write to table %0d address %03h never surely taken", table_code, address));
        return;
      end
    end
    pipe_fifo[0].push_back(data_request(next_tag(), data[63:0]));
    pipe_fifo[0].push_back(write_request(next_tag(), table_code, address, data[127:64]));
    cycles(2);
    expect_status(0, OK, $sformatf("write to table %0d address %03h", table_code, address));
  endtask

  // Sends both beats at once and states the outcome that the run needs
  task automatic write_expect(bit [1:0] table_code, bit [11:0] address, bit [127:0] data, bit [3:0] status);
    flush();
    pipe_fifo[0].push_back(data_request(next_tag(), data[63:0]));
    pipe_fifo[0].push_back(write_request(next_tag(), table_code, address, data[127:64]));
    cycles(2);
    expect_status(0, status, $sformatf("write to table %0d address %03h", table_code, address));
  endtask

  task automatic read_word(bit [1:0] table_code, bit [11:0] address, bit half);
    flush();
    pipe_fifo[0].push_back(read_request(next_tag(), table_code, address, half));
    cycle();
  endtask

  task automatic read_both(bit [1:0] table_code, bit [11:0] address);
    read_word(table_code, address, 1'b0);
    read_word(table_code, address, 1'b1);
  endtask

  // Until no credit can still be away
  task automatic settle();
    int waited = 0;
    while (planned_away_maybe && waited < 3000) begin
      cycle();
      waited++;
    end
    if (planned_away_maybe) bench_fault("queues never drained");
  endtask

  task automatic load_built_table();
    foreach (load_table[i]) write_word(load_table[i], load_address[i], load_data[i]);
  endtask

  // Current word of partition 0's copy
  function automatic bit [127:0] current_word(bit [1:0] table_code, bit [11:0] address);
    bit known;
    return image_word(0, table_code, address, known);
  endfunction

  function automatic bit [63:0] current_node(bit [12:0] pointer);
    bit [127:0] word;
    word = current_word(NODE_TABLE, pointer[12:1]);
    return pointer[0] ? word[127:64] : word[63:0];
  endfunction

  function automatic bit [127:0] word_with_node(bit [12:0] pointer, bit [63:0] node);
    bit [127:0] word;
    word = current_word(NODE_TABLE, pointer[12:1]);
    word[64 * pointer[0] +: 64] = node;
    return word;
  endfunction

  // ==========================================================================
  // Model case files
  // ==========================================================================

  bit [63:0]  case_routes   [4096];
  bit [143:0] case_config   [4096];
  bit [39:0]  case_keys     [8192];
  bit [19:0]  case_expected [8192];
  bit [87:0]  case_reads    [4096];
  int         case_route_count, case_config_count, case_key_count, case_read_count;

  function automatic bit file_present(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Files end with an entry of all ones
  task automatic read_case_step(string name, string step, bit keys_too);
    string suffix, file;
    suffix = (step == "") ? "" : {"_", step};

    foreach (case_routes[i])   case_routes[i]   = '1;
    foreach (case_config[i])   case_config[i]   = '1;
    foreach (case_expected[i]) case_expected[i] = '1;
    foreach (case_reads[i])    case_reads[i]    = '1;

    file = {CASES, "/routes_", name, suffix, ".hex"};
    if (!file_present(file)) begin
      fail({"missing case file ", file});
      return;
    end
    $readmemh(file, case_routes);
    file = {CASES, "/config_", name, suffix, ".hex"};
    if (!file_present(file)) begin
      fail({"missing case file ", file});
      return;
    end
    $readmemh(file, case_config);
    file = {CASES, "/expected_", name, suffix, ".hex"};
    if (!file_present(file)) begin
      fail({"missing case file ", file});
      return;
    end
    $readmemh(file, case_expected);
    file = {CASES, "/reads_", name, suffix, ".hex"};
    if (!file_present(file)) begin
      fail({"missing case file ", file});
      return;
    end
    $readmemh(file, case_reads);
    if (keys_too) begin
      file = {CASES, "/keys_", name, ".hex"};
      if (!file_present(file)) begin
        fail({"missing case file ", file});
        return;
      end
      $readmemh(file, case_keys);
    end

    case_route_count  = 0;
    case_config_count = 0;
    case_key_count    = 0;
    case_read_count   = 0;
    while (case_route_count < 4096 && case_routes[case_route_count] != '1)   case_route_count++;
    while (case_config_count < 4096 && case_config[case_config_count] != '1) case_config_count++;
    while (case_key_count < 8192 && case_expected[case_key_count] != '1)     case_key_count++;
    while (case_read_count < 4096 && case_reads[case_read_count] != '1)      case_read_count++;
    if (case_config_count == 0 || case_key_count == 0) fail({"empty case files for ", name, suffix});

    clear_routes();
    for (int i = 0; i < case_route_count; i++)
      void'(add_route(case_routes[i][63:56], case_routes[i][55:24], int'($signed(case_routes[i][23:16])), case_routes[i][15:0]));
  endtask

  task automatic load_case_config();
    for (int i = 0; i < case_config_count; i++)
      write_word(case_config[i][141:140], case_config[i][139:128], case_config[i][127:0]);
  endtask

  // Every key of the case on the pipes in turn, or with every_pipe on all
  // pipes at once, each checked against the model's file too
  task automatic case_lookups(int pipes_used, bit every_pipe = 1'b0);
    int next, r;
    int sent [PIPES];
    flush();
    next = 0;
    while (next < case_key_count) begin
      for (int p = 0; p < PIPES; p++) sent[p] = -1;
      for (int p = 0; p < pipes_used && next < case_key_count; p++) begin
        pipe_fifo[p].push_back(lookup_request(next_tag(), case_keys[next]));
        sent[p] = next;
        if (!every_pipe) next++;
      end
      if (every_pipe) next++;
      cycle();
      r = ring_index(now);
      for (int p = 0; p < PIPES; p++) begin
        if (sent[p] >= 0 && slot_lookup[p][r]) begin
          slot_reference[p][r] = 1'b1;
          slot_model[p][r]     = case_expected[sent[p]];
        end
      end
    end
  endtask

  // Reads of the model's file on pipe 0, every stride-th one, checked against the file
  task automatic case_reads_check(int stride);
    bit [95:0] expected;
    int        r;
    for (int i = 0; i < case_read_count; i += stride) begin
      read_word(case_reads[i][85:84], case_reads[i][83:72], case_reads[i][68]);
      r = ring_index(now);
      expected = response_word(CFG_READ, slot_request[0][r][91:78], case_reads[i][67:64], case_reads[i][63:0]);
      if (slot_expect[0][r] != expected)
        bench_fault($sformatf("read of table %0d address %03h half %0d: bench gives %s, the model's file %s",
                              case_reads[i][85:84], case_reads[i][83:72], case_reads[i][68],
                              response_text(slot_expect[0][r]), response_text(expected)));
    end
  endtask

  // ==========================================================================
  // Shared run steps
  // ==========================================================================

  // Reset from time zero for the given number of cycles, with junk on every pipe
  task automatic begin_run(int low_cycles);
    reset_low_from  = 1;
    reset_low_until = 1 + longint'(low_cycles);
    clear_edge      = 5;
    leave_edge      = reset_low_until + 4;
    check_from      = clear_edge;
    set_modes(MODE_RANDOM, 40);
    junk_percent = 30;
    wait_reset_done();
    set_modes(MODE_IDLE, 0);
    junk_percent = 0;
  endtask

  // Stages on a random permutation of banks, two banks spare
  int stage_bank [STAGES];
  int spare_bank [2];

  function automatic void choose_banks(int kept_spare);
    int order [BANKS];
    int pick, hold;
    for (int b = 0; b < BANKS; b++) order[b] = b;
    for (int b = BANKS - 1; b > 0; b--) begin
      pick        = random_below(b + 1);
      hold        = order[b];
      order[b]    = order[pick];
      order[pick] = hold;
    end

    // A bank that the run needs spare goes last
    for (int b = 0; b < BANKS; b++) begin
      if (order[b] == kept_spare) begin
        order[b]  = order[10];
        order[10] = kept_spare;
      end
    end
    for (int s = 0; s < STAGES; s++) stage_bank[s] = order[s];
    spare_bank[0] = order[10];
    spare_bank[1] = order[11];
  endfunction

  // Result index of each route, found by following its prefix through the tree
  function automatic void index_routes();
    bit [12:0] pointer;
    bit [63:0] node;
    bit [3:0]  nibble;
    int        length, stride_length, bit_index;
    route_index.delete();
    for (int i = 0; i < route_count; i++) begin
      length  = route_length[i];
      pointer = root_image[0];
      for (int s = 0; s <= length / 4 && s < STAGES; s++) begin
        node   = current_node(pointer);
        nibble = route_key[i][39 - 4*s -: 4];
        if (s == STAGES - 1 && length == 40) begin
          bit_index = popcount16(node[30:15] & ((16'd1 << nibble) - 16'd1));
          route_index.push_back(int'(node[43:31]) + bit_index);
          break;
        end
        if (s == length / 4) begin
          stride_length = length % 4;
          bit_index = (1 << stride_length) - 1 + (int'(nibble) >> (4 - stride_length));
          route_index.push_back(int'(node[56:44]) + popcount16({1'b0, node[14:0] & ((15'd1 << bit_index) - 15'd1)}));
          break;
        end
        pointer = node[43:31] + 13'(popcount16(node[30:15] & ((16'd1 << nibble) - 16'd1)));
      end
    end
  endfunction

  task automatic build_and_load(int routes, int kept_spare);
    step_name = "build and load";
    make_routes(routes);
    choose_banks(kept_spare);
    build_table(stage_bank);
    set_modes(MODE_RANDOM, 25);
    pipe_mode[0] = MODE_IDLE;
    load_built_table();
    settle();
    index_routes();
    cross_mode = CROSS_INDEX;
  endtask

  // ==========================================================================
  // Run: basic
  // ==========================================================================

  // The model's main table loaded under light traffic, then every key of the
  // case on all pipes, bench keys at full rate, and the model's reads.
  task automatic run_basic();
    read_case_step("main", "", 1'b1);
    if (errors > 0) return;

    set_modes(MODE_RANDOM, 20);
    pipe_mode[0] = MODE_IDLE;
    load_case_config();
    settle();
    set_modes(MODE_IDLE, 0);
    cross_mode = CROSS_HOP;

    case_lookups(PIPES);

    // Bench keys, rejected beats and idle slots on every pipe
    set_modes(MODE_RANDOM, 85);
    pipe_mode[0] = MODE_RANDOM;
    junk_percent = 40;
    cycles(600);
    set_modes(MODE_IDLE, 0);
    junk_percent = 0;

    case_reads_check(3);
    drain();

    // Internal matches in every stage, each key on every pipe
    run_case_step("internal", "", 1, 1);
  endtask

  // ==========================================================================
  // Table helpers
  // ==========================================================================

  // Pointer of the node that a key reaches at a stage, or -1
  function automatic int path_pointer(bit [39:0] key, int stage);
    bit [12:0] pointer;
    bit [63:0] node;
    bit [3:0]  nibble;
    pointer = root_image[0];
    for (int s = 0; s < stage; s++) begin
      node   = current_node(pointer);
      nibble = key[39 - 4*s -: 4];
      if (!node[15 + nibble]) return -1;
      pointer = node[43:31] + 13'(popcount16(node[30:15] & ((16'd1 << nibble) - 16'd1)));
    end
    return int'(pointer);
  endfunction

  function automatic int pick_route(int shortest);
    int r;
    repeat (200) begin
      r = random_below(route_count);
      if (route_length[r] >= shortest && route_number.exists({6'(route_length[r]), route_key[r]})) return r;
    end
    return -1;
  endfunction

  // A key whose longest match is the route, or the route's own prefix
  function automatic bit [39:0] key_for_route(int r);
    bit [39:0] key;
    repeat (64) begin
      key = key_in_route(r);
      if (longest_match(key) == r) return key;
    end
    return route_key[r];
  endfunction

  function automatic void focus_on_route(int r, int count);
    focus_keys.delete();
    repeat (count) focus_keys.push_back(key_in_route(r));
    focus_keys.push_back(key_for_route(r));
  endfunction

  // Scratch result words above every bench table's results
  function automatic bit [9:0] spare_result_word(int number);
    return 10'(1000 - number);
  endfunction

  function automatic bit [127:0] random_word();
    bit [63:0] high;
    high = random64();
    return {high, random64()};
  endfunction

  // Traffic on pipes 1 to 7, configuration alone on pipe 0
  function automatic void side_traffic(int mode, int percent);
    set_modes(mode, percent);
    pipe_mode[0] = MODE_IDLE;
  endfunction

  // Once the queues drain, four back-to-back writes are taken and a fifth is busy
  task automatic credit_check(string when);
    bit [9:0] word;
    int       errors_before;
    step_name     = "credit check";
    errors_before = errors;
    settle();
    cycles(2);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      word = spare_result_word(i);
      write_expect(RESULT_TABLE, {2'd0, word}, random_word(), OK);
    end
    write_expect(RESULT_TABLE, {2'd0, spare_result_word(0)}, random_word(), BUSY);
    if (errors > errors_before) $display("NOTE credit check failed %s", when);
    settle();
  endtask

  // ==========================================================================
  // Run: review
  // ==========================================================================

  // Data flag: no CFG_DATA, data on another pipe, beats between, replaced data
  task automatic review_data_flag();
    bit [127:0] word;
    step_name = "review data flag";
    pipe_fifo[0].push_back(write_request(next_tag(), RESULT_TABLE, 12'd5, random64()));
    cycle();
    expect_status(0, REJECTED, "CFG_WRITE after reset without CFG_DATA");

    pipe_fifo[3].push_back(data_request(next_tag(), random64()));
    cycle();
    pipe_fifo[0].push_back(write_request(next_tag(), RESULT_TABLE, 12'd5, random64()));
    cycle();
    expect_status(0, REJECTED, "CFG_WRITE after CFG_DATA on pipe 3");

    word = random_word();
    write_word(RESULT_TABLE, 12'd5, word);
    pipe_fifo[0].push_back(write_request(next_tag(), RESULT_TABLE, 12'd5, random64()));
    cycle();
    expect_status(0, REJECTED, "second CFG_WRITE after one CFG_DATA");
    read_both(RESULT_TABLE, 12'd5);

    word = random_word();
    settle();
    pipe_fifo[0].push_back(data_request(next_tag(), word[63:0]));
    pipe_fifo[0].push_back(lookup_request(next_tag(), 40'(random64())));
    pipe_fifo[0].push_back(read_request(next_tag(), RESULT_TABLE, 12'd5, 1'b1));
    pipe_fifo[0].push_back(unused_request(next_tag(), 3'd6));
    pipe_fifo[0].push_back(write_request(next_tag(), RESULT_TABLE, 12'd6, word[127:64]));
    flush();
    expect_status(0, OK, "CFG_WRITE with other requests after its CFG_DATA");
    read_both(RESULT_TABLE, 12'd6);

    word = random_word();
    settle();
    pipe_fifo[0].push_back(data_request(next_tag(), random64()));
    pipe_fifo[0].push_back(data_request(next_tag(), word[63:0]));
    pipe_fifo[0].push_back(write_request(next_tag(), RESULT_TABLE, 12'd7, word[127:64]));
    flush();
    expect_status(0, OK, "CFG_WRITE after two CFG_DATA beats");
    read_both(RESULT_TABLE, 12'd7);
  endtask

  // Missing addresses: rejected writes and reads, the data flag consumed, nothing written
  task automatic review_missing();
    bit [1:0]  tables    [12] = '{NODE_TABLE, NODE_TABLE, NODE_TABLE, RESULT_TABLE, RESULT_TABLE, RESULT_TABLE,
                                  REGISTER_TABLE, REGISTER_TABLE, REGISTER_TABLE, REGISTER_TABLE, MISSING_TABLE, MISSING_TABLE};
    bit [11:0] addresses [12] = '{12'hC00, 12'hD5A, 12'hFFF, 12'h400, 12'h805, 12'hFFF,
                                  12'h002, 12'h003, 12'h801, 12'hFFF, 12'h000, 12'h123};
    step_name = "review missing";
    for (int i = 0; i < 12; i++) begin
      write_expect(tables[i], addresses[i], random_word(), REJECTED);
      read_word(tables[i], addresses[i], 1'(random32()));
      expect_status(0, REJECTED, "CFG_READ of a missing address");
    end
    pipe_fifo[0].push_back(data_request(next_tag(), random64()));
    pipe_fifo[0].push_back(write_request(next_tag(), NODE_TABLE, 12'hE00, random64()));
    pipe_fifo[0].push_back(write_request(next_tag(), RESULT_TABLE, 12'd5, random64()));
    flush();
    expect_status(0, REJECTED, "CFG_WRITE after a rejected write consumed the data");
    read_both(RESULT_TABLE, 12'd5);
    read_both(REGISTER_TABLE, MAP_REGISTER);
    read_both(REGISTER_TABLE, ROOT_REGISTER);
  endtask

  // R1: a next hop rewritten with fewer ones, a node word with fewer ones
  task automatic review_rewrite();
    int         r;
    bit [12:0]  index;
    bit [127:0] word;
    bit [63:0]  node;
    int         pointer;
    step_name = "review rewrite";

    r     = pick_route(8);
    index = 13'(route_index[r]);
    focus_on_route(r, 6);
    focus_percent = 60;
    side_traffic(MODE_RANDOM, 50);

    word = current_word(RESULT_TABLE, {2'd0, index[12:3]});
    word[16 * index[2:0] +: 16] = 16'h0012;
    write_word(RESULT_TABLE, {2'd0, index[12:3]}, word);
    cycles(20);
    read_both(RESULT_TABLE, {2'd0, index[12:3]});
    word[16 * index[2:0] +: 16] = 16'h0005;
    write_word(RESULT_TABLE, {2'd0, index[12:3]}, word);
    read_both(RESULT_TABLE, {2'd0, index[12:3]});
    cycles(60);

    // Whole word of many ones, then of few
    word = {8{16'hF3F7}};
    write_word(RESULT_TABLE, {2'd0, index[12:3]}, word);
    read_both(RESULT_TABLE, {2'd0, index[12:3]});
    cycles(30);
    word = {8{16'h0104}};
    write_word(RESULT_TABLE, {2'd0, index[12:3]}, word);
    read_both(RESULT_TABLE, {2'd0, index[12:3]});
    cycles(50);

    // Node on the route's path with its reserved bits set, then cleared
    pointer = path_pointer(route_key[r], 2);
    node    = current_node(13'(pointer));
    node    = node_word(node[14:0], node[30:15], node[43:31], node[56:44], 6'h3F);
    write_word(NODE_TABLE, 12'(pointer >> 1), word_with_node(13'(pointer), node));
    read_both(NODE_TABLE, 12'(pointer >> 1));
    cycles(30);
    node    = node_word(node[14:0], node[30:15], node[43:31], node[56:44], 6'h00);
    write_word(NODE_TABLE, 12'(pointer >> 1), word_with_node(13'(pointer), node));
    read_both(NODE_TABLE, 12'(pointer >> 1));
    cycles(50);
    focus_percent = 0;
  endtask

  // R4 and C3: a CFG_READ, and a lookup, on the cycles right after a CFG_WRITE on pipe 0
  task automatic write_then_read(bit [1:0] table_code, bit [11:0] address, bit [127:0] word,
                                 bit [39:0] key);
    int waited = 0;
    flush();
    while (planned_verdict(table_code, address) != VERDICT_OK && waited < 2000) begin
      cycle();
      waited++;
    end
    pipe_fifo[0].push_back(data_request(next_tag(), word[63:0]));
    pipe_fifo[0].push_back(write_request(next_tag(), table_code, address, word[127:64]));
    pipe_fifo[0].push_back(lookup_request(next_tag(), key));
    pipe_fifo[0].push_back(read_request(next_tag(), table_code, address, 1'b0));
    pipe_fifo[0].push_back(read_request(next_tag(), table_code, address, 1'b1));
    cycles(2);
    expect_status(0, OK, "CFG_WRITE before a CFG_READ");
    flush();
  endtask

  task automatic review_read_after_write();
    int         r, pointer;
    bit [12:0]  index, root;
    bit [127:0] word, saved;
    bit [63:0]  node;
    bit [39:0]  key;
    bit [9:0]   spare;
    bit [7:0]   row;
    int         default_route;
    step_name = "review read after write";

    side_traffic(MODE_RANDOM, 40);

    // Result word of a route
    r     = pick_route(8);
    index = 13'(route_index[r]);
    key   = key_for_route(r);
    word  = current_word(RESULT_TABLE, {2'd0, index[12:3]});
    word[16 * index[2:0] +: 16] = 16'(random32());
    write_then_read(RESULT_TABLE, {2'd0, index[12:3]}, word, key);

    // Stage 9 node of a host route, reserved bits changed
    r       = pick_route(40);
    key     = route_key[r];
    pointer = path_pointer(key, 9);
    node    = current_node(13'(pointer));
    node    = node_word(node[14:0], node[30:15], node[43:31], node[56:44], ~node[62:57]);
    write_then_read(NODE_TABLE, 12'(pointer >> 1), word_with_node(13'(pointer), node), key);

    // Unowned bank and the root register
    row = 8'(random32());
    write_then_read(NODE_TABLE, {4'(spare_bank[1]), row}, random_word(), key);
    write_then_read(REGISTER_TABLE, ROOT_REGISTER, {115'd0, root_image[0]}, key);

    // C3: the root gains a default route of length 0, in stage 0's own bank.
    // Its result goes first in a new block, ahead of the root's own results.
    root  = root_image[0];
    saved = current_word(NODE_TABLE, root[12:1]);
    node  = current_node(root);
    if (node[0] || popcount16({1'b0, node[14:0]}) > 7) begin
      bench_fault("the root has no room for a default route");
      return;
    end
    spare = spare_result_word(5);
    word  = '0;
    word[15:0] = 16'(random32());
    for (int k = 0; k < popcount16({1'b0, node[14:0]}); k++) begin
      index = node[56:44] + 13'(k);
      word[16 * (k + 1) +: 16] = result_image[0][index[12:3]][16 * index[2:0] +: 16];
    end
    write_word(RESULT_TABLE, {2'd0, spare}, word);
    node = node_word(node[14:0] | 15'd1, node[30:15], node[43:31], {spare, 3'd0}, node[62:57]);
    key  = {8'hC5, random32()};
    cross_mode = CROSS_NONE;
    write_then_read(NODE_TABLE, root[12:1], word_with_node(root, node), key);
    settle();
    cycles(LATENCY);
    void'(add_key_route(40'd0, 0, word[15:0]));
    default_route = route_count - 1;
    index_routes();
    cross_mode = CROSS_INDEX;
    cycles(40);

    // And loses it again
    cross_mode = CROSS_NONE;
    write_then_read(NODE_TABLE, root[12:1], saved, key);
    settle();
    cycles(LATENCY);
    remove_route(default_route);
    index_routes();
    cross_mode = CROSS_INDEX;
    cycles(40);
  endtask

  // R4 on pipes 1 to 7 at line rate: a lookup 7 + c cycles after the CFG_WRITE sees the new word
  task automatic review_line_bound();
    int         r;
    bit [12:0]  index;
    bit [127:0] word;
    longint     write_edge;
    step_name = "review line bound";

    r     = pick_route(8);
    index = 13'(route_index[r]);
    focus_keys.delete();
    focus_keys.push_back(key_for_route(r));
    focus_percent = 100;

    for (int trial = 0; trial < 7; trial++) begin
      side_traffic(MODE_IDLE, 0);
      settle();
      cycles(3);
      word = current_word(RESULT_TABLE, {2'd0, index[12:3]});
      word[16 * index[2:0] +: 16] = 16'(random32());

      // The spare slot lands trial cycles after the latest one that misses the load
      write_edge = now + 2;
      for (int p = 1; p < PIPES; p++) begin
        pipe_mode[p]  = MODE_LINE;
        pipe_phase[p] = int'((write_edge + longint'(p) / 2 - 1 + longint'(trial)) % 7);
        bound_edge[p] = write_edge + 7 + longint'(p) / 2;
      end
      bound_word   = index[12:3];
      bound_value  = word;
      bound_active = 1'b1;
      pipe_fifo[0].push_back(data_request(next_tag(), word[63:0]));
      pipe_fifo[0].push_back(write_request(next_tag(), RESULT_TABLE, {2'd0, index[12:3]}, word[127:64]));
      cycles(2);
      expect_status(0, OK, "write before the line-rate bound");
      cycles(20);
      bound_active = 1'b0;
    end
    focus_percent = 0;
  endtask

  // R3: a spare bank written and read while unowned, then made the root's bank
  task automatic review_unowned();
    bit [12:0]  root, spare_root;
    bit [47:0]  map_saved;
    bit [7:0]   row;
    int         spare;
    step_name = "review unowned";

    spare      = spare_bank[1];
    root       = root_image[0];
    map_saved  = map_image[0];
    row        = 8'(16 + random_below(200));
    spare_root = {4'(spare), row, root[0]};
    side_traffic(MODE_RANDOM, 40);

    write_word(NODE_TABLE, {4'(spare), row}, current_word(NODE_TABLE, root[12:1]));
    read_both(NODE_TABLE, {4'(spare), row});
    write_word(NODE_TABLE, {4'(spare), 8'(row + 1)}, random_word());
    write_word(NODE_TABLE, {4'(spare), 8'(row - 1)}, random_word());
    read_both(NODE_TABLE, {4'(spare), 8'(row + 1)});
    read_both(NODE_TABLE, {4'(spare), 8'(row - 1)});

    // Root in the unowned bank: every lookup is a table error
    write_word(REGISTER_TABLE, ROOT_REGISTER, {115'd0, spare_root});
    cycles(60);

    // Bank assigned to stage 0 beside the old root bank
    write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_with_owner(map_saved, spare, 4'd0)});
    read_both(REGISTER_TABLE, MAP_REGISTER);
    read_both(REGISTER_TABLE, ROOT_REGISTER);
    cycles(100);

    // Back to the old root, the bank unowned with another unowned code
    write_word(REGISTER_TABLE, ROOT_REGISTER, {115'd0, root});
    write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_with_owner(map_saved, spare, 4'(10 + random_below(6)))});
    cycles(60);
  endtask

  // R8: node words of all ones, all zeros and one flipped bit fail parity
  task automatic review_parity();
    int         r, pointer;
    bit [127:0] saved, broken;
    bit [11:0]  address;
    int         flipped;
    step_name = "review parity";

    r       = pick_route(28);
    pointer = path_pointer(route_key[r], 5);
    address = 12'(pointer >> 1);
    saved   = current_word(NODE_TABLE, address);
    focus_on_route(r, 8);
    focus_percent = 50;
    side_traffic(MODE_RANDOM, 50);

    write_word(NODE_TABLE, address, '1);
    read_both(NODE_TABLE, address);
    cycles(60);
    write_word(NODE_TABLE, address, '0);
    read_both(NODE_TABLE, address);
    cycles(60);
    broken = saved;
    flipped = 64 * (pointer % 2) + int'(random_below(64));
    broken[flipped] = ~broken[flipped];
    write_word(NODE_TABLE, address, broken);
    cycles(60);
    write_word(NODE_TABLE, address, saved);
    cycles(50);
    focus_percent = 0;
  endtask

  // A route below stage s whose nibble there is not 0
  function automatic int route_below(int stage);
    int r;
    repeat (400) begin
      r = random_below(route_count);
      if (route_length[r] >= 4 * (stage + 1) && route_key[r][39 - 4*stage -: 4] != 0
          && route_number.exists({6'(route_length[r]), route_key[r]})) return r;
    end
    return -1;
  endfunction

  // A route that ends inside stage s with a length of 1 to 3 there
  function automatic int route_ending(int stage);
    int r;
    repeat (400) begin
      r = random_below(route_count);
      if (route_length[r] / 4 == stage && route_length[r] % 4 != 0
          && route_number.exists({6'(route_length[r]), route_key[r]})) return r;
    end
    return -1;
  endfunction

  // Writes a changed node, holds it under focused traffic, and puts the old word back
  task automatic hold_node(int pointer, bit [63:0] node, int hold);
    bit [127:0] saved;
    saved = current_word(NODE_TABLE, 12'(pointer >> 1));
    write_word(NODE_TABLE, 12'(pointer >> 1), word_with_node(13'(pointer), node));
    cycles(hold);
    write_word(NODE_TABLE, 12'(pointer >> 1), saved);
  endtask

  // R8: base adds that carry out of 13 bits give table errors, in every stage.
  // A wrapped sum would land at index 0 or pointer 0, so result word 0 and
  // leaf nodes in spare bank 0, owned by the next stage, make it show.
  task automatic review_carry();
    int         r, pointer, child, flipped;
    bit [63:0]  node;
    bit [47:0]  map_saved;
    bit [127:0] saved_child, broken;
    step_name = "review carry";

    side_traffic(MODE_RANDOM, 50);
    pipe_mode[0]    = MODE_RANDOM;
    pipe_percent[0] = 30;
    cross_mode      = CROSS_NONE;
    focus_percent   = 70;
    map_saved       = map_image[0];

    write_word(RESULT_TABLE, 12'd0, random_word());
    write_word(RESULT_TABLE, 12'd1023, random_word());
    for (int row = 0; row < 8; row++)
      write_word(NODE_TABLE, {4'd0, 8'(row)}, {node_word(15'd1, 16'd0, 13'd0, 13'((2 * row + 1) % 8), 6'd0),
                                               node_word(15'd1, 16'd0, 13'd0, 13'((2 * row) % 8), 6'd0)});

    // Child base at the top of the pointer space, stages 0 to 8
    for (int s = 0; s < STAGES - 1; s++) begin
      r = route_below(s);
      if (r < 0) continue;
      pointer = path_pointer(route_key[r], s);
      node    = current_node(13'(pointer));
      focus_on_route(r, 8);
      write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_with_owner(map_saved, 0, 4'(s + 1))});
      hold_node(pointer, node_word(node[14:0], node[30:15] | 16'h0001, 13'h1FFF, node[56:44], node[62:57]), 40);
      write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_saved});
    end

    // Result base at the top of the result space, every stage
    for (int s = 0; s < STAGES; s++) begin
      r = route_ending(s);
      if (r < 0) continue;
      pointer = path_pointer(route_key[r], s);
      node    = current_node(13'(pointer));
      focus_on_route(r, 8);
      hold_node(pointer, node_word(node[14:0] | 15'h0001, node[30:15], node[43:31], 13'h1FFF, node[62:57]), 40);
    end

    // Stage 9 full match past the end of the result space
    r = route_below(STAGES - 1);
    if (r >= 0) begin
      pointer = path_pointer(route_key[r], STAGES - 1);
      node    = current_node(13'(pointer));
      focus_on_route(r, 8);
      hold_node(pointer, node_word(node[14:0], node[30:15] | 16'h0001, 13'h1FFF, node[56:44], node[62:57]), 40);
    end

    // Internal carry in stage s ahead of a bad-parity child in stage s+1.
    // The carry is found only in the child's own stage, which must end the
    // walk there with TABLE_ERROR before the child's parity is checked.
    for (int s = 0; s < STAGES - 1; s++) begin
      r = pick_route(4 * (s + 1));
      if (r < 0) continue;
      pointer = path_pointer(route_key[r], s);
      child   = path_pointer(route_key[r], s + 1);
      if (pointer < 0 || child < 0) continue;
      node    = current_node(13'(pointer));
      focus_on_route(r, 8);
      saved_child = current_word(NODE_TABLE, 12'(child >> 1));
      broken      = saved_child;
      flipped     = 64 * (child % 2) + int'(random_below(64));
      broken[flipped] = ~broken[flipped];
      write_word(NODE_TABLE, 12'(child >> 1), broken);
      hold_node(pointer, node_word(node[14:0] | 15'h0007, node[30:15], node[43:31], 13'h1FFF, node[62:57]), 40);
      write_word(NODE_TABLE, 12'(child >> 1), saved_child);
    end

    settle();
    cycles(LATENCY);
    cross_mode    = CROSS_INDEX;
    focus_percent = 0;
  endtask

  // Every nibble against varied bitmaps in every stage. The node's results
  // and stage 9's full matches name their own result slots, and its children
  // in stages 0 to 8 are sixteen leaves that each name their own slot, so
  // that a wrong hit, count or child shows in the next hop.
  localparam int DECODE_WORD     = 1008;
  localparam int DECODE_INTERNAL = 8 * DECODE_WORD;
  localparam int DECODE_FULL     = 8 * DECODE_WORD + 16;
  localparam int DECODE_LEAF     = 8 * DECODE_WORD + 32;
  localparam int DECODE_PATTERNS = 14;

  // First of eight free rows in a bank, or -1
  function automatic int free_rows(int bank);
    int run;
    run = 0;
    for (int row = 0; row < ROWS; row++) begin
      run = node_known[0][{4'(bank), 8'(row)}] ? 0 : run + 1;
      if (run == 8) return row - 7;
    end
    return -1;
  endfunction

  task automatic review_decode();
    int         r, pointer, first_row;
    bit [63:0]  node, leaf_low, leaf_high;
    bit [127:0] saved;
    bit [14:0]  internal;
    bit [15:0]  external;
    bit [12:0]  child_base;
    bit [39:0]  key;
    step_name = "review decode";

    side_traffic(MODE_IDLE, 0);
    cross_mode    = CROSS_NONE;
    focus_percent = 0;

    // Result slots of the decode nodes
    for (int w = 0; w < 6; w++) write_word(RESULT_TABLE, 12'(DECODE_WORD + w), random_word());

    for (int s = 0; s < STAGES; s++) begin
      r       = pick_route(4 * s);
      pointer = (r < 0) ? -1 : path_pointer(route_key[r], s);
      if (pointer < 0) begin
        bench_fault($sformatf("decode check: no route reaches stage %0d", s));
        continue;
      end

      // Sixteen leaves in free rows of the next stage's bank
      child_base = 13'(DECODE_FULL);
      if (s < STAGES - 1) begin
        first_row = free_rows(stage_bank[s + 1]);
        if (first_row < 0) begin
          bench_fault($sformatf("decode check: bank %0d has no eight free rows", stage_bank[s + 1]));
          continue;
        end
        child_base = {4'(stage_bank[s + 1]), 8'(first_row), 1'b0};
        for (int row = 0; row < 8; row++) begin
          leaf_low  = node_word(15'd1, 16'd0, 13'd0, 13'(DECODE_LEAF + 2 * row), 6'(random32()));
          leaf_high = node_word(15'd1, 16'd0, 13'd0, 13'(DECODE_LEAF + 2 * row + 1), 6'(random32()));
          write_word(NODE_TABLE, {4'(stage_bank[s + 1]), 8'(first_row + row)}, {leaf_high, leaf_low});
        end
      end

      saved = current_word(NODE_TABLE, 12'(pointer >> 1));
      for (int pattern = 0; pattern < DECODE_PATTERNS; pattern++) begin
        internal = 15'(random32());
        external = 16'(random32());

        // One prefix of each length and two children, then the extremes and random maps
        if (pattern < 8) begin
          internal = (15'd1 << (7 + pattern)) | (15'd1 << (3 + pattern % 4)) | (15'd1 << (1 + pattern % 2))
                   | 15'(pattern % 2 == 0);
          external = 16'h0101 << pattern;
        end
        case (pattern)
          8:       begin internal = '1; external = '1; end
          9:       internal = '0;
          10:      external = '0;
          11:      begin internal = internal & 15'(random32()); external = external & 16'(random32()); end
          default: ;
        endcase
        node = node_word(internal, external, child_base, 13'(DECODE_INTERNAL), 6'(random32()));
        write_word(NODE_TABLE, 12'(pointer >> 1), word_with_node(13'(pointer), node));

        // Each pipe sends the sixteen nibbles in its own order
        for (int p = 0; p < PIPES; p++) begin
          for (int n = 0; n < 16; n++) begin
            key = (route_key[r] & key_mask(4 * s)) | (40'((n + 5 * p) % 16) << (36 - 4 * s))
                | (40'(random64()) & ~key_mask(4 * s + 4));
            pipe_fifo[p].push_back(lookup_request(next_tag(), key));
          end
        end
        flush();
      end
      write_word(NODE_TABLE, 12'(pointer >> 1), saved);
    end

    settle();
    cycles(LATENCY);
    cross_mode = CROSS_INDEX;
  endtask

  // C1: a map write is busy while a write is queued and for 36 cycles after a taken read
  task automatic review_map_busy();
    bit [47:0] map_value;
    longint    read_edge;
    int        spare;
    step_name = "review map busy";

    side_traffic(MODE_RANDOM, 40);
    spare = spare_bank[1];
    settle();
    cycles(int'(READ_QUIET) + 2);

    // Queued write ahead of the map write
    map_value = map_with_owner(map_image[0], spare, 4'(10 + random_below(6)));
    write_word(RESULT_TABLE, {2'd0, spare_result_word(1)}, random_word());
    write_expect(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value}, BUSY);
    cycles(14);
    write_expect(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value}, BUSY);
    write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value});

    // Quiet period: busy on the second cycle and the 36th after the read, taken on the 37th
    settle();
    read_word(RESULT_TABLE, {2'd0, spare_result_word(1)}, 1'b0);
    read_edge = now;
    write_expect(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value}, BUSY);
    while (now < read_edge + READ_QUIET - 2) cycle();
    write_expect(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value}, BUSY);
    read_word(RESULT_TABLE, {2'd0, spare_result_word(1)}, 1'b1);
    read_edge = now;
    while (now < read_edge + READ_QUIET - 1) cycle();
    map_value = map_with_owner(map_image[0], spare, 4'(10 + random_below(6)));
    write_expect(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value}, OK);

    // Rejected reads, on pipe 0 or elsewhere, start no quiet period
    settle();
    cycles(int'(READ_QUIET) + 2);
    read_word(MISSING_TABLE, 12'h000, 1'b0);
    pipe_fifo[5].push_back(read_request(next_tag(), RESULT_TABLE, 12'd5, 1'b0));
    map_value = map_with_owner(map_image[0], spare, 4'(10 + random_below(6)));
    write_expect(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value}, OK);
    cycles(40);
  endtask

  // C2: a result write ahead of three stage 0 writes holds every credit until it retires
  task automatic review_retire_order();
    bit [11:0]  addresses [5];
    bit [1:0]   tables    [5];
    bit [127:0] words     [5];
    step_name = "review retire order";

    side_traffic(MODE_RANDOM, 40);
    tables[0]    = RESULT_TABLE;
    addresses[0] = {2'd0, spare_result_word(2)};
    for (int i = 1; i < 5; i++) begin
      tables[i]    = NODE_TABLE;
      addresses[i] = {4'(stage_bank[0]), 8'(root_image[0][8:1] + 8'(i))};
    end
    foreach (words[i]) words[i] = random_word();

    settle();
    for (int i = 0; i < 4; i++) write_expect(tables[i], addresses[i], words[i], OK);
    write_expect(tables[4], addresses[4], words[4], BUSY);
    cycles(10);
    write_expect(tables[4], addresses[4], words[4], BUSY);
    write_word(tables[4], addresses[4], words[4]);
    settle();
    for (int i = 0; i < 5; i++) read_both(tables[i], addresses[i]);
    cycles(20);
  endtask

  // Directed sequences on the bench table, then the model's small cases
  task automatic run_review();
    string names [5] = '{"rewrite", "ones", "carry", "parity", "spare"};
    string steps [5] = '{"update", "", "", "", "assign"};

    // Directed sequences on the bench table
    review_rewrite();
    review_read_after_write();
    review_line_bound();
    review_unowned();
    review_parity();
    review_carry();
    review_decode();
    review_map_busy();
    review_retire_order();
    credit_check("after the review sequences");

    // Data flag and missing addresses right after a reset
    side_traffic(MODE_IDLE, 0);
    drain();
    start_reset(2);
    wait_reset_done();
    review_data_flag();
    review_missing();

    // The model's small cases, each after a reset
    foreach (names[i]) begin
      run_case_step(names[i], "", 1);
      if (steps[i] != "") run_case_step(names[i], steps[i], 0);
    end
    run_case_step("spare", "delete", 0);
  endtask

  // One step of a model case: reset and load for the first step, writes for later ones
  task automatic run_case_step(string name, string step, bit first, bit every_pipe = 1'b0);
    step_name = "run case step";
    side_traffic(MODE_IDLE, 0);
    drain();
    if (first) begin
      start_reset(2);
      wait_reset_done();
    end
    read_case_step(name, step, first);
    if (errors > 0) return;
    cross_mode = CROSS_NONE;
    load_case_config();
    settle();
    cross_mode = CROSS_HOP;
    case_lookups(PIPES, every_pipe);
    case_reads_check(1);
    drain();
  endtask

  // ==========================================================================
  // Run: mapchange
  // ==========================================================================

  // Moves stage k's nodes to a spare bank under traffic, with every lookup right
  task automatic migrate_stage(int stage, int target);
    int         old_bank;
    bit [47:0]  map_value;
    bit [127:0] word;
    bit [63:0]  node;
    bit         changed;
    step_name = "migrate stage";

    old_bank = stage_bank[stage];
    for (int row = 0; row < ROWS; row++) begin
      if (node_known[0][{4'(old_bank), 8'(row)}])
        write_word(NODE_TABLE, {4'(target), 8'(row)}, current_word(NODE_TABLE, {4'(old_bank), 8'(row)}));
    end
    map_value = map_with_owner(map_image[0], target, 4'(stage));
    write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value});

    // Parents point at the copy, children first so no lookup meets a half-moved path
    if (stage == 0) begin
      write_word(REGISTER_TABLE, ROOT_REGISTER, {115'd0, 4'(target), root_image[0][8:0]});
    end
    else begin
      for (int row = 0; row < ROWS; row++) begin
        if (!node_known[0][{4'(stage_bank[stage - 1]), 8'(row)}]) continue;
        word    = current_word(NODE_TABLE, {4'(stage_bank[stage - 1]), 8'(row)});
        changed = 1'b0;
        for (int half = 0; half < 2; half++) begin
          node = word[64 * half +: 64];
          if (^node && node[30:15] != 0 && int'(node[43:40]) == old_bank) begin
            node = node_word(node[14:0], node[30:15], {4'(target), node[39:31]}, node[56:44], node[62:57]);
            word[64 * half +: 64] = node;
            changed = 1'b1;
          end
        end
        if (changed) write_word(NODE_TABLE, {4'(stage_bank[stage - 1]), 8'(row)}, word);
      end
    end
    cycles(40);
    map_value = map_with_owner(map_image[0], old_bank, UNOWNED);
    write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value});
    stage_bank[stage] = target;
    if (spare_bank[0] == target) spare_bank[0] = old_bank;
    else                         spare_bank[1] = old_bank;
  endtask

  // Takes a bank from its stage under traffic, then gives it back
  task automatic steal_bank(int stage, bit [3:0] new_owner);
    bit [47:0] map_saved;
    int        r;
    step_name = "steal bank";
    map_saved = map_image[0];
    r = pick_route(4 * stage + 4);
    if (r >= 0) focus_on_route(r, 8);
    write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_with_owner(map_saved, stage_bank[stage], new_owner)});
    cycles(80);
    write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_saved});
    cycles(60);
  endtask

  // Swaps the owners of two stages' banks in one write, then swaps them back
  task automatic swap_banks(int first, int second);
    bit [47:0] map_saved, swapped;
    step_name = "swap banks";
    map_saved = map_image[0];
    swapped   = map_with_owner(map_saved, stage_bank[first], 4'(second));
    swapped   = map_with_owner(swapped, stage_bank[second], 4'(first));
    write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, swapped});
    cycles(80);
    write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_saved});
    cycles(60);
  endtask

  // Banks move between stages under traffic: two migrations in which every
  // lookup stays right, then owners taken away and swapped
  task automatic run_mapchange();
    int     stage;
    longint table_errors;

    // Line rate on pipes 1 to 7, pipe 0 between configuration beats
    set_modes(MODE_LINE, 0);
    pipe_mode[0]    = MODE_RANDOM;
    pipe_percent[0] = 60;
    focus_percent   = 30;

    cycles(LATENCY + 1);
    table_errors = status_seen[TABLE_ERROR];
    stage = 1 + random_below(8);
    migrate_stage(stage, spare_bank[0]);
    migrate_stage(0, spare_bank[1]);
    cycles(LATENCY + 1);
    if (status_seen[TABLE_ERROR] != table_errors) fail("table errors while banks moved between owners of one stage");

    table_errors = status_seen[TABLE_ERROR];
    steal_bank(3, 4'd6);
    steal_bank(7, UNOWNED);
    steal_bank(1, 4'd0);
    swap_banks(2, 5);
    swap_banks(8, 9);
    if (status_seen[TABLE_ERROR] == table_errors) fail("no table error after banks changed owner under traffic");
    if (mixed_lookups == 0) fail("no lookup was in flight across a map change");

    focus_percent = 0;
    credit_check("after the map changes");

    // The model's move cases
    run_case_step("move", "", 1);
    run_case_step("move", "back", 0);
    run_case_step("move", "swap", 0);
  endtask

  // ==========================================================================
  // Run: reset
  // ==========================================================================

  task automatic repair_after_reset(bit [47:0] map_value, bit [12:0] root);
    entry_t repeated [$];
    step_name = "repair after reset";
    repeated  = dropped_writes;
    settle();
    foreach (repeated[i]) write_word(repeated[i].table_code, repeated[i].address, repeated[i].data);
    write_word(REGISTER_TABLE, ROOT_REGISTER, {115'd0, root});
    write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_value});
  endtask

  // Requests for the first cycle that the block takes after a reset
  task automatic first_cycle_requests(bit [9:0] word);
    step_name = "first cycle requests";
    if (pipe_mode[0] == MODE_FULL || pipe_mode[0] == MODE_LINE) bench_fault("pipe 0 cannot carry the beats after reset");
    while (now < leave_edge - 2) cycle();

    // The last ignored cycle, then the first taken one
    for (int p = 0; p < PIPES; p++) begin
      pipe_fifo[p].delete();
      forced_valid[p] = 1'b1;
      forced_slot[p]  = lookup_request(next_tag(), traffic_key());
    end
    cycle();
    for (int p = 0; p < PIPES; p++) begin
      forced_valid[p] = 1'b1;
      forced_slot[p]  = lookup_request(next_tag(), traffic_key());
    end
    if (result_known[0][word]) forced_slot[0] = read_request(next_tag(), RESULT_TABLE, {2'd0, word}, 1'b0);
    pipe_fifo[0].push_back(read_request(next_tag(), REGISTER_TABLE, MAP_REGISTER, 1'b0));
    pipe_fifo[0].push_back(read_request(next_tag(), REGISTER_TABLE, ROOT_REGISTER, 1'b0));
    pipe_fifo[0].push_back(write_request(next_tag(), RESULT_TABLE, {2'd0, word}, random64()));
    cycle();
    if (now != leave_edge) bench_fault("first request after reset not on the first accepted edge");
    flush();
    expect_status(0, REJECTED, "CFG_WRITE right after reset");
  endtask

  // The shortest reset from time zero, so from whatever state the block
  // powers up in, with junk on every pipe and requests in its first accepted cycle
  task automatic random_start();
    step_name       = "random start";
    reset_low_from  = 1;
    reset_low_until = 3;
    clear_edge      = 5;
    leave_edge      = 7;
    check_from      = clear_edge;
    set_modes(MODE_RANDOM, 50);
    junk_percent = 30;
    first_cycle_requests(10'd0);
    junk_percent = 0;
    drain();
  endtask

  // Resets in traffic, the shortest and a longer one, each checked for its
  // edges, its first accepted cycle, dropped writes and returned credits
  task automatic run_reset();
    int         r;
    bit [12:0]  index;
    bit [127:0] word;
    bit [47:0]  map_saved;
    bit [12:0]  root_saved;

    map_saved  = map_image[0];
    root_saved = root_image[0];
    write_word(RESULT_TABLE, {2'd0, spare_result_word(1)}, random_word());
    settle();

    // Pipe 5 at full load holds two writes in its queue
    r     = pick_route(8);
    index = 13'(route_index[r]);
    focus_on_route(r, 4);
    focus_percent = 30;
    side_traffic(MODE_RANDOM, 50);
    pipe_mode[5] = MODE_FULL;
    word = current_word(RESULT_TABLE, {2'd0, index[12:3]});
    word[16 * index[2:0] +: 16] = 16'(random32());
    write_word(RESULT_TABLE, {2'd0, index[12:3]}, word);
    write_word(RESULT_TABLE, {2'd0, spare_result_word(0)}, random_word());
    cycles(60);

    // A node write that is done and a result write still in flight, then
    // the shortest reset in mid-traffic: the SRAM keeps the first and never
    // takes the second
    pipe_mode[1] = MODE_FULL;
    write_word(NODE_TABLE, {4'(spare_bank[0]), 8'd9}, random_word());
    write_word(RESULT_TABLE, {2'd0, spare_result_word(1)}, random_word());
    cycles(10);
    start_reset(2);
    junk_percent = 20;
    first_cycle_requests(index[12:3]);
    junk_percent = 0;
    read_both(NODE_TABLE, {4'(spare_bank[0]), 8'd9});
    read_both(RESULT_TABLE, {2'd0, spare_result_word(1)});
    pipe_mode[1] = MODE_RANDOM;
    pipe_mode[5] = MODE_RANDOM;
    credit_check("after the first reset in traffic");

    // Tables back: pipe 5 still sees the old next hop until the dropped writes are repeated
    write_word(REGISTER_TABLE, ROOT_REGISTER, {115'd0, root_saved});
    write_word(REGISTER_TABLE, MAP_REGISTER, {80'd0, map_saved});
    if (result_image[5][index[12:3]] == result_image[0][index[12:3]])
      bench_fault("partition 5 was meant to keep the old word through the reset");
    cycles(80);
    repair_after_reset(map_saved, root_saved);
    cycles(80);

    // Longer reset at a random moment while writes stream and every pipe is loaded
    set_modes(MODE_LINE, 0);
    pipe_mode[0]    = MODE_RANDOM;
    pipe_percent[0] = 50;
    for (int i = 0; i < 6; i++) begin
      write_word(RESULT_TABLE, {2'd0, spare_result_word(i % 3)}, random_word());
      write_word(NODE_TABLE, {4'(spare_bank[1]), 8'(i)}, random_word());
    end
    cycles(random_below(30));
    start_reset(2 + random_below(4));
    first_cycle_requests(spare_result_word(0));
    repair_after_reset(map_saved, root_saved);
    cycles(60);

    // Shortest reset with every pipe at full load, pipe 0 yielding only to the beats after it
    set_modes(MODE_FULL, 0);
    pipe_mode[0]    = MODE_RANDOM;
    pipe_percent[0] = 100;
    cycles(50);
    start_reset(2);
    first_cycle_requests(spare_result_word(1));
    set_modes(MODE_RANDOM, 40);
    pipe_mode[0] = MODE_IDLE;
    repair_after_reset(map_saved, root_saved);
    cycles(80);
    focus_percent = 0;
    credit_check("after the last reset");
  endtask

  // ==========================================================================
  // Run: fullload
  // ==========================================================================

  // Every pipe at full load, then each of pipes 1 to 7 alone with writes
  task automatic run_fullload();
    longint     sent_before     [PIPES];
    longint     answered_before [PIPES];
    longint     answered;
    int         r;
    bit [12:0]  index;
    bit [127:0] word;

    // Every pipe at 100 % load, every lookup answered
    set_modes(MODE_IDLE, 0);
    drain();
    for (int p = 0; p < PIPES; p++) begin
      sent_before[p]     = lookups_sent[p];
      answered_before[p] = lookups_answered[p];
    end
    set_modes(MODE_FULL, 0);
    cycles(300);
    set_modes(MODE_IDLE, 0);
    drain();
    for (int p = 0; p < PIPES; p++) begin
      answered = lookups_answered[p] - answered_before[p];
      if (lookups_sent[p] - sent_before[p] != 300 || answered != 300)
        fail($sformatf("pipe %0d answered %0d of 300 lookups at full load", p, answered));
    end

    // One pipe at full load at a time: four writes queue, later ones are busy
    for (int p = 1; p < PIPES; p++) begin
      r     = pick_route(8);
      index = 13'(route_index[r]);
      focus_on_route(r, 4);
      focus_percent = 40;
      side_traffic(MODE_RANDOM, 30);
      settle();
      pipe_mode[p] = MODE_FULL;
      cycles(3);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        word = current_word(RESULT_TABLE, {2'd0, index[12:3]});
        word[16 * index[2:0] +: 16] = 16'(random32());
        write_word(RESULT_TABLE, {2'd0, index[12:3]}, word);
        cycles(8);
      end
      cycles(40);
      if (result_image[p][index[12:3]] == result_image[0][index[12:3]])
        bench_fault($sformatf("partition %0d was meant to hold the old word", p));
      write_expect(RESULT_TABLE, {2'd0, index[12:3]}, word, BUSY);
      cycles(30);
      write_expect(RESULT_TABLE, {2'd0, spare_result_word(0)}, random_word(), BUSY);
      cycles(20);

      // Idle slots again
      pipe_mode[p]  = MODE_LINE;
      pipe_phase[p] = random_below(7);
      settle();
      word[16 * index[2:0] +: 16] = 16'(random32());
      write_word(RESULT_TABLE, {2'd0, index[12:3]}, word);
      cycles(50);
    end
    focus_percent = 0;
    credit_check("after the full-load runs");
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Line rate on every pipe, next-hop rewrites streaming in pipe 0's spare slots
  task automatic run_workload();
    localparam int WARMUP  = 200;
    localparam int WINDOW  = 3000;
    longint     answered_before [PIPES];
    longint     refused_before, total, lowest, answered;
    real        window_us, total_rate, lowest_rate;
    bit [9:0]   last_words [$];
    bit [9:0]   word_address;
    bit [127:0] word;
    int         r;

    // At one write in 14 cycles no write may be refused, whatever the credit
    // return delay, so every CFG_WRITE here is expected to be taken
    set_modes(MODE_LINE, 0);
    writes_forced = 1'b1;
    for (int i = 0; i < WARMUP + WINDOW; i++) begin
      if (i == WARMUP) begin
        for (int p = 0; p < PIPES; p++) answered_before[p] = lookups_answered[p];
        refused_before = refused_writes;
      end
      if (pipe_fifo[0].size() == 0) begin
        r            = pick_route(8);
        word_address = 10'(route_index[r] >> 3);
        word         = current_word(RESULT_TABLE, {2'd0, word_address});
        word[16 * (route_index[r] % 8) +: 16] = 16'(random32());
        pipe_fifo[0].push_back(data_request(next_tag(), word[63:0]));
        pipe_fifo[0].push_back(write_request(next_tag(), RESULT_TABLE, {2'd0, word_address}, word[127:64]));
        last_words.push_back(word_address);
        if (last_words.size() > 4) void'(last_words.pop_front());
      end
      cycle();
    end

    // Counted over the window, each response at its own edge
    total  = 0;
    lowest = -1;
    for (int p = 0; p < PIPES; p++) begin
      answered = lookups_answered[p] - answered_before[p];
      total   += answered;
      if (lowest < 0 || answered < lowest) lowest = answered;
    end
    window_us   = WINDOW * period_ns / 1000.0;
    total_rate  = total / window_us;
    lowest_rate = lowest / window_us;
    $display("FIGURE lookup_mpps %0.1f", total_rate);
    $display("FIGURE min_pipe_mpps %0.1f", lowest_rate);
    $display("FIGURE refused_writes %0d", refused_writes - refused_before);
    $display("FIGURE cycles %0d", WINDOW);
    if (refused_writes != refused_before) fail("writes refused at line rate");

    set_modes(MODE_IDLE, 0);
    pipe_fifo[0].delete();
    writes_forced = 1'b0;
    drain();
    settle();
    foreach (last_words[i]) read_both(RESULT_TABLE, {2'd0, last_words[i]});
  endtask

  // ==========================================================================
  // Run: banks
  // ==========================================================================

  // Every stage on every bank: the table is loaded twelve times with stage s
  // in bank (s + k) mod 12, and each time a node of every stage gets a bad
  // parity bit and its old word back, under lookups on all pipes.
  task automatic run_banks();
    int     r, pointer, flipped;
    bit [63:0] node;
    step_name = "banks";
    make_routes(60);

    for (int k = 0; k < BANKS; k++) begin
      side_traffic(MODE_IDLE, 0);
      drain();
      start_reset(2);
      wait_reset_done();
      for (int s = 0; s < STAGES; s++) stage_bank[s] = (s + k) % BANKS;
      spare_bank[0] = (STAGES + k) % BANKS;
      spare_bank[1] = (STAGES + 1 + k) % BANKS;
      build_table(stage_bank);
      cross_mode = CROSS_NONE;
      set_modes(MODE_RANDOM, 20);
      pipe_mode[0] = MODE_IDLE;
      load_built_table();
      settle();
      cycles(LATENCY);
      index_routes();
      cross_mode = CROSS_INDEX;

      set_modes(MODE_RANDOM, 70);
      pipe_mode[0]    = MODE_RANDOM;
      pipe_percent[0] = 40;
      focus_percent   = 60;
      for (int s = 0; s < STAGES; s++) begin
        r = pick_route(4 * s);
        if (r < 0) continue;
        pointer = path_pointer(route_key[r], s);
        node    = current_node(13'(pointer));
        flipped = random_below(64);
        node[flipped] = ~node[flipped];
        focus_on_route(r, 6);
        hold_node(pointer, node, 24);
      end
      focus_percent = 0;
      cycles(30);
    end
  endtask

  // ==========================================================================
  // Finish
  // ==========================================================================

  task automatic finish_run();
    int left;
    set_modes(MODE_IDLE, 0);
    drain();

    // Idle tail, in which every clock gate but the queue's must close
    step_name = "quiet";
    cycles(QUIET_TAIL);
    left = 0;
    for (int p = 0; p < PIPES; p++) for (int i = 0; i < RING; i++) if (slot_taken[p][i]) left++;
    if (left > 0) fail($sformatf("%0d responses never checked", left));

    $display("RESULT run %s seed %0d: %0d edges, %0d responses checked, %0d walks cross-checked, %0d errors",
             test_name, seed, now, checked, cross_checked, errors);
    $display("RESULT status OK %0d MISS %0d PARITY_ERROR %0d TABLE_ERROR %0d BUSY %0d REJECTED %0d",
             status_seen[OK], status_seen[MISS], status_seen[PARITY_ERROR], status_seen[TABLE_ERROR],
             status_seen[BUSY], status_seen[REJECTED]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    int unsigned watchdog_cycles;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 0.01) begin
      $display("ERROR period %f ns is too short to simulate", period_ns);
      $display("BENCH FAIL");
      $error("period");
      $finish;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    clear_images();
    clear_routes();
    for (int p = 0; p < PIPES; p++) begin
      map_history_clear(p, 0, MAP_RESET);
      retired_low[p]      = 0;
      retired_high[p]     = 0;
      last_status[p]      = OK;
      lookups_answered[p] = 0;
      lookups_sent[p]     = 0;
      pipe_mode[p]        = MODE_IDLE;
      forced_valid[p]     = 1'b0;
      pipe_phase[p]       = 0;
      pipe_percent[p]     = 0;
      for (int i = 0; i < RING; i++) begin
        slot_taken[p][i] = 1'b0;
        slot_edge[p][i]  = -1000;
      end
    end
    foreach (status_seen[i]) status_seen[i] = 0;

    // Watchdog
    case (test_name)
      "basic":    watchdog_cycles = 60000;
      default:    watchdog_cycles = 40000;
    endcase
    fork
      begin
        /* verilator lint_off ZERODLY */
        #(period_ns * watchdog_cycles * 1.0ns);
        /* verilator lint_on ZERODLY */
        $display("ERROR watchdog: run %s still going after %0d cycles, in step %s", test_name, watchdog_cycles, step_name);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none

    // Start and table
    if (test_name == "reset") random_start();
    else                      begin_run(3);
    case (test_name)
      "review":    build_and_load(160, 0);
      "mapchange": build_and_load(200, -1);
      "reset":     build_and_load(150, -1);
      "fullload":  build_and_load(150, -1);
      "workload":  build_and_load(300, -1);
      default:     ;
    endcase

    case (test_name)
      "basic":     run_basic();
      "review":    run_review();
      "mapchange": run_mapchange();
      "reset":     run_reset();
      "fullload":  run_fullload();
      "workload":  run_workload();
      "banks":     run_banks();
      default:     fail({"unknown run ", test_name});
    endcase
    finish_run();
  end

  // Clock from the period given on the command line
  initial begin
    /* verilator lint_off ZERODLY */
    forever begin
      #(period_ns * 0.5ns);
      clk = ~clk;
    end
    /* verilator lint_on ZERODLY */
  end

endmodule
