-- slice pipeline from the arbiter to the readout, one rule per core_clk edge

const
  LANES: 2;
  BANKS: 2;
  STEPS: 3;
  NEIGHBORS: 3;

  -- neighbor n of the model is neighbor number n * NEIGHBOR_STRIDE, in bank (n * NEIGHBOR_STRIDE) mod BANKS
  NEIGHBOR_STRIDE: 1;

  -- Transport registers on the completion path and on the read path, each 0 or 1, give the registers T from the
  -- completion register to the read address register and the write delay D = T + 1. The design has 1. The
  -- completion hold stops the delay line, which is safe only while D is at most the grant cycles of two packets
  -- (2 * STEPS here, 16 in the design), so a packet needs three steps at D = 6.
  TRANSPORTS: 1;
  READ_REGISTERS: 3 + 2 * TRANSPORTS;
  WRITE_DELAY: READ_REGISTERS + 1;
  LINE_STAGES: WRITE_DELAY - 1;

  -- packet numbers, modulo
  IDS: 8;

  -- false leaves the tracked bit out, for a run of the control checks alone
  DATA: true;

  -- true lets a gap come between two steps of a packet, as a ring command's stolen lookup does
  GAPS_IN_PACKET: false;

  -- edges from the release register to the earliest acc_done that it allows, 2 in the design
  RELEASE_TO_DONE: 2;

  -- false lets the next packet's last grant leave while acc_done of the previous one is pending
  COMPLETION_HOLD: true;

  -- false returns the word of a read without forcing it to zero where the write map lacks the neighbor
  READ_FORCING: true;

  -- true takes the completion only when the last grant leaves the grant register, later than the rule asks
  -- when the write gate holds the register
  DONE_WHEN_GRANT_LEAVES: false;

  -- false keeps packets back to back, with no idle cycle before a packet's first step
  GAPS_BETWEEN_PACKETS: true;

  -- Every packet takes one find-next slot, the release's. A stall may come in any cycle, so one slot and stalls
  -- give the release every timing that more slots give, and the release is all that the slice sees of emission.
  ONE_SLOT: true;

  -- step and lane of the followed bit, -1 for any
  FOLLOWED_STEP: -1;
  FOLLOWED_LANE: -1;

  NO_REQUEST: NEIGHBORS;
  CONTENTS: (NEIGHBORS + 1) * (NEIGHBORS + 1);

type
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;
  step_t: 0..STEPS - 1;
  neighbor_t: 0..NEIGHBORS - 1;
  request_t: 0..NEIGHBORS;
  stage_t: 0..LINE_STAGES - 1;
  id_t: 0..IDS - 1;
  buffer_t: 0..1;
  lap_t: 0..1;
  content_t: 0..CONTENTS - 1;
  lanes_t: array [lane_t] of boolean;
  neighbor_set_t: array [neighbor_t] of boolean;

  -- a step's requests are chosen at the first edge at which the arbiter acts on it, since nothing depends on
  -- them before
  step_register_t: record
    valid: boolean;
    packet: id_t;
    step: step_t;
    chosen: boolean;
    request: array [lane_t] of request_t;
    remaining: lanes_t;
  end;

  -- the grant register and the delay line registers behind it, their bank writes reduced to whether one of
  -- them writes the tracked word and sets the tracked bit
  write_stage_t: record
    valid: boolean;
    last: boolean;
    taken: boolean;
    packet: id_t;
    writes: boolean;
    tracked: boolean;
    sets: boolean;
  end;

  -- a release in the find-next, read transport or read address register
  release_stage_t: record
    valid: boolean;
    packet: id_t;
  end;

  -- a completion in the completion transport register
  done_stage_t: record
    valid: boolean;
    packet: id_t;
    touched: neighbor_set_t;
  end;

var
  -- steps from the lane select register, in packet order
  source_packet: id_t;
  source_step: step_t;

  -- arbiter and write path. The grant map here already holds the neighbors of the grant register, which is
  -- the map that the completion register takes at the packet's last grant.
  select: step_register_t;
  grant: write_stage_t;
  line: array [stage_t] of write_stage_t;
  grant_map: neighbor_set_t;

  -- completion register
  acc_done: boolean;
  acc_touched: neighbor_set_t;
  done_packet: id_t;
  pending: boolean;

  -- write gate
  open_lap: array [buffer_t] of lap_t;

  -- Top. The completion transport register and the union follow acc_done, then find-next, the read transport
  -- register and the slice's read address register, so the first read samples the register file T + 1 edges
  -- after acc_done. A packet's words cannot change between that edge and the edge after its release, which the
  -- write checks hold. So its reads are checked at the first of them, and emission keeps only its order and
  -- timing: one find-next slot for each neighbor of the union (one for a drop), with the release in the last.
  done_transport: done_stage_t;
  slice_in: array [buffer_t] of boolean;
  slots: array [buffer_t] of 0..NEIGHBORS;
  read_wait: array [buffer_t] of 0..READ_REGISTERS - TRANSPORTS;
  emit_packet: id_t;
  find_next: release_stage_t;
  read_transport: release_stage_t;
  read_address: release_stage_t;

  -- checker
  owner: array [buffer_t] of id_t;
  first_read: array [buffer_t] of boolean;
  next_done: id_t;

  -- One bit of one packet is followed at a time: bit LANES * step + lane of the word {buffer, neighbor}. No
  -- control decision depends on accumulated data and each check concerns one packet, so the runs that follow
  -- every packet and every bit together check every word. Before the packet owns its buffer the word holds the
  -- worst stale content, all ones, so a leak shows as a bit that should be zero.
  tracking: boolean;
  tracked_packet: id_t;
  tracked_neighbor: neighbor_t;
  tracked_lane: lane_t;
  tracked_step: step_t;
  expected: boolean;
  written: boolean;
  word: boolean;
  tracked_read: boolean;

function buffer_of(p: id_t): buffer_t;
begin
  return p % 2;
end;

function lap_of(p: id_t): lap_t;
begin
  return (p / 2) % 2;
end;

function bank_of(n: neighbor_t): bank_t;
begin
  return (n * NEIGHBOR_STRIDE) % BANKS;
end;

function is_empty(set: neighbor_set_t): boolean;
begin
  return forall n: neighbor_t do !set[n] end;
end;

function count(set: neighbor_set_t): 0..NEIGHBORS;
var
  result: 0..NEIGHBORS;
begin
  result := 0;
  for n: neighbor_t do
    if set[n] then
      result := result + 1;
    end;
  end;
  return result;
end;

function request_of(content: content_t; l: lane_t): request_t;
var
  rest: content_t;
begin
  rest := content;
  for i: lane_t do
    if i < l then
      rest := rest / (NEIGHBORS + 1);
    end;
  end;
  return rest % (NEIGHBORS + 1);
end;

-- the step's requests, or the ones that this edge chooses for it
function request(content: content_t; l: lane_t): request_t;
begin
  if select.chosen then
    return select.request[l];
  end;
  return request_of(content, l);
end;

function requesting(content: content_t; l: lane_t): boolean;
begin
  if !select.valid then
    return false;
  end;
  if select.chosen then
    return select.remaining[l] & select.request[l] != NO_REQUEST;
  end;
  return request_of(content, l) != NO_REQUEST;
end;

-- two remaining lanes for different neighbors in one bank
function conflict(content: content_t): boolean;
begin
  return exists i: lane_t do exists j: lane_t do
    i < j & requesting(content, i) & requesting(content, j)
    & request(content, i) != request(content, j)
    & bank_of(request(content, i)) = bank_of(request(content, j))
  end end;
end;

function line_end_waits(): boolean;
var
  p: id_t;
begin
  if !line[LINE_STAGES - 1].valid then
    return false;
  end;
  p := line[LINE_STAGES - 1].packet;
  return lap_of(p) != open_lap[buffer_of(p)];
end;

-- the last grant in the grant register whose map the completion register has not yet taken
function last_grant_waiting(): boolean;
begin
  return grant.valid & grant.last & !grant.taken;
end;

function completion_waits(): boolean;
begin
  return COMPLETION_HOLD & last_grant_waiting() & pending;
end;

function advance(): boolean;
begin
  return !line_end_waits() & !completion_waits();
end;

function retire(content: content_t): boolean;
begin
  return select.valid & !conflict(content) & advance();
end;

function load(content: content_t): boolean;
begin
  return !select.valid | retire(content);
end;

-- a choice of requests counts only where a step waits for them and the arbiter acts
function content_matters(): boolean;
begin
  return select.valid & !select.chosen & advance();
end;

function lap_open(p: id_t; open: array [buffer_t] of lap_t): boolean;
begin
  return open[buffer_of(p)] = lap_of(p);
end;

function is_tracked(p: id_t): boolean;
begin
  return tracking & p = tracked_packet;
end;

function earlier(p: id_t): id_t;
begin
  return (p + IDS - 2) % IDS;
end;

procedure stop_tracking();
begin
  tracking := false;
  undefine tracked_packet;
  undefine tracked_neighbor;
  undefine tracked_lane;
  undefine tracked_step;
  undefine expected;
  undefine written;
  undefine word;
  undefine tracked_read;
end;

-- Packet numbers are kept from 0 to 1 at emission: when emission reaches packet 2, every number goes down by two
-- and both open laps flip, which leaves every comparison as it was.
procedure renumber();
begin
  if emit_packet >= 2 then
    emit_packet := earlier(emit_packet);
    source_packet := earlier(source_packet);
    next_done := earlier(next_done);
    if select.valid then
      select.packet := earlier(select.packet);
    end;
    if grant.valid then
      grant.packet := earlier(grant.packet);
    end;
    for i: stage_t do
      if line[i].valid then
        line[i].packet := earlier(line[i].packet);
      end;
    end;
    if acc_done | pending then
      done_packet := earlier(done_packet);
    end;
    if done_transport.valid then
      done_transport.packet := earlier(done_transport.packet);
    end;
    if find_next.valid then
      find_next.packet := earlier(find_next.packet);
    end;
    if read_transport.valid then
      read_transport.packet := earlier(read_transport.packet);
    end;
    if read_address.valid then
      read_address.packet := earlier(read_address.packet);
    end;
    for b: buffer_t do
      owner[b] := earlier(owner[b]);
      open_lap[b] := 1 - open_lap[b];
    end;
    if tracking then
      tracked_packet := earlier(tracked_packet);
    end;
  end;
end;

-- One rising edge of core_clk. Its choices are the requests of a step at the arbiter, a gap in the steps (before a
-- packet, or inside one where gaps are allowed), the other slices' neighbors when this slice's completion reaches
-- the union (none or all), and whether find-next issues in this cycle (it does not while the replica queue is full
-- or another slice is late).
procedure edge(content: content_t; bubble: boolean; others_all: boolean; issue: boolean);
var
  moving: boolean;
  loading: boolean;
  retiring: boolean;
  release_now: array [buffer_t] of boolean;
  read_now: array [buffer_t] of boolean;
  open_next: array [buffer_t] of lap_t;
  owner_next: array [buffer_t] of id_t;
  first_read_next: array [buffer_t] of boolean;
  open_for_done: array [buffer_t] of lap_t;
  written_next: boolean;
  word_next: boolean;
  grant_next: write_stage_t;
  select_next: step_register_t;
  active: lanes_t;
  leader: lanes_t;
  granted: lanes_t;
  grant_bits: neighbor_set_t;
  union_bits: neighbor_set_t;
  b: buffer_t;
  q: id_t;
  stop: boolean;
begin
  moving := advance();
  loading := load(content);
  retiring := retire(content);
  open_next := open_lap;
  owner_next := owner;
  first_read_next := first_read;
  if tracking then
    written_next := written;
    word_next := word;
  end;
  stop := false;

  -- first read of a packet, T + 1 edges after acc_done
  for buf: buffer_t do
    read_now[buf] := read_wait[buf] = 1;
    if read_now[buf] then
      q := owner[buf];
      first_read_next[buf] := true;
      if is_tracked(q) then
        if tracked_read & ((written | !READ_FORCING) & word) != expected then
          error "read returns a stale bit or misses a bit";
        end;
        stop := true;
      end;
    end;
    if read_wait[buf] > 0 then
      read_wait[buf] := read_wait[buf] - 1;
    end;
  end;

  -- the release in the read address register: the last read samples the buffer at this edge, which clears its
  -- write map and flips its lap
  for buf: buffer_t do
    release_now[buf] := false;
  end;
  if read_address.valid then
    q := read_address.packet;
    b := buffer_of(q);
    if owner[b] != q then
      error "release of a buffer that another packet owns";
    end;
    release_now[b] := true;
    open_next[b] := 1 - open_lap[b];
    owner_next[b] := (q + 2) % IDS;
    first_read_next[b] := false;
    if tracking & !stop & buffer_of(tracked_packet) = b then
      written_next := false;
      word_next := true;
    end;
  end;

  -- the end of the delay line writes its banks, a neighbor's first write in the buffer with the whole mask
  if moving & line[LINE_STAGES - 1].valid then
    q := line[LINE_STAGES - 1].packet;
    b := buffer_of(q);
    if owner[b] != q then
      error "write of the next lap before the buffer's last read plus one edge";
    end;
    if first_read[b] | read_now[b] then
      error "write lands at or after its packet's first read";
    end;
    if is_tracked(q) & line[LINE_STAGES - 1].tracked then
      word_next := (written & word) | line[LINE_STAGES - 1].sets;
      if !release_now[b] then
        written_next := true;
      end;
    end;
  end;

  -- requests of the step at the arbiter, chosen at the first edge at which it acts on them
  if content_matters() then
    select.chosen := true;
    for l: lane_t do
      select.request[l] := request_of(content, l);
      select.remaining[l] := select.request[l] != NO_REQUEST;
    end;
    if is_tracked(select.packet) & select.step = tracked_step
       & select.request[tracked_lane] = tracked_neighbor then
      expected := true;
    end;
  end;

  -- arbiter: in each bank the lowest remaining lane leads and takes every lane bound for its neighbor
  for l: lane_t do
    active[l] := select.valid & select.chosen & requesting(0, l);
  end;
  for l: lane_t do
    leader[l] := active[l]
      & !exists j: lane_t do
          j < l & active[j] & bank_of(select.request[j]) = bank_of(select.request[l])
        end;
  end;
  for l: lane_t do
    granted[l] := leader[l]
      | (active[l] & exists j: lane_t do leader[j] & select.request[j] = select.request[l] end);
  end;
  if retiring & exists l: lane_t do active[l] & !granted[l] end then
    error "step retires with a lane not granted";
  end;

  undefine grant_next;
    grant_next.valid := select.valid;
  grant_next.last := false;
  grant_next.taken := false;
  for m: neighbor_t do
    grant_bits[m] := false;
  end;
  if select.valid & moving then
    q := select.packet;
    grant_next.last := retiring & select.step = STEPS - 1;
    grant_next.packet := q;
    grant_next.writes := exists l: lane_t do leader[l] end;
    grant_next.tracked := is_tracked(q)
      & exists l: lane_t do leader[l] & select.request[l] = tracked_neighbor end;
    grant_next.sets := is_tracked(q) & select.step = tracked_step & granted[tracked_lane]
      & select.request[tracked_lane] = tracked_neighbor;
    for l: lane_t do
      if leader[l] then
        grant_bits[select.request[l]] := true;
      end;
    end;
  end;

  -- remaining-lanes register, with the next step loaded in the edge at which the step retires
  select_next := select;
  if loading then
    undefine select_next;
    select_next.valid := !bubble;
    if select_next.valid then
      if (source_packet + IDS - emit_packet) % IDS >= IDS - 2 then
        error "more packets in flight than the model can number";
      end;
      select_next.packet := source_packet;
      select_next.step := source_step;
      select_next.chosen := false;
      if source_step = STEPS - 1 then
        source_step := 0;
        source_packet := (source_packet + 1) % IDS;
      else
        source_step := source_step + 1;
      end;
    end;
  elsif moving then
    for l: lane_t do
      select_next.remaining[l] := select.remaining[l] & !granted[l];
    end;
  end;

  -- the union takes this slice's completion from the transport register, and the other slices' neighbors with it
  if TRANSPORTS = 0 then
    undefine done_transport;
    done_transport.valid := acc_done;
    if acc_done then
      done_transport.packet := done_packet;
      done_transport.touched := acc_touched;
    end;
  end;
  if done_transport.valid then
    q := done_transport.packet;
    b := buffer_of(q);
    if slice_in[b] then
      error "completion for a buffer whose union is still in use";
    end;
    if owner[b] != q then
      error "completion of a packet that does not own its buffer";
    end;
    for m: neighbor_t do
      union_bits[m] := done_transport.touched[m] | others_all;
    end;
    slice_in[b] := true;
    slots[b] := count(union_bits);
    if slots[b] = 0 | ONE_SLOT then
      slots[b] := 1;
    end;
    read_wait[b] := READ_REGISTERS - TRANSPORTS;
    if is_tracked(q) then
      if expected & !done_transport.touched[tracked_neighbor] then
        error "completion map misses a neighbor of the packet";
      end;
      tracked_read := union_bits[tracked_neighbor];
    end;
  end;

  undefine done_transport;
  done_transport.valid := TRANSPORTS = 1 & acc_done;
  if done_transport.valid then
    done_transport.packet := done_packet;
    done_transport.touched := acc_touched;
  end;

  -- completion register: it takes the grant map from the edge after the last grant, and acc_done leaves once
  -- the packet's lap has been open since the edge before
  if RELEASE_TO_DONE = 2 then
    open_for_done := open_lap;
  else
    open_for_done := open_next;
  end;
  if last_grant_waiting() & !pending & (moving | !DONE_WHEN_GRANT_LEAVES) then
    acc_touched := grant_map;
    for m: neighbor_t do
      grant_map[m] := false;
    end;
    done_packet := grant.packet;
    acc_done := lap_open(done_packet, open_for_done);
    pending := !acc_done;
    grant.taken := true;
  elsif moving & last_grant_waiting() then
    error "last grant leaves while the completion register holds a pending packet";
  elsif pending then
    acc_done := lap_open(done_packet, open_for_done);
    pending := !acc_done;
  else
    acc_done := false;
  end;
  if acc_done then
    if done_packet != next_done then
      error "acc_done out of packet order";
    end;
    next_done := (next_done + 1) % IDS;
  end;
  if !acc_done & !pending then
    undefine acc_touched;
    undefine done_packet;
  end;

  -- emission slots in packet order, the release with the last
  if TRANSPORTS = 1 then
    read_address := read_transport;
    read_transport := find_next;
  else
    read_address := find_next;
  end;
  undefine find_next;
  find_next.valid := false;
  if issue then
    q := emit_packet;
    b := buffer_of(q);
    slots[b] := slots[b] - 1;
    if slots[b] = 0 then
      find_next.valid := true;
      find_next.packet := q;
      slice_in[b] := false;
      undefine slots[b];
      emit_packet := (emit_packet + 1) % IDS;
    end;
  end;

  -- registers
  if moving then
    for m: neighbor_t do
      grant_map[m] := grant_map[m] | grant_bits[m];
    end;
    for i := LINE_STAGES - 1 to 1 by -1 do
      line[i] := line[i - 1];
    end;
    undefine line[0];
    line[0].valid := false;
    if grant.valid & grant.writes then
      line[0] := grant;
      line[0].last := false;
      line[0].taken := false;
    end;
    grant := grant_next;
    if !grant.valid then
      undefine grant;
      grant.valid := false;
    end;
  end;
  select := select_next;
  if !select.valid then
    undefine select;
    select.valid := false;
  end;

  open_lap := open_next;
  owner := owner_next;
  first_read := first_read_next;
  if stop then
    stop_tracking();
  elsif tracking then
    written := written_next;
    word := word_next;
  end;
  renumber();
end;

-- the other slices' neighbors count where a completion reaches the union, with one slot only for the followed bit
function others_allowed(): boolean;
begin
  if TRANSPORTS = 1 then
    return done_transport.valid & (!ONE_SLOT | is_tracked(done_transport.packet));
  end;
  return acc_done & (!ONE_SLOT | is_tracked(done_packet));
end;

function edge_allowed(content: content_t; bubble: boolean; others_all: boolean; issue: boolean): boolean;
begin
  return (!others_all | others_allowed())
    & (slice_in[buffer_of(emit_packet)] | !issue)
    & (!bubble | load(content) & (GAPS_IN_PACKET | GAPS_BETWEEN_PACKETS & source_step = 0));
end;

ruleset content: content_t; bubble: boolean; others_all: boolean; issue: boolean do
  rule "edge, with the requests of the step at the arbiter"
    content_matters() & edge_allowed(content, bubble, others_all, issue)
  ==>
  begin
    edge(content, bubble, others_all, issue);
  end;
end;

ruleset bubble: boolean; others_all: boolean; issue: boolean do
  rule "edge"
    !content_matters() & edge_allowed(0, bubble, others_all, issue)
  ==>
  begin
    edge(0, bubble, others_all, issue);
  end;
end;

-- The checker picks the packet and the bit to follow before the packet's first requests are chosen. Neighbors
-- that share one bank are interchangeable, and then neighbor 0 stands for them all.
ruleset neighbor: neighbor_t; lane: lane_t; step: step_t do
  rule "follow a bit of the packet at the arbiter"
    DATA & !tracking & select.valid & select.step = 0 & !select.chosen
    & (FOLLOWED_STEP < 0 | step = FOLLOWED_STEP) & (FOLLOWED_LANE < 0 | lane = FOLLOWED_LANE)
    & (neighbor = 0 | exists m: neighbor_t do bank_of(m) != bank_of(0) end)
  ==>
  begin
    tracking := true;
    tracked_packet := select.packet;
    tracked_neighbor := neighbor;
    tracked_lane := lane;
    tracked_step := step;
    expected := false;
    written := false;
    word := true;
  end;
end;

startstate
begin
  source_packet := 0;
  source_step := 0;
  undefine select;
  select.valid := false;
  undefine grant;
  grant.valid := false;
  for i: stage_t do
    undefine line[i];
    line[i].valid := false;
  end;
  for n: neighbor_t do
    grant_map[n] := false;
  end;

  acc_done := false;
  undefine acc_touched;
  undefine done_packet;
  pending := false;

  for b: buffer_t do
    open_lap[b] := 0;
    slice_in[b] := false;
    undefine slots[b];
    read_wait[b] := 0;
    owner[b] := b;
    first_read[b] := false;
  end;
  emit_packet := 0;
  undefine done_transport;
  done_transport.valid := false;
  undefine find_next;
  find_next.valid := false;
  undefine read_transport;
  read_transport.valid := false;
  undefine read_address;
  read_address.valid := false;
  next_done := 0;

  stop_tracking();
end;

-- cases that the run must reach, those of the followed bit only where it is followed

cover "a write of the next lap waits at the gate"
  line_end_waits();

cover "a full delay line of one packet's writes waits at the gate, its last grant in the grant register"

  grant.valid & grant.last & grant.writes & line_end_waits()
  & forall i: stage_t do line[i].valid & line[i].packet = grant.packet end;

cover "acc_done leaves at the next edge, two edges after its release arrived"
  pending & lap_open(done_packet, open_lap);

cover "the last grant waits for the previous packet's acc_done"
  completion_waits();

cover "a bank conflict replays"
  select.valid & select.chosen
  & exists i: lane_t do exists j: lane_t do
      select.request[i] != NO_REQUEST & !select.remaining[i] & select.remaining[j]
    end end;

cover "a packet's last write and its first read on adjacent edges"
    advance() & line[LINE_STAGES - 1].valid
  & read_wait[buffer_of(line[LINE_STAGES - 1].packet)] = 2;

cover "acc_done of a packet without bits in this slice"
  acc_done & is_empty(acc_touched);

cover "the release meets a write of the next lap at the end of the delay line"
  read_address.valid & line[LINE_STAGES - 1].valid
  & buffer_of(line[LINE_STAGES - 1].packet) = buffer_of(read_address.packet)
  & line[LINE_STAGES - 1].packet != read_address.packet;

cover "a followed bit is read as set"
  !DATA | tracking & read_wait[buffer_of(tracked_packet)] = 1 & owner[buffer_of(tracked_packet)] = tracked_packet
  & tracked_read & expected;

cover "a followed bit is forced to zero over a stale word"
  !DATA | tracking & read_wait[buffer_of(tracked_packet)] = 1 & owner[buffer_of(tracked_packet)] = tracked_packet
  & tracked_read & !written & word;

cover "a first write replaces a stale word"
  !DATA | tracking & advance() & line[LINE_STAGES - 1].valid
  & line[LINE_STAGES - 1].packet = tracked_packet
  & line[LINE_STAGES - 1].tracked & !line[LINE_STAGES - 1].sets & !written & word;
