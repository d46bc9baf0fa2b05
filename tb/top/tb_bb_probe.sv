// Drive monitor bound into every BB cell of the image
`timescale 1ns / 1ps

module tb_bb_probe (
  input T
);
  bit host_bus_cell = 1'b0;

  // Only cells below the host interface instance count, so MDIO pads are
  // left out. The scope name can be changed with +hb_scope=NAME.
  function automatic bit path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string scope;
    if (!$value$plusargs("hb_scope=%s", scope)) scope = "host";
    if (path_contains($sformatf("%m"), scope)) begin
      host_bus_cell = 1'b1;
      tb_top.host_bus_cells++;
    end
  end

  always @(negedge tb_top.host_clk)
    if (host_bus_cell && !T && tb_top.host_drive && tb_top.drive_check) tb_top.contention_seen = 1'b1;

  // With +trace, the first cell that drives after a grant reports the cycle, counted from
  // the host clock edge at which hb_grant rises.
  always @(negedge tb_top.host_clk)
    if (host_bus_cell && !T && tb_top.trace && !tb_top.image_drive_reported) begin
      tb_top.image_drive_reported = 1'b1;
      $display("[%0.3f us] image drives the host bus in turnaround cycle %0d", $realtime / 1000.0,
               $rtoi(($realtime - tb_top.grant_time) / 8.0 + 0.5) - 1);
    end
endmodule
