-- Cycle model of the SDRAM command picker, its registered flags, stalls and timers.

const
  FAULT : 0;       -- 0 is the design; the other values each remove one rule
  BANKS : 2;
  DEPTH : 2;
  ROWS : 2;

  -- SDRAM timing in cycles
  T_RCD : 2;
  T_RP : 2;
  T_RAS : 5;
  T_RC : 7;
  T_RRD : 2;
  T_WR : 2;
  T_RFC : 7;
  CAS : 2;
  BURST : 8;

  -- data bus window: a WRITE drives BURST cycles from its own edge and holds
  -- its last beat one cycle more; a READ's data is driven from CAS cycles
  -- after it, and the cycle after its last beat is left idle before the chip
  -- drives again
  BUS : CAS + BURST + 1;

type
  bank_t : 0..BANKS-1;
  depth_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  row_t : 0..ROWS-1;
  bus_t : 0..BUS-1;

  activate_wait_t : 0..T_RFC-1;                 -- also covers T_RC and T_RP
  access_wait_t : 0..T_RCD-1;
  precharge_wait_t : 0..BURST-1+T_WR-1;          -- T_RAS, read burst, write burst + T_WR
  read_wait_t : 0..BURST-1;
  write_wait_t : 0..CAS+BURST;
  refresh_wait_t : 0..T_RFC-1;

  kind_t : enum { READ, WRITE };
  entry_t : record
    kind : kind_t;
    row : row_t;
  end;

  buffer_t : enum { BUFFER_EMPTY, BUFFER_FILLING, BUFFER_FULL };
  command_t : enum { NOP, ACT, PRE, RD, WR, PREALL, REF };
  owner_t : enum { FREE, CHIP, RELEASE, SDRAM, TURN };  -- RELEASE: last beat held
  sequencer_t : enum { SEQUENCER_IDLE, SEQUENCER_DUE, SEQUENCER_WAIT, SEQUENCER_PRECHARGED };
  arrival_t : 0..BANKS*2*ROWS;               -- 0: none, else bank, kind and row

  flags_t : record
    activate : boolean;
    precharge : boolean;
    access : boolean;
  end;

var
  -- bank queues and write-data buffers
  queue : array [bank_t] of array [depth_t] of entry_t;
  queue_count : array [bank_t] of count_t;
  buffer : array [bank_t] of buffer_t;

  -- bank state and timers, shared by the picker and the SDRAM checks
  open_row : array [bank_t] of row_t;       -- undefined when precharged
  activate_wait : array [bank_t] of activate_wait_t;
  access_wait : array [bank_t] of access_wait_t;
  precharge_wait : array [bank_t] of precharge_wait_t;
  activate_any_wait : 0..T_RRD-1;
  read_wait : read_wait_t;
  write_wait : write_wait_t;
  refresh_wait : refresh_wait_t;

  -- registered picker state
  flags : array [bank_t] of flags_t;
  quiet : boolean;                          -- every bank may take a precharge
  last_command : command_t;
  last_bank : bank_t;                       -- undefined unless a bank command
  sequencer : sequencer_t;

  -- SDRAM data bus, one entry per coming cycle
  bus : array [bus_t] of owner_t;

  -- inputs of the cycle, undefined between cycles
  inputs_taken : boolean;
  input_arrival : arrival_t;
  input_fetch_done : boolean;
  input_refresh_due : boolean;

-- INPUTS

function arrival_bank(a : arrival_t) : bank_t;
begin
  return (a - 1) / (2 * ROWS);
end;

function arrival_kind(a : arrival_t) : kind_t;
begin
  return ((a - 1) / ROWS) % 2 = 0 ? READ : WRITE;
end;

function arrival_row(a : arrival_t) : row_t;
begin
  return (a - 1) % ROWS;
end;

-- TIMERS

function count_down(a : 0..15) : 0..15;
begin
  if a > 0 then
    return a - 1;
  end;
  return 0;
end;

function larger(a : 0..15; b : 0..15) : 0..15;
begin
  if a > b then
    return a;
  end;
  return b;
end;

procedure tick();
begin
  for b : bank_t do
    activate_wait[b] := count_down(activate_wait[b]);
    access_wait[b] := count_down(access_wait[b]);
    precharge_wait[b] := count_down(precharge_wait[b]);
  end;
  activate_any_wait := count_down(activate_any_wait);
  read_wait := count_down(read_wait);
  write_wait := count_down(write_wait);
  refresh_wait := count_down(refresh_wait);
  for i : bus_t do
    if i < BUS - 1 then
      bus[i] := bus[i + 1];
    else
      bus[i] := FREE;
    end;
  end;
end;

-- FLAGS

-- Flags for the edge after next, from the state after this edge.  A command
-- decided in this cycle is not seen by them: that is what the stalls cover.
procedure compute_flags(var next : array [bank_t] of flags_t; var next_quiet : boolean);
var
  hit : boolean;
begin
  next_quiet := true;
  for b : bank_t do
    next[b].activate := false;
    next[b].precharge := false;
    next[b].access := false;
    if !isundefined(open_row[b]) & precharge_wait[b] > 1 then
      next_quiet := false;
    end;
    if queue_count[b] > 0 then
      if isundefined(open_row[b]) then
        next[b].activate := activate_wait[b] <= 1 & activate_any_wait <= 1;
      else
        hit := open_row[b] = queue[b][0].row;
        next[b].precharge := !hit & precharge_wait[b] <= 1;
        if hit & access_wait[b] <= 1 then
          if queue[b][0].kind = READ then
            next[b].access := read_wait <= 1;
          else
            next[b].access := write_wait <= 1
                           & (buffer[b] = BUFFER_FULL | (FAULT = 6 & buffer[b] = BUFFER_FILLING));
          end;
        end;
      end;
    end;
  end;
end;

-- PICKER

-- The picker may issue this command to this bank in this cycle.
function eligible(command : command_t; b : bank_t) : boolean;
begin
  if sequencer != SEQUENCER_IDLE then
    return false;
  end;
  if (last_command = REF | last_command = PREALL) & FAULT != 4 then
    return false;
  end;
  if !isundefined(last_bank) & last_bank = b & FAULT != 2 then
    return false;
  end;
  switch command
  case ACT:
    return flags[b].activate & (last_command != ACT | FAULT = 1);
  case PRE:
    return flags[b].precharge;
  case RD, WR:
    return flags[b].access
           & (queue_count[b] = 0 | (queue[b][0].kind = READ) = (command = RD))
           & ((last_command != RD & last_command != WR) | FAULT = 3);
  else
    return false;
  endswitch;
end;

function any_eligible() : boolean;
begin
  for b : bank_t do
    if eligible(ACT, b) | eligible(PRE, b) | eligible(RD, b) | eligible(WR, b) then
      return true;
    end;
  end;
  return false;
end;

-- SDRAM CHECKS AND STATE UPDATE

procedure pop(b : bank_t);
begin
  for i : depth_t do
    if i < DEPTH - 1 then
      queue[b][i] := queue[b][i + 1];
    end;
  end;
  undefine queue[b][DEPTH - 1];
  queue_count[b] := queue_count[b] - 1;
end;

-- Applies a command at this edge; the checks see the state after the previous edge.
procedure apply(command : command_t; b : bank_t);
begin
  if (command = ACT | command = PRE | command = RD | command = WR) & queue_count[b] = 0 then
    error "command for an empty queue";
  end;
  switch command
  case ACT:
    if !isundefined(open_row[b]) then error "ACT to an open bank"; end;
    if activate_wait[b] != 0 then error "ACT breaks tRC, tRP or tRFC"; end;
    if activate_any_wait != 0 then error "ACT breaks tRRD"; end;
  case PRE:
    if isundefined(open_row[b]) then error "PRE to a closed bank"; end;
    if precharge_wait[b] != 0 then error "PRE breaks tRAS, tWR or a read burst"; end;
  case RD, WR:
    if isundefined(open_row[b]) | open_row[b] != queue[b][0].row then
      error "READ or WRITE to a row that is not open";
    end;
    if access_wait[b] != 0 then error "READ or WRITE breaks tRCD"; end;
    if command = RD then
      for i : bus_t do
        if bus[i] = CHIP then error "READ during a write burst"; end;
        if i >= CAS - 1 & i < CAS + BURST & bus[i] = RELEASE then
          error "chip still drives in the cycle before read data";
        end;
        if i >= CAS & i < CAS + BURST & bus[i] != FREE & bus[i] != SDRAM & bus[i] != TURN then
          error "read data meets another driver";
        end;
        if i >= CAS & i < CAS + BURST & bus[i] = SDRAM then
          error "read data overlaps a read burst";
        end;
      end;
    else
      if buffer[b] != BUFFER_FULL then error "WRITE with its data buffer not full"; end;
      for i : bus_t do
        if i < BURST & bus[i] != FREE & bus[i] != RELEASE then
          error "write data meets another driver or the turnaround";
        end;
      end;
    end;
  case PREALL:
    for k : bank_t do
      if !isundefined(open_row[k]) & precharge_wait[k] != 0 then
        error "precharge-all breaks tRAS, tWR or a read burst";
      end;
    end;
  case REF:
    for k : bank_t do
      if !isundefined(open_row[k]) then error "REF with a bank open"; end;
    end;
    if refresh_wait != 0 then error "REF breaks tRP or tRFC"; end;
  else
  endswitch;

  tick();

  switch command
  case ACT:
    open_row[b] := queue[b][0].row;
    activate_wait[b] := larger(activate_wait[b], T_RC - 1);
    access_wait[b] := T_RCD - 1;
    precharge_wait[b] := larger(precharge_wait[b], T_RAS - 1);
    activate_any_wait := T_RRD - 1;
  case PRE:
    undefine open_row[b];
    activate_wait[b] := larger(activate_wait[b], T_RP - 1);
  case RD:
    precharge_wait[b] := larger(precharge_wait[b], BURST - 1);
    read_wait := larger(read_wait, BURST - 1);
    write_wait := larger(write_wait, CAS + BURST);
    for i : bus_t do
      if i >= CAS & i < CAS + BURST then
        bus[i - 1] := SDRAM;
      end;
    end;
    bus[BUS - 2] := TURN;
    pop(b);
  case WR:
    precharge_wait[b] := larger(precharge_wait[b], BURST - 1 + T_WR - 1);
    read_wait := larger(read_wait, BURST - 1);
    write_wait := larger(write_wait, BURST - 1);
    for i : bus_t do
      if i < BURST - 1 then
        bus[i] := CHIP;
      end;
    end;
    bus[BURST - 1] := RELEASE;
    buffer[b] := BUFFER_EMPTY;
    pop(b);
  case PREALL:
    for k : bank_t do
      undefine open_row[k];
      activate_wait[k] := larger(activate_wait[k], T_RP - 1);
    end;
    refresh_wait := larger(refresh_wait, T_RP - 1);
  case REF:
    for k : bank_t do
      activate_wait[k] := larger(activate_wait[k], T_RFC - 1);
    end;
    refresh_wait := T_RFC - 1;
  else
  endswitch;
end;

startstate "reset"
  undefine queue;
  for b : bank_t do
    queue_count[b] := 0;
    buffer[b] := BUFFER_EMPTY;
    undefine open_row[b];
    activate_wait[b] := 0;
    access_wait[b] := 0;
    precharge_wait[b] := 0;
    flags[b].activate := false;
    flags[b].precharge := false;
    flags[b].access := false;
  end;
  activate_any_wait := 0;
  read_wait := 0;
  write_wait := 0;
  refresh_wait := 0;
  quiet := true;
  last_command := NOP;
  undefine last_bank;
  sequencer := SEQUENCER_IDLE;
  for i : bus_t do
    bus[i] := FREE;
  end;
  inputs_taken := false;
  undefine input_arrival;
  undefine input_fetch_done;
  undefine input_refresh_due;
end;

-- ONE CYCLE

-- A cycle is two steps.  The inputs step chooses a request that may arrive,
-- whether the buffer being filled takes its last word, and whether the
-- refresh timer expires.  The edge step chooses the picker's or the
-- sequencer's command and applies all of them at the clock edge.
ruleset arrival : arrival_t; fetch_done : boolean; refresh_due : boolean do
  rule "inputs"
    !inputs_taken
    & (arrival = 0 | queue_count[arrival_bank(arrival)] < DEPTH)
    & (!fetch_done | exists k : bank_t do buffer[k] = BUFFER_FILLING end)
    & (!refresh_due | sequencer = SEQUENCER_IDLE)
  ==>
  begin
    inputs_taken := true;
    input_arrival := arrival;
    input_fetch_done := fetch_done;
    input_refresh_due := refresh_due;
  end;
end;

ruleset command : command_t; b : bank_t do
  rule "edge"
    inputs_taken
    -- the picker's choice
    & ((command = NOP & b = 0 & (sequencer != SEQUENCER_IDLE | !any_eligible()))
       | ((command = ACT | command = PRE | command = RD | command = WR) & eligible(command, b))
       | ((command = PREALL | command = REF) & b = 0 & sequencer != SEQUENCER_IDLE))
    -- the sequencer's commands
    & (command != PREALL | sequencer = SEQUENCER_WAIT & quiet)
    & (command != REF | sequencer = SEQUENCER_PRECHARGED & refresh_wait = 0)
    & (command = PREALL | command = REF
       | sequencer = SEQUENCER_IDLE | sequencer = SEQUENCER_DUE
       | (sequencer = SEQUENCER_WAIT & !quiet)
       | (sequencer = SEQUENCER_PRECHARGED & refresh_wait > 0))
  ==>
  var
    next_flags : array [bank_t] of flags_t;
    next_quiet : boolean;
    fetching : boolean;
    arrive_bank : bank_t;
  begin
    -- flags from the state before this edge
    compute_flags(next_flags, next_quiet);
    if FAULT = 7 then
      next_quiet := forall k : bank_t do isundefined(open_row[k]) end;
    end;

    -- staging fetch: one at a time, for a write at a queue head
    fetching := false;
    for k : bank_t do
      if buffer[k] = BUFFER_FILLING then
        fetching := true;
        if input_fetch_done then
          buffer[k] := BUFFER_FULL;
        end;
      end;
    end;
    if !fetching then
      for k : bank_t do
        if !fetching & queue_count[k] > 0 & queue[k][0].kind = WRITE & buffer[k] = BUFFER_EMPTY then
          buffer[k] := BUFFER_FILLING;
          fetching := true;
        end;
      end;
    end;

    -- the edge
    apply(command, b);
    flags := next_flags;
    quiet := next_quiet;
    last_command := command;
    if command = ACT | command = PRE | command = RD | command = WR then
      last_bank := b;
    else
      undefine last_bank;
    end;

    -- sequencer: due, one cycle for the picker's last command to reach the
    -- flags, precharge-all once every bank may take it, then REF
    switch sequencer
    case SEQUENCER_DUE:
      sequencer := SEQUENCER_WAIT;
    case SEQUENCER_WAIT:
      if command = PREALL then
        sequencer := SEQUENCER_PRECHARGED;
      end;
    case SEQUENCER_PRECHARGED:
      if command = REF then
        sequencer := SEQUENCER_IDLE;
      end;
    else
      if input_refresh_due then
        sequencer := FAULT = 5 ? SEQUENCER_WAIT : SEQUENCER_DUE;
      end;
    endswitch;

    if input_arrival != 0 then
      arrive_bank := arrival_bank(input_arrival);
      queue[arrive_bank][queue_count[arrive_bank]].kind := arrival_kind(input_arrival);
      queue[arrive_bank][queue_count[arrive_bank]].row := arrival_row(input_arrival);
      queue_count[arrive_bank] := queue_count[arrive_bank] + 1;
    end;

    inputs_taken := false;
    undefine input_arrival;
    undefine input_fetch_done;
    undefine input_refresh_due;
  end;
end;

-- PROPERTIES

-- With no input, the next cycle would repeat this state while work waits:
-- every timer has run out, the flags are up to date, and neither the picker
-- nor the sequencer can issue a command.
function stuck() : boolean;
var
  hit : boolean;
  fresh_quiet : boolean;
begin
  if inputs_taken | last_command != NOP | sequencer = SEQUENCER_DUE then
    return false;
  end;
  if activate_any_wait != 0 | read_wait != 0 | write_wait != 0 | refresh_wait != 0 then
    return false;
  end;
  fresh_quiet := true;
  for b : bank_t do
    if activate_wait[b] != 0 | access_wait[b] != 0 | precharge_wait[b] != 0 | buffer[b] = BUFFER_FILLING then
      return false;
    end;
    if queue_count[b] > 0 & queue[b][0].kind = WRITE & buffer[b] = BUFFER_EMPTY then
      return false;
    end;
    if FAULT = 7 & !isundefined(open_row[b]) then
      fresh_quiet := false;
    end;
    if queue_count[b] > 0 then
      hit := !isundefined(open_row[b]) & open_row[b] = queue[b][0].row;
      if flags[b].activate != isundefined(open_row[b]) then return false; end;
      if flags[b].precharge != (!isundefined(open_row[b]) & !hit) then return false; end;
      if flags[b].access != (hit & (queue[b][0].kind = READ | buffer[b] = BUFFER_FULL)) then
        return false;
      end;
    end;
  end;
  if quiet != fresh_quiet then
    return false;
  end;
  switch sequencer
  case SEQUENCER_IDLE:
    return (exists b : bank_t do queue_count[b] > 0 end) & !any_eligible();
  case SEQUENCER_WAIT:
    return !quiet;
  else
    return false;
  endswitch;
end;

invariant "no deadlock"
  !stuck();
