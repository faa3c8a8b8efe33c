// Failure reporting for the engine testbench
package bwe_report_pkg;

  class bwe_report;
    static int errors = 0;
    static int limit = 20;

    // Report a mismatch and stop after too many
    static function void fail(string text);
      errors++;
      $display("ERROR at %0.3f ns: %s", $realtime, text);
      if (errors >= limit) begin
        $display("bench: %0d errors, stopping", errors);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction
  endclass

endpackage
