-- SIZES
-- One rank, one bank and one row of two column pairs, with requests to the
-- second one only. Cycle timing, the skid and look-up stages and the resets
-- are in the pipeline model. Register accesses and the second-device record
-- are left out.

const
  COLUMN_PAIRS: 2;
  REQUEST_COLUMN: COLUMN_PAIRS - 1;  -- requests go to the last column pair only
  REQUEST_SLOTS: 2;              -- completion slots open to requests
  REQUEST_ENTRIES: 2;            -- queue entries open to requests
  COPY_ENTRIES: 2;               -- queue entries kept for the copy
  SCHEDULER_SLOTS: 2;            -- scheduler queue slots a subchannel
  MERGE_CREDITS: 1;              -- credits a merged pair takes on each subchannel
  QUEUE_SIZE: REQUEST_ENTRIES + COPY_ENTRIES;
  COMMAND_MAX: 2 * SCHEDULER_SLOTS;
  FIFO_SIZE: REQUEST_SLOTS + 2;
  BAD: 2;                        -- uncorrectable line
  JUNK: 3;                       -- wrong data with valid check symbols

type
  ColumnPair: 0..COLUMN_PAIRS - 1;
  Half: 0..1;
  Subchannel: 0..1;
  Device: 0..1;
  Line: 0..2 * COLUMN_PAIRS - 1;
  SlotId: 0..REQUEST_SLOTS + 1;
  RequestSlot: 0..REQUEST_SLOTS - 1;
  RequestCount: 0..REQUEST_SLOTS;
  Tag: 0..REQUEST_SLOTS - 1;
  Bit: 0..1;
  Data: 0..3;
  EntryIndex: 0..QUEUE_SIZE - 1;
  EntryCount: 0..QUEUE_SIZE;
  CommandIndex: 0..COMMAND_MAX - 1;
  CommandCount: 0..COMMAND_MAX;
  FifoIndex: 0..FIFO_SIZE - 1;
  FifoCount: 0..FIFO_SIZE;
  Credit: 0..SCHEDULER_SLOTS;

  Form: enum { FORM_INDEPENDENT, FORM_PAIRED, FORM_JUNK };
  SlotState: enum { FREE, QUEUED, SENT, ISSUED, DONE, FILLED };
  SwitchPhase: enum { SWITCH_IDLE, SWITCH_PENDING, SWITCH_DRAIN, SWITCH_COPY, SWITCH_DONE };
  CopyStep: enum { STEP_READ0, STEP_READ1, STEP_WRITE0, STEP_WRITE1, STEP_WAIT_PICK };

  Entry: record
    copy: boolean;
    write: boolean;
    line: Line;
    slot: SlotId;
    paired: boolean;
  end;

  Slot: record
    state: SlotState;
    write: boolean;
    line: Line;
    tag: Tag;
    data: Data;                  -- read data on its way to the completion
    paired: boolean;             -- command form, from the pick on
    partner: SlotId;             -- other line of a merged pair
  end;

  Command: record
    id: SlotId;
    write: boolean;
    paired: boolean;
    merged: boolean;
    line: Line;                  -- half 0 line of a merged pair
  end;

  Outstanding: record
    write: boolean;
    line: Line;
    tag: Tag;
    value: Bit;                  -- write data, or the value a read must return
    accessed: boolean;
  end;

var
  -- HOME AGENT
  outstanding: array [RequestSlot] of Outstanding;
  outstandingCount: RequestCount;
  reference: array [Line] of Bit;

  -- BLOCK
  queue: array [EntryIndex] of Entry;
  entryCount: EntryCount;
  slots: array [SlotId] of Slot;
  slotHead: RequestSlot;
  credits: array [Subchannel] of Credit;
  readFifo: array [Subchannel] of array [FifoIndex] of SlotId;
  readCount: array [Subchannel] of FifoCount;
  writeFifo: array [FifoIndex] of SlotId;
  writeCount: FifoCount;

  -- SWITCH AND COPY
  switchPhase: SwitchPhase;
  copyColumn: ColumnPair;
  copyStep: CopyStep;

  -- SCHEDULER AND DRAM
  commands: array [CommandIndex] of Command;
  commandCount: CommandCount;
  creditsInFlight: array [Subchannel] of Credit;
  form: array [Line] of Form;
  stored: array [Line] of Data;
  failedLine: Line;              -- starts uncorrectable

-- ADDRESSES

function columnPairOf(line: Line): ColumnPair;
begin
  return line / 2;
end;

function halfOf(line: Line): Half;
begin
  return line % 2;
end;

function buddyOf(line: Line): Line;
begin
  if line % 2 = 0 then
    return line + 1;
  else
    return line - 1;
  endif;
end;

function isCopySlot(id: SlotId): boolean;
begin
  return id >= REQUEST_SLOTS;
end;

-- ENTRY STATE

function pickStopped(): boolean;
begin
  return switchPhase = SWITCH_PENDING | switchPhase = SWITCH_DRAIN;
end;

function copyBlocked(i: EntryIndex): boolean;
begin
  return !queue[i].copy & switchPhase = SWITCH_COPY & columnPairOf(queue[i].line) = copyColumn;
end;

function readyAlone(i: EntryIndex): boolean;
begin
  if i >= entryCount | pickStopped() | copyBlocked(i) then
    return false;
  endif;

  -- older entries to the same line
  for j: EntryIndex do
    if j < i & queue[j].line = queue[i].line then
      if !(queue[i].copy & copyBlocked(j)) then
        return false;
      endif;
    endif;
  end;
  return true;
end;

-- a copy write half is ready only together with its buddy
function entryReady(i: EntryIndex): boolean;
begin
  if !readyAlone(i) then
    return false;
  endif;
  if queue[i].copy & queue[i].write then
    return exists j: EntryIndex do
      j != i & readyAlone(j) & queue[j].copy & queue[j].write & queue[j].line = buddyOf(queue[i].line)
    end;
  endif;
  return true;
end;

function mergePartner(i: EntryIndex): EntryCount;
begin
  if !queue[i].paired then
    return QUEUE_SIZE;
  endif;
  for j: EntryIndex do
    if j != i & entryReady(j) then
      if queue[j].paired & queue[j].line = buddyOf(queue[i].line) & queue[j].write = queue[i].write & queue[j].copy = queue[i].copy then
        return j;
      endif;
    endif;
  end;
  return QUEUE_SIZE;
end;

function entryUses(i: EntryIndex; s: Subchannel): boolean;
begin
  return queue[i].paired | halfOf(queue[i].line) = s;
end;

function creditNeed(i: EntryIndex): Credit;
begin
  if MERGE_CREDITS > 1 & mergePartner(i) != QUEUE_SIZE then
    return MERGE_CREDITS;
  endif;
  return 1;
end;

function needMet(i: EntryIndex): boolean;
begin
  return forall s: Subchannel do
    !entryUses(i, s) | credits[s] >= creditNeed(i)
  end;
end;

-- oldest ready entry, or the oldest one that leaves its reservation alone
function pickIndex(): EntryCount;
var
  oldest: EntryCount;
begin
  oldest := QUEUE_SIZE;
  for i: EntryIndex do
    if oldest = QUEUE_SIZE & entryReady(i) then
      oldest := i;
    endif;
  end;
  if oldest = QUEUE_SIZE then
    return QUEUE_SIZE;
  endif;
  if needMet(oldest) then
    return oldest;
  endif;

  for i: EntryIndex do
    if i > oldest & entryReady(i) & needMet(i) then
      if forall s: Subchannel do !(entryUses(i, s) & entryUses(oldest, s)) end then
        return i;
      endif;
    endif;
  end;
  return QUEUE_SIZE;
end;

-- QUEUE AND SCHEDULER UPKEEP

procedure removeEntry(i: EntryIndex);
begin
  for j: EntryIndex do
    if j >= i & j + 1 < entryCount then
      queue[j] := queue[j + 1];
    endif;
  end;
  undefine queue[entryCount - 1];
  entryCount := entryCount - 1;
end;

procedure insertEntry(copy: boolean; write: boolean; line: Line; slot: SlotId; paired: boolean);
begin
  assert entryCount < QUEUE_SIZE "insertion into a full queue";
  queue[entryCount].copy := copy;
  queue[entryCount].write := write;
  queue[entryCount].line := line;
  queue[entryCount].slot := slot;
  queue[entryCount].paired := paired;
  entryCount := entryCount + 1;
end;

function requestEntries(): EntryCount;
var
  count: EntryCount;
begin
  count := 0;
  for i: EntryIndex do
    if i < entryCount & !queue[i].copy then
      count := count + 1;
    endif;
  end;
  return count;
end;

function copyEntries(): EntryCount;
begin
  return entryCount - requestEntries();
end;

function commandUses(k: CommandIndex; s: Subchannel): boolean;
begin
  return commands[k].paired | halfOf(commands[k].line) = s;
end;

function commandSlots(k: CommandIndex): Credit;
begin
  if commands[k].merged then
    return MERGE_CREDITS;
  endif;
  return 1;
end;

function schedulerUse(s: Subchannel): CommandCount;
var
  count: CommandCount;
begin
  count := 0;
  for k: CommandIndex do
    if k < commandCount & commandUses(k, s) then
      count := count + commandSlots(k);
    endif;
  end;
  return count;
end;

function commandHasLine(k: CommandIndex; line: Line): boolean;
begin
  return commands[k].line = line | (commands[k].merged & buddyOf(commands[k].line) = line);
end;

function commandsShareLine(a: CommandIndex; b: CommandIndex): boolean;
begin
  return exists l: Line do commandHasLine(a, l) & commandHasLine(b, l) end;
end;

function writePendingTo(line: Line): boolean;
begin
  return exists i: FifoIndex do
    i < writeCount
    & (slots[writeFifo[i]].line = line
       | (!isundefined(slots[writeFifo[i]].partner) & slots[slots[writeFifo[i]].partner].line = line))
  end;
end;

-- DRAM turnaround keeps a later command to the line behind the write's data
function writeDataPending(k: CommandIndex): boolean;
begin
  return exists l: Line do commandHasLine(k, l) & writePendingTo(l) end;
end;

-- HOME AGENT VIEW

function outstandingIndex(id: RequestSlot): RequestSlot;
begin
  return (id + REQUEST_SLOTS - slotHead) % REQUEST_SLOTS;
end;

function freeWriteTag(): Tag;
begin
  for t: Tag do
    if !exists i: RequestSlot do i < outstandingCount & outstanding[i].write & outstanding[i].tag = t end then
      return t;
    endif;
  end;
  error "no free write tag";
  return 0;
end;

function pullWriteData(tag: Tag): Bit;
var
  found: RequestCount;
  value: Bit;
begin
  found := 0;
  for i: RequestSlot do
    if i < outstandingCount & outstanding[i].write & outstanding[i].tag = tag then
      found := found + 1;
      value := outstanding[i].value;
    endif;
  end;
  assert found = 1 "write pull tag does not name exactly one outstanding write";
  return value;
end;

procedure markAccessed(id: SlotId);
var
  position: RequestSlot;
begin
  if !isCopySlot(id) then
    position := outstandingIndex(id);
    for i: RequestSlot do
      if i < position & outstanding[i].line = outstanding[position].line then
        assert outstanding[i].accessed "commands to one line out of acceptance order";
      endif;
    end;
    outstanding[position].accessed := true;
  endif;
end;

-- DRAM

function readLine(line: Line; paired: boolean): Data;
begin
  if (paired & form[line] = FORM_PAIRED) | (!paired & form[line] = FORM_INDEPENDENT) then
    return stored[line];
  endif;
  return JUNK;
end;

procedure writeLine(line: Line; paired: boolean; merged: boolean; value: Data);
begin
  if paired then
    if !merged & form[buddyOf(line)] != FORM_PAIRED then
      form[buddyOf(line)] := FORM_JUNK;
    endif;
    form[line] := FORM_PAIRED;
  else
    if form[buddyOf(line)] = FORM_PAIRED then
      form[buddyOf(line)] := FORM_JUNK;
    endif;
    form[line] := FORM_INDEPENDENT;
  endif;
  stored[line] := value;
end;

procedure checkForm(id: SlotId);
begin
  if !(isCopySlot(id) & slots[id].write) then
    if slots[id].paired then
      assert form[slots[id].line] = FORM_PAIRED "paired command to a line that is not paired";
    else
      assert form[slots[id].line] = FORM_INDEPENDENT "independent command to a line that is not independent";
    endif;
  else
    assert form[slots[id].line] = FORM_INDEPENDENT "copy write to a line that is not independent";
  endif;
end;

-- SLOT HOLDERS

function namesSlot(first: SlotId; id: SlotId): boolean;
begin
  return first = id | (!isundefined(slots[first].partner) & slots[first].partner = id);
end;

function queueHolders(id: SlotId): EntryCount;
var
  count: EntryCount;
begin
  count := 0;
  for i: EntryIndex do
    if i < entryCount & queue[i].slot = id then
      count := count + 1;
    endif;
  end;
  return count;
end;

function commandHolders(id: SlotId): CommandCount;
var
  count: CommandCount;
begin
  count := 0;
  for k: CommandIndex do
    if k < commandCount then
      if commands[k].id = id | (commands[k].merged & slots[commands[k].id].partner = id) then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function writeHolders(id: SlotId): FifoCount;
var
  count: FifoCount;
begin
  count := 0;
  for i: FifoIndex do
    if i < writeCount & namesSlot(writeFifo[i], id) then
      count := count + 1;
    endif;
  end;
  return count;
end;

function readHolders(id: SlotId; s: Subchannel): FifoCount;
var
  count: FifoCount;
begin
  count := 0;
  for i: FifoIndex do
    if i < readCount[s] & namesSlot(readFifo[s][i], id) then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- QUIESCENCE

function quiet(): boolean;
begin
  return outstandingCount = 0 & entryCount = 0 & commandCount = 0 & writeCount = 0
       & (forall s: Subchannel do readCount[s] = 0 & credits[s] = SCHEDULER_SLOTS end)
       & (forall id: SlotId do slots[id].state = FREE end)
       & (switchPhase = SWITCH_IDLE | switchPhase = SWITCH_DONE);
end;

ruleset faulty: boolean do
  startstate "reset"
  begin
    undefine outstanding;
    outstandingCount := 0;
    for l: Line do
      reference[l] := 0;
      form[l] := FORM_INDEPENDENT;
      stored[l] := 0;
    end;

    undefine queue;
    entryCount := 0;
    undefine slots;
    for id: SlotId do
      slots[id].state := FREE;
    end;
    slotHead := 0;
    undefine readFifo;
    undefine writeFifo;
    writeCount := 0;
    for s: Subchannel do
      credits[s] := 0;
      readCount[s] := 0;
      creditsInFlight[s] := SCHEDULER_SLOTS;
    end;

    switchPhase := SWITCH_IDLE;
      undefine copyColumn;
    undefine copyStep;

    undefine commands;
    commandCount := 0;
    undefine failedLine;
    if faulty then
      failedLine := 2 * REQUEST_COLUMN;
      stored[failedLine] := BAD;
    endif;
  end;
end;

-- REQUESTS

ruleset line: Line; write: boolean do
  rule "accept request"
    columnPairOf(line) = REQUEST_COLUMN & outstandingCount < REQUEST_SLOTS & requestEntries() < REQUEST_ENTRIES
  ==>
  var
    id: RequestSlot;
    paired: boolean;
  begin
    id := (slotHead + outstandingCount) % REQUEST_SLOTS;
    assert slots[id].state = FREE "request slot taken twice";

    outstanding[outstandingCount].write := write;
    outstanding[outstandingCount].line := line;
    outstanding[outstandingCount].accessed := false;
    if write then
      outstanding[outstandingCount].tag := freeWriteTag();
      reference[line] := 1 - reference[line];
    else
      outstanding[outstandingCount].tag := 0;
    endif;
    outstanding[outstandingCount].value := reference[line];

    slots[id].state := QUEUED;
    slots[id].write := write;
    slots[id].line := line;
    slots[id].tag := outstanding[outstandingCount].tag;
    outstandingCount := outstandingCount + 1;

    -- mode at insertion
    paired := switchPhase = SWITCH_DONE | (switchPhase = SWITCH_COPY & columnPairOf(line) < copyColumn);
    insertEntry(false, write, line, id, paired);
  end;
end;

-- PICK

rule "pick"
  pickIndex() != QUEUE_SIZE
==>
var
  pick: EntryIndex;
  partner: EntryCount;
  first: EntryIndex;
  merged: boolean;
  flip: boolean;
begin
  pick := pickIndex();
  partner := mergePartner(pick);
  merged := partner != QUEUE_SIZE;

  -- credits
  for s: Subchannel do
    if entryUses(pick, s) then
      assert credits[s] >= creditNeed(pick) "pick without its credits";
      credits[s] := credits[s] - creditNeed(pick);
    endif;
  end;

  -- command
  first := pick;
  if merged & halfOf(queue[pick].line) = 1 then
    first := partner;
  endif;
  assert commandCount < COMMAND_MAX "scheduler overflow";
  commands[commandCount].id := queue[first].slot;
  commands[commandCount].write := queue[pick].write;
  commands[commandCount].paired := queue[pick].paired;
  commands[commandCount].merged := merged;
  commands[commandCount].line := queue[first].line;
  commandCount := commandCount + 1;
  for s: Subchannel do
    assert schedulerUse(s) <= SCHEDULER_SLOTS "command sent without a scheduler slot";
  end;

  -- slot table
  slots[queue[pick].slot].state := SENT;
  slots[queue[pick].slot].paired := queue[pick].paired;
  if merged then
    slots[queue[partner].slot].state := SENT;
    slots[queue[partner].slot].paired := true;
    slots[queue[pick].slot].partner := queue[partner].slot;
    slots[queue[partner].slot].partner := queue[pick].slot;
  endif;

  -- a copy write flips its column pair
  flip := queue[pick].copy & queue[pick].write;
  if flip then
    assert merged "copy write picked without its buddy";
    assert copyStep = STEP_WAIT_PICK "copy write picked in the wrong copy step";
  endif;

  if merged & partner > pick then
    removeEntry(partner);
    removeEntry(pick);
  elsif merged then
    removeEntry(pick);
    removeEntry(partner);
  else
    removeEntry(pick);
  endif;

  if flip then
    for i: EntryIndex do
      if i < entryCount & !queue[i].copy & columnPairOf(queue[i].line) = copyColumn then
        queue[i].paired := true;
      endif;
    end;
    if copyColumn = COLUMN_PAIRS - 1 then
      switchPhase := SWITCH_DONE;
      undefine copyColumn;
      undefine copyStep;
    else
      copyColumn := copyColumn + 1;
      copyStep := STEP_READ0;
    endif;
  endif;
end;

-- SCHEDULER

ruleset k: CommandIndex do
  rule "scheduler issues"
    k < commandCount
    & !(exists j: CommandIndex do j < k & commandsShareLine(j, k) end)
    & !writeDataPending(k)
  ==>
  var
    command: Command;
    second: SlotId;
  begin
    command := commands[k];
    for j: CommandIndex do
      if j >= k & j + 1 < commandCount then
        commands[j] := commands[j + 1];
      endif;
    end;
    undefine commands[commandCount - 1];
    commandCount := commandCount - 1;

    -- credit return
    for s: Subchannel do
      if command.paired | halfOf(command.line) = s then
        if command.merged then
          creditsInFlight[s] := creditsInFlight[s] + MERGE_CREDITS;
        else
          creditsInFlight[s] := creditsInFlight[s] + 1;
        endif;
      endif;
    end;

    -- issue notice
    assert slots[command.id].state = SENT "issue notice for a slot with no command";
    slots[command.id].state := ISSUED;
    markAccessed(command.id);
    if command.merged then
      second := slots[command.id].partner;
      assert slots[second].state = SENT "issue notice for a merged line with no command";
      slots[second].state := ISSUED;
      markAccessed(second);
    endif;

    if command.write then
      writeFifo[writeCount] := command.id;
      writeCount := writeCount + 1;
    else
      checkForm(command.id);
      slots[command.id].data := readLine(slots[command.id].line, command.paired);
      if command.merged then
        checkForm(second);
        slots[second].data := readLine(slots[second].line, true);
      endif;
      for s: Subchannel do
        if command.paired | halfOf(command.line) = s then
          readFifo[s][readCount[s]] := command.id;
          readCount[s] := readCount[s] + 1;
        endif;
      end;
    endif;
  end;
end;

ruleset s: Subchannel do
  rule "credit returns"
    creditsInFlight[s] > 0
  ==>
  begin
    assert credits[s] < SCHEDULER_SLOTS "credit counter overflow";
    credits[s] := credits[s] + 1;
    creditsInFlight[s] := creditsInFlight[s] - 1;
  end;
end;

-- READ DATA AND DECODE

ruleset s: Subchannel do
  rule "read data decoded"
    readCount[s] > 0
    & (!slots[readFifo[s][0]].paired | (s = 0 & readCount[1] > 0 & readFifo[1][0] = readFifo[0][0]))
  ==>
  var
    id: SlotId;
    merged: boolean;
    second: SlotId;
  begin
    id := readFifo[s][0];
    merged := !isundefined(slots[id].partner);
    if merged then
      second := slots[id].partner;
    endif;
    for u: Subchannel do
      if u = s | slots[id].paired then
        for i: FifoIndex do
          if i + 1 < readCount[u] then
            readFifo[u][i] := readFifo[u][i + 1];
          endif;
        end;
        undefine readFifo[u][readCount[u] - 1];
        readCount[u] := readCount[u] - 1;
      endif;
    end;

    for v: SlotId do
      if v = id | (merged & second = v) then
        assert slots[v].state = ISSUED & !slots[v].write "read data for a slot with no read";
        if isCopySlot(v) then
          slots[v].state := FILLED;
          undefine slots[v].paired;
        else
          slots[v].state := DONE;
          undefine slots[v].paired;
        endif;
        undefine slots[v].partner;
      endif;
    end;
  end;
end;

-- WRITE DATA

rule "write data sent"
  writeCount > 0
==>
var
  id: SlotId;
  merged: boolean;
  second: SlotId;
  value: Data;
begin
  id := writeFifo[0];
  for i: FifoIndex do
    if i + 1 < writeCount then
      writeFifo[i] := writeFifo[i + 1];
    endif;
  end;
  undefine writeFifo[writeCount - 1];
  writeCount := writeCount - 1;

  merged := !isundefined(slots[id].partner);
  if merged then
    second := slots[id].partner;
  endif;
  for v: SlotId do
    if v = id | (merged & second = v) then
      assert slots[v].state = ISSUED & slots[v].write "write data for a slot with no write";
      checkForm(v);
      if isCopySlot(v) then
        -- poisoned lines stay uncorrectable
        value := slots[v].data;
      else
        value := pullWriteData(slots[v].tag);
      endif;
      writeLine(slots[v].line, slots[v].paired, merged, value);
    endif;
  end;

  for v: SlotId do
    if v = id | (merged & second = v) then
      if isCopySlot(v) then
        undefine slots[v];
        slots[v].state := FREE;
      else
        slots[v].state := DONE;
        undefine slots[v].paired;
        undefine slots[v].partner;
      endif;
    endif;
  end;
end;

-- COMPLETIONS

rule "completion"
  outstandingCount > 0 & slots[slotHead].state = DONE
==>
begin
  alias head: outstanding[0]; slot: slots[slotHead] do
    assert head.write = slot.write & head.tag = slot.tag & head.line = slot.line "completion out of acceptance order";
    if !head.write then
      if slot.data = BAD then
        assert !isundefined(failedLine) & failedLine = head.line "error reported for a line that never failed";
      else
        assert slot.data = head.value "read returned stale or wrong data";
      endif;
    endif;
  end;

  for i: RequestSlot do
    if i + 1 < outstandingCount then
      outstanding[i] := outstanding[i + 1];
    endif;
  end;
  undefine outstanding[outstandingCount - 1];
  outstandingCount := outstandingCount - 1;

  undefine slots[slotHead];
  slots[slotHead].state := FREE;
  slotHead := (slotHead + 1) % REQUEST_SLOTS;
end;

-- SWITCH

-- The first crossing names device 0, which becomes the mapped device. A
-- crossing on a copying or paired rank only records a second device, which
-- is left out, so it must leave the switch as it is.
ruleset device: Device do
  rule "threshold crossing"
    switchPhase != SWITCH_IDLE | device = 0
  ==>
  begin
    if switchPhase = SWITCH_IDLE then
      switchPhase := SWITCH_PENDING;
    endif;
  end;
end;

rule "stop rank"
  switchPhase = SWITCH_PENDING
==>
begin
  switchPhase := SWITCH_DRAIN;
end;

rule "map update"
  switchPhase = SWITCH_DRAIN
  & (forall id: SlotId do slots[id].state != SENT & slots[id].state != ISSUED end)
==>
begin
  switchPhase := SWITCH_COPY;
  copyColumn := 0;
  copyStep := STEP_READ0;
end;

-- COPY

ruleset half: Half do
  rule "copy read inserted"
    switchPhase = SWITCH_COPY
    & ((half = 0 & copyStep = STEP_READ0) | (half = 1 & copyStep = STEP_READ1))
    & slots[REQUEST_SLOTS + half].state = FREE
    & copyEntries() < COPY_ENTRIES
  ==>
  var
    id: SlotId;
  begin
    id := REQUEST_SLOTS + half;
    slots[id].state := QUEUED;
    slots[id].write := false;
    slots[id].line := 2 * copyColumn + half;
    insertEntry(true, false, 2 * copyColumn + half, id, false);
    if half = 0 then
      copyStep := STEP_READ1;
    else
      copyStep := STEP_WRITE0;
    endif;
  end;

  rule "copy write inserted"
    switchPhase = SWITCH_COPY
    & ((half = 0 & copyStep = STEP_WRITE0) | (half = 1 & copyStep = STEP_WRITE1))
    & slots[REQUEST_SLOTS + 1].state = FILLED
    & (half = 1 | slots[REQUEST_SLOTS].state = FILLED)
    & copyEntries() < COPY_ENTRIES
  ==>
  var
    id: SlotId;
  begin
    id := REQUEST_SLOTS + half;
    slots[id].state := QUEUED;
    slots[id].write := true;
    insertEntry(true, true, 2 * copyColumn + half, id, true);
    if half = 0 then
      copyStep := STEP_WRITE1;
    else
      copyStep := STEP_WAIT_PICK;
    endif;
  end;
end;

-- PROPERTIES

invariant "credits are never lost or doubled"
  forall s: Subchannel do
    credits[s] + creditsInFlight[s] + schedulerUse(s) = SCHEDULER_SLOTS
  end;

invariant "every slot has exactly one owner"
  forall id: SlotId do
    queueHolders(id) = (slots[id].state = QUEUED ? 1 : 0)
    & commandHolders(id) = (slots[id].state = SENT ? 1 : 0)
    & writeHolders(id) = (slots[id].state = ISSUED & slots[id].write ? 1 : 0)
    & forall s: Subchannel do
        readHolders(id, s) = (slots[id].state = ISSUED & !slots[id].write & (slots[id].paired | halfOf(slots[id].line) = s) ? 1 : 0)
      end
  end;

invariant "request slots follow acceptance order"
  forall i: RequestSlot do
    (i < outstandingCount) = (slots[(slotHead + i) % REQUEST_SLOTS].state != FREE)
  end;

liveness "every request completes and the copy finishes"
  quiet();
