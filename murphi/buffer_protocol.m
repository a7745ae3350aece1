-- buffer protocol between bfe_top and the slices

const
  -- Two slices stand for four: the top waits for every slice alike, so a slice that is ahead and one that is
  -- behind are all that the protocol can tell apart.
  SLICES: 2;
  NEIGHBORS: 2;
  HANDLES: 4;
  QUEUE_DEPTH: 2;

  -- packets that have left the issue queue and not yet sent acc_done, the oldest first
  STARTED_DEPTH: 3;

  -- replica queue entries, reads in flight counted
  OUTPUT_DEPTH: 2;

  -- false gives a drop no release, so the next packet in its buffer waits forever
  DROP_RELEASE: true;

  -- false queues a drop straight into the output queue, past replicas whose reads are in flight
  DROP_IN_READ_PIPELINE: true;

  ZERO_WORD: HANDLES;

type
  slice_t: scalarset(SLICES);
  buffer_t: 0..1;
  lap_t: 0..1;
  neighbor_t: 0..NEIGHBORS - 1;
  handle_t: 0..HANDLES - 1;
  count_t: 0..HANDLES;
  choice_t: 0..(1 << NEIGHBORS) - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  output_count_t: 0..OUTPUT_DEPTH;
  neighbor_set_t: array [neighbor_t] of boolean;

  -- a word holds the handle of the packet whose bits it carries, or ZERO_WORD
  word_t: 0..ZERO_WORD;

  issue_t: record
    buffer: buffer_t;
    handle: handle_t;
  end;

  packet_t: record
    buffer: buffer_t;
    handle: handle_t;
    lap: lap_t;
  end;

  read_kind_t: enum { READ, READ_RELEASE, RELEASE };

  read_t: record
    kind: read_kind_t;
    buffer: buffer_t;
    neighbor: neighbor_t;
  end;

  done_t: record
    buffer: buffer_t;
    touched: neighbor_set_t;
    handle: handle_t;
  end;

  transfer_t: record
    handle: handle_t;
    neighbor: neighbor_t;
    last: boolean;
    drop: boolean;
  end;

  slice_state_t: record
    queue: array [0..QUEUE_DEPTH - 1] of issue_t;
    queue_count: queue_count_t;
    started: array [0..STARTED_DEPTH - 1] of packet_t;
    started_count: 0..STARTED_DEPTH;
    gate_lap: array [buffer_t] of lap_t;
    next_lap: array [buffer_t] of lap_t;
    reading: array [buffer_t] of boolean;
    write_map: array [buffer_t] of neighbor_set_t;
    word: array [buffer_t] of array [neighbor_t] of word_t;

    -- links to and from the top, each an ordered pipeline
    read_link: array [0..OUTPUT_DEPTH - 1] of read_t;
    read_count: output_count_t;
    done_link: array [buffer_t] of done_t;
    done_count: 0..2;
    data_link: array [0..OUTPUT_DEPTH - 1] of word_t;
    data_count: output_count_t;
  end;

  entry_t: record
    handle: handle_t;
    buffer: buffer_t;
  end;

var
  slice: array [slice_t] of slice_state_t;

  -- top
  next_handle: handle_t;
  ingress_valid: boolean;
  ingress_handle: handle_t;
  issue_buffer: buffer_t;
  credits: array [slice_t] of queue_count_t;
  touched_union: array [buffer_t] of neighbor_set_t;
  done: array [buffer_t] of array [slice_t] of boolean;
  handle_queue: array [0..HANDLES - 1] of entry_t;
  handle_count: count_t;
  pending: array [0..OUTPUT_DEPTH - 1] of transfer_t;
  pending_count: output_count_t;
  output: array [0..OUTPUT_DEPTH - 1] of transfer_t;
  output_count: output_count_t;

  -- checker
  outstanding: count_t;
  expected: array [handle_t] of array [slice_t] of neighbor_set_t;
  emitted: neighbor_set_t;
  emitted_any: boolean;
  emitted_last: neighbor_t;

function bit(choice: choice_t; n: neighbor_t): boolean;
begin
  return ((choice >> n) & 1) = 1;
end;

function is_empty(set: neighbor_set_t): boolean;
begin
  return forall n: neighbor_t do !set[n] end;
end;

function lowest(set: neighbor_set_t): neighbor_t;
begin
  for n: neighbor_t do
    if set[n] then
      return n;
    end;
  end;
  error "lowest of an empty set";
end;

function expected_union(h: handle_t): neighbor_set_t;
var
  result: neighbor_set_t;
begin
  for n: neighbor_t do
    result[n] := exists s: slice_t do expected[h][s][n] end;
  end;
  return result;
end;

-- the completion for buffer b belongs to the oldest packet in b that is not yet emitted
function owner_of_buffer(b: buffer_t): count_t;
begin
  for i: 0..HANDLES - 1 do
    if i < handle_count then
      if handle_queue[i].buffer = b then
        return handle_queue[i].handle;
      end;
    end;
  end;
  return HANDLES;
end;

procedure send_read(s: slice_t; kind: read_kind_t; b: buffer_t; n: neighbor_t);
var
  i: output_count_t;
begin
  i := slice[s].read_count;
  assert i < OUTPUT_DEPTH "read link overflow";
  undefine slice[s].read_link[i];
  slice[s].read_link[i].kind := kind;
  slice[s].read_link[i].buffer := b;
  if kind != RELEASE then
    slice[s].read_link[i].neighbor := n;
  end;
  slice[s].read_count := i + 1;
end;

procedure push_pending(t: transfer_t);
begin
  assert pending_count < OUTPUT_DEPTH "read pipeline overflow";
  pending[pending_count] := t;
  pending_count := pending_count + 1;
end;

procedure push_output(t: transfer_t);
begin
  assert output_count < OUTPUT_DEPTH "output queue overflow";
  output[output_count] := t;
  output_count := output_count + 1;
end;

-- parser, handles taken in turn

rule "parser offers a packet"
  !ingress_valid & outstanding < HANDLES
==>
begin
  ingress_valid := true;
  ingress_handle := next_handle;
  next_handle := (next_handle + 1) % HANDLES;
  outstanding := outstanding + 1;
end;

-- the issue and credit links are plain delays, so they deliver at once

rule "top issues"
  ingress_valid & forall s: slice_t do credits[s] > 0 end
==>
begin
  for s: slice_t do
    if slice[s].queue_count = QUEUE_DEPTH then
      error "issue into a full queue";
    end;
    slice[s].queue[slice[s].queue_count].buffer := issue_buffer;
    slice[s].queue[slice[s].queue_count].handle := ingress_handle;
    slice[s].queue_count := slice[s].queue_count + 1;
    credits[s] := credits[s] - 1;
  end;
  handle_queue[handle_count].handle := ingress_handle;
  handle_queue[handle_count].buffer := issue_buffer;
  handle_count := handle_count + 1;
  issue_buffer := 1 - issue_buffer;
  ingress_valid := false;
  undefine ingress_handle;
end;

ruleset s: slice_t do

  -- a packet leaves the issue queue, and its credit returns, once its steps have been looked up
  rule "slice starts a packet"
    slice[s].queue_count > 0 & slice[s].started_count < STARTED_DEPTH
  ==>
  var
    b: buffer_t;
    h: handle_t;
    i: 0..STARTED_DEPTH - 1;
  begin
    b := slice[s].queue[0].buffer;
    h := slice[s].queue[0].handle;
    i := slice[s].started_count;
    slice[s].started[i].buffer := b;
    slice[s].started[i].handle := h;
    slice[s].started[i].lap := slice[s].next_lap[b];
    slice[s].next_lap[b] := 1 - slice[s].next_lap[b];
    slice[s].started_count := i + 1;
    if slice[s].queue_count > 1 then
      slice[s].queue[0] := slice[s].queue[1];
    else
      undefine slice[s].queue[0];
    end;
    undefine slice[s].queue[1];
    slice[s].queue_count := slice[s].queue_count - 1;

    if credits[s] = QUEUE_DEPTH then
      error "credit beyond the queue depth";
    end;
    credits[s] := credits[s] + 1;
  end;

  -- Writes pass the gate only in the lap that the buffer's last release opened, and acc_done leaves once they
  -- have landed. The packet's bits and table entries give its grant map, any subset of the neighbors, chosen
  -- here since nothing depends on it before.
  ruleset choice: choice_t do
    rule "slice writes and completes"
      slice[s].started_count > 0
      & slice[s].gate_lap[slice[s].started[0].buffer] = slice[s].started[0].lap
    ==>
    var
      b: buffer_t;
      h: handle_t;
      i: 0..1;
    begin
      b := slice[s].started[0].buffer;
      h := slice[s].started[0].handle;
      for n: neighbor_t do
        expected[h][s][n] := bit(choice, n);
        if bit(choice, n) then
          if slice[s].reading[b] then
            error "buffer written while its previous packet is read";
          end;
          slice[s].word[b][n] := h;
          slice[s].write_map[b][n] := true;
        end;
      end;

      i := slice[s].done_count;
      assert i < 2 "completion link overflow";
      slice[s].done_link[i].buffer := b;
      slice[s].done_link[i].touched := expected[h][s];
      slice[s].done_link[i].handle := h;
      slice[s].done_count := i + 1;

      slice[s].reading[b] := true;
      for j: 0..STARTED_DEPTH - 2 do
        if j + 1 < slice[s].started_count then
          slice[s].started[j] := slice[s].started[j + 1];
        else
          undefine slice[s].started[j];
        end;
      end;
      undefine slice[s].started[STARTED_DEPTH - 1];
      slice[s].started_count := slice[s].started_count - 1;
    end;
  end;

  rule "slice takes read or release"
    slice[s].read_count > 0
  ==>
  var
    message: read_t;
    b: buffer_t;
    n: neighbor_t;
    i: output_count_t;
  begin
    message := slice[s].read_link[0];
    for j: 0..OUTPUT_DEPTH - 2 do
      if j + 1 < slice[s].read_count then
        slice[s].read_link[j] := slice[s].read_link[j + 1];
      else
        undefine slice[s].read_link[j];
      end;
    end;
    undefine slice[s].read_link[OUTPUT_DEPTH - 1];
    slice[s].read_count := slice[s].read_count - 1;

    b := message.buffer;
    if !slice[s].reading[b] then
      error "read or release of a buffer without a completed packet";
    end;

    if message.kind != RELEASE then
      n := message.neighbor;
      i := slice[s].data_count;
      assert i < OUTPUT_DEPTH "read data link overflow";
      if slice[s].write_map[b][n] then
        slice[s].data_link[i] := slice[s].word[b][n];
      else
        slice[s].data_link[i] := ZERO_WORD;
      end;
      slice[s].data_count := i + 1;
    end;

    if message.kind != READ then
      slice[s].reading[b] := false;
      slice[s].gate_lap[b] := 1 - slice[s].gate_lap[b];
      for m: neighbor_t do
        slice[s].write_map[b][m] := false;
      end;
      undefine slice[s].word[b];
    end;
  end;

  rule "top takes completion"
    slice[s].done_count > 0
  ==>
  var
    message: done_t;
  begin
    message := slice[s].done_link[0];
    if slice[s].done_count > 1 then
      slice[s].done_link[0] := slice[s].done_link[1];
    else
      undefine slice[s].done_link[0];
    end;
    undefine slice[s].done_link[1];
    slice[s].done_count := slice[s].done_count - 1;

    if done[message.buffer][s] then
      error "second completion for a buffer before its release";
    end;
    if owner_of_buffer(message.buffer) != message.handle then
      error "completion of a packet that does not own the buffer";
    end;
    done[message.buffer][s] := true;
    for n: neighbor_t do
      touched_union[message.buffer][n] := touched_union[message.buffer][n] | message.touched[n];
    end;
  end;

end;

-- emission: find-next over the union, one read to every slice, release with the last.
-- The read link is a fixed pipeline in the design, so here the top waits for room in it.

rule "top emits"
  handle_count > 0
  & pending_count + output_count < OUTPUT_DEPTH
  & forall s: slice_t do slice[s].read_count < OUTPUT_DEPTH end
  & forall s: slice_t do done[handle_queue[0].buffer][s] end
==>
var
  b: buffer_t;
  n: neighbor_t;
  t: transfer_t;
begin
  b := handle_queue[0].buffer;
  t.handle := handle_queue[0].handle;

  if is_empty(touched_union[b]) then
    t.neighbor := 0;
    t.last := true;
    t.drop := true;
    if DROP_IN_READ_PIPELINE then
      push_pending(t);
    else
      push_output(t);
    end;
    if DROP_RELEASE then
      for s: slice_t do
        send_read(s, RELEASE, b, 0);
      end;
    end;
  else
    n := lowest(touched_union[b]);
    touched_union[b][n] := false;
    t.neighbor := n;
    t.last := is_empty(touched_union[b]);
    t.drop := false;
    for s: slice_t do
      if t.last then
        send_read(s, READ_RELEASE, b, n);
      else
        send_read(s, READ, b, n);
      end;
    end;
    push_pending(t);
  end;

  if t.last then
    for s: slice_t do
      done[b][s] := false;
    end;
    for i: 0..HANDLES - 2 do
      if i + 1 < handle_count then
        handle_queue[i] := handle_queue[i + 1];
      else
        undefine handle_queue[i];
      end;
    end;
    undefine handle_queue[HANDLES - 1];
    handle_count := handle_count - 1;
  end;
end;

-- a drop carries no read, so it waits only for the slots ahead of it
rule "top assembles transfer"
  pending_count > 0
  & (pending[0].drop | forall s: slice_t do slice[s].data_count > 0 end)
==>
var
  t: transfer_t;
  w: word_t;
begin
  t := pending[0];
  for i: 0..OUTPUT_DEPTH - 2 do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    else
      undefine pending[i];
    end;
  end;
  undefine pending[OUTPUT_DEPTH - 1];
  pending_count := pending_count - 1;

  if !t.drop then
    for s: slice_t do
      w := slice[s].data_link[0];
      for i: 0..OUTPUT_DEPTH - 2 do
        if i + 1 < slice[s].data_count then
          slice[s].data_link[i] := slice[s].data_link[i + 1];
        else
          undefine slice[s].data_link[i];
        end;
      end;
      undefine slice[s].data_link[OUTPUT_DEPTH - 1];
      slice[s].data_count := slice[s].data_count - 1;

      if expected[t.handle][s][t.neighbor] then
        if w != t.handle then
          error "replica misses its own bits or reads another packet's";
        end;
      else
        if w != ZERO_WORD then
          error "replica carries bits of a neighbor the slice did not touch";
        end;
      end;
    end;
  end;
  push_output(t);
end;

-- egress, whose ready may stay low for any time

rule "egress takes transfer"
  output_count > 0
==>
var
  t: transfer_t;
  h: handle_t;
begin
  t := output[0];
  for i: 0..OUTPUT_DEPTH - 2 do
    if i + 1 < output_count then
      output[i] := output[i + 1];
    else
      undefine output[i];
    end;
  end;
  undefine output[OUTPUT_DEPTH - 1];
  output_count := output_count - 1;

  if outstanding = 0 then
    error "transfer without an accepted packet";
  end;
  h := (next_handle + HANDLES - outstanding) % HANDLES;
  if t.handle != h then
    error "transfer out of packet order";
  end;

  if t.drop then
    if emitted_any | !is_empty(expected_union(h)) then
      error "drop of a packet with neighbors";
    end;
  else
    if emitted_any & t.neighbor <= emitted_last then
      error "replicas out of neighbor order";
    end;
    emitted[t.neighbor] := true;
    emitted_any := true;
    emitted_last := t.neighbor;
  end;

  if t.last then
    if !t.drop & emitted != expected_union(h) then
      error "replica set differs from the packet's neighbors";
    end;
    outstanding := outstanding - 1;
    undefine expected[h];
    for n: neighbor_t do
      emitted[n] := false;
    end;
    emitted_any := false;
    undefine emitted_last;
  end;
end;

startstate
begin
  for s: slice_t do
    undefine slice[s];
    slice[s].queue_count := 0;
    slice[s].started_count := 0;
    for b: buffer_t do
      slice[s].gate_lap[b] := 0;
      slice[s].next_lap[b] := 0;
      slice[s].reading[b] := false;
      for n: neighbor_t do
        slice[s].write_map[b][n] := false;
      end;
    end;
    slice[s].read_count := 0;
    slice[s].done_count := 0;
    slice[s].data_count := 0;
    credits[s] := QUEUE_DEPTH;
  end;

  next_handle := 0;
  ingress_valid := false;
  undefine ingress_handle;
  issue_buffer := 0;
  for b: buffer_t do
    for n: neighbor_t do
      touched_union[b][n] := false;
    end;
    for s: slice_t do
      done[b][s] := false;
    end;
  end;
  undefine handle_queue;
  handle_count := 0;
  undefine pending;
  pending_count := 0;
  undefine output;
  output_count := 0;

  outstanding := 0;
  undefine expected;
  for n: neighbor_t do
    emitted[n] := false;
  end;
  emitted_any := false;
  undefine emitted_last;
end;

invariant "union register empty while no completion is in"
  forall b: buffer_t do
    (forall s: slice_t do !done[b][s] end) -> is_empty(touched_union[b])
  end;

-- cases that the run must reach

cover "next packet waits at the gate while its buffer is read"
  exists s: slice_t do
    slice[s].started_count > 0
    & slice[s].reading[slice[s].started[0].buffer]
    & slice[s].gate_lap[slice[s].started[0].buffer] != slice[s].started[0].lap
  end;

cover "drop release opens the gate for the next packet"
  exists s: slice_t do
    slice[s].read_count > 0
    & slice[s].read_link[0].kind = RELEASE
    & slice[s].started_count > 0
    & slice[s].started[0].buffer = slice[s].read_link[0].buffer
    & slice[s].gate_lap[slice[s].started[0].buffer] != slice[s].started[0].lap
  end;

cover "drops back to back"
  exists s: slice_t do
    slice[s].read_count = 2
    & slice[s].read_link[0].kind = RELEASE
    & slice[s].read_link[1].kind = RELEASE
  end;

cover "one slice a packet ahead of another"
  exists s: slice_t do
    exists r: slice_t do
      done[0][s] & done[1][s] & !done[0][r] & !done[1][r]
    end
  end;

cover "egress back pressure reaches the parser"
  output_count = OUTPUT_DEPTH
  & ingress_valid
  & exists s: slice_t do credits[s] = 0 end;
