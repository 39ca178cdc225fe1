-- Gather pipeline, cycle by cycle

const
  LANES: 2;
  BANKS: 2;
  DEPTH: 2;
  ADDRESSES: 2;
  VERTICES: BANKS * ADDRESSES;
  NONE: VERTICES;
  LATENCY: 4;
  RETIRE_GAP_LIMIT: 7;
  REQUEST_SPACING: 5;

  -- Broken variants, selected by formal/check_faults.sh
  FAULT: 0;
  DESIGN: 0;
  LANE_NUMBER: 1;
  ISSUE_IGNORES_BUSY: 2;
  BUSY_NOT_SET: 3;
  RETURNS_IN_ISSUE_ORDER: 4;
  RETIRE_LOWEST_FILLED: 5;
  ONE_CLEAR_PER_CYCLE: 6;
  READ_DATA_BYPASS: 7;
  FIXED_PRIORITY: 8;
  REQUEST_BANK_FROM_WRONG_BITS: 9;

  -- A false claim at DEPTH 3, to show that issue overtakes there
  CLAIM_IN_ORDER_ISSUE: false;

type
  Lane: 0..LANES-1;
  Bank: 0..BANKS-1;
  Index: 0..DEPTH-1;
  Count: 0..DEPTH;
  Address: 0..ADDRESSES-1;
  Vertex: 0..VERTICES-1;
  Offer: 0..VERTICES;
  Word: 0..VERTICES-1;
  Tile: 0..7;
  WithinTile: 0..1;
  Passed: 0..LANES;
  Transit: 0..LATENCY+2;
  Gap: 0..RETIRE_GAP_LIMIT+1;
  Spacing: 1..REQUEST_SPACING;

  EntryState: enum {Free, Waiting, Issued, Filled};

  -- Sequence and transit are ghost fields
  Entry: record
    state: EntryState;
    vertex: Vertex;
    data: Word;
    sequence: Index;
    transit: Transit;
  end;

  -- Expected, gap and spacing are ghost fields
  LaneState: record
    entry: array [Index] of Entry;
    head: Index;
    count: Count;
    busy: array [Bank] of boolean;
    expected: Index;
    gap: Gap;
    spacing: array [Bank] of Spacing;
  end;

  -- G0, tile request register
  RequestRegister: record
    valid: boolean;
    bank: Bank;
    address: Address;
  end;

  -- G1, top request slot
  Slot: record
    occupied: boolean;
    address: Address;
    passed: Passed;
  end;

  -- G2, SRAM input capture
  SramInput: record
    valid: boolean;
    winner: Lane;
    address: Address;
  end;

  -- G3 read-data register and G4 tile input register
  -- Winner stands for the sixteen one-hot lane valids
  BankReturn: record
    valid: boolean;
    winner: Lane;
    data: Word;
  end;

var
  lane: array [Lane] of LaneState;
  request: array [Lane] of RequestRegister;
  slot: array [Bank] of array [Lane] of Slot;
  last: array [Bank] of Lane;
  sram: array [Bank] of SramInput;
  read_data: array [Bank] of BankReturn;
  tile_input: array [Bank] of BankReturn;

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

-- Decode the winner into this lane's valid bit
function takes_return(l: Lane; winner: Lane): boolean;
begin
  if FAULT = LANE_NUMBER then
    return within_tile(winner) = within_tile(l);
  end;
  return tile_of(winner) = tile_of(l) & within_tile(winner) = within_tile(l);
end;

procedure clear_entry(l: Lane; i: Index);
begin
  lane[l].entry[i].state := Free;
  undefine lane[l].entry[i].vertex;
  undefine lane[l].entry[i].data;
  undefine lane[l].entry[i].sequence;
  undefine lane[l].entry[i].transit;
end;

procedure clear_slot(b: Bank; l: Lane);
begin
  slot[b][l].occupied := false;
  undefine slot[b][l].address;
  undefine slot[b][l].passed;
end;

procedure clear_return(var r: BankReturn);
begin
  r.valid := false;
  undefine r.winner;
  undefine r.data;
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
    undefine lane[l].gap;
    undefine lane[l].spacing;
    for b: Bank do
      lane[l].busy[b] := false;
    end;
    request[l].valid := false;
    undefine request[l].bank;
    undefine request[l].address;
  end;
  for b: Bank do
    for l: Lane do
      clear_slot(b, l);
    end;
    last[b] := LANES - 1;
    sram[b].valid := false;
    undefine sram[b].winner;
    undefine sram[b].address;
    clear_return(read_data[b]);
    clear_return(tile_input[b]);
  end;
end;

-- One clock edge, with a new source offered to each lane
ruleset offer0: Offer; offer1: Offer do
  rule "cycle"
    (offer0 = NONE | lane[0].count < DEPTH) & (offer1 = NONE | lane[1].count < DEPTH)
  ==>
  var
    offer: array [Lane] of Offer;
    before: array [Lane] of LaneState;
    picked: array [Bank] of boolean;
    winner: array [Bank] of Lane;
    found: boolean;
    candidate: Lane;
    chosen: Index;
    target: Index;
    matches: 0..DEPTH;
    rank: 0..BANKS;
    cleared: 0..BANKS;
    retired: boolean;
    skipped: boolean;
    issue_valid: array [Lane] of boolean;
    issue_bank: array [Lane] of Bank;
    issue_address: array [Lane] of Address;
  begin
    offer[0] := offer0;
    offer[1] := offer1;

    -- Pick one slot per bank in round-robin order
    for b: Bank do
      picked[b] := false;
      undefine winner[b];
      for k: 1..LANES do
        if FAULT = FIXED_PRIORITY then
          candidate := k - 1;
        else
          candidate := (last[b] + k) % LANES;
        end;
        if !picked[b] & slot[b][candidate].occupied then
          winner[b] := candidate;
          picked[b] := true;
        end;
      end;
    end;

    -- Keep the tile tables as registered at the start of the cycle
    for l: Lane do
      before[l] := lane[l];
    end;

    for l: Lane do
      alias t: lane[l] do

        -- Retire the head entry once filled
        retired := false;
        if FAULT = RETIRE_LOWEST_FILLED then
          for i: Index do
            if !retired & before[l].entry[i].state = Filled then
              chosen := i;
              retired := true;
            end;
          end;
        elsif before[l].entry[before[l].head].state = Filled then
          chosen := before[l].head;
          retired := true;
        end;
        if retired then
          alias e: t.entry[chosen] do
            assert e.data = stored_word(bank_of(e.vertex), address_of(e.vertex))
              "an entry retires the word of the vertex it asked for";
            assert e.sequence = t.expected "entries retire in allocation order";
          end;
          clear_entry(l, chosen);
          t.head := (t.head + 1) % DEPTH;
          t.count := t.count - 1;
          t.expected := (t.expected + 1) % DEPTH;
        end;

        -- Capture every return meant for this lane
        rank := 0;
        cleared := 0;
        for b: Bank do
          if tile_input[b].valid then
            if takes_return(l, tile_input[b].winner) then
              if tile_input[b].winner != l then
                error "a return is taken only by the lane that sent its request";
              end;
              matches := 0;
              for i: Index do
                if before[l].entry[i].state = Issued & bank_of(before[l].entry[i].vertex) = b then
                  matches := matches + 1;
                  target := i;
                end;
              end;
              if matches != 1 then
                error "a return matches exactly one outstanding entry";
              end;

              if FAULT = RETURNS_IN_ISSUE_ORDER then
                found := false;
                matches := 0;
                for k: 0..DEPTH-1 do
                  if !found & before[l].entry[(before[l].head + k) % DEPTH].state = Issued then
                    if matches = rank then
                      target := (before[l].head + k) % DEPTH;
                      found := true;
                    end;
                    matches := matches + 1;
                  end;
                end;
              end;
              rank := rank + 1;

              alias e: t.entry[target] do
                assert e.transit = LATENCY "a return takes exactly LATENCY cycles plus its waits in the slot";
                e.state := Filled;
                e.data := tile_input[b].data;
                undefine e.transit;
              end;
              if !(FAULT = ONE_CLEAR_PER_CYCLE & cleared > 0) then
                t.busy[b] := false;
              end;
              cleared := cleared + 1;
            end;
          end;
        end;
        if rank = BANKS then
          cover "a lane takes two returns in one cycle" true;
        end;

        -- Count cycles in transit, except those spent waiting in a slot
        for i: Index do
          if t.entry[i].state = Issued then
            if !(slot[bank_of(t.entry[i].vertex)][l].occupied
                 & !(picked[bank_of(t.entry[i].vertex)] & winner[bank_of(t.entry[i].vertex)] = l)) then
              t.entry[i].transit := t.entry[i].transit + 1;
            end;
          end;
        end;

        -- Issue the oldest waiting entry whose bank is free
        -- A return in the tile input register frees its bank for this
        -- cycle's issue, so issue reads the busy bits after the captures.
        issue_valid[l] := false;
        skipped := false;
        undefine issue_bank[l];
        undefine issue_address[l];
        for k: 0..DEPTH-1 do
          alias e: before[l].entry[(before[l].head + k) % DEPTH] do
            if !issue_valid[l] & e.state = Waiting then
              if FAULT = ISSUE_IGNORES_BUSY | !t.busy[request_bank(e.vertex)] then
                if CLAIM_IN_ORDER_ISSUE & skipped then
                  error "issue follows allocation order";
                end;
                issue_valid[l] := true;
                issue_bank[l] := request_bank(e.vertex);
                issue_address[l] := address_of(e.vertex);
                chosen := (before[l].head + k) % DEPTH;
              else
                skipped := true;
              end;
            end;
          end;
        end;

        if issue_valid[l] then
          t.entry[chosen].state := Issued;
          t.entry[chosen].transit := 0;
          if FAULT != BUSY_NOT_SET then
            t.busy[issue_bank[l]] := true;
          end;
        end;

        -- Allocate the offered source at the tail
        if offer[l] != NONE then
          chosen := (before[l].head + before[l].count) % DEPTH;
          assert t.entry[chosen].state = Free "allocation finds a free entry";
          t.entry[chosen].state := Waiting;
          t.entry[chosen].vertex := offer[l];
          t.entry[chosen].sequence := (before[l].expected + before[l].count) % DEPTH;
          t.count := t.count + 1;
        end;

        -- Count cycles since the lane last retired
        if t.count = 0 then
          undefine t.gap;
        elsif retired | before[l].count = 0 then
          t.gap := 0;
        else
          t.gap := t.gap + 1;
          assert t.gap <= RETIRE_GAP_LIMIT "a lane that holds entries retires one every RETIRE_GAP_LIMIT cycles";
        end;
      end;
    end;

    -- Broadcast the read data to every tile
    for b: Bank do
      if FAULT = READ_DATA_BYPASS then
        if sram[b].valid then
          tile_input[b].valid := true;
          tile_input[b].winner := sram[b].winner;
          tile_input[b].data := stored_word(b, sram[b].address);
        else
          clear_return(tile_input[b]);
        end;
      else
        tile_input[b] := read_data[b];
      end;
    end;

    -- Read the SRAM
    for b: Bank do
      if sram[b].valid then
        read_data[b].valid := true;
        read_data[b].winner := sram[b].winner;
        read_data[b].data := stored_word(b, sram[b].address);
      else
        clear_return(read_data[b]);
      end;
    end;

    -- Capture the picked slot at the SRAM inputs
    for b: Bank do
      if picked[b] then
        if forall l: Lane do slot[b][l].occupied end then
          cover "two lanes wait at one bank" true;
        end;
        for l: Lane do
          if l != winner[b] & slot[b][l].occupied then
            slot[b][l].passed := slot[b][l].passed + 1;
            assert slot[b][l].passed <= LANES - 1 "a waiting slot is granted within LANES - 1 grants";
          end;
        end;
        sram[b].valid := true;
        sram[b].winner := winner[b];
        sram[b].address := slot[b][winner[b]].address;
        last[b] := winner[b];
        clear_slot(b, winner[b]);
      else
        sram[b].valid := false;
        undefine sram[b].winner;
        undefine sram[b].address;
      end;
    end;

    -- Capture the request registers in their slots
    for l: Lane do
      if request[l].valid then
        alias s: slot[request[l].bank][l] do
          if s.occupied | (picked[request[l].bank] & winner[request[l].bank] = l) then
            error "a slot holds at most one request";
          end;
          s.occupied := true;
          s.address := request[l].address;
          s.passed := 0;
        end;
      end;
    end;

    -- Count cycles between requests of a lane to each bank
    for l: Lane do
      for b: Bank do
        if request[l].valid & request[l].bank = b then
          if !isundefined(lane[l].spacing[b]) then
            assert lane[l].spacing[b] = REQUEST_SPACING "a lane's requests to one bank are REQUEST_SPACING cycles apart or more";
          end;
          lane[l].spacing[b] := 1;
        elsif !isundefined(lane[l].spacing[b]) then
          if lane[l].spacing[b] < REQUEST_SPACING then
            lane[l].spacing[b] := lane[l].spacing[b] + 1;
          end;
        end;
      end;
    end;

    -- Load the request registers
    for l: Lane do
      request[l].valid := issue_valid[l];
      if issue_valid[l] then
        request[l].bank := issue_bank[l];
        request[l].address := issue_address[l];
      else
        undefine request[l].bank;
        undefine request[l].address;
      end;
    end;
  end;
end;

-- Busy bit covers the request in every stage
ruleset l: Lane; b: Bank do
  invariant "busy is set while a request of the lane to the bank is in the pipeline"
    ((request[l].valid & request[l].bank = b)
     | slot[b][l].occupied
     | (sram[b].valid & sram[b].winner = l)
     | (read_data[b].valid & read_data[b].winner = l)
     | (tile_input[b].valid & tile_input[b].winner = l))
    -> lane[l].busy[b];
end;
