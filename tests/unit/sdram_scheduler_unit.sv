// Unit bench of the SDRAM scheduler with a small SDRAM model, staging model and read checks.
`timescale 1ns / 1ps
module sdram_scheduler_unit;

  localparam int T_RCD = 2;
  localparam int T_RP = 2;
  localparam int T_RAS = 5;
  localparam int T_RC = 7;
  localparam int T_RRD = 2;
  localparam int T_WR = 2;
  localparam int T_RFC = 7;
  localparam int T_MRD = 2;
  localparam int REFRESH_LIMIT = 1562 + 16;
  localparam int MEMBERS = 12;

  logic        clk = 0;
  logic        sys_rst_n = 0;
  logic        core_rst_n = 0;
  logic        wr_req_valid = 0;
  logic        wr_req_ready;
  logic [3:0]  wr_req_member = 0;
  logic [14:0] wr_req_offset = 0;
  logic [5:0]  wr_req_slot = 0;
  logic        stg_fetch_valid;
  logic        stg_fetch_ready = 0;
  logic [3:0]  stg_fetch_member;
  logic [5:0]  stg_fetch_slot;
  logic        stg_word_valid = 0;
  logic [31:0] stg_word_data = 0;
  logic        rd_req_valid = 0;
  logic        rd_req_ready;
  logic [3:0]  rd_req_member = 0;
  logic [14:0] rd_req_offset = 0;
  logic [1:0]  rd_req_group = 0;
  logic [3:0]  rd_req_sq = 0;
  logic [3:0]  rd_req_slot = 0;
  logic        rtn_valid;
  logic [1:0]  rtn_group;
  logic [9:0]  rtn_addr;
  logic [31:0] rtn_data;
  logic        rtn_done;
  logic [3:0]  rtn_done_member;
  logic [3:0]  rtn_done_slot;
  logic        init_done;
  logic        busy;
  logic [15:0] sd_dq_in;
  logic [15:0] sd_dq_out;
  logic [15:0] sd_dq_oe;
  logic [1:0]  sd_dqm;
  logic [11:0] sd_addr;
  logic [1:0]  sd_ba;
  logic        sd_cs_n;
  logic        sd_ras_n;
  logic        sd_cas_n;
  logic        sd_we_n;
  logic        sd_cke;
  logic        test_mode = 0;

  sdram_scheduler #(.REQ_DEPTH(8)) dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic logic [31:0] burst_word(int member, int offset, int word, int lap);
    return {member[3:0], lap[3:0], offset[14:0], 7'(word * 37 + 5)} ^ 32'h5A5A_0000;
  endfunction

  // SDRAM MODEL
  // Commands and write beats are taken at the falling edge, half a cycle
  // after the pad registers launched them.  Read beat k of a READ launched
  // at edge R is driven from the falling edge after R+2+k, so the pad input
  // register takes it at edge R+3+k.
  logic [15:0] memory [int];
  bit          bank_open [4];
  int          bank_row [4];
  longint      bank_activate [4];
  longint      bank_precharge [4];
  longint      bank_read [4];
  longint      bank_write [4];
  longint      last_activate = -100;
  longint      last_refresh = -100000;
  longint      last_mode = -100;
  longint      last_precharge_all = -100;
  longint      first_refresh = -1;
  int          refreshes = 0;
  bit          mode_done = 0;
  int          write_beats_left = 0;
  bit          release_cycle = 0;
  int          write_address;
  longint      read_start [$];
  int          read_address [$];
  logic [15:0] drive_value;
  bit          drive_enable = 0;
  int          count_read = 0;
  int          count_write = 0;
  longint      last_core_reset = -100;

  assign sd_dq_in = drive_enable ? drive_value : 16'hxxxx;

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_open[bank] = 0;
      bank_activate[bank] = -100;
      bank_precharge[bank] = -100;
      bank_read[bank] = -100;
      bank_write[bank] = -100;
    end
  end

  function automatic int address(int bank, int row, int column);
    return (bank << 20) | (row << 8) | column;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    logic [3:0] command;
    int bank;
    command = {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n};
    bank = sd_ba;

    // write beats
    if (!core_rst_n) begin
      last_core_reset = cycle;
    end
    if (write_beats_left > 0) begin
      // a core reset may cut a write burst short
      if (sd_dq_oe != 16'hFFFF && cycle - last_core_reset > 8) begin
        fail("write burst without the chip driving");
      end
      memory[write_address] = sd_dq_out;
      write_address++;
      write_beats_left--;
      release_cycle = (write_beats_left == 0);
    end else if (release_cycle) begin
      // the chip holds the last beat for one more cycle
      if (sd_dq_oe != 16'hFFFF && cycle - last_core_reset > 8) begin
        fail("chip lets go of sd_dq in the cycle after the last write beat");
      end
      release_cycle = 0;
    end else if (sd_dq_oe != 16'h0000 && command != 4'b0100) begin
      fail("chip drives sd_dq outside a write burst and its release cycle");
    end
    if (sd_dq_oe != 16'h0000 && drive_enable) begin
      fail("chip and SDRAM drive sd_dq together");
    end

    // read data
    drive_enable = 0;
    foreach (read_start[index]) begin
      longint beat;
      beat = cycle - read_start[index] - 2;
      if (beat >= 0 && beat < 8) begin
        drive_enable = 1;
        drive_value = memory.exists(read_address[index] + int'(beat)) ? memory[read_address[index] + int'(beat)] : 16'hDEAD;
      end
    end
    while (read_start.size() > 0 && cycle - read_start[0] >= 10) begin
      void'(read_start.pop_front());
      void'(read_address.pop_front());
    end
    // one idle cycle after read data edges_before the chip drives
    if (sd_dq_oe != 16'h0000 && read_start.size() > 0 && cycle - read_start[read_start.size() - 1] <= 10) begin
      fail("write data within the turnaround after a read");
    end

    if (sd_cke && command != 4'b0111 && command[3] == 1'b0) begin
      if (cycle - last_mode < T_MRD) fail("tMRD");
      if (cycle - last_refresh < T_RFC) fail("command inside tRFC");
      case (command)
        4'b0011: begin
          if (bank_open[bank]) fail($sformatf("ACT to open bank %0d", bank));
          if (cycle - bank_precharge[bank] < T_RP) fail("tRP");
          if (cycle - last_precharge_all < T_RP) fail("tRP after precharge-all");
          if (cycle - bank_activate[bank] < T_RC) fail("tRC");
          if (cycle - last_activate < T_RRD) fail("tRRD");
          if (!mode_done) fail("ACT edges_before mode set");
          bank_open[bank] = 1;
          bank_row[bank] = sd_addr;
          bank_activate[bank] = cycle;
          last_activate = cycle;
        end
        4'b0101, 4'b0100: begin
          if (!bank_open[bank]) fail("READ or WRITE to a closed bank");
          if (cycle - bank_activate[bank] < T_RCD) fail("tRCD");
          if (sd_addr[10]) fail("auto precharge");
          if (sd_addr[2:0] != 0) fail("column not burst aligned");
          if (command == 4'b0101) begin
            if (write_beats_left > 0) fail("READ interrupts a write burst");
            read_start.push_back(cycle);
            read_address.push_back(address(bank, bank_row[bank], sd_addr[7:0]));
            bank_read[bank] = cycle;
            count_read++;
          end else begin
            if (write_beats_left > 0) fail("WRITE interrupts a write burst");
            if (sd_dqm != 2'b00) fail("DQM set on a write");
            write_beats_left = 8;
            write_address = address(bank, bank_row[bank], sd_addr[7:0]);
            memory[write_address] = sd_dq_out;
            write_address++;
            write_beats_left--;
            bank_write[bank] = cycle;
            count_write++;
          end
        end
        4'b0010: begin
          for (int each = 0; each < 4; each++) begin
            if (sd_addr[10] || each == bank) begin
              if (bank_open[each]) begin
                if (cycle - bank_activate[each] < T_RAS) fail("tRAS");
                if (cycle - bank_write[each] < 7 + T_WR) fail("tWR");
                if (cycle - bank_read[each] < 8) fail("PRE cuts a read burst");
              end
              bank_open[each] = 0;
              bank_precharge[each] = cycle;
            end
          end
          if (sd_addr[10]) last_precharge_all = cycle;
        end
        4'b0001: begin
          for (int each = 0; each < 4; each++) begin
            if (bank_open[each] || cycle - bank_precharge[each] < T_RP) fail("REF with a bank not idle");
          end
          if (mode_done && cycle - last_refresh > REFRESH_LIMIT) fail($sformatf("refresh interval %0d", cycle - last_refresh));
          last_refresh = cycle;
          refreshes++;
        end
        4'b0000: begin
          if (sd_addr != 12'h023) fail("mode value");
          if (refreshes < 2) fail("mode set edges_before two refreshes");
          last_mode = cycle;
          mode_done = 1;
        end
        default: fail("unknown command");
      endcase
    end
    if (mode_done && cycle - last_refresh > REFRESH_LIMIT) begin
      fail("refresh missing");
      last_refresh = cycle;
    end
  end

  // STAGING MODEL
  // The slot holds its burst until the fourth word has been sent.
  logic [31:0] staging [MEMBERS][40][4];
  bit          staging_full [MEMBERS][40];
  int          fetch_member;
  int          fetch_slot;
  bit          slow_staging = 0;
  int          core_resets = 0;
  int          fetch_epoch;

  // Bench processes sample and drive at the falling edge; the scheduler
  // takes their inputs at the next rising edge.
  initial begin
    forever begin
      @(negedge clk);
      if (stg_fetch_valid) begin
        repeat ($urandom_range(0, slow_staging ? 6 : 1)) @(negedge clk);
        fetch_member = stg_fetch_member;
        fetch_slot = stg_fetch_slot;
        if (!staging_full[fetch_member][fetch_slot]) fail("fetch of an empty staging slot");
        stg_fetch_ready = 1;
        @(negedge clk);
        stg_fetch_ready = 0;
        repeat (2) @(negedge clk);
        // a core reset abandons the fetch
        fetch_epoch = core_resets;
        for (int word = 0; word < 4 && fetch_epoch == core_resets; word++) begin
          repeat ($urandom_range(0, slow_staging ? 8 : 1)) @(negedge clk);
          if (fetch_epoch == core_resets) begin
            stg_word_valid = 1;
            stg_word_data = staging[fetch_member][fetch_slot][word];
            @(negedge clk);
            stg_word_valid = 0;
          end
        end
        if (fetch_epoch == core_resets) begin
          staging_full[fetch_member][fetch_slot] = 0;
        end
      end
    end
  end

  // WRITE AND READ REQUESTS
  int          next_offset [MEMBERS];
  int          next_slot [MEMBERS];
  int          lap [MEMBERS];
  int          written [MEMBERS];
  int          requested [MEMBERS];
  logic [31:0] expected [4][16][16][4];   // group, sq, slot, word
  int          expected_member [4][16][16];
  bit          outstanding [4][16][16];
  int          words_seen [4][16][16];
  int          returns = 0;
  int          reads_sent = 0;
  int          writes_sent = 0;
  bit          traffic = 0;

  task automatic send_write(int member);
    int offset;
    int slot;
    offset = next_offset[member];
    slot = next_slot[member];
    @(negedge clk);
    while (staging_full[member][slot]) @(negedge clk);
    for (int word = 0; word < 4; word++) begin
      staging[member][slot][word] = burst_word(member, offset, word, lap[member]);
    end
    staging_full[member][slot] = 1;
    wr_req_valid = 1;
    wr_req_member = 4'(member);
    wr_req_offset = 15'(offset);
    wr_req_slot = 6'(slot);
    #1;
    while (!wr_req_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    wr_req_valid = 0;
    writes_sent++;
    written[member]++;
    next_slot[member] = (slot + 1) % 40;
    next_offset[member] = (offset + 1) % 64;
    if (next_offset[member] == 0) lap[member]++;
  endtask

  task automatic send_read(int member, int group);
    int offset;
    int slot;
    int sq;
    offset = requested[member] % 64;
    sq = member;
    slot = requested[member] % 16;
    @(negedge clk);
    while (outstanding[group][sq][slot]) @(negedge clk);
    for (int word = 0; word < 4; word++) begin
      expected[group][sq][slot][word] = burst_word(member, offset, word, requested[member] / 64);
    end
    expected_member[group][sq][slot] = member;
    outstanding[group][sq][slot] = 1;
    words_seen[group][sq][slot] = 0;
    rd_req_valid = 1;
    rd_req_member = 4'(member);
    rd_req_offset = 15'(offset);
    rd_req_group = 2'(group);
    rd_req_sq = 4'(sq);
    rd_req_slot = 4'(slot);
    #1;
    while (!rd_req_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    rd_req_valid = 0;
    reads_sent++;
    requested[member]++;
  endtask

  // READ RETURN CHECK
  always @(negedge clk) begin
    if (rtn_valid) begin
      int sq;
      int slot;
      int word;
      sq = rtn_addr[9:6];
      slot = rtn_addr[5:2];
      word = rtn_addr[1:0];
      if (!outstanding[rtn_group][sq][slot]) begin
        fail($sformatf("return to slot %0d/%0d/%0d not requested", rtn_group, sq, slot));
      end else begin
        if (word != words_seen[rtn_group][sq][slot]) fail("return word out of order");
        if (rtn_data !== expected[rtn_group][sq][slot][word]) begin
          fail($sformatf("return data %h, expected %h (member %0d sq %0d slot %0d word %0d)", rtn_data,
                         expected[rtn_group][sq][slot][word], expected_member[rtn_group][sq][slot], sq, slot, word));
        end
        words_seen[rtn_group][sq][slot]++;
      end
    end
    if (rtn_done) begin
      bit found;
      found = 0;
      for (int group = 0; group < 4; group++) begin
        for (int sq = 0; sq < 16; sq++) begin
          if (outstanding[group][sq][rtn_done_slot] && words_seen[group][sq][rtn_done_slot] == 4
              && expected_member[group][sq][rtn_done_slot] == rtn_done_member) begin
            outstanding[group][sq][rtn_done_slot] = 0;
            found = 1;
          end
        end
      end
      if (!found) fail("done without four words");
      returns++;
    end
  end

  // GATE
  int gated_edges = 0;
  always @(posedge dut.gated_clk) gated_edges++;

  // SEQUENCE
  task automatic traffic_run(int bursts, int members);
    fork
      begin
        for (int index = 0; index < bursts; index++) begin
          for (int member = 0; member < members; member++) begin
            send_write(member);
          end
        end
      end
      begin
        for (int index = 0; index < bursts; index++) begin
          for (int member = 0; member < members; member++) begin
            while (requested[member] >= written[member]) @(negedge clk);
            send_read(member, member % 4);
          end
        end
      end
    join
    for (int wait_cycles = 0; wait_cycles < 20000 && returns != reads_sent; wait_cycles++) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
  endtask

  initial begin
    int edges_before;
    longint start;
    for (int member = 0; member < MEMBERS; member++) begin
      next_offset[member] = (member * 7) % 64;
      requested[member] = next_offset[member];
      next_slot[member] = 0;
      lap[member] = 0;
      written[member] = next_offset[member];
      for (int slot = 0; slot < 40; slot++) staging_full[member][slot] = 0;
    end
    repeat (3) @(posedge clk);
    sys_rst_n <= 1;
    core_rst_n <= 1;
    wait (init_done);
    $display("init done at cycle %0d", cycle);
    if (wr_req_ready) fail("ready in the cycle of init_done");
    repeat (5) @(posedge clk);

    // sustained traffic
    start = cycle;
    traffic_run(40, 12);
    $display("traffic: %0d writes, %0d reads, %0d returns in %0d cycles", writes_sent, reads_sent, returns, cycle - start);
    if (returns != reads_sent) fail("reads not all returned");

    // slow staging
    slow_staging = 1;
    traffic_run(6, 5);
    slow_staging = 0;
    if (returns != reads_sent) fail("reads not all returned after slow staging");

    // idle with refresh: open rows close at the next refresh, then the gate
    repeat (1700) @(posedge clk);
    edges_before = gated_edges;
    repeat (3200) @(posedge clk);
    $display("idle: %0d gated edges in 3200 cycles, %0d refreshes in all", gated_edges - edges_before, refreshes);
    if (gated_edges - edges_before > 0) fail("root gate open in idle");
    if (busy) fail("busy in idle");

    // one read at a time at every phase of the refresh interval, so that a
    // precharge-all follows a READ while its words are in the return pipe
    for (int phase = 0; phase < 24; phase++) begin
      while (dut.u_sequencer.refresh_count != 11'(12 + phase)) @(negedge clk);
      send_write(0);
      send_read(0, 0);
      for (int wait_cycles = 0; wait_cycles < 200 && returns != reads_sent; wait_cycles++) begin
        @(negedge clk);
      end
      if (returns != reads_sent) begin
        fail($sformatf("read lost across a refresh at phase %0d", phase));
        returns = reads_sent;
      end
    end

    // core reset in mid-traffic, at 20 points of a burst pair
    for (int phase = 0; phase < 20; phase++) begin
      fork
        traffic_run(4, 12);
        begin
          repeat (120 + phase) @(posedge clk);
          core_rst_n <= 0;
          core_resets++;
          @(posedge clk);
          core_rst_n <= 1;
        end
      join_any
      disable fork;
      wr_req_valid = 0;
      rd_req_valid = 0;
      repeat (60) @(negedge clk);
      for (int group = 0; group < 4; group++)
        for (int sq = 0; sq < 16; sq++)
          for (int slot = 0; slot < 16; slot++)
            outstanding[group][sq][slot] = 0;
      for (int member = 0; member < MEMBERS; member++) begin
        for (int slot = 0; slot < 40; slot++) staging_full[member][slot] = 0;
        requested[member] = written[member];
      end
      stg_fetch_ready = 0;
      stg_word_valid = 0;
      returns = 0;
      reads_sent = 0;
    end
    traffic_run(6, 12);
    if (returns != reads_sent) fail("reads not all returned after core reset");

    $display("commands: %0d READ, %0d WRITE, %0d REF", count_read, count_write, refreshes);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("time-out");
    $display("FAIL: time-out");
    $finish;
  end

endmodule
