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
  RETURNS    : 2;
  GRANULES   : 8;
  INIT_ROWS  : 8;
  LOOP_LAST  : 5;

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
  data_t     : 0..3;
  stage_t    : 0..LOOP_LAST;
  rows_t     : 0..INIT_ROWS;

  opcode_t   : enum { READ, WRITE, FREE, INIT };
  status_t   : enum { OK, NOSPACE };
  slot_use_t : enum { SLOT_FREE, SLOT_BUSY };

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
    staged   : boolean;
    row      : row_t;
    bitmap   : bitmap_t;
    -- reference outcome, fixed at acceptance
    expect_status  : status_t;
    expect_pointer : pointer_t;
    expect_value   : value_t;
  end;

  command_t  : record
    write    : boolean;
    slot     : slot_t;
    page     : page_t;
    pointer  : pointer_t;
  end;

  response_t : record
    tag      : tag_t;
    status   : status_t;
    data     : data_t;
    slot     : slot_t;
    staged   : boolean;  -- read data waits in the staging buffer
  end;

  output_t   : record
    valid    : boolean;
    command  : boolean;
    write    : boolean;
    slot     : slot_t;
    page     : page_t;
    pointer  : pointer_t;
    data     : data_t;
    tag      : tag_t;
    status   : status_t;
  end;

  slot_r     : record
    use      : slot_use_t;
    command  : boolean;  -- command not yet sent
    response : boolean;  -- response not yet sent
    read     : boolean;  -- read waiting for its frame
    tag      : tag_t;
    expect   : value_t;
  end;

  return_t   : record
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
  odd          : boolean;
  in_ready     : boolean;

  -- front end
  s0           : request_t;
  queue        : array [0..QUEUE-1] of request_t;
  queue_count  : 0..QUEUE;
  s2           : request_t;
  loop         : array [stage_t] of request_t;
  init_rows    : rows_t;
  init_page    : page_t;

  -- back end
  commands     : array [0..SLOTS-1] of command_t;
  command_count: 0..SLOTS;
  responses    : array [0..SLOTS-1] of response_t;
  response_count : 0..SLOTS;
  output       : output_t;
  return_buffer: array [0..RETURNS-1] of return_t;
  return_count : 0..RETURNS;
  slots        : array [slot_t] of slot_r;
  staging      : array [slot_t] of data_t;

  -- memories of the slice
  pointers     : array [line_t] of pointer_t;
  bitmaps      : array [page_t] of bitmap_t;

  -- environment
  memory       : array [page_t] of array [granule_t] of value_t;
  frames       : array [slot_t] of data_t;
  frame_ready  : array [slot_t] of boolean;
  outstanding  : array [tag_t] of outstanding_t;
  mapped       : array [page_t] of boolean;
  frozen       : boolean;

  -- reference tables in acceptance order
  ref_pointers : array [line_t] of pointer_t;
  ref_bitmaps  : array [page_t] of bitmap_t;
  ref_values   : array [line_t] of value_t;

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

function holds(request : request_t; slot : slot_t) : boolean;
begin
  if !request.valid | request.opcode = INIT then return false; end;
  if isundefined(request.slot) then return false; end;
  return request.slot = slot;
end;

procedure clear_request(var request : request_t);
begin
  undefine request;
  request.valid := false;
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
var found : boolean;
var granule : granule_t;
begin
  status := OK;
  saved := map;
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
      status := NOSPACE;
    end;
  end;
end;

function allocating(request : request_t; entry : pointer_t) : boolean;
begin
  return request.opcode = FREE
       | (request.opcode = WRITE & !(entry.valid & entry.class = request.class));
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
      for position : 0..SLOTS-1 do
        if position < command_count then
          if !commands[position].write & commands[position].page = page
             & covers(commands[position].pointer, granule) then
            live := true;
          end;
        end;
      end;
      if output.valid then
        if output.command & !output.write & output.page = page
           & covers(output.pointer, granule) then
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
-- Responses are granted at once. Commands may wait for any number of cycles.
ruleset arrival : 0..2 + LINES * 4; tag : tag_t; returned : 0..SLOTS;
        command_grant : boolean do
  rule "cycle"
    -- legal inputs only
    (arrival = 0
     | (arrival <= 2 & mapped[0] & mapped[1])
     | (arrival > 2 & !outstanding[tag].busy & mapped[page_of((arrival - 3) / 4)]))
    & (returned = SLOTS | frame_ready[returned])
    & (!command_grant | (output.valid & output.command))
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
  var command_entered : boolean;
  var response_entered: boolean;
  var staging_busy    : boolean;
  var buffer_write    : boolean;
  var started         : boolean;
  var candidate       : boolean;
  var hazard          : boolean;
  var mixed           : boolean;
  var first           : value_t;
  var taken           : boolean;
  var response_grant  : boolean;
  var cooperative     : boolean;
  var before_s0       : request_t;
  var before_queue    : array [0..QUEUE-1] of request_t;
  var before_s2       : request_t;
  var before_loop     : array [stage_t] of request_t;
  var before_rows     : rows_t;
  var before_commands : 0..SLOTS;
  var before_responses: 0..SLOTS;
  var before_output   : output_t;
  var before_returns  : 0..RETURNS;
  var before_slots    : array [slot_t] of slot_r;
  var before_ready    : array [slot_t] of boolean;
  var before_tags     : array [tag_t] of outstanding_t;
  var init_started    : boolean;
  var loop_free       : boolean;
  begin
    response_grant   := output.valid & !output.command;

    -- snapshot for the deadlock check
    cooperative := arrival = 0
                 & command_grant = (output.valid & output.command)
                 & (returned < SLOTS | forall ready : slot_t do !frame_ready[ready] end);
    before_s0        := s0;
    before_queue     := queue;
    before_s2        := s2;
    before_loop      := loop;
    before_rows      := init_rows;
    before_commands  := command_count;
    before_responses := response_count;
    before_output    := output;
    before_returns   := return_count;
    before_slots     := slots;
    before_ready     := frame_ready;
    before_tags      := outstanding;

    bank_accesses    := 0;
    bitmap_accesses  := 0;
    staging_accesses := 0;
    command_entered  := false;
    response_entered := false;

    -- ------------------------------------------------------------------
    -- Output register and the top
    -- ------------------------------------------------------------------

    if command_grant then
      if output.write then
        for granule : granule_t do
          if covers(output.pointer, granule) then
            memory[output.page][granule] := output.data;
          end;
        end;
      else
        first := memory[output.page][output.pointer.granule];
        mixed := false;
        for granule : granule_t do
          if covers(output.pointer, granule)
             & memory[output.page][granule] != first then
            mixed := true;
          end;
        end;
        assert !frame_ready[output.slot] "two reads on one slot";
        frame_ready[output.slot] := true;
        frames[output.slot] := mixed ? 3 : first;
      end;
      undefine output;
      output.valid := false;
    end;

    if response_grant then
      assert outstanding[output.tag].busy "response without a request";
      assert output.status = outstanding[output.tag].status "wrong status";
      if outstanding[output.tag].opcode = READ then
        assert output.data = outstanding[output.tag].value "read data is not the latest write";
      else
        assert output.data = 0 "data on a response without a block";
      end;
      undefine outstanding[output.tag];
      outstanding[output.tag].busy := false;
      undefine output;
      output.valid := false;
    end;

    -- ------------------------------------------------------------------
    -- L0: bitmap row read
    -- ------------------------------------------------------------------

    if loop[0].valid then
      assert !odd "L0 read in an odd cycle";
      bitmap_accesses := bitmap_accesses + 2;
      if loop[0].opcode != INIT then
        loop[0].bitmap := bitmaps[loop[0].page];
      end;
    end;

    -- ------------------------------------------------------------------
    -- L5: row write-back and forwarding
    -- ------------------------------------------------------------------

    init_started := false;

    if loop[LOOP_LAST].valid then
      head := loop[LOOP_LAST];
      assert odd "L5 write in an even cycle";

      -- the rows written are the latest
      assert head.bitmap = bitmaps[head.page] | head.opcode = INIT "stale bitmap row";
      bitmap_accesses := bitmap_accesses + 2;

      if head.opcode = INIT then
        -- bitmap rows and the first pointer row
        clear_bitmap(bitmaps[head.page]);
        for other : line_t do
          if page_of(other) = head.page then invalidate(pointers[other]); end;
        end;
        bank_accesses := bank_accesses + 1;
        init_rows := INIT_ROWS - 1;
        init_page := head.page;
        init_started := true;
      else
        for other : line_t do
          if page_of(other) = head.page & other != head.line then
            assert same_pointer(head.row[other], pointers[other]) "stale pointer row";
          end;
        end;

        entry := head.row[head.line];
        map   := head.bitmap;
        page_operation(map, entry, head.opcode, head.class, status);
        assert status = head.expect_status "loop status differs from reference";
        if status = OK then
          assert same_pointer(entry, head.expect_pointer) "loop pointer differs from reference";
        end;
        bitmaps[head.page] := map;
        head.row[head.line] := entry;
        for other : line_t do
          if page_of(other) = head.page then
            pointers[other] := head.row[other];
          end;
        end;
        bank_accesses := bank_accesses + 1;

        -- forward the written row into every younger copy
        if s2.valid & s2.opcode != INIT & s2.page = head.page then
          for other : line_t do
            if page_of(other) = head.page then s2.row[other] := head.row[other]; end;
          end;
        end;
        for stage : 0..LOOP_LAST-1 do
          if loop[stage].valid & loop[stage].opcode != INIT & loop[stage].page = head.page then
            for other : line_t do
              if page_of(other) = head.page then
                loop[stage].row[other] := head.row[other];
              end;
            end;
          end;
        end;

        slot := head.slot;
        if head.opcode = WRITE & status = OK then
          assert command_count < SLOTS "command queue overflow";
          commands[command_count].write   := true;
          commands[command_count].slot    := slot;
          commands[command_count].page    := head.page;
          commands[command_count].pointer := entry;
          command_count := command_count + 1;
          command_entered := true;
          slots[slot].command := true;
        end;
        assert response_count < SLOTS "response queue overflow";
        responses[response_count].tag    := head.tag;
        responses[response_count].status := status;
        responses[response_count].data   := 0;
        responses[response_count].slot   := slot;
        responses[response_count].staged := false;
        response_count := response_count + 1;
        response_entered := true;
        slots[slot].response := true;
      end;
      clear_request(loop[LOOP_LAST]);

    end;

    -- remaining init rows in odd cycles, holding no modelled line
    if init_rows > 0 & odd & !init_started then
      bank_accesses := bank_accesses + 1;
      init_rows := init_rows - 1;
      if init_rows = 0 then
        mapped[init_page] := true;
        undefine init_page;
      end;
    end;

    -- ------------------------------------------------------------------
    -- L0 to L4
    -- ------------------------------------------------------------------

    for stage := LOOP_LAST to 1 by -1 do
      loop[stage] := loop[stage - 1];
    end;
    clear_request(loop[0]);

    -- ------------------------------------------------------------------
    -- S2: classify, command queue entry or loop start
    -- ------------------------------------------------------------------

    -- init holds the loop issue from its L0 until its last row
    loop_free := init_rows = 0
               & forall stage : stage_t do !(loop[stage].valid & loop[stage].opcode = INIT) end;

    started := false;
    if s2.valid then
      head := s2;
      if head.opcode = INIT then
        -- init takes the loop issue like an allocating operation
        if odd & loop_free
           & forall stage : stage_t do !(loop[stage].valid & loop[stage].page = head.page) end then
          started := true;
        end;
      else
        entry := head.row[head.line];
        if allocating(head, entry) then
          -- loop starts in even cycles, 6 cycles after the last one on the page
          if odd & loop_free
             & forall stage : 1..LOOP_LAST do
                 !(loop[stage].valid & loop[stage].page = head.page)
               end then
            started := true;
          end;
        elsif head.opcode = READ & !entry.valid then
          -- read of an invalid line
          assert head.expect_value = 0 "invalid read of a written line";
          if !response_entered then
            responses[response_count].tag    := head.tag;
            responses[response_count].status := OK;
            responses[response_count].data   := 0;
            responses[response_count].slot   := head.slot;
            responses[response_count].staged := false;
            response_count := response_count + 1;
            response_entered := true;
            slots[head.slot].response := true;
            clear_request(s2);
          end;
        elsif !command_entered & !(head.opcode = WRITE & response_entered) then
          -- S3: read hit or write in place
          assert same_pointer(entry, head.expect_pointer) "lookup differs from reference";
          assert command_count < SLOTS "command queue overflow";
          commands[command_count].write   := head.opcode = WRITE;
          commands[command_count].slot    := head.slot;
          commands[command_count].page    := head.page;
          commands[command_count].pointer := entry;
          command_count := command_count + 1;
          command_entered := true;
          slots[head.slot].command := true;
          if head.opcode = WRITE then
            responses[response_count].tag    := head.tag;
            responses[response_count].status := OK;
            responses[response_count].data   := 0;
            responses[response_count].slot   := head.slot;
            responses[response_count].staged := false;
            response_count := response_count + 1;
            response_entered := true;
            slots[head.slot].response := true;
          else
            slots[head.slot].read := true;
            slots[head.slot].response := true;
          end;
          clear_request(s2);
        end;
      end;

      if started then
        loop[0] := head;
        clear_request(s2);
      end;
    end;

    -- ------------------------------------------------------------------
    -- S1: lookup at the queue head in even cycles
    -- ------------------------------------------------------------------

    -- staging port: a full return buffer first, then the S0 write
    staging_busy := false;
    buffer_write := false;
    if return_count = RETURNS then
      buffer_write := true;
      staging_busy := true;
    elsif s0.valid & s0.opcode = WRITE & !s0.staged & !isundefined(s0.slot) then
      s0.staged := true;
      staging[s0.slot] := s0.value;
      staging_accesses := staging_accesses + 1;
      staging_busy := true;
    end;

    candidate := false;
    if queue_count > 0 then
      head := queue[0];
      candidate := true;
    elsif s0.valid & (s0.opcode = INIT | (!isundefined(s0.slot) & (s0.opcode != WRITE | s0.staged))) then
      -- queue bypass
      head := s0;
      candidate := true;
    end;

    if candidate & !odd & !s2.valid then
      hazard := false;
      if head.opcode != INIT then
        for stage : 0..3 do
          if loop[stage + 1].valid & loop[stage + 1].opcode != INIT then
            if loop[stage + 1].line = head.line then hazard := true; end;
          end;
        end;
        if loop[0].valid & loop[0].opcode != INIT then
          if loop[0].line = head.line then hazard := true; end;
        end;
      end;

      if !hazard then
        if head.opcode != INIT then
          bank_accesses := bank_accesses + 1;
          for other : line_t do
            if page_of(other) = head.page then
              head.row[other] := pointers[other];
            end;
          end;
        end;
        s2 := head;
        if queue_count > 0 then
          for position : 0..QUEUE-1 do
            if position < QUEUE-1 then queue[position] := queue[position + 1]; end;
          end;
          clear_request(queue[QUEUE-1]);
          queue_count := queue_count - 1;
        else
          clear_request(s0);
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- A0: command or response into the output register
    -- ------------------------------------------------------------------

    -- A0 uses the staging port after S0, a not-full return buffer after A0

    taken := false;
    if !output.valid then
      if command_count > 0 then
        if !commands[0].write | !staging_busy then
          output.valid   := true;
          output.command := true;
          output.write   := commands[0].write;
          output.slot    := commands[0].slot;
          output.page    := commands[0].page;
          output.pointer := commands[0].pointer;
          if commands[0].write then
            output.data := staging[commands[0].slot];
            staging_accesses := staging_accesses + 1;
            staging_busy := true;
          end;
          slots[commands[0].slot].command := false;
          for position : 0..SLOTS-2 do
            commands[position] := commands[position + 1];
          end;
          undefine commands[SLOTS-1];
          command_count := command_count - 1;
          taken := true;
        end;
      end;
      if !taken & response_count > 0 then
        if !responses[0].staged | !staging_busy then
          output.valid   := true;
          output.command := false;
          output.tag     := responses[0].tag;
          output.status  := responses[0].status;
          if responses[0].staged then
            output.data := staging[responses[0].slot];
            staging_accesses := staging_accesses + 1;
            staging_busy := true;
          else
            output.data := responses[0].data;
          end;
          slots[responses[0].slot].response := false;
          for position : 0..SLOTS-2 do
            responses[position] := responses[position + 1];
          end;
          undefine responses[SLOTS-1];
          response_count := response_count - 1;
          taken := true;
        end;
      end;
    end;

    if !buffer_write & !staging_busy & return_count > 0 then
      buffer_write := true;
    end;

    -- return buffer writes its oldest frame into its slot
    if buffer_write then
      slot := return_buffer[0].slot;
      staging[slot] := return_buffer[0].data;
      staging_accesses := staging_accesses + 1;
      for position : 0..RETURNS-2 do
        return_buffer[position] := return_buffer[position + 1];
      end;
      undefine return_buffer[RETURNS-1];
      return_count := return_count - 1;
      assert response_count < SLOTS "response queue overflow";
      responses[response_count].tag    := slots[slot].tag;
      responses[response_count].status := OK;
      undefine responses[response_count].data;
      responses[response_count].slot   := slot;
      responses[response_count].staged := true;
      response_count := response_count + 1;
    end;

    -- ------------------------------------------------------------------
    -- Read return
    -- ------------------------------------------------------------------

    if returned < SLOTS then
      slot := returned;
      assert slots[slot].use = SLOT_BUSY & slots[slot].read "return to a slot with no read";
      slots[slot].read := false;
      if !output.valid & return_count = 0 then
        -- response path free: straight to the aligner
        output.valid   := true;
        output.command := false;
        output.tag     := slots[slot].tag;
        output.status  := OK;
        output.data    := frames[slot];
        slots[slot].response := false;
      else
        assert return_count < RETURNS "read return lost";
        return_buffer[return_count].slot := slot;
        return_buffer[return_count].data := frames[slot];
        return_count := return_count + 1;
      end;
      frame_ready[slot] := false;
      undefine frames[slot];
    end;

    -- slots are released when nothing of their request is left
    for free : slot_t do
      if slots[free].use = SLOT_BUSY & !slots[free].command & !slots[free].response
         & !slots[free].read & !holds(s0, free)
         & !exists position : 0..QUEUE-1 do holds(queue[position], free) end
         & !holds(s2, free)
         & !exists stage : stage_t do holds(loop[stage], free) end
         & !exists position : 0..RETURNS-1 do
              position < return_count & return_buffer[position].slot = free end then
        undefine slots[free];
        slots[free].use := SLOT_FREE;
        undefine staging[free];
      end;
    end;

    -- ------------------------------------------------------------------
    -- S0 into the queue, and a new request into S0
    -- ------------------------------------------------------------------

    if s0.valid & (s0.opcode = INIT | (!isundefined(s0.slot) & (s0.opcode != WRITE | s0.staged)))
       & queue_count < QUEUE then
      queue[queue_count] := s0;
      queue_count := queue_count + 1;
      clear_request(s0);
    end;

    if arrival > 0 & in_ready then
      assert !s0.valid "request overwritten in S0";
      s0.valid := true;
      s0.staged := false;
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
          s0.expect_value   := ref_values[line];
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
          ref_values[line] := s0.value;
        end;
      end;
    end;

    -- every request except init takes a slot in S0
    if s0.valid & s0.opcode != INIT & isundefined(s0.slot) then
      for free : slot_t do
        if isundefined(s0.slot) & slots[free].use = SLOT_FREE then
          s0.slot := free;
          slots[free].use := SLOT_BUSY;
          slots[free].command := false;
          slots[free].response := false;
          slots[free].read := false;
          slots[free].tag := s0.tag;
        end;
      end;
    end;

    -- ------------------------------------------------------------------
    -- Checks and next cycle
    -- ------------------------------------------------------------------

    assert bank_accesses <= 1 "two accesses to the pointer bank in one cycle";
    assert bitmap_accesses <= 2 "two accesses to a bitmap macro in one cycle";
    assert staging_accesses <= 1 "two accesses to the staging buffer in one cycle";

    in_ready := queue_count < QUEUE & return_count < RETURNS
              & exists free : slot_t do slots[free].use = SLOT_FREE end;

    -- Nothing may stand still for two cycles while work is open and the
    -- environment offers every grant and return, because the state is then
    -- the same in both parities and stays so.
    if cooperative
       & before_s0 = s0 & before_queue = queue & before_s2 = s2 & before_loop = loop
       & before_rows = init_rows & before_commands = command_count
       & before_responses = response_count & before_output = output
       & before_returns = return_count & before_slots = slots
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
  clear_request(s2);
  for stage : stage_t do clear_request(loop[stage]); end;
  init_rows := 0;
  undefine init_page;

  undefine commands;
  command_count := 0;
  undefine responses;
  response_count := 0;
  undefine output;
  output.valid := false;
  undefine return_buffer;
  return_count := 0;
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

