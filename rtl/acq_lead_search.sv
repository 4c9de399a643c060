// ============================================================================
// acq_lead_search.sv : cyclic leading-edge search in alternating flag maps
// ============================================================================

module acq_lead_search (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       compare_valid,
  input  logic [6:0] compare_group,
  input  logic [3:0] compare_flags,
  input  logic [8:0] peak_phase,
  input  logic [8:0] span,
  output logic       search_done,
  output logic [8:0] lead
);

  // Eight phases a step, 62 steps a window
  localparam logic [5:0] LAST_STEP = 6'd61;
  localparam logic [8:0] MAX_SPAN  = 9'd495;

  logic            write_last;
  logic [3:0]      write_flags;
  logic            select;
  logic            select_next;
  logic [1:0]      even_enable;
  logic [1:0]      odd_enable;
  logic [1:0]      map_rotate;
  logic [1:0]      rotate_next;
  logic [1:0]      write_next;
  logic [1:0][7:0] map_oldest;
  logic            searching;
  logic            searching_next;
  logic            search_map;
  logic            search_map_next;
  logic [5:0]      step;
  logic [8:0]      span_limited;
  logic [8:0]      start_phase;
  logic [8:0]      end_phase;
  logic [7:0]      start_mask;
  logic [7:0]      end_mask;
  logic            wrap;
  logic [7:0]      step_flags;
  logic [7:0]      after_start;
  logic [7:0]      before_end;
  logic            found_after;
  logic            found_before;
  logic [8:0]      lead_after;
  logic [8:0]      lead_before;

  function automatic logic [2:0] first_set(input logic [7:0] bits);
    logic [2:0] index;

    index = 3'd0;
    for (int position = 7; position >= 0; position--) begin
      if (bits[position]) begin
        index = 3'(position);
      end
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Map writes and rotations
  // --------------------------------------------------------------------------

  assign searching_next  = write_last || (searching && (step != LAST_STEP));
  assign search_map_next = write_last ? select : search_map;

  // A window takes the map that is not searched, from its group 0 on
  always_comb begin
    select_next = select;
    if (compare_valid && (compare_group == '0)) begin
      select_next = searching_next ? ~search_map_next : ~select;
    end
  end

  for (genvar map = 0; map < 2; map++) begin : g_map
    assign write_next[map]  = compare_valid && (select_next == 1'(map));
    assign rotate_next[map] = searching_next && (search_map_next == 1'(map));

    acq_flag_map u_map (
      .clk         (clk),
      .even_enable (even_enable[map]),
      .odd_enable  (odd_enable[map]),
      .rotate      (map_rotate[map]),
      .test_enable (test_enable),
      .flags       (write_flags),
      .oldest      (map_oldest[map])
    );
  end

  always_ff @(posedge clk) begin
    write_flags <= compare_flags;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last  <= 1'b0;
      select      <= 1'b0;
      even_enable <= '0;
      odd_enable  <= '0;
      map_rotate  <= '0;
      searching   <= 1'b0;
      search_map  <= 1'b0;
      step        <= '0;
      search_done <= 1'b0;
    end else begin
      write_last  <= compare_valid && (compare_group == 7'd123);
      select      <= select_next;
      even_enable <= (write_next & {2{~compare_group[0]}}) | rotate_next;
      odd_enable  <= (write_next & {2{compare_group[0]}}) | rotate_next;
      map_rotate  <= rotate_next;
      searching   <= searching_next;
      search_map  <= search_map_next;
      search_done <= searching && (step == LAST_STEP);
      if (write_last) begin
        step <= '0;
      end else if (searching) begin
        step <= step + 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scan from peak - L to the peak, modulo 496
  // --------------------------------------------------------------------------

  assign span_limited = (span > MAX_SPAN) ? MAX_SPAN : span;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wrap        <= 1'b0;
      start_phase <= '0;
      end_phase   <= '0;
    end else if (write_last) begin
      wrap        <= span_limited > peak_phase;
      start_phase <= (span_limited > peak_phase) ? peak_phase + 9'd496 - span_limited : peak_phase - span_limited;
      end_phase   <= peak_phase;
    end
  end

  // Positions at or after the start, at or before the end, within a step
  assign start_mask = 8'hff << start_phase[2:0];
  assign end_mask   = 8'hff >> (3'd7 - end_phase[2:0]);

  // Phase 8 step + j, j = 0 to 7
  assign step_flags = search_map ? map_oldest[1] : map_oldest[0];

  for (genvar position = 0; position < 8; position++) begin : g_position
    logic not_before_start;
    logic not_after_end;

    assign not_before_start = (step > start_phase[8:3]) || ((step == start_phase[8:3]) && start_mask[position]);
    assign not_after_end    = (step < end_phase[8:3]) || ((step == end_phase[8:3]) && end_mask[position]);

    // Up to the wrap, then from phase 0 to the peak
    assign after_start[position] = step_flags[position] && not_before_start && (wrap || not_after_end);
    assign before_end[position]  = step_flags[position] && wrap && not_after_end;
  end

  // The first found in each part is the earliest in scan order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_after  <= 1'b0;
      found_before <= 1'b0;
      lead_after   <= '0;
      lead_before  <= '0;
    end else if (write_last) begin
      found_after  <= 1'b0;
      found_before <= 1'b0;
    end else if (searching) begin
      if (!found_after && (after_start != '0)) begin
        found_after <= 1'b1;
        lead_after  <= {step, first_set(after_start)};
      end
      if (!found_before && (before_end != '0)) begin
        found_before <= 1'b1;
        lead_before  <= {step, first_set(before_end)};
      end
    end
  end

  assign lead = found_after ? lead_after : (found_before ? lead_before : end_phase);

  // A map is never written while it rotates
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write_next & rotate_next) == '0);
    end
  end

endmodule
