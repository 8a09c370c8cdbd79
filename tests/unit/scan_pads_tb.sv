// Scan shift at the sd_dq pads: no pad drives while scan_en is 1, whatever the chains put in the enable register.
`timescale 1ns / 1ps
module scan_pads_tb;

  localparam real SHIFT_PERIOD_NS = 50.0;   // 20 MHz
  localparam int  SHIFT_CYCLES = 64;
  localparam int  ERRORS_SHOWN = 10;

  // CHIP
  logic        clk = 1'b0;
  logic        lin_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  lin_data = 8'h00;
  wire  [7:0]  lout_data;
  wire         lout_clk;
  wire         lout_spe;
  wire         lout_c1j1;
  wire         spi_miso;
  wire  [15:0] sd_dq;
  wire  [1:0]  sd_dqm;
  wire  [11:0] sd_addr;
  wire  [1:0]  sd_ba;
  wire         sd_cs_n;
  wire         sd_ras_n;
  wire         sd_cas_n;
  wire         sd_we_n;
  wire         sd_cke;
  wire         sd_clk;

  toubkal_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .lin_clk   (lin_clk),
    .lin_data  (lin_data),
    .lin_spe   (1'b0),
    .lin_c1j1  (1'b0),
    .lout_clk  (lout_clk),
    .lout_data (lout_data),
    .lout_spe  (lout_spe),
    .lout_c1j1 (lout_c1j1),
    .spi_sck   (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .sd_dq     (sd_dq),
    .sd_dqm    (sd_dqm),
    .sd_addr   (sd_addr),
    .sd_ba     (sd_ba),
    .sd_cs_n   (sd_cs_n),
    .sd_ras_n  (sd_ras_n),
    .sd_cas_n  (sd_cas_n),
    .sd_we_n   (sd_we_n),
    .sd_cke    (sd_cke),
    .sd_clk    (sd_clk)
  );

  // PAD ENABLES
  wire [15:0] dq_enable = {dut.u_pad_sd_dq_15.c2p_en, dut.u_pad_sd_dq_14.c2p_en, dut.u_pad_sd_dq_13.c2p_en,
                           dut.u_pad_sd_dq_12.c2p_en, dut.u_pad_sd_dq_11.c2p_en, dut.u_pad_sd_dq_10.c2p_en,
                           dut.u_pad_sd_dq_9.c2p_en, dut.u_pad_sd_dq_8.c2p_en, dut.u_pad_sd_dq_7.c2p_en,
                           dut.u_pad_sd_dq_6.c2p_en, dut.u_pad_sd_dq_5.c2p_en, dut.u_pad_sd_dq_4.c2p_en,
                           dut.u_pad_sd_dq_3.c2p_en, dut.u_pad_sd_dq_2.c2p_en, dut.u_pad_sd_dq_1.c2p_en,
                           dut.u_pad_sd_dq_0.c2p_en};

  // PORT DRIVE
  // A weak pull on every sd_dq pin, as the tester's termination. A bit that reads the same
  // pulled up and pulled down is driven by the chip.
  logic [15:0] bus_pull = 16'hFFFF;

  assign (pull0, pull1) sd_dq = bus_pull;

  task automatic driven_bits(output logic [15:0] bits);
    logic [15:0] pulled_up;
    bus_pull = 16'hFFFF;
    #0.1;
    pulled_up = sd_dq;
    bus_pull = 16'h0000;
    #0.1;
    bits = ~(pulled_up ^ sd_dq);
    bus_pull = 16'hFFFF;
  endtask

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("%t: scan pads: %s", $realtime, text);
    end
  endfunction

  // CHAIN CONTENT
  // Scan insertion puts the enable register on a chain, so in shift it holds whatever was
  // shifted in. The bench holds it at the pattern of each cycle.
  logic [15:0] enable_pattern;

  task automatic hold_enable_register(input logic [15:0] pattern);
    enable_pattern = pattern;
    force dut.u_core.u_scheduler.sd_dq_oe = enable_pattern;
  endtask

  // SHIFT CYCLE
  // Both clocks rise together at 20 MHz. The pads are judged before the edge, just after it
  // and before the falling edge.
  task automatic shift_cycle(input int cycle, input bit drive_expected, inout int driven_cycles);
    bit driven;
    driven = 0;
    #(SHIFT_PERIOD_NS * 0.2);
    judge(cycle, drive_expected, driven);
    clk = 1'b1;
    lin_clk = 1'b1;
    #1.0;
    judge(cycle, drive_expected, driven);
    #(SHIFT_PERIOD_NS * 0.5 - 1.0);
    judge(cycle, drive_expected, driven);
    clk = 1'b0;
    lin_clk = 1'b0;
    #(SHIFT_PERIOD_NS * 0.3 - 0.6);   // each judgement takes 0.2 ns
    if (driven) begin
      driven_cycles++;
    end
  endtask

  task automatic judge(input int cycle, input bit drive_expected, inout bit driven);
    logic [15:0] port_driven;
    driven_bits(port_driven);
    if (dq_enable !== 16'h0000 || port_driven !== 16'h0000) begin
      driven = 1;
    end
    if (!drive_expected && (dq_enable !== 16'h0000 || port_driven !== 16'h0000)) begin
      fail($sformatf("shift cycle %0d, enable register %04h, test_mode %0d scan_en %0d: sd_dq pad enables %04h, sd_dq driven %04h",
                     cycle, enable_pattern, test_mode, scan_en, dq_enable, port_driven));
    end
    if (drive_expected && (dq_enable !== enable_pattern || port_driven !== enable_pattern)) begin
      fail($sformatf("functional cycle %0d, enable register %04h: sd_dq pad enables %04h, sd_dq driven %04h, expected the register's",
                     cycle, enable_pattern, dq_enable, port_driven));
    end
  endtask

  // RUN
  int driven_in_shift;
  int driven_in_function;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    #(SHIFT_PERIOD_NS * 2.0);
    rst_n = 1'b1;
    #(SHIFT_PERIOD_NS * 2.0);

    // Shift: all ones, all zeros, then random patterns
    driven_in_shift = 0;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      hold_enable_register(cycle < 8 ? 16'hFFFF : cycle < 12 ? 16'h0000 : 16'($urandom()));
      shift_cycle(cycle, 1'b0, driven_in_shift);
    end

    // Functional mode: the held register must reach the pads, or the bench sees nothing
    test_mode = 1'b0;
    scan_en = 1'b0;
    driven_in_function = 0;
    for (int cycle = 0; cycle < 8; cycle++) begin
      hold_enable_register(16'hFFFF);
      shift_cycle(cycle, 1'b1, driven_in_function);
    end
    release dut.u_core.u_scheduler.sd_dq_oe;

    $display("scan pads: sd_dq driven in %0d of %0d shift cycles with scan_en 1, in %0d of 8 functional cycles",
             driven_in_shift, SHIFT_CYCLES, driven_in_function);
    if (errors == 0) begin
      $display("SCAN PADS PASS");
    end else begin
      $display("SCAN PADS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
