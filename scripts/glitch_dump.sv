// Port activity of one testbench run from reset, for the glitch replay.
module glitch_dump;
  duckweed_rs_tb tb ();

  string file;
  real   until_ns;

  // The run stops at the end of the dump, so its verdict comes from a run
  // without these plusargs.
  initial begin
    if ($value$plusargs("dump_file=%s", file) && $value$plusargs("dump_until_ns=%f", until_ns)) begin
      $dumpfile(file);
      $dumpvars(1, tb.dut);
      #(until_ns);
      $dumpflush;
      $finish;
    end
  end
endmodule
