// Link side of a script engine: takes entries in order and applies each at its link-cycle timestamp.
module llx_script_apply
  import llx_pkg::*;
(
  input  logic                    link_clock,
  input  logic                    link_reset,
  input  logic [63:0]             timestamp,     // runs STAMP_LEAD cycles ahead

  // QUARTER SIDE
  input  logic                    start,         // quarter pulse
  input  logic                    stop,          // quarter pulse
  input  logic                    fetch_toggle,
  input  logic [142:0]            fetched_entry, // macro output, entry without bit 71
  output logic                    taken_toggle,
  output logic                    ended,
  output logic [7:0]              entry_index,
  output logic [15:0]             inject_count,

  // INJECTION
  output logic                    inject_valid,
  output logic [2:0]              inject_lane,
  output logic [23:0]             inject_packet,
  output logic [11:0]             inject_offset,
  output logic [3:0]              inject_action,
  output logic [31:0]             inject_mask,
  input  logic                    inject_done,
  input  logic                    inject_hit,
  output logic                    inject_pending, // next entry not yet settled

  // CREDIT OVERRIDE
  output logic [LANES-1:0]        override_valid,
  output logic [LANES-1:0][11:0]  override_credit
);

  // QUARTER PULSES
  // Start and stop are seen on the four link edges of their quarter cycle. Both flush the link side.
  logic flush;

  assign flush = start | stop;

  // TAKE
  // An entry taken at edge x is compared in cycle x and acts at edge x+2 at the earliest. The
  // timestamp runs two cycles ahead for this.
  logic        fetched;
  logic        load;
  logic        take;
  logic        taken_any;
  logic        current_valid;
  logic [63:0] current_target;
  logic        is_inject;
  logic        is_credit;
  logic        is_last;
  logic [31:0] current_mask;
  logic        finish;
  logic [7:0]  next_index;

  // The entry registers load whenever they are free, whether an entry is there or not, since only a
  // take makes them valid. Their clock gates then take an enable of this clock alone.
  assign fetched = fetch_toggle ^ taken_toggle;
  assign load = ~ended & (~current_valid | (finish & ~is_last));
  assign take = load & fetched & ~flush;
  assign next_index = taken_any ? entry_index + 8'd1 : 8'd0;

  always_ff @(posedge link_clock) begin
    if (link_reset) begin
      taken_toggle <= 1'b0;
    end else if (take) begin
      taken_toggle <= ~taken_toggle;
    end
  end

  always_ff @(posedge link_clock) begin
    if (load) begin
      current_target <= fetched_entry[63:0];
      is_inject <= (fetched_entry[67:64] == STEP_INJECT);
      is_credit <= (fetched_entry[67:64] == STEP_CREDIT);
      is_last <= (fetched_entry[67:64] != STEP_INJECT && fetched_entry[67:64] != STEP_CREDIT)
                 || (next_index == 8'd255);
      inject_lane <= fetched_entry[70:68];
      inject_packet <= fetched_entry[94:71];
      inject_offset <= fetched_entry[106:95];
      inject_action <= fetched_entry[110:107];
      current_mask <= fetched_entry[142:111];
    end
  end

  assign inject_mask = current_mask;

  // TIMESTAMP COMPARE
  // Taken in 16-bit parts and joined in the next cycle.
  logic [3:0] part_above;
  logic [3:0] part_equal;
  logic       compare_valid;
  logic       reached;
  logic       due;

  always_ff @(posedge link_clock) begin
    for (int k = 0; k < 4; k++) begin
      part_above[k] <= (timestamp[16*k +: 16] > current_target[16*k +: 16]);
      part_equal[k] <= (timestamp[16*k +: 16] == current_target[16*k +: 16]);
    end
  end

  always_comb begin
    reached = 1'b1;
    for (int k = 0; k < 4; k++) begin
      reached = part_above[k] | (part_equal[k] & reached);
    end
  end

  assign due = compare_valid & reached;

  // SEQUENCE
  logic arm;

  assign arm = current_valid & due & is_inject & ~inject_valid;
  assign finish = current_valid & ((due & ~is_inject) | (inject_valid & inject_done));

  always_ff @(posedge link_clock) begin
    if (link_reset || flush) begin
      current_valid <= 1'b0;
      compare_valid <= 1'b0;
      inject_valid <= 1'b0;
      ended <= 1'b0;
    end else begin
      compare_valid <= current_valid & ~take & ~finish;
      if (take) begin
        current_valid <= 1'b1;
      end else if (finish) begin
        current_valid <= 1'b0;
      end
      if (arm) begin
        inject_valid <= 1'b1;
      end else if (inject_valid && inject_done) begin
        inject_valid <= 1'b0;
      end
      if (finish && is_last) begin
        ended <= 1'b1;
      end
    end
  end

  // PENDING ENTRY
  // From the end of each entry but the last until the next entry is armed, is found not yet due
  // or ends the script. The scheduler picks no packet meanwhile, because the entry may target the
  // next packet of any lane.
  always_ff @(posedge link_clock) begin
    if (link_reset || flush) begin
      inject_pending <= 1'b0;
    end else if (finish && !is_last) begin
      inject_pending <= 1'b1;
    end else if (arm || finish || (compare_valid && !reached)) begin
      inject_pending <= 1'b0;
    end
  end

  // STATUS
  // The count steps nibble by nibble, each on an AND of the bits below it.
  logic [15:0] next_count;

  assign next_count[3:0] = inject_count[3:0] + 4'd1;
  assign next_count[7:4] = inject_count[7:4] + {3'd0, &inject_count[3:0]};
  assign next_count[11:8] = inject_count[11:8] + {3'd0, &inject_count[7:0]};
  assign next_count[15:12] = inject_count[15:12] + {3'd0, &inject_count[11:0]};

  always_ff @(posedge link_clock) begin
    if (link_reset || start) begin
      entry_index <= '0;
      taken_any <= 1'b0;
      inject_count <= '0;
    end else begin
      if (take) begin
        entry_index <= next_index;
        taken_any <= 1'b1;
      end
      if (inject_valid && inject_hit) begin
        inject_count <= next_count;
      end
    end
  end

  // CREDIT OVERRIDES
  // A credit step shows from the link cycle of its timestamp on. Stop and start release them all.
  logic apply_credit;

  assign apply_credit = current_valid & due & is_credit;

  always_ff @(posedge link_clock) begin
    if (link_reset || flush) begin
      override_valid <= '0;
    end else if (apply_credit) begin
      override_valid[inject_lane] <= current_mask[12];
    end
  end

  always_ff @(posedge link_clock) begin
    if (apply_credit) begin
      override_credit[inject_lane] <= current_mask[11:0];
    end
  end

endmodule
