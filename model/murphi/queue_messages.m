const
  TAGS: 2;
  LINES: 2;
  QUEUE_ENTRIES: 4;
  SLICE_ENTRIES: 2;
  MERGE_DEPTH: 3;          -- newest open entries that take a merge
  REQUESTS_PER_BANK: 3;    -- requests of one operation to the bank before its last

type
  tag_t: 0..TAGS-1;
  line_t: 0..LINES-1;
  queue_index_t: 0..QUEUE_ENTRIES-1;
  queue_count_t: 0..QUEUE_ENTRIES;
  slice_index_t: 0..SLICE_ENTRIES-1;
  slice_count_t: 0..SLICE_ENTRIES;
  request_count_t: 0..REQUESTS_PER_BANK+1;
  operation_index_t: 0..TAGS-1;
  operation_count_t: 0..TAGS;
  depth_t: 1..MERGE_DEPTH;
  transfer_t: enum { REQUEST, LAST_REQUEST, END_MARKER };

  entry_t: record
    tag: tag_t;
    line: line_t;
    requests: request_count_t;    -- zero for an end marker
    last: boolean;
    open: boolean;
  end;

  operation_t: record
    tag: tag_t;
    sent: request_count_t;
    delivered: request_count_t;
    ended: boolean;               -- last transfer sent to this bank
    other_banks_ended: boolean;   -- last transfers sent to every other bank
  end;

var
  queue: array[queue_index_t] of entry_t;
  queue_count: queue_count_t;
  slice: array[slice_index_t] of entry_t;
  slice_count: slice_count_t;
  slice_credits: slice_count_t;
  slice_credits_returning: slice_count_t;
  crossbar_credits: queue_count_t;
  crossbar_credits_returning: queue_count_t;
  operation: array[operation_index_t] of operation_t;    -- sequencer FIFO, oldest first
  operation_count: operation_count_t;
  sending: operation_count_t;                             -- operation the crossbar is sending
  bank_ends: operation_count_t;                           -- this bank
  other_bank_ends: operation_count_t;                     -- taken when every other bank has ended

-- FUNCTIONS

function tag_in_use(tag: tag_t): boolean;
begin
  for i: operation_index_t do
    if i < operation_count & operation[i].tag = tag then
      return true;
    end;
  end;
  return false;
end;

function tag_queued(tag: tag_t): boolean;
begin
  for i: queue_index_t do
    if i < queue_count & queue[i].tag = tag then
      return true;
    end;
  end;
  for i: slice_index_t do
    if i < slice_count & slice[i].tag = tag then
      return true;
    end;
  end;
  return false;
end;

function operation_of(tag: tag_t): operation_count_t;
begin
  for i: operation_index_t do
    if i < operation_count & operation[i].tag = tag then
      return i;
    end;
  end;
  return TAGS;
end;

function may_send(kind: transfer_t): boolean;
begin
  return sending < operation_count
       & !operation[sending].ended
       & crossbar_credits > 0
       & (kind != REQUEST | operation[sending].sent < REQUESTS_PER_BANK);
end;

function merge_target_ok(depth: depth_t; kind: transfer_t; line: line_t): boolean;
var position: queue_index_t;
begin
  if depth > queue_count | kind = END_MARKER then
    return false;
  end;
  position := queue_count - depth;
  for i: queue_index_t do
    if i > position & i < queue_count & queue[i].line = line then
      return false;
    end;
  end;
  return queue[position].open
       & queue[position].tag = operation[sending].tag
       & queue[position].line = line
       & (kind = REQUEST | depth = 1);
end;

function drained(): boolean;
begin
  return queue_count = 0 & slice_count = 0 & operation_count = 0;
end;

procedure record_sent(kind: transfer_t);
begin
  if kind != END_MARKER then
    operation[sending].sent := operation[sending].sent + 1;
  end;
  if kind != REQUEST then
    operation[sending].ended := true;
    if operation[sending].other_banks_ended then
      sending := sending + 1;
    end;
  end;
  crossbar_credits := crossbar_credits - 1;
end;

procedure check_arrival();
begin
  for i: queue_index_t do
    if i < queue_count then
      assert !(queue[i].tag = operation[sending].tag & queue[i].last)
        "queue took a transfer of an operation that already ended in this bank";
    end;
  end;
end;

-- START

startstate
begin
  undefine queue;
  queue_count := 0;
  undefine slice;
  slice_count := 0;
  slice_credits := SLICE_ENTRIES;
  slice_credits_returning := 0;
  crossbar_credits := QUEUE_ENTRIES;
  crossbar_credits_returning := 0;
  undefine operation;
  operation_count := 0;
  sending := 0;
  bank_ends := 0;
  other_bank_ends := 0;
end;

-- SEQUENCER ACCEPTS AN OPERATION

ruleset tag: tag_t do
  rule "operation accepted"
    operation_count < TAGS & !tag_in_use(tag)
  ==>
  begin
    operation[operation_count].tag := tag;
    operation[operation_count].sent := 0;
    operation[operation_count].delivered := 0;
    operation[operation_count].ended := false;
    operation[operation_count].other_banks_ended := false;
    operation_count := operation_count + 1;
  end;
end;

-- CROSSBAR TO THE OTHER BANKS

rule "other banks end"
  sending < operation_count & !operation[sending].other_banks_ended
==>
begin
  operation[sending].other_banks_ended := true;
  if operation[sending].ended then
    sending := sending + 1;
  end;
end;

rule "other banks signal their ends"
  other_bank_ends < sending
==>
begin
  other_bank_ends := other_bank_ends + 1;
end;

-- CROSSBAR TO THE QUEUE, NEW ENTRY

ruleset kind: transfer_t; line: line_t do
  rule "transfer allocates"
    may_send(kind) & (kind != END_MARKER | line = 0)
  ==>
  begin
    check_arrival();
    assert queue_count < QUEUE_ENTRIES "queue overflow";
    queue[queue_count].tag := operation[sending].tag;
    queue[queue_count].line := line;
    queue[queue_count].requests := (kind = END_MARKER ? 0 : 1);
    queue[queue_count].last := (kind != REQUEST);
    queue[queue_count].open := (kind != END_MARKER);
    queue_count := queue_count + 1;
    record_sent(kind);
  end;
end;

-- CROSSBAR TO THE QUEUE, MERGE

ruleset kind: transfer_t; line: line_t; depth: depth_t do
  rule "request merges"
    may_send(kind) & merge_target_ok(depth, kind, line)
  ==>
  var position: queue_index_t;
  begin
    check_arrival();
    position := queue_count - depth;
    for i: queue_index_t do
      if i > position & i < queue_count then
        assert queue[i].tag = operation[sending].tag "merge passes a request of another operation";
        assert queue[i].line != line "merge passes a request of its own line";
      end;
    end;
    cover "last request merges" kind = LAST_REQUEST;
    cover "merge into an older entry of another line" depth > 1;
    queue[position].requests := queue[position].requests + 1;
    queue[position].last := queue[position].last | (kind = LAST_REQUEST);
    crossbar_credits_returning := crossbar_credits_returning + 1;
    record_sent(kind);
  end;
end;

-- QUEUE ISSUES TO THE SLICE

rule "queue issues"
  queue_count > 0 & slice_credits > 0
==>
begin
  assert slice_count < SLICE_ENTRIES "slice overflow";
  slice[slice_count] := queue[0];
  slice[slice_count].open := false;
  slice_count := slice_count + 1;
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  slice_credits := slice_credits - 1;
  crossbar_credits_returning := crossbar_credits_returning + 1;
end;

-- CREDITS BACK TO THE CROSSBAR

rule "crossbar credit returns"
  crossbar_credits_returning > 0
==>
begin
  assert crossbar_credits < QUEUE_ENTRIES "crossbar credits over capacity";
  crossbar_credits := crossbar_credits + 1;
  crossbar_credits_returning := crossbar_credits_returning - 1;
end;

-- SLICE TO THE BANK PORT

rule "slice delivers"
  slice_count > 0
==>
var index: operation_count_t;
begin
  index := operation_of(slice[0].tag);
  assert index < operation_count "bank entry of no outstanding operation";
  assert slice[0].requests > 0 | slice[0].last "empty entry that is no end marker";
  operation[index].delivered := operation[index].delivered + slice[0].requests;
  assert operation[index].delivered <= operation[index].sent "request delivered twice";
  if slice[0].last then
    assert bank_ends < TAGS "bank end with no operation to count it";
    bank_ends := bank_ends + 1;
  end;
  for i: slice_index_t do
    if i + 1 < slice_count then
      slice[i] := slice[i + 1];
    end;
  end;
  slice_count := slice_count - 1;
  undefine slice[slice_count];
  slice_credits_returning := slice_credits_returning + 1;
end;

-- CREDITS BACK TO THE QUEUE

rule "slice credit returns"
  slice_credits_returning > 0
==>
begin
  assert slice_credits < SLICE_ENTRIES "slice credits over capacity";
  slice_credits := slice_credits + 1;
  slice_credits_returning := slice_credits_returning - 1;
end;

-- COMPLETION

rule "operation completes"
  operation_count > 0 & sending > 0 & bank_ends > 0 & other_bank_ends > 0
==>
begin
  assert operation[0].delivered = operation[0].sent "completion before every request reached the bank";
  assert !tag_queued(operation[0].tag) "completion while an entry of the operation is queued";
  cover "bank ends counted ahead of completion" bank_ends > 1;
  bank_ends := bank_ends - 1;
  other_bank_ends := other_bank_ends - 1;
  for i: operation_index_t do
    if i + 1 < operation_count then
      operation[i] := operation[i + 1];
    end;
  end;
  operation_count := operation_count - 1;
  undefine operation[operation_count];
  sending := sending - 1;
end;

-- PROPERTIES

invariant "crossbar credits conserved"
  crossbar_credits + crossbar_credits_returning + queue_count = QUEUE_ENTRIES;

invariant "slice credits conserved"
  slice_credits + slice_credits_returning + slice_count = SLICE_ENTRIES;

liveness "queue drains"
  drained();
