-- ============================================================================
-- pipeline.m
-- Cycle model of one slice pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINES      : 2;     -- lines 0 and 1 of local page 0, in one pointer row
  TAGS       : 2;
  SLOTS      : 2;
  QUEUE      : 1;
  COMMANDS   : 2;     -- command queue entries, and issue credits
  RETURNS    : 2;
  GRANULES   : 8;
  INIT_ROWS  : 8;
  LOOP_LAST  : 5;

  -- Reads and 8-byte writes of line 0 alone, for runs with four tags that
  -- fill the return buffer and use up the command credits.
  RETURN_RUN : false;

  -- checks that must fail when set to false
  FORWARD    : true;  -- L4 row forwarded into the lookup
  HAZARD     : true;  -- page hazard against classify and L2
  PRIORITY   : true;  -- a full return buffer goes ahead of the S0 write

type
  page_t     : 0..1;  -- local pages 0 and 2 in pointer bank 0, page 2 only initialized
  line_t     : 0..LINES-1;
  tag_t      : scalarset(TAGS);
  slot_t     : 0..SLOTS-1;
  class_t    : 0..3;
  level_t    : 0..3;
  index_t    : 0..GRANULES-1;
  granule_t  : 0..GRANULES-1;
  value_t    : 0..2;
  data_t     : 0..3;  -- 3 is a block of mixed writes
  stage_t    : 0..LOOP_LAST;
  rows_t     : 0..INIT_ROWS;
  entry_t    : 0..RETURNS-1;

  opcode_t   : enum { READ, WRITE, FREE, INIT };
  status_t   : enum { OK, NOSPACE };
  slot_use_t : enum { SLOT_FREE, SLOT_BUSY };
  return_state_t : enum { EMPTY, NEW, READY };

  bitmap_t   : array [level_t] of array [index_t] of boolean;

  pointer_t  : record
    valid    : boolean;
    class    : class_t;
    granule  : granule_t;
  end;

  row_t      : array [line_t] of pointer_t;

  request_t  : record
    valid    : boolean;
    opcode   : opcode_t;
    tag      : tag_t;
    page     : page_t;
    line     : line_t;
    class    : class_t;
    value    : value_t;
    slot     : slot_t;
    row      : row_t;
    bitmap   : bitmap_t;
    forward  : boolean;
    -- reference outcome, fixed at acceptance
    expect_status  : status_t;
    expect_pointer : pointer_t;
  end;

  command_t  : record
    write    : boolean;
    slot     : slot_t;
    page     : page_t;
    pointer  : pointer_t;
  end;

  command_word_t : record
    valid    : boolean;
    write    : boolean;
    slot     : slot_t;
    page     : page_t;
    pointer  : pointer_t;
    data     : data_t;
  end;

  response_word_t : record
    valid    : boolean;
    slot     : slot_t;
    data     : data_t;
    returned : boolean;   -- data still held in the return buffer
    entry    : entry_t;
  end;

  slot_r     : record
    use      : slot_use_t;
    tag      : tag_t;
    waiting  : boolean;   -- read waiting for its frame
    ready    : boolean;   -- response may be offered
    staged   : boolean;   -- read data in the staging buffer
    status   : status_t;
  end;

  return_t   : record
    state    : return_state_t;
    queued   : boolean;   -- in the response word
    aged     : boolean;
    slot     : slot_t;
    data     : data_t;
  end;

  outstanding_t : record
    busy     : boolean;
    opcode   : opcode_t;
    status   : status_t;
    value    : value_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  odd           : boolean;
  in_ready      : boolean;

  -- front end
  s0            : request_t;
  queue         : array [0..QUEUE-1] of request_t;
  queue_count   : 0..QUEUE;
  lookup        : request_t;   -- P in odd cycles, classify in even cycles
  loop          : array [stage_t] of request_t;
  init_rows     : rows_t;
  init_page     : page_t;

  -- back end
  commands      : array [0..COMMANDS-1] of command_t;
  command_count : 0..COMMANDS;
  credits       : 0..COMMANDS;
  command_word  : command_word_t;
  response_word : response_word_t;
  offer_command : boolean;
  offer_response: boolean;
  favor_response: boolean;
  favor_fetch   : boolean;
  returns       : array [entry_t] of return_t;
  slots         : array [slot_t] of slot_r;
  staging       : array [slot_t] of data_t;

  -- memories of the slice
  pointers      : array [line_t] of pointer_t;
  bitmaps       : array [page_t] of bitmap_t;

  -- environment
  memory        : array [page_t] of array [granule_t] of value_t;
  frames        : array [slot_t] of data_t;
  frame_ready   : array [slot_t] of boolean;
  outstanding   : array [tag_t] of outstanding_t;
  mapped        : array [page_t] of boolean;
  frozen        : boolean;

  -- reference tables in acceptance order
  ref_pointers  : array [line_t] of pointer_t;
  ref_bitmaps   : array [page_t] of bitmap_t;
  ref_values    : array [line_t] of value_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function page_of(line : line_t) : page_t;
begin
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

function same_pointer(first : pointer_t; second : pointer_t) : boolean;
begin
  if first.valid != second.valid then return false; end;
  if !first.valid then return true; end;
  return first.class = second.class & first.granule = second.granule;
end;

procedure invalidate(var pointer : pointer_t);
begin
  pointer.valid := false;
  undefine pointer.class;
  undefine pointer.granule;
end;

procedure clear_request(var request : request_t);
begin
  undefine request;
  request.valid := false;
end;

function holds(request : request_t; slot : slot_t) : boolean;
begin
  if !request.valid | request.opcode = INIT then return false; end;
  if isundefined(request.slot) then return false; end;
  return request.slot = slot;
end;

function free_slots() : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for slot : slot_t do
    if slots[slot].use = SLOT_FREE then count := count + 1; end;
  end;
  return count;
end;

function first_free() : slot_t;
begin
  for slot : slot_t do
    if slots[slot].use = SLOT_FREE then return slot; end;
  end;
  error "no free slot";
end;

function return_full() : boolean;
begin
  return returns[0].state != EMPTY & returns[1].state != EMPTY;
end;

-- ----------------------------------------------------------------------------
-- Buddy allocator of the page loop and the reference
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

-- Free, merge, search and split on one line, as the page loop does it.
procedure page_operation(var map : bitmap_t; var pointer : pointer_t;
                         opcode : opcode_t; class : class_t; var status : status_t);
var saved : bitmap_t;
var saved_pointer : pointer_t;
var found : boolean;
var granule : granule_t;
begin
  status := OK;
  saved := map;
  saved_pointer := pointer;
  if pointer.valid then
    free_block(map, pointer.class, pointer.granule);
  end;

  if opcode = FREE then
    invalidate(pointer);
  else
    allocate(map, class, found, granule);
    if found then
      pointer.valid   := true;
      pointer.class   := class;
      pointer.granule := granule;
    else
      map := saved;
      pointer := saved_pointer;
      status := NOSPACE;
    end;
  end;
end;

-- A write starts the loop unless it is in place, a free only on a valid line.
function allocating(request : request_t; entry : pointer_t) : boolean;
begin
  return (request.opcode = FREE & entry.valid)
       | (request.opcode = WRITE & !(entry.valid & entry.class = request.class));
end;

-- L5 writes its rows unless the search failed.
function loop_writes(request : request_t) : boolean;
var map : bitmap_t;
var entry : pointer_t;
var status : status_t;
begin
  map := request.bitmap;
  entry := request.row[request.line];
  page_operation(map, entry, request.opcode, request.class, status);
  return status = OK;
end;

-- ----------------------------------------------------------------------------
-- Dead state
-- ----------------------------------------------------------------------------

-- A granule is dead when no pointer, reference pointer or issued read covers
-- it. Its value is cleared to keep the state count small.
procedure tidy();
var live : boolean;
begin
  for page : page_t do
    for granule : granule_t do
      live := false;
      for line : line_t do
        if page_of(line) = page
           & (covers(pointers[line], granule) | covers(ref_pointers[line], granule)) then
          live := true;
        end;
      end;
      for position : 0..COMMANDS-1 do
        if position < command_count then
          if !commands[position].write & commands[position].page = page
             & covers(commands[position].pointer, granule) then
            live := true;
          end;
        end;
      end;
      if command_word.valid then
        if !command_word.write & command_word.page = page
           & covers(command_word.pointer, granule) then
          live := true;
        end;
      end;
      if !live then memory[page][granule] := 0; end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- arrival 0: none, 1 and 2: init of a page, then read, free, 8-byte write and
-- 64-byte write of each line. A write carries the value that its line does not
-- hold, so two writes in a row to one line differ.
-- Responses are granted as soon as they are offered. Commands may wait for
-- any number of cycles.
ruleset arrival : 0..2 + LINES * 4; tag : tag_t; returned : 0..SLOTS;
        command_grant : boolean do
  rule "cycle"
    (arrival = 0
     | (arrival <= 2 & mapped[0] & mapped[1])
     | (arrival > 2 & !outstanding[tag].busy & mapped[page_of((arrival - 3) / 4)]))
    & (returned = SLOTS | frame_ready[returned])
    & (!command_grant | offer_command)
    & (!RETURN_RUN | arrival = 0 | arrival = 3 | arrival = 5)
  ==>
  var bank_accesses    : 0..4;
  var bitmap_accesses  : 0..4;
  var staging_accesses : 0..4;
  var entry    : pointer_t;
  var status   : status_t;
  var map      : bitmap_t;
  var head     : request_t;
  var slot     : slot_t;
  var line     : line_t;
  var first    : value_t;
  var mixed    : boolean;
  var chosen   : entry_t;
  var response_grant : boolean;
  var response_busy  : boolean;
  var written        : boolean;
  var written_slot   : slot_t;
  var full           : boolean;
  var forced         : boolean;
  var forced_entry   : entry_t;
  var spare          : boolean;
  var spare_entry    : entry_t;
  var s0_go          : boolean;
  var s0_write       : boolean;
  var candidate      : boolean;
  var from_s0        : boolean;
  var issue          : boolean;
  var hazard         : boolean;
  var bypass         : boolean;
  var want_command   : boolean;
  var want_response  : boolean;
  var fetch_command  : boolean;
  var fetch_response : boolean;
  var fetch_slot     : slot_t;
  var fetch_found    : boolean;
  var zero_found     : boolean;
  var zero_slot      : slot_t;
  var cooperative    : boolean;
  var before_s0       : request_t;
  var before_queue    : array [0..QUEUE-1] of request_t;
  var before_lookup   : request_t;
  var before_loop     : array [stage_t] of request_t;
  var before_rows     : rows_t;
  var before_commands : 0..COMMANDS;
  var before_command  : command_word_t;
  var before_response : response_word_t;
  var before_returns  : array [entry_t] of return_t;
  var before_slots    : array [slot_t] of slot_r;
  var before_ready    : array [slot_t] of boolean;
  var before_tags     : array [tag_t] of outstanding_t;
  begin
    response_grant := offer_response;
    response_busy  := response_word.valid;
    full           := return_full();

    -- the entry that a full return buffer must drain this cycle
    forced := false;
    if full then
      forced := true;
      if returns[0].state = NEW then
        forced_entry := 0;
      elsif returns[1].state = NEW then
        forced_entry := 1;
      elsif !returns[0].queued then
        forced_entry := 0;
      else
        forced_entry := 1;
      end;
    end;

    -- snapshot for the deadlock check
    cooperative := arrival = 0
                 & command_grant = offer_command
                 & (returned < SLOTS | forall ready : slot_t do !frame_ready[ready] end);
    before_s0       := s0;
    before_queue    := queue;
    before_lookup   := lookup;
    before_loop     := loop;
    before_rows     := init_rows;
    before_commands := command_count;
    before_command  := command_word;
    before_response := response_word;
    before_returns  := returns;
    before_slots    := slots;
    before_ready    := frame_ready;
    before_tags     := outstanding;

    bank_accesses    := 0;
    bitmap_accesses  := 0;
    staging_accesses := 0;

    cover "read command and response offered together"
      offer_command & offer_response & !command_word.write;

    -- ------------------------------------------------------------------
    -- Grants of the output words
    -- ------------------------------------------------------------------

    written := false;
    if command_grant then
      slot := command_word.slot;
      if command_word.write then
        for granule : granule_t do
          if covers(command_word.pointer, granule) then
            memory[command_word.page][granule] := command_word.data;
          end;
        end;
        written := true;
        written_slot := slot;
        favor_response := true;
      else
        first := memory[command_word.page][command_word.pointer.granule];
        mixed := false;
        for granule : granule_t do
          if covers(command_word.pointer, granule)
             & memory[command_word.page][granule] != first then
            mixed := true;
          end;
        end;
        assert !frame_ready[slot] "two reads on one slot";
        frame_ready[slot] := true;
        frames[slot] := mixed ? 3 : first;
      end;
      undefine command_word;
      command_word.valid := false;
    end;

    if response_grant then
      slot := response_word.slot;
      assert outstanding[slots[slot].tag].busy "response without a request";
      assert slots[slot].status = outstanding[slots[slot].tag].status "wrong status";
      if outstanding[slots[slot].tag].opcode = READ then
        assert response_word.data = outstanding[slots[slot].tag].value
               "read data is not the latest write";
      else
        assert response_word.data = 0 "data on a response without a block";
      end;
      undefine outstanding[slots[slot].tag];
      outstanding[slots[slot].tag].busy := false;
      if response_word.returned then
        chosen := response_word.entry;
        undefine returns[chosen];
        returns[chosen].state := EMPTY;
        returns[chosen].queued := false;
        returns[chosen].aged := false;
      end;
      assert !slots[slot].waiting & !frame_ready[slot] "slot released with a read open";
      undefine slots[slot];
      slots[slot].use := SLOT_FREE;
      undefine staging[slot];
      undefine response_word;
      response_word.valid := false;
      favor_response := false;
    end;

    -- ------------------------------------------------------------------
    -- Staging port: a full return buffer, the S0 write, a waiting
    -- return, then a fetch for the output words
    -- ------------------------------------------------------------------

    s0_go := s0.valid & (s0.opcode = INIT | free_slots() > 0)
           & (s0.opcode != WRITE | !full | !PRIORITY) & queue_count < QUEUE;
    s0_write := s0_go & s0.opcode = WRITE;
    if s0_write & !PRIORITY then forced := false; end;

    if s0_go & s0.opcode != INIT then
      slot := first_free();
      s0.slot := slot;
      slots[slot].use     := SLOT_BUSY;
      slots[slot].tag     := s0.tag;
      slots[slot].waiting := false;
      slots[slot].ready   := false;
      slots[slot].staged  := false;
      if s0_write then
        staging[slot] := s0.value;
        staging_accesses := staging_accesses + 1;
      end;
    end;

    spare := false;
    if !full & !s0_write then
      for position : entry_t do
        if !spare & !returns[position].queued & returns[position].state != EMPTY
           & (response_busy | (returns[position].state = READY & returns[position].aged)) then
          spare := true;
          spare_entry := position;
        end;
      end;
    end;

    if forced | spare then
      chosen := forced ? forced_entry : spare_entry;
      slot := returns[chosen].slot;
      if returns[chosen].state = NEW then
        assert slots[slot].waiting "return to a slot with no read";
      end;
      staging[slot] := returns[chosen].data;
      staging_accesses := staging_accesses + 1;
      slots[slot].waiting := false;
      slots[slot].ready   := true;
      slots[slot].staged  := true;
      slots[slot].status  := OK;
      undefine returns[chosen];
      returns[chosen].state := EMPTY;
      returns[chosen].queued := false;
      returns[chosen].aged := false;
    end;

    -- ------------------------------------------------------------------
    -- Output words
    -- ------------------------------------------------------------------

    want_command := false;
    if command_count > 0 & !command_word.valid then
      want_command := commands[0].write;
    end;
    fetch_found := false;
    for position : slot_t do
      if !fetch_found & slots[position].use = SLOT_BUSY & slots[position].ready
         & slots[position].staged then
        fetch_found := true;
        fetch_slot := position;
      end;
    end;
    want_response := fetch_found & !response_word.valid;

    fetch_command  := false;
    fetch_response := false;
    if !full & !s0_write & !(forced | spare) then
      if want_command & (!want_response | !favor_fetch) then
        fetch_command := true;
      elsif want_response then
        fetch_response := true;
      end;
      if want_command & want_response then favor_fetch := !favor_fetch; end;
    end;

    -- a read command needs no fetch, a write command only with one
    if !command_word.valid & command_count > 0 then
      if !commands[0].write | fetch_command then
        command_word.valid   := true;
        command_word.write   := commands[0].write;
        command_word.slot    := commands[0].slot;
        command_word.page    := commands[0].page;
        command_word.pointer := commands[0].pointer;
        if commands[0].write then
          command_word.data := staging[commands[0].slot];
          staging_accesses := staging_accesses + 1;
        end;
        for position : 0..COMMANDS-2 do
          commands[position] := commands[position + 1];
        end;
        undefine commands[COMMANDS-1];
        command_count := command_count - 1;
        assert credits < COMMANDS "credit overflow";
        credits := credits + 1;
      end;
    end;

    -- a fetched response, a return while no response waits, one without data
    if !response_word.valid then
      if fetch_response then
        staging_accesses := staging_accesses + 1;
        response_word.valid    := true;
        response_word.slot     := fetch_slot;
        response_word.data     := staging[fetch_slot];
        response_word.returned := false;
        slots[fetch_slot].ready  := false;
        slots[fetch_slot].staged := false;
      else
        if !response_busy then
          for position : entry_t do
            if !response_word.valid & returns[position].state = READY
               & !returns[position].queued then
              response_word.valid    := true;
              response_word.slot     := returns[position].slot;
              response_word.data     := returns[position].data;
              response_word.returned := true;
              response_word.entry    := position;
              returns[position].queued := true;
              returns[position].aged   := false;
            end;
          end;
        end;
        zero_found := false;
        for position : slot_t do
          if !zero_found & slots[position].use = SLOT_BUSY & slots[position].ready
             & !slots[position].staged then
            zero_found := true;
            zero_slot := position;
          end;
        end;
        if !response_word.valid & zero_found then
          response_word.valid    := true;
          response_word.slot     := zero_slot;
          response_word.data     := 0;
          response_word.returned := false;
          slots[zero_slot].ready := false;
        end;
      end;
    end;

    -- a ready return that found no place is drained after one cycle
    for position : entry_t do
      if returns[position].state = READY & !returns[position].queued then
        returns[position].aged := true;
      end;
    end;

    -- a write is answered once its command has been granted
    if written then
      slots[written_slot].ready  := true;
      slots[written_slot].status := OK;
    end;

    -- ------------------------------------------------------------------
    -- L5: write-back, command and response
    -- ------------------------------------------------------------------

    if loop[LOOP_LAST].valid then
      head := loop[LOOP_LAST];
      assert odd "L5 write in an even cycle";

      -- no other write reached the rows since they were read
      assert head.bitmap = bitmaps[head.page] "stale bitmap row";
      for other : line_t do
        if page_of(other) = head.page then
          assert same_pointer(head.row[other], pointers[other]) "stale pointer row";
        end;
      end;

      entry := head.row[head.line];
      map   := head.bitmap;
      page_operation(map, entry, head.opcode, head.class, status);
      assert status = head.expect_status "loop status differs from reference";
      cover "search fails" RETURN_RUN | status = NOSPACE;

      -- a failed search leaves the rows as they were read and writes nothing
      if status = OK then
        assert same_pointer(entry, head.expect_pointer) "loop pointer differs from reference";
        bitmaps[head.page] := map;
        pointers[head.line] := entry;
        bitmap_accesses := bitmap_accesses + 2;
        bank_accesses := bank_accesses + 1;
      end;

      slot := head.slot;
      if head.opcode = WRITE & status = OK then
        assert command_count < COMMANDS "command queue overflow";
        commands[command_count].write   := true;
        commands[command_count].slot    := slot;
        commands[command_count].page    := head.page;
        commands[command_count].pointer := entry;
        command_count := command_count + 1;
      else
        slots[slot].ready  := true;
        slots[slot].status := status;
        if status = NOSPACE then
          assert credits < COMMANDS "credit overflow";
          credits := credits + 1;
        end;
      end;
      clear_request(loop[LOOP_LAST]);
    end;

    -- ------------------------------------------------------------------
    -- Init rows, one in each odd cycle
    -- ------------------------------------------------------------------

    if init_rows > 0 & odd then
      bank_accesses := bank_accesses + 1;
      if init_rows = INIT_ROWS then
        bitmap_accesses := bitmap_accesses + 2;
        clear_bitmap(bitmaps[init_page]);
        for other : line_t do
          if page_of(other) = init_page then invalidate(pointers[other]); end;
        end;
      end;
      init_rows := init_rows - 1;
      if init_rows = 0 then
        mapped[init_page] := true;
        undefine init_page;
      end;
    end;

    -- ------------------------------------------------------------------
    -- P: the row written at L5 replaces the one read in S1
    -- ------------------------------------------------------------------

    if lookup.valid & odd & lookup.forward then
      for other : line_t do
        if page_of(other) = lookup.page then lookup.row[other] := pointers[other]; end;
      end;
      lookup.forward := false;
    end;

    -- ------------------------------------------------------------------
    -- S1 hazards, from the state at the start of the cycle
    -- ------------------------------------------------------------------

    candidate := false;
    from_s0 := false;
    if queue_count > 0 then
      head := queue[0];
      candidate := true;
    elsif s0_go then
      head := s0;
      candidate := true;
      from_s0 := true;
    end;

    issue := false;
    if candidate & !odd & init_rows = 0 then
      if head.opcode = INIT then
        -- init waits until no loop is in flight
        issue := !(lookup.valid & lookup.opcode != READ)
               & !loop[2].valid & !loop[4].valid;
      else
        -- writes and frees wait for the whole page, reads for their line
        hazard := false;
        if HAZARD & lookup.valid & lookup.opcode != READ & lookup.page = head.page then
          if head.opcode != READ | lookup.line = head.line then hazard := true; end;
        end;
        if loop[2].valid & loop[2].page = head.page then
          if head.opcode != READ | loop[2].line = head.line then hazard := true; end;
        end;
        issue := !hazard & (credits > 0 | head.opcode = FREE);
        cover "lookup waits for a credit"
          !RETURN_RUN | (!hazard & credits = 0 & head.opcode != FREE);
      end;
    end;

    -- ------------------------------------------------------------------
    -- Classify, two cycles after the lookup
    -- ------------------------------------------------------------------

    if lookup.valid & !odd then
      entry := lookup.row[lookup.line];
      slot := lookup.slot;
      slots[slot].status := OK;
      if allocating(lookup, entry) then
        loop[0] := lookup;
        loop[0].bitmap := bitmaps[lookup.page];
        bitmap_accesses := bitmap_accesses + 2;
      else
        assert same_pointer(entry, lookup.expect_pointer) "lookup differs from reference";
        if (lookup.opcode = READ & entry.valid) | lookup.opcode = WRITE then
          -- read of a valid line or write in place
          bypass := command_count = 0 & !command_word.valid & lookup.opcode = READ;
          if bypass then
            command_word.valid   := true;
            command_word.write   := false;
            command_word.slot    := slot;
            command_word.page    := lookup.page;
            command_word.pointer := entry;
            credits := credits + 1;
          else
            assert command_count < COMMANDS "command queue overflow";
            commands[command_count].write   := lookup.opcode = WRITE;
            commands[command_count].slot    := slot;
            commands[command_count].page    := lookup.page;
            commands[command_count].pointer := entry;
            command_count := command_count + 1;
          end;
          if lookup.opcode = READ then
            slots[slot].waiting := true;
          end;
        else
          -- read or free of an invalid line
          slots[slot].ready := true;
          if lookup.opcode = READ then
            credits := credits + 1;
          end;
        end;
      end;
      clear_request(lookup);
    end;

    -- ------------------------------------------------------------------
    -- S1 lookup or init start
    -- ------------------------------------------------------------------

    if issue then
      if head.opcode = INIT then
        init_rows := INIT_ROWS;
        init_page := head.page;
      else
        bank_accesses := bank_accesses + 1;
        for other : line_t do
          if page_of(other) = head.page then head.row[other] := pointers[other]; end;
        end;
        -- a loop in L4 writes this row in the next cycle
        head.forward := FORWARD & loop[4].valid & loop[4].page = head.page
                      & loop_writes(loop[4]);
        if head.opcode != FREE then
          credits := credits - 1;
        end;
        lookup := head;
      end;
      if from_s0 then
        clear_request(s0);
      else
        for position : 0..QUEUE-1 do
          if position < QUEUE-1 then queue[position] := queue[position + 1]; end;
        end;
        clear_request(queue[QUEUE-1]);
        queue_count := queue_count - 1;
      end;
    end;

    if s0_go & s0.valid then
      assert queue_count < QUEUE "request queue overflow";
      queue[queue_count] := s0;
      queue_count := queue_count + 1;
      clear_request(s0);
    end;

    -- ------------------------------------------------------------------
    -- Read return
    -- ------------------------------------------------------------------

    -- a new entry is checked in the cycle after it arrives
    for position : entry_t do
      if returns[position].state = NEW then
        assert slots[returns[position].slot].waiting "return to a slot with no read";
        slots[returns[position].slot].waiting := false;
        returns[position].state := READY;
        returns[position].aged := false;
      end;
    end;

    if returned < SLOTS then
      slot := returned;
      cover "return meets a full buffer" !RETURN_RUN | full;
      if returns[0].state = EMPTY then
        chosen := 0;
      else
        assert returns[1].state = EMPTY "read return lost";
        chosen := 1;
      end;
      returns[chosen].state  := NEW;
      returns[chosen].queued := false;
      returns[chosen].aged   := false;
      returns[chosen].slot   := slot;
      returns[chosen].data   := frames[slot];
      frame_ready[slot] := false;
      undefine frames[slot];
    end;

    -- ------------------------------------------------------------------
    -- New request into S0
    -- ------------------------------------------------------------------

    if arrival > 0 & in_ready then
      assert !s0.valid "request overwritten in S0";
      s0.valid := true;
      s0.forward := false;
      if arrival <= 2 then
        s0.opcode := INIT;
        s0.page := arrival - 1;
        mapped[s0.page] := false;
        clear_bitmap(ref_bitmaps[s0.page]);
        for other : line_t do
          if page_of(other) = s0.page then
            invalidate(ref_pointers[other]);
            ref_values[other] := 0;
          end;
        end;
      else
        line := (arrival - 3) / 4;
        s0.line := line;
        s0.page := page_of(line);
        s0.tag  := tag;
        switch (arrival - 3) % 4
          case 0: s0.opcode := READ;
          case 1: s0.opcode := FREE;
          else
            s0.opcode := WRITE;
            s0.class  := ((arrival - 3) % 4 = 2) ? 0 : 3;
            s0.value  := (ref_values[line] = 1) ? 2 : 1;
        end;

        -- reference outcome in acceptance order
        outstanding[tag].busy   := true;
        outstanding[tag].opcode := s0.opcode;
        outstanding[tag].status := OK;
        outstanding[tag].value  := 0;
        s0.expect_status := OK;
        if s0.opcode = READ then
          s0.expect_pointer := ref_pointers[line];
          outstanding[tag].value := ref_values[line];
        elsif allocating(s0, ref_pointers[line]) then
          page_operation(ref_bitmaps[s0.page], ref_pointers[line], s0.opcode, s0.class, status);
          s0.expect_status  := status;
          s0.expect_pointer := ref_pointers[line];
          outstanding[tag].status := status;
          if status = OK then
            ref_values[line] := (s0.opcode = WRITE) ? s0.value : 0;
          end;
        else
          s0.expect_pointer := ref_pointers[line];
          if s0.opcode = WRITE then ref_values[line] := s0.value; end;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Checks and next cycle
    -- ------------------------------------------------------------------

    assert bank_accesses <= 1 "two accesses to the pointer bank in one cycle";
    assert bitmap_accesses <= 2 "two accesses to a bitmap macro in one cycle";
    assert staging_accesses <= 1 "two accesses to the staging buffer in one cycle";

    for stage := LOOP_LAST to 1 by -1 do
      loop[stage] := loop[stage - 1];
    end;
    clear_request(loop[0]);

    -- requests: a write command and a response take turns
    offer_command  := command_word.valid;
    offer_response := response_word.valid;
    if command_word.valid & command_word.write & response_word.valid then
      offer_command  := !favor_response;
      offer_response := favor_response;
    end;

    full := return_full();
    in_ready := !s0.valid
              | ((s0.opcode = INIT | free_slots() > 0)
                 & (s0.opcode != WRITE | !full) & queue_count < QUEUE);

    -- Nothing may stand still for two cycles while work is open and the
    -- environment offers every grant and return, because the state is then
    -- the same in both parities and stays so.
    if cooperative
       & before_s0 = s0 & before_queue = queue & before_lookup = lookup & before_loop = loop
       & before_rows = init_rows & before_commands = command_count
       & before_command = command_word & before_response = response_word
       & before_returns = returns & before_slots = slots
       & before_ready = frame_ready & before_tags = outstanding
       & (init_rows > 0 | exists busy : tag_t do outstanding[busy].busy end) then
      assert !frozen "deadlock";
      frozen := true;
    else
      frozen := false;
    end;

    odd := !odd;

    tidy();
  end;
end;

-- ----------------------------------------------------------------------------
-- Start: both pages initialized and mapped
-- ----------------------------------------------------------------------------

startstate
begin
  odd := false;
  in_ready := true;
  frozen := false;

  clear_request(s0);
  for position : 0..QUEUE-1 do clear_request(queue[position]); end;
  queue_count := 0;
  clear_request(lookup);
  for stage : stage_t do clear_request(loop[stage]); end;
  init_rows := 0;
  undefine init_page;

  undefine commands;
  command_count := 0;
  credits := COMMANDS;
  undefine command_word;
  command_word.valid := false;
  undefine response_word;
  response_word.valid := false;
  offer_command := false;
  offer_response := false;
  favor_response := false;
  favor_fetch := false;
  for position : entry_t do
    undefine returns[position];
    returns[position].state := EMPTY;
    returns[position].queued := false;
    returns[position].aged := false;
  end;
  for slot : slot_t do
    undefine slots[slot];
    slots[slot].use := SLOT_FREE;
    undefine staging[slot];
    undefine frames[slot];
    frame_ready[slot] := false;
  end;

  for line : line_t do
    invalidate(pointers[line]);
    invalidate(ref_pointers[line]);
    ref_values[line] := 0;
  end;
  for page : page_t do
    clear_bitmap(bitmaps[page]);
    clear_bitmap(ref_bitmaps[page]);
    mapped[page] := true;
    for granule : granule_t do memory[page][granule] := 0; end;
  end;

  for tag : tag_t do
    undefine outstanding[tag];
    outstanding[tag].busy := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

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

-- Every granule is free at exactly one level or in exactly one line.
invariant "block ownership"
  forall page : page_t do
      forall granule : granule_t do
        owners(page, granule) = 1
      end
    end;
