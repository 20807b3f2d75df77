// Receive buffer read side: chooses rows and descriptors, reads them and hands them to the half domain.
module llx_rxbuf_read
  import llx_pkg::*;
(
  input  logic                          link_clock,
  input  logic                          link_reset,
  input  logic                          half_clock,
  input  logic                          half_reset,
  input  logic                          even_cycle,
  input  logic [LANES-1:0][7:0]         cfg_region_base,
  input  logic [LANES-1:0][8:0]         cfg_region_rows,
  input  logic [LANES-1:0][7:0]         cfg_desc_base,
  input  logic [LANES-1:0][8:0]         cfg_desc_size,
  input  logic [LANES-1:0][8:0]         written_0,
  input  logic [LANES-1:0][8:0]         written_1,
  input  logic [LANES-1:0]              marker_valid,
  input  logic [LANES-1:0][8:0]         marker_row,
  input  logic [LANES-1:0][8:0]         marker_count,
  input  logic [1:0]                    done_valid,       // file f wrote a descriptor of done_lane[f]
  input  logic [1:0][2:0]               done_lane,
  output logic                          row_read,
  output logic [7:0]                    row_address,
  input  logic [1:0][511:0]             bank_read_data,
  output logic [1:0]                    file_read,
  output logic [1:0][6:0]               file_address,
  input  logic [1:0][63:0]              file_read_data,
  output logic                          release_row,
  output logic [2:0]                    release_row_lane,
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

  // A cycle of even phase starts with a clk_half edge. Transfers are issued in such cycles and
  // read at the end of the next one, so that the read register is loaded one link period ahead
  // of a clk_half edge.
  typedef struct packed {
    logic       word;
    logic [2:0] lane;
    logic [7:0] row;
    logic [2:0] count;         // descriptors, 0 to 4
    logic [2:0] desc_lane;
    logic [7:0] entry;         // first descriptor entry
    logic       set;           // register set of the first descriptor pair
  } transfer_t;

  // LANE READ STATE
  logic [LANES-1:0][7:0]  read_row;
  logic [LANES-1:0][8:0]  read_sequence;
  logic [LANES-1:0][7:0]  desc_offset;
  logic [LANES-1:0][8:0]  sent;
  logic [LANES-1:0][8:0]  ready;
  logic [LANES-1:0][1:0][8:0] done;
  logic [LANES-1:0][1:0]  mark_valid;
  logic [LANES-1:0][1:0][8:0] mark_row;
  logic [LANES-1:0][1:0][8:0] mark_count;

  logic [LANES-1:0]       readable;
  logic [LANES-1:0][8:0]  sendable;

  // Descriptors written in order: the lane's descriptors alternate files from the parity of its
  // first entry, and each file writes in order, so the shorter run of the two bounds the prefix.
  logic [LANES-1:0][8:0]  written;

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

  // Each lane's candidate word and descriptor group, then one of each, round robin
  logic [LANES-1:0][7:0]  lane_row;
  logic [LANES-1:0][7:0]  lane_entry;
  logic [LANES-1:0][2:0]  lane_count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] to_wrap;
      logic [8:0] most;
      lane_row[lane] = cfg_region_base[lane] + read_row[lane];
      lane_entry[lane] = cfg_desc_base[lane] + desc_offset[lane];
      to_wrap = cfg_desc_size[lane] - 9'(desc_offset[lane]);
      most = (sendable[lane] < to_wrap) ? sendable[lane] : to_wrap;
      lane_count[lane] = (most > 9'd4) ? 3'd4 : 3'(most);
    end
  end

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      selected_any <= 1'b0;
      selected <= '0;
    end else begin
      transfer_t choice;
      logic word_found;
      logic desc_found;
      choice = '0;
      word_found = 1'b0;
      desc_found = 1'b0;
      for (int step = 0; step < LANES; step++) begin
        logic [2:0] lane;
        lane = word_turn + 3'(step);
        if (!word_found && readable[lane]) begin
          word_found = 1'b1;
          choice.word = 1'b1;
          choice.lane = lane;
          choice.row = lane_row[lane];
        end
      end
      for (int step = 0; step < LANES; step++) begin
        logic [2:0] lane;
        lane = desc_turn + 3'(step);
        if (!desc_found && lane_count[lane] != 3'd0) begin
          desc_found = 1'b1;
          choice.desc_lane = lane;
          choice.entry = lane_entry[lane];
          choice.count = lane_count[lane];
        end
      end
      selected <= choice;
      selected_any <= word_found | desc_found;
    end
  end

  // ISSUE AND REPLAY
  // The read register holds its transfer until the half domain takes it. A transfer that comes
  // back from the buffer while the register is still full is dropped and issued again at the
  // next issue cycle, in order; the buffer and the descriptor files are not changed by a read.
  transfer_t  last;
  transfer_t  issue;
  logic       issue_valid;
  logic       fetch_valid;
  logic       fetch_word;
  logic [2:0] fetch_lane;
  logic [2:0] fetch_count;
  logic [2:0] fetch_desc_lane;
  logic       fetch_set;
  logic       fetch_odd;
  logic       held_valid;
  logic       held_word;
  logic [2:0] held_lane;
  logic [2:0] held_count;
  logic [2:0] held_desc_lane;
  logic       held_set;
  logic       drop_flag;
  logic       captured;
  logic       set_turn;

  logic       register_free;
  logic       returning_dropped;
  logic       replay;
  logic       fresh;
  transfer_t  chosen;

  assign register_free = ~held_valid | (even_cycle & captured);
  assign returning_dropped = fetch_valid & ~register_free;
  assign replay = even_cycle & (drop_flag | returning_dropped);
  assign fresh = even_cycle & ~replay & selected_any;

  always_comb begin
    chosen = replay ? last : selected;
    if (fresh) begin
      chosen.set = set_turn;
    end
  end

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

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
      held_valid <= 1'b0;
      drop_flag <= 1'b0;
      set_turn <= 1'b0;
      word_turn <= '0;
      desc_turn <= '0;
      read_row <= '0;
      read_sequence <= '0;
      desc_offset <= '0;
      sent <= '0;
    end else begin
      issue_valid <= replay | fresh;
      fetch_valid <= issue_valid;
      drop_flag <= even_cycle ? 1'b0 : (drop_flag | returning_dropped);
      if (fetch_valid & register_free) begin
        held_valid <= 1'b1;
      end else if (even_cycle & captured) begin
        held_valid <= 1'b0;
      end
      if (fresh) begin
        set_turn <= ~set_turn;
        if (selected.word) begin
          read_row[selected.lane] <= (9'(read_row[selected.lane]) + 9'd1 >= cfg_region_rows[selected.lane])
                                   ? 8'd0 : read_row[selected.lane] + 8'd1;
          read_sequence[selected.lane] <= read_sequence[selected.lane] + 9'd1;
          word_turn <= selected.lane + 3'd1;
        end
        if (selected.count != 3'd0) begin
          desc_offset[selected.desc_lane] <= desc_advance;
          sent <= sent_next;
          desc_turn <= selected.desc_lane + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge link_clock) begin
    if (replay | fresh) begin
      last <= chosen;
      issue <= chosen;
    end
    fetch_word <= issue.word;
    fetch_lane <= issue.lane;
    fetch_count <= issue.count;
    fetch_desc_lane <= issue.desc_lane;
    fetch_set <= issue.set;
    fetch_odd <= issue.entry[0];
    if (fetch_valid & register_free) begin
      held_word <= fetch_word;
      held_lane <= fetch_lane;
      held_count <= fetch_count;
      held_desc_lane <= fetch_desc_lane;
      held_set <= fetch_set;
    end
  end

  // Descriptor reads: the first pair at the end of the issue cycle, the second one cycle later
  function automatic logic [1:0][7:0] pair_entries(input logic [7:0] first);
    return {first + 8'd1, first};
  endfunction

  always_comb begin
    logic [1:0][7:0] first_pair;
    logic [1:0][7:0] second_pair;
    first_pair = pair_entries(chosen.entry);
    second_pair = pair_entries(issue.entry + 8'd2);
    file_read = '0;
    file_address = '0;
    if ((replay | fresh) && chosen.count != 3'd0) begin
      for (int i = 0; i < 2; i++) begin
        if (chosen.count > 3'(i)) begin
          file_read[first_pair[i][0]] = 1'b1;
          file_address[first_pair[i][0]] = first_pair[i][7:1];
        end
      end
    end else if (issue_valid && issue.count > 3'd2) begin
      for (int i = 0; i < 2; i++) begin
        if (issue.count > 3'(i + 2)) begin
          file_read[second_pair[i][0]] = 1'b1;
          file_address[second_pair[i][0]] = second_pair[i][7:1];
        end
      end
    end
  end

  assign row_read = issue_valid & issue.word;
  assign row_address = issue.row;

  // READ REGISTERS
  // The first descriptor pair has a register per set, because it is loaded one cycle before the
  // read register and may not overwrite the pair of a transfer still held there.
  logic [1:0][1:0][63:0] first_descriptors;
  logic [1:0][63:0]      second_descriptors;
  logic [1023:0]         read_data;

  always_ff @(posedge link_clock) begin
    if (issue_valid && issue.count != 3'd0) begin
      first_descriptors[issue.set] <= issue.entry[0] ? {file_read_data[0], file_read_data[1]}
                                                     : {file_read_data[1], file_read_data[0]};
    end
    if (fetch_valid && register_free) begin
      second_descriptors <= fetch_odd ? {file_read_data[0], file_read_data[1]}
                                           : {file_read_data[1], file_read_data[0]};
      if (fetch_word) begin
        read_data <= {bank_read_data[1], bank_read_data[0]};
      end
    end
  end

  // Space of a transfer is released once the half domain has taken it.
  always_comb begin
    release_row = even_cycle & captured & held_valid & held_word;
    release_row_lane = held_lane;
    release_desc = even_cycle & captured & held_valid & (held_count != 3'd0);
    release_desc_lane = held_desc_lane;
    release_desc_count = held_count;
  end

  // DESCRIPTOR READINESS
  // A descriptor may leave once its packet's last row has been issued and it is written. Each
  // lane keeps two row markers; a third row merges into the newer one, which only delays.
  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      ready <= '0;
      done <= '0;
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
        mark_valid[lane] <= valid;
        mark_row[lane] <= row;
        mark_count[lane] <= count;
        for (int f = 0; f < 2; f++) begin
          done[lane][f] <= done[lane][f] + 9'(done_valid[f] & (done_lane[f] == 3'(lane)));
        end
      end
    end
  end

  // HALF DOMAIN HOP
  // The hop reloads whenever it is free or passes its transfer on; with nothing new held it
  // takes a copy it does not mark valid. So its load depends on the half domain alone.
  logic free_to_load;
  logic accept;

  assign free_to_load = ~out_valid | out_ready;
  assign accept = held_valid & free_to_load;

  always_ff @(posedge half_clock) begin
    if (half_reset) begin
      out_valid <= 1'b0;
      captured <= 1'b0;
    end else begin
      captured <= accept;
      if (accept) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge half_clock) begin
    if (free_to_load) begin
      out_word_valid <= held_word;
      out_lane <= held_word ? held_lane : held_desc_lane;
      out_data <= read_data;
      out_desc_valid <= 4'((5'b1 << held_count) - 5'd1);
      out_desc <= {second_descriptors, first_descriptors[held_set]};
    end
  end

endmodule
