// ============================================================================
// rx_regs.sv  AXI4-Lite register slave
// ============================================================================

module rx_regs (
  input  logic         ctl_clk,
  input  logic         ctl_rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         sb_wake,
  output logic         sb_irq,
  output logic         sb_link_up,

  output logic         link_awake,
  output logic [13:0]  panel_width,
  output logic [13:0]  panel_height,
  output logic [3:0]   lock_count,
  output logic         cnt_clear_toggle,
  output logic [17:0]  cnt_clear_mask,
  output logic         int_clear_toggle,
  output logic [7:0]   int_clear_mask,

  input  logic [287:0] counters,
  input  logic [7:0]   int_status,
  input  logic [3:0]   lanes_locked,
  input  logic [1:0]   link_state,
  input  logic         link_up,
  input  logic [8:0]   queue_level
);

  localparam logic [31:0] ID_VALUE     = 32'h5052_5831;
  localparam logic [1:0]  RESP_OKAY    = 2'b00;
  localparam logic [1:0]  RESP_SLVERR  = 2'b10;

  localparam logic [9:0]  WORD_ID          = 10'h000;
  localparam logic [9:0]  WORD_CTRL        = 10'h001;
  localparam logic [9:0]  WORD_PANEL       = 10'h002;
  localparam logic [9:0]  WORD_LOCK        = 10'h003;
  localparam logic [9:0]  WORD_STATUS      = 10'h004;
  localparam logic [9:0]  WORD_INT_STATUS  = 10'h005;
  localparam logic [9:0]  WORD_INT_ENABLE  = 10'h006;
  localparam logic [9:0]  WORD_QUEUE_LEVEL = 10'h007;
  localparam logic [9:0]  WORD_CNT_CLEAR   = 10'h008;
  localparam logic [9:0]  WORD_COUNTER     = 10'h010;
  localparam int          COUNTERS         = 18;

  logic        ctrl_enable;
  logic [7:0]  int_enable;

  logic        aw_held;
  logic        w_held;
  logic [9:0]  write_word;
  logic [29:0] write_data;
  logic [3:0]  write_strobe;

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        write_go;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        open_next;

  logic [29:0] write_mask;
  logic        write_mapped;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;

  // Handshake
  assign aw_fire  = axi_awvalid & axi_awready;
  assign w_fire   = axi_wvalid & axi_wready;
  assign ar_fire  = axi_arvalid & axi_arready;

  // A complete write waits while a read response is out, so a read
  // accepted together with the write's last half is served first.
  assign write_go = aw_held & w_held & ~axi_rvalid & ~axi_bvalid;

  assign aw_held_next = (aw_held | aw_fire) & ~write_go;
  assign w_held_next  = (w_held | w_fire) & ~write_go;
  assign bvalid_next  = (axi_bvalid & ~axi_bready) | write_go;
  assign rvalid_next  = (axi_rvalid & ~axi_rready) | ar_fire;
  assign open_next    = ~bvalid_next & ~rvalid_next & ~(aw_held_next & w_held_next);

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rvalid  <= 1'b0;
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
    end else begin
      axi_awready <= open_next & ~aw_held_next;
      axi_wready  <= open_next & ~w_held_next;
      axi_arready <= open_next;
      axi_bvalid  <= bvalid_next;
      axi_rvalid  <= rvalid_next;
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
    end
  end

  // Write capture
  always_ff @(posedge ctl_clk) begin
    if (aw_fire) begin
      write_word <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      write_data   <= axi_wdata[29:0];
      write_strobe <= axi_wstrb;
    end
  end

  // Write decode
  assign write_mask = {{6{write_strobe[3]}},
                       {8{write_strobe[2]}},
                       {8{write_strobe[1]}},
                       {8{write_strobe[0]}}};

  always_comb begin
    case (write_word)
      WORD_ID,
      WORD_CTRL,
      WORD_PANEL,
      WORD_LOCK,
      WORD_STATUS,
      WORD_INT_STATUS,
      WORD_INT_ENABLE,
      WORD_QUEUE_LEVEL,
      WORD_CNT_CLEAR:   write_mapped = 1'b1;
      default:          write_mapped = (write_word >= WORD_COUNTER)
                                     & (write_word < WORD_COUNTER + 10'(COUNTERS));
    endcase
  end

  // Control registers
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ctrl_enable      <= 1'b0;
      panel_width      <= 14'h0000;
      panel_height     <= 14'h0000;
      lock_count       <= 4'h6;
      int_enable       <= 8'h00;
      cnt_clear_toggle <= 1'b0;
      int_clear_toggle <= 1'b0;
    end else if (write_go) begin
      if (write_word == WORD_CTRL && write_strobe[0]) begin
        ctrl_enable <= write_data[0];
      end
      if (write_word == WORD_PANEL) begin
        panel_width  <= (panel_width & ~write_mask[13:0]) | (write_data[13:0] & write_mask[13:0]);
        panel_height <= (panel_height & ~write_mask[29:16]) | (write_data[29:16] & write_mask[29:16]);
      end
      if (write_word == WORD_LOCK && write_strobe[0]) begin
        lock_count <= write_data[3:0];
      end
      if (write_word == WORD_INT_ENABLE && write_strobe[0]) begin
        int_enable <= write_data[7:0];
      end
      if (write_word == WORD_INT_STATUS) begin
        int_clear_toggle <= ~int_clear_toggle;
      end
      if (write_word == WORD_CNT_CLEAR) begin
        cnt_clear_toggle <= ~cnt_clear_toggle;
      end
    end
  end

  // Clear masks
  // The masks change only together with their toggle and stay put until
  // the next clear, so the core domain samples them without a hazard.
  always_ff @(posedge ctl_clk) begin
    if (write_go && write_word == WORD_INT_STATUS) begin
      int_clear_mask <= write_data[7:0] & write_mask[7:0];
    end
    if (write_go && write_word == WORD_CNT_CLEAR) begin
      cnt_clear_mask <= write_data[17:0] & write_mask[17:0];
    end
  end

  // Write response
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      axi_bresp <= RESP_OKAY;
    end else if (write_go) begin
      axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Read decode
  // Core-domain values are sampled straight over the 2:1 synchronous path.
  assign read_word = axi_araddr[11:2];

  always_comb begin
    read_value  = 32'h0000_0000;
    read_mapped = 1'b1;
    case (read_word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_CTRL:        read_value = {31'h0, ctrl_enable};
      WORD_PANEL:       read_value = {2'b00, panel_height, 2'b00, panel_width};
      WORD_LOCK:        read_value = {28'h0, lock_count};
      WORD_STATUS:      read_value = {25'h0, link_up, link_state, lanes_locked};
      WORD_INT_STATUS:  read_value = {24'h0, int_status};
      WORD_INT_ENABLE:  read_value = {24'h0, int_enable};
      WORD_QUEUE_LEVEL: read_value = {23'h0, queue_level};
      WORD_CNT_CLEAR:   read_value = 32'h0000_0000;
      default: begin
        read_mapped = 1'b0;
        for (int k = 0; k < COUNTERS; k++) begin
          if (read_word == WORD_COUNTER + 10'(k)) begin
            read_value  = {16'h0000, counters[16*k +: 16]};
            read_mapped = 1'b1;
          end
        end
      end
    endcase
  end

  // Read response
  always_ff @(posedge ctl_clk) begin
    if (ar_fire) begin
      axi_rdata <= read_value;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      axi_rresp <= RESP_OKAY;
    end else if (ar_fire) begin
      axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Sideband
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      link_awake <= 1'b0;
      sb_irq     <= 1'b0;
      sb_link_up <= 1'b0;
    end else begin
      link_awake <= ctrl_enable & sb_wake;
      sb_irq     <= |(int_status & int_enable);
      sb_link_up <= link_up;
    end
  end

endmodule
