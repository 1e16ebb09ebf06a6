-- Laxfield-VOQ cells, credits and events between sender, one slice and the write engine

const
  STREAMS     : 2;
  RESERVE     : 1;
  CAP         : 2;
  CELLS       : 4;
  SEND_BUDGET : 3;
  EVENTS      : 2;
  RESETS      : 1;
  ING_DEPTH   : 2;
  CRD_DEPTH   : 2;
  EGR_DEPTH   : 2;

type
  stream_t : scalarset(STREAMS);
  seq_t    : 0..SEND_BUDGET-1;
  count_t  : 0..CELLS;
  credit_t : 0..CAP;
  kind_t   : enum { CELL, CREDIT_RETURN };
  event_t  : enum { FAULT, RESUME, FLUSH };

  ingress_t : record
    kind   : kind_t;
    stream : stream_t;
    seq    : seq_t;
  end;

  egress_t : record
    stream : stream_t;
    seq    : seq_t;
  end;

var
  -- sender
  sender_reset : boolean;
  waiting      : array [stream_t] of 0..SEND_BUDGET;
  produced     : array [stream_t] of 0..SEND_BUDGET;
  next_seq     : array [stream_t] of 0..SEND_BUDGET;
  credits      : array [stream_t] of credit_t;

  -- ingress pipeline, cells and credit returns in one order
  ingress     : array [0..ING_DEPTH-1] of ingress_t;
  ingress_len : 0..ING_DEPTH;

  -- credit merge towards the sender
  credit_fifo : array [0..CRD_DEPTH-1] of stream_t;
  credit_len  : 0..CRD_DEPTH;

  -- fault sideband, one event in flight
  event_valid  : boolean;
  event_stream : stream_t;
  event_kind   : event_t;
  events_left  : 0..EVENTS;

  -- slice
  advertising : boolean;
  queue       : array [stream_t] of array [0..CELLS-1] of seq_t;
  queued      : array [stream_t] of count_t;
  owe         : array [stream_t] of credit_t;
  held        : array [stream_t] of credit_t;
  faulted     : array [stream_t] of boolean;
  flush_left  : array [stream_t] of count_t;
  pool        : count_t;

  -- egress buffer, spine and output FIFO
  egress     : array [0..EGR_DEPTH-1] of egress_t;
  egress_len : 0..EGR_DEPTH;

  -- write engine and scoreboard
  dequeue_seq  : array [stream_t] of 0..SEND_BUDGET;
  last_out     : array [stream_t] of seq_t;
  out_since    : array [stream_t] of 0..EGR_DEPTH;
  resets_left  : 0..RESETS;

function alloc(s : stream_t) : 0..CELLS;
begin
  return owe[s] + held[s] + queued[s];
end;

function total_alloc() : 0..CELLS;
var n : 0..CELLS;
begin
  n := 0;
  for s : stream_t do
    n := n + alloc(s);
  endfor;
  return n;
end;

function credits_in_flight(s : stream_t) : 0..CELLS;
var n : 0..CELLS;
begin
  n := 0;
  for i : 0..CRD_DEPTH-1 do
    if i < credit_len & credit_fifo[i] = s then n := n + 1; endif;
  endfor;
  for i : 0..ING_DEPTH-1 do
    if i < ingress_len & ingress[i].stream = s then n := n + 1; endif;
  endfor;
  return n;
end;

-- Unused slots are undefined so that states differ only in live data.
procedure clear_all();
begin
  sender_reset := true;
  advertising := false;
  undefine ingress;
  ingress_len := 0;
  undefine credit_fifo;
  credit_len := 0;
  event_valid := false;
  undefine event_stream;
  undefine event_kind;
  undefine queue;
  undefine egress;
  egress_len := 0;
  undefine last_out;
  pool := CELLS - RESERVE * STREAMS;
  for s : stream_t do
    waiting[s] := 0;
    produced[s] := 0;
    next_seq[s] := 0;
    credits[s] := 0;
    queued[s] := 0;
    owe[s] := RESERVE;
    held[s] := 0;
    faulted[s] := false;
    flush_left[s] := 0;
    dequeue_seq[s] := 0;
    out_since[s] := 0;
  endfor;
end;

procedure pop_queue(s : stream_t);
begin
  assert queue[s][0] = dequeue_seq[s] "cells of a stream leave the queue out of order";
  dequeue_seq[s] := dequeue_seq[s] + 1;
  for i : 0..CELLS-2 do
    if i + 1 < queued[s] then
      queue[s][i] := queue[s][i+1];
    else
      undefine queue[s][i];
    endif;
  endfor;
  undefine queue[s][CELLS-1];
  queued[s] := queued[s] - 1;
end;

-- A departing cell is still counted in alloc when the rule is tested.
procedure depart(s : stream_t);
begin
  if alloc(s) + 1 > RESERVE & pool = 0 then
    pool := pool + 1;
  else
    owe[s] := owe[s] + 1;
  endif;
end;

startstate "after reset"
begin
  clear_all();
  events_left := EVENTS;
  resets_left := RESETS;
end;

-- sender

ruleset s : stream_t do
  rule "work arrives for the sender"
    produced[s] < SEND_BUDGET
  ==>
  begin
    produced[s] := produced[s] + 1;
    waiting[s] := waiting[s] + 1;
  end;

  rule "sender sends a cell"
    !sender_reset & waiting[s] > 0 & credits[s] > 0 & ingress_len < ING_DEPTH
  ==>
  begin
    ingress[ingress_len].kind := CELL;
    ingress[ingress_len].stream := s;
    ingress[ingress_len].seq := next_seq[s];
    ingress_len := ingress_len + 1;
    next_seq[s] := next_seq[s] + 1;
    waiting[s] := waiting[s] - 1;
    credits[s] := credits[s] - 1;
  end;

  rule "sender returns a credit above the reserve"
    !sender_reset & waiting[s] = 0 & credits[s] > RESERVE & ingress_len < ING_DEPTH
  ==>
  begin
    ingress[ingress_len].kind := CREDIT_RETURN;
    ingress[ingress_len].stream := s;
    undefine ingress[ingress_len].seq;
    ingress_len := ingress_len + 1;
    credits[s] := credits[s] - 1;
  end;
endruleset;

rule "sender leaves reset"
  sender_reset
==>
begin
  sender_reset := false;
end;

rule "sender takes a credit"
  credit_len > 0
==>
var s : stream_t;
begin
  s := credit_fifo[0];
  if sender_reset then
    error "credit reached the sender while it was in reset";
  endif;
  credits[s] := credits[s] + 1;
  for i : 0..CRD_DEPTH-2 do
    if i + 1 < credit_len then
      credit_fifo[i] := credit_fifo[i+1];
    else
      undefine credit_fifo[i];
    endif;
  endfor;
  undefine credit_fifo[CRD_DEPTH-1];
  credit_len := credit_len - 1;
end;

-- slice

rule "slice takes a cell or credit return"
  ingress_len > 0
==>
var s : stream_t;
begin
  s := ingress[0].stream;
  if ingress[0].kind = CELL then
    if held[s] = 0 then
      error "cell arrived without a credit";
    endif;
    held[s] := held[s] - 1;
    queue[s][queued[s]] := ingress[0].seq;
    queued[s] := queued[s] + 1;
    if !faulted[s] & alloc(s) < CAP & pool > 0 then
      pool := pool - 1;
      owe[s] := owe[s] + 1;
    endif;
  else
    if held[s] = 0 | alloc(s) <= RESERVE then
      error "credit return refused although the sender kept the return rule";
    endif;
    held[s] := held[s] - 1;
    pool := pool + 1;
  endif;
  for i : 0..ING_DEPTH-2 do
    if i + 1 < ingress_len then
      ingress[i] := ingress[i+1];
    else
      undefine ingress[i];
    endif;
  endfor;
  undefine ingress[ING_DEPTH-1];
  ingress_len := ingress_len - 1;
end;

-- The advertisement may only start once the sender is out of reset.
rule "slice starts the advertisement"
  !advertising & !sender_reset
==>
begin
  advertising := true;
end;

ruleset s : stream_t do
  rule "slice sends an owed credit"
    advertising & owe[s] > 0 & credit_len < CRD_DEPTH
  ==>
  begin
    owe[s] := owe[s] - 1;
    held[s] := held[s] + 1;
    credit_fifo[credit_len] := s;
    credit_len := credit_len + 1;
  end;

  rule "slice dequeues a cell"
    !faulted[s] & flush_left[s] = 0 & queued[s] > 0 & egress_len < EGR_DEPTH
  ==>
  begin
    egress[egress_len].stream := s;
    egress[egress_len].seq := queue[s][0];
    egress_len := egress_len + 1;
    pop_queue(s);
    depart(s);
  end;

  rule "slice drops a flushed cell"
    flush_left[s] > 0
  ==>
  begin
    pop_queue(s);
    flush_left[s] := flush_left[s] - 1;
    depart(s);
  end;
endruleset;

rule "slice applies an event"
  event_valid
==>
var s : stream_t;
begin
  s := event_stream;
  switch event_kind
    case FAULT:
      if !faulted[s] then
        out_since[s] := 0;
      endif;
      faulted[s] := true;
    case RESUME:
      faulted[s] := false;
    case FLUSH:
      flush_left[s] := queued[s];
  endswitch;
  event_valid := false;
  undefine event_stream;
  undefine event_kind;
end;

-- translation unit

ruleset s : stream_t; e : event_t do
  rule "translation unit sends an event"
    !event_valid & events_left > 0
    & !(e = FAULT & faulted[s]) & !(e = RESUME & !faulted[s])
  ==>
  begin
    event_valid := true;
    event_stream := s;
    event_kind := e;
    events_left := events_left - 1;
  end;
endruleset;

-- write engine

rule "write engine takes a cell"
  egress_len > 0
==>
var s : stream_t;
begin
  s := egress[0].stream;
  if !isundefined(last_out[s]) then
    if egress[0].seq <= last_out[s] then
      error "write engine saw a stream's cells out of order or twice";
    endif;
  endif;
  last_out[s] := egress[0].seq;
  if faulted[s] then
    out_since[s] := out_since[s] + 1;
  endif;
  for i : 0..EGR_DEPTH-2 do
    if i + 1 < egress_len then
      egress[i] := egress[i+1];
    else
      undefine egress[i];
    endif;
  endfor;
  undefine egress[EGR_DEPTH-1];
  egress_len := egress_len - 1;
end;

-- reset of the clk domain, which the sender shares

rule "rst_n"
  resets_left > 0
==>
begin
  clear_all();
  resets_left := resets_left - 1;
end;

-- A finished run has only faulted streams left with work.
function finished() : boolean;
begin
  return forall s : stream_t do
           faulted[s] | (waiting[s] = 0 & queued[s] = 0)
         endforall
         & ingress_len = 0 & egress_len = 0;
end;

rule "nothing left to do"
  finished()
==>
begin
end;

-- checks

invariant "cells and credits are conserved"
  pool + total_alloc() = CELLS;

invariant "no stream goes above its cap"
  forall s : stream_t do alloc(s) <= CAP endforall;

invariant "no stream goes below its reserve"
  forall s : stream_t do alloc(s) >= RESERVE endforall;

invariant "sender and slice agree on credits held"
  forall s : stream_t do
    sender_reset | held[s] = credits[s] + credits_in_flight(s)
  endforall;

invariant "no more cells leave after a FAULT than the egress path holds"
  forall s : stream_t do out_since[s] <= EGR_DEPTH endforall;

liveness "every cell of an unfaulted stream is eventually sent and delivered"
  finished();
