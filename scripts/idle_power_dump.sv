// ---------------------------------------------------------------------------
// idle_power_dump.sv  Workload bench with one dumped time window
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module idle_power_dump;

  monza_ddp_tb bench ();

  longint dump_from_ns;
  longint dump_to_ns;
  string  dump_file;

  // The run ends with the window, so the VCD holds exactly its activity.
  initial begin
    if ($value$plusargs("dump_from_ns=%d", dump_from_ns)
        && $value$plusargs("dump_to_ns=%d", dump_to_ns)
        && $value$plusargs("dump_file=%s", dump_file)) begin
      #(dump_from_ns * 1ns);
      $dumpfile(dump_file);
      // The whole model is dumped under Verilator, whatever the scope given
      // here, and the power analysis reads the dut scope alone.
      $dumpvars(0, bench.dut);
      #((dump_to_ns - dump_from_ns) * 1ns);
      $dumpflush;
      $display("DUMP WINDOW %0d %0d ns", dump_from_ns, dump_to_ns);
      $finish;
    end
  end

endmodule
