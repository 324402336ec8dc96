// ============================================================================
// sre_stage_queue.sv: eight-entry staging queue merging four lanes
// ============================================================================
module sre_stage_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        item_valid,
  input  logic [3:0][1:0]   item_kind,
  input  logic [3:0][11:0]  item_addr,
  input  logic [3:0][127:0] item_data,
  output logic [3:0]        dequeue,
  input  logic              send_ready,
  output logic              send_valid,
  output logic [1:0]        send_kind,
  output logic [11:0]       send_addr,
  output logic [127:0]      send_data
);

  localparam int WIDTH = 142;

  logic [3:0]            head_valid;
  logic [3:0][WIDTH-1:0] head;

  // --------------------------------------------------------------------------
  // Two entries per lane
  // --------------------------------------------------------------------------

  // The lane reserves its entries before it reads a word, so a write never
  // finds both entries full.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [WIDTH-1:0] item;
    logic [WIDTH-1:0] head_entry;
    logic [WIDTH-1:0] tail_entry;
    logic             head_full;
    logic             tail_full;
    logic             head_load;
    logic             tail_load;
    logic             head_clk;
    logic             tail_clk;

    assign item = {item_kind[lane], item_addr[lane], item_data[lane]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_full <= 1'b0;
        tail_full <= 1'b0;
      end else if (dequeue[lane]) begin
        head_full <= tail_full || item_valid[lane];
        tail_full <= tail_full && item_valid[lane];
      end else if (item_valid[lane]) begin
        head_full <= 1'b1;
        tail_full <= head_full;
      end
    end

    // entry clocks
    assign head_load = dequeue[lane] || (item_valid[lane] && !head_full);
    assign tail_load = dequeue[lane] || (item_valid[lane] && head_full);

    sre_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    sre_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    // A full tail implies a full head, which loads only at a dequeue, so the
    // tail flag alone selects the head's source. The dequeue, the deepest
    // signal of the queue, then drives two gates instead of the data selects.
    always_ff @(posedge head_clk) begin
      head_entry <= tail_full ? tail_entry : item;
    end

    always_ff @(posedge tail_clk) begin
      tail_entry <= item;
    end

    assign head_valid[lane] = head_full;
    assign head[lane]       = head_entry;
  end

  // --------------------------------------------------------------------------
  // Round robin over the lane heads
  // --------------------------------------------------------------------------

  logic [1:0] last_lane;
  logic [1:0] grant_lane;
  logic [1:0] candidate;
  logic       request;

  always_comb begin
    grant_lane = last_lane;
    request    = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_lane + 2'(step);
      if (!request && head_valid[candidate]) begin
        grant_lane = candidate;
        request    = 1'b1;
      end
    end
  end

  assign send_valid = request && send_ready;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      dequeue[lane] = send_valid && (grant_lane == 2'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_lane <= 2'd3;
    end else if (send_valid) begin
      last_lane <= grant_lane;
    end
  end

  assign {send_kind, send_addr, send_data} = head[grant_lane];

endmodule
