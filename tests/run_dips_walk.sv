// The bench's run dips, with a count of the restarts whose first run start ends a zero walk early
module run_dips_walk;

  passband_emulator_tb bench ();

`ifdef SINGLE_ENGINE
  `define WALK_ENGINE bench.dut.u_engine
`else
  `define WALK_ENGINE bench.dut.u_engine0
`endif

  int restarts = 0;
  int cut = 0;
  int reached [int];
  bit fallen = 1'b0;

  // First run start after each fall of run
  always @(posedge bench.clk_core) begin
    if (`WALK_ENGINE.run_seen && !`WALK_ENGINE.run) fallen = 1'b1;
    if (fallen && `WALK_ENGINE.run_start) begin
      fallen = 1'b0;
      restarts++;
      if (!`WALK_ENGINE.cleared) begin
        cut++;
        reached[int'(`WALK_ENGINE.walk_slot)]++;
      end
    end
  end

  final begin
    string slots;
    slots = "";
    foreach (reached[slot]) slots = {slots, $sformatf(" %0d at slot %0d,", reached[slot], slot)};
    $display("WALK %0d of %0d restarts ended a zero walk early:%s", cut, restarts, cut == 0 ? " none" : slots.substr(0, slots.len() - 2));
  end

endmodule
