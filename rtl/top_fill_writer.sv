// Fill writer and sweep. One fill at a time reads its set, has its way merged
// into the word and writes it back when no lookup wants the port. A flush
// makes every lookup miss and marks the fills in flight, and once the writer
// is empty the same port sweeps all 256 sets while later fills wait in the
// queue. The core reset starts the same sweep and holds header_enable low
// until it ends.
module top_fill_writer
  import dfa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Flush from the register block
  input  logic        flush_request,
  output logic        flush_pending,
  output logic        flush_busy,
  output logic        sweep_busy,
  output logic        header_enable,

  // Fill queue head
  input  logic        head_valid,
  input  logic        head_ok,
  output logic        pop,

  // Cache port
  input  logic        lookup_read,
  output logic        fill_read,
  output logic        fill_merge,
  output logic        fill_write,
  output logic        sweep_write,
  output logic [7:0]  sweep_set
);

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_READ,
    WRITER_WRITE
  } writer_state_t;

  writer_state_t state;
  logic write_ok;
  logic discard;
  logic head_settled;

  // The pseudo-LRU reads the head's set a cycle ahead of the SRAM read
  always_ff @(posedge clk) begin
    head_settled <= head_valid && !pop;
  end

  // A marked fill leaves the queue without using the port
  assign discard = (state == WRITER_IDLE) && head_valid && !head_ok;
  assign sweep_write = flush_pending && (state == WRITER_IDLE) && !lookup_read;
  assign fill_read = (state == WRITER_IDLE) && head_valid && head_ok && head_settled
                     && !flush_pending && !flush_request && !lookup_read;
  assign fill_merge = (state == WRITER_READ);
  assign fill_write = (state == WRITER_WRITE) && write_ok && !lookup_read;
  assign pop = discard || fill_merge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WRITER_IDLE;
    end else begin
      case (state)
        WRITER_IDLE: begin
          if (fill_read) begin
            state <= WRITER_READ;
          end
        end
        WRITER_READ: begin
          state <= WRITER_WRITE;
        end
        default: begin
          if (fill_write || !write_ok) begin
            state <= WRITER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_merge) begin
      write_ok <= head_ok && !flush_request;
    end else if (flush_request) begin
      write_ok <= 1'b0;
    end
  end

  // Flush and sweep state, where the reset sweep counts as a flush in progress
  logic sweep_last;

  assign sweep_last = sweep_write && sweep_set == 8'hFF;
  assign flush_pending = flush_busy || sweep_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_busy <= 1'b0;
      sweep_busy <= 1'b1;
      header_enable <= 1'b0;
      sweep_set <= '0;
    end else begin
      if (sweep_last) begin
        flush_busy <= 1'b0;
        sweep_busy <= 1'b0;
        header_enable <= 1'b1;
      end else if (flush_request) begin
        flush_busy <= 1'b1;
      end
      if (sweep_write) begin
        sweep_set <= sweep_set + 1'b1;
      end
    end
  end

endmodule
