// ============================================================================
// sre_tb_pkg.sv: channel engine model for the lane drivers
// ============================================================================
package sre_tb_pkg;
  import sre_model_pkg::*;

  // ==========================================================================
  // Channel engine on one lane
  // ==========================================================================
  class sre_lane_engine;
    int          lane;
    sre_fragment queue [$];
    sre_fragment current;
    sre_fragment abandoned;
    int          index;

    // credits since the last lane reset
    longint      toggles;
    longint      usable;
    longint      sent;
    bit          last_credit;
    int          credit_delay;
    longint      toggle_ready [$];
    int          credit_faults;

    // hold and idle control
    int          releases;
    bit          holding;
    bit          hold_passed;
    int          idle_left;

    // statistics
    longint      cycle;
    longint      total_sent;
    longint      stalls;

    function new(int lane_number);
      lane          = lane_number;
      credit_delay  = 0;
      credit_faults = 0;
      total_sent   = 0;
      stalls       = 0;
      cycle        = 0;
      reset();
    endfunction

    // Lane reset asserted: the fragment in progress is abandoned and the
    // engine holds no credit.
    function void reset();
      abandoned          = current;
      current            = null;
      index              = 0;
      toggles            = 0;
      usable             = 0;
      sent               = 0;
      last_credit        = 1'b0;
      toggle_ready.delete();
      holding            = 1'b0;
      hold_passed        = 1'b0;
      releases           = 0;
      idle_left          = 0;
    endfunction

    function bit busy();
      return current != null || queue.size() != 0;
    endfunction

    function void release_hold();
      releases++;
    endfunction

    // One lane clock edge. Returns 1 with the word to drive, or 0 for idle.
    function bit step(logic credit, logic reset_n, output logic [63:0] data, output bit first, output bit last);
      bit credit_level;
      data  = '0;
      first = 1'b0;
      last  = 1'b0;
      cycle++;

      if (reset_n !== 1'b1) begin
        last_credit = 1'b0;
        return 1'b0;
      end

      // toggles seen
      credit_level = (credit === 1'b1);
      if (credit_level != last_credit) begin
        toggles++;
        last_credit = credit_level;
        toggle_ready.push_back(cycle + credit_delay);
        if (toggles > 8 + sent / 8) begin
          credit_faults++;
        end
      end
      while (toggle_ready.size() != 0 && toggle_ready[0] <= cycle) begin
        void'(toggle_ready.pop_front());
        usable++;
      end

      // next word
      if (current == null && queue.size() != 0) begin
        current     = queue.pop_front();
        index       = 0;
        idle_left   = current.idle_cycles;
        hold_passed = 1'b0;
      end
      if (current == null) begin
        return 1'b0;
      end
      if (index == current.hold_at && !hold_passed) begin
        if (releases == 0) begin
          holding = 1'b1;
          return 1'b0;
        end
        releases--;
        holding     = 1'b0;
        hold_passed = 1'b1;
      end
      if (index == current.idle_at && idle_left > 0) begin
        idle_left--;
        return 1'b0;
      end
      if (sent >= 8 * usable) begin
        stalls++;
        return 1'b0;
      end

      data  = current.word[index];
      first = current.first[index];
      last  = current.last[index];
      if (index == 0) begin
        current.start_lane_cycle = cycle;
        current.start_count      = total_sent;
        current.start_stalls     = stalls;
      end
      sent++;
      total_sent++;
      index++;
      if (index == current.length) begin
        current.end_lane_cycle = cycle;
        current.end_count      = total_sent;
        current.end_stalls     = stalls;
        current                = null;
        index                  = 0;
      end
      return 1'b1;
    endfunction
  endclass

endpackage
