-- Update pipe and epoch tags

const
  INDICES: 2;
  VALUES: 2;
  FIFO_DEPTH: 4;
  -- first scan read into R2 at F+5 (macro read at F+6), next FLIP at F+6
  SCAN_LOAD_AFTER: 5;
  FLIP_AFTER: 6;
  SINCE_MAX: 5;
  RANGE_ERRORS: false;

type
  index: scalarset(INDICES);
  copy: scalarset(2);
  epoch: scalarset(2);
  value: 0..VALUES-1;
  distance: 0..SINCE_MAX;
  kind: enum { IDLE, UPDATE, OUT_OF_RANGE, SCAN };
  scan_command: enum { SCAN_NONE, SCAN_START, SCAN_STOP };

  -- macro word, undefined until written
  word: record
    value: value;
  end;

  stage: record
    valid: boolean;
    scan: boolean;
    in_range: boolean;
    index: index;
    stamp: epoch;
    read_copy: copy;
    write_copy: copy;
    read_valid: boolean;
    data: word;
    result: value;
  end;

  tag: record
    live: copy;
    current: boolean;
    valid: array [copy] of boolean;
  end;

var
  r1, r2, read, r3, r4, r5, r6: stage;
  tags: array [index] of tag;
  current_epoch: epoch;
  memory: array [copy] of array [index] of word;
  scan_active: boolean;
  fifo: 0..FIFO_DEPTH;
  since_flip: distance;
  sequential: array [index] of value;
  snapshot: array [index] of value;

procedure empty(var entry: stage);
begin
  undefine entry;
  entry.valid := false;
end;

function other(selected: copy): copy;
begin
  for c: copy do
    if c != selected then return c; endif;
  endfor;
  error "no other copy";
end;

function next_epoch(selected: epoch): epoch;
begin
  for e: epoch do
    if e != selected then return e; endif;
  endfor;
  error "no other epoch";
end;

function in_flight(): 0..3;
var count: 0..3;
begin
  count := 0;
  if r2.valid & r2.scan then count := count + 1; endif;
  if read.valid & read.scan then count := count + 1; endif;
  if r3.valid & r3.scan then count := count + 1; endif;
  return count;
end;

function out_of_range_in_flight(): boolean;
begin
  return r1.valid & !r1.in_range | r2.valid & !r2.in_range | read.valid & !read.in_range
       | r3.valid & !r3.in_range | r4.valid & !r4.in_range | r5.valid & !r5.in_range
       | r6.valid & !r6.in_range;
end;

function can_scan(): boolean;
begin
  return scan_active & !r1.valid & fifo + in_flight() < FIFO_DEPTH
       & since_flip + 1 >= SCAN_LOAD_AFTER;
end;

function forwards(source: stage; reader: stage): boolean;
begin
  return source.valid & !source.scan & source.in_range
       & source.index = reader.index & source.write_copy = reader.read_copy;
end;

function collides(writer: stage; reader: stage): boolean;
begin
  return writer.valid & !writer.scan & writer.in_range
       & writer.index = reader.index & writer.write_copy = reader.read_copy;
end;

function same_update(entry: stage; slot: index): 0..1;
begin
  if entry.valid & !entry.scan & entry.in_range then
    if entry.index = slot then return 1; endif;
  endif;
  return 0;
end;

-- Sequential result of the update in R5, from the updates sampled after it
function expected(): value;
var later: 0..5;
begin
  if !r5.in_range then return 0; endif;
  later := same_update(r1, r5.index) + same_update(r2, r5.index) + same_update(read, r5.index)
         + same_update(r3, r5.index) + same_update(r4, r5.index);
  return (sequential[r5.index] + VALUES * 5 - later) % VALUES;
end;

-- Advance one clk_core edge
procedure edge(update: kind; slot: index; flip: boolean; command: scan_command; pop: boolean);
var
  old_r1, old_r2, old_read, old_r3, old_r4, old_r5, old_r6: stage;
  old_tags: array [index] of tag;
  old_epoch: epoch;
  base: word;
  place: index;
  frozen: copy;
begin
  old_r1 := r1; old_r2 := r2; old_read := read;
  old_r3 := r3; old_r4 := r4; old_r5 := r5; old_r6 := r6;
  old_tags := tags;
  old_epoch := current_epoch;

  -- Shift R5 into R6 and R4 into R5
  r6 := old_r5;
  r5 := old_r4;

  -- Write the macro from R4
  if old_r4.valid & old_r4.in_range then
    memory[old_r4.write_copy][old_r4.index].value := old_r4.result;
  endif;

  -- Forward and apply the function into R4, scan data into the FIFO
  empty(r4);
  if pop then fifo := fifo - 1; endif;
  if old_r3.valid & old_r3.scan then
    cover "scan read of a non-zero value" old_r3.data.value != 0;
    assert old_r3.data.value = snapshot[old_r3.index] "scan read differs from snapshot";
    assert fifo < FIFO_DEPTH "scan FIFO overflow";
    fifo := fifo + 1;
  elsif old_r3.valid then
    r4 := old_r3;
    undefine r4.data;
    undefine r4.read_copy;
    if !old_r3.in_range then
      r4.result := 0;
    else
      if forwards(old_r4, old_r3) then
        cover "forward from R4 over R5" forwards(old_r5, old_r3);
        base.value := old_r4.result;
      elsif forwards(old_r5, old_r3) then
        cover "forward from R5 over R6" forwards(old_r6, old_r3);
        base.value := old_r5.result;
      elsif forwards(old_r6, old_r3) then
        cover "forward from R6 over a read-during-write" isundefined(old_r3.data.value);
        base.value := old_r6.result;
      else
        base := old_r3.data;
      endif;
      r4.result := (base.value + 1) % VALUES;
    endif;
  endif;

  -- Load R3, zero for an invalid copy
  r3 := old_read;
  if r3.valid & (r3.scan | r3.in_range) & !r3.read_valid then
    r3.data.value := 0;
  endif;
  undefine r3.read_valid;

  -- Read the macro from R2. A read-during-write of the same word is undefined, so any use of it
  -- is an error.
  read := old_r2;
  if read.valid & (read.scan | read.in_range) then
    if collides(old_r4, old_r2) then
      undefine read.data;
    else
      read.data := memory[old_r2.read_copy][old_r2.index];
    endif;
  endif;

  -- Look up the tags into R2
  empty(r2);
  if old_r1.valid then
    r2 := old_r1;
    undefine r2.stamp;
    if old_r1.in_range then
      place := old_r1.index;
      r2.read_copy := old_tags[place].live;
      r2.read_valid := old_tags[place].valid[old_tags[place].live];
      if old_r1.stamp != old_epoch then
        cover "previous-epoch update of a never written index" !old_tags[place].valid[old_tags[place].live];
        assert !old_tags[place].current "previous-epoch update finds the tag set";
        r2.write_copy := old_tags[place].live;
      elsif old_tags[place].current then
        r2.write_copy := old_tags[place].live;
      else
        cover "first update of an epoch at the flip edge" flip;
        r2.write_copy := other(old_tags[place].live);
        tags[place].live := r2.write_copy;
        tags[place].current := true;
      endif;
      tags[place].valid[r2.write_copy] := true;
    endif;
  elsif update = SCAN then
    cover "scan read at the end of the drain" since_flip + 1 = SCAN_LOAD_AFTER;
    cover "scan read of a toggled index" old_tags[slot].current;
    if old_tags[slot].current then
      frozen := other(old_tags[slot].live);
    else
      frozen := old_tags[slot].live;
    endif;
    r2.valid := true;
    r2.scan := true;
    r2.in_range := true;
    r2.index := slot;
    r2.read_copy := frozen;
    r2.read_valid := old_tags[slot].valid[frozen];
  endif;

  -- Sample the request into R1
  empty(r1);
  if update = UPDATE | update = OUT_OF_RANGE then
    r1.valid := true;
    r1.scan := false;
    r1.in_range := update = UPDATE;
    r1.index := slot;
    r1.stamp := old_epoch;
    if r1.in_range then
      sequential[slot] := (sequential[slot] + 1) % VALUES;
    endif;
  endif;

  -- Flip the epoch, clear wins over the lookup's set
  if flip then
    cover "flip at the minimum distance" since_flip + 1 = FLIP_AFTER;
    current_epoch := next_epoch(old_epoch);
    for i: index do
      tags[i].current := false;
    endfor;
    since_flip := 0;
  elsif since_flip < SINCE_MAX then
    since_flip := since_flip + 1;
  endif;

  -- Start or abort the scan
  switch command
  case SCAN_START:
    scan_active := true;
    for i: index do
      snapshot[i] := sequential[i];
    endfor;
  case SCAN_STOP:
    scan_active := false;
    undefine snapshot;
    fifo := 0;
    if r2.valid & r2.scan then empty(r2); endif;
    if read.valid & read.scan then empty(read); endif;
    if r3.valid & r3.scan then empty(r3); endif;
  endswitch;

  -- Check the response in cycle 6
  if r5.valid then
    assert r5.result = expected() "response differs from sequential result";
  endif;
end;

-- Allow the inputs of one edge. A scan starts only with a flip or from reset, because scan reads
-- are optional in every idle slot and a later start reaches no other state.
function allowed(update: kind; flip: boolean; command: scan_command; pop: boolean): boolean;
begin
  return (update = OUT_OF_RANGE -> RANGE_ERRORS & !out_of_range_in_flight())
       & (update = SCAN -> can_scan())
       & (flip -> !scan_active & since_flip + 1 >= FLIP_AFTER)
       & (command = SCAN_START -> !scan_active & flip)
       & (command = SCAN_STOP -> scan_active)
       & (pop -> fifo > 0);
end;

ruleset update: kind; slot: index; flip: boolean; command: scan_command; pop: boolean do
  rule "request"
    update != IDLE & allowed(update, flip, command, pop)
  ==>
    edge(update, slot, flip, command, pop);
  endrule;
endruleset;

ruleset flip: boolean; command: scan_command; pop: boolean do
  rule "idle"
    allowed(IDLE, flip, command, pop)
  ==>
  var
    slot: index;
  begin
    for i: index do slot := i; endfor;
    edge(IDLE, slot, flip, command, pop);
  endrule;
endruleset;

ruleset first: copy; start: epoch; scanning: boolean do
  startstate "after reset"
    empty(r1); empty(r2); empty(read); empty(r3); empty(r4); empty(r5); empty(r6);
    for i: index do
      tags[i].live := first;
      tags[i].current := false;
      for c: copy do
        tags[i].valid[c] := false;
      endfor;
      sequential[i] := 0;
      snapshot[i] := 0;
    endfor;
    if !scanning then undefine snapshot; endif;
    undefine memory;
    current_epoch := start;
    scan_active := scanning;
    fifo := 0;
    since_flip := SINCE_MAX;
  endstartstate;
endruleset;

invariant "scan reads fit the FIFO"
  fifo + in_flight() <= FIFO_DEPTH;

cover "scan stalled by the FIFO"
  scan_active & !r1.valid & since_flip + 1 >= SCAN_LOAD_AFTER & fifo + in_flight() = FIFO_DEPTH;
