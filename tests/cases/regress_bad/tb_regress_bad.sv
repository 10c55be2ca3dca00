// ============================================================================
// tb_regress_bad.sv  Bench whose runs pass, fail, hang, crash or say nothing
// ============================================================================

`timescale 1ns/1ps

module tb_regress_bad;

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    case (test_name)
      "pass": begin
        $display("test pass, seed draw %0d", $urandom_range(0, 9));
        $display("BENCH PASS");
      end
      "fail": begin
        $display("ERROR: %0t ns: injected failure", $time);
        $display("BENCH FAIL");
      end
      "late": begin
        $display("BENCH PASS");
        $display("ERROR: %0t ns: injected failure after the verdict", $time);
      end
      "error": begin
        $error("injected assertion failure");
        $display("BENCH PASS");
      end
      "silent": begin
      end
      "hang": begin
        forever #10;
      end
      "crash": begin
        $fatal(2, "injected crash");
      end
      default: begin
        $display("unknown test %s", test_name);
      end
    endcase
    $finish;
  end

endmodule
