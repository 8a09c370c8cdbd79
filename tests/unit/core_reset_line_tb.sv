// Core soft reset against the line output: the egress head that the generator loads moves only at lin_clk edges.
`timescale 1ns / 1ps
module core_reset_line_tb;

  import toubkal_pkg::*;

  // PROJECT BENCH
  // The project's bench runs a scenario with groups running and CONTROL.CORE_RESET written
  // in mid-traffic; its own checks stay as they are, and this module only watches.
  toubkal_tb bench ();

  localparam int FRAME_BYTES = 9720;
  localparam int ERRORS_SHOWN = 10;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("%t: core reset line: %s", $realtime, text);
    end
  endfunction

  // LINE CLOCK EDGES
  realtime edge_time = -1.0;
  bit      edge_rising = 1'b0;
  longint  edge_count = 0;

  always @(bench.lin_clk) begin
    edge_time = $realtime;
    edge_rising = bench.lin_clk;
    edge_count += bench.lin_clk;
  end

  // HEAD AT THE GENERATOR
  // What the generator loads from the egress FIFO: the valid bit, and the entry while it is
  // valid (an entry under a low valid bit is never taken). Either may change only in a time
  // step with an edge of lin_clk, since a change at a time set by clk can fall inside the
  // setup and hold window of the port registers and of the slot flags. A change at a falling
  // edge is half a period from every rising one. The chip reset clears both domains at once
  // and is not judged.
  logic                   head_valid;
  logic [EGRESS_BITS-1:0] head_data;
  logic                   previous_valid = 1'b0;
  logic [EGRESS_BITS-1:0] previous_data = '0;
  longint                 head_changes = 0;
  longint                 changes_in_core_reset = 0;

  function automatic string entry_text(egress_entry_t entry);
    return $sformatf("{slot %0d, h1 %0d, spe %0d, j1 %0d, data %02h}", entry.slot, entry.frame_start, entry.spe,
                     entry.j1, entry.data);
  endfunction

  assign head_valid = bench.dut.u_core.u_reorder.u_generator.fifo_valid;
  assign head_data  = bench.dut.u_core.u_reorder.u_generator.fifo_data;

  always @(head_valid or head_data) begin
    bit valid_moved;
    bit entry_moved;
    valid_moved = (head_valid != previous_valid);
    entry_moved = (head_data != previous_data) && (head_valid || previous_valid);
    if (bench.rst_n && (valid_moved || entry_moved)) begin
      head_changes++;
      if (bench.core_reset_on) begin
        changes_in_core_reset++;
      end
      if ($realtime != edge_time) begin
        fail($sformatf("egress head at the generator changed %0.3f ns after the %0s lin_clk edge at %0.3f ns: valid %0d -> %0d, entry %s -> %s%s",
                       $realtime - edge_time, edge_rising ? "rising" : "falling", edge_time, previous_valid, head_valid,
                       entry_text(previous_data),
                       entry_text(head_data), bench.core_reset_on ? " (CONTROL.CORE_RESET written)" : ""));
      end
    end
    previous_valid = head_valid;
    previous_data  = head_data;
  end

  // CORE RESETS
  // From a microsecond after the SPI write that sets CONTROL.CORE_RESET ends up to the end of
  // the write that clears it, the bus carries filler. The pointer 0 structure then holds for
  // three more frames: a group starts again at pointer 0 and justifies four frames after its
  // start at the earliest.
  localparam int POINTER_FRAMES = 3;

  int core_resets = 0;
  bit filler_window = 0;
  bit pointer_window = 0;
  int pointer_bytes_left = -1;

  always @(posedge bench.core_reset_on) begin
    core_resets++;
    @(posedge bench.spi_cs_n);
    #1000.0;
    filler_window = bench.core_reset_on;
    pointer_window = bench.core_reset_on;
    pointer_bytes_left = -1;
  end

  always @(negedge bench.core_reset_on) begin
    filler_window = 0;
    if (pointer_window) begin
      pointer_bytes_left = POINTER_FRAMES * FRAME_BYTES;
    end
  end

  // OUTPUT FRAME
  // From the first C1 on, C1 comes every 9720 bytes and nowhere else. Filler is an unequipped
  // VC-3 at pointer 0 in every slot: H1 0x68, H2 0x00, J1 flagged at row 3 column 3, every
  // SPE column flagged and every byte zero otherwise. The pointer 0 structure is the same in
  // the transport overhead and the flags, whatever the SPE carries.
  int       position = -1;
  longint   frame_bytes_checked = 0;
  longint   filler_bytes_checked = 0;
  longint   pointer_bytes_checked = 0;
  int       pointers_checked = 0;
  bit [8:0] filler_rows = '0;

  always @(negedge bench.lin_clk) begin
    bit         c1_seen;
    int         slot;
    int         column;
    int         row;
    logic [7:0] data_expected;
    logic       spe_expected;
    logic       c1j1_expected;
    bit         data_judged;
    c1_seen = bench.lout_c1j1 && !bench.lout_spe;
    if (position >= 0) begin
      position = (position + 1) % FRAME_BYTES;
    end else if (c1_seen) begin
      position = 0;
    end
    if (position >= 0 && bench.rst_n) begin
      frame_bytes_checked++;
      if (c1_seen != (position == 0)) begin
        fail($sformatf("C1 %0s at byte %0d of the output frame", c1_seen ? "found" : "missing", position));
      end
      slot   = position % 12;
      column = (position / 12) % 90;
      row    = position / 1080;
      if (pointer_window) begin
        data_expected = (row == 3 && column == 0) ? 8'h68 : 8'h00;
        spe_expected  = (column >= 3);
        c1j1_expected = (position == 0) || (row == 3 && column == 3);
        data_judged   = filler_window || column < 3;
        pointer_bytes_checked++;
        if (filler_window) begin
          filler_bytes_checked++;
          filler_rows[row] = 1'b1;
        end
        if (row == 3 && column == 0) begin
          pointers_checked++;
        end
        if ((data_judged && bench.lout_data !== data_expected) || bench.lout_spe !== spe_expected ||
            bench.lout_c1j1 !== c1j1_expected) begin
          fail($sformatf("%0s, row %0d column %0d slot %0d: data %02h spe %0d c1j1 %0d, expected %0s %0d %0d",
                         filler_window ? "in a core reset" : "after a core reset", row, column, slot, bench.lout_data,
                         bench.lout_spe, bench.lout_c1j1, data_judged ? $sformatf("%02h", data_expected) : "any",
                         spe_expected, c1j1_expected));
        end
      end
    end
    if (pointer_bytes_left > 0) begin
      pointer_bytes_left--;
      if (pointer_bytes_left == 0) begin
        pointer_window = 0;
      end
    end
  end

  // VERDICT
  // The project bench prints its own verdict first.
  final begin
    $display("core reset line: %0d core resets, %0d lin_clk edges, %0d head changes judged (%0d in a core reset), %0d frame bytes checked",
             core_resets, edge_count, head_changes, changes_in_core_reset, frame_bytes_checked);
    $display("core reset line: %0d bytes in core resets checked as filler (rows %09b), %0d bytes with pointer 0 structure, %0d H1 bytes",
             filler_bytes_checked, filler_rows, pointer_bytes_checked, pointers_checked);
    if (core_resets == 0 || changes_in_core_reset == 0 || filler_bytes_checked == 0 || pointers_checked < 12) begin
      fail("the run has no core reset in traffic to judge");
    end
    if (toubkal_tb_pkg::error_count != 0) begin
      fail($sformatf("the project bench counted %0d errors", toubkal_tb_pkg::error_count));
    end
    if (errors == 0) begin
      $display("CORE RESET LINE PASS");
    end else begin
      $display("CORE RESET LINE FAIL: %0d errors", errors);
    end
  end

endmodule
