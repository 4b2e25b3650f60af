// =============================================================================
// cxs_scoreboard_queue.sv : small request queue with registered ready
// =============================================================================

module cxs_scoreboard_queue #(
  parameter int WIDTH = 30,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int PTR_W   = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   entry [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               ready_q;
  logic               push;
  logic               full;

  // ---------------------------------------------------------------- handshake
  assign in_ready = ready_q & ~rst;
  assign push     = in_valid & in_ready;
  assign full     = (count == COUNT_W'(DEPTH));

  always_comb begin
    count_next = count;
    if (push && !out_pop) begin
      count_next = count + 1'b1;
    end
    else if (!push && out_pop) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      ready_q   <= 1'b0;
    end
    else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (out_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count   <= count_next;
      ready_q <= (count_next != COUNT_W'(DEPTH));
    end
  end

  // ---------------------------------------------------------------- storage
  // The free entry at the write pointer loads every cycle, so the late
  // valid input reaches only the pointer and count logic.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!full && write_ptr == PTR_W'(i)) begin
        entry[i] <= in_data;
      end
    end
  end

  assign out_valid = (count != '0);
  assign out_data  = entry[read_ptr];

endmodule
