// First-in first-out queue of beat jobs in flops, one clock gate an entry.
// The senders' credits keep it from filling, but a push that finds it full is
// dropped and leaves every entry and pointer as it was.
module front_beat_queue #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 15
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   fill;
  logic                 write;
  logic                 read;

  assign not_empty = fill != '0;
  assign write = push & (fill != (POINTER_W + 1)'(DEPTH));
  assign read = pop & not_empty;

  // Entries
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] job;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write & (write_pointer == POINTER_W'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      job <= push_data;
    end

    assign entry[i] = job;
  end

  assign head = entry[read_pointer];

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (write & !read) begin
        fill <= fill + 1'b1;
      end else if (!write & read) begin
        fill <= fill - 1'b1;
      end
    end
  end

endmodule
