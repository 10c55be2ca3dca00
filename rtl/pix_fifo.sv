// ============================================================================
// pix_fifo.sv  Output FIFO and pixel port registers
// ============================================================================

module pix_fifo
  import rx_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_enable,

  // Pixel beats
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_sof,
  input  logic         beat_eol,

  // Pixel port
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_sof,
  output logic         pix_eol,
  output logic [127:0] pix_data,

  // Credit return
  output logic         credit_return
);

  localparam int LAST_ENTRY = PIX_FIFO_DEPTH - 1;

  wire  [PIX_FIFO_DEPTH-1:0][129:0] entry;
  logic [2:0]   head;
  logic [2:0]   tail;
  logic [2:0]   count;
  logic         stored_empty;
  logic         port_load;
  logic         push;
  logic         pull;
  logic [129:0] head_entry;

  // --- Port register load ---------------------------------------------------

  // pix_ready arrives late in the cycle. It only opens the port register and
  // steps the pointers; the storage write does not depend on it.
  assign stored_empty = (count == 3'd0);
  assign port_load    = ~pix_valid | pix_ready;
  assign pull         = port_load & ~stored_empty;
  assign push         = beat_valid & ~(port_load & stored_empty);

  // Head pointer values past the last entry never occur; they select entry 0
  always_comb begin
    head_entry = entry[0];
    for (int index = 1; index < PIX_FIFO_DEPTH; index++) begin
      if (head == 3'(index)) begin
        head_entry = entry[index];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pix_valid <= 1'b0;
      pix_sof   <= 1'b0;
      pix_eol   <= 1'b0;
    end
    else if (port_load) begin
      pix_valid <= beat_valid | ~stored_empty;
      if (stored_empty) begin
        pix_sof <= beat_sof;
        pix_eol <= beat_eol;
      end
      else begin
        pix_sof <= head_entry[129];
        pix_eol <= head_entry[128];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_load) begin
      if (stored_empty) begin
        pix_data <= beat_data;
      end
      else begin
        pix_data <= head_entry[127:0];
      end
    end
  end

  // --- Storage --------------------------------------------------------------

  // Credits guarantee a free entry at the tail whenever a beat arrives, so the
  // beat is written there even when it goes straight to the port. Each entry
  // is clocked through its own gate, which is its only hold. The gate also
  // opens in reset, when the entries take junk that no pointer reaches.
  for (genvar index = 0; index < PIX_FIFO_DEPTH; index++) begin : entries
    logic         entry_clk;
    logic [129:0] stored;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      ((beat_valid && tail == 3'(index)) || core_rst),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {beat_sof, beat_eol, beat_data};
    end

    assign entry[index] = stored;
  end

  // --- Pointers -------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      head  <= 3'd0;
      tail  <= 3'd0;
      count <= 3'd0;
    end
    else begin
      if (pull) begin
        head <= (head == 3'(LAST_ENTRY)) ? 3'd0 : head + 3'd1;
      end
      if (push) begin
        tail <= (tail == 3'(LAST_ENTRY)) ? 3'd0 : tail + 3'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pull};
    end
  end

  // --- Credit return --------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_return <= 1'b0;
    end
    else begin
      credit_return <= pix_valid & pix_ready;
    end
  end

endmodule
