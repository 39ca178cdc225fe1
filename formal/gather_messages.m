-- Gather protocol messages

const
  LANES: 2;
  BANKS: 2;
  DEPTH: 2;
  ADDRESSES: 2;
  VERTICES: BANKS * ADDRESSES;

  -- Broken variants, selected by formal/check_faults.sh
  FAULT: 0;
  DESIGN: 0;
  LANE_NUMBER: 1;
  ISSUE_IGNORES_BUSY: 2;
  BUSY_NOT_SET: 3;
  OLDEST_TAKES_RETURN: 4;
  RETIRE_ANY_FILLED: 5;
  FIXED_PRIORITY: 6;
  RETURN_KEEPS_BUSY: 7;
  REQUEST_BANK_FROM_WRONG_BITS: 8;

  -- A false claim at DEPTH 3, to show that issue overtakes there
  CLAIM_IN_ORDER_ISSUE: false;

type
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Index: 0..DEPTH-1;
  Count: 0..DEPTH;
  Address: 0..ADDRESSES-1;
  Vertex: 0..VERTICES-1;
  Word: 0..VERTICES-1;
  Tile: 0..7;
  WithinTile: 0..1;
  Passed: 0..LANES;
  Depth: 0..LANES;

  EntryState: enum {Free, Waiting, Issued, Filled};

  -- Sequence is a ghost field: the allocation order modulo DEPTH
  Entry: record
    state: EntryState;
    vertex: Vertex;
    data: Word;
    sequence: Index;
  end;

  -- Expected is a ghost field: the sequence of the next entry to retire
  LaneState: record
    entry: array [Index] of Entry;
    head: Index;
    count: Count;
    busy: array [Bank] of boolean;
    expected: Index;
  end;

  Request: record
    valid: boolean;
    address: Address;
  end;

  -- Passed is a ghost field: grants to other lanes while this slot waits
  Slot: record
    occupied: boolean;
    address: Address;
    passed: Passed;
  end;

  -- Winner stands for the sixteen one-hot lane valids
  ReturnItem: record
    winner: Lane;
    data: Word;
  end;

  ReturnQueue: record
    count: Depth;
    item: array [0..LANES-1] of ReturnItem;
  end;

var
  lane: array [Lane] of LaneState;
  request: array [Lane] of array [Bank] of Request;
  slot: array [Bank] of array [Lane] of Slot;
  last: array [Bank] of Lane;
  returns: array [Bank] of ReturnQueue;

-- Lane l is lane 0 of tile l, so both lanes have the same number within their tile
function tile_of(l: Lane): Tile;
begin
  return l;
end;

function within_tile(l: Lane): WithinTile;
begin
  return 0;
end;

function bank_of(v: Vertex): Bank;
begin
  return v % BANKS;
end;

function address_of(v: Vertex): Address;
begin
  return v / BANKS;
end;

-- Decode the bank field of a request
function request_bank(v: Vertex): Bank;
begin
  if FAULT = REQUEST_BANK_FROM_WRONG_BITS then
    return (v / BANKS) % BANKS;
  end;
  return bank_of(v);
end;

function stored_word(b: Bank; a: Address): Word;
begin
  return (a * BANKS + b + 1) % VERTICES;
end;

function position(l: Lane; k: Count): Index;
begin
  return (lane[l].head + k) % DEPTH;
end;

-- Decide whether a broadcast return is taken by a lane
function takes_return(l: Lane; winner: Lane): boolean;
begin
  if FAULT = LANE_NUMBER then
    return within_tile(winner) = within_tile(l);
  end;
  return tile_of(winner) = tile_of(l) & within_tile(winner) = within_tile(l);
end;

function issuable(l: Lane; i: Index): boolean;
begin
  return lane[l].entry[i].state = Waiting
       & (FAULT = ISSUE_IGNORES_BUSY | !lane[l].busy[request_bank(lane[l].entry[i].vertex)]);
end;

procedure clear_entry(l: Lane; i: Index);
begin
  lane[l].entry[i].state := Free;
  undefine lane[l].entry[i].vertex;
  undefine lane[l].entry[i].data;
  undefine lane[l].entry[i].sequence;
end;

procedure clear_slot(b: Bank; l: Lane);
begin
  slot[b][l].occupied := false;
  undefine slot[b][l].address;
  undefine slot[b][l].passed;
end;

startstate "reset"
begin
  for l: Lane do
    for i: Index do
      clear_entry(l, i);
    end;
    lane[l].head := 0;
    lane[l].count := 0;
    lane[l].expected := 0;
    for b: Bank do
      lane[l].busy[b] := false;
      request[l][b].valid := false;
      undefine request[l][b].address;
    end;
  end;
  for b: Bank do
    for l: Lane do
      clear_slot(b, l);
    end;
    last[b] := LANES - 1;
    returns[b].count := 0;
    undefine returns[b].item;
  end;
end;

-- Allocate an entry at the tail
ruleset l: Lane; v: Vertex do
  rule "allocate"
    lane[l].count < DEPTH
  ==>
  var
    tail: Index;
  begin
    tail := position(l, lane[l].count);
    assert lane[l].entry[tail].state = Free "allocation finds a free entry";
    lane[l].entry[tail].state := Waiting;
    lane[l].entry[tail].vertex := v;
    lane[l].entry[tail].sequence := (lane[l].expected + lane[l].count) % DEPTH;
    lane[l].count := lane[l].count + 1;
  end;
end;

-- Issue the oldest waiting entry whose bank is free
ruleset l: Lane do
  rule "issue"
    exists i: Index do issuable(l, i) end
  ==>
  var
    chosen: Index;
    found: boolean;
    b: Bank;
  begin
    found := false;
    for k: 0..DEPTH-1 do
      if !found & issuable(l, position(l, k)) then
        chosen := position(l, k);
        found := true;
      end;
      if CLAIM_IN_ORDER_ISSUE & !found & lane[l].entry[position(l, k)].state = Waiting then
        error "issue follows allocation order";
      end;
    end;
    b := request_bank(lane[l].entry[chosen].vertex);
    if request[l][b].valid then
      error "a slot holds at most one request";
    end;
    request[l][b].valid := true;
    request[l][b].address := address_of(lane[l].entry[chosen].vertex);
    lane[l].entry[chosen].state := Issued;
    if FAULT != BUSY_NOT_SET then
      lane[l].busy[b] := true;
    end;
  end;
end;

-- Capture a request in its slot
ruleset l: Lane; b: Bank do
  rule "capture"
    request[l][b].valid
  ==>
  begin
    if slot[b][l].occupied then
      error "a slot holds at most one request";
    end;
    slot[b][l].occupied := true;
    slot[b][l].address := request[l][b].address;
    slot[b][l].passed := 0;
    request[l][b].valid := false;
    undefine request[l][b].address;
  end;
end;

-- Grant one slot in round-robin order and read the bank
ruleset b: Bank do
  rule "grant"
    exists l: Lane do slot[b][l].occupied end
  ==>
  var
    winner: Lane;
    found: boolean;
    candidate: Lane;
  begin
    found := false;
    for k: 1..LANES do
      if FAULT = FIXED_PRIORITY then
        candidate := k - 1;
      else
        candidate := (last[b] + k) % LANES;
      end;
      if !found & slot[b][candidate].occupied then
        winner := candidate;
        found := true;
      end;
    end;

    if forall l: Lane do slot[b][l].occupied end then
      cover "two lanes wait at one bank" true;
    end;
    for l: Lane do
      if l != winner & slot[b][l].occupied then
        slot[b][l].passed := slot[b][l].passed + 1;
        assert slot[b][l].passed <= LANES - 1 "a waiting slot is granted within LANES - 1 grants";
      end;
    end;

    if returns[b].count = LANES then
      error "return queue overflow";
    end;
    returns[b].item[returns[b].count].winner := winner;
    returns[b].item[returns[b].count].data := stored_word(b, slot[b][winner].address);
    returns[b].count := returns[b].count + 1;
    last[b] := winner;
    clear_slot(b, winner);
  end;
end;

-- Broadcast the oldest return of a bank to every tile
ruleset b: Bank do
  rule "deliver"
    returns[b].count > 0
  ==>
  var
    matches: 0..DEPTH;
    target: Index;
    oldest: Index;
    found: boolean;
  begin
    for l: Lane do
      if takes_return(l, returns[b].item[0].winner) then
        if returns[b].item[0].winner != l then
          error "a return is taken only by the lane that sent its request";
        end;
        matches := 0;
        for i: Index do
          if lane[l].entry[i].state = Issued then
            if bank_of(lane[l].entry[i].vertex) = b then
              matches := matches + 1;
              target := i;
            end;
          end;
        end;
        if matches != 1 then
          error "a return matches exactly one outstanding entry";
        end;

        if FAULT = OLDEST_TAKES_RETURN then
          found := false;
          for k: 0..DEPTH-1 do
            if !found & lane[l].entry[position(l, k)].state = Issued then
              oldest := position(l, k);
              found := true;
            end;
          end;
          target := oldest;
        end;

        lane[l].entry[target].state := Filled;
        lane[l].entry[target].data := returns[b].item[0].data;
        if !(FAULT = RETURN_KEEPS_BUSY & b = BANKS - 1) then
          lane[l].busy[b] := false;
        end;
      end;
    end;

    for k: 1..LANES-1 do
      returns[b].item[k-1] := returns[b].item[k];
    end;
    undefine returns[b].item[LANES-1];
    returns[b].count := returns[b].count - 1;
  end;
end;

-- Retire the head entry in allocation order
ruleset l: Lane do
  rule "retire"
    lane[l].entry[lane[l].head].state = Filled
    | (FAULT = RETIRE_ANY_FILLED & exists i: Index do lane[l].entry[i].state = Filled end)
  ==>
  var
    chosen: Index;
    found: boolean;
  begin
    chosen := lane[l].head;
    if FAULT = RETIRE_ANY_FILLED then
      found := false;
      for k: 0..DEPTH-1 do
        if !found & lane[l].entry[position(l, k)].state = Filled then
          chosen := position(l, k);
          found := true;
        end;
      end;
    end;

    alias e: lane[l].entry[chosen] do
      assert e.data = stored_word(bank_of(e.vertex), address_of(e.vertex))
        "an entry retires the word of the vertex it asked for";
      assert e.sequence = lane[l].expected "entries retire in allocation order";
    end;
    clear_entry(l, chosen);
    lane[l].head := (lane[l].head + 1) % DEPTH;
    lane[l].count := lane[l].count - 1;
    lane[l].expected := (lane[l].expected + 1) % DEPTH;
  end;
end;

-- Busy bit covers the request everywhere in flight
ruleset l: Lane; b: Bank do
  invariant "busy is set while a request of the lane to the bank is in flight"
    (request[l][b].valid
     | slot[b][l].occupied
     | exists k: 0..LANES-1 do k < returns[b].count & returns[b].item[k].winner = l end)
    -> lane[l].busy[b];
end;

ruleset l: Lane do
  liveness "every allocated entry can retire"
    lane[l].count = 0;
end;
