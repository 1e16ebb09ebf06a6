-- Laxfield-VOQ slice enqueue and dequeue pipeline, one rule per clock edge

const
  STREAMS     : 2;
  BANK_CELLS  : 2;
  CELLS       : 4;
  READ_DEPTH  : 2;
  EGRESS_SLOTS: 2;

type
  stream_t : 0..STREAMS-1;
  cell_t   : 0..CELLS-1;
  bank_t   : 0..1;
  addr_t   : 0..BANK_CELLS-1;
  count_t  : 0..CELLS;
  owner_t  : enum { FREE, QUEUED, IN_FLIGHT };

  read_entry_t : record
    cell   : cell_t;
    drop   : boolean;
  end;

  egress_entry_t : record
    expect : stream_t;
    loaded : boolean;
  end;

var
  -- queue state flops
  queued     : array [stream_t] of count_t;
  head       : array [stream_t] of cell_t;
  tail       : array [stream_t] of cell_t;
  faulted    : array [stream_t] of boolean;
  flush_left : array [stream_t] of count_t;

  -- macros
  next_ptr : array [cell_t] of cell_t;
  payload  : array [cell_t] of stream_t;

  -- free lists, fresh numbers first after reset
  fresh    : array [bank_t] of 0..BANK_CELLS;
  free     : array [bank_t] of array [0..BANK_CELLS-1] of addr_t;
  free_len : array [bank_t] of 0..BANK_CELLS;

  -- dequeue loop
  word         : cell_t;
  last_valid   : boolean;
  last_stream  : stream_t;
  last_drop    : boolean;
  prior_valid  : boolean;
  prior_stream : stream_t;
  prior_next   : cell_t;

  pick_valid  : boolean;
  pick_stream : stream_t;
  pick_head   : cell_t;

  drr_active : boolean;
  drr_stream : stream_t;
  drr_used   : 0..2;
  drr_head   : cell_t;

  drop_active : boolean;
  drop_stream : stream_t;
  drop_head   : cell_t;
  drop_turn   : boolean;

  -- read queue and egress buffer
  reads      : array [0..READ_DEPTH-1] of read_entry_t;
  reads_len  : 0..READ_DEPTH;
  egress     : array [0..EGRESS_SLOTS-1] of egress_entry_t;
  egress_len : 0..EGRESS_SLOTS;

  -- scoreboard
  owner      : array [cell_t] of owner_t;
  owner_of   : array [cell_t] of stream_t;
  age        : array [cell_t] of 0..CELLS-1;
  drr_waited : 0..1;

function quantum(s : stream_t) : 1..2;
begin
  if s = 0 then return 2; else return 1; endif;
end;

function bank_of(c : cell_t) : bank_t;
begin
  return c / BANK_CELLS;
end;

function free_count(b : bank_t) : 0..BANK_CELLS;
begin
  return BANK_CELLS - fresh[b] + free_len[b];
end;

function cells_free() : count_t;
begin
  return free_count(0) + free_count(1);
end;

function eligible(s : stream_t; flushed_now : boolean) : boolean;
begin
  return queued[s] > 0 & !faulted[s] & flush_left[s] = 0 & !flushed_now;
end;

function owned_by(s : stream_t) : count_t;
var n : count_t;
begin
  n := 0;
  for c : cell_t do
    if owner[c] = QUEUED then
      if owner_of[c] = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

startstate "after reset"
begin
  for s : stream_t do
    queued[s] := 0;
    faulted[s] := false;
    flush_left[s] := 0;
  endfor;
  undefine head;
  undefine tail;
  undefine next_ptr;
  undefine payload;
  for b : bank_t do
    fresh[b] := 0;
    free_len[b] := 0;
  endfor;
  undefine free;
  undefine word;
  last_valid := false;
  undefine last_stream;
  last_drop := false;
  prior_valid := false;
  undefine prior_stream;
  undefine prior_next;
  pick_valid := false;
  pick_stream := 0;
  undefine pick_head;
  drr_active := false;
  undefine drr_stream;
  drr_used := 0;
  undefine drr_head;
  drop_active := false;
  undefine drop_stream;
  undefine drop_head;
  drop_turn := false;
  undefine reads;
  reads_len := 0;
  undefine egress;
  egress_len := 0;
  for c : cell_t do
    owner[c] := FREE;
  endfor;
  undefine owner_of;
  undefine age;
  drr_waited := 0;
end;

-- Inputs of one cycle: a cell for stream enq (STREAMS for none), an event (3 for none) and a grant.
-- Inputs that would change nothing (RESUME of a running stream, a grant with no cell ready) are left out.
ruleset enq : 0..STREAMS; event_stream : stream_t; event : 0..3; grant : boolean do
  rule "clock edge"
    (enq = STREAMS | cells_free() > 0)
    & (event != 0 | !faulted[event_stream])
    & (event != 1 | faulted[event_stream])
    & (event != 2 | queued[event_stream] > 0)
    & !(event = 3 & event_stream != 0)
    & (!grant | egress_len > 0 & egress[0].loaded)
  ==>
  var
    -- this cycle's decisions
    enq_valid, enq_linked : boolean;
    enq_cell : cell_t;
    read_want, read_go, read_drop : boolean;
    read_bank, preferred, write_bank : bank_t;
    read_head : cell_t;
    fault_now, resume_now, flush_now : boolean;
    drr_ok, drr_quota, drr_continue, drr_switch, drr_want, drr_last : boolean;
    drop_want, drop_last, take_drop, take_drr, serve_valid, use_word : boolean;
    serve_stream : stream_t;
    read_cell, held_cell, next_word : cell_t;
    egress_room, queue_space, search, found, drop_found : boolean;
    choice, drop_choice : stream_t;
    choice_head, drop_choice_head : cell_t;
    pick_pending : 0..1;
    new_queued : array [stream_t] of count_t;
    new_head_valid : array [stream_t] of boolean;
    new_head : array [stream_t] of cell_t;
    served_count : 0..1;
    first_unloaded : 0..EGRESS_SLOTS;
    granted : boolean;
    old_word : cell_t;
    old_last_valid : boolean;
  begin
    fault_now  := event = 0;
    resume_now := event = 1;
    flush_now  := event = 2;

    -- read queue head
    read_want := false;
    read_drop := false;
    if reads_len > 0 then
      read_head := reads[0].cell;
      read_drop := reads[0].drop;
      read_want := !read_drop;
      read_bank := bank_of(read_head);
    endif;

    -- bank choice, the faulted stream rule first
    enq_valid := enq < STREAMS;
    read_go := read_want;
    if enq_valid then
      if faulted[enq] then
        preferred := (free_count(1) > free_count(0)) ? 1 : 0;
      elsif read_want then
        preferred := (free_count(1 - read_bank) > 0) ? 1 - read_bank : read_bank;
      else
        preferred := (free_count(1) > free_count(0)) ? 1 : 0;
      endif;
      write_bank := (free_count(preferred) > 0) ? preferred : 1 - preferred;
      if fresh[write_bank] < BANK_CELLS then
        enq_cell := write_bank * BANK_CELLS + fresh[write_bank];
      else
        enq_cell := write_bank * BANK_CELLS + free[write_bank][0];
      endif;
      if read_want & write_bank = read_bank then
        read_go := false;
      endif;
      assert owner[enq_cell] = FREE "enqueue took a cell that is not free";
      enq_linked := queued[enq] > 0;
    endif;

    -- dequeue loop: DRR lane and drop lane
    egress_room := egress_len < EGRESS_SLOTS;
    queue_space := reads_len < READ_DEPTH;
    drr_ok := drr_active & eligible(drr_stream, false);
    if drr_ok then
      drr_quota := drr_used < quantum(drr_stream);
    else
      drr_quota := false;
    endif;
    drr_continue := drr_ok & (drr_quota | !pick_valid);
    drr_switch := pick_valid & !(drr_ok & drr_quota);
    drr_want := (drr_continue | drr_switch) & egress_room;
    drr_last := last_valid & !last_drop;
    drop_want := drop_active & flush_left[drop_stream] > 0;
    drop_last := last_valid & last_drop;
    take_drop := drop_want & (!drr_want | drop_turn);
    take_drr := drr_want & !take_drop;
    serve_valid := (take_drop | take_drr) & queue_space;

    if take_drop then
      serve_stream := drop_stream;
      use_word := drop_last;
    elsif drr_switch then
      serve_stream := pick_stream;
      use_word := false;
    else
      if take_drr then serve_stream := drr_stream; endif;
      use_word := drr_continue & drr_last;
    endif;

    if serve_valid then
      if use_word then
        read_cell := word;
      elsif take_drop then
        read_cell := drop_head;
      elsif drr_switch then
        read_cell := pick_head;
      else
        read_cell := drr_head;
      endif;
      assert owner[read_cell] = QUEUED & owner_of[read_cell] = serve_stream
        "dequeue loop served a cell that its stream does not own";
      assert age[read_cell] = 0 "dequeue loop served a stream's cells out of order";
      -- The macro returns the old word when its entry is written at the same edge.
      if enq_valid & enq_linked & tail[enq] = read_cell then
        next_word := enq_cell;
      elsif !isundefined(next_ptr[read_cell]) then
        next_word := next_ptr[read_cell];
      else
        undefine next_word;
      endif;
    endif;

    -- R5: the DRR lane never waits two cycles running for drops
    if drr_want & queue_space & !take_drr then
      assert drr_waited = 0 "a flush kept the other streams waiting two cycles running";
      drr_waited := 1;
    else
      drr_waited := 0;
    endif;

    -- DRR pick for the next turn, head forwarded from the word or its registered copy
    search := !pick_valid | (serve_valid & take_drr & drr_switch);
    found := false;
    if search then
      for step : 1..STREAMS do
        if !found then
          choice := (pick_stream + step) % STREAMS;
          if eligible(choice, flush_now & event_stream = choice)
             & !(pick_valid & pick_stream = choice)
             & !(!pick_valid & drr_active & drr_stream = choice) then
            found := true;
          endif;
        endif;
      endfor;
      if found then
        if last_valid & last_stream = choice then
          choice_head := word;
        elsif prior_valid & prior_stream = choice then
          choice_head := prior_next;
        else
          choice_head := head[choice];
        endif;
      endif;
    endif;

    -- next flushing stream for the drop lane
    drop_found := false;
    if !drop_want then
      for s : stream_t do
        if !drop_found & flush_left[s] > 0 & !(pick_valid & pick_stream = s) then
          drop_found := true;
          drop_choice := s;
        endif;
      endfor;
      if drop_found then
        if last_valid & last_stream = drop_choice then
          drop_choice_head := word;
        elsif prior_valid & prior_stream = drop_choice then
          drop_choice_head := prior_next;
        else
          drop_choice_head := head[drop_choice];
        endif;
      endif;
    endif;

    -- queue state
    for s : stream_t do
      new_queued[s] := queued[s];
      new_head_valid[s] := false;
      undefine new_head[s];
    endfor;
    if serve_valid then
      new_queued[serve_stream] := new_queued[serve_stream] - 1;
    endif;
    if enq_valid then
      new_queued[enq] := new_queued[enq] + 1;
      if queued[enq] = 0 then
        new_head_valid[enq] := true;
        new_head[enq] := enq_cell;
      endif;
    endif;
    if prior_valid & !new_head_valid[prior_stream] then
      new_head_valid[prior_stream] := true;
      new_head[prior_stream] := prior_next;
    endif;

    -- flush count: the cell served now and the cell in the pick leave normally
    if flush_now then
      served_count := (serve_valid & serve_stream = event_stream) ? 1 : 0;
      pick_pending := (pick_valid & pick_stream = event_stream & !(serve_valid & take_drr & drr_switch)) ? 1 : 0;
    endif;
    if serve_valid & take_drop & !(flush_now & event_stream = serve_stream) then
      flush_left[serve_stream] := flush_left[serve_stream] - 1;
    endif;
    if flush_now then
      flush_left[event_stream] := queued[event_stream] - served_count - pick_pending;
    endif;
    if fault_now then
      faulted[event_stream] := true;
    elsif resume_now then
      faulted[event_stream] := false;
    endif;

    -- payload read and departure at the read queue head
    if reads_len > 0 & (read_drop | read_go) then
      if read_go then
        first_unloaded := EGRESS_SLOTS;
        for i : 0..EGRESS_SLOTS-1 do
          if first_unloaded = EGRESS_SLOTS & i < egress_len then
            if !egress[i].loaded then first_unloaded := i; endif;
          endif;
        endfor;
        assert first_unloaded < EGRESS_SLOTS "payload read without a reserved egress slot";
        assert payload[read_head] = egress[first_unloaded].expect "egress buffer got the wrong payload";
        egress[first_unloaded].loaded := true;
      endif;
      assert owner[read_head] = IN_FLIGHT "a cell was freed twice";
      owner[read_head] := FREE;
      undefine owner_of[read_head];
      undefine payload[read_head];
      undefine next_ptr[read_head];
      free[bank_of(read_head)][free_len[bank_of(read_head)]] := read_head % BANK_CELLS;
      free_len[bank_of(read_head)] := free_len[bank_of(read_head)] + 1;
      for i : 0..READ_DEPTH-2 do
        if i + 1 < reads_len then reads[i] := reads[i+1]; else undefine reads[i]; endif;
      endfor;
      undefine reads[READ_DEPTH-1];
      reads_len := reads_len - 1;
    endif;

    -- grant takes the oldest loaded cell
    granted := false;
    if grant & egress_len > 0 then
      if egress[0].loaded then
        granted := true;
        for i : 0..EGRESS_SLOTS-2 do
          if i + 1 < egress_len then egress[i] := egress[i+1]; else undefine egress[i]; endif;
        endfor;
        undefine egress[EGRESS_SLOTS-1];
        egress_len := egress_len - 1;
      endif;
    endif;

    -- served cell joins the read queue, with an egress slot unless dropped
    if serve_valid then
      reads[reads_len].cell := read_cell;
      reads[reads_len].drop := take_drop;
      reads_len := reads_len + 1;
      owner[read_cell] := IN_FLIGHT;
      undefine age[read_cell];
      for c : cell_t do
        if owner[c] = QUEUED then
          if owner_of[c] = serve_stream then age[c] := age[c] - 1; endif;
        endif;
      endfor;
      if !take_drop then
        egress[egress_len].expect := payload[read_cell];
        egress[egress_len].loaded := false;
        egress_len := egress_len + 1;
      endif;
    endif;

    -- enqueue: payload write, link behind the tail, allocate
    if enq_valid then
      if fresh[write_bank] < BANK_CELLS then
        fresh[write_bank] := fresh[write_bank] + 1;
      else
        for i : 0..BANK_CELLS-2 do
          if i + 1 < free_len[write_bank] then
            free[write_bank][i] := free[write_bank][i+1];
          else
            undefine free[write_bank][i];
          endif;
        endfor;
        undefine free[write_bank][BANK_CELLS-1];
        free_len[write_bank] := free_len[write_bank] - 1;
      endif;
      age[enq_cell] := owned_by(enq);
      owner[enq_cell] := QUEUED;
      owner_of[enq_cell] := enq;
      payload[enq_cell] := enq;
      if enq_linked then
        next_ptr[tail[enq]] := enq_cell;
      endif;
      tail[enq] := enq_cell;
    endif;

    -- loop registers
    old_last_valid := last_valid;
    if last_valid & !isundefined(word) then
      old_word := word;
    else
      undefine old_word;
    endif;
    prior_valid := false;
    if last_valid then
      prior_valid := queued[last_stream] > 0;
    endif;
    if prior_valid then
      prior_stream := last_stream;
      prior_next := old_word;
    else
      undefine prior_stream;
      undefine prior_next;
    endif;
    if serve_valid then
      last_drop := take_drop;
      drop_turn := !take_drop;
      last_stream := serve_stream;
      if isundefined(next_word) then
        undefine word;
      else
        word := next_word;
      endif;
    else
      undefine last_stream;
      undefine word;
      last_drop := false;
    endif;
    last_valid := serve_valid;

    if drr_last then
      if isundefined(old_word) then undefine drr_head; else drr_head := old_word; endif;
    endif;
    if serve_valid & take_drr then
      drr_active := true;
      if drr_switch | !drr_quota then
        drr_used := 1;
      else
        drr_used := drr_used + 1;
      endif;
      drr_stream := serve_stream;
    elsif !drr_ok then
      drr_active := false;
      undefine drr_stream;
      drr_used := 0;
      undefine drr_head;
    endif;

    if !drop_want & drop_found then
      drop_active := true;
      drop_stream := drop_choice;
      drop_head := drop_choice_head;
    elsif !drop_want then
      drop_active := false;
      undefine drop_stream;
      undefine drop_head;
    elsif drop_last then
      if isundefined(old_word) then undefine drop_head; else drop_head := old_word; endif;
    endif;

    if search then
      pick_valid := found;
      if found then
        pick_stream := choice;
        pick_head := choice_head;
      else
        undefine pick_head;
      endif;
    endif;

    -- head flops
    for s : stream_t do
      queued[s] := new_queued[s];
      if new_queued[s] = 0 then
        undefine head[s];
        undefine tail[s];
      elsif new_head_valid[s] then
        head[s] := new_head[s];
      endif;
    endfor;
  end;
endruleset;

-- checks

-- Every cell is in exactly one place: a free list (or the unused fresh numbers), a queue or in flight.
function tables_consistent() : boolean;
var listed : array [cell_t] of 0..2;
var c : cell_t;
var owned : array [stream_t] of count_t;
begin
  for b : bank_t do
    for a : addr_t do
      listed[b * BANK_CELLS + a] := (a >= fresh[b]) ? 1 : 0;
    endfor;
    for i : 0..BANK_CELLS-1 do
      if i < free_len[b] then
        c := b * BANK_CELLS + free[b][i];
        if listed[c] = 2 then return false; endif;
        listed[c] := listed[c] + 1;
      endif;
    endfor;
  endfor;
  for s : stream_t do owned[s] := 0; endfor;
  for c2 : cell_t do
    if listed[c2] > 1 | (listed[c2] = 1) != (owner[c2] = FREE) then return false; endif;
    if owner[c2] = QUEUED then owned[owner_of[c2]] := owned[owner_of[c2]] + 1; endif;
  endfor;
  return forall s : stream_t do owned[s] = queued[s] endforall;
end;

invariant "free lists, queues and cells in flight account for every cell exactly once"
  tables_consistent();

function reads_pending() : 0..READ_DEPTH;
var n : 0..READ_DEPTH;
begin
  n := 0;
  for i : 0..READ_DEPTH-1 do
    if i < reads_len then
      if !reads[i].drop then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function slots_waiting() : 0..EGRESS_SLOTS;
var n : 0..EGRESS_SLOTS;
begin
  n := 0;
  for i : 0..EGRESS_SLOTS-1 do
    if i < egress_len then
      if !egress[i].loaded then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "every payload read waiting has its own egress slot"
  reads_pending() = slots_waiting();

liveness "the slice can always drain"
  reads_len = 0 & egress_len = 0
  & forall s : stream_t do queued[s] = 0 endforall;
