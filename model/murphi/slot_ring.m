-- Slot ring and row scheduler

-- Run bounds
-- A run is up to TILES back-to-back tiles of one to five rows. A tile is 1 to
-- NARROW or exactly WIDTH columns wide, chosen with its height, and make model
-- sets these constants and the hold for each run. Steps are whole superblocks
-- without set data, so cycle timing, averaging, the snapshot load, the
-- column-0 tag, resets and the width check are left out. A reader takes and
-- releases its set at its start, without the time up to its fetch, so a held
-- publish waits only for an empty slot. Above context is read when a
-- superblock starts and written when it ends, and every tile covers the same
-- columns from column 0.
const
  WIDTH : 8;
  NARROW : 1;
  TILES : 4;
  MAX_HEIGHT : 5;
  UNITS : 4;
  ROWS : TILES * MAX_HEIGHT;

  -- Hold of publishes that can run ahead of their reader
  -- True in the RTL. make model turns it off and checks that such a run
  -- publishes into a full slot.
  HOLD_PUBLISH : true;

  -- First row trails every earlier row that still runs
  -- True in the RTL. make model turns it off, so that a first row trails the
  -- row before it alone, and checks that such a run breaks the above context.
  TRAIL_EARLIER_ROWS : true;

type
  unit_id : 0..UNITS-1;
  column : 0..WIDTH-1;
  width_range : 1..WIDTH;
  global_row : 0..ROWS-1;
  tile_id : 0..TILES-1;
  phase : enum { IDLE, WAITING, RUNNING, ENDED };

  -- Row context unit
  -- The tile number is checker state only.
  unit_state : record
    step : phase;
    row : global_row;
    tile : tile_id;
    width : width_range;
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
  tile_width : width_range;
  tiles_left : 0..TILES;

-- Column of the set above
function source(c : column; w : width_range) : column;
begin
  if c + 1 < w then
    return c + 1;
  endif;
  return w - 1;
end;

-- Reads of one published set
function expected_reads(c : column; w : width_range) : 1..2;
begin
  if w >= 2 & c = w - 1 then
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

-- Test whether the row before has ended the column that u needs
-- Take the column from the width of the row before, which differs from the
-- width of u where that row is the previous tile's last row.
function above_passed(u : unit_id) : boolean;
var
  left : unit_id;
begin
  left := left_of(u);
  if units[left].step = IDLE then
    return true;
  endif;
  return row_passed(left, units[u].row - 1,
    source(units[u].col, units[left].width));
end;

-- Test whether every earlier row that still runs has ended the column that
-- a first row on u needs
-- A narrow tile of one or two rows leaves rows of the tile before it on
-- units other than left_of(u).
function earlier_passed(u : unit_id) : boolean;
begin
  for v : unit_id do
    if v != u & units[v].step != IDLE then
      if units[v].row < units[u].row then
        if !row_passed(v, units[v].row,
            source(units[u].col, units[v].width)) then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- Start rule of the row scheduler
-- A later row waits on its slot. A first row waits on the rows of earlier
-- tiles, which publish nothing to it.
function may_start(u : unit_id) : boolean;
var
  left : unit_id;
begin
  left := left_of(u);
  if !units[u].first then
    return slots[left].full &
      slots[left].col = source(units[u].col, units[u].width);
  endif;
  if units[u].row = 0 then
    return true;
  endif;
  if !TRAIL_EARLIER_ROWS then
    return above_passed(u);
  endif;
  return earlier_passed(u);
end;

-- Test whether a finished superblock is published
function publishes(u : unit_id) : boolean;
begin
  if units[u].last then
    return false;
  endif;
  return !(units[u].col = 0 & units[u].width >= 2);
end;

-- Test whether the row below u has started its first superblock
function below_started(u : unit_id) : boolean;
var
  v : unit_id;
begin
  v := (u + 1) % UNITS;
  if units[v].step = IDLE then
    return false;
  endif;
  if units[v].row != units[u].row + 1 then
    return false;
  endif;
  return !(units[v].step = WAITING & units[v].col = 0);
end;

-- Hold a publish of a first row or a one-column row until its slot is empty
-- The hold ends once the row below runs, as in the RTL.
function slot_ready(u : unit_id) : boolean;
begin
  if !HOLD_PUBLISH | !publishes(u) then
    return true;
  endif;
  if !units[u].first & units[u].width != 1 then
    return true;
  endif;
  if below_started(u) then
    return true;
  endif;
  return !slots[u].full;
end;

-- Test whether row v of an earlier tile than u still reads column c
function still_reads(v : unit_id; u : unit_id; c : column) : boolean;
begin
  if units[v].step = IDLE | units[v].tile >= units[u].tile then
    return false;
  endif;
  if units[v].first | c >= units[v].width then
    return false;
  endif;
  return units[v].col < c | (units[v].col = c & units[v].step = WAITING);
end;

-- Move to the next column or drop the row
procedure advance(u : unit_id);
begin
  if units[u].col = units[u].width - 1 then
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
  undefine tile_width;
  tiles_left := TILES;
end;

ruleset u : unit_id do

  -- Hand out rows in turn
  rule "next row of tile"
    units[u].step = IDLE & tile_rows > 0 & next_row % UNITS = u
  ==>
  begin
    units[u].row := next_row;
    units[u].tile := TILES - 1 - tiles_left;
    units[u].width := tile_width;
    units[u].first := false;
    units[u].last := tile_rows = 1;
    units[u].col := 0;
    units[u].step := WAITING;
    tile_rows := tile_rows - 1;
    if tile_rows = 0 then
      undefine tile_width;
    endif;
    next_row := next_row + 1;
  end;

  ruleset height : 1..MAX_HEIGHT; width : width_range do
    rule "first row of tile"
      units[u].step = IDLE & tile_rows = 0 & tiles_left > 0 &
      next_row % UNITS = u & (width <= NARROW | width = WIDTH)
    ==>
    begin
      units[u].row := next_row;
      units[u].tile := TILES - tiles_left;
      units[u].width := width;
      units[u].first := true;
      units[u].last := height = 1;
      units[u].col := 0;
      units[u].step := WAITING;
      tile_rows := height - 1;
      if height > 1 then
        tile_width := width;
      endif;
      tiles_left := tiles_left - 1;
      next_row := next_row + 1;
    end;
  endruleset;

  rule "start superblock"
    units[u].step = WAITING & may_start(u) & slot_ready(u)
  ==>
  var
    g : global_row;
    c : column;
    w : width_range;
  begin
    g := units[u].row;
    c := units[u].col;
    w := units[u].width;

    -- Check row order
    if g > 0 then
      assert above_passed(u)
        "superblock less than two columns behind the row above";
    endif;

    -- Read and release the set above
    -- The slot stays full after column W-2, because column W-1 reads the
    -- same set again.
    alias feed : slots[left_of(u)] do
      if !units[u].first then
        assert feed.row = g - 1 "set read from the wrong row";
        feed.reads := feed.reads + 1;
        if c + 2 != w then
          assert feed.reads = expected_reads(feed.col, w)
            "set released while a reader still needs it";
          undefine feed;
          feed.full := false;
        endif;
      endif;
    endalias;

    -- Check the above context
    -- A tile's first row reads none.
    if !units[u].first then
      assert !isundefined(above[c]) & above[c] = g - 1
        "above context of own column is not from the row above";
      assert !isundefined(above[source(c, w)]) & above[source(c, w)] = g - 1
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

    -- Check the writes across tiles
    assert forall v : unit_id do !still_reads(v, u, c) endforall
      "above context written while an earlier tile still reads it";
    above[c] := g;

    -- Check the row end inside a tile
    if c = units[u].width - 1 & !units[u].first then
      assert row_passed(left_of(u), g - 1, units[u].width - 1)
        "row ended before the row above";
    endif;

    -- Check the column-0 publish
    if publishes(u) & c = 0 then
      assert !slots[u].full "publish of a column-0 set waits for its slot";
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
