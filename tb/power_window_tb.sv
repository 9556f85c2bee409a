// Power window bench

`timescale 1ns / 1ps

module power_window_tb;

  ambiguity_solver_tb u_bench ();

  // Dump the activity of one window
  // The dump opens at the window's start and the run stops at its end, so the
  // activity file covers that window alone.
  initial begin
    longint start_ns;
    longint end_ns;
    string dump_file;
    if (!$value$plusargs("window_start_ns=%d", start_ns)) $fatal(1, "no +window_start_ns");
    if (!$value$plusargs("window_end_ns=%d", end_ns)) $fatal(1, "no +window_end_ns");
    if (!$value$plusargs("dump_file=%s", dump_file)) $fatal(1, "no +dump_file");
    $display("power window %0d ns to %0d ns into %s", start_ns, end_ns, dump_file);

    #(start_ns);
    $display("power window opens at %0d ns", $time);
    $dumpfile(dump_file);
    $dumpvars(0, u_bench.dut);

    #(end_ns - start_ns);
    $display("power window closes at %0d ns", $time);
    $dumpflush;
    $finish(0);
  end

endmodule
