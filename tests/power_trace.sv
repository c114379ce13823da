// Traces one window of the top-level testbench's run for the idle power check
`timescale 1ns/1ps

module power_trace;

  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns) &&
        $value$plusargs("trace_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, xgtc_ds_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("TRACE DONE %0.1f %0.1f", from_ns, to_ns);
      $finish;
    end
  end

endmodule

// Bound into the bench, which stays the top: Verilator 5.046 stops with an internal error when
// the bench is instantiated under another module.
bind xgtc_ds_tb power_trace trace ();
