// ===========================================================================
// dvc_branch_write_queue.sv: four-entry SRAM write queue
// ===========================================================================

module dvc_branch_write_queue #(
  parameter int WIDTH     = 73,
  parameter int KEY_LSB   = 64,
  parameter int KEY_WIDTH = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_entry,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [WIDTH-1:0]     head_entry,

  input  logic [KEY_WIDTH-1:0] lookup_key,
  output logic                 lookup_hit,
  output logic [1:0]           lookup_index,
  input  logic [1:0]           entry_index,
  output logic [WIDTH-1:0]     entry
);

  logic [WIDTH-1:0] entry_q [0:3];
  logic [1:0]       head_q;
  logic [1:0]       tail_q;
  logic [2:0]       count_q;
  logic             accept;
  logic             remove;

  // A push into a full queue is lost. The traffic rules of the carrier port
  // keep the queue below four entries.
  assign accept = push & (count_q != 3'd4);
  assign remove = pop & (count_q != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q  <= 2'd0;
      tail_q  <= 2'd0;
      count_q <= 3'd0;
    end else begin
      if (accept) begin
        tail_q <= tail_q + 2'd1;
      end

      if (remove) begin
        head_q <= head_q + 2'd1;
      end

      if (accept & ~remove) begin
        count_q <= count_q + 3'd1;
      end else if (remove & ~accept) begin
        count_q <= count_q - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_q[tail_q] <= push_entry;
    end
  end

  assign head_valid = (count_q != 3'd0);
  assign head_entry = entry_q[head_q];

  // -------------------------------------------------------------------------
  // Lookup by key
  // -------------------------------------------------------------------------

  // The newest entry with the key wins, a push in this cycle above all. Its
  // index stays valid in the next cycle, when the pushed entry is in place.
  always_comb begin
    logic [1:0] index;
    lookup_hit   = 1'b0;
    lookup_index = tail_q;
    for (int age = 0; age < 4; age++) begin
      index = head_q + 2'(age);
      if ((3'(age) < count_q) && (entry_q[index][KEY_LSB +: KEY_WIDTH] == lookup_key)) begin
        lookup_hit   = 1'b1;
        lookup_index = index;
      end
    end
    if (accept && (push_entry[KEY_LSB +: KEY_WIDTH] == lookup_key)) begin
      lookup_hit   = 1'b1;
      lookup_index = tail_q;
    end
  end

  assign entry = entry_q[entry_index];

endmodule
