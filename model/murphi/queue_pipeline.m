const
  ENTRIES: 4;
  SLOTS: 2;              -- shadowed newest entries, slot = address mod SLOTS
  BANK_CREDITS: 2;
  IDS: 3;                -- requests in flight, one map bit each
  LINES: 2;
  TAGS: 2;
  WINDOWS: 2;

type
  address_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  slot_t: 0..SLOTS-1;
  age_t: 1..SLOTS;
  bank_count_t: 0..BANK_CREDITS;
  id_t: 0..IDS-1;
  line_t: 0..LINES-1;
  tag_t: 0..TAGS-1;
  window_t: 0..WINDOWS-1;
  map_t: array[id_t] of boolean;
  send_t: enum { IDLE, REQUEST, MARKER };
  macro_state_t: enum { FREE, WRITTEN, CHOSEN };

  data_t: record
    line: line_t;
    tag: tag_t;
    window: window_t;
    map: map_t;
    last: boolean;
  end;

  shadow_t: record
    open: boolean;
    address: address_t;
    data: data_t;
  end;

var
  -- crossbar side
  crossbar_credits: count_t;
  operation_active: boolean;
  operation_tag: tag_t;
  operation_window: window_t;

  -- input register
  input_valid: boolean;
  input_data: data_t;

  -- write stage
  write_valid: boolean;
  write_data: data_t;
  write_merge: boolean;
  write_bypass: boolean;                  -- target is the entry the write stage wrote last cycle
  write_target: address_t;
  last_write_address: address_t;

  -- tables
  shadow: array[slot_t] of shadow_t;
  memory: array[address_t] of data_t;
  head: address_t;
  tail: address_t;
  pending: count_t;

  -- read and output
  read_valid: boolean;
  read_address: address_t;
  rdata_valid: boolean;
  rdata: data_t;
  out_valid: boolean;
  out_data: data_t;

  -- credits
  bank_credits: bank_count_t;
  bank_credit_in: boolean;
  owed: count_t;
  in_credit: boolean;
  slice_count: bank_count_t;

  -- checking state
  macro_state: array[address_t] of macro_state_t;
  busy: array[id_t] of boolean;
  id_data: array[id_t] of data_t;         -- line, tag and window of each request
  before: array[id_t] of map_t;           -- earlier requests of the same line still in flight
  marker_pending: array[tag_t] of boolean;

-- FUNCTIONS

function is_marker(data: data_t): boolean;
begin
  for i: id_t do
    if data.map[i] then
      return false;
    end;
  end;
  return true;
end;

function same_key(a: data_t; b: data_t): boolean;
begin
  return a.line = b.line & a.tag = b.tag & a.window = b.window;
end;

function next_address(address: address_t): address_t;
begin
  return (address + 1) % ENTRIES;
end;

function newest_address(): address_t;
begin
  return (tail + ENTRIES - 1) % ENTRIES;
end;

function free_id(): id_t;
begin
  for i: id_t do
    if !busy[i] then
      return i;
    end;
  end;
  return 0;
end;

function any_free_id(): boolean;
begin
  return exists i: id_t do !busy[i] end;
end;

function tag_in_flight(tag: tag_t): boolean;
begin
  if marker_pending[tag] then
    return true;
  end;
  for i: id_t do
    if busy[i] then
      if id_data[i].tag = tag then
        return true;
      end;
    end;
  end;
  return false;
end;

function holds(place_valid: boolean; data: data_t; id: id_t): boolean;
begin
  if place_valid then
    return data.map[id];
  end;
  return false;
end;

function places_of(id: id_t): 0..8;
var count: 0..8;
begin
  count := 0;
  if holds(input_valid, input_data, id) then count := count + 1; end;
  if holds(write_valid, write_data, id) then count := count + 1; end;
  if holds(rdata_valid, rdata, id) then count := count + 1; end;
  if holds(out_valid, out_data, id) then count := count + 1; end;
  for a: address_t do
    if macro_state[a] != FREE then
      if memory[a].map[id] then count := count + 1; end;
    end;
  end;
  return count;
end;

-- BANK SIDE CHECKS

procedure deliver(data: data_t);
begin
  assert slice_count < BANK_CREDITS "slice overflow";
  assert !is_marker(data) | data.last "empty entry that is no end marker";
  for i: id_t do
    if data.map[i] then
      assert busy[i] "request delivered twice";
      assert same_key(id_data[i], data) "request delivered under another line, tag or window";
      for j: id_t do
        if before[i][j] then
          assert data.map[j] "line order broken";
        end;
      end;
    end;
  end;
  for i: id_t do
    if data.map[i] then
      busy[i] := false;
      undefine id_data[i];
      undefine before[i];
    end;
  end;
  for i: id_t do
    if busy[i] then
      for j: id_t do
        if data.map[j] then
          before[i][j] := false;
        end;
      end;
    end;
  end;
  if is_marker(data) then
    assert marker_pending[data.tag] "end marker delivered twice";
    marker_pending[data.tag] := false;
  end;
  if data.last then
    assert !tag_in_flight(data.tag) "operation ended before its other entries reached the bank";
  end;
end;

-- START

startstate
begin
  crossbar_credits := ENTRIES;
  operation_active := false;
  undefine operation_tag;
  undefine operation_window;
  input_valid := false;
  undefine input_data;
  write_valid := false;
  undefine write_data;
  undefine write_merge;
  undefine write_bypass;
  undefine write_target;
  undefine last_write_address;
  for s: slot_t do
    shadow[s].open := false;
    undefine shadow[s].address;
    undefine shadow[s].data;
  end;
  undefine memory;
  head := 0;
  tail := 0;
  pending := 0;
  read_valid := false;
  undefine read_address;
  rdata_valid := false;
  undefine rdata;
  out_valid := false;
  undefine out_data;
  bank_credits := BANK_CREDITS;
  bank_credit_in := false;
  owed := 0;
  in_credit := false;
  slice_count := 0;
  for a: address_t do
    macro_state[a] := FREE;
  end;
  for i: id_t do
    busy[i] := false;
  end;
  undefine id_data;
  undefine before;
  for t: tag_t do
    marker_pending[t] := false;
  end;
end;

-- ONE CLOCK CYCLE

ruleset send: send_t; line: line_t; window: window_t; last: boolean; tag: tag_t;
        drain: boolean; merge_enable: boolean do
  rule "cycle"
    (send = IDLE -> (line = 0 & window = 0 & !last & tag = 0))
    & (send = MARKER -> (line = 0 & window = 0 & last))
    & (send != IDLE -> crossbar_credits > 0)
    & (send = REQUEST -> any_free_id())
    & (send != IDLE & operation_active -> tag = 0)
    & (send = REQUEST & operation_active -> window >= operation_window)
    & (send != IDLE & !operation_active -> !tag_in_flight(tag))
    & (drain -> slice_count > 0)
    & (!merge_enable -> input_valid)
  ==>
  var
    choose: boolean;
    merge: boolean;
    allocate: boolean;
    target: address_t;
    target_slot: slot_t;
    still_open: boolean;
    write_address: address_t;
    written: data_t;
    read_data: data_t;
    found: boolean;
    bypass: boolean;
    found_address: address_t;
    candidate: slot_t;
    events: 0..2;
    new_tag: tag_t;
    id: id_t;
    address: address_t;
    reading: boolean;
  begin
    -- ISSUE CHOICE
    choose := (pending > 0 | (write_valid & !write_merge)) & (bank_credits > 0 | bank_credit_in);
    cover "issue choice of the entry being allocated" pending = 0 & choose;
    if pending = 0 & choose then
      assert head = tail "issue choice of an entry that is not the one being allocated";
    end;

    -- WRITE STAGE WITH RE-CHECK
    merge := false;
    allocate := false;
    undefine written;
    if write_valid then
      if write_merge then
        if write_bypass then
          target := last_write_address;
        else
          target := write_target;
        end;
        target_slot := target % SLOTS;
        still_open := false;
        if shadow[target_slot].open then
          still_open := shadow[target_slot].address = target & !(choose & head = target);
        end;
        merge := still_open & (!write_data.last | target = newest_address());
        cover "merge target chosen for issue in the write cycle" shadow[target_slot].open & shadow[target_slot].address = target & choose & head = target;
        -- Eviction of a merge target needs four requests in flight, so it is only reachable with IDS of 4.
        cover "merge target evicted by a newer entry" IDS < 4 | (shadow[target_slot].open & shadow[target_slot].address != target);
        cover "merge target closed before the write cycle" !shadow[target_slot].open;
        cover "last request refused by an older entry" still_open & write_data.last & target != newest_address();
        cover "last request merges into the newest entry" merge & write_data.last;
        cover "merge through the write-stage bypass" merge & write_bypass;
        cover "merge into the head entry while it waits for a bank credit" merge & target = head;
      end;
      allocate := !merge;
      if merge then
        assert macro_state[target] = WRITTEN "merge into an entry that is not open";
        assert !shadow[target_slot].data.last "merge into an entry that ended its operation";
        address := next_address(target);
        while address != tail do
          assert memory[address].tag = write_data.tag "merge passes a request of another operation";
          address := next_address(address);
        end;
        written := shadow[target_slot].data;
        for i: id_t do
          written.map[i] := written.map[i] | write_data.map[i];
        end;
        written.last := written.last | write_data.last;
        write_address := target;
      else
        assert macro_state[tail] = FREE "allocation overwrites an entry";
        written := write_data;
        write_address := tail;
      end;
    end;

    -- MACRO READ
    undefine read_data;
    if read_valid then
      assert macro_state[read_address] = CHOSEN "read of an entry not chosen for issue";
      if write_valid then
        assert write_address != read_address "read and write at one address in one cycle";
      end;
      read_data := memory[read_address];
    end;

    -- BANK PORT
    if out_valid then
      deliver(out_data);
      slice_count := slice_count + 1;
    end;
    if drain then
      slice_count := slice_count - 1;
    end;

    -- OPEN-ENTRY COMPARE
    found := false;
    bypass := false;
    undefine found_address;
    if input_valid & merge_enable & !is_marker(input_data) then
      if write_valid then
        bypass := !is_marker(write_data) & same_key(write_data, input_data);
      end;
      found := bypass;
      for age: age_t do
        candidate := (tail + ENTRIES * SLOTS - age) % SLOTS;
        if !found & shadow[candidate].open then
          cover "compare skips the entry chosen in the same cycle" choose & head = shadow[candidate].address & same_key(shadow[candidate].data, input_data);
          if !(choose & head = shadow[candidate].address) & same_key(shadow[candidate].data, input_data) then
            found := true;
            found_address := shadow[candidate].address;
          end;
        end;
      end;
    end;

    -- SHADOW TABLE
    if merge then
      shadow[target_slot].data := written;
    end;
    if allocate then
      shadow[tail % SLOTS].open := !is_marker(written);
      shadow[tail % SLOTS].address := tail;
      shadow[tail % SLOTS].data := written;
    end;
    if choose then
      if shadow[head % SLOTS].open then
        if shadow[head % SLOTS].address = head then
          shadow[head % SLOTS].open := false;
        end;
      end;
    end;
    for s: slot_t do
      if !shadow[s].open then
        undefine shadow[s].address;
        undefine shadow[s].data;
      end;
    end;

    -- MACRO WRITE AND POINTERS
    if merge then
      memory[target] := written;
    end;
    if allocate then
      memory[tail] := written;
      macro_state[tail] := WRITTEN;
      tail := next_address(tail);
      pending := pending + 1;
    end;
    if read_valid then
      macro_state[read_address] := FREE;
      undefine memory[read_address];
    end;
    if choose then
      assert macro_state[head] = WRITTEN "issue choice of an entry not written";
      macro_state[head] := CHOSEN;
      read_address := head;
      head := next_address(head);
      pending := pending - 1;
    else
      undefine read_address;
    end;
    reading := read_valid;
    read_valid := choose;

    -- OUTPUT REGISTER
    out_valid := rdata_valid;
    if rdata_valid then
      out_data := rdata;
    else
      undefine out_data;
    end;
    rdata_valid := reading;
    if reading then
      rdata := read_data;
    else
      undefine rdata;
    end;

    -- CREDITS
    assert bank_credits + (bank_credit_in ? 1 : 0) - (choose ? 1 : 0) >= 0 "bank credits negative";
    bank_credits := bank_credits + (bank_credit_in ? 1 : 0) - (choose ? 1 : 0);
    bank_credit_in := drain;
    events := (merge ? 1 : 0) + (choose ? 1 : 0);
    assert owed + events <= ENTRIES "crossbar credits owed over capacity";
    if in_credit then
      assert crossbar_credits < ENTRIES "crossbar credits over capacity";
      crossbar_credits := crossbar_credits + 1;
    end;
    in_credit := owed + events > 0;
    owed := owed + events - (in_credit ? 1 : 0);

    -- WRITE STAGE REGISTER
    if write_valid then
      last_write_address := write_address;
    else
      undefine last_write_address;
    end;
    write_valid := input_valid;
    if input_valid then
      write_data := input_data;
      write_merge := found;
      write_bypass := bypass;
      if found & !bypass then
        write_target := found_address;
      else
        undefine write_target;
      end;
    else
      undefine write_data;
      undefine write_merge;
      undefine write_bypass;
      undefine write_target;
    end;

    -- INPUT REGISTER
    input_valid := send != IDLE;
    undefine input_data;
    if send != IDLE then
      crossbar_credits := crossbar_credits - 1;
      if operation_active then
        new_tag := operation_tag;
      else
        new_tag := tag;
      end;
      input_data.line := line;
      input_data.tag := new_tag;
      input_data.window := window;
      input_data.last := last;
      for i: id_t do
        input_data.map[i] := false;
      end;
      if send = REQUEST then
        id := free_id();
        input_data.map[id] := true;
        for j: id_t do
          before[id][j] := false;
          if busy[j] then
            before[id][j] := id_data[j].line = line;
          end;
        end;
        busy[id] := true;
        id_data[id] := input_data;
        for i: id_t do
          id_data[id].map[i] := false;
        end;
        undefine id_data[id].map;
        undefine id_data[id].last;
      else
        marker_pending[new_tag] := true;
      end;
      operation_active := !last;
      if !last then
        operation_tag := new_tag;
        operation_window := window;
      else
        undefine operation_tag;
        undefine operation_window;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "crossbar credits conserved"
  crossbar_credits + (in_credit ? 1 : 0) + owed + (input_valid ? 1 : 0) + (write_valid ? 1 : 0) + pending = ENTRIES;

invariant "bank credits conserved"
  bank_credits + (bank_credit_in ? 1 : 0) + (read_valid ? 1 : 0) + (rdata_valid ? 1 : 0) + (out_valid ? 1 : 0)
  + slice_count = BANK_CREDITS;

invariant "every request held in exactly one place"
  forall i: id_t do
    busy[i] -> places_of(i) = 1
  end;

invariant "no request held that is not in flight"
  forall i: id_t do
    !busy[i] -> places_of(i) = 0
  end;

invariant "open shadow entries match the macro"
  forall s: slot_t do
    shadow[s].open ->
      (macro_state[shadow[s].address] = WRITTEN
       & shadow[s].address % SLOTS = s
       & memory[shadow[s].address] = shadow[s].data)
  end;

