-- ============================================================================
-- grant.m
-- Bank grant cycle and dispatcher window
-- ============================================================================

const
  BANKS      : 2;
  LANES      : 2;
  SEQMOD     : 4;      -- pair sequence numbers modulo
  WAITMAX    : 3;      -- refused cycles a full word may see with the ECO
  ECO        : false;
  WRITEBOUND : false;  -- check the write wait bound
  FORCEREG   : true;   -- force only the writes in the hub's registered flags
  FORCEALL   : true;   -- a forced cycle takes every lane request off

type
  bank_t   : 0..BANKS-1;
  lane_t   : 0..LANES-1;
  seq_t    : 0..SEQMOD-1;
  count_t  : 0..3;
  wait_t   : 0..WAITMAX+1;
  shift_t  : 0..LANES;
  choice_t : 0..BANKS;     -- BANKS means the walker has no pair

  lane_reg_t : record
    req  : boolean;
    bank : bank_t;
    seq  : seq_t;
  end;

var
  -- ==========================================================================
  -- Request registers and window
  -- ==========================================================================
  lane        : array [lane_t] of lane_reg_t;
  next_seq    : seq_t;

  -- ==========================================================================
  -- Full words waiting
  -- ==========================================================================
  wr_req      : array [bank_t] of boolean;
  waiting_q   : array [bank_t] of boolean;
  stall_count : count_t;

  -- ==========================================================================
  -- Observers
  -- ==========================================================================
  out_seq     : seq_t;
  write_wait  : array [bank_t] of wait_t;
  read_wait   : wait_t;

-- ============================================================================
-- One core_clk cycle
-- ============================================================================

ruleset first : choice_t; second : choice_t; arrive0 : boolean; arrive1 : boolean do
rule "cycle"
  true
==>
var
  force       : boolean;
  read_grant  : array [lane_t] of boolean;
  write_grant : array [bank_t] of boolean;
  hub_grant   : array [lane_t] of boolean;
  bank_taken  : array [bank_t] of boolean;
  refused     : boolean;
  leading     : shift_t;
  stopped     : boolean;
  fill        : lane_t;
  filled      : shift_t;
  choice      : choice_t;
  arrive      : boolean;
  old_lane    : array [lane_t] of lane_reg_t;
  old_wr_req  : array [bank_t] of boolean;
begin
  force := ECO & stall_count = 3;

  -- arbiters
  for b : bank_t do
    bank_taken[b] := false;
    write_grant[b] := false;
  end;
  for i : lane_t do
    read_grant[i] := false;
  end;
  for b : bank_t do
    if force & wr_req[b] & (FORCEALL | !FORCEREG | waiting_q[b]) then
      write_grant[b] := true;
      bank_taken[b] := true;
    end;
  end;
  for i : lane_t do
    if lane[i].req & !(FORCEALL & force) then
      if !bank_taken[lane[i].bank] then
        read_grant[i] := true;
        bank_taken[lane[i].bank] := true;
      end;
    end;
  end;
  for b : bank_t do
    if wr_req[b] & !bank_taken[b] then
      write_grant[b] := true;
      bank_taken[b] := true;
    end;
  end;

  -- hub copy of the grants
  for i : lane_t do
    hub_grant[i] := false;
    if lane[i].req then
      hub_grant[i] := !(force & (FORCEALL | waiting_q[lane[i].bank]));
      for j : lane_t do
        if j < i & lane[j].req then
          if lane[j].bank = lane[i].bank then
            hub_grant[i] := false;
          end;
        end;
      end;
    end;
  end;

  -- grant checks
  for i : lane_t do
    if read_grant[i] then
      assert !write_grant[lane[i].bank] "bank granted to a write and a read";
      for j : lane_t do
        if j != i & read_grant[j] then
          assert lane[j].bank != lane[i].bank "bank granted to two lanes";
        end;
      end;
    end;
  end;
  for i : lane_t do
    assert !hub_grant[i] | read_grant[i] "hub takes a read that its bank did not grant";
  end;

  -- pairs leaving in order
  leading := 0;
  stopped := false;
  for i : lane_t do
    if !stopped & hub_grant[i] then
      assert lane[i].seq = (out_seq + leading) % SEQMOD "pair leaves out of order";
      leading := leading + 1;
    else
      stopped := true;
    end;
  end;
  out_seq := (out_seq + leading) % SEQMOD;

  if lane[0].req & leading = 0 then
    if read_wait < WAITMAX + 1 then
      read_wait := read_wait + 1;
    end;
  else
    read_wait := 0;
  end;
  assert read_wait <= WAITMAX "oldest pair waits too long";

  -- shared stall count
  refused := false;
  for b : bank_t do
    if wr_req[b] & !write_grant[b] then
      refused := true;
    end;
  end;
  if ECO then
    if force then
      stall_count := 0;
    elsif refused then
      if stall_count < 3 then
        stall_count := stall_count + 1;
      end;
    else
      stall_count := 0;
    end;
  end;

  -- write wait observer
  for b : bank_t do
    if wr_req[b] & !write_grant[b] then
      if write_wait[b] < WAITMAX + 1 then
        write_wait[b] := write_wait[b] + 1;
      end;
    else
      write_wait[b] := 0;
    end;
    if WRITEBOUND then
      assert write_wait[b] <= WAITMAX "full word starves";
    end;
  end;

  -- gathers
  old_wr_req := wr_req;
  for b : bank_t do
    if b = 0 then
      arrive := arrive0;
    else
      arrive := arrive1;
    end;
    wr_req[b] := (wr_req[b] & !write_grant[b]) | arrive;
    waiting_q[b] := old_wr_req[b];
  end;

  -- window advance
  old_lane := lane;
  for i : lane_t do
    if i + leading < LANES then
      lane[i] := old_lane[i + leading];
    else
      lane[i].req := false;
      undefine lane[i].bank;
      undefine lane[i].seq;
    end;
  end;
  filled := 0;
  for i : lane_t do
    if !lane[i].req then
      if filled = 0 then
        choice := first;
      else
        choice := second;
      end;
      filled := filled + 1;
      if choice < BANKS & (i = 0 | lane[(i + LANES - 1) % LANES].req) then
        lane[i].req := true;
        lane[i].bank := choice;
        lane[i].seq := next_seq;
        next_seq := (next_seq + 1) % SEQMOD;
      end;
    end;
  end;
end;
endruleset;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for i : lane_t do
    lane[i].req := false;
    undefine lane[i].bank;
    undefine lane[i].seq;
  end;
  next_seq := 0;
  for b : bank_t do
    wr_req[b] := false;
    waiting_q[b] := false;
    write_wait[b] := 0;
  end;
  stall_count := 0;
  out_seq := 0;
  read_wait := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "window holds consecutive pairs"
  forall i : lane_t do
    lane[i].req ->
      (i = 0 | (lane[i - 1].req & lane[i].seq = (lane[i - 1].seq + 1) % SEQMOD))
  end;

invariant "oldest pair is the next to leave"
  lane[0].req -> lane[0].seq = out_seq;
