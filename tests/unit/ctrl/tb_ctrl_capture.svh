// Capture: trigger compare, records against the sent packets, records plus missed, the matches that
// must be recorded, readout timing.

typedef struct {
  bit              transmit;
  longint unsigned stamp;
  int              granule;
  int              lane;
  bit              match;
  logic [447:0]    bytes;
} packet_t;

localparam int GUARD_CYCLES = 16;

packet_t         sent [$];
int              matches_expected;
logic [31:0]     trigger;
int              quarter_edges = 0;

always @(posedge quarter_clock) begin
  quarter_edges <= quarter_edges + 1;
end

function automatic bit trigger_match(input bit transmit, input int lane, input logic [7:0] opcode);
  return trigger[0] && trigger[1 + int'(transmit)] && lane < 8 && trigger[8 + lane] && (((opcode ^ trigger[23:16]) & trigger[31:24]) == 8'd0);
endfunction

// A packet that starts in granule 14 or 15 and passes the direction and lane filters holds capture.
function automatic bit holds_capture(input packet_t packet);
  return trigger[0] && trigger[1 + int'(packet.transmit)] && packet.lane < 8 && trigger[8 + packet.lane] &&
         packet.granule >= 14;
endfunction

// A match must be recorded when no other match or held packet starts within GUARD_CYCLES of it.
function automatic bit must_record(input int k);
  if (!sent[k].match) begin
    return 1'b0;
  end
  foreach (sent[j]) begin
    longint distance;
    distance = longint'(sent[j].stamp) - longint'(sent[k].stamp);
    if (j != k && (sent[j].match || holds_capture(sent[j])) && distance <= GUARD_CYCLES &&
        distance >= -GUARD_CYCLES) begin
      return 1'b0;
    end
  end
  return 1'b1;
endfunction

// One direction of tap traffic. Packets of 26 to max_length bytes go back to back with a few idle
// granules between them, in beats valid three cycles in five. With spacing set, a packet matches
// only if the spacing-th packet before it did not, so that matches stay apart. With quiet set, only
// matches may start in granules 14 and 15, so that other packets never hold capture.
task automatic drive_taps(input bit transmit, input int packets, input int max_length, input int spacing,
                         input bit quiet);
  logic [31:0] granules [$];
  bit          starts [$];
  int          owners [$];
  int          made;
  int          since_match;
  int          cycle;
  int          pushed;
  bit          tail;

  made = 0;
  pushed = 0;
  since_match = spacing;
  cycle = 0;
  tail = 1'b0;
  while (made < packets || granules.size() > 0) begin
    // REFILL
    while (granules.size() < 16 && made < packets) begin
      int           length;
      int           lane;
      logic [7:0]   opcode;
      logic [7:0]   bytes [$];
      packet_t      packet;
      int           wire_bytes;

      bytes.delete();
      length = 26 + 4 * $urandom_range(0, (max_length - 26) / 4);
      lane = ($urandom_range(0, 15) == 0) ? $urandom_range(8, 15) : $urandom_range(0, 7);
      opcode = 8'($urandom);
      if (spacing > 0) begin
        if (since_match >= spacing && $urandom_range(0, 1) == 0) begin
          opcode = trigger[23:16];
          since_match = 0;
        end else begin
          if (opcode == trigger[23:16]) begin
            opcode = opcode + 8'd1;
          end
          since_match++;
        end
      end
      repeat ($urandom_range(0, 2)) begin
        granules.push_back(32'hBCBC_BCBC);
        starts.push_back(1'b0);
        owners.push_back(-1);
        pushed++;
      end
      while (quiet && !trigger_match(transmit, lane, opcode) && pushed % 16 >= 14) begin
        granules.push_back(32'hBCBC_BCBC);
        starts.push_back(1'b0);
        owners.push_back(-1);
        pushed++;
      end
      for (int i = 0; i < length; i++) begin
        bytes.push_back(8'($urandom));
      end
      bytes[0] = {4'(lane), bytes[0][3:0]};
      bytes[4] = {bytes[4][7:3], 3'((length - 2) / 4 >> 8)};
      bytes[5] = 8'((length - 2) / 4);
      bytes[8] = opcode;

      packet.transmit = transmit;
      packet.stamp = 0;
      packet.granule = 0;
      packet.lane = lane;
      packet.match = trigger_match(transmit, lane, opcode);
      packet.bytes = '0;
      for (int i = 0; i < 56 && i < length; i++) begin
        packet.bytes[8*i +: 8] = bytes[i];
      end
      sent.push_back(packet);
      matches_expected += int'(packet.match);

      bytes.push_front(SYM_SDP);
      bytes.push_back(SYM_EGP);
      wire_bytes = bytes.size();
      for (int g = 0; g < wire_bytes / 4; g++) begin
        granules.push_back({bytes[4*g+3], bytes[4*g+2], bytes[4*g+1], bytes[4*g]});
        starts.push_back(g == 0);
        owners.push_back(g == 0 ? sent.size() - 1 : -1);
        pushed++;
      end
      made++;
    end
    if (made == packets && granules.size() < 16) begin
      while (granules.size() % 16 != 0 || !tail) begin
        granules.push_back(32'hBCBC_BCBC);
        starts.push_back(1'b0);
        owners.push_back(-1);
        tail = 1'b1;
      end
    end

    // BEAT
    @(negedge link_clock);
    if (cycle % 5 < 3) begin
      logic [511:0] data;
      logic [15:0]  start;
      for (int g = 0; g < 16; g++) begin
        int owner;
        data[32*g +: 32] = granules.pop_front();
        start[g] = starts.pop_front();
        owner = owners.pop_front();
        if (owner >= 0) begin
          sent[owner].stamp = transmit ? link_cycle + 64'(TX_CAP_DELAY) : link_cycle - 64'(RX_CAP_DELAY);
          sent[owner].granule = g;
        end
      end
      if (transmit) begin
        tx_cap_valid = 1'b1;
        tx_cap_data = data;
        tx_cap_start = start;
      end else begin
        rx_cap_valid = 1'b1;
        rx_cap_data = data;
        rx_cap_start = start;
      end
    end else begin
      if (transmit) begin
        tx_cap_valid = 1'b0;
        tx_cap_data = {16{32'hBCBC_BCBC}};
      end else begin
        rx_cap_valid = 1'b0;
        rx_cap_data = {16{32'hBCBC_BCBC}};
      end
    end
    cycle++;
  end

  // Two idle beats push the last packets through the compare.
  repeat (2) begin
    @(negedge link_clock);
    if (transmit) begin
      tx_cap_valid = 1'b1;
      tx_cap_data = {16{32'hBCBC_BCBC}};
      tx_cap_start = '0;
    end else begin
      rx_cap_valid = 1'b1;
      rx_cap_data = {16{32'hBCBC_BCBC}};
      rx_cap_start = '0;
    end
  end
  @(negedge link_clock);
  if (transmit) begin
    tx_cap_valid = 1'b0;
  end else begin
    rx_cap_valid = 1'b0;
  end
endtask

// Reads rows 0 to count-1 on the readout port with a request on every quarter edge, and checks
// that each answer comes at the third edge after its request.
task automatic read_records(input int count, output logic [511:0] records [$]);
  int          request_edges [$];
  logic [255:0] halves [$];
  records.delete();
  fork
    begin
      for (int i = 0; i < 2 * count; i++) begin
        @(negedge quarter_clock);
        cap_req = 1'b1;
        cap_addr = 9'(i);
        request_edges.push_back(quarter_edges + 1);
      end
      @(negedge quarter_clock);
      cap_req = 1'b0;
    end
    begin
      int waited;
      waited = 0;
      while (halves.size() < 2 * count && waited < 4 * count + 20) begin
        @(negedge quarter_clock);
        waited++;
        if (cap_valid) begin
          check(request_edges.size() > 0, "cap_valid without a request");
          if (request_edges.size() > 0) begin
            check(quarter_edges == request_edges.pop_front() + 3, "cap_valid not at the third edge");
          end
          halves.push_back(cap_data);
        end
      end
      check(halves.size() == 2 * count, "readout lost answers");
    end
  join
  for (int i = 0; i + 1 < halves.size(); i += 2) begin
    records.push_back({halves[i+1], halves[i]});
  end
endtask

// Each record must be the first matching packet of its beat, in order within its direction.
// The packets that the records hold are marked in recorded.
task automatic check_records(input logic [511:0] records [$], output bit recorded [$]);
  longint unsigned last [2];
  int              used [2];
  last[0] = 0;
  last[1] = 0;
  used[0] = 0;
  used[1] = 0;
  recorded.delete();
  foreach (sent[k]) begin
    recorded.push_back(1'b0);
  end
  foreach (records[r]) begin
    bit              transmit;
    longint unsigned stamp;
    int              lane;
    bit              found;
    transmit = records[r][511];
    lane = int'(records[r][510:508]);
    stamp = 64'(records[r][507:448]);
    check(r == 0 || stamp >= last[transmit], $sformatf("record %0d out of order", r));
    last[transmit] = stamp;
    found = 1'b0;
    foreach (sent[k]) begin
      if (!found && sent[k].match && sent[k].transmit == transmit && sent[k].stamp == stamp) begin
        found = 1'b1;
        recorded[k] = 1'b1;
        check(sent[k].lane == lane, $sformatf("record %0d lane %0d, expected %0d", r, lane, sent[k].lane));
        check(records[r][447:0] == sent[k].bytes, $sformatf("record %0d bytes differ", r));
        used[transmit]++;
      end
    end
    check(found, $sformatf("record %0d (%0d, stamp %0d) matches no sent packet", r, transmit, stamp));
  end
endtask

// With read_after set, row 0 is read on every quarter edge while the traffic runs, from that many
// link cycles on, by when it holds its record, and each answer must equal that record.
task automatic capture_run(input logic [31:0] control, input int packets, input int max_length,
                           input int spacing, input bit quiet, input int read_after, output int records,
                           output int missed);
  logic [31:0]  data;
  logic [511:0] early [$];
  logic [511:0] final_rows [$];
  bit           driving;
  sent.delete();
  matches_expected = 0;
  trigger = control;
  write_reg(REG_CAP_CONTROL, control);
  expect_reg(REG_STATS + 16'h30, 32'h0);
  expect_reg(REG_STATS + 16'h34, 32'h0);
  driving = 1'b1;
  fork
    begin
      fork
        drive_taps(1'b0, packets, max_length, spacing, quiet);
        drive_taps(1'b1, packets, max_length, spacing, quiet);
      join
      driving = 1'b0;
    end
    if (read_after > 0) begin
      wait_link(read_after);
      while (driving) begin
        logic [511:0] rows [$];
        read_records(1, rows);
        early.push_back(rows[0]);
      end
    end
  join
  wait_link(20);
  read_reg(REG_STATS + 16'h30, data);
  records = int'(data);
  read_reg(REG_STATS + 16'h34, data);
  missed = int'(data);
  $display("  %0d packets, %0d matches, %0d records, %0d missed", sent.size(), matches_expected, records, missed);
  check(records + missed == matches_expected,
        $sformatf("records %0d + missed %0d != matches %0d", records, missed, matches_expected));
  if (read_after > 0) begin
    check(early.size() > 5, $sformatf("only %0d reads during the traffic", early.size()));
    read_records(1, final_rows);
    foreach (early[n]) begin
      check(early[n] == final_rows[0], $sformatf("read %0d of row 0 during the traffic differs", n));
    end
  end
endtask

// Every match that must be recorded was; returns how many there were.
task automatic check_guaranteed(input bit recorded [$], output int count);
  count = 0;
  foreach (sent[k]) begin
    if (must_record(k)) begin
      count++;
      check(recorded[k], $sformatf("match %0d (%0d, stamp %0d) stood alone and was not recorded", k, sent[k].transmit,
                                   sent[k].stamp));
    end
  end
endtask

task automatic test_capture();
  logic [511:0]    records [$];
  bit              recorded [$];
  int              count;
  int              missed;
  int              alone;
  longint unsigned span;

  $display("capture");

  // SPARSE TRIGGER
  // Matches far enough from every other match and held packet are all recorded.
  capture_run(32'hFF42_FF07, 1500, 120, 30, 1'b1, 600, count, missed);
  read_records(count, records);
  check_records(records, recorded);
  check_guaranteed(recorded, alone);
  $display("  %0d matches stood alone", alone);
  check(alone > 10, $sformatf("only %0d matches stood alone", alone));

  // TRIGGER ON EVERY PACKET
  // Capture is never idle for long: at least one record per GUARD_CYCLES link cycles of traffic.
  capture_run(32'h0000_FF07, 300, 60, 0, 1'b0, 100, count, missed);
  span = 0;
  foreach (sent[k]) begin
    if (sent[k].stamp - sent[0].stamp > span && sent[k].stamp > sent[0].stamp) begin
      span = sent[k].stamp - sent[0].stamp;
    end
  end
  check(missed > 0 && longint'(count) * GUARD_CYCLES >= span,
        $sformatf("every packet: %0d records, %0d missed over %0d cycles", count, missed, span));
  read_records(count, records);
  check_records(records, recorded);
  check_guaranteed(recorded, alone);

  // One direction and some lanes only.
  capture_run(32'h0000_A505, 200, 90, 0, 1'b0, 0, count, missed);
  read_records(count, records);
  check_records(records, recorded);
  check_guaranteed(recorded, alone);
  foreach (records[r]) begin
    check(records[r][511] == 1'b1 && trigger[8 + int'(records[r][510:508])], "direction and lane filter");
  end

  // The buffer holds 256 records and then counts misses.
  capture_run(32'h0000_FF07, 2400, 40, 0, 1'b0, 0, count, missed);
  check(count == 256, $sformatf("%0d records in a full buffer", count));
  read_records(4, records);
  check_records(records, recorded);

  // A write with bit 0 clear keeps the records and stops matching.
  write_reg(REG_CAP_CONTROL, 32'h0000_FF06);
  expect_reg(REG_STATS + 16'h30, 32'd256);

  // Readout requests during a link reset are ignored.
  rst_link_n = 1'b0;
  repeat (3) @(negedge quarter_clock);
  cap_req = 1'b1;
  repeat (6) begin
    @(negedge quarter_clock);
    check(cap_valid == 1'b0, "cap_valid during reset");
  end
  cap_req = 1'b0;
  rst_link_n = 1'b1;
  repeat (6) begin
    @(negedge quarter_clock);
    check(cap_valid == 1'b0, "cap_valid from a request during reset");
  end
  repeat (12) @(posedge clk_reg);
  expect_reg(REG_STATS + 16'h30, 32'd0);
endtask

// Rows 0 to 3 are read on every quarter edge while every packet matches and divider syncs come at
// random, and CAP_RECORDS is polled meanwhile. A read requested after an answer of n must return
// the record of its row if the row is below n.
task automatic test_readout();
  bit           driving;
  int           known;
  int           request_known [$];
  int           request_half [$];
  logic [255:0] answers [$];
  int           answer_known [$];
  int           answer_half [$];
  logic [511:0] final_rows [$];
  logic [31:0]  data;
  int           checked;

  $display("readout");
  sent.delete();
  matches_expected = 0;
  trigger = 32'h0000_FF07;
  write_reg(REG_CAP_CONTROL, trigger);
  known = 0;
  driving = 1'b1;
  fork
    begin
      fork
        drive_taps(1'b0, 300, 60, 0, 1'b0);
        drive_taps(1'b1, 300, 60, 0, 1'b0);
      join
      wait_link(100);
      driving = 1'b0;
    end
    while (driving) begin
      read_reg(REG_STATS + 16'h30, data);
      known = int'(data);
    end
    while (driving) begin
      wait_link($urandom_range(20, 60));
      @(negedge clk_link);
      div_sync = 1'b1;
      repeat ($urandom_range(1, 2)) @(negedge clk_link);
      div_sync = 1'b0;
    end
    begin
      int n;
      n = 0;
      while (driving) begin
        @(negedge quarter_clock);
        if (cap_valid) begin
          answers.push_back(cap_data);
          answer_known.push_back(request_known.pop_front());
          answer_half.push_back(request_half.pop_front());
        end
        cap_req = 1'b1;
        cap_addr = 9'(n % 8);
        request_known.push_back(known);
        request_half.push_back(n % 8);
        n++;
      end
      cap_req = 1'b0;
    end
  join

  // The rows are written once, so a last read after the traffic gives their records.
  repeat (6) @(negedge quarter_clock);
  read_records(4, final_rows);
  checked = 0;
  foreach (answers[i]) begin
    int row;
    row = answer_half[i] / 2;
    if (row < answer_known[i]) begin
      checked++;
      check(answers[i] == (answer_half[i] % 2 == 1 ? final_rows[row][511:256] : final_rows[row][255:0]),
            $sformatf("read %0d of half %0d after CAP_RECORDS %0d differs from the record", i, answer_half[i],
                      answer_known[i]));
    end
  end
  $display("  %0d reads, %0d of written rows", answers.size(), checked);
  check(checked > 50, $sformatf("only %0d reads of written rows", checked));
endtask
