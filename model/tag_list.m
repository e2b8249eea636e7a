-- SIZES
const
  SLOT_COUNT: 2;
  ENTRY_COUNT: 2;
  TAG_LOW_COUNT: 2;       -- tag[7:0] values, the tag table index
  TAG_HIGH_COUNT: 2;      -- tag[9:8] values
  PAGE_COUNT: 2;          -- list pages in host memory
  COMMAND_COUNT: 2;       -- commands in flight at the device
  READ_COUNT: 2;          -- reads outstanding at once
  GENERATION_COUNT: 2;
  PRP_COMMANDS: true;
  SGL_COMMANDS: true;

-- RULE SWITCHES
-- Each switch is true in the design. Setting one to false gives a known
-- counterexample.
  GENERATION_CHECK: true;
  TAG_HIGH_CHECK: true;
  EARLY_CHAIN: true;
  FLAG_ALIASED_LIST_FETCH: true;
  SINGLE_READ_PER_ELEMENT: true;
  LIVE_RECORDS: true;

type
  SlotId: 0..SLOT_COUNT-1;
  EntryId: 0..ENTRY_COUNT-1;
  TagLow: scalarset(TAG_LOW_COUNT);
  TagHigh: scalarset(TAG_HIGH_COUNT);
  PageId: scalarset(PAGE_COUNT);
  CommandId: scalarset(COMMAND_COUNT);
  Generation: 0..GENERATION_COUNT-1;
  Age: 0..GENERATION_COUNT;
  Position: 0..1;         -- element within a list page
  ListPage: 0..1;         -- first or second list page of a command
  Progress: 0..2;
  DataIndex: 0..2;
  Length: 2..3;           -- data elements of a command
  ListKind: enum {PRP, SGL};
  ReadKind: enum {SQ_READ, LIST_READ, DATA_READ};
  RecordKind: enum {SQ_RECORD, LIST_RECORD};

  -- device and host, with ghost fields for the checks
  Command: record
    live: boolean;
    kind: ListKind;
    length: Length;
    page: array [ListPage] of PageId;
    chain_known: boolean;                  -- device has read the chain element
    delivered: array [ListPage] of array [Position] of boolean;
    tracked: boolean;                      -- extracted, slot not reused since
    slot: SlotId;
    flagged: boolean;
  end;

  Read: record
    live: boolean;
    kind: ReadKind;
    command: CommandId;
    list_page: ListPage;
    next: Position;                        -- first element not yet returned
    last: Position;
    recorded: boolean;                     -- ghost
    entry: EntryId;                        -- ghost, entry it was recorded on
    age: Age;                              -- ghost, allocations of that entry since
  end;

  -- block state
  MatchEntry: record
    valid: boolean;
    page: PageId;                          -- undefined for a data page
    slot: SlotId;
    kind: ListKind;
    progress: Progress;                    -- PRP elements walked, SGL next position
    base: DataIndex;                       -- data index at position 0
    left: Length;                          -- data elements still to map from position 0
    chain: boolean;                        -- chain pointer walked, move pending
    chain_page: PageId;
    command: CommandId;                    -- ghost
  end;

  TagRecord: record
    valid: boolean;
    high: TagHigh;
    kind: RecordKind;
    entry: EntryId;
    generation: Generation;
    live: boolean;                         -- no new generation of the entry since
    slot: SlotId;
    last: Position;                        -- end offset of the read
  end;

var
  command: array [CommandId] of Command;
  read: array [TagLow] of array [TagHigh] of Read;
  owner: array [SlotId] of CommandId;      -- ghost, undefined once the command is gone
  next_slot: SlotId;
  entry: array [EntryId] of MatchEntry;
  generation: array [EntryId] of Generation;
  tag_record: array [TagLow] of TagRecord;

-- FUNCTIONS
function page_used(p: PageId): boolean;
begin
  return exists c: CommandId do
    command[c].live & (command[c].page[0] = p | (command[c].length = 3 & command[c].page[1] = p))
  endexists;
end;

function is_chain(c: CommandId; pg: ListPage; q: Position): boolean;
begin
  return pg = 0 & q = 1 & command[c].length = 3;
end;

function data_index(pg: ListPage; q: Position): DataIndex;
begin
  return pg + q;
end;

function pending(c: CommandId; pg: ListPage; q: Position): boolean;
begin
  return exists l: TagLow do exists h: TagHigh do
    read[l][h].live & read[l][h].kind = LIST_READ & read[l][h].command = c &
    read[l][h].list_page = pg & read[l][h].next <= q & q <= read[l][h].last
  endexists endexists;
end;

function live_reads(): 0..TAG_LOW_COUNT*TAG_HIGH_COUNT;
var n: 0..TAG_LOW_COUNT*TAG_HIGH_COUNT;
begin
  n := 0;
  for l: TagLow do for h: TagHigh do
    if read[l][h].live then n := n + 1; endif;
  endfor endfor;
  return n;
end;

function reads_of(c: CommandId): boolean;
begin
  return exists l: TagLow do exists h: TagHigh do
    read[l][h].live & read[l][h].kind != DATA_READ & read[l][h].command = c
  endexists endexists;
end;

procedure flag_slot(s: SlotId);
begin
  if !isundefined(owner[s]) then
    command[owner[s]].flagged := true;
  endif;
end;

procedure free_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

procedure end_record(l: TagLow);
begin
  if !isundefined(read[l][tag_record[l].high].live) then
    if read[l][tag_record[l].high].live then
      read[l][tag_record[l].high].recorded := false;
      undefine read[l][tag_record[l].high].entry;
      undefine read[l][tag_record[l].high].age;
    endif;
  endif;
  undefine tag_record[l];
  tag_record[l].valid := false;
end;

-- A new owner of an entry moves its generation on, so that records of fetches
-- taken before no longer match it.
procedure advance_generation(e: EntryId);
begin
  generation[e] := (generation[e] + 1) % GENERATION_COUNT;
  -- the entry's list records end their life
  for l: TagLow do
    if tag_record[l].valid then
      if tag_record[l].kind = LIST_RECORD then
        if tag_record[l].entry = e then
          tag_record[l].live := false;
        endif;
      endif;
    endif;
  endfor;
  for l: TagLow do for h: TagHigh do
    if read[l][h].live then
      if read[l][h].kind = LIST_READ & read[l][h].recorded then
        if read[l][h].entry = e & read[l][h].age < GENERATION_COUNT then
          read[l][h].age := read[l][h].age + 1;
        endif;
      endif;
    endif;
  endfor endfor;
end;

procedure allocate(p: PageId; s: SlotId; k: ListKind; base: DataIndex; left: Length);
var found: boolean;
begin
  found := false;
  for e: EntryId do
    if !found & !entry[e].valid then
      found := true;
      entry[e].valid := true;
      if isundefined(p) then
        undefine entry[e].page;
      else
        entry[e].page := p;
      endif;
      entry[e].slot := s;
      entry[e].kind := k;
      entry[e].progress := 0;
      entry[e].base := base;
      entry[e].left := left;
      entry[e].chain := false;
      if isundefined(owner[s]) then
        undefine entry[e].command;
      else
        entry[e].command := owner[s];
      endif;
      advance_generation(e);
    endif;
  endfor;
  if !found then
    flag_slot(s);                                    -- ARRAY_FULL
  endif;
end;

-- EXTRACTOR
procedure extract(c: CommandId);
var s: SlotId;
begin
  s := next_slot;
  next_slot := (next_slot + 1) % SLOT_COUNT;

  for e: EntryId do
    if entry[e].valid & entry[e].slot = s then
      flag_slot(s);                                  -- SLOT_REUSED
      free_entry(e);
    endif;
  endfor;
  if !isundefined(owner[s]) then
    command[owner[s]].tracked := false;
    undefine command[owner[s]].slot;
  endif;

  owner[s] := c;
  command[c].tracked := true;
  command[c].slot := s;
  allocate(command[c].page[0], s, command[c].kind, 0, command[c].length);
end;

-- REQUEST SIDE
-- Every device read ends a recorded fetch with the same 10-bit tag.
procedure end_same_tag(l: TagLow; h: TagHigh);
begin
  if tag_record[l].valid & tag_record[l].high = h then
    if tag_record[l].kind = LIST_RECORD then
      flag_slot(tag_record[l].slot);                 -- LOST_FETCH
    endif;
    undefine tag_record[l];
    tag_record[l].valid := false;
  endif;
end;

procedure sq_request(l: TagLow; h: TagHigh);
begin
  end_same_tag(l, h);
  if !tag_record[l].valid then
    tag_record[l].valid := true;
    tag_record[l].high := h;
    tag_record[l].kind := SQ_RECORD;
    read[l][h].recorded := true;
  endif;                                             -- else TAG_ALIAS
end;

procedure list_request(l: TagLow; h: TagHigh; p: PageId; last: Position);
var hits: 0..ENTRY_COUNT;
var first: EntryId;
begin
  end_same_tag(l, h);

  hits := 0;
  for e: EntryId do
    if entry[e].valid & !isundefined(entry[e].page) then
      if entry[e].page = p then
        if hits = 0 then first := e; endif;
        hits := hits + 1;
        if hits > 1 then
          flag_slot(entry[first].slot);              -- DOUBLE_HIT
          flag_slot(entry[e].slot);
        endif;
      endif;
    endif;
  endfor;

  if hits > 0 then
    if tag_record[l].valid then
      if FLAG_ALIASED_LIST_FETCH then
        flag_slot(entry[first].slot);                -- TAG_ALIAS
      endif;
    else
      tag_record[l].valid := true;
      tag_record[l].high := h;
      tag_record[l].kind := LIST_RECORD;
      tag_record[l].entry := first;
      tag_record[l].generation := generation[first];
      tag_record[l].live := true;
      tag_record[l].slot := entry[first].slot;
      tag_record[l].last := last;
      read[l][h].recorded := true;
      read[l][h].entry := first;
      read[l][h].age := 0;
    endif;
  endif;
end;

-- WALKER
procedure drop(e: EntryId; l: TagLow);
begin
  flag_slot(entry[e].slot);                          -- QUEUE_FULL, OUT_OF_ORDER, BAD_COMPLETION
  free_entry(e);
  end_record(l);
end;

-- Walk one list completion. The read on tag (l, h) returns elements next to
-- k of its list page, Byte Count counting from next. The completeness check
-- after the walk asks that every data element returned to a tracked command
-- was attributed correctly or the command was flagged.
procedure walk(l: TagLow; h: TagHigh; k: Position; full: boolean);
var c: CommandId;
var pg: ListPage;
var first: Position;
var count: 1..2;
var byte_count: 1..2;
var e: EntryId;
var good: boolean;
var q: Position;
var done: array [Position] of boolean;
var target: PageId;
var chained: boolean;
begin
  c := read[l][h].command;
  pg := read[l][h].list_page;
  count := k - read[l][h].next + 1;
  byte_count := read[l][h].last - read[l][h].next + 1;
  for i: Position do done[i] := false; endfor;
  chained := false;

  if tag_record[l].valid & (tag_record[l].high = h | !TAG_HIGH_CHECK) then
    if tag_record[l].kind != LIST_RECORD then
      error "list data taken as a submission queue entry";
    endif;
    e := tag_record[l].entry;
    if entry[e].valid & (generation[e] = tag_record[l].generation | !GENERATION_CHECK)
       & (tag_record[l].live | !LIVE_RECORDS) then
      first := tag_record[l].last + 1 - byte_count;
      if full then
        drop(e, l);
      elsif entry[e].kind = SGL & first != entry[e].progress then
        drop(e, l);
      else
        for i: 0..1 do
          if i < count then
            q := first + i;
            if entry[e].left = 3 & q = 1 then
              -- chain pointer or Segment descriptor
              good := !isundefined(owner[entry[e].slot]) & is_chain(c, pg, q);
              if good then good := owner[entry[e].slot] = c; endif;
              if !good then
                assert command[c].flagged | !command[c].tracked "chain pointer of another command followed";
              endif;
              if is_chain(c, pg, q) then
                target := command[c].page[1];
              else
                undefine target;
              endif;
              chained := true;
            else
              good := !isundefined(owner[entry[e].slot]) & !is_chain(c, pg, q)
                      & entry[e].base + q = data_index(pg, q);
              if good then good := owner[entry[e].slot] = c; endif;
              if !good then
                assert command[c].flagged | !command[c].tracked "element attributed to another command or offset";
                if !isundefined(owner[entry[e].slot]) then
                  assert command[owner[entry[e].slot]].flagged "command received another's element unflagged";
                endif;
              endif;
              done[i] := good;
            endif;
            if entry[e].kind = PRP then
              if entry[e].progress < 2 then entry[e].progress := entry[e].progress + 1; endif;
            else
              entry[e].progress := q + 1;
            endif;
          endif;
        endfor;

        -- chain to the next page
        if chained then
          if EARLY_CHAIN then
            if entry[e].progress = 2 then
              free_entry(e);
              chained := false;
              allocate(target, tag_record[l].slot, command[c].kind, 1, 2);
            endif;
          else
            entry[e].chain := true;
            if isundefined(target) then
              undefine entry[e].chain_page;
            else
              entry[e].chain_page := target;
            endif;
            chained := false;
          endif;
        endif;

        if entry[e].valid & entry[e].progress = 2 then
          if entry[e].chain then
            if isundefined(entry[e].chain_page) then
              undefine entry[e].page;
            else
              entry[e].page := entry[e].chain_page;
            endif;
            entry[e].base := 1;
            entry[e].left := 2;
            entry[e].progress := 0;
            entry[e].chain := false;
            undefine entry[e].chain_page;
            advance_generation(e);
          else
            free_entry(e);
          endif;
        endif;

        if chained then
          allocate(target, tag_record[l].slot, command[c].kind, 1, 2);
        endif;
      endif;
    endif;
    if tag_record[l].valid & k = read[l][h].last then
      end_record(l);
    endif;
  endif;

  -- completeness
  for i: 0..1 do
    if i < count then
      q := read[l][h].next + i;
      if command[c].tracked & !is_chain(c, pg, q) & !done[i] & !command[c].flagged then
        if SINGLE_READ_PER_ELEMENT | !command[c].delivered[pg][q] then
          error "element returned to a tracked command without attribution or flag";
        endif;
      endif;
    endif;
  endfor;
end;

-- START
startstate
begin
  for c: CommandId do
    undefine command[c];
    command[c].live := false;
  endfor;
  for l: TagLow do
    for h: TagHigh do
      undefine read[l][h];
      read[l][h].live := false;
    endfor;
    undefine tag_record[l];
    tag_record[l].valid := false;
  endfor;
  undefine owner;
  next_slot := 0;
  for e: EntryId do
    undefine entry[e];
    entry[e].valid := false;
    generation[e] := 0;
  endfor;
end;

-- DEVICE READS
ruleset l: TagLow; h: TagHigh; c: CommandId do

  rule "SQ fetch"
    !read[l][h].live & live_reads() < READ_COUNT & !command[c].live & !reads_of(c)
  ==>
  begin
    read[l][h].live := true;
    read[l][h].kind := SQ_READ;
    read[l][h].command := c;
    read[l][h].recorded := false;
    sq_request(l, h);
  end;

  ruleset pg: ListPage; first: Position; last: Position do
    rule "list fetch"
      !read[l][h].live & live_reads() < READ_COUNT & command[c].live & first <= last
      & (pg = 0 | command[c].chain_known)
      & (!SINGLE_READ_PER_ELEMENT |
         forall q: Position do
           (q < first | q > last) | (!command[c].delivered[pg][q] & !pending(c, pg, q))
         endforall)
    ==>
    begin
      read[l][h].live := true;
      read[l][h].kind := LIST_READ;
      read[l][h].command := c;
      read[l][h].list_page := pg;
      read[l][h].next := first;
      read[l][h].last := last;
      read[l][h].recorded := false;
      list_request(l, h, command[c].page[pg], last);
    end;
  endruleset;
endruleset;

ruleset l: TagLow; h: TagHigh do
  rule "data read"
    !read[l][h].live & live_reads() < READ_COUNT
  ==>
  begin
    read[l][h].live := true;
    read[l][h].kind := DATA_READ;
    read[l][h].recorded := false;
    end_same_tag(l, h);
  end;
endruleset;

-- HOST COMPLETIONS
ruleset l: TagLow; h: TagHigh; k: ListKind; n: Length; a: PageId; b: PageId do
  rule "SQ completion"
    read[l][h].live & read[l][h].kind = SQ_READ
    & ((k = PRP & PRP_COMMANDS) | (k = SGL & SGL_COMMANDS))
    & !page_used(a) & (n = 2 | (a != b & !page_used(b)))
  ==>
  var c: CommandId;
  begin
    c := read[l][h].command;
    command[c].live := true;
    command[c].kind := k;
    command[c].length := n;
    command[c].page[0] := a;
    if n = 3 then command[c].page[1] := b; endif;
    command[c].chain_known := false;
    for pg: ListPage do for q: Position do
      command[c].delivered[pg][q] := false;
    endfor endfor;
    command[c].tracked := false;
    command[c].flagged := false;

    if tag_record[l].valid & (tag_record[l].high = h | !TAG_HIGH_CHECK) then
      if tag_record[l].kind != SQ_RECORD then
        error "submission queue entry walked as a list";
      endif;
      end_record(l);
      extract(c);
    endif;

    undefine read[l][h];
    read[l][h].live := false;
  end;
endruleset;

ruleset l: TagLow; h: TagHigh; k: Position; full: boolean do
  rule "list completion"
    read[l][h].live & read[l][h].kind = LIST_READ
    & read[l][h].next <= k & k <= read[l][h].last
  ==>
  var c: CommandId;
  var pg: ListPage;
  begin
    c := read[l][h].command;
    pg := read[l][h].list_page;
    walk(l, h, k, full);
    for q: Position do
      if read[l][h].next <= q & q <= k then
        command[c].delivered[pg][q] := true;
        if is_chain(c, pg, q) then command[c].chain_known := true; endif;
      endif;
    endfor;
    if k = read[l][h].last then
      undefine read[l][h];
      read[l][h].live := false;
    else
      read[l][h].next := k + 1;
    endif;
  end;
endruleset;

ruleset l: TagLow; h: TagHigh do
  rule "data completion"
    read[l][h].live & read[l][h].kind = DATA_READ
  ==>
  begin
    if tag_record[l].valid & (tag_record[l].high = h | !TAG_HIGH_CHECK) then
      error "data of an untracked read matched a tag record";
    endif;
    undefine read[l][h];
    read[l][h].live := false;
  end;

  -- Status other than Successful, poisoned, or a boundary inside an element.
  -- The read ends and nothing reaches the device.
  rule "bad completion"
    read[l][h].live & read[l][h].kind != DATA_READ
  ==>
  begin
    if tag_record[l].valid & (tag_record[l].high = h | !TAG_HIGH_CHECK) then
      if tag_record[l].kind = LIST_RECORD then
        if entry[tag_record[l].entry].valid & (generation[tag_record[l].entry] = tag_record[l].generation | !GENERATION_CHECK) then
          drop(tag_record[l].entry, l);
        else
          end_record(l);
        endif;
      else
        end_record(l);
      endif;
    endif;
    undefine read[l][h];
    read[l][h].live := false;
  end;

  -- Completion timeout at the device: the rest of the read never comes and
  -- the device may use the tag again.
  rule "read lost"
    read[l][h].live
  ==>
  begin
    undefine read[l][h];
    read[l][h].live := false;
  end;
endruleset;

-- DEVICE COMMAND END
ruleset c: CommandId do
  rule "command ends"
    command[c].live & !reads_of(c)
  ==>
  begin
    for s: SlotId do
      if !isundefined(owner[s]) then
        if owner[s] = c then undefine owner[s]; endif;
      endif;
    endfor;
    undefine command[c];
    command[c].live := false;
  end;
endruleset;

-- CORE RESET
rule "core reset"
  true
==>
begin
  for c: CommandId do
    if command[c].live then
      command[c].tracked := false;
      undefine command[c].slot;
    endif;
  endfor;
  for l: TagLow do
    for h: TagHigh do
      if read[l][h].live then
        read[l][h].recorded := false;
        undefine read[l][h].entry;
        undefine read[l][h].age;
      endif;
    endfor;
    undefine tag_record[l];
    tag_record[l].valid := false;
  endfor;
  undefine owner;
  next_slot := 0;
  for e: EntryId do
    undefine entry[e];
    entry[e].valid := false;
    generation[e] := 0;
  endfor;
end;

-- PROPERTIES
-- Without live records, a completion that comes back after its entry has had
-- GENERATION_COUNT new owners would match the generation again.

invariant "no tag record outlives its fetch unnoticed"
  forall l: TagLow do
    tag_record[l].valid ->
      (!read[l][tag_record[l].high].live | read[l][tag_record[l].high].recorded)
  endforall;

invariant "no match entry outlives its slot"
  forall e: EntryId do
    (entry[e].valid & !isundefined(entry[e].command) & !isundefined(owner[entry[e].slot]))
      -> owner[entry[e].slot] = entry[e].command
  endforall;
