-- Update pipeline and pending write

-- Run bounds
-- A run is up to eight single-word updates over three words, with idle
-- cycles anywhere at the queue input. An update of a two-word array is two
-- ops. Fetch, publish, the cost stream and the engine handshake are left out.
const
  WORDS : 3;
  OPS : 8;
  QUEUE : 3;
  STREAK : 4;

  -- Capture mux order
  -- False gives the commit in req priority over the pending write. That
  -- order returns a stale word, and make model checks that it still does.
  PENDING_FIRST : true;

type
  address : 0..WORDS-1;
  value : 0..3;
  queue_index : 0..QUEUE-1;

  request : record
    valid : boolean;
    we : boolean;
    addr : address;
    data : value;
  end;

  word : record
    valid : boolean;
    addr : address;
    data : value;
  end;

var
  req : request;
  ram : array [address] of value;
  -- RAM output with its read tag
  rd_out : word;
  capture : word;
  pending : word;
  queue : array [queue_index] of address;
  queued : 0..QUEUE;

  -- Checker state
  reference : array [address] of value;
  arrived : 0..OPS;
  streak : 0..STREAK;

function drained() : boolean;
begin
  return queued = 0 & !req.valid & !rd_out.valid & !capture.valid &
         !pending.valid;
end;

startstate
begin
  undefine req;
  req.valid := false;
  for a : address do
    ram[a] := 0;
    reference[a] := 0;
  endfor;
  undefine rd_out;
  rd_out.valid := false;
  undefine capture;
  capture.valid := false;
  undefine pending;
  pending.valid := false;
  undefine queue;
  queued := 0;
  arrived := 0;
  streak := 0;
end;

-- One rule per clock edge
-- Every register below is computed from its value before the edge. The
-- arrival value WORDS means that no op enters the queue at this edge.
ruleset arrival : 0..WORDS; drain : boolean do
  rule "clock edge"
    arrival = WORDS | (arrived < OPS & queued < QUEUE)
  ==>
  var
    next_capture : word;
    next_rd : word;
    input : value;
    commit : boolean;
    issue : boolean;
    idle_drain : boolean;
  begin

    -- Capture the word read at the last edge
    -- The RAM output misses the commit sampled at this edge and the
    -- pending write, so both are forwarded. The pending write goes first,
    -- because an idle drain on a coalescing edge leaves the older copy of
    -- the same word in req.
    undefine next_capture;
    next_capture.valid := false;
    if rd_out.valid then
      next_capture.valid := true;
      next_capture.addr := rd_out.addr;
      if PENDING_FIRST & pending.valid & pending.addr = rd_out.addr then
        next_capture.data := pending.data;
      elsif req.valid & req.we & req.addr = rd_out.addr then
        next_capture.data := req.data;
      elsif pending.valid & pending.addr = rd_out.addr then
        next_capture.data := pending.data;
      else
        next_capture.data := rd_out.data;
      endif;
    endif;

    -- Sample req in the RAM
    undefine next_rd;
    next_rd.valid := false;
    if req.valid then
      if req.we then
        ram[req.addr] := req.data;
      else
        next_rd.valid := true;
        next_rd.addr := req.addr;
        next_rd.data := ram[req.addr];
      endif;
    endif;

    -- Adapt the captured word
    if capture.valid then
      if pending.valid & pending.addr = capture.addr then
        input := pending.data;
      else
        input := capture.data;
      endif;
      assert input = reference[capture.addr] "adapt input is stale";
      reference[capture.addr] := (reference[capture.addr] + 1) % 4;

      -- Count back-to-back updates of one word
      if streak > 0 & pending.valid & pending.addr = capture.addr then
        if streak < STREAK then
          streak := streak + 1;
        endif;
      else
        streak := 1;
      endif;
    else
      streak := 0;
    endif;

    -- Choose the use of req
    -- A read never issues at an edge where req takes a commit. The idle
    -- drain is optional, so that a write can stay pending for any number
    -- of idle cycles, and it may fire while the adapt stage coalesces.
    commit := capture.valid & pending.valid & pending.addr != capture.addr;
    issue := !commit & queued > 0;
    idle_drain := drain & !commit & !issue & pending.valid;

    -- Load req
    if commit | idle_drain then
      req.valid := true;
      req.we := true;
      req.addr := pending.addr;
      req.data := pending.data;
    elsif issue then
      req.valid := true;
      req.we := false;
      req.addr := queue[0];
      undefine req.data;
      for i : queue_index do
        if i + 1 < queued then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      undefine queue[queued - 1];
      queued := queued - 1;
    else
      undefine req;
      req.valid := false;
    endif;

    -- Load the pending write
    if capture.valid then
      pending.valid := true;
      pending.addr := capture.addr;
      pending.data := (input + 1) % 4;
    elsif idle_drain then
      undefine pending;
      pending.valid := false;
    endif;

    -- Accept an op into the queue
    if arrival != WORDS then
      queue[queued] := arrival;
      queued := queued + 1;
      arrived := arrived + 1;
    endif;

    capture := next_capture;
    rd_out := next_rd;
  end;
endruleset;

invariant "RAM differs from the reference after a drain"
  drained() -> forall a : address do ram[a] = reference[a] endforall;

cover "four updates of one word on four edges through the held word"
  streak = STREAK;

liveness "every op is adapted and written"
  arrived = OPS & drained();
