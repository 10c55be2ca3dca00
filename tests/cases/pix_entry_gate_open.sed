# ===========================================================================
# pix_entry_gate_open.sed  Pixel FIFO entry gates held open
# ===========================================================================

s/^      \.enable      ((beat_valid && tail == 3'(index)) || core_rst),$/      .enable      (1'b1),/
