// Script engines: credit steps and injections against a fake transmit path, with divider syncs.

typedef struct {
  longint unsigned stamp;
  int              kind;
  int              lane;
  int              packet;
  int              offset;
  int              action;
  int              mask;
  bit              override;
  int              credit;
} step_t;

function automatic logic [255:0] entry_bits(input step_t step);
  logic [255:0] bits;
  bits = '0;
  bits[63:0] = 64'(step.stamp);
  bits[67:64] = 4'(step.kind);
  bits[70:68] = 3'(step.lane);
  if (step.kind == 1) begin
    bits[95:72] = 24'(step.packet);
    bits[107:96] = 12'(step.offset);
    bits[111:108] = 4'(step.action);
    bits[143:112] = 32'(step.mask);
  end else if (step.kind == 2) begin
    bits[123:112] = 12'(step.credit);
    bits[124] = step.override;
  end
  bits[255:144] = {3{$urandom, $urandom}} >> 80;
  return bits;
endfunction

task automatic program_entry(input int engine, input int index, input step_t step);
  logic [255:0] bits;
  bits = entry_bits(step);
  write_reg(16'(REG_SCRIPT + 16'(32 * engine + 8)), 32'(index));
  for (int word = 0; word < 8; word++) begin
    write_reg(16'(REG_SCRIPT + 16'(32 * engine + 12)), bits[32*word +: 32]);
  end
endtask

// STEP MONITOR
// Every link cycle the overrides and injections of each engine are compared with a model that
// applies each step exactly at its timestamp. In the loose mode only the order is checked.
step_t           expected_steps [2][$];
bit              monitor_exact [2];
bit              monitor_on [2];
logic [LANES-1:0]       model_valid [2];
logic [LANES-1:0][11:0] model_credit [2];
int              changes_seen [2];
int              injections_armed [2];
int              injection_hits [2];
int              done_delay_max = 8;

initial begin
  for (int e = 0; e < 2; e++) begin
    monitor_on[e] = 1'b0;
    monitor_exact[e] = 1'b1;
    model_valid[e] = '0;
    model_credit[e] = '0;
    changes_seen[e] = 0;
    injections_armed[e] = 0;
    injection_hits[e] = 0;
  end
end

for (genvar e = 0; e < 2; e++) begin : g_monitor
  logic [LANES-1:0]       last_valid;
  logic [LANES-1:0][11:0] last_credit;
  bit                     tracking;
  int                     countdown;

  initial begin
    last_valid = '0;
    last_credit = '0;
    tracking = 1'b0;
    countdown = 0;
  end

  // Overrides, sampled in the middle of each link cycle.
  always @(negedge link_clock) begin
    if (monitor_on[e]) begin
      longint unsigned now;
      now = link_cycle;
      if (monitor_exact[e]) begin
        while (expected_steps[e].size() > 0 && expected_steps[e][0].kind != 1 &&
               (expected_steps[e][0].stamp == now || expected_steps[e][0].kind != 2)) begin
          step_t step;
          step = expected_steps[e].pop_front();
          if (step.kind == 2) begin
            model_valid[e][step.lane] = step.override;
            if (step.override) begin
              model_credit[e][step.lane] = 12'(step.credit);
            end
          end
        end
        check(override_valid[e] == model_valid[e],
              $sformatf("engine %0d cycle %0d: override_valid %b, expected %b", e, now, override_valid[e], model_valid[e]));
        for (int v = 0; v < LANES; v++) begin
          if (model_valid[e][v]) begin
            check(override_credit[e][v] == model_credit[e][v],
                  $sformatf("engine %0d cycle %0d lane %0d: credit %0d, expected %0d", e, now, v,
                            override_credit[e][v], model_credit[e][v]));
          end
        end
      end else begin
        for (int v = 0; v < LANES; v++) begin
          if (override_valid[e][v] != last_valid[v] || (override_valid[e][v] && override_credit[e][v] != last_credit[v])) begin
            step_t step;
            check(expected_steps[e].size() > 0, "change without a step");
            if (expected_steps[e].size() > 0) begin
              step = expected_steps[e].pop_front();
              check(step.lane == v && step.override == override_valid[e][v] &&
                    (!step.override || step.credit == int'(override_credit[e][v])),
                    $sformatf("engine %0d cycle %0d: change on lane %0d out of order", e, now, v));
              check(now >= step.stamp, $sformatf("engine %0d: step for %0d landed early at %0d", e, step.stamp, now));
            end
            changes_seen[e]++;
          end
        end
      end
    end
    last_valid = override_valid[e];
    last_credit = override_credit[e];
  end

  // Fake transmit path: the packet passes a few cycles after the injection is armed.
  always @(posedge link_clock) begin
    inject_done[e] <= 1'b0;
    inject_hit[e] <= 1'b0;
    if (!inject_valid[e]) begin
      tracking <= 1'b0;
    end else if (!tracking) begin
      longint unsigned now;
      step_t step;
      now = link_cycle;
      tracking <= 1'b1;
      countdown <= $urandom_range(0, done_delay_max);
      injections_armed[e]++;
      if (monitor_on[e] && monitor_exact[e]) begin
        check(expected_steps[e].size() > 0 && expected_steps[e][0].kind == 1, "injection without a step");
        if (expected_steps[e].size() > 0) begin
          step = expected_steps[e].pop_front();
          check(step.stamp == now, $sformatf("engine %0d: injection for %0d armed at %0d", e, step.stamp, now));
          check(inject_lane[e] == 3'(step.lane) && inject_packet[e] == 24'(step.packet) &&
                inject_offset[e] == 12'(step.offset) && inject_action[e] == 4'(step.action) &&
                inject_mask[e] == 32'(step.mask), "injection fields");
        end
      end
    end else if (countdown > 0) begin
      countdown <= countdown - 1;
    end else if (!inject_done[e]) begin
      inject_done[e] <= 1'b1;
      if ($urandom_range(0, 2) != 0) begin
        inject_hit[e] <= 1'b1;
        injection_hits[e]++;
      end
    end
  end
end

// Divider syncs at each of the four phases while a schedule runs.
task automatic sync_at_phase(input int phase);
  @(negedge link_clock);
  while (link_phase != 2'(phase)) begin
    @(negedge link_clock);
  end
  div_sync = 1'b1;
  @(negedge link_clock);
  div_sync = 1'b0;
endtask

// Entries are programmed before their schedule starts: about 120 link cycles per register access.
function automatic longint unsigned plan_base(input int entries);
  return link_cycle + 64'(entries * 9 * 120 + 3000);
endfunction

task automatic wait_until_stamp(input longint unsigned stamp);
  while (link_cycle < 64'(stamp)) begin
    @(negedge link_clock);
  end
endtask

task automatic test_script();
  step_t           steps [2][$];
  step_t           step;
  longint unsigned base;
  longint unsigned stamp;
  longint unsigned last_stamp;
  logic [31:0]     data;
  int              count;
  int              hits_before;

  $display("script");

  // SCHEDULE WITH EXACT TIMES
  // Engine 0: credit steps 5 to 12 link cycles apart. Engine 1: injections with credit steps
  // between, far enough apart for the transmit path to answer.
  base = plan_base(41 + 17);
  stamp = base;
  for (int k = 0; k < 40; k++) begin
    step = '{stamp: stamp, kind: 2, lane: $urandom_range(0, 7), packet: 0, offset: 0, action: 0, mask: 0,
             override: ($urandom_range(0, 3) != 0), credit: $urandom_range(0, 4095)};
    steps[0].push_back(step);
    stamp += 64'($urandom_range(5, 12));
  end
  step = '{stamp: stamp + 3, kind: 0, lane: 0, packet: 0, offset: 0, action: 0, mask: 0, override: 0, credit: 0};
  steps[0].push_back(step);
  last_stamp = stamp + 3;

  stamp = base + 64'd3;
  for (int k = 0; k < 8; k++) begin
    step = '{stamp: stamp, kind: 2, lane: $urandom_range(0, 7), packet: 0, offset: 0, action: 0, mask: 0,
             override: 1'b1, credit: $urandom_range(0, 4095)};
    steps[1].push_back(step);
    stamp += 64'($urandom_range(5, 9));
    step = '{stamp: stamp, kind: 1, lane: $urandom_range(0, 7), packet: $urandom_range(0, 1 << 24),
             offset: $urandom_range(0, 4095), action: $urandom_range(1, 6), mask: $urandom, override: 0, credit: 0};
    steps[1].push_back(step);
    // The fake transmit path answers up to done_delay_max + 2 cycles after the arm, and the next
    // entry acts three cycles after that answer at the earliest.
    stamp += 64'(done_delay_max + 5 + $urandom_range(0, 6));
  end
  step = '{stamp: 0, kind: 7, lane: 0, packet: 0, offset: 0, action: 0, mask: 0, override: 0, credit: 0};
  steps[1].push_back(step);

  for (int e = 0; e < 2; e++) begin
    foreach (steps[e][k]) begin
      program_entry(e, k, steps[e][k]);
    end
    expected_steps[e] = steps[e];
    model_valid[e] = '0;
    monitor_exact[e] = 1'b1;
    monitor_on[e] = 1'b1;
  end
  check(link_cycle < base - 64'd1000, $sformatf("programming took longer than planned: %0d", link_cycle));
  hits_before = injection_hits[1];
  write_reg(REG_SCRIPT, 32'h1);
  write_reg(REG_SCRIPT + 16'd32, 32'h1);
  expect_reg(REG_SCRIPT + 16'h04, 32'h1);

  // Writes to a running engine are refused.
  write_reg(REG_SCRIPT + 16'h08, 32'h5, 1'b1);
  write_reg(REG_SCRIPT + 16'h0C, 32'h5, 1'b1);

  wait_until_stamp(base + 30);
  for (int phase = 0; phase < 4; phase++) begin
    sync_at_phase(phase);
    wait_link($urandom_range(30, 60));
  end
  wait_until_stamp((stamp > last_stamp ? stamp : last_stamp) + 64'd40);
  check(expected_steps[0].size() == 0 && expected_steps[1].size() == 0,
        $sformatf("steps left: %0d and %0d", expected_steps[0].size(), expected_steps[1].size()));
  read_reg(REG_SCRIPT + 16'h04, data);
  check(data == {16'd0, 8'd40, 8'd0}, $sformatf("engine 0 status %h after its end", data));
  read_reg(REG_SCRIPT + 16'h24, data);
  check(data == {16'(injection_hits[1] - hits_before), 8'd16, 8'd0}, $sformatf("engine 1 status %h", data));
  check(override_valid[0] == model_valid[0], "overrides stay after the end entry");

  // Stop releases every override.
  monitor_on[0] = 1'b0;
  monitor_on[1] = 1'b0;
  write_reg(REG_SCRIPT, 32'h0);
  write_reg(REG_SCRIPT + 16'd32, 32'h0);
  check(override_valid[0] == '0 && override_valid[1] == '0, "stop releases the overrides");

  // SHORTEST EXACT SPACING
  // Four link cycles apart without a divider sync, five apart with syncs at every phase, each at the
  // four phases of the schedule against the quarter clock.
  for (int run = 0; run < 8; run++) begin
    int spacing;
    spacing = 4 + run / 4;
    steps[0].delete();
    base = plan_base(61) + 64'(run % 4);
    for (int k = 0; k < 60; k++) begin
      step = '{stamp: base + 64'(spacing * k), kind: 2, lane: k % 8, packet: 0, offset: 0, action: 0, mask: 0,
               override: 1'b1, credit: $urandom_range(0, 4095)};
      steps[0].push_back(step);
    end
    step = '{stamp: 0, kind: 0, lane: 0, packet: 0, offset: 0, action: 0, mask: 0, override: 0, credit: 0};
    steps[0].push_back(step);
    foreach (steps[0][k]) begin
      program_entry(0, k, steps[0][k]);
    end
    expected_steps[0] = steps[0];
    model_valid[0] = '0;
    monitor_exact[0] = 1'b1;
    monitor_on[0] = 1'b1;
    write_reg(REG_SCRIPT, 32'h1);
    wait_until_stamp(base + 64'd20);
    if (spacing == 5) begin
      for (int n = 0; n < 8; n++) begin
        sync_at_phase(n % 4);
        wait_link($urandom_range(8, 20));
      end
    end
    wait_until_stamp(base + 64'(spacing * 60 + 20));
    check(expected_steps[0].size() == 0, $sformatf("spacing %0d: %0d steps left", spacing, expected_steps[0].size()));
    monitor_on[0] = 1'b0;
    write_reg(REG_SCRIPT, 32'h0);
  end

  // SCHEDULE CLOSER THAN THE SEQUENCER DELIVERS
  // Steps one link cycle apart land late, but in order.
  steps[0].delete();
  base = plan_base(17);
  for (int k = 0; k < 16; k++) begin
    step = '{stamp: base + 64'(k), kind: 2, lane: k % 8, packet: 0, offset: 0, action: 0, mask: 0,
             override: 1'b1, credit: 100 + k};
    steps[0].push_back(step);
  end
  step = '{stamp: 0, kind: 0, lane: 0, packet: 0, offset: 0, action: 0, mask: 0, override: 0, credit: 0};
  steps[0].push_back(step);
  foreach (steps[0][k]) begin
    program_entry(0, k, steps[0][k]);
  end
  expected_steps[0] = steps[0];
  void'(expected_steps[0].pop_back());
  changes_seen[0] = 0;
  monitor_exact[0] = 1'b0;
  monitor_on[0] = 1'b1;
  write_reg(REG_SCRIPT, 32'h1);
  wait_until_stamp(base + 64'd200);
  check(changes_seen[0] == 16 && expected_steps[0].size() == 0, $sformatf("%0d of 16 close steps seen", changes_seen[0]));
  expect_reg(REG_SCRIPT + 16'h04, {16'd0, 8'd16, 8'd0});
  monitor_on[0] = 1'b0;
  write_reg(REG_SCRIPT, 32'h0);

  // A stop in the middle of a schedule.
  steps[0].delete();
  base = plan_base(5);
  for (int k = 0; k < 4; k++) begin
    step = '{stamp: base + 64'(10 * k), kind: 2, lane: k, packet: 0, offset: 0, action: 0, mask: 0,
             override: 1'b1, credit: 7};
    steps[0].push_back(step);
  end
  step = '{stamp: base + 64'd100000, kind: 2, lane: 7, packet: 0, offset: 0, action: 0, mask: 0, override: 1'b1, credit: 9};
  steps[0].push_back(step);
  foreach (steps[0][k]) begin
    program_entry(0, k, steps[0][k]);
  end
  write_reg(REG_SCRIPT, 32'h1);
  wait_until_stamp(base + 64'd50);
  check(override_valid[0] == 8'h0F, "four steps before the stop");
  read_reg(REG_SCRIPT + 16'h04, data);
  check(data == {16'd0, 8'd4, 8'd1}, $sformatf("status %h while waiting on entry 4", data));
  write_reg(REG_SCRIPT, 32'h0);
  count = 0;
  while (override_valid[0] != '0 && count < 10) begin
    @(negedge link_clock);
    count++;
  end
  check(override_valid[0] == '0, "stop releases the overrides");
  expect_reg(REG_SCRIPT + 16'h04, {16'd0, 8'd4, 8'd0});
  write_reg(REG_SCRIPT + 16'h08, 32'h0);
endtask
