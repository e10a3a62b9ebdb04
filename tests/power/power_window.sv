`timescale 1ns/1ps
module power_window;

  // The window is the one that an earlier run of the same bench printed, so that the bench itself writes nothing.
  initial begin
    string log_path;
    string dump_path;
    string line;
    int file;
    int value;
    int from_ns;
    int to_ns;
    from_ns = -1;
    to_ns = -1;
    if (!$value$plusargs("window_log=%s", log_path)) $fatal(1, "power: no +window_log given");
    if (!$value$plusargs("power_vcd=%s", dump_path)) $fatal(1, "power: no +power_vcd given");
    file = $fopen(log_path, "r");
    if (file == 0) $fatal(1, "power: cannot read %s", log_path);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "FIGURE window_from_ns %d", value) == 1) from_ns = value;
      if ($sscanf(line, "FIGURE window_to_ns %d", value) == 1) to_ns = value;
    end
    $fclose(file);
    if (from_ns < 0 || to_ns <= from_ns) $fatal(1, "power: no window in %s (from %0d, to %0d)", log_path, from_ns, to_ns);
    $display("power: dumping lewes_ra_tb.dut from %0d ns to %0d ns into %s", from_ns, to_ns, dump_path);

    // The bench prints the window's end after its last edge, so the run ends 1 ns later.
    $dumpfile(dump_path);
    #(from_ns * 1.0);
    $dumpvars(0, lewes_ra_tb.dut);
    #((to_ns - from_ns) * 1.0 + 1.0);
    $dumpflush;
    $display("power: window closed at %0.3f ns", $realtime);
    $finish;
  end

endmodule
