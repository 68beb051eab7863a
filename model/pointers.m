-- Receive buffer row pointers across lclk and hclk, one clock edge per rule

-- Sizes: four rows and a wrap bit, three-bit Gray pointers
const
  ROWS: 4;
  BITS: 3;
  VALUES: 8;

-- Setting this to false publishes the commit pointer in one jump instead of
-- stepping one row per lclk cycle, which replays the counterexample.
const
  PUBLISH_STEPS: true;

type
  pointer_t: 0..VALUES-1;
  mask_t: 0..VALUES-1;
  action_t: enum { WAIT, WRITE_WORD, END_PACKET, DROP_PACKET };

  -- A Gray bus and its value before the last edge of its source clock
  bus_t: record
    now: pointer_t;
    before: pointer_t;
  end;

var
  -- lclk side
  write_row: pointer_t;
  write_odd: boolean;
  commit_row: pointer_t;
  publish_row: pointer_t;
  publish_bus: bus_t;
  read_first: pointer_t;
  read_seen: pointer_t;

  -- hclk side
  read_row: pointer_t;
  read_bus: bus_t;
  publish_first: pointer_t;
  publish_seen: pointer_t;

-- Bit arithmetic on pointer values
function bit(value: pointer_t; index: 0..BITS-1): 0..1;
var
  shifted: pointer_t;
begin
  shifted := value;
  for step: 1..BITS-1 do
    if step <= index then
      shifted := shifted / 2;
    end;
  end;
  return shifted % 2;
end;

function gray(value: pointer_t): pointer_t;
var
  result: 0..2*VALUES;
  weight: 1..VALUES;
begin
  result := 0;
  weight := 1;
  for index: 0..BITS-1 do
    if index = BITS-1 then
      result := result + weight * bit(value, index);
    else
      result := result + weight * ((bit(value, index) + bit(value, index + 1)) % 2);
      weight := weight * 2;
    end;
  end;
  return result;
end;

function binary(code: pointer_t): pointer_t;
var
  result: 0..2*VALUES;
  weight: 1..VALUES;
  running: 0..1;
begin
  result := 0;
  running := 0;
  weight := VALUES / 2;
  for step: 0..BITS-1 do
    running := (running + bit(code, BITS-1-step)) % 2;
    result := result + weight * running;
    if step < BITS-1 then
      weight := weight / 2;
    end;
  end;
  return result;
end;

function changed_bits(first: pointer_t; second: pointer_t): 0..BITS;
var
  count: 0..BITS;
begin
  count := 0;
  for index: 0..BITS-1 do
    if bit(first, index) != bit(second, index) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- First synchronizer stage: each bit that changed since the last sample can
-- be captured old or new, as the mask picks. Later samples see the new value.
function capture(bus: bus_t; mask: mask_t): pointer_t;
var
  result: 0..2*VALUES;
  weight: 1..VALUES;
begin
  result := 0;
  weight := 1;
  for index: 0..BITS-1 do
    if bit(mask, index) = 1 then
      result := result + weight * bit(bus.before, index);
    else
      result := result + weight * bit(bus.now, index);
    end;
    if index < BITS-1 then
      weight := weight * 2;
    end;
  end;
  return result;
end;

function distance(later: pointer_t; earlier: pointer_t): pointer_t;
begin
  return (later + VALUES - earlier) % VALUES;
end;

procedure drive(var bus: bus_t; value: pointer_t);
begin
  assert changed_bits(bus.now, value) <= 1 "Gray bus changes more than one bit in one edge";
  bus.before := bus.now;
  bus.now := value;
end;

startstate "after reset"
begin
  write_row := 0;
  write_odd := false;
  commit_row := 0;
  publish_row := 0;
  publish_bus.now := 0;
  publish_bus.before := 0;
  read_first := 0;
  read_seen := 0;
  read_row := 0;
  read_bus.now := 0;
  read_bus.before := 0;
  publish_first := 0;
  publish_seen := 0;
end;

ruleset action: action_t; mask: mask_t do
  rule "lclk edge"
    mask = 0 | changed_bits(read_bus.now, read_bus.before) > 0
  ==>
  var
    next_row: pointer_t;
    next_commit: pointer_t;
    next_publish: pointer_t;
  begin
    -- Writer, against its view of the read pointer
    next_row := write_row;
    next_commit := commit_row;
    switch action
    case WRITE_WORD:
      if !write_odd then
        if distance(write_row, binary(read_seen)) < ROWS then
          assert distance(write_row, read_row) < ROWS "writer overwrites an unread row";
          write_odd := true;
        end;
      else
        next_row := (write_row + 1) % VALUES;
        write_odd := false;
      end;
    case END_PACKET:
      if write_odd then
        next_row := (write_row + 1) % VALUES;
        write_odd := false;
      end;
      next_commit := next_row;
    case DROP_PACKET:
      next_row := commit_row;
      write_odd := false;
    end;

    -- Published pointer steps toward the last commit
    next_publish := publish_row;
    if PUBLISH_STEPS then
      if publish_row != commit_row then
        next_publish := (publish_row + 1) % VALUES;
      end;
    else
      next_publish := commit_row;
    end;
    drive(publish_bus, gray(next_publish));

    -- Read pointer synchronizer
    read_seen := read_first;
    read_first := capture(read_bus, mask);
    read_bus.before := read_bus.now;

    write_row := next_row;
    commit_row := next_commit;
    publish_row := next_publish;
  end;
end;

ruleset reading: boolean; mask: mask_t do
  rule "hclk edge"
    mask = 0 | changed_bits(publish_bus.now, publish_bus.before) > 0
  ==>
  var
    next_read: pointer_t;
  begin
    next_read := read_row;
    if reading & read_row != binary(publish_seen) then
      assert distance(commit_row, read_row) >= 1 & distance(commit_row, read_row) <= ROWS
        "reader reads an uncommitted row";
      next_read := (read_row + 1) % VALUES;
    end;
    drive(read_bus, gray(next_read));

    publish_seen := publish_first;
    publish_first := capture(publish_bus, mask);
    publish_bus.before := publish_bus.now;

    read_row := next_read;
  end;
end;

invariant "open packet stays within the buffer"
  distance(write_row, read_row) <= ROWS;

liveness "reader catches up with every commit"
  read_row = commit_row & publish_row = commit_row;
