// Synchronous FIFO with a first-word-fall-through output register
module port_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit DISTRIBUTED = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);
  localparam int AW = $clog2(DEPTH);

  logic [AW:0] write_pointer, read_pointer;
  logic        out_valid, load, slot_free;

  // The memory is read only at addresses written in an earlier cycle. Full is
  // registered from the fill of the cycle before, so it rises at DEPTH - 1 entries in
  // the memory and one more push can still land.
  assign empty = !out_valid;

  // The memory is written on every cycle that its next slot is free, whether or not
  // anything is pushed, so the write enable of a wide LUT RAM does not wait for the
  // push decision. The pointer moves only on a push.
  assign slot_free = write_pointer[AW-1:0] != read_pointer[AW-1:0]
                  || write_pointer[AW] == read_pointer[AW];

  // Queues of 64 entries or more go into block RAM unless they ask for LUT RAM,
  // because yosys keeps narrow ones in LUT RAM, where 64 entries of 40 bits cost
  // about 200 LUTs. A queue in LUT RAM is read combinationally straight into the
  // output register, so it holds each entry in flip-flops once and shows a push two
  // cycles later. A block RAM's clock-to-output is slow, so its read register is
  // followed by the output register and a push shows three cycles later.
  if (DISTRIBUTED || DEPTH < 64) begin : lut_memory
    (* ram_style = "distributed" *)
    logic [WIDTH-1:0] memory [DEPTH];

    assign load = write_pointer != read_pointer && (!out_valid || pop);

    always_ff @(posedge clk) begin
      if (slot_free) memory[write_pointer[AW-1:0]] <= push_data;
      if (load) pop_data <= memory[read_pointer[AW-1:0]];
    end

    always_ff @(posedge clk) begin
      if (rst)       out_valid <= 1'b0;
      else if (load) out_valid <= 1'b1;
      else if (pop)  out_valid <= 1'b0;
    end
  end else begin : block_memory
    (* ram_style = "block" *)
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] read_data;
    logic             read_valid, advance;

    assign advance = read_valid && (!out_valid || pop);
    assign load    = write_pointer != read_pointer && (!read_valid || advance);

    always_ff @(posedge clk) begin
      if (slot_free) memory[write_pointer[AW-1:0]] <= push_data;
      if (load) read_data <= memory[read_pointer[AW-1:0]];
    end

    always_ff @(posedge clk) begin
      if (advance) pop_data <= read_data;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid <= 1'b0;
        out_valid  <= 1'b0;
      end else begin
        if (load)         read_valid <= 1'b1;
        else if (advance) read_valid <= 1'b0;
        if (advance)  out_valid <= 1'b1;
        else if (pop) out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      full          <= 1'b0;
    end else begin
      full <= (write_pointer - read_pointer) >= (AW + 1)'(DEPTH - 1);
      if (push) write_pointer <= write_pointer + 1'b1;
      if (load) read_pointer  <= read_pointer + 1'b1;
    end
  end
endmodule
