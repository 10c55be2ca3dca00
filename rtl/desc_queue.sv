// ============================================================================
// desc_queue.sv  Descriptor queue with two-entry prefetch
// ============================================================================

module desc_queue (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_enable,
  input  logic        desc_in_valid,
  input  logic [63:0] desc_in_data,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic [8:0]  queue_level,
  output logic        ev_desc_drop
);

  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic [8:0]  stored_count;
  logic        read_pending;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic [63:0] memory_data;

  logic        queue_full;
  logic        accept;
  logic        memory_empty;
  logic        bypass;
  logic        write_memory;
  logic        room_on_hold;
  logic        room_on_pop;
  logic        read_allowed;
  logic        read_memory;
  logic        fill_valid;
  logic [63:0] fill_data;
  logic [63:0] data_on_pop;
  logic [63:0] data_on_hold;
  logic [8:0]  level_on_pop;
  logic [8:0]  level_on_hold;
  logic [8:0]  stored_on_read;
  logic [8:0]  stored_on_idle;

  // Port arbitration
  assign queue_full   = queue_level[8];
  assign accept       = desc_in_valid & ~queue_full;
  assign memory_empty = (stored_count == 9'd0);
  assign bypass       = accept & memory_empty & ~read_pending & ~spare_valid;
  assign write_memory = accept & ~bypass;

  // A read is issued only when its data is sure of a prefetch slot in the
  // next cycle, because the memory presents read data for one cycle only.
  // desc_ready arrives late, so it enters last and reaches only the enable.
  assign room_on_hold = ~spare_valid & ~(desc_valid & read_pending);
  assign room_on_pop  = desc_valid & ~(spare_valid & read_pending);
  assign read_allowed = ~memory_empty & ~write_memory;
  assign read_memory  = read_allowed & (room_on_hold | (desc_ready & room_on_pop));

  // Queue memory clock
  // An enqueue takes the port in a cycle with no read, so the gate follows
  // every enable of the port. It stays open while the memory holds entries,
  // which keeps the late desc_ready off the gate's enable.
  logic memory_clk;

  clock_gate u_memory_gate (
    .clk         (core_clk),
    .enable      (write_memory | ~memory_empty | core_rst),
    .test_enable (test_enable),
    .gclk        (memory_clk)
  );

  // Queue memory
  mem_1p_256x64 u_mem (
    .clk   (memory_clk),
    .ce    (write_memory | read_memory),
    .we    (write_memory),
    .addr  (write_memory ? write_address : read_address),
    .wdata (desc_in_data),
    .rdata (memory_data)
  );

  // Memory pointers
  assign stored_on_idle = write_memory ? stored_count + 9'd1 : stored_count;
  assign stored_on_read = stored_count - 9'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_address <= 8'h00;
      read_address  <= 8'h00;
      stored_count  <= 9'd0;
      read_pending  <= 1'b0;
    end else begin
      write_address <= write_address + {7'h00, write_memory};
      read_address  <= read_memory ? read_address + 8'h01 : read_address;
      stored_count  <= read_memory ? stored_on_read : stored_on_idle;
      read_pending  <= read_memory;
    end
  end

  // Prefetch fill
  assign fill_valid = read_pending | bypass;
  assign fill_data  = read_pending ? memory_data : desc_in_data;

  // Prefetch entries
  // Both next values are prepared ahead, so desc_ready only steers a mux.
  assign data_on_pop  = spare_valid ? spare_data : fill_data;
  assign data_on_hold = desc_valid ? desc_data : fill_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      desc_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (desc_ready) begin
      desc_valid  <= spare_valid | fill_valid;
      spare_valid <= spare_valid & fill_valid;
    end else begin
      desc_valid  <= desc_valid | fill_valid;
      spare_valid <= spare_valid | (desc_valid & fill_valid);
    end
  end

  always_ff @(posedge core_clk) begin
    desc_data <= desc_ready ? data_on_pop : data_on_hold;
  end

  always_ff @(posedge core_clk) begin
    if (desc_ready || !spare_valid) begin
      spare_data <= fill_data;
    end
  end

  // Level and drops
  assign level_on_hold = queue_level + {8'h00, accept};
  assign level_on_pop  = accept ? queue_level : queue_level - 9'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      queue_level  <= 9'd0;
      ev_desc_drop <= 1'b0;
    end else begin
      queue_level  <= (desc_ready && desc_valid) ? level_on_pop : level_on_hold;
      ev_desc_drop <= desc_in_valid & queue_full;
    end
  end

endmodule
