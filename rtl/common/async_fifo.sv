// Dual-clock FIFO with gray-coded pointers and a reset handshake.
// Neither side ever clears its pointer while the other side may still be using it: a side
// in reset stops, the writer raises its request, the reader clears and acknowledges, and
// only then does the writer clear. Each side reopens after the other side's release has
// been synchronized back. Entries become visible to the reader at wr_commit, so a writer
// can hand over a group of entries (a whole descriptor) at once, and wr_rewind drops the
// entries written since the last commit.
module async_fifo #(
  parameter int WIDTH     = 64,
  parameter int ADDR_BITS = 4,
  parameter bit BLOCK     = 1'b0,
  parameter int HOLD      = 2,
  parameter bit WRITE_REG = 1'b1,
  parameter bit READ_REG  = 1'b0
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  output logic                 wr_open,
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 wr_commit,
  input  logic                 wr_rewind,
  output logic [ADDR_BITS:0]   wr_taken,

  input  logic                 rd_clk,
  input  logic                 rd_rst,
  output logic                 rd_open,
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [WIDTH-1:0]     rd_data
);
  localparam int DEPTH = 2 ** ADDR_BITS;

  typedef logic [ADDR_BITS:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int bit_index = ADDR_BITS - 1; bit_index >= 0; bit_index--)
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    return result;
  endfunction

  // handshake levels
  logic writer_request, reader_request, reader_ack;
  logic writer_request_seen, reader_request_seen, reader_ack_seen;

  sync_bit writer_request_sync (.clk(rd_clk), .rst(1'b0), .in(writer_request), .out(writer_request_seen));
  sync_bit reader_request_sync (.clk(wr_clk), .rst(1'b0), .in(reader_request), .out(reader_request_seen));
  sync_bit reader_ack_sync     (.clk(wr_clk), .rst(1'b0), .in(reader_ack),     .out(reader_ack_seen));

  // pointers across the domains
  pointer_t write_pointer, write_gray, write_committed;
  pointer_t read_pointer, read_gray;
  (* keep *) pointer_t write_gray_meta, write_gray_seen;
  (* keep *) pointer_t read_gray_meta, read_gray_seen;
  pointer_t write_seen, read_seen;

  // Read pointer shown to the writer, without an entry still held in the output register
  pointer_t read_released;

  always_ff @(posedge rd_clk) begin
    write_gray_meta <= write_gray;
    write_gray_seen <= write_gray_meta;
  end

  always_ff @(posedge wr_clk) begin
    read_gray_meta <= read_gray;
    read_gray_seen <= read_gray_meta;
  end

  // The pointers seen are decoded into a register, which keeps the gray decode out of the
  // full and empty paths. The extra cycle only makes both checks more conservative.
  always_ff @(posedge rd_clk)
    write_seen <= from_gray(write_gray_seen);

  always_ff @(posedge wr_clk)
    read_seen <= from_gray(read_gray_seen);

  // write side
  typedef enum logic [1:0] {W_RUN, W_STOP, W_CLEAR, W_OPENING} writer_state_t;
  writer_state_t writer_state;
  logic [1:0]    clear_dwell;
  logic          full, write_enable, publish;
  pointer_t      write_next;

  // Full is registered. The fill seen from registers is at most one entry high, because
  // read_seen only grows, and a write in this cycle is added to it.
  pointer_t fill;

  assign fill = write_pointer - read_seen;

  always_ff @(posedge wr_clk) begin
    if (wr_rst || writer_state != W_RUN)
      full <= 1'b1;
    else
      full <= fill == pointer_t'(DEPTH) || (fill == pointer_t'(DEPTH - 1) && write_enable);
  end
  // The open flag is a flip-flop loaded with exactly the state's next decode, so users of a
  // queue's state (a port's credit clear and gate) start from one register.
  always_ff @(posedge wr_clk)
    wr_open <= !wr_rst && !reader_request_seen
               && (writer_state == W_RUN || (writer_state == W_OPENING && !reader_ack_seen));

  assign wr_ready     = wr_open && !full && !reader_request_seen;
  assign write_enable = wr_valid && wr_ready;
  assign write_next   = write_enable ? write_pointer + 1'b1 : write_pointer;
  assign wr_taken     = read_seen;

  // A commit is published from the registered pointer in the next cycle, which keeps the
  // gray encode out of the path from the full check.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      writer_request <= 1'b1;
      publish        <= 1'b0;
      if (reader_ack_seen) begin
        writer_state    <= W_CLEAR;
        write_pointer   <= '0;
        write_gray      <= '0;
        write_committed <= '0;
        clear_dwell     <= '0;
      end else begin
        writer_state <= W_STOP;
      end
    end else begin
      publish <= 1'b0;
      if (publish) begin
        write_gray      <= to_gray(write_pointer);
        write_committed <= write_pointer;
      end
      unique case (writer_state)
        W_RUN: begin
          if (reader_request_seen) begin
            writer_state   <= W_STOP;
            writer_request <= 1'b1;
          end else if (wr_rewind) begin
            if (!publish)
              write_pointer <= write_committed;
          end else begin
            write_pointer <= write_next;
            publish       <= wr_commit;
          end
        end
        W_STOP: begin
          if (reader_ack_seen) begin
            writer_state    <= W_CLEAR;
            write_pointer   <= '0;
            write_gray      <= '0;
            write_committed <= '0;
            clear_dwell     <= '0;
          end
        end
        W_CLEAR: begin
          if (clear_dwell != 2'd3)
            clear_dwell <= clear_dwell + 2'd1;
          else if (!reader_request_seen) begin
            writer_state   <= W_OPENING;
            writer_request <= 1'b0;
          end
        end
        W_OPENING: begin
          if (reader_request_seen) begin
            writer_state   <= W_STOP;
            writer_request <= 1'b1;
          end else if (!reader_ack_seen)
            writer_state <= W_RUN;
        end
      endcase
    end
  end

  // read side
  typedef enum logic [1:0] {R_RUN, R_HALT, R_CLEAR} reader_state_t;
  reader_state_t    reader_state;
  logic             available, advance, waiting;
  logic [WIDTH-1:0] ram_data;

  // Whether an entry waits is registered from the next read pointer, so the output valid
  // and the pointer enable start from flip-flops. It compares with the write pointer
  // seen one cycle earlier, which can only delay an entry by a cycle. Both compares are
  // formed ahead of advance, which only picks one.
  pointer_t read_step;

  assign read_step = read_pointer + 1'b1;

  always_ff @(posedge rd_clk)
    waiting <= advance ? read_step != write_seen : read_pointer != write_seen;

  always_ff @(posedge rd_clk)
    rd_open <= !rd_rst && !writer_request_seen
               && (reader_state == R_RUN || (reader_state == R_CLEAR && !reader_request));

  assign available = rd_open && !writer_request_seen && waiting;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      reader_request <= 1'b1;
      if (writer_request_seen) begin
        reader_state <= R_CLEAR;
        reader_ack   <= 1'b1;
        read_pointer <= '0;
        read_gray    <= '0;
      end else begin
        reader_state <= R_HALT;
        reader_ack   <= 1'b0;
      end
    end else begin
      unique case (reader_state)
        R_RUN: begin
          if (writer_request_seen) begin
            reader_state <= R_CLEAR;
            reader_ack   <= 1'b1;
            read_pointer <= '0;
            read_gray    <= '0;
          end else begin
            if (advance)
              read_pointer <= read_step;
            read_gray <= to_gray(read_released);
          end
        end
        R_HALT: begin
          if (writer_request_seen) begin
            reader_state <= R_CLEAR;
            reader_ack   <= 1'b1;
            read_pointer <= '0;
            read_gray    <= '0;
          end
        end
        R_CLEAR: begin
          reader_request <= 1'b0;
          if (!writer_request_seen && !reader_request) begin
            reader_state <= R_RUN;
            reader_ack   <= 1'b0;
          end
        end
        default: reader_state <= R_HALT;
      endcase
    end
  end

  if (BLOCK && HOLD == 0) begin : fetch
    // Without a hold queue the reader takes an entry by issuing its read. The entry shows
    // on rd_data from the next cycle until the next read, so rd_ready must come from
    // registers near the RAM.
    assign rd_valid      = available;
    assign rd_data       = ram_data;
    assign advance       = available && rd_ready;
    assign read_released = read_pointer;
  end else if (BLOCK) begin : prefetch
    // Hold queue of HOLD entries behind the registered EBR read. The read is issued
    // from registered counts only, so the reader's ready reaches just this queue. Two
    // entries give two reads in three cycles and three entries one a cycle, and the
    // two-bit counts allow no more. An entry counts as taken once it has left the RAM.
    logic             fetched, pop, flush;
    logic [1:0]       held, in_flight;
    logic [WIDTH-1:0] hold_data [HOLD];

    assign rd_valid  = held != 2'd0;
    assign rd_data   = hold_data[0];
    assign pop       = rd_valid && rd_ready;
    assign in_flight = held + 2'(fetched);
    assign advance   = available && in_flight < 2'(HOLD);
    assign flush     = rd_rst || !rd_open || writer_request_seen;
    assign read_released = read_pointer;

    always_ff @(posedge rd_clk) begin
      if (flush) begin
        fetched <= 1'b0;
        held    <= '0;
      end else begin
        fetched <= advance;
        held    <= in_flight - 2'(pop);
      end
    end

    always_ff @(posedge rd_clk) begin
      if (pop)
        for (int slot = 0; slot < HOLD - 1; slot++)
          hold_data[slot] <= hold_data[slot + 1];
      if (fetched)
        hold_data[$clog2(HOLD)'(held - 2'(pop))] <= ram_data;
    end
  end else if (READ_REG) begin : staged
    // One output register behind the LUT RAM. The RAM is read only into an empty register,
    // so rd_ready reaches the register alone and never the pointer or the waiting flag.
    // An entry therefore takes two cycles to follow a pop, which a reader of messages of
    // three beats or more never sees.
    logic             staged_valid;
    logic [WIDTH-1:0] staged_data;

    // The register is loaded only while the reader runs and no writer request is seen, and
    // the reader leaves R_RUN only after such a request, so rd_open holds whenever the
    // register is set and is left out of the valid.
    assign advance  = available && !staged_valid;
    assign rd_valid = staged_valid && !writer_request_seen;
    assign rd_data  = staged_data;

    // An entry counts as taken (wr_taken) only once it is popped from the register. A port
    // counts its completions as sent by wr_taken before its drop reset clears this FIFO,
    // and an entry still held here would be lost. The pointer still steps at most once a
    // cycle, because a pop and an advance never coincide.
    assign read_released = read_pointer - pointer_t'(staged_valid);

    always_ff @(posedge rd_clk) begin
      if (rd_rst || !rd_open || writer_request_seen)
        staged_valid <= 1'b0;
      else
        staged_valid <= advance || (staged_valid && !rd_ready);
      if (advance)
        staged_data <= ram_data;
    end

`ifndef SYNTHESIS
    always @(posedge rd_clk)
      if (!rd_rst && staged_valid && !rd_open)
        $error("async_fifo: output register valid while the reader is out of service");
`endif
  end else begin : direct
    // LUT RAM is read combinationally, so the head entry is shown straight from it.
    assign rd_valid      = available;
    assign rd_data       = ram_data;
    assign advance       = available && rd_ready;
    assign read_released = read_pointer;
  end

`ifndef SYNTHESIS
  always @(posedge wr_clk)
    if (!wr_rst && wr_open != (writer_state == W_RUN))
      $error("async_fifo: wr_open %0d does not follow the writer state %0d", wr_open, writer_state);

  always @(posedge rd_clk)
    if (!rd_rst && rd_open != (reader_state == R_RUN))
      $error("async_fifo: rd_open %0d does not follow the reader state %0d", rd_open, reader_state);
`endif

  fifo_ram #(.WIDTH(WIDTH), .ADDR_BITS(ADDR_BITS), .BLOCK(BLOCK), .WRITE_REG(WRITE_REG)) ram (
    .wr_clk    (wr_clk),
    .wr_enable (write_enable),
    .wr_address(write_pointer[ADDR_BITS-1:0]),
    .wr_data   (wr_data),
    .rd_clk    (rd_clk),
    .rd_enable (advance),
    .rd_address(read_pointer[ADDR_BITS-1:0]),
    .rd_data   (ram_data)
  );
endmodule
