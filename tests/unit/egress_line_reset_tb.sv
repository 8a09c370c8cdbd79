// Egress FIFO under line resets: the core-clock write half is empty from the first clk edge of each reset.
`timescale 1ns / 1ps
module egress_line_reset_tb;

  localparam int  WIDTH = 17;
  localparam int  DEPTH = 16;
  localparam int  RESETS = 200;
  localparam real CORE_HALF_NS = 5.0;
  localparam real LINE_HALF_NS = 6.430;   // 77.76 MHz
  localparam int  ERRORS_SHOWN = 10;

  // CLOCKS
  logic clk = 1'b0;
  logic lin_clk = 1'b0;

  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #1.3;
    forever #(LINE_HALF_NS) lin_clk = ~lin_clk;
  end

  // RESETS
  // As in the chip: CONTROL.LINE_RESET is a clk register, and the line reset asserts at
  // once through a reset synchronizer on lin_clk.
  logic rst_n = 1'b0;
  logic line_soft_reset = 1'b0;
  logic core_rst_n;
  logic line_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_line_reset (
    .clk       (lin_clk),
    .rst_in_n  (rst_n & ~line_soft_reset),
    .rst_out_n (line_rst_n)
  );

  // EGRESS FIFO
  logic             wr_valid = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             rd_pop;
  logic             pop_enable = 1'b0;

  async_fifo #(
    .WIDTH                      (WIDTH),
    .DEPTH                      (DEPTH),
    .SYNC_WRITE_RESET_INTO_READ (1'b1)
  ) dut (
    .wr_clk   (clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .rd_clk   (lin_clk),
    .rd_rst_n (line_rst_n),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .rd_pop   (rd_pop)
  );

  // WRITER
  // Offers an entry on every clk edge and moves on when it is taken, as the output sequencer does
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      wr_valid <= 1'b1;
      if (wr_valid && !wr_full) begin
        wr_data <= wr_data + 1'b1;
      end
    end
  end

  // READER
  assign rd_pop = rd_valid & pop_enable;

  // CHECKS
  int errors = 0;
  int full_resets = 0;
  int line_reset_edges = 0;
  int popped = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("egress line reset: %0.3f ns: %s", $realtime, text);
    end
  endtask

  // The values read here are those ahead of the edge. Every clk edge at which the line reset
  // is asserted must see the write half empty, so the writer may push and the entry is dropped.
  always @(posedge clk) begin
    if (core_rst_n && !line_rst_n) begin
      line_reset_edges++;
      if (wr_full) begin
        report_error($sformatf("clk edge in the line reset with wr_full 1 (entry %05h offered)", wr_data));
      end
    end
  end

  // After a line reset the read half gives a run of consecutive entries, all offered after the
  // first clk edge in the reset
  logic [WIDTH-1:0] offered_at_reset = '1;   // as if the entry before 0 was offered at power-on
  logic [WIDTH-1:0] expected = '0;
  logic             expect_any = 1'b1;

  always @(negedge line_rst_n) begin
    if (core_rst_n) begin
      offered_at_reset = wr_data;
      expect_any = 1'b1;
      if (wr_full) begin
        full_resets++;
      end
    end
  end

  always @(posedge lin_clk) begin
    if (line_rst_n && rd_pop) begin
      popped++;
      if (expect_any) begin
        if (rd_data - offered_at_reset > WIDTH'(4 * DEPTH) || rd_data == offered_at_reset) begin
          report_error($sformatf("first entry after a line reset %05h, offered at the reset %05h",
                                 rd_data, offered_at_reset));
        end
        expect_any = 1'b0;
      end else if (rd_data != expected) begin
        report_error($sformatf("entry %05h read, expected %05h", rd_data, expected));
      end
      expected = rd_data + 1'b1;
    end
  end

  // STIMULUS
  // Each round fills the FIFO with the reader stopped, or lets it run near full, and then sets
  // CONTROL.LINE_RESET for a few clk cycles.
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    for (int round = 0; round < RESETS; round++) begin
      pop_enable <= 1'b1;
      repeat (30 + (round % 7)) @(posedge clk);
      pop_enable <= (round % 2 == 1);
      repeat (40 + (round % 3)) @(posedge clk);
      line_soft_reset <= 1'b1;
      repeat (6 + (round % 5)) @(posedge clk);
      line_soft_reset <= 1'b0;
    end
    pop_enable <= 1'b1;
    repeat (100) @(posedge clk);

    $display("egress line reset: %0d line resets, %0d with the FIFO full, %0d clk edges in a line reset, %0d entries read",
             RESETS, full_resets, line_reset_edges, popped);
    if (full_resets == 0 || popped == 0) begin
      report_error("no line reset met a full FIFO, so the bench checks nothing");
    end
    if (errors == 0) begin
      $display("EGRESS LINE RESET PASS");
    end else begin
      $display("EGRESS LINE RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
