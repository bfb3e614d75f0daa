-- Slot ring and row scheduler

-- Run bounds
-- A run is up to four back-to-back tiles of one to five rows. Steps are
-- whole superblocks without set data, so cycle timing, averaging, the
-- snapshot load, the column-0 tag, resets and the width check are left out.
-- make model rewrites the WIDTH line for each width from 1 to 12.
const
  WIDTH : 11;
  TILES : 4;
  MAX_HEIGHT : 5;
  UNITS : 4;
  ROWS : TILES * MAX_HEIGHT;

type
  unit_id : 0..UNITS-1;
  column : 0..WIDTH-1;
  global_row : 0..ROWS-1;
  phase : enum { IDLE, WAITING, RUNNING, ENDED };

  -- Row context unit
  unit_state : record
    step : phase;
    row : global_row;
    first : boolean;
    last : boolean;
    col : column;
  end;

  -- Publish slot
  -- The row and the read count are checker state only. The scheduler sees
  -- the full flag and the column tag, nothing else.
  slot_state : record
    full : boolean;
    col : column;
    row : global_row;
    reads : 0..2;
  end;

var
  units : array [unit_id] of unit_state;
  slots : array [unit_id] of slot_state;

  -- Above context as the row that last wrote each column
  above : array [column] of global_row;

  -- Row hand-out
  next_row : 0..ROWS;
  tile_rows : 0..MAX_HEIGHT-1;
  tiles_left : 0..TILES;

-- Column of the set above
function source(c : column) : column;
begin
  if c + 1 < WIDTH then
    return c + 1;
  endif;
  return WIDTH - 1;
end;

-- Reads of one published set
function expected_reads(c : column) : 1..2;
begin
  if WIDTH >= 2 & c = WIDTH - 1 then
    return 2;
  endif;
  return 1;
end;

function left_of(u : unit_id) : unit_id;
begin
  return (u + UNITS - 1) % UNITS;
end;

-- Columns ended in the current row
function ended(u : unit_id) : 0..WIDTH;
begin
  if units[u].step = ENDED then
    return units[u].col + 1;
  endif;
  return units[u].col;
end;

-- Test whether row g has ended column c
function row_passed(u : unit_id; g : global_row; c : column) : boolean;
begin
  if units[u].step = IDLE then
    return true;
  endif;
  if units[u].row != g then
    return true;
  endif;
  return ended(u) > c;
end;

-- Start rule of the row scheduler
-- A first row waits on the row before it, which is the last row of the
-- previous tile and publishes nothing.
function may_start(u : unit_id) : boolean;
var
  left : unit_id;
  need : column;
begin
  left := left_of(u);
  need := source(units[u].col);
  if !units[u].first then
    return slots[left].full & slots[left].col = need;
  endif;
  if units[u].row = 0 then
    return true;
  endif;
  return row_passed(left, units[u].row - 1, need);
end;

-- Test whether a finished superblock is published
function publishes(u : unit_id) : boolean;
begin
  if units[u].last then
    return false;
  endif;
  return !(units[u].col = 0 & WIDTH >= 2);
end;

-- Move to the next column or drop the row
procedure advance(u : unit_id);
begin
  if units[u].col = WIDTH - 1 then
    undefine units[u];
    units[u].step := IDLE;
  else
    units[u].col := units[u].col + 1;
    units[u].step := WAITING;
  endif;
end;

startstate
begin
  for u : unit_id do
    undefine units[u];
    units[u].step := IDLE;
    undefine slots[u];
    slots[u].full := false;
  endfor;
  undefine above;
  next_row := 0;
  tile_rows := 0;
  tiles_left := TILES;
end;

ruleset u : unit_id do

  -- Hand out rows in turn
  rule "next row of tile"
    units[u].step = IDLE & tile_rows > 0 & next_row % UNITS = u
  ==>
  begin
    units[u].row := next_row;
    units[u].first := false;
    units[u].last := tile_rows = 1;
    units[u].col := 0;
    units[u].step := WAITING;
    tile_rows := tile_rows - 1;
    next_row := next_row + 1;
  end;

  ruleset height : 1..MAX_HEIGHT do
    rule "first row of tile"
      units[u].step = IDLE & tile_rows = 0 & tiles_left > 0 &
      next_row % UNITS = u
    ==>
    begin
      units[u].row := next_row;
      units[u].first := true;
      units[u].last := height = 1;
      units[u].col := 0;
      units[u].step := WAITING;
      tile_rows := height - 1;
      tiles_left := tiles_left - 1;
      next_row := next_row + 1;
    end;
  endruleset;

  rule "start superblock"
    units[u].step = WAITING & may_start(u)
  ==>
  var
    g : global_row;
    c : column;
  begin
    g := units[u].row;
    c := units[u].col;

    -- Read and release the set above
    -- The slot stays full after column W-2, because column W-1 reads the
    -- same set again.
    alias feed : slots[left_of(u)] do
      if !units[u].first then
        assert feed.row = g - 1 "set read from the wrong row";
        feed.reads := feed.reads + 1;
        if c + 2 != WIDTH then
          assert feed.reads = expected_reads(feed.col)
            "set released while a reader still needs it";
          undefine feed;
          feed.full := false;
        endif;
      endif;
    endalias;

    -- Check the above context
    if g > 0 then
      assert !isundefined(above[c]) & above[c] = g - 1
        "above context of own column is not from the row above";
      assert !isundefined(above[source(c)]) & above[source(c)] = g - 1
        "above context of next column is not from the row above";
    endif;

    units[u].step := RUNNING;
  end;

  rule "end superblock"
    units[u].step = RUNNING
  ==>
  var
    g : global_row;
    c : column;
  begin
    g := units[u].row;
    c := units[u].col;
    above[c] := g;

    -- Check row order
    if c = WIDTH - 1 & g > 0 then
      assert row_passed(left_of(u), g - 1, WIDTH - 1)
        "row ended before the row above";
    endif;

    if publishes(u) then
      units[u].step := ENDED;
    else
      advance(u);
    endif;
  end;

  rule "publish"
    units[u].step = ENDED & !slots[u].full
  ==>
  begin
    slots[u].full := true;
    slots[u].col := units[u].col;
    slots[u].row := units[u].row;
    slots[u].reads := 0;
    advance(u);
  end;

endruleset;

-- Hold the finished run
-- This rule loops on the final state, so the checker runs with stuck-state
-- deadlock detection and reports only states with no rule enabled.
rule "run complete"
  tiles_left = 0 & tile_rows = 0 &
  forall u : unit_id do units[u].step = IDLE endforall
==>
begin
end;

invariant "set left in a slot after the run"
  (tiles_left = 0 & tile_rows = 0 &
   forall u : unit_id do units[u].step = IDLE endforall)
  -> forall u : unit_id do !slots[u].full endforall;
