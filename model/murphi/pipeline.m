-- SIZES
-- One rank and one bank of two rows of two column pairs, with requests to the
-- second row only, cpl_ready always high, COPY_INTERVAL at zero and at most
-- one forced map window access a run. The scheduler keeps one queue a
-- subchannel in order and moves a command's data in its issue cycle, so read
-- and write latency, write pulls and decoding are left out. Data values,
-- poisoning and tags are in the message model. The map update at a switch
-- writes one word instead of 32.

const
  ROWS: 2;
  COLUMNS: 2;
  COLUMN_PAIRS: ROWS * COLUMNS;
  FIRST_REQUEST_COLUMN: COLUMNS; -- requests go to the last row only
  REQUEST_LINES: 2 * (COLUMN_PAIRS - FIRST_REQUEST_COLUMN);
  REQUEST_SLOTS: 2;
  REQUEST_ENTRIES: 2;
  COPY_ENTRIES: 2;
  QUEUE_SIZE: REQUEST_ENTRIES + COPY_ENTRIES;
  SCHEDULER_SLOTS: 1;            -- scarce credits, so that the reservation is needed
  MERGE_CREDITS: 1;
  MAX_SKEW: 13;                  -- reset release skew between block and scheduler
  FIRST_CREDIT: 16 - MAX_SKEW;   -- earliest credit, from the block's reset release
  RESET_SYNC: 2;                 -- synchronizer stages on rst_n
  READY_CYCLE: 4;                -- end of the RAM clear, cut from 256 cycles
  PICK_BOUND: 0;                 -- cycles a reserving entry may wait with its credits in

type
  ColumnPair: 0..COLUMN_PAIRS - 1;
  Position: 0..COLUMN_PAIRS;     -- COLUMN_PAIRS once the copy is done
  Row: 0..ROWS;
  Half: 0..1;
  Subchannel: 0..1;
  Line: 0..2 * COLUMN_PAIRS - 1;
  SlotId: 0..REQUEST_SLOTS + 1;
  RequestSlot: 0..REQUEST_SLOTS - 1;
  RequestCount: 0..REQUEST_SLOTS;
  EntryIndex: 0..QUEUE_SIZE - 1;
  EntryCount: 0..QUEUE_SIZE;
  FifoIndex: 0..SCHEDULER_SLOTS - 1;
  FifoCount: 0..SCHEDULER_SLOTS;
  Credit: 0..SCHEDULER_SLOTS;
  ResetCycle: 0..READY_CYCLE;
  Wait: 0..PICK_BOUND + 1;

  MapMode: enum { MAP_INDEPENDENT, MAP_COPYING, MAP_PAIRED };
  Form: enum { FORM_INDEPENDENT, FORM_PAIRED, FORM_JUNK };
  SlotState: enum { FREE, WAITING, DONE, READING, FILLED, WRITING };
  SwitchPhase: enum { SWITCH_IDLE, SWITCH_DRAIN, SWITCH_MAP, SWITCH_COPY, SWITCH_DONE };
  CopyStep: enum { COPY_IDLE, COPY_READ0, COPY_READ1, COPY_WAIT_READS, COPY_WRITE0, COPY_WRITE1, COPY_WAIT_FLIP, COPY_WAIT_FREE };

  MapWord: record
    mode: MapMode;
    pointer: Row;
  end;

  Header: record
    write: boolean;
    line: Line;
    slot: RequestSlot;
    word: MapWord;               -- look-up stage only
  end;

  Entry: record
    copy: boolean;
    write: boolean;
    line: Line;
    slot: SlotId;
    paired: boolean;
  end;

  Command: record
    copy: boolean;
    write: boolean;
    paired: boolean;
    merged: boolean;
    line: Line;                  -- half 0 line of a merged pair
    slot: SlotId;
    partner: SlotId;             -- half 1 slot of a merged pair
  end;

  Slot: record
    state: SlotState;
    write: boolean;
    line: Line;
  end;

var
  -- RESET AND PORTS
  resetCycle: ResetCycle;
  initialCredits: array [Subchannel] of Credit;
  requestReady: boolean;

  -- SKID AND LOOK-UP
  skid: Header;
  skidValid: boolean;
  lookup: Header;
  lookupValid: boolean;

  -- QUEUE AND TABLES
  occupied: array [EntryIndex] of boolean;
  entries: array [EntryIndex] of Entry;
  older: array [EntryIndex] of array [EntryIndex] of boolean;
  sameLine: array [EntryIndex] of array [EntryIndex] of boolean;
  buddy: array [EntryIndex] of array [EntryIndex] of boolean;
  credits: array [Subchannel] of Credit;

  -- COMPLETION SLOTS
  slots: array [SlotId] of Slot;
  slotHead: RequestSlot;
  slotCount: RequestCount;

  -- MAP, SWITCH AND COPY
  map: MapWord;
  mapWritePending: boolean;
  mapWriteNow: boolean;
  mapWriteWord: MapWord;
  windowNow: boolean;
  windowUsed: boolean;
  switchPhase: SwitchPhase;
  copyPosition: Position;
  copyStep: CopyStep;

  -- SCHEDULER AND DRAM
  fifo: array [Subchannel] of array [FifoIndex] of Command;
  fifoCount: array [Subchannel] of FifoCount;
  extraPulses: array [Subchannel] of Credit;
  form: array [Line] of Form;
  inCopy: array [ColumnPair] of boolean;  -- between the first copy read and the copy write at DRAM

  -- RESERVATION MONITOR
  reserving: EntryCount;
  pulsesSeen: array [Subchannel] of Credit;
  reserveWait: Wait;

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

-- MODE AT INSERTION

-- The live copy position decides for a copying bank. The row pointer in the
-- header's map word can trail it by a cycle or two after a row ends.
function insertPaired(line: Line; word: MapWord): boolean;
begin
  switch word.mode
  case MAP_PAIRED:
    return true;
  case MAP_INDEPENDENT:
    return false;
  else
    return columnPairOf(line) < copyPosition;
  endswitch;
end;

-- ENTRY STATE

function copyActive(): boolean;
begin
  return switchPhase = SWITCH_COPY & copyPosition < COLUMN_PAIRS;
end;

function copyBlocked(i: EntryIndex): boolean;
begin
  return occupied[i] & !entries[i].copy & copyActive() & columnPairOf(entries[i].line) = copyPosition;
end;

function pickStopped(): boolean;
begin
  return switchPhase = SWITCH_DRAIN | switchPhase = SWITCH_MAP;
end;

function readyAlone(i: EntryIndex): boolean;
begin
  if !occupied[i] | pickStopped() | copyBlocked(i) then
    return false;
  endif;

  -- same-line dependencies, except copy entries past blocked requests
  for j: EntryIndex do
    if sameLine[i][j] & occupied[j] & !(entries[i].copy & copyBlocked(j)) then
      return false;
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
  if entries[i].copy & entries[i].write then
    return exists j: EntryIndex do buddy[i][j] & entries[j].copy & entries[j].write & readyAlone(j) end;
  endif;
  return true;
end;

function mergePartner(i: EntryIndex): EntryCount;
begin
  if !entries[i].paired then
    return QUEUE_SIZE;
  endif;
  for j: EntryIndex do
    if buddy[i][j] & entryReady(j) then
      if entries[j].paired & entries[j].write = entries[i].write & entries[j].copy = entries[i].copy then
        return j;
      endif;
    endif;
  end;
  return QUEUE_SIZE;
end;

function entryUses(i: EntryIndex; s: Subchannel): boolean;
begin
  return entries[i].paired | halfOf(entries[i].line) = s;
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
  return forall s: Subchannel do !entryUses(i, s) | credits[s] >= creditNeed(i) end;
end;

function oldestReady(): EntryCount;
begin
  for i: EntryIndex do
    if entryReady(i) & !(exists j: EntryIndex do older[j][i] & entryReady(j) end) then
      return i;
    endif;
  end;
  return QUEUE_SIZE;
end;

function pickIndex(): EntryCount;
var
  oldest: EntryCount;
  best: EntryCount;
begin
  oldest := oldestReady();
  if oldest = QUEUE_SIZE then
    return QUEUE_SIZE;
  endif;
  if needMet(oldest) then
    return oldest;
  endif;

  -- oldest among the rest that leave the reservation alone
  best := QUEUE_SIZE;
  for i: EntryIndex do
    if older[oldest][i] & entryReady(i) & needMet(i) then
      if forall s: Subchannel do !(entryUses(i, s) & entryUses(oldest, s)) end then
        if best = QUEUE_SIZE then
          best := i;
        elsif older[i][best] then
          best := i;
        endif;
      endif;
    endif;
  end;
  return best;
end;

-- QUEUE UPKEEP

procedure freeEntry(i: EntryIndex);
begin
  occupied[i] := false;
  undefine entries[i];
  for j: EntryIndex do
    older[i][j] := false;
    older[j][i] := false;
    sameLine[i][j] := false;
    sameLine[j][i] := false;
    buddy[i][j] := false;
    buddy[j][i] := false;
  end;
end;

function freeIndex(): EntryCount;
begin
  for i: EntryIndex do
    if !occupied[i] then
      return i;
    endif;
  end;
  return QUEUE_SIZE;
end;

procedure insertEntry(i: EntryIndex; copy: boolean; write: boolean; line: Line; slot: SlotId; paired: boolean);
begin
  assert !occupied[i] "insertion into a taken entry";
  occupied[i] := true;
  entries[i].copy := copy;
  entries[i].write := write;
  entries[i].line := line;
  entries[i].slot := slot;
  entries[i].paired := paired;
  for j: EntryIndex do
    if j != i & occupied[j] then
      older[j][i] := true;
      sameLine[i][j] := entries[j].line = line;
      buddy[i][j] := entries[j].line = buddyOf(line);
      buddy[j][i] := entries[j].line = buddyOf(line);
    endif;
  end;
end;

function requestEntries(): EntryCount;
var
  count: EntryCount;
begin
  count := 0;
  for i: EntryIndex do
    if occupied[i] & !entries[i].copy then
      count := count + 1;
    endif;
  end;
  return count;
end;

function headersInFlight(): EntryCount;
begin
  return (skidValid ? 1 : 0) + (lookupValid ? 1 : 0);
end;

-- SCHEDULER

function schedulerUse(s: Subchannel): EntryCount;
var
  count: EntryCount;
begin
  count := 0;
  for k: FifoIndex do
    if k < fifoCount[s] then
      if fifo[s][k].merged then
        count := count + MERGE_CREDITS;
      else
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

procedure pushCommand(s: Subchannel; command: Command);
begin
  assert fifoCount[s] < SCHEDULER_SLOTS "command sent without a scheduler slot";
  fifo[s][fifoCount[s]] := command;
  fifoCount[s] := fifoCount[s] + 1;
end;

procedure popCommand(s: Subchannel);
begin
  for k: FifoIndex do
    if k + 1 < fifoCount[s] then
      fifo[s][k] := fifo[s][k + 1];
    endif;
  end;
  undefine fifo[s][fifoCount[s] - 1];
  fifoCount[s] := fifoCount[s] - 1;
end;

function issuable(s: Subchannel): boolean;
begin
  if fifoCount[s] = 0 then
    return false;
  endif;
  if fifo[s][0].paired then
    return fifoCount[1 - s] > 0 & fifo[1 - s][0].paired & fifo[1 - s][0].slot = fifo[s][0].slot;
  endif;
  return true;
end;

-- DRAM

procedure accessLine(line: Line; slot: SlotId; command: Command);
var
  position: RequestSlot;
begin
  -- mode against the line's layout
  if command.copy & command.write then
    assert form[line] = FORM_INDEPENDENT "copy write to a line that is not independent";
  elsif command.paired then
    assert form[line] = FORM_PAIRED "paired command to a line that is not paired";
  else
    assert form[line] = FORM_INDEPENDENT "independent command to a line that is not independent";
  endif;

  -- copy window and same-line order
  if command.copy then
    if !command.write then
      inCopy[columnPairOf(line)] := true;
    endif;
  else
    assert !inCopy[columnPairOf(line)] "request reached DRAM while its column pair was being copied";
    position := (slot + REQUEST_SLOTS - slotHead) % REQUEST_SLOTS;
    for i: RequestSlot do
      if i < position then
        if slots[(slotHead + i) % REQUEST_SLOTS].line = line then
          assert slots[(slotHead + i) % REQUEST_SLOTS].state = DONE "commands to one line out of acceptance order";
        endif;
      endif;
    end;
  endif;

  -- layout after a write
  if command.write then
    if command.paired then
      if !command.merged & form[buddyOf(line)] != FORM_PAIRED then
        form[buddyOf(line)] := FORM_JUNK;
      endif;
      form[line] := FORM_PAIRED;
    else
      if form[buddyOf(line)] = FORM_PAIRED then
        form[buddyOf(line)] := FORM_JUNK;
      endif;
      form[line] := FORM_INDEPENDENT;
    endif;
    if command.copy then
      inCopy[columnPairOf(line)] := false;
    endif;
  endif;

  -- slot after the data transfer
  if command.copy then
    if command.write then
      undefine slots[slot];
      slots[slot].state := FREE;
    else
      slots[slot].state := FILLED;
    endif;
  else
    assert slots[slot].state = WAITING "data for a slot with no command";
    slots[slot].state := DONE;
  endif;
end;

procedure issueCommand(s: Subchannel);
var
  command: Command;
begin
  command := fifo[s][0];
  popCommand(s);
  if command.paired then
    popCommand(1 - s);
  endif;

  accessLine(command.line, command.slot, command);
  if command.merged then
    accessLine(buddyOf(command.line), command.partner, command);
  endif;

  for u: Subchannel do
    if u = s | command.paired then
      if command.merged then
        extraPulses[u] := extraPulses[u] + MERGE_CREDITS;
      else
        extraPulses[u] := extraPulses[u] + 1;
      endif;
    endif;
  end;
end;

-- SLOT HOLDERS

function holders(id: RequestSlot): 0..QUEUE_SIZE + 4;
var
  count: 0..QUEUE_SIZE + 4;
begin
  count := 0;
  if skidValid & skid.slot = id then
    count := count + 1;
  endif;
  if lookupValid & lookup.slot = id then
    count := count + 1;
  endif;
  for i: EntryIndex do
    if occupied[i] & !entries[i].copy & entries[i].slot = id then
      count := count + 1;
    endif;
  end;

  -- a paired command sits in both queues and counts once
  for s: Subchannel do
    for k: FifoIndex do
      if k < fifoCount[s] & !fifo[s][k].copy & (s = 0 | !fifo[s][k].paired) then
        if fifo[s][k].slot = id | (fifo[s][k].merged & fifo[s][k].partner = id) then
          count := count + 1;
        endif;
      endif;
    end;
  end;
  return count;
end;

-- QUIESCENCE

function quiet(): boolean;
begin
  return slotCount = 0 & !skidValid & !lookupValid
       & (forall i: EntryIndex do !occupied[i] end)
       & (forall s: Subchannel do fifoCount[s] = 0 & credits[s] = SCHEDULER_SLOTS end)
       & (switchPhase = SWITCH_IDLE | switchPhase = SWITCH_DONE) & !mapWritePending & !mapWriteNow;
end;

startstate "reset"
begin
  resetCycle := 0;
  requestReady := false;
  undefine skid;
  skidValid := false;
  undefine lookup;
  lookupValid := false;

  undefine entries;
  for i: EntryIndex do
    occupied[i] := false;
    for j: EntryIndex do
      older[i][j] := false;
      sameLine[i][j] := false;
      buddy[i][j] := false;
    end;
  end;

  undefine slots;
  for id: SlotId do
    slots[id].state := FREE;
  end;
  slotHead := 0;
  slotCount := 0;

  map.mode := MAP_INDEPENDENT;
  map.pointer := 0;
  mapWritePending := false;
  mapWriteNow := false;
  undefine mapWriteWord;
  windowNow := false;
  windowUsed := false;
  switchPhase := SWITCH_IDLE;
  undefine copyPosition;
  copyStep := COPY_IDLE;

  undefine fifo;
  for s: Subchannel do
    credits[s] := 0;
    initialCredits[s] := SCHEDULER_SLOTS;
    fifoCount[s] := 0;
    extraPulses[s] := 0;
  end;
  for l: Line do
    form[l] := FORM_INDEPENDENT;
  end;
  for c: ColumnPair do
    inCopy[c] := false;
  end;

  reserving := QUEUE_SIZE;
  for s: Subchannel do
    pulsesSeen[s] := 0;
  end;
  reserveWait := 0;
end;

-- CLOCK
-- request 0 is none, otherwise 1 + 2 x (line - first request line) + write
-- event 0 is none, 1 a threshold crossing, 2 a forced map window access

ruleset request: 0..2 * REQUEST_LINES; issue0: boolean; issue1: boolean; event: 0..2 do
  rule "clock"
    (request = 0 | requestReady)
    & (!issue0 | issuable(0)) & (!issue1 | issuable(1))
    & (!issue0 | !fifo[0][0].paired | issue1)
    & (!issue1 | !fifo[1][0].paired | issue0)
    & (event != 1 | switchPhase = SWITCH_IDLE)
    & (event != 2 | (!windowUsed & resetCycle = READY_CYCLE))
  ==>
  var
    lookupHold: boolean;
    ramTaken: boolean;
    pick: EntryCount;
    partner: EntryCount;
    merged: boolean;
    flip: boolean;
    flipPosition: Position;
    command: Command;
    pulses: array [Subchannel] of Credit;
    spend: array [Subchannel] of Credit;
    insertIndex: EntryCount;
    lookupInserts: boolean;
    skidMoves: boolean;
    oldest: EntryCount;
    line: Line;
    id: RequestSlot;
    pairedIssue: boolean;
    mapWritten: boolean;
  begin
    -- COMBINATIONAL DECISIONS
    lookupHold := mapWriteNow | (copyStep = COPY_READ0 | copyStep = COPY_READ1 | copyStep = COPY_WRITE0 | copyStep = COPY_WRITE1);
    ramTaken := mapWriteNow | windowNow;
    lookupInserts := lookupValid & !lookupHold;
    skidMoves := skidValid & !ramTaken & (!lookupValid | lookupInserts);

    oldest := oldestReady();
    pick := pickIndex();
    partner := QUEUE_SIZE;
    if pick != QUEUE_SIZE then
      partner := mergePartner(pick);
    endif;
    merged := partner != QUEUE_SIZE;
    flip := pick != QUEUE_SIZE & entries[pick].copy & entries[pick].write;
    if switchPhase = SWITCH_COPY then
      flipPosition := copyPosition;
    endif;

    -- RESERVATION MONITOR
    if oldest != QUEUE_SIZE & oldest != pick & !needMet(oldest) then
      if reserving != oldest then
        reserving := oldest;
        for s: Subchannel do
          pulsesSeen[s] := 0;
        end;
        reserveWait := 0;
      elsif forall s: Subchannel do !entryUses(oldest, s) | pulsesSeen[s] >= creditNeed(oldest) end then
        reserveWait := reserveWait + 1;
        assert reserveWait <= PICK_BOUND "reserving entry not picked once its credits came";
      endif;
    else
      reserving := QUEUE_SIZE;
      for s: Subchannel do
        pulsesSeen[s] := 0;
      end;
      reserveWait := 0;
    endif;

    -- SCHEDULER ISSUE AND CREDIT PULSES
    pairedIssue := issue0 & fifo[0][0].paired;
    if issue0 then
      issueCommand(0);
    endif;
    if issue1 & !pairedIssue then
      issueCommand(1);
    endif;
    for s: Subchannel do
      pulses[s] := 0;
      if extraPulses[s] > 0 then
        pulses[s] := 1;
        extraPulses[s] := extraPulses[s] - 1;
      elsif resetCycle >= FIRST_CREDIT & initialCredits[s] > 0 then
        pulses[s] := 1;
        initialCredits[s] := initialCredits[s] - 1;
      endif;
      if reserving != QUEUE_SIZE & pulses[s] = 1 & pulsesSeen[s] < SCHEDULER_SLOTS then
        pulsesSeen[s] := pulsesSeen[s] + 1;
      endif;
    end;

    -- PICK
    for s: Subchannel do
      spend[s] := 0;
    end;
    if pick != QUEUE_SIZE then
      for s: Subchannel do
        if entryUses(pick, s) then
          spend[s] := creditNeed(pick);
          assert credits[s] >= spend[s] "pick without its credits";
        endif;
      end;

      command.copy := entries[pick].copy;
      command.write := entries[pick].write;
      command.paired := entries[pick].paired;
      command.merged := merged;
      if merged & halfOf(entries[pick].line) = 1 then
        command.line := entries[partner].line;
        command.slot := entries[partner].slot;
        command.partner := entries[pick].slot;
      elsif merged then
        command.line := entries[pick].line;
        command.slot := entries[pick].slot;
        command.partner := entries[partner].slot;
      else
        command.line := entries[pick].line;
        command.slot := entries[pick].slot;
        undefine command.partner;
      endif;
      for s: Subchannel do
        if entryUses(pick, s) then
          pushCommand(s, command);
        endif;
      end;

      if flip then
        assert merged "copy write picked without its buddy";
        slots[entries[pick].slot].state := WRITING;
        slots[entries[partner].slot].state := WRITING;
      endif;

      insertIndex := freeIndex();
      freeEntry(pick);
      if merged then
        freeEntry(partner);
      endif;
    else
      insertIndex := freeIndex();
    endif;

    -- INSERTION, COPY FIRST
    if copyStep = COPY_READ0 | copyStep = COPY_READ1 | copyStep = COPY_WRITE0 | copyStep = COPY_WRITE1 then
      assert insertIndex != QUEUE_SIZE "no free entry for the copy";
      line := 2 * copyPosition;
      if copyStep = COPY_READ1 | copyStep = COPY_WRITE1 then
        line := line + 1;
      endif;
      if copyStep = COPY_READ0 | copyStep = COPY_READ1 then
        insertEntry(insertIndex, true, false, line, REQUEST_SLOTS + halfOf(line), false);
        slots[REQUEST_SLOTS + halfOf(line)].state := READING;
        slots[REQUEST_SLOTS + halfOf(line)].write := false;
        slots[REQUEST_SLOTS + halfOf(line)].line := line;
      else
        insertEntry(insertIndex, true, true, line, REQUEST_SLOTS + halfOf(line), true);
      endif;
    elsif lookupInserts then
      assert insertIndex != QUEUE_SIZE "no free entry for a request";
      assert requestEntries() < REQUEST_ENTRIES "request entries overflow";
      insertEntry(insertIndex, false, lookup.write, lookup.line, lookup.slot, insertPaired(lookup.line, lookup.word));
      undefine lookup;
      lookupValid := false;
    endif;

    -- FLIP
    if flip then
      for i: EntryIndex do
        if occupied[i] & !entries[i].copy & columnPairOf(entries[i].line) = flipPosition then
          entries[i].paired := true;
        endif;
      end;
      copyPosition := copyPosition + 1;
      if copyPosition % COLUMNS = 0 then
        assert !mapWritePending & !mapWriteNow "row ended with a map write still waiting";
        mapWritePending := true;
        if copyPosition = COLUMN_PAIRS then
          mapWriteWord.mode := MAP_PAIRED;
        else
          mapWriteWord.mode := MAP_COPYING;
        endif;
        mapWriteWord.pointer := copyPosition / COLUMNS;
      endif;
    endif;

    -- MAP WRITE, WITH A RE-READ OF THE HEADER IN THE LOOK-UP STAGE
    mapWritten := mapWriteNow;
    if mapWriteNow then
      map := mapWriteWord;
      undefine mapWriteWord;
      mapWriteNow := false;
      if lookupValid then
        lookup.word := map;
      endif;
    endif;

    -- SKID TO LOOK-UP
    if skidMoves then
      lookup.write := skid.write;
      lookup.line := skid.line;
      lookup.slot := skid.slot;
      lookup.word := map;
      lookupValid := true;
      undefine skid;
      skidValid := false;
    endif;

    -- REQUEST PORT
    if request != 0 then
      assert !skidValid "request accepted into a full skid";
      assert slotCount < REQUEST_SLOTS "request slot taken twice";
      id := (slotHead + slotCount) % REQUEST_SLOTS;
      slots[id].state := WAITING;
      slots[id].write := (request - 1) % 2 = 1;
      slots[id].line := 2 * FIRST_REQUEST_COLUMN + (request - 1) / 2;
      slotCount := slotCount + 1;
      skid.write := slots[id].write;
      skid.line := slots[id].line;
      skid.slot := id;
      skidValid := true;
    endif;

    -- CREDITS
    for s: Subchannel do
      -- a pulse while the counter is held in reset is lost
      if resetCycle >= RESET_SYNC then
        credits[s] := credits[s] + pulses[s] - spend[s];
      endif;
    end;

    -- COMPLETION
    if slotCount > 0 & slots[slotHead].state = DONE then
      undefine slots[slotHead];
      slots[slotHead].state := FREE;
      slotHead := (slotHead + 1) % REQUEST_SLOTS;
      slotCount := slotCount - 1;
    endif;

    -- COPY ENGINE
    switch copyStep
    case COPY_READ0:
      copyStep := COPY_READ1;
    case COPY_READ1:
      copyStep := COPY_WAIT_READS;
    case COPY_WAIT_READS:
      if slots[REQUEST_SLOTS].state = FILLED & slots[REQUEST_SLOTS + 1].state = FILLED then
        copyStep := COPY_WRITE0;
      endif;
    case COPY_WRITE0:
      copyStep := COPY_WRITE1;
    case COPY_WRITE1:
      copyStep := COPY_WAIT_FLIP;
    case COPY_WAIT_FLIP:
      if flip then
        if copyPosition = COLUMN_PAIRS then
          copyStep := COPY_IDLE;
        else
          copyStep := COPY_WAIT_FREE;
        endif;
      endif;
    case COPY_WAIT_FREE:
      if slots[REQUEST_SLOTS].state = FREE & slots[REQUEST_SLOTS + 1].state = FREE then
        copyStep := COPY_READ0;
      endif;
    endswitch;

    -- SWITCH SEQUENCER
    if mapWritten & switchPhase = SWITCH_MAP then
      switchPhase := SWITCH_COPY;
      copyPosition := 0;
      copyStep := COPY_READ0;
    elsif mapWritten & switchPhase = SWITCH_COPY & copyPosition = COLUMN_PAIRS then
      switchPhase := SWITCH_DONE;
      undefine copyPosition;
    endif;
    if event = 1 then
      switchPhase := SWITCH_DRAIN;
    elsif switchPhase = SWITCH_DRAIN & fifoCount[0] = 0 & fifoCount[1] = 0 then
      switchPhase := SWITCH_MAP;
      mapWritePending := true;
      mapWriteWord.mode := MAP_COPYING;
      mapWriteWord.pointer := 0;
    endif;

    -- PORT OWNERS OF THE NEXT CYCLE
    -- Every hold is known a cycle ahead, so that the registered req_ready
    -- can fall before a header would meet a full skid.
    windowNow := event = 2;
    if windowNow then
      windowUsed := true;
    endif;
    if mapWritePending & !windowNow then
      mapWriteNow := true;
      mapWritePending := false;
    endif;

    -- RESET COUNT
    if resetCycle < READY_CYCLE then
      resetCycle := resetCycle + 1;
    endif;

    -- REQUEST READY FOR THE NEXT CYCLE
    lookupHold := mapWriteNow | (copyStep = COPY_READ0 | copyStep = COPY_READ1 | copyStep = COPY_WRITE0 | copyStep = COPY_WRITE1);
    ramTaken := mapWriteNow | windowNow;
    requestReady := resetCycle = READY_CYCLE
                  & slotCount < REQUEST_SLOTS
                  & requestEntries() + headersInFlight() < REQUEST_ENTRIES
                  & (!skidValid | (!ramTaken & (!lookupValid | !lookupHold)));
  end;
end;

-- PROPERTIES

invariant "credits are never lost or doubled"
  forall s: Subchannel do
    credits[s] + schedulerUse(s) + extraPulses[s] + initialCredits[s] = SCHEDULER_SLOTS
  end;

invariant "tables agree with the entries"
  forall i: EntryIndex do forall j: EntryIndex do
    (occupied[i] & occupied[j] & i != j)
    -> ((older[i][j] != older[j][i])
        & (sameLine[i][j] = (older[j][i] & entries[i].line = entries[j].line))
        & (buddy[i][j] = (entries[j].line = buddyOf(entries[i].line))))
  end end;

invariant "request slots follow acceptance order"
  forall i: RequestSlot do
    (i < slotCount) = (slots[(slotHead + i) % REQUEST_SLOTS].state != FREE)
  end;

invariant "every waiting slot has exactly one holder"
  forall id: RequestSlot do
    holders(id) = (slots[id].state = WAITING ? 1 : 0)
  end;

liveness "every request completes and the copy finishes"
  quiet();
