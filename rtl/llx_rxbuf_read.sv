// Receive buffer read side: chooses rows and descriptors and reads them for the analyzer port.
module llx_rxbuf_read
  import llx_pkg::*;
#(
  parameter int PAIRS = 2,                                // descriptor pairs per transfer, 1 or 2
  parameter int PUSHES = 2                                // descriptors written per cycle, at most
) (
  input  logic                          link_clock,
  input  logic                          link_reset,
  input  logic                          half_clock,
  input  logic                          half_reset,
  input  logic                          even_cycle,
  input  logic                          hold,             // the staging asks for the next even cycle's slot
  output logic                          row_free,         // the memory reads no row in this even cycle
  input  logic [LANES-1:0]              restart,          // the lane starts again at its region's start
  input  logic [LANES-1:0][7:0]         cfg_region_base,
  input  logic [LANES-1:0][8:0]         cfg_region_rows,
  input  logic [LANES-1:0][7:0]         cfg_desc_base,
  input  logic [LANES-1:0][8:0]         cfg_desc_size,
  input  logic [LANES-1:0][8:0]         written_0,
  input  logic [LANES-1:0][8:0]         written_1,
  input  logic [LANES-1:0]              marker_valid,
  input  logic [LANES-1:0][8:0]         marker_row,
  input  logic [LANES-1:0][8:0]         marker_count,
  input  logic                          short_valid,      // a word flushed in its first half starts here
  input  logic [7:0]                    short_row,
  input  logic                          short_half,
  input  logic [1:0]                    done_valid,       // file f wrote a descriptor of done_lane[f]
  input  logic [1:0][2:0]               done_lane,
  output logic                          row_read,
  output logic [1:0][7:0]               row_address,      // per bank
  input  logic [1:0][511:0]             bank_read_data,
  output logic [1:0]                    file_read,
  output logic [1:0][6:0]               file_address,
  input  logic [1:0][63:0]              file_read_data,
  output logic                          release_row,
  output logic [2:0]                    release_row_lane,
  output logic                          release_short,
  output logic                          release_desc,
  output logic [2:0]                    release_desc_lane,
  output logic [2:0]                    release_desc_count,
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic                          out_word_valid,
  output logic [2:0]                    out_lane,
  output logic [1023:0]                 out_data,
  output logic [3:0]                    out_desc_valid,
  output logic [255:0]                  out_desc
);

  localparam int MOST = 2 * PAIRS;                        // descriptors per transfer

  // A cycle of even phase starts with a clk_half edge. A transfer is issued in such a cycle and its
  // row and descriptors are read at the end of it, so the memories hold them through the next cycle,
  // and the analyzer port's boundary register takes them straight from the memories at the clk_half
  // edge that ends it. Bank 0 holds the first half of a row for even lanes and the second half for
  // odd lanes. A word that starts in the second half of a row ends in the first half of the next.
  typedef struct packed {
    logic       word;
    logic [2:0] lane;
    logic [7:0] row;
    logic [1:0][7:0] bank_row; // row read in each bank
    logic       phase;         // the word starts in the second half of its row
    logic [2:0] count;         // descriptors, 0 to MOST
    logic [2:0] desc_lane;
    logic [7:0] entry;         // first descriptor entry
  } transfer_t;

  // LANE READ STATE
  logic [LANES-1:0][7:0]  read_row;
  logic [LANES-1:0][7:0]  read_second;
  logic [LANES-1:0]       read_phase;
  logic [LANES-1:0][8:0]  read_sequence;
  logic [LANES-1:0][7:0]  desc_offset;
  logic [LANES-1:0][8:0]  sent;
  logic [LANES-1:0][8:0]  ready;
  logic [LANES-1:0][1:0]  mark_valid;
  logic [LANES-1:0][1:0][8:0] mark_row;
  logic [LANES-1:0][1:0][8:0] mark_count;

  logic [LANES-1:0]       readable;
  logic [LANES-1:0][8:0]  sendable;

  // Descriptors written, in order
  logic [LANES-1:0][8:0]  written;

  if (PUSHES == 1) begin : g_in_order
    // One descriptor a cycle is written a cycle after it comes, whichever file takes it.
    always_ff @(posedge link_clock) begin
      if (link_reset) begin
        written <= '0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic one;
          one = (done_valid[0] & (done_lane[0] == 3'(lane))) | (done_valid[1] & (done_lane[1] == 3'(lane)));
          written[lane] <= restart[lane] ? 9'd0 : written[lane] + 9'(one);
        end
      end
    end
  end else begin : g_two_files
    // The lane's descriptors alternate files from the parity of its first entry, and each file
    // writes in order, so the shorter run of the two bounds the prefix.
    logic [LANES-1:0][1:0][8:0] done;

    always_ff @(posedge link_clock) begin
      if (link_reset) begin
        done <= '0;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int f = 0; f < 2; f++) begin
            done[lane][f] <= restart[lane] ? 9'd0 : done[lane][f] + 9'(done_valid[f] & (done_lane[f] == 3'(lane)));
          end
        end
      end
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [8:0] first;
        logic [8:0] other;
        logic [8:0] lead;
        first = done[lane][cfg_desc_base[lane][0]];
        other = done[lane][~cfg_desc_base[lane][0]];
        lead = first - other;
        if (cfg_desc_size[lane] == 9'd1) begin
          written[lane] = first;
        end else if (lead != 9'd0 && lead < 9'd256) begin
          written[lane] = {other[7:0], 1'b1};
        end else begin
          written[lane] = {first[7:0], 1'b0};
        end
      end
    end
  end

  // Descriptors that may leave, counted after this cycle's issue and registered for the selection
  logic [LANES-1:0][8:0]  sent_next;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      sendable <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [8:0] by_row;
        logic [8:0] by_write;
        by_row = ready[lane] - sent_next[lane];
        by_write = written[lane] - sent_next[lane];
        sendable[lane] <= (by_row < by_write) ? by_row : by_write;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      readable[lane] = (written_0[lane] != read_sequence[lane]) & (written_1[lane] != read_sequence[lane]);
    end
  end

  // SELECTION
  // Words and descriptors are chosen apart, each round robin over the lanes, so a transfer may
  // carry the descriptors of another lane than its word.
  transfer_t  selected;
  logic       selected_any;
  logic [2:0] word_turn;
  logic [2:0] desc_turn;

  // Each lane's candidate word and descriptor group, then one lane for each, round robin
  logic [LANES-1:0][7:0] lane_row;
  logic [LANES-1:0][7:0] lane_row_second;
  logic [LANES-1:0][1:0][7:0] lane_bank_row;
  logic [LANES-1:0][7:0] lane_entry;
  logic [LANES-1:0][2:0] lane_count;
  transfer_t             choice;
  logic                  choice_any;

  // The entries left before each lane's region wraps are kept in a register, formed for every
  // lane from its own offset, so that the choice starts from registers.
  logic [LANES-1:0][8:0] to_wrap;
  logic [LANES-1:0]      desc_waiting;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] most;
      lane_row[lane] = cfg_region_base[lane] + read_row[lane];
      lane_row_second[lane] = cfg_region_base[lane] + read_second[lane];
      for (int b = 0; b < 2; b++) begin
        lane_bank_row[lane][b] = (b[0] == (read_phase[lane] ^ lane[0])) ? lane_row[lane] : lane_row_second[lane];
      end
      lane_entry[lane] = cfg_desc_base[lane] + desc_offset[lane];
      most = (sendable[lane] < to_wrap[lane]) ? sendable[lane] : to_wrap[lane];
      lane_count[lane] = (most > 9'(MOST)) ? 3'(MOST) : 3'(most);
      desc_waiting[lane] = sendable[lane] != 9'd0 && to_wrap[lane] != 9'd0;
    end
  end

  // Round robin from the lane after the last one served: the lowest candidate at or above the
  // turn, else the lowest of all.
  function automatic logic [LANES-1:0] first_from(logic [LANES-1:0] candidates, logic [2:0] turn);
    logic [LANES-1:0] above;
    logic [LANES-1:0] pool;
    above = candidates & ({LANES{1'b1}} << turn);
    pool = (above != '0) ? above : candidates;
    return pool & ~(pool - LANES'(1));
  endfunction

  always_comb begin
    logic [LANES-1:0] word_hot;
    logic [LANES-1:0] desc_hot;
    logic             word_found;
    logic             desc_found;
    logic [2:0]       word_lane;
    logic [2:0]       desc_lane;
    word_hot = first_from(readable, word_turn);
    desc_hot = first_from(desc_waiting, desc_turn);
    word_found = readable != '0;
    desc_found = desc_waiting != '0;
    word_lane = '0;
    desc_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (word_hot[lane]) begin
        word_lane = word_lane | 3'(lane);
      end
      if (desc_hot[lane]) begin
        desc_lane = desc_lane | 3'(lane);
      end
    end
    choice.word = word_found;
    choice.lane = word_lane;
    choice.row = lane_row[word_lane];
    choice.bank_row = lane_bank_row[word_lane];
    choice.phase = read_phase[word_lane];
    choice.desc_lane = desc_lane;
    choice.entry = lane_entry[desc_lane];
    choice.count = lane_count[desc_lane];
    choice_any = word_found | desc_found;
  end

  // The choice is made in the cycle before an issue, from the state that the last issue left.
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      selected_any <= 1'b0;
      selected <= '0;
    end else if (!even_cycle) begin
      selected <= choice;
      selected_any <= choice_any;
    end
  end

  // ISSUE AND REPLAY
  // A transfer counts as taken once the port's boundary register took it at the clk_half edge after
  // its read. One that was not taken (the analyzer held its last transfer, or a divider sync put off
  // the edge) is issued again in the next even cycle, in order; reads change neither the buffer nor
  // the descriptor files.
  transfer_t  last;                      // the transfer issued last
  logic       pending;                   // last was issued and not yet taken
  logic       presented;                 // last was read at the end of the previous cycle
  logic       captured;                  // clk_half: the port took the transfer at the last edge
  logic       taken;
  logic       replay;
  logic       fresh;
  logic       issue;
  transfer_t  chosen;

  // WRITE BACKLOG
  // An even cycle held for the staging issues nothing, and its memory slot writes. A transfer that
  // waits to be issued again waits one more turn. row_free is set a cycle ahead for every even cycle
  // that cannot read a row.
  logic held;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      held <= 1'b0;
      row_free <= 1'b0;
    end else if (!even_cycle) begin
      held <= hold;
      row_free <= hold | (~(pending & last.word) & ~(choice_any & choice.word));
    end
  end

  assign taken = even_cycle & pending & captured;
  assign replay = even_cycle & pending & ~captured & ~held;
  assign fresh = even_cycle & ~held & ~replay & selected_any;
  assign issue = replay | fresh;
  assign chosen = replay ? last : selected;

  always_comb begin
    sent_next = sent;
    if (fresh) begin
      sent_next[selected.desc_lane] = sent[selected.desc_lane] + 9'(selected.count);
    end
  end

  // A descriptor group never runs past the end of its region, so one subtraction wraps it.
  logic [7:0] desc_advance;

  always_comb begin
    logic [9:0] sum;
    sum = 10'(desc_offset[selected.desc_lane]) + 10'(selected.count);
    desc_advance = (sum >= 10'(cfg_desc_size[selected.desc_lane])) ? 8'(sum - 10'(cfg_desc_size[selected.desc_lane]))
                                                                   : 8'(sum);
  end

  // After an advance the entries left are the size less the offset and the count, or, where
  // that is not above zero and the offset wraps, the size less the wrapped offset.
  always_ff @(posedge link_clock) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [10:0] left;
      logic [7:0]  wrapped;
      logic [8:0]  left_wrapped;
      left = 11'(cfg_desc_size[lane]) - 11'(desc_offset[lane]) - 11'(selected.count);
      wrapped = desc_offset[lane] + 8'(selected.count) - 8'(cfg_desc_size[lane]);
      left_wrapped = cfg_desc_size[lane] - 9'(wrapped);
      if (link_reset || restart[lane]) begin
        to_wrap[lane] <= cfg_desc_size[lane];
      end else if (fresh && selected.count != 3'd0 && selected.desc_lane == 3'(lane)) begin
        to_wrap[lane] <= ($signed(left) <= 11'sd0) ? left_wrapped : 9'(left);
      end else begin
        to_wrap[lane] <= cfg_desc_size[lane] - 9'(desc_offset[lane]);
      end
    end
  end

  // WORDS FLUSHED IN THEIR FIRST HALF
  // Such a word gives back only its first half, and the lane's next word starts in the half after
  // it. The mark is set by the flush, before the word counts as written, and cleared by its issue.
  logic [255:0][1:0] short_mark;
  logic              short_now;

  assign short_now = short_mark[selected.row][selected.phase];

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      short_mark <= '0;
    end else begin
      if (fresh && selected.word) begin
        short_mark[selected.row][selected.phase] <= 1'b0;
      end
      if (short_valid) begin
        short_mark[short_row][short_half] <= 1'b1;
      end
    end
  end

  function automatic logic [7:0] next_row(input logic [7:0] row, input logic [8:0] rows);
    return (9'(row) + 9'd1 >= rows) ? 8'd0 : row + 8'd1;
  endfunction

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      pending <= 1'b0;
      presented <= 1'b0;
      word_turn <= '0;
      desc_turn <= '0;
      read_row <= '0;
      read_second <= '0;
      read_phase <= '0;
      read_sequence <= '0;
      desc_offset <= '0;
      sent <= '0;
    end else begin
      presented <= issue;
      if (even_cycle) begin
        pending <= issue | (held & pending & ~captured);
      end
      if (fresh) begin
        if (selected.word) begin
          logic [7:0] row;
          logic [7:0] second;
          logic [8:0] rows;
          row = read_row[selected.lane];
          second = read_second[selected.lane];
          rows = cfg_region_rows[selected.lane];
          case ({short_now, selected.phase})
            2'b00: begin
              read_row[selected.lane] <= next_row(row, rows);
              read_second[selected.lane] <= next_row(row, rows);
            end
            2'b01: begin
              read_row[selected.lane] <= second;
              read_second[selected.lane] <= next_row(second, rows);
            end
            2'b10: begin
              read_second[selected.lane] <= next_row(row, rows);
            end
            default: begin
              read_row[selected.lane] <= second;
            end
          endcase
          read_phase[selected.lane] <= selected.phase ^ short_now;
          read_sequence[selected.lane] <= read_sequence[selected.lane] + 9'd1;
          word_turn <= selected.lane + 3'd1;
        end
        if (selected.count != 3'd0) begin
          desc_offset[selected.desc_lane] <= desc_advance;
          sent <= sent_next;
          desc_turn <= selected.desc_lane + 3'd1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (restart[lane]) begin
          read_row[lane] <= '0;
          read_second[lane] <= '0;
          read_phase[lane] <= 1'b0;
          read_sequence[lane] <= '0;
          desc_offset[lane] <= '0;
          sent[lane] <= '0;
        end
      end
    end
  end

  logic last_short;

  always_ff @(posedge link_clock) begin
    if (issue) begin
      last <= chosen;
    end
    if (fresh) begin
      last_short <= short_now;
    end
  end

  assign row_read = issue & chosen.word;

  assign row_address = chosen.bank_row;

  // DESCRIPTOR READS
  // The last pair of a transfer is read with its row. With two pairs the first is read a cycle
  // earlier, for the transfer chosen then, and kept while that transfer is issued again.
  function automatic logic [1:0][7:0] pair_entries(input logic [7:0] first);
    return {first + 8'd1, first};
  endfunction

  logic [1:0][63:0] first_descriptors;

  always_comb begin
    logic [1:0][7:0] early_pair;
    logic [1:0][7:0] late_pair;
    logic [2:0]      late_from;
    early_pair = pair_entries(choice.entry);
    late_from = 3'(2 * (PAIRS - 1));
    late_pair = pair_entries(chosen.entry + 8'(late_from));
    file_read = '0;
    file_address = '0;
    if (issue) begin
      for (int i = 0; i < 2; i++) begin
        if (chosen.count > late_from + 3'(i)) begin
          file_read[late_pair[i][0]] = 1'b1;
          file_address[late_pair[i][0]] = late_pair[i][7:1];
        end
      end
    end else if (PAIRS == 2 && !even_cycle && choice.count != 3'd0) begin
      for (int i = 0; i < 2; i++) begin
        if (choice.count > 3'(i)) begin
          file_read[early_pair[i][0]] = 1'b1;
          file_address[early_pair[i][0]] = early_pair[i][7:1];
        end
      end
    end
  end

  if (PAIRS == 2) begin : g_first_pair
    always_ff @(posedge link_clock) begin
      if (fresh && selected.count != 3'd0) begin
        first_descriptors <= selected.entry[0] ? {file_read_data[0], file_read_data[1]}
                                               : {file_read_data[1], file_read_data[0]};
      end
    end
  end else begin : g_one_pair
    assign first_descriptors = '0;
  end

  // Space of a transfer is released once the port has taken it.
  always_comb begin
    release_row = taken & last.word;
    release_row_lane = last.lane;
    release_short = last_short;
    release_desc = taken & (last.count != 3'd0);
    release_desc_lane = last.desc_lane;
    release_desc_count = last.count;
  end

  // DESCRIPTOR READINESS
  // A descriptor may leave once its packet's last row has been issued and it is written. Each
  // lane keeps two row markers; a third row merges into the newer one, which only delays.
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      ready <= '0;
      mark_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [1:0]       valid;
        logic [1:0][8:0]  row;
        logic [1:0][8:0]  count;
        logic [8:0]       behind;
        valid = mark_valid[lane];
        row = mark_row[lane];
        count = mark_count[lane];
        behind = read_sequence[lane] - row[0];
        if (valid[0] && behind != 9'd0 && behind <= 9'd256) begin
          ready[lane] <= count[0];
          valid = {1'b0, valid[1]};
          row = {9'd0, row[1]};
          count = {9'd0, count[1]};
        end
        if (marker_valid[lane]) begin
          if (valid[1]) begin
            row[1] = marker_row[lane];
            count[1] = marker_count[lane];
          end else if (valid[0] && row[0] == marker_row[lane]) begin
            count[0] = marker_count[lane];
          end else if (valid[0]) begin
            valid[1] = 1'b1;
            row[1] = marker_row[lane];
            count[1] = marker_count[lane];
          end else begin
            valid[0] = 1'b1;
            row[0] = marker_row[lane];
            count[0] = marker_count[lane];
          end
        end
        if (restart[lane]) begin
          ready[lane] <= '0;
          valid = '0;
        end
        mark_valid[lane] <= valid;
        mark_row[lane] <= row;
        mark_count[lane] <= count;
      end
    end
  end

  // ANALYZER PORT
  // The transfer read at the end of an even cycle is offered through the next cycle; the port takes it
  // at the clk_half edge that ends that cycle, if one does.
  always_ff @(posedge half_clock) begin
    if (half_reset) begin
      captured <= 1'b0;
    end else begin
      captured <= presented & out_ready;
    end
  end

  always_comb begin
    logic [1:0][63:0] late_descriptors;
    late_descriptors = last.entry[0] ? {file_read_data[0], file_read_data[1]} : {file_read_data[1], file_read_data[0]};
    out_valid = presented;
    out_word_valid = last.word;
    out_lane = last.word ? last.lane : last.desc_lane;
    out_data = (last.lane[0] ^ last.phase) ? {bank_read_data[0], bank_read_data[1]}
                                           : {bank_read_data[1], bank_read_data[0]};
    out_desc_valid = 4'((5'b1 << last.count) - 5'd1);
    if (PAIRS == 2) begin
      out_desc = {late_descriptors, first_descriptors};
    end else begin
      out_desc = {128'd0, late_descriptors};
    end
  end

endmodule
