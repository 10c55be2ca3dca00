# ===========================================================================
# mutant_int_enable_write.sed  INT_ENABLE rewritten from the held write
# ===========================================================================

/^      int_enable       <= 8'h00;$/d
/^      if (write_word == WORD_INT_ENABLE && write_strobe\[0\]) begin$/,/^      end$/d
s/^  \/\/ Clear masks$/  always_ff @(posedge ctl_clk) begin\n    if (ctl_rst) begin\n      int_enable <= 8'h00;\n    end else if (write_word == WORD_INT_ENABLE \&\& write_strobe[0]) begin\n      int_enable <= write_data[7:0];\n    end\n  end\n\n&/
