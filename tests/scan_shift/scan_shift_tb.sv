// Shifts random bits through every scan chain of the chip netlist and checks each scan output.
module scan_shift_tb;

  // CHAINS
  // Lengths come from the chain report, in chain order (scan_in lin_data[i], scan_out lout_data[i]).
  localparam int CHAINS = 8;
  int lengths [CHAINS];
  int longest;

  // CHIP
  logic        clk;
  logic        lin_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  lin_data;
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

  // SD_DQ PADS
  // The tester drives sd_dq in shift, so the chip must hold all 16 pad enables low while
  // scan_en is 1, whatever the chains carry. A cycle counts as driven if an enable is high at
  // its start or rises at any time in it.
  wire [15:0] dq_enable = {dut.u_pad_sd_dq_15.c2p_en, dut.u_pad_sd_dq_14.c2p_en, dut.u_pad_sd_dq_13.c2p_en,
                           dut.u_pad_sd_dq_12.c2p_en, dut.u_pad_sd_dq_11.c2p_en, dut.u_pad_sd_dq_10.c2p_en,
                           dut.u_pad_sd_dq_9.c2p_en, dut.u_pad_sd_dq_8.c2p_en, dut.u_pad_sd_dq_7.c2p_en,
                           dut.u_pad_sd_dq_6.c2p_en, dut.u_pad_sd_dq_5.c2p_en, dut.u_pad_sd_dq_4.c2p_en,
                           dut.u_pad_sd_dq_3.c2p_en, dut.u_pad_sd_dq_2.c2p_en, dut.u_pad_sd_dq_1.c2p_en,
                           dut.u_pad_sd_dq_0.c2p_en};
  bit          cycle_driven;
  logic [15:0] enables_seen;
  int          driven_cycles;

  always @(dq_enable or scan_en) begin
    if (scan_en && dq_enable !== 16'h0000) begin
      cycle_driven = 1'b1;
      enables_seen |= dq_enable;
    end
  end

  // SHIFT
  // Both shift clocks run together. A bit applied before edge n leaves chain i before edge n + length.
  localparam int MARGIN = 256;
  bit sent [CHAINS][$];
  int errors;
  int checked;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
    end
    longest = 0;
    foreach (lengths[chain]) begin
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end

    clk = 1'b0;
    lin_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    lin_data = 8'h00;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #100;

    errors = 0;
    checked = 0;
    driven_cycles = 0;
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      cycle_driven = scan_en && dq_enable !== 16'h0000;
      enables_seen = cycle_driven ? dq_enable : 16'h0000;
      // Outputs before the edge, then new inputs
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          bit expected;
          expected = sent[chain][cycle - lengths[chain]];
          checked++;
          if (lout_data[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d cycle %0d: lout_data %b, expected %b", chain, cycle, lout_data[chain], expected);
            end
          end
        end
        lin_data[chain] = $urandom_range(0, 1);
        sent[chain].push_back(lin_data[chain]);
      end
      #10;
      clk = 1'b1;
      lin_clk = 1'b1;
      #25;
      clk = 1'b0;
      lin_clk = 1'b0;
      #15;
      if (cycle_driven) begin
        driven_cycles++;
        if (driven_cycles <= 10) begin
          $display("shift cycle %0d: sd_dq pad enables %04h with scan_en 1", cycle, enables_seen);
        end
      end
    end

    if (driven_cycles != 0) begin
      $display("SCAN SHIFT FAIL: sd_dq driven in %0d of %0d shift cycles (%0d chain bits wrong of %0d)", driven_cycles,
               longest + MARGIN, errors, checked);
    end else if (errors == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits checked, sd_dq undriven in %0d shift cycles", CHAINS, checked,
               longest + MARGIN);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
