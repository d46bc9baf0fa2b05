// Bounds that the design argues, checked on every cycle of every case
`timescale 1ns / 1ps

// The ledger's push lands a cycle after the commit, and the sequencer holds a commit
// that comes while a push is still on its way in. Commits are at least five cycles
// apart, so that hold must never cost a cycle.
module tb_ledger_hold #(
  parameter int PORT = 0
) (
  input logic clk,
  input logic rst,
  input logic commit_waiting,
  input logic pack_full,
  input logic ledger_busy,
  input logic commit_push
);
  longint commits = 0;
  longint held = 0;
  int     since = -1;
  int     closest = -1;

  always @(posedge clk) begin
    if (rst) begin
      since = -1;
    end else begin
      if (since >= 0) since++;
      if (commit_waiting && !pack_full && ledger_busy) begin
        if (held == 0)
          tb_top.fault("-", $sformatf("ledger hold: port %0d commit held by the ledger's late push, %0d cycles after the last commit",
                                      PORT, since));
        held++;
      end
      if (commit_push) begin
        if (since >= 0 && (closest < 0 || since < closest)) closest = since;
        commits++;
        since = 0;
      end
    end
  end

  final
    $display("ledger hold: port %0d %0d commits, closest %0d cycles apart, %0d cycles held by the late push",
             PORT, commits, closest, held);
endmodule

// Length of every drain in core cycles, from the flush to the drained port or the
// time-out. A drain counts as legitimate when the host grants the bus throughout it.
// Such a drain must end before the time-out and within half of the image's own
// time-out, which is the factor of two that the specification derives.
module tb_drain_bound (
  input logic       clk,
  input logic       power_rst,
  input logic [7:0] state,
  input logic [3:0] drain_timeout
);
  localparam logic [1:0] DRAINING = 2'd2;
  localparam longint LEGITIMATE_LIMIT = 64'd1 << 21;

  longint length [4];
  bit     draining [4];
  bit     host_held [4];
  logic [3:0] timeout_before = '0;
  longint longest_legitimate [4];
  longint longest_held [4];
  int     drains [4];
  int     timeouts [4];

  initial
    for (int port = 0; port < 4; port++) begin
      length[port] = 0;
      draining[port] = 0;
      host_held[port] = 0;
      longest_legitimate[port] = 0;
      longest_held[port] = 0;
      drains[port] = 0;
      timeouts[port] = 0;
    end

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (power_rst) begin
        draining[port] = 0;
      end else if (state[2 * port +: 2] == DRAINING) begin
        if (!draining[port]) begin
          length[port] = 0;
          host_held[port] = 0;
        end
        draining[port] = 1;
        length[port]++;
        if (tb_top.upstream_held) host_held[port] = 1;
      end else if (draining[port]) begin
        draining[port] = 0;
        drains[port]++;
        if (drain_timeout[port] != timeout_before[port]) timeouts[port]++;

        if (host_held[port]) begin
          if (length[port] > longest_held[port]) longest_held[port] = length[port];
        end else begin
          if (length[port] > longest_legitimate[port]) longest_legitimate[port] = length[port];
          if (drain_timeout[port] != timeout_before[port])
            tb_top.fault("-", $sformatf("drain bound: port %0d cut by the time-out after %0d core cycles while the host granted the bus",
                                        port, length[port]));
          else if (length[port] >= LEGITIMATE_LIMIT)
            tb_top.fault("-", $sformatf("drain bound: port %0d drained after %0d core cycles, past half of the image's time-out",
                                        port, length[port]));
        end
      end
    end
    timeout_before = drain_timeout;
  end

  final
    for (int port = 0; port < 4; port++)
      $display("drain bound: port %0d %0d drains, %0d cut, longest %0d core cycles with the bus granted, %0d with it held%s",
               port, drains[port], timeouts[port], longest_legitimate[port], longest_held[port],
               draining[port] ? $sformatf(", one still draining after %0d", length[port]) : "");
endmodule

// Commands in flight behind each 2-bit tag. The k-th launch from the register file
// carries tag k mod 4, and every result carries the tag of the last command that the
// management side took, which for a management reset's own result may be a command
// already answered. The commands from the one that the last result named, or the one
// that a result now arriving names, to the last launch are in flight. The command
// crossing, the MDIO master or flash controller and the result crossing hold one each,
// so there are at most three and the last launch's tag never matches an older
// command's result.
module tb_command_flight (
  input logic       host_clk,
  input logic       host_power_rst,
  input logic       host_rst,
  input logic       launch,
  input logic       result_taken,
  input logic [1:0] result_tag,
  input logic       clk,
  input logic       power_rst,
  input logic       command_taken,
  input logic [1:0] command_tag,
  input logic       result_launch,
  input logic [1:0] result_launch_tag
);
  localparam int BOUND = 3;

  longint launches = 0;
  longint settled = 0;
  longint taken = 0;
  longint named [$];
  longint largest = 0;
  longint results = 0;
  int     reported = 0;
  string  where;

  initial where = $sformatf("%m");

  function automatic void report(string text);
    if (reported++ == 0) tb_top.fault("-", $sformatf("command flight: %s: %s", where, text));
  endfunction

  always @(posedge clk) begin
    if (power_rst || host_power_rst) begin
      taken = 0;
      named.delete();
    end else begin
      if (result_launch) begin
        if (result_launch_tag != 2'(taken)) report($sformatf("result tag %0d for command %0d", result_launch_tag, taken));
        named.push_back(taken);
      end
      if (command_taken) begin
        taken++;
        if (command_tag != 2'(taken)) report($sformatf("command %0d taken with tag %0d", taken, command_tag));
      end
    end
  end

  always @(posedge host_clk) begin
    if (power_rst || host_power_rst) begin
      launches = 0;
      settled = 0;
    end else begin
      if (launch) begin
        launches++;
        if (launches - settled > largest) largest = launches - settled;
        if (launches - settled > BOUND)
          report($sformatf("%0d commands in flight at a launch, the bound is %0d", launches - settled, BOUND));
      end
      if (result_taken && !host_rst) begin
        results++;
        if (named.size() == 0) begin
          report($sformatf("result with tag %0d that the management side never sent", result_tag));
        end else begin
          longint first, span;

          // Declared without initializers, which a static block variable would take only once
          first = named.pop_front();
          span = launches - first + 1;
          if (result_tag != 2'(first)) report($sformatf("result with tag %0d arrived for command %0d", result_tag, first));
          settled = first;
          if (span > largest) largest = span;
          if (span > BOUND)
            report($sformatf("%0d commands in flight at a result, the bound is %0d", span, BOUND));
        end
      end
    end
  end

  final
    $display("command flight: %s: %0d launches, %0d results, at most %0d in flight, bound %0d", where, launches,
             results, largest, BOUND);
endmodule

// The packer keeps a retransmit's window until the builder takes it. The sequencer's
// wait for an idle builder at every run end keeps the next record away until then, and
// nothing else does, so a record that reaches the packer's idle input side while a
// window is still untaken is a fault.
module tb_window_hold (
  input logic clk,
  input logic rst,
  input logic record_waiting,
  input logic window_held,
  input logic window_taken
);
  longint windows = 0;
  longint taken_at = -1;
  longint cycle = 0;
  longint closest = -1;
  longint longest_held = 0;
  longint held_for = 0;
  int     reported = 0;
  string  where;

  initial where = $sformatf("%m");

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      taken_at = -1;
      held_for = 0;
    end else begin
      if (window_held) begin
        held_for++;
        if (held_for > longest_held) longest_held = held_for;
      end else begin
        held_for = 0;
      end

      if (record_waiting && window_held && !window_taken) begin
        if (reported++ == 0)
          tb_top.fault("-", $sformatf("window hold: %s: record at the packer while a retransmit window is untaken", where));
      end else if (record_waiting && taken_at >= 0) begin
        if (closest < 0 || cycle - taken_at < closest) closest = cycle - taken_at;
        taken_at = -1;
      end

      if (window_held && window_taken) begin
        windows++;
        taken_at = cycle;
      end
    end
  end

  final
    $display("window hold: %s: %0d windows taken, longest held %0d cycles, next record %0d cycles after a take at the closest",
             where, windows, longest_held, closest);
endmodule

// checks bound into the design
`ifdef TB_RESET_CHECKS
bind tx_sequencer tb_ledger_hold #(.PORT(PORT)) ledger_hold (
  .clk(clk), .rst(rst), .commit_waiting(state[S_COMMIT_PUSH]), .pack_full(pack_full),
  .ledger_busy(ledger_busy), .commit_push(commit_push));
bind resets tb_drain_bound drain_bound (
  .clk(core_clk), .power_rst(core_power_rst), .state(state), .drain_timeout(drain_timeout));
bind management tb_command_flight mdio_flight_0 (
  .host_clk(host_clk), .host_power_rst(host_power_rst), .host_rst(host_rst),
  .launch(mdio_command_valid[0] && mdio_command_ready[0]), .result_taken(mdio_result_valid[0]),
  .result_tag(mdio_result[0][18:17]), .clk(clk), .power_rst(power_rst),
  .command_taken(mdio_side[0].command_valid && !rst), .command_tag(mdio_side[0].command[28:27]),
  .result_launch(mdio_side[0].result_launch), .result_launch_tag(mdio_side[0].result_word[18:17]));
bind management tb_command_flight mdio_flight_1 (
  .host_clk(host_clk), .host_power_rst(host_power_rst), .host_rst(host_rst),
  .launch(mdio_command_valid[1] && mdio_command_ready[1]), .result_taken(mdio_result_valid[1]),
  .result_tag(mdio_result[1][18:17]), .clk(clk), .power_rst(power_rst),
  .command_taken(mdio_side[1].command_valid && !rst), .command_tag(mdio_side[1].command[28:27]),
  .result_launch(mdio_side[1].result_launch), .result_launch_tag(mdio_side[1].result_word[18:17]));
bind management tb_command_flight flash_flight (
  .host_clk(host_clk), .host_power_rst(host_power_rst), .host_rst(host_rst),
  .launch(flash_command_valid && flash_command_ready), .result_taken(flash_result_valid),
  .result_tag(flash_result[69:68]), .clk(clk), .power_rst(power_rst),
  .command_taken(flash_command_seen && !rst), .command_tag(flash_command_mgmt[48:47]),
  .result_launch(flash_launch), .result_launch_tag(flash_word_out[69:68]));
bind record_packer tb_window_hold window_hold (
  .clk(clk), .rst(rst), .record_waiting(in_state == I_IDLE && cmd_valid && cmd.kind == PACK_RECORD),
  .window_held(window_shared), .window_taken(retx_window_taken));
bind host_if tb_key_update_bounds key_update_bounds (
  .host_clk(host_clk), .core_clk(core_clk), .host_power_rst(host_power_rst), .host_rst(host_rst),
  .host_lane_rst(host_lane_rst), .copies_open(copies_open), .core_power_rst(core_power_rst), .core_rst(core_rst),
  .limit_host(limit_host),
  .record_limit(record_limit), .select_host(select_host), .binding_select(binding_select),
  .binding_value(binding_value), .binding_host(binding_host));
`endif

// RECORD_LIMIT and SLOT_SELECT reach their core copies within 4 host and 9 core cycles of a
// change, and the store's binding reaches the register file within 9 host and 4 core
// cycles (clock domain crossings, Register handshakes), with 1 % for drifting clocks. A
// reset of either side starts the wait again at its release, and after an SoC reset the
// wait starts again when the last port's copies reopen at its queue reset.
module tb_key_update_bounds (
  input logic             host_clk,
  input logic             core_clk,
  input logic             host_power_rst,
  input logic             host_rst,
  input logic [3:0]       host_lane_rst,
  input logic [3:0]       copies_open,
  input logic             core_power_rst,
  input logic             core_rst,
  input logic [31:0]      limit_host,
  input logic [3:0][31:0] record_limit,
  input logic [5:0]       select_host,
  input logic [5:0]       binding_select,
  input logic [19:0]      binding_value,
  input logic [19:0]      binding_host
);
  localparam realtime HOST_PERIOD = 8.0;
  localparam realtime CORE_PERIOD = 1000.0 / 93.75;
  localparam realtime TO_CORE = 1.01 * (4 * HOST_PERIOD + 9 * CORE_PERIOD);
  localparam realtime TO_HOST = 1.01 * (9 * HOST_PERIOD + 4 * CORE_PERIOD);

  // Changes and resets are stamped at the first edge of either clock that sees them, which
  // makes a wait up to a host cycle longer than its bound. Every copy is checked at the
  // edges of both clocks.
  realtime     limit_at = 0.0, select_at = 0.0, binding_at = 0.0, reset_at = 0.0;
  logic [31:0] limit_before = '0;
  logic [5:0]  select_before = '0;
  logic [19:0] binding_before = '0;
  longint      limit_checks = 0;
  int          reported = 0;

  function automatic void report(string text);
    if (reported++ == 0) tb_top.fault("-", {"key update bound: ", text});
  endfunction

  function automatic realtime waited(realtime change);
    return $realtime - (change > reset_at ? change : reset_at);
  endfunction

  always @(posedge host_clk or posedge core_clk) begin
    if (host_power_rst || host_rst || |host_lane_rst || !(&copies_open) || core_power_rst || core_rst)
      reset_at = $realtime;
    if (limit_host !== limit_before) limit_at = $realtime;
    if (select_host !== select_before) select_at = $realtime;
    if (binding_value !== binding_before) binding_at = $realtime;
    limit_before   = limit_host;
    select_before  = select_host;
    binding_before = binding_value;

    if (waited(limit_at) > TO_CORE) begin
      limit_checks++;
      for (int port = 0; port < 4; port++)
        if (record_limit[port] !== limit_host)
          report($sformatf("port %0d record_limit %08x, RECORD_LIMIT %08x for %0.1f ns", port, record_limit[port],
                           limit_host, waited(limit_at)));
    end
    if (waited(select_at) > TO_CORE && binding_select !== select_host)
      report($sformatf("binding_select %0d, SLOT_SELECT %0d for %0.1f ns", binding_select, select_host,
                       waited(select_at)));
    if (waited(binding_at) > TO_HOST && binding_host !== binding_value)
      report($sformatf("SLOT_BINDING copy %05x, store %05x for %0.1f ns", binding_host, binding_value,
                       waited(binding_at)));
  end

  // Plant: port 1's record limit crossing never offers a word.
  initial begin
    string plant;
    if ($value$plusargs("plant=%s", plant) && plant == "limit_stuck")
      force tb_top.dut.host_interface.lane[1].limit_crossing.request = 1'b0;
  end

  final $display("key update bound: record limit checked at %0d clock edges", limit_checks);
endmodule

// A record completion must follow its record's landing or abandon within the port's
// pipeline. Records are numbered by their ledger push. Landings and losses come from
// the segmenter's takes, commits and cuts rather than its landed and lost counts, so a
// port that mislays a count is still seen. A drop abandons every record not landed.
//
// Cycles count from the later of the record's landing or abandon and the load of the
// record before it, and only while the completion register can load. Each bound adds
// the stages on the record's path, the last cycle being a descriptor's turn:
//   landed or lost: count register, report register, turn = 3
//   abandoned by the packer: outcome slice, queue (2), report register, turn = 5
//   abandoned by a drop: ledger block RAM (3), head load, ledger-only flag, report
//     register, turn = 7
// Behind the record before it the head reloads at once, which leaves 3 cycles (4 while
// ledger-only), within every bound.
module tb_record_late #(
  parameter int PORT = 0
) (
  input logic clk,
  input logic rst,
  input logic drop,
  input logic flushing,
  input logic ledger_push,
  input logic outcome,
  input logic outcome_abandoned,
  input logic end_taken,
  input logic segment_commit,
  input logic segment_cut,
  input logic record_push,
  input logic path_free
);
  typedef enum int {UNRESOLVED, LANDED, LOST, ABANDONED, DROPPED} cause_t;
  localparam int BOUND [5] = '{0, 3, 3, 5, 7};
  localparam string NAME [5] = '{"unresolved", "landed", "lost", "abandoned by the packer", "abandoned by the drop"};

  // records from the oldest not yet pushed, with their cause and its cycle
  cause_t cause [$];
  longint due_cycle [$];
  longint reported = 0;
  longint outcomes = 0;
  longint whole [$];
  longint open_ends [$];

  longint cycle = 0;
  int     waited = 0;
  int     longest [5] = '{default: 0};
  int     pushed [5] = '{default: 0};
  int     late = 0;
  int     early = 0;

  function automatic void resolve(longint index, cause_t why);
    int slot = int'(index - reported);
    if (slot >= 0 && slot < cause.size() && cause[slot] == UNRESOLVED) begin
      cause[slot] = why;
      due_cycle[slot] = cycle;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      cause.delete();
      due_cycle.delete();
      whole.delete();
      open_ends.delete();
      reported = 0;
      outcomes = 0;
      waited = 0;
    end else begin
      // push or wait of the oldest record, on the causes of earlier cycles
      if (record_push) begin
        if (cause.size() == 0 || cause[0] == UNRESOLVED) begin
          if (early == 0)
            tb_top.fault($sformatf("%0d", PORT), $sformatf("record late: port %0d pushed record completion %0d before the record landed or was abandoned",
                                                          PORT, reported));
          early++;
          if (cause.size() != 0) begin
            void'(cause.pop_front());
            void'(due_cycle.pop_front());
          end
        end else begin
          waited++;
          if (waited > BOUND[cause[0]] && late == 1)
            $display("[%0.3f us] record late: port %0d record %0d pushed %0d cycles after it was %s in core cycle %0d",
                     $realtime / 1000.0, PORT, reported, waited, NAME[cause[0]], due_cycle[0]);
          if (waited > longest[cause[0]]) longest[cause[0]] = waited;
          pushed[cause[0]]++;
          void'(cause.pop_front());
          void'(due_cycle.pop_front());
        end
        reported++;
        waited = 0;
      end else if (cause.size() != 0 && cause[0] != UNRESOLVED && path_free) begin
        waited++;
        if (waited == BOUND[cause[0]] + 1) begin
          if (late == 0)
            tb_top.fault($sformatf("%0d", PORT),
                         $sformatf("record late: port %0d record %0d %s in core cycle %0d has no record completion %0d cycles later, the bound is %0d",
                                   PORT, reported, NAME[cause[0]], due_cycle[0], waited, BOUND[cause[0]]));
          late++;
        end
      end

      // records and their outcomes
      if (ledger_push) begin
        cause.push_back(UNRESOLVED);
        due_cycle.push_back(0);
      end
      if (outcome) begin
        if (outcomes >= reported + cause.size())
          tb_top.fault($sformatf("%0d", PORT), $sformatf("record late: port %0d packer outcome %0d has no ledger record",
                                                        PORT, outcomes));
        else if (outcome_abandoned)
          resolve(outcomes, ABANDONED);
        else
          whole.push_back(outcomes);
        outcomes++;
      end

      // landings and losses at the segmenter
      if (end_taken) begin
        if (whole.size() == 0 && !(drop || flushing))
          tb_top.fault($sformatf("%0d", PORT), $sformatf("record late: port %0d segmenter took a record end with no whole record outstanding",
                                                        PORT));
        else if (whole.size() != 0)
          open_ends.push_back(whole.pop_front());
      end
      if (segment_commit || segment_cut) begin
        foreach (open_ends[i]) resolve(open_ends[i], segment_commit ? LANDED : LOST);
        open_ends.delete();
      end

      // the drop abandons the rest
      if (drop || flushing) begin
        foreach (cause[i]) resolve(reported + i, DROPPED);
        whole.delete();
        open_ends.delete();
      end
    end
  end

  final
    $display("record late: port %0d %0d landed (longest %0d of %0d cycles), %0d lost (%0d of %0d), %0d abandoned by the packer (%0d of %0d), %0d by a drop (%0d of %0d), %0d late, %0d early",
             PORT, pushed[LANDED], longest[LANDED], BOUND[LANDED], pushed[LOST], longest[LOST], BOUND[LOST],
             pushed[ABANDONED], longest[ABANDONED], BOUND[ABANDONED], pushed[DROPPED], longest[DROPPED], BOUND[DROPPED],
             late, early);
endmodule
