// Verdict queue: 2*LANES verdicts in flight, counted from the reservation when a segment opens
// to the cycle the verdict leaves the port. Lanes hold a formed verdict until it is taken, and
// they are taken one per cycle in the order they were formed, the lower lane first on a tie.
// From release 1.1 the verdict carries the first error's index in bits 52:43.
module verdict_queue #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    verdict_valid,
  input  logic [43*LANES-1:0] verdict_data,
  input  logic [10*LANES-1:0] verdict_first,
  output logic [LANES-1:0]    verdict_taken,
  input  logic                reserve,
  output logic                can_reserve,
  output logic                vrd_valid,
  input  logic                vrd_ready,
  output logic [63:0]         vrd_data
);

  localparam int ENTRIES = 2 * LANES;
  localparam int DEPTH = ENTRIES - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // formation order between lanes
  logic [LANES-1:0] seen;
  logic [LANES-1:0] fresh;
  logic [LANES-1:0] earlier [LANES];
  logic [LANES-1:0] earlier_now [LANES];
  logic [LANES-1:0] eligible;

  assign fresh = verdict_valid & ~seen;

  always_comb begin
    for (int older = 0; older < LANES; older++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (fresh[older] | (older == lane)) begin
          earlier_now[older][lane] = 1'b0;
        end else if (fresh[lane]) begin
          earlier_now[older][lane] = seen[older];
        end else begin
          earlier_now[older][lane] = earlier[older][lane];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = verdict_valid[lane];
      for (int older = 0; older < LANES; older++) begin
        if (verdict_valid[older] & earlier_now[older][lane]) begin
          eligible[lane] = 1'b0;
        end
      end
    end
  end

  logic        push;
  logic [42:0] push_data;

  always_comb begin
    verdict_taken = '0;
    push = 1'b0;
    push_data = verdict_data[42:0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible[lane]) begin
        verdict_taken = '0;
        verdict_taken[lane] = 1'b1;
        push = 1'b1;
        push_data = verdict_data[43*lane +: 43];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
    end else begin
      seen <= verdict_valid & ~verdict_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      earlier[lane] <= earlier_now[lane];
    end
  end

  // storage behind the output register
  logic [42:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   stored;
  logic [42:0]             out_data;
  logic [42:0]             head_entry;
  logic                    out_free;
  logic                    from_store;
  logic                    bypass;
  logic                    to_store;
  logic                    leave;

  assign leave = vrd_valid & vrd_ready;
  assign out_free = ~vrd_valid | vrd_ready;
  assign from_store = out_free & (stored != '0);
  assign bypass = out_free & (stored == '0) & push;
  assign to_store = push & ~bypass;

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] pointer);
    step = (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      stored <= '0;
    end else begin
      vrd_valid <= from_store | bypass | ~out_free;
      if (from_store) begin
        head <= step(head);
      end
      if (to_store) begin
        tail <= step(tail);
      end
      stored <= stored + COUNT_BITS'(to_store) - COUNT_BITS'(from_store);
    end
  end

  // the head never passes the last entry, and the read is spelled out so that no index is left open
  always_comb begin
    head_entry = entry[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (head == POINTER_BITS'(index)) begin
        head_entry = entry[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (from_store) begin
      out_data <= head_entry;
    end else if (bypass) begin
      out_data <= push_data;
    end
    if (to_store) begin
      entry[tail] <= push_data;
    end
  end

  // First-error field (from release 1.1), kept apart from the entries above. Its entries are
  // written at the tail on every push, a bypassed verdict's too, so that their write enables
  // do not wait for vrd_ready. A bypass leaves the tail where it is, and the next stored
  // verdict writes that entry again before the head can reach it.
  logic [9:0] push_first;
  logic [9:0] first_entry [DEPTH];
  logic [9:0] head_first;
  logic [9:0] out_first;

  always_comb begin
    push_first = verdict_first[9:0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (eligible[lane]) begin
        push_first = verdict_first[10*lane +: 10];
      end
    end
    head_first = first_entry[0];
    for (int index = 1; index < DEPTH; index++) begin
      if (head == POINTER_BITS'(index)) begin
        head_first = first_entry[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      first_entry[tail] <= push_first;
    end
    if (from_store) begin
      out_first <= head_first;
    end else if (bypass) begin
      out_first <= push_first;
    end
  end

  assign vrd_data = {11'd0, out_first, out_data};

  // reservations
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_next;

  assign reserved_next = reserved + COUNT_BITS'(reserve & can_reserve) - COUNT_BITS'(leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      can_reserve <= 1'b0;
    end else begin
      reserved <= reserved_next;
      can_reserve <= reserved_next < COUNT_BITS'(ENTRIES);
    end
  end

endmodule
