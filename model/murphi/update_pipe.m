-- Update pipeline and pending write

-- Run bounds
-- A run is up to eight single-word updates over three words, with idle
-- cycles anywhere at the symbol queue and context readbacks of any word. Only
-- the update phase is stepped, and it starts with nothing pending and nothing
-- held. An update of a two-word array is two ops. The fetch, publish, resets,
-- the cost stream, the word flags, the rate handoff and the engine handshake
-- are left out.
const
  WORDS : 3;
  OPS : 8;
  QUEUE : 3;
  STREAK : 4;

  -- A readback takes the port at most once in ten cycles. ctx_req can't come
  -- back sooner, because ctx_ack has to fall first and mds_regs sees it on
  -- ctrl_clk, at half the rate of clk.
  READBACK_GAP : 10;

  -- Pipeline switches
  -- All of them are true in the RTL. make model turns some of them off and
  -- checks that each such run still returns a stale word.
  PENDING_FIRST : true;
  DRAIN_WAITS_FOR_WRITE : true;
  DRAIN_WAITS_FOR_OPS : true;
  SKIP_NEEDS_HELD : true;
  HELD_BYPASS : true;
  BYPASS_FROM_ADAPT : true;
  FORWARD_PENDING : true;
  FORWARD_REQUEST : true;

type
  address : scalarset(WORDS);
  value : 0..3;
  queue_index : 0..QUEUE-1;

  operation : record
    valid : boolean;
    addr : address;
  end;

  access : record
    valid : boolean;
    we : boolean;
    context : boolean;
    addr : address;
    data : value;
  end;

  word : record
    valid : boolean;
    addr : address;
    data : value;
  end;

-- Registers
-- last_addr, own_capture and the word of a drained pending keep their values
-- as they do in the RTL, because some of the runs with a switch off read them.
var
  -- Symbol queue and head decode, as word addresses
  queue : array [queue_index] of address;
  queued : 0..QUEUE;

  -- next_valid, next_op
  next_op : operation;

  -- last_held, last_addr
  last_held : boolean;
  last_addr : address;

  -- read_valid, read_op
  read_op : operation;

  -- return_valid, return_op
  return_op : operation;

  -- adapt_valid, adapt_op
  adapt_op : operation;

  -- bypass
  bypass : boolean;

  -- req_ce, req_we, req_addr, req_wdata, ram_read_kind
  req : access;

  -- u_work_ram
  ram : array [address] of value;

  -- ram_return, ram_return_kind, ram_return_addr, work_rdata
  rd_out : access;

  -- own_capture
  capture : value;

  -- pending_valid, pending_addr, pending_data
  pending : word;

  -- readback_busy, ctx_ack, ctx_req_q, as cycles to wait
  readback_wait : 0..READBACK_GAP-1;

  -- Checker state
  reference : array [address] of value;
  arrived : 0..OPS;
  streak : 0..STREAK;

function drained() : boolean;
begin
  return queued = 0 & !next_op.valid & !read_op.valid & !return_op.valid &
         !adapt_op.valid & !req.valid & !rd_out.valid & !pending.valid;
end;

startstate
begin
  undefine queue;
  queued := 0;
  undefine next_op;
  next_op.valid := false;
  last_held := false;
  undefine last_addr;
  undefine read_op;
  read_op.valid := false;
  undefine return_op;
  return_op.valid := false;
  undefine adapt_op;
  adapt_op.valid := false;
  undefine bypass;
  undefine req;
  req.valid := false;
  for a : address do
    ram[a] := 0;
    reference[a] := 0;
  endfor;
  undefine rd_out;
  rd_out.valid := false;
  undefine capture;
  undefine pending;
  pending.valid := false;
  readback_wait := 0;
  arrived := 0;
  streak := 0;
end;

-- One rule per clock edge
-- Every register below is computed from its value before the edge. The
-- address of a choice not taken must equal the other address, which keeps
-- rules that fire the same edge from piling up.
ruleset arriving : boolean; arrival : address;
        reading : boolean; readback : address do
  rule "clock edge"
    (arriving & reading | arrival = readback) &
    (!arriving | (arrived < OPS & queued < QUEUE)) &
    (!reading | readback_wait = 0)
  ==>
  var
    forced : boolean;
    readback_issue : boolean;
    skip : boolean;
    own_grant : boolean;
    issue : boolean;
    ops_ahead : boolean;
    drain : boolean;
    forwarded : value;
    adapt_in : value;
    next_rd : access;
  begin

    -- Arbitrate the port
    forced := adapt_op.valid & pending.valid & pending.addr != adapt_op.addr;
    readback_issue := reading & !forced;
    skip := next_op.valid & (last_held | !SKIP_NEEDS_HELD) &
            !isundefined(last_addr) & last_addr = next_op.addr;
    own_grant := next_op.valid & !skip & !forced & !readback_issue;
    issue := skip | own_grant;

    -- Drain on an idle port
    -- The write term and the ops term together make up the RTL's
    -- write_valid and op_in_flight.
    ops_ahead := next_op.valid | read_op.valid | return_op.valid;
    drain := pending.valid & !forced & !readback_issue & !own_grant &
             (!DRAIN_WAITS_FOR_WRITE | !adapt_op.valid) &
             (!DRAIN_WAITS_FOR_OPS | !ops_ahead);

    -- Forward into the capture
    if rd_out.valid then
      if FORWARD_PENDING & PENDING_FIRST & pending.valid &
         pending.addr = rd_out.addr then
        forwarded := pending.data;
      elsif FORWARD_REQUEST & req.valid & req.we & req.addr = rd_out.addr then
        forwarded := req.data;
      elsif FORWARD_PENDING & pending.valid & pending.addr = rd_out.addr then
        forwarded := pending.data;
      else
        forwarded := rd_out.data;
      endif;

      -- Check the readback
      -- It must include every update adapted before this edge.
      if rd_out.context then
        assert forwarded = reference[rd_out.addr]
          "readback returns a stale word";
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
        next_rd.context := req.context;
        next_rd.addr := req.addr;
        next_rd.data := ram[req.addr];
      endif;
    endif;

    -- Adapt the word
    if adapt_op.valid then
      if HELD_BYPASS & bypass then
        adapt_in := pending.data;
      else
        adapt_in := capture;
      endif;
      assert adapt_in = reference[adapt_op.addr] "adapt input is stale";
      reference[adapt_op.addr] := (reference[adapt_op.addr] + 1) % 4;

      -- Count back-to-back updates of one word
      if streak > 0 & pending.addr = adapt_op.addr then
        if streak < STREAK then
          streak := streak + 1;
        endif;
      else
        streak := 1;
      endif;
    else
      streak := 0;
    endif;

    -- Decide the bypass of the op entering adapt
    if !return_op.valid then
      undefine bypass;
    elsif BYPASS_FROM_ADAPT & adapt_op.valid then
      bypass := adapt_op.addr = return_op.addr;
    else
      bypass := pending.valid & pending.addr = return_op.addr;
    endif;

    -- Load req
    if forced | drain then
      req.valid := true;
      req.we := true;
      undefine req.context;
      req.addr := pending.addr;
      req.data := pending.data;
    elsif readback_issue then
      req.valid := true;
      req.we := false;
      req.context := true;
      req.addr := readback;
      undefine req.data;
    elsif own_grant then
      req.valid := true;
      req.we := false;
      req.context := false;
      req.addr := next_op.addr;
      undefine req.data;
    else
      undefine req;
      req.valid := false;
    endif;

    -- Load pending
    if adapt_op.valid then
      pending.valid := true;
      pending.addr := adapt_op.addr;
      pending.data := (adapt_in + 1) % 4;
    elsif drain then
      pending.valid := false;
    endif;

    -- Track the held word
    if drain then
      last_held := false;
    elsif issue then
      last_held := true;
    endif;
    if issue then
      last_addr := next_op.addr;
    endif;

    -- Advance the ops
    adapt_op := return_op;
    return_op := read_op;
    if issue then
      read_op := next_op;
    else
      undefine read_op;
      read_op.valid := false;
    endif;

    -- Load the next op
    if !next_op.valid | issue then
      if queued > 0 then
        next_op.valid := true;
        next_op.addr := queue[0];
        for i : queue_index do
          if i + 1 < queued then
            queue[i] := queue[i + 1];
          endif;
        endfor;
        undefine queue[queued - 1];
        queued := queued - 1;
      else
        undefine next_op;
        next_op.valid := false;
      endif;
    endif;

    -- Accept an op into the symbol queue
    if arriving then
      queue[queued] := arrival;
      queued := queued + 1;
      arrived := arrived + 1;
    endif;

    -- Count down the readback handshake
    if readback_issue then
      readback_wait := READBACK_GAP - 1;
    elsif readback_wait > 0 then
      readback_wait := readback_wait - 1;
    endif;

    if rd_out.valid then
      capture := forwarded;
    endif;
    rd_out := next_rd;
  end;
endruleset;

invariant "RAM differs from the reference after a drain"
  drained() -> forall a : address do ram[a] = reference[a] endforall;

cover "four updates of one word on four edges through the held word"
  streak = STREAK;

liveness "every op is adapted and written"
  arrived = OPS & drained();
