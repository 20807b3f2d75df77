// Transmit descriptor queues, packet ready flags and the placement of handed-over packets.
module llx_txbuf_desc
  import llx_pkg::*;
  import llx_txbuf_pkg::*;
#(
  parameter int CRC_SLOTS = 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [LANES-1:0][7:0]   cfg_desc_base,
  input  logic [LANES-1:0][8:0]   cfg_desc_size,
  input  logic [LANES-1:0][7:0]   cfg_region_base,
  input  logic [LANES-1:0][8:0]   cfg_region_rows,
  input  logic [LANES-1:0]        region_written,  // starts the lane empty in its regions

  // DESCRIPTORS FROM THE GENERATOR
  input  logic                    group_push,
  input  logic [3:0]              group_valid,
  input  logic [63:0]             group_desc,
  output logic                    group_room,
  output logic [LANES-1:0][8:0]   desc_used,

  // DATA WRITTEN, IN ROWS SINCE RESET
  input  logic [LANES-1:0][9:0]   written_rows,

  // SCHEDULER
  output logic [LANES-1:0]        pkt_ready,
  output logic [LANES-1:0][10:0]  pkt_granules,
  output logic [LANES-1:0]        pkt_next_ready,
  output logic [LANES-1:0][10:0]  pkt_next_granules,
  output logic [LANES-1:0]        pkt_third_ready,
  output logic [LANES-1:0][10:0]  pkt_third_granules,
  output logic [LANES-1:0]        pkt_fourth_ready,
  output logic [LANES-1:0][10:0]  pkt_fourth_granules,
  input  logic                    sched_fire,
  input  logic [2:0]              sched_lane,
  input  logic                    sched_drop,
  input  logic                    sched_pair,   // the packet behind the head goes too
  output packet_t                 sched_packet,
  output packet_t                 sched_second,

  // PACKETS TAKEN WHOLE, ONE CYCLE LATE
  input  logic [1:0]              done_valid,
  input  logic [1:0][2:0]         done_lane,
  input  logic [1:0][9:0]         done_row,

  // SPACE GIVEN BACK, IN ROWS SINCE RESET
  output logic [LANES-1:0][9:0]   free_rows,

  // REGISTER FILES
  output logic [1:0]              file_write,
  output logic [1:0][6:0]         file_write_address,
  output logic [1:0][63:0]        file_write_data,
  output logic [1:0]              file_read,
  output logic [1:0][6:0]         file_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][63:0]        file_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int GROUP_INDEX = $clog2(GROUP_DEPTH);
  localparam int SEND_PLACES = (CRC_SLOTS == 1) ? SEND_DEPTH : SEND_DEPTH_PAIRS;
  localparam int SENDING = $clog2(SEND_PLACES + 1);  // width of a lane's count in the send queue
  localparam bit PAIRS = CRC_SLOTS > 1;
  localparam int DEPTH = PAIRS ? PREFETCH_PAIRS : PREFETCH;  // descriptors kept per lane
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Entry p is held in file p[0] ^ p[5], row p[7:1]. Lanes whose regions start 32 entries
  // apart, and take descriptors in step, so write to both files.
  function automatic logic file_of(input logic [7:0] place);
    return place[0] ^ place[5];
  endfunction

  function automatic logic [GROUP_INDEX-1:0] group_next(input logic [GROUP_INDEX-1:0] pointer);
    return (pointer == GROUP_INDEX'(GROUP_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // DESCRIPTOR GROUPS
  // Groups wait in a queue; the one being written sits in its own register, so that the choice
  // of slots starts from flip-flops.
  logic [GROUP_DEPTH-1:0][3:0]  group_valid_q;
  logic [GROUP_DEPTH-1:0][63:0] group_desc_q;
  logic [GROUP_INDEX-1:0]       group_head;
  logic [GROUP_INDEX-1:0]       group_tail;
  logic [GROUP_INDEX:0]         group_count;
  logic [3:0]                   current_open;
  logic [63:0]                  current_desc;
  logic [3:0]                   open_after;
  logic                         current_next;
  logic                         group_load;
  logic                         group_bypass;

  assign current_next = open_after == 4'd0;
  assign group_load = current_next && group_count != '0;
  assign group_bypass = current_next && group_count == '0 && group_push;

  // A group taken straight into the register is also written at the tail, where it is left,
  // so that the write waits for no decision of the slot choice.
  always_ff @(posedge clk) begin
    if (group_push) begin
      group_valid_q[group_tail] <= group_valid;
      group_desc_q[group_tail] <= group_desc;
    end
  end

  // The group at the head, read without passing the end of the queue.
  logic [3:0]  head_valid;
  logic [63:0] head_desc;

  always_comb begin
    head_valid = group_valid_q[0];
    head_desc = group_desc_q[0];
    for (int g = 1; g < GROUP_DEPTH; g++) begin
      if (group_head == GROUP_INDEX'(g)) begin
        head_valid = group_valid_q[g];
        head_desc = group_desc_q[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_head <= '0;
      group_tail <= '0;
      group_count <= '0;
      current_open <= '0;
    end else begin
      if (group_push && !group_bypass) begin
        group_tail <= group_next(group_tail);
      end
      if (group_load) begin
        group_head <= group_next(group_head);
      end
      group_count <= group_count + (GROUP_INDEX+1)'(group_push && !group_bypass) - (GROUP_INDEX+1)'(group_load);
      if (group_load) begin
        current_open <= head_valid;
      end else if (group_bypass) begin
        current_open <= group_valid;
      end else begin
        current_open <= open_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (group_load) begin
      current_desc <= head_desc;
    end else if (group_bypass) begin
      current_desc <= group_desc;
    end
  end

  assign group_room = group_count + (GROUP_INDEX+1)'(current_open != 4'd0) <= (GROUP_INDEX+1)'(GROUP_LIMIT);

  // SLOT CHOICE
  // Up to two descriptors of the head group go to the register files in a cycle, in slot
  // order, one to each file. Two of one lane go together unless the second has new_word, so
  // that the placement of the second never waits for the rounding of the first's end.
  logic [3:0]        slot_open;
  logic [3:0][2:0]   slot_lane;
  logic [3:0][10:0]  slot_length;
  logic [3:0]        slot_new_word;
  logic              first_valid;
  logic [1:0]        first_slot;
  logic              second_valid;
  logic [1:0]        second_slot;
  logic              second_issue;
  logic              same_lane;
  logic [2:0]        first_lane;
  logic [2:0]        second_lane;
  logic [7:0]        first_place;
  logic [7:0]        second_place;
  logic              first_file;
  logic              second_file;

  logic [LANES-1:0][7:0] entry_offset;
  logic [LANES-1:0][7:0] entry_place;

  function automatic logic [7:0] entry_next(input logic [7:0] place, input logic [7:0] offset, input int lane);
    return (9'(offset) + 9'd1 == cfg_desc_size[lane]) ? cfg_desc_base[lane] : place + 8'd1;
  endfunction

  // Two entries on; a region holds four entries at least, or its lane is never ready.
  function automatic logic [7:0] entry_skip(input logic [7:0] place, input logic [7:0] offset, input int lane);
    logic [8:0] beyond;
    beyond = 9'(offset) + 9'd2 - cfg_desc_size[lane];
    return beyond[8] ? place + 8'd2 : cfg_desc_base[lane] + beyond[7:0];
  endfunction

  function automatic logic [7:0] offset_skip(input logic [7:0] offset, input int lane);
    logic [8:0] beyond;
    beyond = 9'(offset) + 9'd2 - cfg_desc_size[lane];
    return beyond[8] ? offset + 8'd2 : beyond[7:0];
  endfunction

  always_comb begin
    slot_open = current_open;
    for (int i = 0; i < 4; i++) begin
      slot_lane[i] = current_desc[16*i +: 3];
      slot_length[i] = current_desc[16*i+3 +: 11];
      slot_new_word[i] = current_desc[16*i+14];
    end

    first_valid = 1'b0;
    first_slot = '0;
    second_valid = 1'b0;
    second_slot = '0;
    for (int i = 3; i >= 0; i--) begin
      if (slot_open[i]) begin
        second_valid = first_valid;
        second_slot = first_slot;
        first_valid = 1'b1;
        first_slot = 2'(i);
      end
    end

    first_lane = slot_lane[first_slot];
    second_lane = slot_lane[second_slot];
    same_lane = second_lane == first_lane;
    first_place = entry_place[first_lane];
    second_place = same_lane ? entry_next(first_place, entry_offset[first_lane], int'(first_lane)) : entry_place[second_lane];
    first_file = file_of(first_place);
    second_file = file_of(second_place);
    second_issue = first_valid && second_valid && second_file != first_file && !(same_lane && slot_new_word[second_slot]);

    open_after = slot_open & ~(first_valid ? 4'd1 << first_slot : 4'd0) & ~(second_issue ? 4'd1 << second_slot : 4'd0);
  end

  // ENTRY ADDRESSES
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic one;
      logic two;
      one = (first_valid && first_lane == 3'(lane)) != (second_issue && second_lane == 3'(lane));
      two = first_valid && first_lane == 3'(lane) && second_issue && second_lane == 3'(lane);
      if (rst || region_written[lane]) begin
        entry_offset[lane] <= '0;
        entry_place[lane] <= cfg_desc_base[lane];
      end else if (two) begin
        entry_offset[lane] <= offset_skip(entry_offset[lane], lane);
        entry_place[lane] <= entry_skip(entry_place[lane], entry_offset[lane], lane);
      end else if (one) begin
        entry_offset[lane] <= (9'(entry_offset[lane]) + 9'd1 == cfg_desc_size[lane]) ? 8'd0 : entry_offset[lane] + 8'd1;
        entry_place[lane] <= entry_next(entry_place[lane], entry_offset[lane], lane);
      end else begin
        // follows a region set after the reset
        entry_place[lane] <= cfg_desc_base[lane] + entry_offset[lane];
      end
    end
  end

  // PLACEMENT AND FILE WRITE
  // Each descriptor's end is placed behind the previous one of its lane, after the rest of
  // the word for new_word, so that its packet is known complete by the rows written. The
  // second of two of one lane adds both lengths to the lane's end.
  logic [1:0]       place_valid;
  logic [1:0][2:0]  place_lane;
  logic [1:0][10:0] place_length;
  logic [1:0]       place_new_word;
  logic [1:0]       place_round;
  logic [1:0][11:0] place_span;
  logic [1:0]       place_last;
  logic [1:0][6:0]  place_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= '0;
    end else begin
      place_valid[0] <= (first_valid & ~first_file) | (second_issue & ~second_file);
      place_valid[1] <= (first_valid & first_file) | (second_issue & second_file);
    end
  end

  always_ff @(posedge clk) begin
    for (int file = 0; file < 2; file++) begin
      if (first_valid && first_file == file[0]) begin
        place_lane[file] <= first_lane;
        place_length[file] <= slot_length[first_slot];
        place_new_word[file] <= slot_new_word[first_slot];
        place_round[file] <= slot_new_word[first_slot];
        place_span[file] <= 12'(slot_length[first_slot]);
        place_last[file] <= !(second_issue && same_lane);
        place_address[file] <= first_place[7:1];
      end else begin
        place_lane[file] <= second_lane;
        place_length[file] <= slot_length[second_slot];
        place_new_word[file] <= slot_new_word[second_slot];
        place_round[file] <= same_lane ? slot_new_word[first_slot] : slot_new_word[second_slot];
        place_span[file] <= same_lane ? 12'(slot_length[first_slot]) + 12'(slot_length[second_slot])
                                      : 12'(slot_length[second_slot]);
        place_last[file] <= 1'b1;
        place_address[file] <= second_place[7:1];
      end
    end
  end

  logic [LANES-1:0][14:0] write_end;
  logic [1:0][14:0]       place_start;
  logic [1:0][14:0]       place_end;
  logic [1:0][9:0]        place_need;

  always_comb begin
    for (int file = 0; file < 2; file++) begin
      place_start[file] = write_end[place_lane[file]];
      if (place_round[file] && place_start[file][4:0] != 5'd0) begin
        place_start[file] = {place_start[file][14:5] + 10'd1, 5'd0};
      end
      place_end[file] = place_start[file] + 15'(place_span[file]);
      place_need[file] = place_end[file][14:5] + 10'(place_end[file][4:0] != 5'd0);

      file_write[file] = place_valid[file];
      file_write_address[file] = place_address[file];
      file_write_data[file] = {42'd0, place_need[file], place_new_word[file], place_length[file]};
    end
  end

  logic [LANES-1:0][8:0] written_count;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst || region_written[lane]) begin
        write_end[lane] <= '0;
        written_count[lane] <= '0;
      end else begin
        for (int file = 0; file < 2; file++) begin
          if (place_valid[file] && place_last[file] && place_lane[file] == 3'(lane)) begin
            write_end[lane] <= place_end[file];
          end
        end
        written_count[lane] <= written_count[lane] + 9'(place_valid[0] && place_lane[0] == 3'(lane))
                                                     + 9'(place_valid[1] && place_lane[1] == 3'(lane));
      end
    end
  end

  // ENTRIES IN USE
  // An entry is taken when its group arrives and given back when its packet is scheduled.
  logic [LANES-1:0]      pop;
  logic [LANES-1:0]      pop_pair;  // pops the entry behind the head as well

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pop[lane] = sched_fire && sched_lane == 3'(lane);
      pop_pair[lane] = PAIRS && pop[lane] && sched_pair;
    end
  end

  // The sums are formed from the descriptors as they stand; the late take of the group and the
  // scheduler's pop only choose among them.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] arriving;
      logic [8:0] grown;
      arriving = '0;
      for (int i = 0; i < 4; i++) begin
        arriving = arriving + 3'(group_valid[i] && group_desc[16*i +: 3] == 3'(lane));
      end
      grown = desc_used[lane] + 9'(arriving);
      if (rst) begin
        desc_used[lane] <= '0;
      end else begin
        case ({group_push, pop[lane]})
          2'b00: desc_used[lane] <= desc_used[lane];
          2'b01: desc_used[lane] <= desc_used[lane] - 9'd1 - 9'(pop_pair[lane]);
          2'b10: desc_used[lane] <= grown;
          default: desc_used[lane] <= grown - 9'd1 - 9'(pop_pair[lane]);
        endcase
      end
    end
  end

  // PREFETCH READS
  // Each lane keeps up to three descriptors in registers. With the one behind the head shown
  // to the scheduler, a lane can be handed over in back to back cycles although a read takes
  // one cycle and is issued in the cycle of the hand-over. At two and three slots a lane keeps
  // six and shows four, so that it can hand over pairs in back to back cycles, and it may read
  // two entries in a cycle, one from each file.
  desc_t [LANES-1:0][DEPTH-1:0]     queue;  // entry 0 is the head
  logic [LANES-1:0][COUNT_BITS-1:0] queue_count;
  logic [LANES-1:0][7:0]            fetch_offset;
  logic [LANES-1:0][7:0]            fetch_place;
  logic [LANES-1:0][8:0]            fetched;
  logic [LANES-1:0]                 in_flight;
  logic [LANES-1:0]                 wanted;
  logic [1:0]                       pick_valid;
  logic [1:0][2:0]                  pick_lane;
  logic [1:0]                       arriving_valid;
  logic [1:0][2:0]                  arriving_lane;
  logic [LANES-1:0]                 in_flight_second;  // the lane's second read is in flight
  logic [LANES-1:0]                 wanted_deep;
  logic [LANES-1:0]                 wanted_two;
  logic [LANES-1:0]                 wanted_short;  // holds fewer than three, so reads first
  logic [LANES-1:0][7:0]            fetch_after;
  logic [1:0]                       second_read;  // the entry after the other file's read
  logic [LANES-1:0]                 fetch_two;
  logic [1:0]                       arriving_second;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      wanted[lane] = (written_count[lane] != fetched[lane])
                     && (3'(queue_count[lane]) + 3'(in_flight[lane]) - 3'(pop[lane]) - 3'(pop_pair[lane]) < 3'(PREFETCH));
      if (PAIRS) begin
        wanted[lane] = wanted_deep[lane];
      end
    end
    for (int file = 0; file < 2; file++) begin
      pick_valid[file] = 1'b0;
      pick_lane[file] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (wanted[lane] && file_of(fetch_place[lane]) == file[0]) begin
          pick_valid[file] = 1'b1;
          pick_lane[file] = 3'(lane);
        end
      end
      if (PAIRS) begin
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (wanted_short[lane] && file_of(fetch_place[lane]) == file[0]) begin
            pick_lane[file] = 3'(lane);
          end
        end
      end
      file_read[file] = pick_valid[file];
      file_read_address[file] = fetch_place[pick_lane[file]][7:1];
    end

    // A file left idle reads the entry after the other file's read, if that entry is in it
    second_read = '0;
    fetch_two = '0;
    if (PAIRS) begin
      for (int file = 0; file < 2; file++) begin
        second_read[file] = !pick_valid[file] && pick_valid[1 - file] && wanted_two[pick_lane[1 - file]];
        if (second_read[file]) begin
          file_read[file] = 1'b1;
          file_read_address[file] = fetch_after[pick_lane[1 - file]][7:1];
          fetch_two[pick_lane[1 - file]] = 1'b1;
        end
      end
    end
  end

  // Entries 31 and 32 (and 63 and 64, and so on) lie in one file, as may the first entry of a
  // region after its last, so a second read is only wanted where the next entry is in the other file.
  // A lane that holds fewer than three reads before the others, as all lanes did with a prefetch of
  // three; otherwise the low lanes, refilling to six, keep the files from a high lane running dry.
  if (PAIRS) begin : g_fetch_two
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [3:0] held;
        logic [8:0] waiting;
        held = 4'(queue_count[lane]) + 4'(in_flight[lane]) + 4'(in_flight_second[lane]) - 4'(pop[lane])
               - 4'(pop_pair[lane]);
        waiting = written_count[lane] - fetched[lane];
        fetch_after[lane] = entry_next(fetch_place[lane], fetch_offset[lane], lane);
        wanted_deep[lane] = waiting != 9'd0 && held < 4'(DEPTH);
        wanted_short[lane] = waiting != 9'd0 && held < 4'(PREFETCH);
        wanted_two[lane] = waiting > 9'd1 && held + 4'd1 < 4'(DEPTH)
                           && file_of(fetch_after[lane]) != file_of(fetch_place[lane]);
      end
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (rst || region_written[lane]) begin
          in_flight_second[lane] <= 1'b0;
        end else begin
          in_flight_second[lane] <= fetch_two[lane];
        end
      end
      if (rst) begin
        arriving_second <= '0;
      end else begin
        arriving_second <= second_read;
      end
    end
  end else begin : g_fetch_one
    assign in_flight_second = '0;
    assign wanted_deep = '0;
    assign wanted_two = '0;
    assign wanted_short = '0;
    assign fetch_after = '0;
    assign arriving_second = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arriving_valid <= '0;
    end else begin
      arriving_valid <= pick_valid;
      if (PAIRS) begin
        arriving_valid <= pick_valid | second_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    arriving_lane <= pick_lane;
    if (PAIRS) begin
      arriving_lane[0] <= second_read[0] ? pick_lane[1] : pick_lane[0];
      arriving_lane[1] <= second_read[1] ? pick_lane[0] : pick_lane[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic picked;
      picked = (pick_valid[0] && pick_lane[0] == 3'(lane)) || (pick_valid[1] && pick_lane[1] == 3'(lane));
      if (rst || region_written[lane]) begin
        fetch_offset[lane] <= '0;
        fetch_place[lane] <= cfg_desc_base[lane];
        fetched[lane] <= '0;
        in_flight[lane] <= 1'b0;
      end else begin
        in_flight[lane] <= picked;
        if (picked) begin
          fetched[lane] <= fetched[lane] + 9'd1;
          if (9'(fetch_offset[lane]) + 9'd1 == cfg_desc_size[lane]) begin
            fetch_offset[lane] <= '0;
            fetch_place[lane] <= cfg_desc_base[lane];
          end else begin
            fetch_offset[lane] <= fetch_offset[lane] + 8'd1;
            fetch_place[lane] <= fetch_place[lane] + 8'd1;
          end
          if (PAIRS && fetch_two[lane]) begin
            fetched[lane] <= fetched[lane] + 9'd2;
            fetch_offset[lane] <= offset_skip(fetch_offset[lane], lane);
            fetch_place[lane] <= entry_skip(fetch_place[lane], fetch_offset[lane], lane);
          end
        end else begin
          fetch_place[lane] <= cfg_desc_base[lane] + fetch_offset[lane];
        end
      end
    end
  end

  // LANE QUEUES
  // A descriptor read lands behind the ones kept, after this cycle's hand-over.
  logic [LANES-1:0]                 arrive;
  desc_t [LANES-1:0]                arrive_entry;
  logic [LANES-1:0][COUNT_BITS-1:0] kept;
  logic [LANES-1:0][COUNT_BITS-1:0] count_next;
  desc_t [LANES-1:0]                head_next;
  desc_t [LANES-1:0]                behind_next;
  logic [LANES-1:0]                 arrive_second;
  desc_t [LANES-1:0]                arrive_second_entry;
  desc_t [LANES-1:0][DEPTH-1:0]     queue_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      arrive[lane] = 1'b0;
      arrive_entry[lane] = file_read_data[0][21:0];
      for (int file = 0; file < 2; file++) begin
        if (arriving_valid[file] && arriving_lane[file] == 3'(lane) && !(PAIRS && arriving_second[file])) begin
          arrive[lane] = 1'b1;
          arrive_entry[lane] = file_read_data[file][21:0];
        end
      end
      kept[lane] = queue_count[lane] - COUNT_BITS'(pop[lane]) - COUNT_BITS'(pop_pair[lane]);
      count_next[lane] = kept[lane] + COUNT_BITS'(arrive[lane]);
      head_next[lane] = pop[lane] ? queue[lane][1] : queue[lane][0];
      behind_next[lane] = pop[lane] ? queue[lane][2] : queue[lane][1];
      if (pop_pair[lane]) begin
        head_next[lane] = queue[lane][2];
      end
      if (arrive[lane] && kept[lane] == 2'd0) begin
        head_next[lane] = arrive_entry[lane];
      end
      if (arrive[lane] && kept[lane] == 2'd1) begin
        behind_next[lane] = arrive_entry[lane];
      end
      if (PAIRS) begin
        count_next[lane] = kept[lane] + COUNT_BITS'(arrive[lane]) + COUNT_BITS'(arrive_second[lane]);
        head_next[lane] = queue_next[lane][0];
        behind_next[lane] = queue_next[lane][1];
      end
    end
  end

  // The second read of a lane arrives beside its first and lands behind it.
  if (PAIRS) begin : g_queue_deep
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        arrive_second[lane] = 1'b0;
        arrive_second_entry[lane] = file_read_data[0][21:0];
        for (int file = 0; file < 2; file++) begin
          if (arriving_valid[file] && arriving_second[file] && arriving_lane[file] == 3'(lane)) begin
            arrive_second[lane] = 1'b1;
            arrive_second_entry[lane] = file_read_data[file][21:0];
          end
        end
        for (int i = 0; i < DEPTH; i++) begin
          queue_next[lane][i] = queue[lane][i];
          if (pop_pair[lane]) begin
            queue_next[lane][i] = queue[lane][(i + 2) % DEPTH];
          end else if (pop[lane]) begin
            queue_next[lane][i] = queue[lane][(i + 1) % DEPTH];
          end
          if (arrive[lane] && kept[lane] == COUNT_BITS'(i)) begin
            queue_next[lane][i] = arrive_entry[lane];
          end
          if (arrive_second[lane] && kept[lane] + COUNT_BITS'(1) == COUNT_BITS'(i)) begin
            queue_next[lane][i] = arrive_second_entry[lane];
          end
        end
      end
    end

    second_read_after: assert property (@(posedge clk) disable iff (rst)
                                        arriving_valid[0] && arriving_valid[1] && arriving_second[0] != arriving_second[1]
                                        |-> arriving_lane[0] == arriving_lane[1]);
  end else begin : g_queue_shallow
    assign arrive_second = '0;
    assign arrive_second_entry = '0;
    assign queue_next = '0;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < PREFETCH; i++) begin
        if (arrive[lane] && kept[lane] == 2'(i)) begin
          queue[lane][i] <= arrive_entry[lane];
        end else if (pop_pair[lane] && i < PREFETCH - 2) begin
          queue[lane][i] <= queue[lane][(i + 2) % PREFETCH];
        end else if (pop[lane] && i < PREFETCH - 1) begin
          queue[lane][i] <= queue[lane][(i + 1) % PREFETCH];
        end
      end
      if (PAIRS) begin
        queue[lane] <= queue_next[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        queue_count[lane] <= '0;
      end else begin
        queue_count[lane] <= count_next[lane];
      end
    end
  end

  // READY FLAGS
  // The flags are registered from the queues after this cycle's hand-over and arrivals; the
  // lengths are those of the queue entries themselves.
  function automatic logic complete(input logic [9:0] rows, input logic [9:0] need);
    logic [9:0] margin;
    margin = rows - need;
    return !margin[9];
  endfunction

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        pkt_ready[lane] <= 1'b0;
        pkt_next_ready[lane] <= 1'b0;
      end else begin
        pkt_ready[lane] <= count_next[lane] >= 2'd1 && complete(written_rows[lane], head_next[lane].need);
        pkt_next_ready[lane] <= count_next[lane] >= 2'd2 && complete(written_rows[lane], behind_next[lane].need);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pkt_granules[lane] = queue[lane][0].length;
      pkt_next_granules[lane] = queue[lane][1].length;
    end
  end

  // Third and fourth packets, for a lane picked again while its pair is taken
  if (PAIRS) begin : g_view_deep
    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (rst) begin
          pkt_third_ready[lane] <= 1'b0;
          pkt_fourth_ready[lane] <= 1'b0;
        end else begin
          pkt_third_ready[lane] <= count_next[lane] >= COUNT_BITS'(3) && complete(written_rows[lane], queue_next[lane][2].need);
          pkt_fourth_ready[lane] <= count_next[lane] >= COUNT_BITS'(4) && complete(written_rows[lane], queue_next[lane][3].need);
        end
      end
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        pkt_third_granules[lane] = queue[lane][2].length;
        pkt_fourth_granules[lane] = queue[lane][3].length;
      end
    end
  end else begin : g_view_shallow
    assign pkt_third_ready = '0;
    assign pkt_third_granules = '0;
    assign pkt_fourth_ready = '0;
    assign pkt_fourth_granules = '0;
  end

  // PLACEMENT OF THE HANDED-OVER PACKET
  // Each lane keeps the granule after its last packet, counted since reset, and the row of
  // the region that holds it. The packet after a new_word one starts at the next row.
  logic [LANES-1:0][14:0] cursor;
  logic [LANES-1:0][7:0]  cursor_row;
  logic [LANES-1:0]       rest_valid;  // the last packet sent ended inside a quarter
  logic                   last_valid;
  logic [2:0]             last_lane;
  desc_t                  head;
  logic [8:0]             rows;
  logic                   rounded;
  logic [14:0]            start;
  logic [7:0]             start_row;
  logic [14:0]            finish;
  logic [8:0]             finish_sum;
  logic [7:0]             finish_row;
  logic                   follows;

  function automatic logic [7:0] row_after(input logic [7:0] row, input logic [8:0] count);
    return (9'(row) + 9'd1 == count) ? 8'd0 : row + 8'd1;
  endfunction

  // Each lane's start and first row are formed from its registers, so that the late lane
  // choice only selects them.
  logic [LANES-1:0]       lane_rounded;
  logic [LANES-1:0][14:0] lane_start;
  logic [LANES-1:0][7:0]  lane_start_row;
  logic [LANES-1:0][7:0]  lane_row;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rounded[lane] = queue[lane][0].new_word && cursor[lane][4:0] != 5'd0;
      lane_start[lane] = lane_rounded[lane] ? {cursor[lane][14:5] + 10'd1, 5'd0} : cursor[lane];
      lane_start_row[lane] = lane_rounded[lane] ? row_after(cursor_row[lane], cfg_region_rows[lane]) : cursor_row[lane];
      lane_row[lane] = cfg_region_base[lane] + lane_start_row[lane];
    end
  end

  always_comb begin
    head = queue[sched_lane][0];
    rows = cfg_region_rows[sched_lane];
    rounded = lane_rounded[sched_lane];
    start = lane_start[sched_lane];
    start_row = lane_start_row[sched_lane];
    finish = start + 15'(head.length);
    finish_sum = 9'(start_row) + 9'(finish[14:5] - start[14:5]);
    finish_row = (finish_sum >= rows) ? 8'(finish_sum - rows) : finish_sum[7:0];
    follows = last_valid && last_lane == sched_lane && !rounded;

    sched_packet.lane = sched_lane;
    sched_packet.row = lane_row[sched_lane];
    sched_packet.offset = start[4:0];
    sched_packet.length = head.length;
    sched_packet.end_row = finish[14:5];
    sched_packet.from_lane = rest_valid[sched_lane] && !rounded && !follows;
    sched_packet.follows = follows;
  end

  // SECOND PACKET OF A PAIR
  // The packet behind the head is placed from the head's finish, as a hand-over in the next
  // cycle would place it. It follows the head unless its new_word moves it to the next row, so
  // the rest of its first quarter never comes from the lane register. Each lane's placement is
  // formed from its registers, so that the late lane choice only selects it.
  logic [LANES-1:0][14:0] last_finish;      // granule after the lane's last packet handed over
  logic [LANES-1:0][7:0]  last_finish_row;

  if (PAIRS) begin : g_pair
    logic [LANES-1:0][14:0] head_finish;
    logic [LANES-1:0][7:0]  head_finish_row;
    logic [LANES-1:0]       behind_rounded;
    logic [LANES-1:0][14:0] behind_start;
    logic [LANES-1:0][7:0]  behind_start_row;
    logic [LANES-1:0][7:0]  behind_row;
    logic [LANES-1:0][14:0] behind_finish;
    logic [LANES-1:0][7:0]  behind_finish_row;

    function automatic logic [7:0] row_on(input logic [7:0] row, input logic [14:0] first, input logic [14:0] after,
                                          input logic [8:0] count);
      logic [8:0] sum;
      sum = 9'(row) + 9'(after[14:5] - first[14:5]);
      return (sum >= count) ? 8'(sum - count) : sum[7:0];
    endfunction

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        head_finish[lane] = lane_start[lane] + 15'(queue[lane][0].length);
        head_finish_row[lane] = row_on(lane_start_row[lane], lane_start[lane], head_finish[lane], cfg_region_rows[lane]);
        behind_rounded[lane] = queue[lane][1].new_word && head_finish[lane][4:0] != 5'd0;
        behind_start[lane] = behind_rounded[lane] ? {head_finish[lane][14:5] + 10'd1, 5'd0} : head_finish[lane];
        behind_start_row[lane] = behind_rounded[lane] ? row_after(head_finish_row[lane], cfg_region_rows[lane])
                                                      : head_finish_row[lane];
        behind_row[lane] = cfg_region_base[lane] + behind_start_row[lane];
        behind_finish[lane] = behind_start[lane] + 15'(queue[lane][1].length);
        behind_finish_row[lane] = row_on(behind_start_row[lane], behind_start[lane], behind_finish[lane],
                                         cfg_region_rows[lane]);
        last_finish[lane] = sched_pair ? behind_finish[lane] : finish;
        last_finish_row[lane] = sched_pair ? behind_finish_row[lane] : finish_row;
      end

      sched_second.lane = sched_lane;
      sched_second.row = behind_row[sched_lane];
      sched_second.offset = behind_start[sched_lane][4:0];
      sched_second.length = queue[sched_lane][1].length;
      sched_second.end_row = behind_finish[sched_lane][14:5];
      sched_second.from_lane = 1'b0;
      sched_second.follows = !behind_rounded[sched_lane];
    end

    pair_whole: assert property (@(posedge clk) disable iff (rst)
                                 sched_fire && sched_pair |-> !sched_drop && queue_count[sched_lane] >= 2'd2);
  end else begin : g_single
    assign sched_second = '0;
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign last_finish[lane] = finish;
      assign last_finish_row[lane] = finish_row;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst || region_written[lane]) begin
        cursor[lane] <= '0;
        cursor_row[lane] <= '0;
        rest_valid[lane] <= 1'b0;
      end else if (pop[lane]) begin
        cursor[lane] <= last_finish[lane];
        cursor_row[lane] <= last_finish_row[lane];
        rest_valid[lane] <= !sched_drop && last_finish[lane][1:0] != 2'd0;
      end
    end
  end

  // A drop breaks the run of its lane in the send queue, since the next packet of the lane
  // no longer starts where the last one sent ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else if (sched_fire && !sched_drop) begin
      last_valid <= 1'b1;
    end else if (sched_fire && last_lane == sched_lane) begin
      last_valid <= 1'b0;
    end else if (region_written[last_lane]) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sched_fire && !sched_drop) begin
      last_lane <= sched_lane;
    end
  end

  // SPACE GIVEN BACK
  // Rows are given back as packets are taken. A lane with no packet left in the send queue
  // gives back everything before its cursor, which covers the packets dropped behind the last
  // one taken.
  logic [LANES-1:0][SENDING-1:0] outstanding;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0]  done_count;
      logic [SENDING-1:0] left;
      logic [14:0] cursor_next;
      logic [9:0]  done_last;
      done_count = 2'(done_valid[0] && done_lane[0] == 3'(lane)) + 2'(done_valid[1] && done_lane[1] == 3'(lane));
      left = outstanding[lane] + SENDING'(pop[lane] && !sched_drop) + SENDING'(pop_pair[lane]) - SENDING'(done_count);
      cursor_next = pop[lane] ? last_finish[lane] : cursor[lane];
      done_last = (done_valid[1] && done_lane[1] == 3'(lane)) ? done_row[1] : done_row[0];
      if (rst || region_written[lane]) begin
        outstanding[lane] <= '0;
        free_rows[lane] <= '0;
      end else begin
        outstanding[lane] <= left;
        if (left == '0) begin
          free_rows[lane] <= cursor_next[14:5];
        end else if (done_count != 2'd0) begin
          free_rows[lane] <= done_last;
        end
      end
    end
  end

endmodule
