module geode_power_top;

  `POWER_BENCH bench ();

  // TRACE WINDOW
  // Only the nets of the netlist's top level are traced, so that cell and SRAM internals stay out of
  // the counts. The run ends at the window's close, since the trace counts until the model exits.
  string trace_file;
  realtime from_ns = 0.0;
  realtime to_ns = -1.0;

  initial begin
    if ($value$plusargs("power_saif=%s", trace_file)) begin
      void'($value$plusargs("power_from_ns=%f", from_ns));
      void'($value$plusargs("power_to_ns=%f", to_ns));
      #(from_ns);
      $dumpfile(trace_file);
      $dumpvars(1, bench.dut);
      $display("POWER trace from %.3f ns", $realtime);
      if (to_ns >= 0.0) begin
        #(to_ns - from_ns);
        $display("POWER trace to %.3f ns", $realtime);
        $finish;
      end
    end
  end

  final
    $display("POWER end %.3f ns", $realtime);

endmodule
