`timescale 1ns/1ps

module reset_x_tb;

  dibba_rsc_tb bench ();

  integer core_unknown;
  integer reg_unknown;
  integer core_checked;
  integer reg_checked;

  initial begin
    core_unknown = 0;
    reg_unknown = 0;
    core_checked = 0;
    reg_checked = 0;
  end

  // The bench itself judges in_ready, out_valid, desc_ready and reg_ack, and the stream flags are watched here too.
  always @(negedge bench.clk_core) begin
    if (bench.core_acted) begin
      core_checked = core_checked + 1;
      if ($isunknown({bench.in_ready, bench.out_valid, bench.out_first, bench.out_last, bench.desc_ready})) begin
        core_unknown = core_unknown + 1;
        if (core_unknown <= 5)
          $display("RESET X FAIL: at %0.3f ns in_ready %b out_valid %b out_first %b out_last %b desc_ready %b",
                   $realtime, bench.in_ready, bench.out_valid, bench.out_first, bench.out_last, bench.desc_ready);
        if (core_unknown == 1)
          $error("control output unknown after the core reset");
      end
    end
  end

  always @(negedge bench.clk_reg) begin
    if (bench.reg_acted) begin
      reg_checked = reg_checked + 1;
      if ($isunknown(bench.reg_ack)) begin
        reg_unknown = reg_unknown + 1;
        if (reg_unknown <= 5)
          $display("RESET X FAIL: at %0.3f ns reg_ack %b", $realtime, bench.reg_ack);
        if (reg_unknown == 1)
          $error("reg_ack unknown after the register reset");
      end
    end
  end

  final begin
    if (core_checked == 0 || reg_checked == 0)
      $display("RESET X FAIL: a reset never acted (%0d clk_core and %0d clk_reg edges checked)", core_checked,
               reg_checked);
    else if (core_unknown == 0 && reg_unknown == 0)
      $display("RESET X PASS: control outputs known on %0d clk_core and %0d clk_reg edges after reset", core_checked,
               reg_checked);
  end

endmodule
