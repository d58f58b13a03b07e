-- ============================================================================
-- messages.m
-- Requester, store and memory messages of the line store
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINES     : 3;      -- lines 0 and 1 of page A, line 0 of page B (64-byte writes only)
  TAGS      : 2;
  SLOTS     : 2;
  QUEUE     : 1;
  COMMANDS  : 1;
  GRANULES  : 8;      -- one frame of 64 bytes a region
  DRAIN     : true;   -- drain before a directory or window write

type
  page_t     : 0..1;  -- page A in slice 0, page B in slice 1
  slice_t    : 0..1;
  line_t     : 0..LINES-1;
  tag_t      : scalarset(TAGS);
  slot_t     : 0..SLOTS-1;
  class_t    : 0..3;
  level_t    : 0..3;
  index_t    : 0..GRANULES-1;
  granule_t  : 0..GRANULES-1;
  value_t    : 0..LINES;    -- 0 is an invalid line, else the writing line plus one
  data_t     : 0..LINES+1;  -- LINES+1 is a block of mixed writes
  window_t   : 0..1;
  queue_n    : 0..QUEUE;
  command_n  : 0..COMMANDS;

  opcode_t   : enum { READ, WRITE, FREE };
  status_t   : enum { OK, MISS, UNMAPPED, NOSPACE };
  kind_t     : enum { REQUEST, INIT };
  slot_use_t : enum { SLOT_FREE, SLOT_WRITE, SLOT_READ };
  control_t  : enum { CTL_IDLE, CTL_DIRECTORY, CTL_WINDOW, CTL_INIT };

  bitmap_t   : array [level_t] of array [index_t] of boolean;

  pointer_t  : record
    valid    : boolean;
    class    : class_t;
    granule  : granule_t;
  end;

  request_t  : record
    kind     : kind_t;
    tag      : tag_t;
    opcode   : opcode_t;
    line     : line_t;
    class    : class_t;
    value    : value_t;
  end;

  command_t  : record
    write    : boolean;
    slot     : slot_t;
    class    : class_t;
    granule  : granule_t;
    value    : value_t;
  end;

  slot_r     : record
    use      : slot_use_t;
    tag      : tag_t;
  end;

  return_t   : record
    pending  : boolean;
    data     : data_t;
  end;

  response_t : record
    valid    : boolean;
    status   : status_t;
    data     : data_t;
  end;

  outstanding_t : record
    busy     : boolean;
    opcode   : opcode_t;
    line     : line_t;
    expect   : value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- requester
  outstanding : array [tag_t] of outstanding_t;
  responses   : array [tag_t] of response_t;

  -- control port and top
  control     : control_t;
  control_page: page_t;
  control_base: boolean;
  control_win : window_t;
  window      : window_t;
  has_region  : array [page_t] of boolean;
  mapped      : array [page_t] of boolean;

  -- slices
  queue       : array [slice_t] of array [0..QUEUE-1] of request_t;
  queue_count : array [slice_t] of queue_n;
  commands    : array [slice_t] of array [0..COMMANDS-1] of command_t;
  command_count : array [slice_t] of command_n;
  slots       : array [slice_t] of array [slot_t] of slot_r;
  pointers    : array [line_t] of pointer_t;
  bitmaps     : array [page_t] of bitmap_t;

  -- memory and read returns
  memory      : array [granule_t] of value_t;
  returns     : array [slice_t] of array [slot_t] of return_t;

  -- reference value of every line in acceptance order
  reference   : array [line_t] of value_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function page_of(line : line_t) : page_t;
begin
  if line = 2 then return 1; end;
  return 0;
end;

function size_of(class : class_t) : 1..8;
begin
  switch class
    case 0: return 1;
    case 1: return 2;
    case 2: return 4;
    else return 8;
  end;
end;

function blocks_at(level : level_t) : 1..8;
begin
  return GRANULES / size_of(level);
end;

function buddy(index : index_t) : index_t;
begin
  if index % 2 = 0 then return index + 1; end;
  return index - 1;
end;

function covers(pointer : pointer_t; granule : granule_t) : boolean;
begin
  return pointer.valid
       & granule >= pointer.granule
       & granule < pointer.granule + size_of(pointer.class);
end;

-- ----------------------------------------------------------------------------
-- Buddy allocator
-- ----------------------------------------------------------------------------

procedure free_block(var map : bitmap_t; class : class_t; granule : granule_t);
var level : level_t;
var index : index_t;
var merging : boolean;
begin
  level := class;
  index := granule / size_of(class);
  merging := true;

  while merging do
    if level < 3 then
      if map[level][buddy(index)] then
        map[level][buddy(index)] := false;
        level := level + 1;
        index := index / 2;
      else
        merging := false;
      end;
    else
      merging := false;
    end;
  end;

  assert !map[level][index] "block freed twice";
  map[level][index] := true;
end;

procedure allocate(var map : bitmap_t; class : class_t;
                   var found : boolean; var granule : granule_t);
var level : level_t;
var index : index_t;
begin
  found := false;

  -- lowest level first, lowest index first
  for search_level : level_t do
    for search_index : index_t do
      if !found & search_level >= class & search_index < blocks_at(search_level)
         & map[search_level][search_index] then
        found := true;
        level := search_level;
        index := search_index;
      end;
    end;
  end;

  if found then
    map[level][index] := false;

    -- split, keeping the lower half
    while level > class do
      level := level - 1;
      index := index * 2;
      map[level][index + 1] := true;
    end;

    granule := index * size_of(class);
  end;
end;

procedure clear_bitmap(var map : bitmap_t);
begin
  for level : level_t do
    for index : index_t do
      map[level][index] := false;
    end;
  end;
  map[3][0] := true;
end;

-- ----------------------------------------------------------------------------
-- Store actions
-- ----------------------------------------------------------------------------

procedure respond(tag : tag_t; status : status_t; data : data_t);
begin
  assert outstanding[tag].busy "response for a tag with no request";
  assert !responses[tag].valid "second response for one request";
  responses[tag].valid  := true;
  responses[tag].status := status;
  responses[tag].data   := data;
end;

procedure push_command(slice : slice_t; write : boolean; slot : slot_t;
                       pointer : pointer_t; value : value_t);
var position : 0..COMMANDS-1;
begin
  position := command_count[slice];
  commands[slice][position].write   := write;
  commands[slice][position].slot    := slot;
  commands[slice][position].class   := pointer.class;
  commands[slice][position].granule := pointer.granule;
  if write then
    commands[slice][position].value := value;
  else
    undefine commands[slice][position].value;
  end;
  command_count[slice] := command_count[slice] + 1;
end;

procedure pop_queue(slice : slice_t);
begin
  for position : 0..QUEUE-1 do
    if position < QUEUE-1 then
      queue[slice][position] := queue[slice][position + 1];
    end;
  end;
  undefine queue[slice][QUEUE-1];
  queue_count[slice] := queue_count[slice] - 1;
end;

function free_slot(slice : slice_t) : 0..SLOTS;
begin
  for slot : slot_t do
    if slots[slice][slot].use = SLOT_FREE then return slot; end;
  end;
  return SLOTS;
end;

function slice_busy(slice : slice_t) : boolean;
begin
  return queue_count[slice] > 0 | command_count[slice] > 0;
end;

procedure initialize_page(page : page_t);
begin
  clear_bitmap(bitmaps[page]);
  for line : line_t do
    if page_of(line) = page then
      pointers[line].valid := false;
      undefine pointers[line].class;
      undefine pointers[line].granule;
      reference[line] := 0;
    end;
  end;
end;

-- Dead state is cleared after every step to keep the state count small. A
-- granule is dead when no valid pointer and no queued read covers it, and a
-- page without a region is initialized again before any request reaches it.
procedure tidy();
var live : boolean;
begin
  for page : page_t do
    if !has_region[page] & queue_count[page] = 0 then
      initialize_page(page);
    end;
  end;

  for granule : granule_t do
    live := false;
    for line : line_t do
      if covers(pointers[line], granule) then live := true; end;
    end;
    for slice : slice_t do
      for position : 0..COMMANDS-1 do
        if position < command_count[slice] then
          if !commands[slice][position].write
             & granule >= commands[slice][position].granule
             & granule < commands[slice][position].granule
                         + size_of(commands[slice][position].class) then
            live := true;
          end;
        end;
      end;
    end;
    if !live then memory[granule] := 0; end;
  end;
end;

function slice_can_start(slice : slice_t) : boolean;
begin
  return queue_count[slice] > 0
       & (queue[slice][0].kind = INIT
          | (free_slot(slice) < SLOTS & command_count[slice] < COMMANDS));
end;

-- ----------------------------------------------------------------------------
-- Requester
-- ----------------------------------------------------------------------------

ruleset tag : tag_t; line : line_t; opcode : opcode_t; class : class_t do
  rule "request"
    !outstanding[tag].busy & !responses[tag].valid
    & (opcode = WRITE | class = 0)
    & (line != 2 | opcode != WRITE | class = 3)
    & !(DRAIN & (control = CTL_DIRECTORY | control = CTL_WINDOW))
    & !(window = 0 & mapped[page_of(line)] & queue_count[page_of(line)] = QUEUE)
  ==>
  var slice : slice_t;
  begin
    outstanding[tag].busy   := true;
    outstanding[tag].opcode := opcode;
    outstanding[tag].line   := line;
    undefine outstanding[tag].expect;
    slice := page_of(line);

    -- router
    if window != 0 then
      respond(tag, MISS, 0);
    elsif !mapped[slice] then
      respond(tag, UNMAPPED, 0);
    else
      queue[slice][queue_count[slice]].kind   := REQUEST;
      queue[slice][queue_count[slice]].tag    := tag;
      queue[slice][queue_count[slice]].opcode := opcode;
      queue[slice][queue_count[slice]].line   := line;
      if opcode = WRITE then
        queue[slice][queue_count[slice]].class := class;
        queue[slice][queue_count[slice]].value := line + 1;
      else
        undefine queue[slice][queue_count[slice]].class;
        undefine queue[slice][queue_count[slice]].value;
      end;
      queue_count[slice] := queue_count[slice] + 1;
    end;

    tidy();
  end;
end;

ruleset tag : tag_t do
  rule "response"
    responses[tag].valid
  ==>
  begin
    assert outstanding[tag].busy "unexpected response";

    if responses[tag].status = NOSPACE then
      assert outstanding[tag].opcode = WRITE "NOSPACE for a read or free";
    end;

    if outstanding[tag].opcode = READ & responses[tag].status = OK then
      assert responses[tag].data = outstanding[tag].expect "read data is not the latest write";
    else
      assert responses[tag].data = 0 "data on a response without a block";
    end;

    undefine outstanding[tag];
    outstanding[tag].busy := false;
    undefine responses[tag];
    responses[tag].valid := false;

    tidy();
  end;
end;

-- ----------------------------------------------------------------------------
-- Firmware on the control port
-- ----------------------------------------------------------------------------

-- A region is given to a page only while the other page holds none.
ruleset page : page_t; region : boolean do
  rule "DIR_BASE write"
    control = CTL_IDLE & (!region | !has_region[1 - page])
  ==>
  begin
    control      := CTL_DIRECTORY;
    control_page := page;
    control_base := region;
  end;
end;

ruleset new_window : window_t do
  rule "WINDOW_BASE write"
    control = CTL_IDLE
  ==>
  begin
    control     := CTL_WINDOW;
    control_win := new_window;
  end;
end;

ruleset page : page_t do
  rule "PAGE_INIT write"
    control = CTL_IDLE & has_region[page] & queue_count[page] < QUEUE
  ==>
  begin
    control      := CTL_INIT;
    control_page := page;
    mapped[page] := false;
    queue[page][queue_count[page]].kind := INIT;
    undefine queue[page][queue_count[page]].tag;
    undefine queue[page][queue_count[page]].opcode;
    undefine queue[page][queue_count[page]].line;
    undefine queue[page][queue_count[page]].class;
    undefine queue[page][queue_count[page]].value;
    queue_count[page] := queue_count[page] + 1;
  end;
end;

function write_can_finish() : boolean;
begin
  return (control = CTL_DIRECTORY | control = CTL_WINDOW)
       & !(DRAIN & (slice_busy(0) | slice_busy(1)));
end;

rule "directory or window write done"
  write_can_finish()
==>
begin
  if control = CTL_DIRECTORY then
    has_region[control_page] := control_base;
    mapped[control_page]     := false;
  else
    window := control_win;
    for page : page_t do mapped[page] := false; end;
  end;
  control := CTL_IDLE;
  undefine control_page;
  undefine control_base;
  undefine control_win;

  tidy();
end;

-- ----------------------------------------------------------------------------
-- Slice: one request from the queue head
-- ----------------------------------------------------------------------------

ruleset slice : slice_t do
  rule "slice request"
    slice_can_start(slice)
  ==>
  var head    : request_t;
  var line    : line_t;
  var old     : pointer_t;
  var fresh   : pointer_t;
  var saved   : bitmap_t;
  var found   : boolean;
  var granule : granule_t;
  var slot    : slot_t;
  begin
    head := queue[slice][0];
    pop_queue(slice);

    if head.kind = INIT then
      assert control = CTL_INIT & control_page = slice "init without PAGE_INIT";
      initialize_page(slice);
      mapped[slice] := true;
      control := CTL_IDLE;
      undefine control_page;
    else
      line := head.line;
      old  := pointers[line];
      assert page_of(line) = slice "request in the wrong slice";

      switch head.opcode
      case READ:
        outstanding[head.tag].expect := reference[line];
        if old.valid then
          slot := free_slot(slice);
          slots[slice][slot].use := SLOT_READ;
          slots[slice][slot].tag := head.tag;
          push_command(slice, false, slot, old, 0);
        else
          respond(head.tag, OK, 0);
        end;

      case WRITE:
        if old.valid & old.class = head.class then
          -- write in place
          slot := free_slot(slice);
          slots[slice][slot].use := SLOT_WRITE;
          undefine slots[slice][slot].tag;
          push_command(slice, true, slot, old, head.value);
          reference[line] := head.value;
          respond(head.tag, OK, 0);
        else
          -- page loop: free, merge, search, split
          saved := bitmaps[slice];
          if old.valid then
            free_block(bitmaps[slice], old.class, old.granule);
          end;
          allocate(bitmaps[slice], head.class, found, granule);
          if found then
            fresh.valid   := true;
            fresh.class   := head.class;
            fresh.granule := granule;
            pointers[line] := fresh;
            slot := free_slot(slice);
            slots[slice][slot].use := SLOT_WRITE;
            undefine slots[slice][slot].tag;
            push_command(slice, true, slot, fresh, head.value);
            reference[line] := head.value;
            respond(head.tag, OK, 0);
          else
            bitmaps[slice] := saved;
            respond(head.tag, NOSPACE, 0);
          end;
        end;

      case FREE:
        if old.valid then
          free_block(bitmaps[slice], old.class, old.granule);
          pointers[line].valid := false;
          undefine pointers[line].class;
          undefine pointers[line].granule;
        end;
        reference[line] := 0;
        respond(head.tag, OK, 0);
      end;
    end;

    tidy();
  end;
end;

-- ----------------------------------------------------------------------------
-- Command arbiter and memory
-- ----------------------------------------------------------------------------

-- Memory completes commands in issue order, so a granted command is applied at once.
ruleset slice : slice_t do
  rule "command granted"
    command_count[slice] > 0
  ==>
  var head  : command_t;
  var first : value_t;
  var data  : data_t;
  begin
    head := commands[slice][0];
    for position : 0..COMMANDS-1 do
      if position < COMMANDS-1 then
        commands[slice][position] := commands[slice][position + 1];
      end;
    end;
    undefine commands[slice][COMMANDS-1];
    command_count[slice] := command_count[slice] - 1;

    if head.write then
      for granule : granule_t do
        if granule >= head.granule & granule < head.granule + size_of(head.class) then
          memory[granule] := head.value;
        end;
      end;
      undefine slots[slice][head.slot];
      slots[slice][head.slot].use := SLOT_FREE;
    else
      first := memory[head.granule];
      data  := first;
      for granule : granule_t do
        if granule >= head.granule & granule < head.granule + size_of(head.class)
           & memory[granule] != first then
          data := LINES + 1;
        end;
      end;
      assert !returns[slice][head.slot].pending "two reads on one slot";
      returns[slice][head.slot].pending := true;
      returns[slice][head.slot].data    := data;
    end;

    tidy();
  end;
end;

ruleset slice : slice_t; slot : slot_t do
  rule "read return"
    returns[slice][slot].pending
  ==>
  begin
    assert slots[slice][slot].use = SLOT_READ "return to a slot with no read";
    respond(slots[slice][slot].tag, OK, returns[slice][slot].data);
    undefine slots[slice][slot];
    slots[slice][slot].use := SLOT_FREE;
    undefine returns[slice][slot];
    returns[slice][slot].pending := false;

    tidy();
  end;
end;

-- ----------------------------------------------------------------------------
-- Start: page A mapped on the region, page B without one
-- ----------------------------------------------------------------------------

startstate
begin
  for tag : tag_t do
    undefine outstanding[tag];
    outstanding[tag].busy := false;
    undefine responses[tag];
    responses[tag].valid := false;
  end;

  control := CTL_IDLE;
  undefine control_page;
  undefine control_base;
  undefine control_win;
  window := 0;
  has_region[0] := true;
  has_region[1] := false;
  mapped[0] := true;
  mapped[1] := false;

  for slice : slice_t do
    undefine queue[slice];
    queue_count[slice] := 0;
    undefine commands[slice];
    command_count[slice] := 0;
    for slot : slot_t do
      undefine slots[slice][slot];
      slots[slice][slot].use := SLOT_FREE;
      undefine returns[slice][slot];
      returns[slice][slot].pending := false;
    end;
  end;

  for page : page_t do
    initialize_page(page);
  end;

  for granule : granule_t do
    memory[granule] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Every granule of a page is either free at exactly one level or in exactly one line.
function owners(page : page_t; granule : granule_t) : 0..8;
var count : 0..8;
begin
  count := 0;
  for level : level_t do
    if bitmaps[page][level][granule / size_of(level)] then count := count + 1; end;
  end;
  for line : line_t do
    if page_of(line) = page & covers(pointers[line], granule) then count := count + 1; end;
  end;
  return count;
end;

invariant "block ownership"
  forall page : page_t do
    forall granule : granule_t do
      owners(page, granule) = 1
    end
  end;

invariant "pointer matches reference"
  forall line : line_t do
    pointers[line].valid = (reference[line] != 0)
  end;

-- Every step of the store, the memory and the response side removes work, so
-- they cannot run forever. A state with work left and none of them enabled is
-- therefore the only way a request can stay unanswered.
invariant "no deadlock"
  (control = CTL_IDLE & forall tag : tag_t do !outstanding[tag].busy end)
  | write_can_finish()
  | exists slice : slice_t do
      slice_can_start(slice) | command_count[slice] > 0
      | exists slot : slot_t do returns[slice][slot].pending end
    end
  | exists tag : tag_t do responses[tag].valid end;
