// Stage records of the receive path.
package llx_rx_pkg;

  import llx_pkg::*;

  localparam logic [4:0] NONE = 5'd16;  // granule position past the beat
  localparam logic [4:0] FAR = 5'd31;  // cut position beyond the next beat

  // DECODED BEAT
  // Slot i of the per-start fields belongs to a start in granule i - 1, slot 0 to the
  // packet that runs in from the previous beat (its header is in granule 0). The beat's
  // data travels beside it.
  typedef struct packed {
    logic                      valid;
    logic [15:0]               sdp;
    logic [15:0]               start;             // SDP or SLP in byte 0
    logic [15:0]               endsym;            // EGP or EBP in byte 3
    logic [15:0]               ebp;
    logic [15:0]               stored;            // SDP of a packet that is kept
    logic [15:0]               dropped;           // SDP of a packet that is dropped
    logic [15:0][4:0]          cut;               // length cut position per slot
    logic [15:0]               icrc;              // slot has an ICRC end before its cut
    logic [15:0][4:0]          next_start;        // first start after granule s
    logic [4:0]                first_start;
    logic [15:0][4:0]          next_end;          // first end symbol at granule s or later
    logic                      any_start;
    logic [3:0]                last_start;
    logic                      last_sdp;
    logic [10:0]               last_pktlen;
  } rx_decoded_t;

  // DELINEATED BEAT
  typedef struct packed {
    logic                      valid;
    logic [511:0]              data;
    logic [15:0]               sdp;
    logic [15:0]               start;
    logic [15:0]               endsym;
    logic [15:0]               ebp;
    logic [15:0]               stored;
    logic [15:0]               dropped;
    logic [15:0]               length_cut;        // a packet is cut by length here
    logic [15:0]               icrc_end;          // ICRC end of a kept packet
    logic [15:0]               ends;              // the packet of this SDP ends in the beat
    logic [15:0][4:0]          segment;           // segment of the kept packet of each granule
    logic                      run_active;
    logic                      run_stored;
    logic [2:0]                run_lane;
    logic                      run_lane_ok;
    logic [10:0]               run_index;         // index of granule 0 in its packet
    logic                      run_covered;       // granule 0 still before the ICRC end
    logic                      run_pending;       // ICRC end was granule 15 of the last beat
    logic                      run_ends;
    logic                      run_start_cut;     // it ends at a start symbol
    logic [3:0]                run_last;          // its last granule
    logic [15:0]               slp_resolved;
    logic [7:0]                fc_good;
    logic [7:0]                fc_second;
    logic [7:0][3:0]           fc_lane;
    logic [7:0][11:0]          fc_fctbs;
    logic [7:0][11:0]          fc_fccl;
  } rx_delineated_t;

  // SPLIT QUEUE ENTRY
  // Output flags (out_*) are per granule of the realigned beat, where granule x holds the
  // last three bytes of wire granule x - 1 and byte 0 of wire granule x. The beat's data
  // travels beside the entry.
  typedef struct packed {
    logic [15:0][2:0]          lane;              // VL bits 2:0 of each granule's byte 1
    logic [15:0]               start;
    logic [15:0]               crc_start;
    logic [15:0]               crc_end;
    logic [15:0]               covered;           // granule before the ICRC end
    logic [15:0]               out_valid;
    logic [15:0]               out_eop;
    logic [15:0]               out_ebp;
    logic [15:0]               out_cut;
    logic [15:0]               out_crc;           // packet ends here and has its CRC result
    logic [15:0][4:0]          segment;           // segment of the kept packet of each granule
    logic                      run_stored;
    logic [2:0]                run_lane;
    logic [10:0]               run_index;
    logic [4:0]                segments;
    logic                      one_part;
    logic                      one_part_cut;      // one_part with one end more
    logic                      cut_at_end;        // the next beat was lost
  } rx_entry_t;

  // SEGMENT AND END RECORD OF A PART
  typedef struct packed {
    logic                      valid;
    logic [2:0]                lane;
    logic [3:0]                first;
    logic [3:0]                last;
    logic                      sop;
    logic                      eop;
    logic                      empty;             // a packet of a lost beat: nothing is stored
  } rx_segment_t;

  // How the packet of a segment with eop ends
  typedef struct packed {
    logic                      running;           // the packet started in an earlier beat
    logic                      ebp;
    logic                      cut;
    logic                      crc;               // the check result is used
  } rx_ending_t;

  typedef struct packed {
    logic                      valid;
    logic [2:0]                lane;
    logic [3:0]                position;          // last stored granule
    logic [10:0]               granules;
    logic                      ebp;
    logic                      cut;
    logic                      crc;               // the check result is used
    logic                      pending;           // the result came with the part before
    logic [1:0]                slot;              // engine slot of its ICRC end
  } rx_record_t;

  // SCANS
  // y[x] = gen[x] | prop[x] & y[x-1], with y[-1] = init, in four levels.
  function automatic logic [15:0] carry_scan(logic [15:0] gen, logic [15:0] prop, logic init);
    logic [15:0] g;
    logic [15:0] p;
    logic [15:0] g_next;
    logic [15:0] p_next;
    g = gen;
    p = prop;
    g[0] = gen[0] | (prop[0] & init);
    p[0] = 1'b0;
    for (int d = 1; d < 16; d = d * 2) begin
      for (int x = 0; x < 16; x++) begin
        if (x >= d) begin
          g_next[x] = g[x] | (p[x] & g[x-d]);
          p_next[x] = p[x] & p[x-d];
        end else begin
          g_next[x] = g[x];
          p_next[x] = p[x];
        end
      end
      g = g_next;
      p = p_next;
    end
    return g;
  endfunction

  // Lowest and highest set position, NONE when empty.
  function automatic logic [4:0] lowest(logic [15:0] value);
    logic [15:0] below;
    logic [15:0] first;
    logic [3:0] position;
    below = carry_scan(value, 16'hFFFF, 1'b0) << 1;
    first = value & ~below;
    for (int b = 0; b < 4; b++) begin
      position[b] = 1'b0;
      for (int x = 0; x < 16; x++) begin
        if (((x >> b) & 1) == 1) begin
          position[b] = position[b] | first[x];
        end
      end
    end
    return (|value) ? {1'b0, position} : NONE;
  endfunction

  function automatic logic [4:0] highest(logic [15:0] value);
    logic [15:0] reversed;
    logic [4:0] position;
    for (int x = 0; x < 16; x++) begin
      reversed[x] = value[15-x];
    end
    position = lowest(reversed);
    return (|value) ? {1'b0, 4'(15 - position[3:0])} : NONE;
  endfunction

endpackage
