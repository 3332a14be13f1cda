// ==========================================================================
// recanati_tr_power_tb.sv : bench run that dumps the block's activity
// ==========================================================================

`timescale 1ns/1ps

module recanati_tr_power_tb;

  recanati_tr_tb bench ();

  // The bench itself writes no files, so the dump is made from here and
  // cut to the run's window afterwards.
  string dump_file;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(2, bench.dut);
    end
  end

endmodule
