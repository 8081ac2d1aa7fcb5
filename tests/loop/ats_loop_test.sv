// =============================================================================
// ats_loop_test.sv
// Random test of both loop forms against the standard
// =============================================================================

`timescale 1ns / 1ps

module ats_loop_test;
  import ats_pkg::*;

  localparam int     FORMS         = 2;
  localparam int     STANDARD_FORM = 0;
  localparam int     PIPELINE      = 3;
  localparam int     HISTORY       = 8;
  localparam int     DRAIN         = 4;
  localparam int     EDGE_KINDS    = 14;
  localparam longint WINDOW        = longint'(CLAMP_AGE);
  localparam longint SWEEP_LAG     = 64'sd1 << 27;
  localparam longint SIGNED_RANGE  = 64'sd1 << 31;
  localparam longint TIME_MASK     = (64'sd1 << 32) - 1;

  // ---------------------------------------------------------------------------
  // Harnesses and memories
  // ---------------------------------------------------------------------------

  logic                   clk = 1'b0;
  logic                   reset = 1'b1;
  logic [TIME_BITS-1:0]   time_now = '0;
  logic                   lookup_update = 1'b0;
  logic                   lookup_scrub = 1'b0;
  logic [SHAPER_BITS-1:0] lookup_shaper = '0;
  logic [GROUP_BITS-1:0]  lookup_group = '0;
  logic [TIME_BITS-1:0]   lookup_arrival = '0;
  logic [TIME_BITS-1:0]   lookup_recovery = '0;
  logic [TIME_BITS-1:0]   lookup_fill = '0;
  logic [TIME_BITS-1:0]   lookup_residence = '0;

  logic [TIME_BITS-1:0]   bucket_mem [FORMS][NUM_SHAPERS];
  logic [TIME_BITS-1:0]   group_mem [FORMS][NUM_GROUPS];
  logic [TIME_BITS-1:0]   bucket_read_data [FORMS];
  logic [TIME_BITS-1:0]   group_read_data [FORMS];
  logic                   write_enable [FORMS];
  logic                   write_update [FORMS];
  logic                   write_pass [FORMS];
  logic [SHAPER_BITS-1:0] write_shaper [FORMS];
  logic [GROUP_BITS-1:0]  write_group [FORMS];
  logic [TIME_BITS-1:0]   write_bucket_time [FORMS];
  logic [TIME_BITS-1:0]   write_group_time [FORMS];

  always #0.625 clk = ~clk;

  for (genvar form = 0; form < FORMS; form++) begin : g_form
    ats_loop_harness #(
      .STANDARD (form == STANDARD_FORM)
    ) u_harness (
      .clk               (clk),
      .reset             (reset),
      .time_now          (time_now),
      .lookup_update     (lookup_update),
      .lookup_scrub      (lookup_scrub),
      .lookup_shaper     (lookup_shaper),
      .lookup_group      (lookup_group),
      .lookup_arrival    (lookup_arrival),
      .lookup_recovery   (lookup_recovery),
      .lookup_fill       (lookup_fill),
      .lookup_residence  (lookup_residence),
      .bucket_read_data  (bucket_read_data[form]),
      .group_read_data   (group_read_data[form]),
      .write_enable      (write_enable[form]),
      .write_update      (write_update[form]),
      .write_pass        (write_pass[form]),
      .write_shaper      (write_shaper[form]),
      .write_group       (write_group[form]),
      .write_bucket_time (write_bucket_time[form]),
      .write_group_time  (write_group_time[form])
    );

    // Read data is unknown after a cycle without a read, as in the macro
    // models, so that a stale word cannot pass unnoticed.
    always @(posedge clk) begin
      if (lookup_update || lookup_scrub) begin
        bucket_read_data[form] <= bucket_mem[form][lookup_shaper];
        group_read_data[form]  <= group_mem[form][lookup_group];
      end else begin
        bucket_read_data[form] <= 'x;
        group_read_data[form]  <= 'x;
      end
      if (write_enable[form] === 1'b1) begin
        bucket_mem[form][write_shaper[form]] <= write_bucket_time[form];
        group_mem[form][write_group[form]]   <= write_group_time[form];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  logic [63:0] random_state;

  function automatic longint next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return longint'(random_state >> 1);
  endfunction

  function automatic longint random_below(longint limit);
    return next_random() % limit;
  endfunction

  function automatic longint random_offset();
    return random_below(3) - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference state, in unwrapped nanoseconds
  // ---------------------------------------------------------------------------

  longint bucket_time [NUM_SHAPERS];
  longint group_time [NUM_GROUPS];
  int     shaper_group [NUM_SHAPERS];
  longint shaper_rate [NUM_SHAPERS];
  longint shaper_burst [NUM_SHAPERS];
  longint shaper_length [NUM_SHAPERS];
  longint shaper_residence [NUM_SHAPERS];
  longint last_issue [NUM_SHAPERS];

  int     pool_shaper [4];
  int     pool_group [3];
  int     shaper_count;
  int     group_count;
  longint now;
  longint now_next;
  longint cycle;

  logic   expected_valid [HISTORY];
  logic   expected_update [HISTORY];
  logic   expected_pass [HISTORY];
  longint expected_bucket [HISTORY];
  longint expected_group [HISTORY];
  longint expected_cycle [HISTORY];

  int     errors;
  int     checked;
  int     updates;
  int     passes;
  int     scrubs;
  int     clamps;
  int     wraps;
  int     forwards [4];
  int     edges [EDGE_KINDS];
  longint widest;

  string  edge_name [EDGE_KINDS] = '{
    "B+L = A", "B+L = G", "G = A", "ET = A+M", "ET = B+F", "B+max(L,F) = A",
    "B+max(L,F) = G", "G = A+M", "B+L = A+M", "D = 0", "B near clamp", "G near clamp",
    "ET = B+F with ET = A", "ET = B+F with ET = G"};

  // ---------------------------------------------------------------------------
  // Window and coverage
  // ---------------------------------------------------------------------------

  // Every difference that either form reads by its sign must lie in the
  // signed range, or the stimulus has left the operating window.
  task automatic window(input longint difference, input string what);
    longint magnitude;
    magnitude = difference < 0 ? -difference : difference;
    if (magnitude > widest) begin
      widest = magnitude;
    end
    if (difference >= SIGNED_RANGE || difference < -SIGNED_RANGE) begin
      errors++;
      $display("ERROR cycle %0d: %s = %0d leaves the signed range", cycle, what, difference);
    end
  endtask

  task automatic cover_edge(input int kind, input logic hit);
    if (hit) begin
      edges[kind]++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence set-up
  // ---------------------------------------------------------------------------

  function automatic longint pick_field(input longint top);
    case (random_below(5))
      0:       return 0;
      1:       return top;
      2:       return random_below(64);
      default: return random_below(top + 1);
    endcase
  endfunction

  function automatic longint recovery_of(input int shaper);
    longint length;
    length = shaper_length[shaper] >= 0 ? shaper_length[shaper] : pick_field((1 << 14) - 1);
    return (length * shaper_rate[shaper]) >> 10;
  endfunction

  function automatic longint fill_of(input int shaper);
    return (shaper_burst[shaper] * shaper_rate[shaper]) >> 10;
  endfunction

  function automatic longint stored_time(input longint reference, input longint ahead);
    case (random_below(5))
      0:       return reference - WINDOW + random_below(64);
      1:       return reference - WINDOW - random_below(SWEEP_LAG);
      2:       return reference + random_below(1 << 21) - (1 << 20);
      default: return reference + random_below(ahead);
    endcase
  endfunction

  task automatic start_sequence();
    int     shaper;
    int     group;
    longint fill;
    longint recovery;
    longint target;

    // Bases spread over many wraps, with a quarter placed just before one
    now_next = random_below(64'sd1 << 40);
    if (random_below(4) == 0) begin
      now_next = ((now_next >> 32) << 32) + (64'sd1 << 32) - random_below(1 << 12);
    end

    shaper_count = 1 + int'(random_below(4));
    group_count  = 1 + int'(random_below(3));
    for (int index = 0; index < group_count; index++) begin
      group = int'(random_below(NUM_GROUPS));
      pool_group[index] = group;
      group_time[group] = stored_time(now_next, 1 << 26);
    end

    // Neighbours share a memory word, so pairs are drawn on purpose
    for (int index = 0; index < shaper_count; index++) begin
      if (index > 0 && random_below(3) == 0) begin
        shaper = pool_shaper[index - 1] ^ 1;
      end else begin
        shaper = int'(random_below(NUM_SHAPERS));
      end
      pool_shaper[index]       = shaper;
      shaper_group[shaper]     = pool_group[random_below(group_count)];
      shaper_rate[shaper]      = pick_field((1 << 24) - 1);
      shaper_burst[shaper]     = pick_field((1 << 16) - 1);
      shaper_residence[shaper] = pick_field((1 << 16) - 1) << 10;
      // A length of -1 draws a new frame length for every descriptor
      shaper_length[shaper]    = random_below(2) == 0 ? pick_field((1 << 14) - 1) : -1;
      last_issue[shaper]       = -100;
      bucket_time[shaper]      = stored_time(now_next, (1 << 26) + (1 << 28));

      // Place the group time on an edge of this shaper's bucket now and
      // then, where a group time can lie
      fill     = fill_of(shaper);
      recovery = shaper_length[shaper] >= 0 ? recovery_of(shaper) : 0;
      case (random_below(6))
        0:       target = bucket_time[shaper] + fill + random_offset();
        1:       target = bucket_time[shaper] + recovery + random_offset();
        2:       target = bucket_time[shaper] + (fill > recovery ? fill : recovery) +
                          random_offset();
        default: target = now_next + (64'sd1 << 40);
      endcase
      if (target >= now_next - WINDOW && target < now_next + (1 << 26)) begin
        group_time[shaper_group[shaper]] = target;
      end
    end

    // A bucket time never runs more than M + L ahead of its own group's time
    for (int index = 0; index < shaper_count; index++) begin
      shaper   = pool_shaper[index];
      recovery = ((shaper_length[shaper] >= 0 ? shaper_length[shaper] : (1 << 14) - 1) *
                  shaper_rate[shaper]) >> 10;
      target   = group_time[shaper_group[shaper]] + shaper_residence[shaper] + recovery;
      if (bucket_time[shaper] > target) begin
        bucket_time[shaper] = target;
      end
    end

    for (int form = 0; form < FORMS; form++) begin
      for (int index = 0; index < shaper_count; index++) begin
        bucket_mem[form][pool_shaper[index]] = bucket_time[pool_shaper[index]];
      end
      for (int index = 0; index < group_count; index++) begin
        group_mem[form][pool_group[index]] = group_time[pool_group[index]];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // One cycle of stimulus and its expected result
  // ---------------------------------------------------------------------------

  task automatic issue(input logic allow);
    int     slot;
    int     choice;
    int     shaper;
    int     group;
    longint bucket;
    longint group_value;
    longint arrival;
    longint recovery;
    longint fill;
    longint residence;
    longint longer;
    longint scheduler;
    longint eligibility;
    longint clamp;
    longint target;
    logic   stale;
    logic   pass;

    // Time advances 1 or 2 ns a cycle, with a rare jump
    now = now_next;
    now_next = now + 1 + random_below(2);
    if (random_below(16) == 0) begin
      now_next += random_below(1 << 26);
    end
    clamp = now_next - WINDOW;

    slot = int'(cycle % HISTORY);
    expected_valid[slot] = 1'b0;
    expected_cycle[slot] = cycle;

    time_now         = TIME_BITS'(now);
    lookup_update    = 1'b0;
    lookup_scrub     = 1'b0;
    lookup_shaper    = SHAPER_BITS'(random_below(NUM_SHAPERS));
    lookup_group     = GROUP_BITS'(random_below(NUM_GROUPS));
    lookup_arrival   = TIME_BITS'(next_random());
    lookup_recovery  = TIME_BITS'(next_random());
    lookup_fill      = TIME_BITS'(next_random());
    lookup_residence = TIME_BITS'(next_random());

    choice = int'(random_below(8));
    if (!allow || choice == 0) begin
      return;
    end

    shaper = pool_shaper[random_below(shaper_count)];
    group  = choice == 1 ? pool_group[random_below(group_count)] : shaper_group[shaper];
    stale  = bucket_time[shaper] < now - WINDOW - SWEEP_LAG ||
             group_time[group] < now - WINDOW - SWEEP_LAG;

    for (int distance = 1; distance <= 3; distance++) begin
      if (last_issue[shaper] == cycle - distance) begin
        forwards[distance]++;
      end
    end
    last_issue[shaper] = cycle;

    lookup_shaper = SHAPER_BITS'(shaper);
    lookup_group  = GROUP_BITS'(group);
    bucket        = bucket_time[shaper];
    group_value   = group_time[group];

    // Scrub, also in place of an update that would read a time older than
    // the sweep allows
    if (choice == 1 || stale) begin
      lookup_scrub = 1'b1;
      scrubs++;
      cover_edge(10, bucket >= clamp - 2 && bucket <= clamp + 2);
      cover_edge(11, group_value >= clamp - 2 && group_value <= clamp + 2);
      window(bucket - clamp, "B - clamp");
      window(group_value - clamp, "G - clamp");
      if (bucket < clamp || group_value < clamp) begin
        clamps++;
      end
      bucket_time[shaper] = bucket < clamp ? clamp : bucket;
      group_time[group]   = group_value < clamp ? clamp : group_value;
      expected_valid[slot]  = 1'b1;
      expected_update[slot] = 1'b0;
      expected_pass[slot]   = 1'b0;
      expected_bucket[slot] = bucket_time[shaper];
      expected_group[slot]  = group_time[group];
      return;
    end

    // Update, with the arrival now and then on an edge of a comparison
    recovery  = recovery_of(shaper);
    fill      = fill_of(shaper);
    residence = shaper_residence[shaper];
    longer    = fill > recovery ? fill : recovery;
    arrival   = now - (random_below(2) == 0 ? random_below(64) : random_below(1 << 14));
    case (random_below(10))
      0: target = bucket + recovery + random_offset();
      1: target = group_value + random_offset();
      2: target = bucket + recovery - residence + random_offset();
      3: target = group_value - residence + random_offset();
      4: target = bucket + fill + random_offset();
      5: target = bucket + longer + random_offset();
      default: target = arrival;
    endcase
    if (target <= now && target >= now - (1 << 14)) begin
      arrival = target;
    end

    lookup_update    = 1'b1;
    lookup_arrival   = TIME_BITS'(arrival);
    lookup_recovery  = TIME_BITS'(recovery);
    lookup_fill      = TIME_BITS'(fill);
    lookup_residence = TIME_BITS'(residence);
    updates++;

    if ((bucket >> 32) != (arrival >> 32) || (group_value >> 32) != (arrival >> 32)) begin
      wraps++;
    end

    // The standard's update
    scheduler   = bucket + recovery;
    eligibility = arrival;
    if (group_value > eligibility) begin
      eligibility = group_value;
    end
    if (scheduler > eligibility) begin
      eligibility = scheduler;
    end
    pass = eligibility <= arrival + residence;

    window(scheduler - arrival, "B + L - A");
    window(scheduler - group_value, "B + L - G");
    window(group_value - arrival, "G - A");
    window(bucket + longer - arrival, "B + max(L,F) - A");
    window(bucket + longer - group_value, "B + max(L,F) - G");
    window(arrival + residence - group_value, "A + M - G");
    window(arrival + residence - recovery - bucket, "A + M - L - B");
    window(arrival + residence - eligibility, "A + M - ET");
    window(eligibility - bucket - fill, "ET - B - F");

    cover_edge(0, scheduler == arrival);
    cover_edge(1, scheduler == group_value);
    cover_edge(2, group_value == arrival);
    cover_edge(3, eligibility == arrival + residence);
    cover_edge(4, eligibility == bucket + fill);
    cover_edge(5, bucket + longer == arrival);
    cover_edge(6, bucket + longer == group_value);
    cover_edge(7, group_value == arrival + residence);
    cover_edge(8, scheduler == arrival + residence);
    cover_edge(9, recovery == fill);
    cover_edge(12, eligibility == bucket + fill && eligibility == arrival);
    cover_edge(13, eligibility == bucket + fill && eligibility == group_value);

    if (pass) begin
      passes++;
      group_time[group] = eligibility;
      if (eligibility < bucket + fill) begin
        bucket_time[shaper] = bucket + recovery;
      end else begin
        bucket_time[shaper] = bucket + recovery + (eligibility - (bucket + fill));
      end
    end

    expected_valid[slot]  = 1'b1;
    expected_update[slot] = 1'b1;
    expected_pass[slot]   = pass;
    expected_bucket[slot] = bucket_time[shaper];
    expected_group[slot]  = group_time[group];
  endtask

  // ---------------------------------------------------------------------------
  // Checks at the write stage
  // ---------------------------------------------------------------------------

  task automatic check();
    int    slot;
    string name;

    // The two forms agree on every output in every cycle
    if (write_enable[0] !== write_enable[1] || write_update[0] !== write_update[1] ||
        write_shaper[0] !== write_shaper[1] || write_group[0] !== write_group[1] ||
        write_bucket_time[0] !== write_bucket_time[1] ||
        write_group_time[0] !== write_group_time[1] ||
        (write_update[0] === 1'b1 && write_pass[0] !== write_pass[1])) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR cycle %0d: forms differ: standard B %h G %h pass %b, rewritten B %h G %h pass %b",
                 cycle, write_bucket_time[0], write_group_time[0], write_pass[0],
                 write_bucket_time[1], write_group_time[1], write_pass[1]);
      end
    end

    // Each form against the standard's update in unwrapped time
    if (cycle < PIPELINE) begin
      return;
    end
    slot = int'((cycle - PIPELINE) % HISTORY);
    if (expected_cycle[slot] != cycle - PIPELINE || !expected_valid[slot]) begin
      return;
    end
    checked++;
    for (int form = 0; form < FORMS; form++) begin
      name = form == STANDARD_FORM ? "standard" : "rewritten";
      if (write_bucket_time[form] !== TIME_BITS'(expected_bucket[slot] & TIME_MASK) ||
          write_group_time[form] !== TIME_BITS'(expected_group[slot] & TIME_MASK) ||
          write_update[form] !== expected_update[slot] ||
          (expected_update[slot] && write_pass[form] !== expected_pass[slot])) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR cycle %0d: %s form B %h G %h pass %b, expected B %h G %h pass %b",
                   cycle, name,
                   write_bucket_time[form], write_group_time[form], write_pass[form],
                   TIME_BITS'(expected_bucket[slot] & TIME_MASK),
                   TIME_BITS'(expected_group[slot] & TIME_MASK), expected_pass[slot]);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int     sequences;
    int     length;
    longint seed;
    int     missing;

    if (!$value$plusargs("sequences=%d", sequences)) begin
      sequences = 4000;
    end
    if (!$value$plusargs("length=%d", length)) begin
      length = 48;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ seed;

    errors   = 0;
    checked  = 0;
    updates  = 0;
    passes   = 0;
    scrubs   = 0;
    clamps   = 0;
    wraps    = 0;
    widest   = 0;
    cycle    = 0;
    now_next = 0;
    for (int index = 0; index < 4; index++) begin
      forwards[index] = 0;
    end
    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
      edges[kind] = 0;
    end
    for (int slot = 0; slot < HISTORY; slot++) begin
      expected_valid[slot] = 1'b0;
      expected_cycle[slot] = -1;
    end

    repeat (4) @(posedge clk);
    #0.1 reset = 1'b0;

    for (int sequence_index = 0; sequence_index < sequences; sequence_index++) begin
      start_sequence();
      for (int step = 0; step < length + DRAIN; step++) begin
        @(negedge clk);
        check();
        issue(step < length);
        cycle++;
      end
    end

    $display("sequences %0d of %0d cycles, %0d results checked", sequences, length, checked);
    $display("updates %0d, passed %0d, scrubs %0d, clamped %0d, across a wrap %0d",
             updates, passes, scrubs, clamps, wraps);
    $display("same shaper 1, 2 and 3 cycles apart: %0d %0d %0d",
             forwards[1], forwards[2], forwards[3]);
    $display("widest compared difference %0d ns (signed range %0d)", widest, SIGNED_RANGE);

    missing = 0;
    for (int kind = 0; kind < EDGE_KINDS; kind++) begin
      $display("edge %-22s %0d", edge_name[kind], edges[kind]);
      if (edges[kind] == 0) begin
        missing++;
      end
    end
    for (int distance = 1; distance <= 3; distance++) begin
      if (forwards[distance] == 0) begin
        missing++;
      end
    end
    if (wraps == 0 || clamps == 0 || passes == 0 || passes == updates) begin
      missing++;
    end

    if (errors == 0 && missing == 0) begin
      $display("LOOP PASS");
    end else begin
      $display("LOOP FAIL: %0d mismatches, %0d cases never reached", errors, missing);
    end
    $finish;
  end

endmodule
