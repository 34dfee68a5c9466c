-- SIZES
-- Two lanes, two banks, two grid rows per parity and shots of four beats. Beam n of the small grid sits in beat
-- n / LANES at byte n % LANES, and beat b drains bank b % BANKS, grid row b / BANKS. Shot ids count modulo 4 so that a
-- dose carries the epoch (bit 1 of its target shot) beside the parity that picks its row.

const
  LANES: 2;
  BANKS: 2;
  GROWS: 2;
  BEATS: 4;
  BEAMS: 8;
  ROWS: 4;
  SHOTS: 4;
  CHOICES: 17;
  LIMIT: 2;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  beat_t: 0..BEATS-1;
  beam_t: 0..BEAMS-1;
  row_t: 0..ROWS-1;
  parity_t: 0..1;
  shot_t: 0..SHOTS-1;
  choice_t: 0..CHOICES-1;
  age_t: 0..LANES;

  kind_t: enum { BEAT, HEADER, PADDING, TRAILER };

  -- ZERO is a byte without dose, DOSE0 and DOSE1 a dose for a shot of epoch 0 or 1
  byte_t: enum { ZERO, DOSE0, DOSE1 };

  slot_t: record
    valid: boolean;
    kind: kind_t;
    beat: beat_t;
    shot: shot_t;
    cut: boolean;                -- last beat of a cut shot, or framing flag of a trailer
  end;

  request_t: record
    valid: boolean;
    spare: beam_t;
    offset: parity_t;
  end;

  write_t: record
    enable: boolean;
    row: row_t;
    mask: array [lane_t] of boolean;
    data: array [lane_t] of byte_t;
  end;

var
  -- SOLVER OUTPUT AND CROSSBAR
  s5: slot_t;
  front_run: boolean;
  skid: slot_t;
  rq: slot_t;
  request: array [lane_t] of request_t;
  drawn: boolean;                -- requests of the beat in the request registers are known
  pointer: array [bank_t] of lane_t;

  -- STAGE 7
  x7: slot_t;
  bank_write: array [bank_t] of write_t;

  -- BANKS
  occupied: array [bank_t] of array [row_t] of boolean;
  ram: array [bank_t] of array [row_t] of array [lane_t] of byte_t;

  -- SLOT SOURCE
  source: slot_t;

  -- CHECKER STATE
  pending: array [parity_t] of array [beam_t] of byte_t;
  pending_count: 0..2*BEAMS;
  discarding: boolean;
  expect: slot_t;
  rq_age: age_t;
  rq_rounds: age_t;

-- ADDRESSES

function spare_beat(s: beam_t): beat_t;
begin
  return s / LANES;
end;

function spare_bank(s: beam_t): bank_t;
begin
  return (s / LANES) % BANKS;
end;

function spare_byte(s: beam_t): lane_t;
begin
  return s % LANES;
end;

function spare_row(shot: shot_t; r: request_t): row_t;
begin
  return ((shot + r.offset) % 2) * GROWS + (r.spare / LANES) / BANKS;
end;

function beat_row(s: slot_t): row_t;
begin
  return (s.shot % 2) * GROWS + s.beat / BANKS;
end;

function row_beam(k: bank_t; r: row_t; j: lane_t): beam_t;
begin
  return ((r % GROWS) * BANKS + k) * LANES + j;
end;

function dose(shot: shot_t): byte_t;
begin
  if shot / 2 = 0 then
    return DOSE0;
  end;
  return DOSE1;
end;

-- SLOT ORDER

function successor(s: slot_t): slot_t;
var next: slot_t;
begin
  next.valid := true;
  next.shot := s.shot;
  next.cut := false;
  undefine next.beat;
  switch s.kind
  case HEADER:
    next.kind := BEAT;
    next.beat := 0;
  case BEAT:
    if s.cut then
      next.cut := true;
      -- a cut shot with an odd number of beats gets a padding slot
      if (s.beat + 1) % 2 = 1 then
        next.kind := PADDING;
      else
        next.kind := TRAILER;
      end;
    elsif s.beat = BEATS-1 then
      next.kind := TRAILER;
    else
      next.kind := BEAT;
      next.beat := s.beat + 1;
    end;
  case PADDING:
    next.kind := TRAILER;
    next.cut := true;
  case TRAILER:
    next.kind := HEADER;
    next.shot := (s.shot + 1) % SHOTS;
  end;
  if next.kind != BEAT then
    undefine next.beat;
  end;
  return next;
end;

function empty_slot(): slot_t;
var s: slot_t;
begin
  undefine s;
  s.valid := false;
  return s;
end;

-- ARBITRATION

function winner(k: bank_t): age_t;
var l: lane_t;
begin
  for i: 0..LANES-1 do
    l := (pointer[k] + i) % LANES;
    if request[l].valid & spare_bank(request[l].spare) = k then
      return l;
    end;
  end;
  return LANES;
end;

function granted(l: lane_t): boolean;
var k: bank_t;
    w: age_t;
begin
  if !request[l].valid then
    return false;
  end;
  k := spare_bank(request[l].spare);
  w := winner(k);
  return spare_row(rq.shot, request[l]) = spare_row(rq.shot, request[w]);
end;

function rq_leaves(): boolean;
begin
  return rq.valid & forall l: lane_t do !request[l].valid | granted(l) end;
end;

function entering(): slot_t;
begin
  if rq.valid & !rq_leaves() then
    return empty_slot();
  elsif skid.valid then
    return skid;
  elsif front_run & s5.valid then
    return s5;
  end;
  return empty_slot();
end;

function is_late(beat: beat_t; r: request_t): boolean;
begin
  return r.offset = 0 & spare_beat(r.spare) <= beat;
end;

function decode(c: choice_t): request_t;
var r: request_t;
begin
  undefine r;
  r.valid := c != 0;
  if c != 0 then
    r.spare := (c - 1) % BEAMS;
    r.offset := (c - 1) / BEAMS;
  end;
  return r;
end;

function rounds(): age_t;
var most: age_t;
    count: age_t;
    seen: array [row_t] of boolean;
begin
  most := 1;
  for k: bank_t do
    for r: row_t do
      seen[r] := false;
    end;
    for l: lane_t do
      if request[l].valid & spare_bank(request[l].spare) = k then
        seen[spare_row(rq.shot, request[l])] := true;
      end;
    end;
    count := 0;
    for r: row_t do
      if seen[r] then
        count := count + 1;
      end;
    end;
    if count > most then
      most := count;
    end;
  end;
  return most;
end;

function in_flight(k: bank_t; r: row_t; j: lane_t): boolean;
begin
  if bank_write[k].enable & bank_write[k].row = r & bank_write[k].mask[j] then
    return true;
  end;
  return exists l: lane_t do
    request[l].valid & spare_bank(request[l].spare) = k & spare_byte(request[l].spare) = j
    & spare_row(rq.shot, request[l]) = r
  end;
end;

-- RESET

procedure reset();
begin
  s5 := empty_slot();
  skid := empty_slot();
  rq := empty_slot();
  x7 := empty_slot();
  front_run := true;
  for l: lane_t do
    undefine request[l];
    request[l].valid := false;
  end;
  for k: bank_t do
    pointer[k] := 0;
    undefine bank_write[k];
    bank_write[k].enable := false;
    for r: row_t do
      occupied[k][r] := false;
    end;
  end;
  source.valid := true;
  source.kind := HEADER;
  undefine source.beat;
  source.shot := 0;
  source.cut := false;
  expect := source;
  for p: parity_t do
    for n: beam_t do
      pending[p][n] := ZERO;
    end;
  end;
  pending_count := 0;
  discarding := false;
  rq_age := 0;
  undefine rq_rounds;
  drawn := true;
end;

startstate "core reset"
begin
  undefine ram;
  reset();
end;

-- CORE RESET
-- The bank macros keep their contents, but with every occupancy bit clear no old byte can be read again.

rule "core reset"
begin
  for k: bank_t do
    for r: row_t do
      undefine ram[k][r];
    end;
  end;
  reset();
end;

-- REQUESTS
-- The requests of a beat are drawn when it enters the request registers, where the late check first sees them.
-- Each choice is no request, or a spare with offset 0 or 1.

ruleset choice0: choice_t; choice1: choice_t do
rule "requests"
  !drawn
  & (choice0 = 0 | !is_late(rq.beat, decode(choice0)))
  & (choice1 = 0 | !is_late(rq.beat, decode(choice1)))
==>
var
  choice: array [lane_t] of choice_t;
  r: request_t;
begin
  choice[0] := choice0;
  choice[1] := choice1;
  for l: lane_t do
    r := decode(choice[l]);
    if r.valid & !is_late(rq.beat, r) then
      assert pending[(rq.shot + r.offset) % 2][r.spare] = ZERO
             | pending[(rq.shot + r.offset) % 2][r.spare] = dose((rq.shot + r.offset) % SHOTS)
             "dose requested for a spare that still holds one of another shot";
      if pending[(rq.shot + r.offset) % 2][r.spare] = ZERO then
        pending_count := pending_count + 1;
      end;
      pending[(rq.shot + r.offset) % 2][r.spare] := dose((rq.shot + r.offset) % SHOTS);
      request[l] := r;
    end;
  end;
  rq_rounds := rounds();
  drawn := true;
end;
end;

-- CLOCK EDGE
-- fill 0 leaves a bubble at stage 5, 1 moves the next slot in and 2 moves in a beat that ends a cut shot.

ruleset fill: 0..2 do
rule "clock"
  drawn
  & (front_run | fill = 0)
  & (fill != 2 | source.kind = BEAT)
==>
var
  leaves: boolean;
  grant: array [lane_t] of boolean;
  win: array [bank_t] of age_t;
  old_s5: slot_t;
  old_skid: slot_t;
  old_front_run: boolean;
  rq_free: boolean;
  next_rq: slot_t;
  k: bank_t;
  row: row_t;
  n: beam_t;
  got: byte_t;
  clear_all: boolean;
  written: array [bank_t] of array [row_t] of boolean;
  drained: array [bank_t] of array [row_t] of boolean;
begin
  old_s5 := s5;
  old_skid := skid;
  old_front_run := front_run;
  next_rq := entering();
  rq_free := !rq.valid | rq_leaves();

  -- ARBITRATION
  for l: lane_t do
    grant[l] := granted(l);
  end;
  for b: bank_t do
    win[b] := winner(b);
  end;
  leaves := rq_leaves();

  -- DRAIN READ
  -- The read samples the row as it was before this edge, so a write landing at the same edge is not seen.
  for b: bank_t do
    for q: row_t do
      written[b][q] := bank_write[b].enable & bank_write[b].row = q;
      drained[b][q] := false;
    end;
  end;
  if x7.valid & x7.kind = BEAT then
    k := x7.beat % BANKS;
    row := beat_row(x7);
    drained[k][row] := true;
    for j: lane_t do
      n := x7.beat * LANES + j;
      if occupied[k][row] then
        assert !isundefined(ram[k][row][j]) "drain reads a byte that was never written";
        got := ram[k][row][j];
      else
        got := ZERO;
      end;
      assert pending[x7.shot % 2][n] = ZERO | pending[x7.shot % 2][n] = dose(x7.shot) "checker holds a dose of another shot";
      assert !(pending[x7.shot % 2][n] != ZERO & got = ZERO) "pending dose lost";
      assert !(pending[x7.shot % 2][n] = ZERO & got != ZERO) "stale or repeated dose drained";
      assert got = pending[x7.shot % 2][n] "dose of another shot drained";
      if pending[x7.shot % 2][n] != ZERO then
        pending_count := pending_count - 1;
      end;
      pending[x7.shot % 2][n] := ZERO;
    end;

    -- A cut shot gives up every pending dose once its last beat has drained.
    if x7.cut then
      for p: parity_t do
        for m: beam_t do
          pending[p][m] := ZERO;
        end;
      end;
      pending_count := 0;
      discarding := true;
    end;
  end;
  clear_all := x7.valid & x7.kind = TRAILER & x7.cut;
  if clear_all then
    assert discarding "clear_all without a cut beat before it";
    discarding := false;
  end;

  -- BANK WRITE
  for b: bank_t do
    if bank_write[b].enable then
      row := bank_write[b].row;
      assert !drained[b][row] "write and drain of one row at one edge";
      assert !clear_all "write at the edge of clear_all";
      for j: lane_t do
        if bank_write[b].mask[j] then
          ram[b][row][j] := bank_write[b].data[j];
        elsif !occupied[b][row] then
          ram[b][row][j] := ZERO;
        end;
      end;
    end;
  end;

  -- OCCUPANCY
  for b: bank_t do
    for q: row_t do
      if written[b][q] then
        occupied[b][q] := true;
      elsif clear_all | drained[b][q] then
        occupied[b][q] := false;
        undefine ram[b][q];
      end;
    end;
  end;

  -- STAGE 7 LOAD
  for b: bank_t do
    undefine bank_write[b];
    bank_write[b].enable := false;
    if win[b] != LANES then
      bank_write[b].enable := true;
      bank_write[b].row := spare_row(rq.shot, request[win[b]]);
      for j: lane_t do
        bank_write[b].mask[j] := false;
      end;
      for l: lane_t do
        if grant[l] & spare_bank(request[l].spare) = b then
          if !bank_write[b].mask[spare_byte(request[l].spare)] then
            bank_write[b].mask[spare_byte(request[l].spare)] := true;
            bank_write[b].data[spare_byte(request[l].spare)] := dose((rq.shot + request[l].offset) % SHOTS);
          end;
        end;
      end;
      pointer[b] := (win[b] + 1) % LANES;
    end;
  end;
  if leaves then
    assert rq.kind = expect.kind & rq.shot = expect.shot "slot out of order";
    assert rq.kind != BEAT | rq.beat = expect.beat "beat out of order";
    assert rq.kind = BEAT | rq.cut = expect.cut "trailer framing flag wrong";
    assert rq_age + 1 = rq_rounds "beat held for the wrong number of cycles";
    x7 := rq;
    expect := successor(rq);
  else
    x7 := empty_slot();
  end;

  -- REQUEST REGISTERS
  if rq.valid & !leaves then
    for l: lane_t do
      if grant[l] then
        undefine request[l];
        request[l].valid := false;
      end;
    end;
    assert rq_age + 1 < rq_rounds "beat held past its last grant";
    rq_age := rq_age + 1;
  else
    rq := next_rq;
    rq_age := 0;
    rq_rounds := 1;
    for l: lane_t do
      undefine request[l];
      request[l].valid := false;
    end;
    if rq.valid & rq.kind = BEAT then
      undefine rq_rounds;
      drawn := false;
    end;
    if !rq.valid then
      undefine rq_rounds;
    end;
  end;

  -- SKID REGISTER
  if !rq_free then
    if old_front_run & old_s5.valid then
      assert !old_skid.valid "skid register overrun";
      skid := old_s5;
    end;
  elsif old_skid.valid then
    skid := empty_slot();
  end;
  front_run := !skid.valid;

  -- STAGE 5 LOAD
  if old_front_run then
    if fill = 0 then
      s5 := empty_slot();
    else
      s5 := source;
      if source.kind = BEAT then
        s5.cut := fill = 2;
      end;
      source := successor(s5);
    end;
  end;
end;
end;

-- STATE BOUND
-- At most LIMIT doses are pending at once, which is enough for two lanes to meet in one bank. A bound of three runs
-- past five minutes.

assume "pending doses within the bound"
  pending_count <= LIMIT;

-- PROPERTIES
-- Outside the gap between a cut shot's last drain and its clear_all, every pending dose that has left the crossbar
-- sits in an occupied row, and an occupied row holds nothing else.

invariant "occupancy matches the pending doses"
  discarding
  | forall k: bank_t do forall r: row_t do forall j: lane_t do
      in_flight(k, r, j)
      | (occupied[k][r] & !isundefined(ram[k][r][j]) & ram[k][r][j] = pending[r / GROWS][row_beam(k, r, j)])
      | (!occupied[k][r] & pending[r / GROWS][row_beam(k, r, j)] = ZERO)
    end end end;

invariant "occupied row without a dose"
  discarding
  | forall k: bank_t do forall r: row_t do
      !occupied[k][r]
      | exists j: lane_t do (!isundefined(ram[k][r][j]) & ram[k][r][j] != ZERO) | in_flight(k, r, j) end
    end end;

invariant "front_run follows the skid register"
  front_run = !skid.valid;

-- BOUNDARY CASES
-- The last beat with an offset 1 spare in beat 0, and beat 0 with an offset 1 spare in the last beat.

cover "last beat, lane 0 to beam 0 of the next shot"
  rq.valid & rq.kind = BEAT & rq.beat = BEATS-1
  & request[0].valid & request[0].offset = 1 & request[0].spare = 0;

cover "beam 1 to the last beam of the next shot"
  rq.valid & rq.kind = BEAT & rq.beat = 0
  & request[1].valid & request[1].offset = 1 & request[1].spare = BEAMS-1;

cover "dose drained at beat 0"
  x7.valid & x7.kind = BEAT & x7.beat = 0 & occupied[0][beat_row(x7)];

cover "write to an occupied row"
  exists k: bank_t do bank_write[k].enable & occupied[k][bank_write[k].row] end;

cover "two rows asked of one bank"
  rq.valid & drawn & rq_rounds = 2;

cover "clear_all"
  x7.valid & x7.kind = TRAILER & x7.cut;
