// handshake_sync and four_phase_sync under resets of one side at random times
`timescale 1ns / 1ps

module tb_crossings;
  localparam int  WORDS  = 4000;
  localparam real SOURCE = 8.0;
  localparam real TARGET = 20.0;

  int seed = 1;

  logic src_clk = 1'b0, dst_clk = 1'b0;
  logic src_power_rst = 1'b1, dst_power_rst = 1'b1;
  logic src_rst = 1'b1, dst_rst = 1'b1;

  always #(SOURCE / 2) src_clk = !src_clk;
  always #(TARGET / 2) dst_clk = !dst_clk;

  // offers and destination readiness
  logic        toggle_valid = 1'b0, phase_valid = 1'b0, dst_ready = 1'b1;
  logic [15:0] toggle_word = '0, phase_word = '0;
  logic        toggle_ready, phase_ready, toggle_out_valid, phase_out_valid;
  logic [15:0] toggle_out, phase_out;

  handshake_sync #(.WIDTH(16)) toggle (
    .src_clk, .src_rst, .src_power_rst, .src_valid(toggle_valid), .src_ready(toggle_ready),
    .src_data(toggle_word), .dst_clk, .dst_rst, .dst_power_rst, .dst_valid(toggle_out_valid),
    .dst_data(toggle_out));

  four_phase_sync #(.WIDTH(16)) phase (
    .src_clk, .src_rst, .src_power_rst, .src_valid(phase_valid), .src_ready(phase_ready),
    .src_data(phase_word), .dst_clk, .dst_rst, .dst_power_rst, .dst_ready,
    .dst_valid(phase_out_valid), .dst_data(phase_out));

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Each cell takes words numbered from 1 and must deliver each exactly once, in order,
  // never while its destination is in reset.
  int toggle_taken = 0, phase_taken = 0, toggle_delivered = 0, phase_delivered = 0;
  int errors_order = 0, errors_reset = 0, errors_ready = 0;
  bit offering = 1'b1;
  logic ready_before = 1'b1;

  // An offer stays up with its word until it is taken. Between offers the toggle cell's
  // input changes every cycle, because its held register follows the input while no word
  // is in flight and must stop at the take.
  logic [15:0] toggle_last = '0;
  int          errors_held = 0;

  always @(posedge src_clk) begin
    if (toggle_valid && toggle_ready) begin
      toggle_taken++;
      toggle_last  <= toggle_word;
      toggle_valid <= 1'b0;
      toggle_word  <= 16'($urandom) | 16'h8000;
    end else if (offering && !toggle_valid && !src_rst && $urandom_range(3) == 0) begin
      toggle_valid <= 1'b1;
      toggle_word  <= 16'(toggle_taken + 1);
    end else if (!toggle_valid) begin
      toggle_word  <= 16'($urandom) | 16'h8000;
    end
    if (!src_power_rst && toggle.request != toggle.ack_seen && toggle.held != toggle_last)
      errors_held++;

    if (phase_valid && phase_ready) begin
      phase_taken++;
      phase_valid <= 1'b0;
    end else if (offering && !phase_valid && !src_rst && $urandom_range(3) == 0) begin
      phase_valid <= 1'b1;
      phase_word  <= 16'(phase_taken + 1);
    end
  end

  // A word is delivered at the edge that ends its valid cycle with the destination out of
  // reset. A valid cycle that starts after the reset was already seen is an error.
  logic reset_before = 1'b1;

  always @(posedge dst_clk) begin
    if (toggle_out_valid && !dst_rst) begin
      toggle_delivered++;
      if (toggle_out != 16'(toggle_delivered)) errors_order++;
    end
    if (phase_out_valid && !dst_rst) begin
      phase_delivered++;
      if (phase_out != 16'(phase_delivered)) errors_order++;
      if (!ready_before) errors_ready++;
    end
    if ((toggle_out_valid || phase_out_valid) && dst_rst && reset_before) errors_reset++;
    reset_before <= dst_rst;
    ready_before <= dst_ready;
    dst_ready <= $urandom_range(3) != 0;
  end

  // one-sided resets of 1 to 40 cycles at random times
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #100;
    src_power_rst = 1'b0;
    dst_power_rst = 1'b0;
    #50;
    src_rst = 1'b0;
    dst_rst = 1'b0;
    while (phase_delivered < WORDS) begin
      #($urandom_range(50, 400) * 1.0);
      if ($urandom_range(1)) begin
        @(posedge src_clk) src_rst <= 1'b1;
        repeat ($urandom_range(1, 40)) @(posedge src_clk);
        src_rst <= 1'b0;
      end else begin
        @(posedge dst_clk) dst_rst <= 1'b1;
        repeat ($urandom_range(1, 40)) @(posedge dst_clk);
        dst_rst <= 1'b0;
      end
    end
    offering = 1'b0;
    repeat (100) @(posedge dst_clk);
    check(toggle_delivered == toggle_taken, $sformatf("handshake_sync: %0d words taken, %0d delivered",
                                                      toggle_taken, toggle_delivered));
    check(phase_delivered == phase_taken, $sformatf("four_phase_sync: %0d words taken, %0d delivered",
                                                    phase_taken, phase_delivered));
    check(errors_order == 0, $sformatf("every word delivered once and in order (%0d out of order)", errors_order));
    check(errors_held == 0, $sformatf("handshake_sync holds the taken word while it is in flight (%0d cycles changed)",
                                      errors_held));
    check(errors_reset == 0, $sformatf("no word delivered in a destination reset (%0d)", errors_reset));
    check(errors_ready == 0, $sformatf("four_phase_sync takes a word only with dst_ready (%0d)", errors_ready));
    $display("RESULT passed=%0d failed=%0d", passed, failed);
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("FAIL time-out, %0d words delivered", phase_delivered);
    $display("RESULT passed=%0d failed=%0d", passed, failed + 1);
    $finish;
  end
endmodule
