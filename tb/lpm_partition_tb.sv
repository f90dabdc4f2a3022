// ============================================================================
// lpm_partition_tb.sv  Partition bench: late pin arrival, table read-back
// ============================================================================

module lpm_partition_tb;

  timeunit      1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  // Every input changes at the latest arrival that the partition's port
  // budget allows, 400 ps after the rising edge. At 720 ps this is after the
  // falling edge, so a register that samples on the wrong edge of the clock
  // takes the previous cycle's value.
  localparam real    INPUT_ARRIVAL_NS = 0.400;
  localparam int     LATENCY          = 34;
  localparam int     ENTRIES          = 4;
  localparam int     ROUNDS           = 4;
  localparam int     STAGES           = 10;
  localparam int     BANKS            = 12;
  localparam int     QUIET_TAIL       = 72;
  localparam int     SCAN_CHAINS      = 22;
  localparam int     WATCHDOG_CYCLES  = 20000;
  localparam int     ERROR_PRINTS     = 40;

  // Request and response fields
  localparam bit [2:0]  TYPE_CFG_READ  = 3'd3;
  localparam bit [3:0]  STATUS_OK      = 4'd0;
  localparam bit [1:0]  TABLE_NODE     = 2'd0;
  localparam bit [1:0]  TABLE_RESULT   = 2'd1;
  localparam bit [1:0]  TABLE_REGISTER = 2'd2;

  // Reset values of the registers
  localparam bit [63:0] MAP_RESET      = 64'h0000_ffff_ffff_ffff;
  localparam bit [63:0] ROOT_RESET     = 64'd0;

  // ==========================================================================
  // Clock, reset and design
  // ==========================================================================

  real                   period_ns   = 0.72;
  bit                    clk         = 1'b0;
  bit                    rst_n       = 1'b0;
  bit  [95:0]            req         = '0;
  bit                    cfg_valid   = 1'b0;
  bit  [1:0]             cfg_table   = '0;
  bit  [11:0]            cfg_address = '0;
  bit  [127:0]           cfg_data    = '0;
  wire [95:0]            rsp;
  wire                   cfg_done;
  wire [SCAN_CHAINS-1:0] scan_out;

  lpm_partition dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         (req),
    .rsp         (rsp),
    .cfg_valid   (cfg_valid),
    .cfg_table   (cfg_table),
    .cfg_address (cfg_address),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int unsigned seed        = 1;
  longint      now         = 0;   // last rising edge
  int          errors      = 0;
  int          checked     = 0;
  int          writes      = 0;
  int          credits     = ENTRIES;
  bit          rsp_checked = 1'b0;
  bit [13:0]   tag_counter = '0;

  // Expected responses by tag
  longint      expect_edge [bit [13:0]];
  bit [95:0]   expect_rsp  [bit [13:0]];

  // Table image, {table, address} to word
  bit [127:0]  image [bit [13:0]];

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_PRINTS) $display("ERROR %0.3f ns, edge %0d: %s", $realtime, now, text);
  endfunction

  // ==========================================================================
  // One cycle
  // ==========================================================================

  // Outputs of edge now are read at the input arrival time, and the inputs
  // for edge now + 1 are set in the same step.
  function automatic void check_outputs();
    bit [13:0] tag;

    if (cfg_done) credits++;
    if (credits > ENTRIES) fail($sformatf("cfg_done returned credit %0d of %0d", credits, ENTRIES));

    if (!rsp_checked) return;
    if (!rsp[95]) begin
      if (rsp != '0) fail($sformatf("idle response not zero: %h", rsp));
      return;
    end

    tag = rsp[91:78];
    if (!expect_edge.exists(tag)) begin
      fail($sformatf("response with tag %0d, which no request carries", tag));
      return;
    end
    if (expect_edge[tag] != now) fail($sformatf("tag %0d answered at edge %0d, expected at %0d", tag, now, expect_edge[tag]));
    if (rsp != expect_rsp[tag])  fail($sformatf("tag %0d answered %h, expected %h", tag, rsp, expect_rsp[tag]));
    expect_edge.delete(tag);
    expect_rsp.delete(tag);
    checked++;
  endfunction

  task automatic step();
    @(posedge clk);
    now++;
    #(INPUT_ARRIVAL_NS * 1.0ns);
    check_outputs();

    // Idle inputs carry random values, so a word taken one cycle early differs.
    req         = '0;
    cfg_valid   = 1'b0;
    cfg_table   = 2'($urandom);
    cfg_address = 12'($urandom);
    cfg_data    = {$urandom, $urandom, $urandom, $urandom};
  endtask

  // ==========================================================================
  // Configuration writes and reads
  // ==========================================================================

  function automatic bit [13:0] image_key(bit [1:0] table_code, bit [11:0] address);
    return {table_code, address};
  endfunction

  // Broadcast write, sent once a queue entry is free
  task automatic write_word(bit [1:0] table_code, bit [11:0] address, bit [127:0] word);
    while (credits == 0) step();
    cfg_valid   = 1'b1;
    cfg_table   = table_code;
    cfg_address = address;
    cfg_data    = word;
    credits--;
    writes++;
    image[image_key(table_code, address)] = word;
    step();
  endtask

  // Partition request of a CFG_READ with verdict OK
  task automatic read_word(bit [1:0] table_code, bit [11:0] address, bit half);
    bit [127:0] word;
    bit [63:0]  data;

    word = image.exists(image_key(table_code, address)) ? image[image_key(table_code, address)] : '0;
    data = half ? word[127:64] : word[63:0];
    if (table_code == TABLE_REGISTER) begin
      data = half ? 64'd0 : (address == 12'd0) ? {16'd0, word[47:0]} : {51'd0, word[12:0]};
    end

    req                     = '0;
    req[95]                 = 1'b1;
    req[94:92]              = TYPE_CFG_READ;
    req[91:78]              = tag_counter;
    req[77:76]              = table_code;
    req[75:64]              = address;
    req[63:60]              = STATUS_OK;
    req[0]                  = half;
    expect_edge[tag_counter] = now + 1 + LATENCY;
    expect_rsp[tag_counter]  = {1'b1, TYPE_CFG_READ, tag_counter, STATUS_OK, 10'd0, data};
    tag_counter++;
    step();
  endtask

  task automatic wait_credits();
    int cycles = 0;
    while (credits < ENTRIES && cycles < 200) begin
      step();
      cycles++;
    end
    if (credits < ENTRIES) fail($sformatf("%0d queue entries never retired", ENTRIES - credits));
  endtask

  task automatic wait_responses();
    int cycles = 0;
    while (expect_edge.num() > 0 && cycles < LATENCY + 8) begin
      step();
      cycles++;
    end
    if (expect_edge.num() > 0) fail($sformatf("%0d reads never answered", expect_edge.num()));
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  // Each round writes every node bank, every result macro and the root
  // pointer, 17 words, so that over four rounds each target is written from
  // each of the four queue entries. The whole round is then read back.
  bit [1:0]  target_table   [$];
  bit [11:0] target_address [$];

  task automatic run_round(int round);
    target_table.delete();
    target_address.delete();
    for (int bank = 0; bank < 12; bank++) begin
      target_table.push_back(TABLE_NODE);
      target_address.push_back({4'(bank), 8'($urandom)});
    end
    for (int macro = 0; macro < 4; macro++) begin
      target_table.push_back(TABLE_RESULT);
      target_address.push_back({2'd0, 2'(macro), 8'($urandom)});
    end
    target_table.push_back(TABLE_REGISTER);
    target_address.push_back(12'd1);

    // Writes, with idle slots for the tokens
    foreach (target_table[i]) begin
      write_word(target_table[i], target_address[i], {$urandom, $urandom, $urandom, $urandom});
      repeat ($urandom_range(2)) step();
    end
    wait_credits();

    // Read-back of both halves, and the map at its reset value
    foreach (target_table[i]) begin
      read_word(target_table[i], target_address[i], 1'b0);
      if (target_table[i] != TABLE_REGISTER) read_word(target_table[i], target_address[i], 1'b1);
    end
    read_word(TABLE_REGISTER, 12'd0, 1'b0);
    wait_responses();
    $display("RESULT round %0d: %0d writes, %0d reads checked, %0d errors", round, writes, checked, errors);
  endtask

  // Stage-to-bank map that gives each stage one bank, in random order, and
  // leaves two banks unowned, so that reads and tokens meet every stage.
  function automatic bit [127:0] owned_map();
    int         order [BANKS];
    int         pick, hold;
    bit [127:0] word;
    for (int b = 0; b < BANKS; b++) order[b] = b;
    for (int b = BANKS - 1; b > 0; b--) begin
      pick        = $urandom_range(b);
      hold        = order[b];
      order[b]    = order[pick];
      order[pick] = hold;
    end
    word = '0;
    for (int b = 0; b < BANKS; b++) word[4*b +: 4] = 4'hf;
    for (int s = 0; s < STAGES; s++) word[4*order[s] +: 4] = 4'(s);
    return word;
  endfunction

  task automatic run();
    image[image_key(TABLE_REGISTER, 12'd0)] = {64'd0, MAP_RESET};
    image[image_key(TABLE_REGISTER, 12'd1)] = {64'd0, ROOT_RESET};

    // Reset, then eight quiet cycles
    rst_n = 1'b0;
    repeat (6) step();
    rst_n = 1'b1;
    repeat (8) step();
    rsp_checked = 1'b1;

    read_word(TABLE_REGISTER, 12'd0, 1'b0);
    read_word(TABLE_REGISTER, 12'd1, 1'b0);
    wait_responses();

    // Rounds under the reset map, where stage 0 serves every bank, then
    // under a map that gives every stage a bank
    for (int round = 0; round < ROUNDS; round++) run_round(round);
    write_word(TABLE_REGISTER, 12'd0, owned_map());
    wait_credits();
    for (int round = ROUNDS; round < 2 * ROUNDS; round++) run_round(round);

    // Idle tail, in which every clock gate but the queue's must close
    repeat (LATENCY + 4 + QUIET_TAIL) step();
    if (expect_edge.num() > 0) fail($sformatf("%0d responses never checked", expect_edge.num()));
    $display("RESULT seed %0d: %0d edges, %0d writes, %0d reads checked, %0d errors", seed, now, writes, checked, errors);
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
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    if (period_ns <= INPUT_ARRIVAL_NS) begin
      $display("ERROR period %f ns leaves no room for the input arrival", period_ns);
      $display("BENCH FAIL");
      $error("period");
      $finish;
    end
    void'($urandom(seed));

    // Watchdog
    fork
      begin
        /* verilator lint_off ZERODLY */
        #(period_ns * WATCHDOG_CYCLES * 1.0ns);
        /* verilator lint_on ZERODLY */
        $display("ERROR watchdog: still going after %0d cycles", WATCHDOG_CYCLES);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none

    run();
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
