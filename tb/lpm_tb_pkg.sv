// ============================================================================
// lpm_tb_pkg.sv  Testbench formats, table images, walk and routes
// ============================================================================

package lpm_tb_pkg;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int PIPES         = 8;
  localparam int SCAN_CHAINS   = PIPES * 22 + 12;
  localparam int LATENCY       = 37;
  localparam int STAGES        = 10;
  localparam int BANKS         = 12;
  localparam int ROWS          = 256;
  localparam int NODE_WORDS    = BANKS * ROWS;
  localparam int RESULT_WORDS  = 1024;
  localparam int QUEUE_DEPTH   = 4;

  // ==========================================================================
  // Request types, status codes and tables
  // ==========================================================================

  localparam bit [2:0] LOOKUP         = 3'd0;
  localparam bit [2:0] CFG_DATA       = 3'd1;
  localparam bit [2:0] CFG_WRITE      = 3'd2;
  localparam bit [2:0] CFG_READ       = 3'd3;

  localparam bit [3:0] OK             = 4'd0;
  localparam bit [3:0] MISS           = 4'd1;
  localparam bit [3:0] PARITY_ERROR   = 4'd2;
  localparam bit [3:0] TABLE_ERROR    = 4'd3;
  localparam bit [3:0] BUSY           = 4'd4;
  localparam bit [3:0] REJECTED       = 4'd5;

  localparam bit [1:0] NODE_TABLE     = 2'd0;
  localparam bit [1:0] RESULT_TABLE   = 2'd1;
  localparam bit [1:0] REGISTER_TABLE = 2'd2;
  localparam bit [1:0] MISSING_TABLE  = 2'd3;

  localparam bit [11:0] MAP_REGISTER  = 12'd0;
  localparam bit [11:0] ROOT_REGISTER = 12'd1;
  localparam bit [47:0] MAP_RESET     = 48'hFFFF_FFFF_FFFF;
  localparam bit [3:0]  UNOWNED       = 4'hF;

  function automatic string status_name(bit [3:0] status);
    case (status)
      OK:           return "OK";
      MISS:         return "MISS";
      PARITY_ERROR: return "PARITY_ERROR";
      TABLE_ERROR:  return "TABLE_ERROR";
      BUSY:         return "BUSY";
      REJECTED:     return "REJECTED";
      default:      return $sformatf("STATUS_%0d", status);
    endcase
  endfunction

  function automatic string type_name(bit [2:0] kind);
    case (kind)
      LOOKUP:    return "LOOKUP";
      CFG_DATA:  return "CFG_DATA";
      CFG_WRITE: return "CFG_WRITE";
      CFG_READ:  return "CFG_READ";
      default:   return $sformatf("TYPE_%0d", kind);
    endcase
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // The bench keeps its own generator, so that both simulators and every
  // netlist run see the same stimulus for one seed.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'd0, seed} * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 64'd1;
    repeat (4) void'(random32());
  endfunction

  function automatic bit [31:0] random32();
    bit [63:0] product;
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    product = random_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  // Calls in separate statements, since argument order differs between simulators
  function automatic bit [63:0] random64();
    bit [31:0] high;
    high = random32();
    return {high, random32()};
  endfunction

  function automatic bit [95:0] random96();
    bit [63:0] high;
    high = random64();
    return {high, random32()};
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  function automatic bit random_chance(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // ==========================================================================
  // Requests and responses
  // ==========================================================================

  function automatic bit [95:0] lookup_request(bit [13:0] tag, bit [39:0] key);
    bit [95:0] request;
    request        = random96();
    request[95:92] = {1'b1, LOOKUP};
    request[91:78] = tag;
    request[39:0]  = key;
    return request;
  endfunction

  function automatic bit [95:0] data_request(bit [13:0] tag, bit [63:0] low_half);
    bit [95:0] request;
    request        = random96();
    request[95:92] = {1'b1, CFG_DATA};
    request[91:78] = tag;
    request[63:0]  = low_half;
    return request;
  endfunction

  function automatic bit [95:0] write_request(bit [13:0] tag, bit [1:0] table_code,
                                              bit [11:0] address, bit [63:0] high_half);
    return {1'b1, CFG_WRITE, tag, table_code, address, high_half};
  endfunction

  function automatic bit [95:0] read_request(bit [13:0] tag, bit [1:0] table_code,
                                             bit [11:0] address, bit half);
    bit [95:0] request;
    request        = random96();
    request[95:92] = {1'b1, CFG_READ};
    request[91:78] = tag;
    request[77:76] = table_code;
    request[75:64] = address;
    request[0]     = half;
    return request;
  endfunction

  function automatic bit [95:0] unused_request(bit [13:0] tag, bit [2:0] kind);
    bit [95:0] request;
    request        = random96();
    request[95:92] = {1'b1, kind};
    request[91:78] = tag;
    return request;
  endfunction

  function automatic bit [95:0] response_word(bit [2:0] kind, bit [13:0] tag, bit [3:0] status,
                                              bit [63:0] data);
    return {1'b1, kind, tag, status, 10'd0, data};
  endfunction

  function automatic string request_text(bit [95:0] request);
    if (!request[95]) return "idle";
    case (request[94:92])
      LOOKUP:    return $sformatf("LOOKUP tag %04h key %010h", request[91:78], request[39:0]);
      CFG_DATA:  return $sformatf("CFG_DATA tag %04h low %016h", request[91:78], request[63:0]);
      CFG_WRITE: return $sformatf("CFG_WRITE tag %04h table %0d address %03h high %016h",
                                  request[91:78], request[77:76], request[75:64], request[63:0]);
      CFG_READ:  return $sformatf("CFG_READ tag %04h table %0d address %03h half %0d",
                                  request[91:78], request[77:76], request[75:64], request[0]);
      default:   return $sformatf("%s tag %04h", type_name(request[94:92]), request[91:78]);
    endcase
  endfunction

  function automatic string response_text(logic [95:0] response);
    if (^response === 1'bx) return $sformatf("%024h (unknown bits)", response);
    if (response == 0) return "zero";
    return $sformatf("valid %0d %s tag %04h %s reserved %03h data %016h", response[95],
                     type_name(response[94:92]), response[91:78], status_name(response[77:74]),
                     response[73:64], response[63:0]);
  endfunction

  // ==========================================================================
  // Addresses and nodes
  // ==========================================================================

  function automatic bit address_exists(bit [1:0] table_code, bit [11:0] address);
    case (table_code)
      NODE_TABLE:     return int'(address[11:8]) < BANKS;
      RESULT_TABLE:   return address[11:10] == 2'd0;
      REGISTER_TABLE: return address == MAP_REGISTER || address == ROOT_REGISTER;
      default:        return 1'b0;
    endcase
  endfunction

  function automatic int popcount16(bit [15:0] value);
    int count = 0;
    for (int i = 0; i < 16; i++) count += value[i];
    return count;
  endfunction

  // Odd parity over all 64 bits
  function automatic bit [63:0] node_word(bit [14:0] internal, bit [15:0] external,
                                          bit [12:0] child_base, bit [12:0] result_base,
                                          bit [5:0] reserved);
    bit [63:0] node;
    node = {1'b0, reserved, result_base, child_base, external, internal};
    node[63] = ~(^node[62:0]);
    return node;
  endfunction

  function automatic bit [3:0] map_owner(bit [47:0] map_value, bit [3:0] bank);
    return (int'(bank) < BANKS) ? map_value[4*bank +: 4] : UNOWNED;
  endfunction

  function automatic bit [47:0] map_with_owner(bit [47:0] map_value, int bank, bit [3:0] owner);
    map_value[4*bank +: 4] = owner;
    return map_value;
  endfunction

  function automatic int map_owned_stage(bit [47:0] map_value, bit [3:0] bank);
    bit [3:0] owner = map_owner(map_value, bank);
    return (int'(owner) < STAGES) ? int'(owner) : -1;
  endfunction

  // ==========================================================================
  // Partition table images
  // ==========================================================================

  // One copy per partition, since a partition takes each write when its own
  // token enters, which differs between pipes.
  bit [127:0] node_image   [PIPES][NODE_WORDS];
  bit         node_known   [PIPES][NODE_WORDS];
  bit [127:0] result_image [PIPES][RESULT_WORDS];
  bit         result_known [PIPES][RESULT_WORDS];
  bit [47:0]  map_image    [PIPES];
  bit [12:0]  root_image   [PIPES];

  function automatic void clear_images();
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < NODE_WORDS; i++) begin
        node_image[p][i] = '0;
        node_known[p][i] = 1'b0;
      end
      for (int i = 0; i < RESULT_WORDS; i++) begin
        result_image[p][i] = '0;
        result_known[p][i] = 1'b0;
      end
      map_image[p]  = MAP_RESET;
      root_image[p] = '0;
    end
  endfunction

  function automatic void image_write(int p, bit [1:0] table_code, bit [11:0] address,
                                      bit [127:0] data);
    case (table_code)
      NODE_TABLE: begin
        node_image[p][address] = data;
        node_known[p][address] = 1'b1;
      end
      RESULT_TABLE: begin
        result_image[p][address[9:0]] = data;
        result_known[p][address[9:0]] = 1'b1;
      end
      default: begin
        if (address == MAP_REGISTER) map_image[p]  = data[47:0];
        else                         root_image[p] = data[12:0];
      end
    endcase
  endfunction

  function automatic bit [127:0] image_word(int p, bit [1:0] table_code, bit [11:0] address,
                                            output bit known);
    known = 1'b1;
    case (table_code)
      NODE_TABLE: begin
        known = node_known[p][address];
        return node_image[p][address];
      end
      RESULT_TABLE: begin
        known = result_known[p][address[9:0]];
        return result_image[p][address[9:0]];
      end
      default: begin
        if (address == MAP_REGISTER) return {80'd0, map_image[p]};
        else                         return {115'd0, root_image[p]};
      end
    endcase
  endfunction

  function automatic void image_forget(int p, bit [1:0] table_code, bit [11:0] address);
    if (table_code == NODE_TABLE)   node_known[p][address] = 1'b0;
    if (table_code == RESULT_TABLE) result_known[p][address[9:0]] = 1'b0;
  endfunction

  // ==========================================================================
  // Walk
  // ==========================================================================

  // The walk is split in two: the path through the node contents, found when
  // the lookup's slot is captured, and the ownership checks, applied when the
  // response is due with the map that each stage saw.
  typedef struct packed {
    bit [3:0]  status;          // outcome if every ownership check passes
    bit [15:0] next_hop;
    bit [3:0]  stages;          // stages 0 to stages-1 check a bank
    bit [39:0] banks;           // bank checked by stage s at [4s+3:4s]
    bit [3:0]  unknown_stage;   // first stage that reads an unwritten word, 15 for none
    bit        result_unknown;  // the result word was never written
    bit        best_valid;
    bit [12:0] best;
  } walk_t;

  function automatic walk_t walk(int p, bit [39:0] key);
    walk_t     trace;
    bit [12:0] pointer;
    bit [13:0] sum;
    bit [127:0] word;
    bit [63:0] node;
    bit [3:0]  nibble;
    bit [14:0] internal;
    bit [15:0] external;
    bit [3:0]  bank;
    int        bit_index;
    bit        ended;

    trace               = '0;
    trace.status        = MISS;
    trace.unknown_stage = 4'd15;
    pointer             = root_image[p];
    ended               = 1'b0;

    for (int s = 0; s < STAGES && !ended; s++) begin
      bank                 = pointer[12:9];
      trace.banks[4*s +: 4] = bank;
      trace.stages         = 4'(s + 1);

      // A missing bank fails its ownership check
      if (int'(bank) >= BANKS) break;

      word = node_image[p][{bank, pointer[8:1]}];
      node = pointer[0] ? word[127:64] : word[63:0];
      if (!node_known[p][{bank, pointer[8:1]}] && trace.unknown_stage == 15) trace.unknown_stage = 4'(s);
      nibble   = key[39-4*s -: 4];
      internal = node[14:0];
      external = node[30:15];

      // Parity
      if (^node != 1'b1) begin
        trace.status = PARITY_ERROR;
        ended = 1'b1;
        break;
      end

      // Internal match, longest first
      for (int length = 3; length >= 0; length--) begin
        bit_index = (1 << length) - 1 + (int'(nibble) >> (4 - length));
        if (internal[bit_index]) begin
          sum = {1'b0, node[56:44]} + 14'(popcount16({1'b0, internal & ((15'd1 << bit_index) - 15'd1)}));
          if (sum[13]) begin
            trace.status = TABLE_ERROR;
            ended = 1'b1;
          end
          trace.best       = sum[12:0];
          trace.best_valid = 1'b1;
          break;
        end
      end
      if (ended) break;

      // External bit
      if (!external[nibble]) begin
        ended = 1'b1;
        break;
      end
      sum = {1'b0, node[43:31]} + 14'(popcount16(external & ((16'd1 << nibble) - 16'd1)));
      if (sum[13]) begin
        trace.status = TABLE_ERROR;
        ended = 1'b1;
        break;
      end

      // Full 40-bit match in stage 9
      if (s == STAGES - 1) begin
        trace.best       = sum[12:0];
        trace.best_valid = 1'b1;
        ended = 1'b1;
        break;
      end
      pointer = sum[12:0];
    end

    // Result read
    if (trace.status == MISS && trace.best_valid) begin
      trace.status         = OK;
      trace.next_hop       = result_image[p][trace.best[12:3]][16*trace.best[2:0] +: 16];
      trace.result_unknown = !result_known[p][trace.best[12:3]];
    end
    return trace;
  endfunction

  // Outcome of a traced walk with the map of each stage's access cycle
  function automatic bit [19:0] walk_outcome(walk_t trace, bit [STAGES*48-1:0] stage_maps,
                                             output bit unknown);
    unknown = 1'b0;
    for (int s = 0; s < trace.stages; s++) begin
      if (map_owner(stage_maps[48*s +: 48], trace.banks[4*s +: 4]) != 4'(s)) return {TABLE_ERROR, 16'd0};
      if (int'(trace.unknown_stage) == s) begin
        unknown = 1'b1;
        return {TABLE_ERROR, 16'd0};
      end
    end
    if (trace.status == OK && trace.result_unknown) unknown = 1'b1;
    return {trace.status, (trace.status == OK) ? trace.next_hop : 16'd0};
  endfunction

  // ==========================================================================
  // Route list
  // ==========================================================================

  int         route_count = 0;
  bit [39:0]  route_key      [$];
  int         route_length   [$];   // key bits, the VRF's 8 included
  bit [15:0]  route_next_hop [$];
  int         route_number   [bit [45:0]];
  int         route_lengths  [$];   // lengths in use, longest first

  function automatic bit [39:0] key_mask(int length);
    return (length == 0) ? 40'd0 : ~((40'd1 << (40 - length)) - 40'd1);
  endfunction

  function automatic void clear_routes();
    route_count = 0;
    route_key.delete();
    route_length.delete();
    route_next_hop.delete();
    route_number.delete();
    route_lengths.delete();
  endfunction

  function automatic bit add_key_route(bit [39:0] key, int length, bit [15:0] next_hop);
    bit [45:0] identity;
    key      = key & key_mask(length);
    identity = {6'(length), key};
    if (route_number.exists(identity)) return 1'b0;
    route_number[identity] = route_count;
    route_key.push_back(key);
    route_length.push_back(length);
    route_next_hop.push_back(next_hop);
    route_count++;

    // Length list kept sorted, longest first
    foreach (route_lengths[i]) if (route_lengths[i] == length) return 1'b1;
    route_lengths.push_back(length);
    route_lengths.rsort();
    return 1'b1;
  endfunction

  function automatic bit add_route(bit [7:0] vrf, bit [31:0] prefix, int length, bit [15:0] next_hop);
    return add_key_route({vrf, prefix}, 8 + length, next_hop);
  endfunction

  // The route stays numbered but no longer matches
  function automatic void remove_route(int r);
    route_number.delete({6'(route_length[r]), route_key[r]});
  endfunction

  // Longest match over the route list, trying each length in use from the longest
  function automatic int longest_match(bit [39:0] key);
    bit [45:0] identity;
    foreach (route_lengths[i]) begin
      identity = {6'(route_lengths[i]), key & key_mask(route_lengths[i])};
      if (route_number.exists(identity)) return route_number[identity];
    end
    return -1;
  endfunction

  // Key inside route r, with random bits below its length
  function automatic bit [39:0] key_in_route(int r);
    return route_key[r] | (40'(random64()) & ~key_mask(route_length[r]));
  endfunction

  // ==========================================================================
  // Bench table builder
  // ==========================================================================

  // Builds a tree bitmap from the route list, with stage s in bank
  // stage_bank[s]. Each stage's nodes start at a random row, and result
  // blocks go to the four macros in turn from random rows, so that every
  // address bit is used. Result word 0 and words 990 to 1023 stay free for
  // the directed runs.
  localparam int SCRATCH_LOW  = 1;
  localparam int SCRATCH_HIGH = 990;

  bit [1:0]   load_table   [$];
  bit [11:0]  load_address [$];
  bit [127:0] load_data    [$];
  bit [12:0]  built_root;
  bit [47:0]  built_map;

  function automatic void build_table(int stage_bank [STAGES]);
    bit         present       [bit [43:0]];
    bit [127:0] node_words    [bit [11:0]];
    bit [127:0] result_words  [bit [9:0]];
    bit [39:0]  level_path    [$];
    bit [12:0]  level_pointer [$];
    bit [39:0]  next_path     [$];
    bit [12:0]  next_pointer  [$];
    int         cursor        [STAGES];
    int         nodes         [STAGES];
    int         macro_cursor  [4];
    int         macro_limit   [4];
    int         turn;
    bit [39:0]  path, child, key, prefix;
    bit [12:0]  pointer;
    bit [14:0]  internal;
    bit [15:0]  external;
    bit [12:0]  child_base, result_base;
    bit [63:0]  node;
    int         length, deepest, r, count, spare;
    int         hops          [$];

    load_table.delete();
    load_address.delete();
    load_data.delete();

    // Nodes on every route's path, counted by stage
    for (int s = 0; s < STAGES; s++) nodes[s] = 0;
    for (int i = 0; i < route_count; i++) begin
      length  = route_length[i];
      deepest = (length / 4 > STAGES - 1) ? STAGES - 1 : length / 4;
      for (int s = 0; s <= deepest; s++) begin
        prefix = route_key[i] & key_mask(4 * s);
        if (!present.exists({4'(s), prefix})) nodes[s]++;
        present[{4'(s), prefix}] = 1'b1;
      end
    end
    if (nodes[0] == 0) nodes[0] = 1;

    // Node space of each stage from a random row of its bank
    built_map = MAP_RESET;
    for (int s = 0; s < STAGES; s++) begin
      if (nodes[s] > 2 * ROWS) $fatal(1, "bench table: stage %0d needs more than one bank", s);
      built_map = map_with_owner(built_map, stage_bank[s], 4'(s));
      cursor[s] = stage_bank[s] * 2 * ROWS + int'(random_below(2 * ROWS - nodes[s] + 1));
    end
    built_root = 13'(cursor[0]);
    cursor[0]++;

    // Result space of each macro from a random row
    for (int m = 0; m < 4; m++) begin
      macro_limit[m]  = (m == 3) ? 8 * SCRATCH_HIGH : 8 * ROWS * (m + 1);
      macro_cursor[m] = 8 * ROWS * m + 8 * int'(random_below(64));
    end
    macro_cursor[0] += 8 * SCRATCH_LOW;
    turn = 0;

    level_path.push_back(40'd0);
    level_pointer.push_back(built_root);

    // Breadth first, children of one node on consecutive pointers
    for (int s = 0; s < STAGES; s++) begin
      next_path.delete();
      next_pointer.delete();
      foreach (level_path[j]) begin
        path    = level_path[j];
        pointer = level_pointer[j];

        // Internal bitmap, results in bit order
        internal = '0;
        hops.delete();
        for (int stride_length = 0; stride_length < 4; stride_length++) begin
          for (int value = 0; value < (1 << stride_length); value++) begin
            key = path | (40'(value) << (40 - 4 * s - stride_length));
            if (route_number.exists({6'(4 * s + stride_length), key})) begin
              r = route_number[{6'(4 * s + stride_length), key}];
              internal[(1 << stride_length) - 1 + value] = 1'b1;
              hops.push_back(int'(route_next_hop[r]));
            end
          end
        end
        result_base = 13'(take_results(macro_cursor, macro_limit, turn, hops.size()));
        foreach (hops[k]) begin
          count = int'(result_base) + k;
          result_words[10'(count >> 3)][16 * (count % 8) +: 16] = 16'(hops[k]);
        end

        // External bitmap, children or full matches
        external = '0;
        hops.delete();
        for (int nibble = 0; nibble < 16; nibble++) begin
          child = path | (40'(nibble) << (36 - 4 * s));
          if (s == STAGES - 1) begin
            if (route_number.exists({6'd40, child})) begin
              external[nibble] = 1'b1;
              hops.push_back(int'(route_next_hop[route_number[{6'd40, child}]]));
            end
          end
          else if (present.exists({4'(s + 1), child})) begin
            external[nibble] = 1'b1;
            next_path.push_back(child);
            next_pointer.push_back(13'(cursor[s + 1]));
            cursor[s + 1]++;
          end
        end
        if (s == STAGES - 1) begin
          child_base = 13'(take_results(macro_cursor, macro_limit, turn, hops.size()));
          foreach (hops[k]) begin
            count = int'(child_base) + k;
            result_words[10'(count >> 3)][16 * (count % 8) +: 16] = 16'(hops[k]);
          end
        end
        else begin
          child_base = (next_pointer.size() > 0) ? next_pointer[next_pointer.size() - popcount16(external)] : 13'd0;
        end

        // Reserved bits are random, since lookups ignore them
        spare = random32();
        node  = node_word(internal, external, child_base, result_base, 6'(spare));
        node_words[pointer[12:1]][64 * pointer[0] +: 64] = node;
      end
      level_path    = next_path;
      level_pointer = next_pointer;
    end

    // Results, nodes, root, then the map, so that no lookup walks a half-built tree
    foreach (result_words[address]) begin
      load_table.push_back(RESULT_TABLE);
      load_address.push_back({2'd0, address});
      load_data.push_back(result_words[address]);
    end
    foreach (node_words[address]) begin
      load_table.push_back(NODE_TABLE);
      load_address.push_back(address);
      load_data.push_back(node_words[address]);
    end
    load_table.push_back(REGISTER_TABLE);
    load_address.push_back(ROOT_REGISTER);
    load_data.push_back({115'd0, built_root});
    load_table.push_back(REGISTER_TABLE);
    load_address.push_back(MAP_REGISTER);
    load_data.push_back({80'd0, built_map});
  endfunction

  // Block of results from the next macro in turn that has room
  function automatic int take_results(ref int macro_cursor [4], ref int macro_limit [4], ref int turn, input int count);
    int macro, base;
    if (count == 0) return 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      macro = (turn + attempt) % 4;
      if (macro_cursor[macro] + count <= macro_limit[macro]) begin
        base                = macro_cursor[macro];
        macro_cursor[macro] = base + count;
        turn                = (macro + 1) % 4;
        return base;
      end
    end
    $fatal(1, "bench table: result array full");
    return 0;
  endfunction

  // ==========================================================================
  // Bench route sets
  // ==========================================================================

  bit [7:0] route_vrfs [4];

  function automatic bit [31:0] ip_mask(int length);
    return (length == 0) ? 32'd0 : ~((32'd1 << (32 - length)) - 32'd1);
  endfunction

  // Every key length from 1 to 40 at least once: routes shorter than a VRF,
  // default routes, nested chains down to host routes, and random lengths
  // near the chains in four VRFs
  function automatic void make_routes(int target);
    bit [31:0] base, address;
    bit [39:0] key;
    bit [7:0]  vrf;
    int        length, tries, hop;

    clear_routes();
    for (int v = 0; v < 4; v++) route_vrfs[v] = 8'(16 * v + 1 + random_below(15));

    // Across VRFs
    for (int l = 1; l < 8; l++) begin
      key = 40'(random64());
      hop = random32();
      void'(add_key_route(key, l, 16'(hop)));
    end

    for (int v = 0; v < 4; v++) begin
      vrf = route_vrfs[v];

      // Default route in three of the four VRFs
      hop = random32();
      if (v != 3) void'(add_route(vrf, 32'd0, 0, 16'(hop)));

      // Nested chain down to a host route
      base = random32();
      for (int l = 4; l <= 32; l += 4 + random_below(3)) begin
        hop = random32();
        void'(add_route(vrf, base & ip_mask(l), l, 16'(hop)));
      end
      hop = random32();
      void'(add_route(vrf, base, 32, 16'(hop)));
    end

    // One route of each IPv4 length
    for (int l = 1; l <= 32; l++) begin
      vrf     = route_vrfs[random_below(4)];
      address = random32();
      hop     = random32();
      void'(add_route(vrf, address & ip_mask(l), l, 16'(hop)));
    end

    // Random routes near the chains, so that paths share nodes
    tries = 0;
    while (route_count < target && tries < 20 * target) begin
      tries++;
      vrf     = route_vrfs[random_below(4)];
      address = random32();
      if (random_chance(60)) address = {route_key[random_below(route_count)][31:16], address[15:0]};
      length  = random_chance(25) ? 32 : 1 + random_below(32);
      hop     = random32();
      void'(add_route(vrf, address & ip_mask(length), length, 16'(hop)));
    end
  endfunction

endpackage
