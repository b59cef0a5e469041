-- Slice read-modify-write pipeline, cycle by cycle

const
  PATHS : 2;
  WINDOW : 4;
  PSNS : 16;
  HALF : 8;
  NOWHERE : PSNS;
  REORDER : 1;
  OLDEST : 7;

  -- make FAULT=NAME drops one bypass, or takes a literal reading of the text
  NONE : 0;
  NO_LAST_WRITE_READ : 1;
  NO_LAST_WRITE_UPDATE : 2;
  NO_TWO_AHEAD : 3;
  NO_DROP : 4;
  DROP_TRIMMED : 5;
  NO_EXCLUSION : 6;
  SPEC_CURSOR : 7;
  SPEC_OPEN : 8;
  FAULT : NONE;

  -- The model runs in two parts. The first takes every stage with the words
  -- reduced to versions. The second feeds events straight into the update
  -- stage, since the stages before it never stall, and follows the bitmap,
  -- floor, limit and cursor of flow 0 through the scanner.
  SCANNER : false;

  -- Events of flow 0 in the second part, as offsets from floor: the PSN of
  -- a transmit request (0 to 3), of an open (-2, 0 or 2), and psn (-1 to 3),
  -- cum_psn (0 or 1) and trimmed of an acknowledgment
  TX_CHOICES : WINDOW;
  OPEN_CHOICES : 3;
  ACK_PSNS : WINDOW + 1;
  ACK_CUMS : 2;
  ACK_CHOICES : ACK_PSNS * ACK_CUMS * 2;

  -- issue 0 is a bubble, then flow 0 and flow 1 with each kind
  ISSUES : 7;

type
  -- flow 0 keeps its bitmap, floor, limit and cursor, flow 1 only its word
  flow_t : 0..1;
  kind_t : enum { TXREQ, OPEN, ACK };
  age_t : 0..OLDEST;
  path_t : 0..PATHS-1;
  psn_t : 0..PSNS-1;
  spot_t : 0..NOWHERE;
  offset_t : 0..WINDOW-1;
  distance_t : -4 * PSNS..4 * PSNS;
  bitmap_t : array[offset_t] of boolean;
  action_t : enum { SCAN, TRIMMED, STALE, OPENED };

  -- An age counts the updates of the flow since the word was written, so
  -- an event must see age 0, the state that a sequential model holds.
  slot_t : record
    flow : flow_t;
    kind : kind_t;
    data_age : age_t;
    collision : boolean;
    register_age : age_t;
    age : age_t;
    path : path_t;
  end;

  -- flow 0 acknowledgment or open, from update to scan stage 2
  scan_t : record
    action : action_t;
    floor : psn_t;
    start : psn_t;
    first : spot_t;
    second : spot_t;
    psn : psn_t;
    expect_hole : spot_t;
    expect_cursor : psn_t;
  end;

  -- registered result of scan stage 2
  output_t : record
    flow : flow_t;
    wrote : boolean;
    cursor : psn_t;
    hole : spot_t;
    trimmed : spot_t;
  end;

var
  -- pipeline
  read : slot_t;
  select1 : slot_t;
  select2 : slot_t;
  update : slot_t;
  write_back : slot_t;
  scan2 : slot_t;
  write_scan : scan_t;
  scan2_scan : scan_t;
  output : output_t;
  pointer : path_t;

  -- tables
  macro : array[flow_t] of age_t;
  registers : array[flow_t] of age_t;
  last_write : slot_t;
  cursor : psn_t;

  -- sequential model of flow 0
  floor : psn_t;
  limit : psn_t;
  bitmap : bitmap_t;
  expected_cursor : psn_t;


-- Positions

function ahead(x : psn_t; base : psn_t) : distance_t;
var
  d : distance_t;
begin
  d := (x + PSNS - base) % PSNS;
  if d >= HALF then
    d := d - PSNS;
  end;
  return d;
end;

function wrap(x : distance_t) : psn_t;
begin
  return (x + 4 * PSNS) % PSNS;
end;

function later(a : psn_t; b : psn_t; base : psn_t) : psn_t;
begin
  if ahead(b, base) > ahead(a, base) then
    return b;
  end;
  return a;
end;

function moved(x : spot_t; shift : psn_t) : spot_t;
begin
  if x = NOWHERE then
    return NOWHERE;
  end;
  return wrap(x - shift);
end;

function older(age : age_t) : age_t;
begin
  if age = OLDEST then
    return OLDEST;
  end;
  return age + 1;
end;

function holds(s : slot_t; f : flow_t) : boolean;
begin
  return !isundefined(s.flow) & s.flow = f;
end;

function holds_output(f : flow_t) : boolean;
begin
  return !isundefined(output.flow) & output.flow = f;
end;

function choices(issue : 0..ISSUES-1) : 0..ACK_CHOICES;
begin
  if !SCANNER then
    return 1;
  end;
  switch issue
  case 1:
    return TX_CHOICES;
  case 2:
    return OPEN_CHOICES;
  case 3:
    return ACK_CHOICES;
  case 0, 4:
    return 1;
  end;
  return 0;
end;


-- Sequential rules of flow 0

procedure transmit(p : psn_t);
begin
  if ahead(p, floor) >= 0 then
    bitmap[p % WINDOW] := false;
  end;
end;

procedure open(p : psn_t);
begin
  floor := p;
  limit := p;
  for k : offset_t do
    bitmap[k] := true;
  end;
  bitmap[p % WINDOW] := false;
end;

function acknowledge(p : psn_t; c : psn_t; trimmed : boolean) : action_t;
begin
  floor := later(floor, c, floor);
  if ahead(p, floor) < 0 then
    limit := later(limit, floor, floor);
    return STALE;
  end;
  if !trimmed then
    bitmap[p % WINDOW] := true;
  end;
  limit := later(later(limit, wrap(p - REORDER), floor), floor, floor);
  if trimmed then
    return TRIMMED;
  end;
  return SCAN;
end;

-- First hole at or after start, below limit and within the bitmap
function hole_from(start : psn_t) : spot_t;
var
  x : psn_t;
begin
  x := start;
  while ahead(x, floor) < ahead(limit, floor) & ahead(x, floor) < WINDOW do
    if !bitmap[x % WINDOW] then
      return x;
    end;
    x := wrap(x + 1);
  end;
  return NOWHERE;
end;


-- Versions

procedure age_flow(f : flow_t);
begin
  macro[f] := older(macro[f]);
  registers[f] := older(registers[f]);
  if holds(read, f) then
    read.data_age := older(read.data_age);
    read.register_age := older(read.register_age);
  end;
  if holds(select1, f) then
    select1.age := older(select1.age);
  end;
  if holds(select2, f) then
    select2.age := older(select2.age);
  end;
  if holds(write_back, f) then
    write_back.age := older(write_back.age);
  end;
  if holds(last_write, f) then
    last_write.age := older(last_write.age);
  end;
end;

-- Rebase

procedure move(var scan : scan_t; shift : psn_t);
begin
  scan.floor := wrap(scan.floor - shift);
  scan.start := wrap(scan.start - shift);
  scan.first := moved(scan.first, shift);
  scan.second := moved(scan.second, shift);
  scan.psn := wrap(scan.psn - shift);
  scan.expect_hole := moved(scan.expect_hole, shift);
  scan.expect_cursor := wrap(scan.expect_cursor - shift);
end;

-- Rebase every position of flow 0 on floor, which folds the rotations of
-- a state into one
procedure rebase();
var
  shift : psn_t;
  rotated : bitmap_t;
begin
  shift := floor;

  for k : offset_t do
    rotated[k] := bitmap[(k + shift) % WINDOW];
  end;
  bitmap := rotated;
  floor := wrap(floor - shift);
  limit := wrap(limit - shift);
  expected_cursor := wrap(expected_cursor - shift);
  cursor := wrap(cursor - shift);

  if !isundefined(write_scan.action) then
    move(write_scan, shift);
  end;
  if !isundefined(scan2_scan.action) then
    move(scan2_scan, shift);
  end;

  if holds_output(0) & output.wrote then
    output.cursor := wrap(output.cursor - shift);
    output.hole := moved(output.hole, shift);
    output.trimmed := moved(output.trimmed, shift);
  end;
end;


-- One clock cycle. In the second part the arriving event is in the update
-- stage at once, and the ruleset also picks its PSNs.
ruleset issue : 0..ISSUES-1; choice : 0..ACK_CHOICES-1 do
  rule "clock"
    choice < choices(issue)
  ==>
  var
    arriving : slot_t;
    current : slot_t;
    scan : scan_t;
    next_output : output_t;
    next_write_scan : scan_t;
    next_select1 : slot_t;
    hole : spot_t;
    value : psn_t;
    effective : psn_t;
    start : psn_t;
    age : age_t;
    register_age : age_t;
    excluded : array[path_t] of boolean;
    missing : array[path_t] of boolean;
    left : 0..2;
    chosen : path_t;
    found : boolean;
    d_psn : distance_t;
    d_cum : distance_t;
  begin
    -- Issue: the macro takes the read address on the edge that the
    -- write-back register writes
    undefine arriving;
    if issue > 0 then
      arriving.flow := (issue - 1) / 3;
      switch (issue - 1) % 3
      case 0:
        arriving.kind := TXREQ;
      case 1:
        arriving.kind := OPEN;
      case 2:
        arriving.kind := ACK;
      end;
      arriving.age := 0;
      if !SCANNER then
        arriving.data_age := macro[arriving.flow];
        arriving.register_age := registers[arriving.flow];
        arriving.collision := holds(write_back, arriving.flow);
      end;
    end;
    if SCANNER then
      current := arriving;
    else
      current := update;
    end;

    -- Scan stage 2
    undefine next_output;
    if !isundefined(scan2.flow) then
      next_output.flow := scan2.flow;
      next_output.wrote := false;
      next_output.hole := NOWHERE;
      next_output.trimmed := NOWHERE;
    end;
    if holds(scan2, 0) & !isundefined(scan2_scan.action) then
      scan := scan2_scan;
      hole := NOWHERE;
      switch scan.action
      case OPENED:
        value := scan.floor;
      case SCAN:
        hole := scan.first;
        if hole != NOWHERE & holds_output(0) then
          if FAULT != NO_DROP & output.hole = hole then
            hole := scan.second;
          elsif FAULT = DROP_TRIMMED & output.trimmed = hole then
            hole := scan.second;
          end;
        end;
        if hole != NOWHERE then
          value := wrap(hole + 1);
        else
          value := scan.start;
        end;
      case TRIMMED:
        next_output.trimmed := scan.psn;
        value := scan.start;
      case STALE:
        value := scan.start;
      end;

      -- An event that requests no hole still writes the cursor, so it takes
      -- the later of its own and that of the acknowledgment one ahead, which
      -- it could not see in stage 1. Otherwise the cursor would move back.
      if scan.action != OPENED & hole = NOWHERE & FAULT != SPEC_CURSOR then
        if holds_output(0) & output.wrote then
          value := later(value, output.cursor, scan.floor);
        end;
      end;

      assert hole = scan.expect_hole "retransmit request differs from the sequential model";
      assert value = scan.expect_cursor "cursor differs from the sequential model";
      next_output.wrote := true;
      next_output.cursor := value;
      next_output.hole := hole;
    end;

    -- Update, with its bypass from the write-back register and the last write
    if !isundefined(current.flow) then
      age := current.age;
      if holds(write_back, current.flow) then
        age := write_back.age;
      elsif holds(last_write, current.flow) & FAULT != NO_LAST_WRITE_UPDATE then
        age := last_write.age;
      end;
      assert age = 0 "update stage sees an old word";
      age_flow(current.flow);
    end;

    -- Flow 0 in the sequential model, and its scan stage 1. Stage 1 only
    -- needs what is known here: the cursor read now, the result of the
    -- event two ahead, now leaving scan stage 2, and the event one ahead.
    undefine next_write_scan;
    if SCANNER & holds(current, 0) then
      switch current.kind
      case TXREQ:
        transmit(wrap(floor + choice));
      case OPEN:
        open(wrap(floor + 2 * choice - 2));
        expected_cursor := floor;
        next_write_scan.action := OPENED;
        next_write_scan.psn := floor;
        next_write_scan.start := floor;
        next_write_scan.first := NOWHERE;
        next_write_scan.second := NOWHERE;
        next_write_scan.expect_hole := NOWHERE;
      case ACK:
        d_psn := choice % ACK_PSNS - 1;
        d_cum := (choice / ACK_PSNS) % ACK_CUMS;
        next_write_scan.psn := wrap(floor + d_psn);
        next_write_scan.action := acknowledge(wrap(floor + d_psn), wrap(floor + d_cum), choice >= ACK_PSNS * ACK_CUMS);

        -- cursor in effect: the open one ahead, else the event two ahead
        effective := cursor;
        if FAULT != NO_TWO_AHEAD & !isundefined(next_output.flow) then
          if next_output.flow = 0 & next_output.wrote then
            effective := next_output.cursor;
          end;
        end;
        if FAULT != SPEC_OPEN & holds(write_back, 0) & write_back.kind = OPEN then
          effective := write_scan.floor;
        end;
        start := later(floor, effective, floor);
        next_write_scan.start := start;
        next_write_scan.first := NOWHERE;
        next_write_scan.second := NOWHERE;
        if next_write_scan.action = SCAN then
          next_write_scan.first := hole_from(start);
          if next_write_scan.first != NOWHERE then
            next_write_scan.second := hole_from(wrap(next_write_scan.first + 1));
          end;
        end;

        -- sequential scan
        start := later(floor, expected_cursor, floor);
        next_write_scan.expect_hole := NOWHERE;
        expected_cursor := start;
        if next_write_scan.action = SCAN then
          next_write_scan.expect_hole := hole_from(start);
          if next_write_scan.expect_hole != NOWHERE then
            expected_cursor := wrap(next_write_scan.expect_hole + 1);
          end;
        end;
      end;
      if current.kind != TXREQ then
        next_write_scan.floor := floor;
        next_write_scan.expect_cursor := expected_cursor;
      end;
    end;

    -- Selection, second stage
    if !isundefined(select2.flow) & select2.kind != ACK then
      for p : path_t do
        excluded[p] := false;
        missing[p] := false;
      end;

      if select2.kind = TXREQ & FAULT != NO_EXCLUSION then
        if holds(update, select2.flow) & update.kind != ACK then
          excluded[update.path] := true;
        end;
        if holds(write_back, select2.flow) & write_back.kind != ACK then
          excluded[write_back.path] := true;
        end;
      end;

      -- the transmit requests that the selection state lacks
      left := select2.age;
      if left > 0 & holds(update, select2.flow) then
        left := left - 1;
        if update.kind != ACK then
          missing[update.path] := true;
        end;
      end;
      if left > 0 & holds(write_back, select2.flow) then
        left := left - 1;
        if write_back.kind != ACK then
          missing[write_back.path] := true;
        end;
      end;
      assert left = 0 "selection state lacks more than the two events ahead";
      if select2.kind = TXREQ then
        assert forall p : path_t do excluded[p] = missing[p] end "exclusions differ from the events that selection cannot see";
      end;

      found := false;
      for step : 0..PATHS-1 do
        if !found & !excluded[(pointer + step) % PATHS] then
          chosen := (pointer + step) % PATHS;
          found := true;
        end;
      end;
      if !found then
        chosen := pointer;
      end;
      select2.path := chosen;
      pointer := (pointer + 1) % PATHS;
    end;

    -- Read register, with its bypass from the update output, the write-back
    -- register and the last write
    undefine next_select1;
    if !isundefined(read.flow) then
      if holds(update, read.flow) then
        age := 0;
        register_age := 0;
      elsif holds(write_back, read.flow) then
        age := write_back.age;
        register_age := write_back.age;
      elsif holds(last_write, read.flow) & FAULT != NO_LAST_WRITE_READ then
        age := last_write.age;
        register_age := last_write.age;
      else
        assert !read.collision "macro data used although it was written on the edge it was read";
        age := read.data_age;
        register_age := read.register_age;
      end;
      assert age = 0 & register_age = 0 "read register misses an update";
      next_select1.flow := read.flow;
      next_select1.kind := read.kind;
      next_select1.age := age;
    end;

    -- Clock edge
    if !isundefined(write_back.flow) then
      macro[write_back.flow] := write_back.age;
      registers[write_back.flow] := write_back.age;
    end;
    if holds(scan2, 0) & !isundefined(scan2_scan.action) then
      cursor := next_output.cursor;
    end;
    output := next_output;
    last_write := write_back;
    scan2 := write_back;
    scan2_scan := write_scan;
    write_back := current;
    if !isundefined(write_back.flow) then
      write_back.age := 0;
    end;
    write_scan := next_write_scan;
    if !SCANNER then
      update := select2;
      select2 := select1;
      select1 := next_select1;
      read := arriving;
    end;

    rebase();
  end;
end;


startstate
begin
  undefine read;
  undefine select1;
  undefine select2;
  undefine update;
  undefine write_back;
  undefine scan2;
  undefine write_scan;
  undefine scan2_scan;
  undefine output;
  undefine last_write;
  pointer := 0;
  for f : flow_t do
    macro[f] := 0;
    registers[f] := 0;
  end;
  cursor := 0;
  floor := 0;
  limit := 0;
  for k : offset_t do
    bitmap[k] := true;
  end;
  expected_cursor := 0;
end;
