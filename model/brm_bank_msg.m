-- SIZES
-- Three lanes, so that the round-robin search has to wrap, against two banks of two rows of two bytes.

const
  LANES: 3;
  BANKS: 2;
  ROWS: 2;
  BYTES: 2;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  byte_t: 0..BYTES-1;
  search_t: 0..LANES;
  choice_t: 0..BANKS*ROWS*BYTES;

  lane_state_t: enum { IDLE, ASKING, DONE };
  answer_t: enum { GRANT, HOLD };

  request_t: record
    bank: bank_t;
    row: row_t;
    byte: byte_t;
  end;

  -- one-place channels, empty when full is false
  request_channel_t: record
    full: boolean;
    message: request_t;
  end;

  answer_channel_t: record
    full: boolean;
    message: answer_t;
  end;

var
  -- LANES
  state: array [lane_t] of lane_state_t;
  wanted: array [lane_t] of request_t;

  -- CHANNELS
  to_bank: array [lane_t] of request_channel_t;
  to_lane: array [lane_t] of answer_channel_t;

  -- CROSSBAR
  registered: array [lane_t] of boolean;
  held: array [lane_t] of request_t;
  pointer: array [bank_t] of lane_t;

  -- BANKS
  -- Each byte holds the lane whose dose was written there in the current beat.
  memory: array [bank_t] of array [row_t] of array [byte_t] of search_t;

  -- CHECKER STATE
  holds: array [lane_t] of search_t;
  grants: array [lane_t] of 0..1;

procedure send_request(l: lane_t);
begin
  assert !to_bank[l].full "request sent while the last one is in flight";
  to_bank[l].full := true;
  to_bank[l].message := wanted[l];
end;

procedure answer(l: lane_t; a: answer_t);
begin
  assert !to_lane[l].full "answer sent while the last one is in flight";
  to_lane[l].full := true;
  to_lane[l].message := a;
end;

startstate
begin
  for l: lane_t do
    state[l] := IDLE;
    undefine wanted[l];
    to_bank[l].full := false;
    undefine to_bank[l].message;
    to_lane[l].full := false;
    undefine to_lane[l].message;
    registered[l] := false;
    undefine held[l];
    holds[l] := 0;
    grants[l] := 0;
  end;
  for k: bank_t do
    pointer[k] := 0;
  end;
  undefine memory;
end;

-- NEXT BEAT
-- A beat leaves once no lane is still asking. Each lane of the next beat asks for one byte or for nothing.

ruleset c0: choice_t; c1: choice_t; c2: choice_t do
rule "next beat"
  forall l: lane_t do state[l] != ASKING & !to_lane[l].full end
==>
var
  choice: array [lane_t] of choice_t;
begin
  choice[0] := c0;
  choice[1] := c1;
  choice[2] := c2;

  -- ownership of the beat that leaves
  for l: lane_t do
    if state[l] = DONE then
      assert grants[l] = 1 "request granted other than once";
      assert memory[wanted[l].bank][wanted[l].row][wanted[l].byte] = l
             | exists m: lane_t do m < l & state[m] = DONE & wanted[m] = wanted[l] end
             "granted dose missing from its byte";
    end;
  end;
  for k: bank_t do
    for r: row_t do
      for b: byte_t do
        if !isundefined(memory[k][r][b]) then
          assert state[memory[k][r][b]] = DONE
                 & wanted[memory[k][r][b]].bank = k
                 & wanted[memory[k][r][b]].row = r
                 & wanted[memory[k][r][b]].byte = b
                 "byte written that its lane did not ask for";
          assert !exists m: lane_t do m < memory[k][r][b] & state[m] = DONE
                 & wanted[m].bank = k & wanted[m].row = r & wanted[m].byte = b end
                 "byte holds the dose of the higher lane";
        end;
      end;
    end;
  end;
  undefine memory;

  -- requests of the next beat
  for l: lane_t do
    holds[l] := 0;
    grants[l] := 0;
    if choice[l] = 0 then
      state[l] := IDLE;
      undefine wanted[l];
    else
      state[l] := ASKING;
      wanted[l].bank := (choice[l] - 1) / (ROWS * BYTES);
      wanted[l].row := ((choice[l] - 1) / BYTES) % ROWS;
      wanted[l].byte := (choice[l] - 1) % BYTES;
      send_request(l);
    end;
  end;
end;
end;

-- REQUEST ARRIVES
-- The crossbar puts an arriving request into the lane's request register.

ruleset l: lane_t do
rule "request arrives"
  to_bank[l].full
==>
begin
  assert !registered[l] "request arrives while the lane already holds one";
  registered[l] := true;
  held[l] := to_bank[l].message;
  to_bank[l].full := false;
  undefine to_bank[l].message;
end;
end;

-- ARBITRATION
-- The winner is the first registered lane at or after the pointer. Every request for the winner's row is granted
-- with it as one masked write, the lower lane taking a byte named twice. The others are told to hold.

ruleset k: bank_t do
rule "arbitrate"
  exists l: lane_t do registered[l] & held[l].bank = k end
==>
var
  winner: search_t;
  lane: lane_t;
  row: row_t;
begin
  winner := LANES;
  for i: 0..LANES-1 do
    lane := (pointer[k] + i) % LANES;
    if winner = LANES & registered[lane] & held[lane].bank = k then
      winner := lane;
    end;
  end;

  row := held[winner].row;
  for l: lane_t do
    if registered[l] & held[l].bank = k then
      if held[l].row = row then
        if isundefined(memory[k][held[l].row][held[l].byte]) then
          memory[k][held[l].row][held[l].byte] := l;
        elsif memory[k][held[l].row][held[l].byte] > l then
          memory[k][held[l].row][held[l].byte] := l;
        end;
        answer(l, GRANT);
        registered[l] := false;
        undefine held[l];
      else
        answer(l, HOLD);
        registered[l] := false;
        undefine held[l];
      end;
    end;
  end;
  pointer[k] := (winner + 1) % LANES;
end;
end;

-- ANSWER ARRIVES
-- A held lane sends the same request again. Any answer to a lane that is not asking is an error.

ruleset l: lane_t do
rule "answer arrives"
  to_lane[l].full
==>
begin
  assert state[l] = ASKING "answer to a lane that is not asking";
  if to_lane[l].message = GRANT then
    grants[l] := grants[l] + 1;
    state[l] := DONE;
  else
    assert holds[l] < LANES - 1 "request held more often than there are other lanes";
    holds[l] := holds[l] + 1;
    send_request(l);
  end;
  to_lane[l].full := false;
  undefine to_lane[l].message;
end;
end;

-- PROPERTIES

invariant "no request lost or repeated"
  forall l: lane_t do
    state[l] != ASKING
    | (to_bank[l].full ? 1 : 0) + (registered[l] ? 1 : 0) + (to_lane[l].full ? 1 : 0) = 1
  end;

invariant "held request is the one asked for"
  forall l: lane_t do
    (!registered[l] | held[l] = wanted[l]) & (!to_bank[l].full | to_bank[l].message = wanted[l])
  end;

liveness "every asking lane is granted"
  forall l: lane_t do state[l] != ASKING end;

cover "three lanes meet in one bank"
  forall l: lane_t do registered[l] & held[l].bank = 0 end
  & held[0].row != held[1].row & held[1].row != held[2].row;

cover "a lane held twice"
  exists l: lane_t do holds[l] = LANES - 1 end;

cover "two lanes name one byte"
  exists l: lane_t do exists m: lane_t do l < m & state[l] = DONE & state[m] = DONE & wanted[l] = wanted[m] end end;
