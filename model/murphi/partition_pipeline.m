-- Partition pipeline, one rule per ck_core cycle

const
  LINES: 2;
  WRITES: 3;
  READS: 3;
  HOST_ENTRIES: 2;
  CTL_ENTRIES: 2;
  QUEUE_SIZE: 4;

  -- Rule variant under test. 0 is the plan.
  --   1 copied advances when the copy write enters the queue
  --   2 a write between copied and issued waits on the window alone, in arrival order
  --   3 host and controller share one pool of HOST_ENTRIES entries
  --   4 the repair block is installed after the save
  --   5 the progress word is written two cycles after COPY_LINE_DONE
  --   6 a stored copying lookup routes to the old row once the window is closed
  VARIANT: 0;

  JUNK: 3;

type
  line_t: 0..LINES-1;
  count_t: 0..LINES;
  value_t: 0..JUNK;
  cell_t: record
    value: value_t;
    poison: boolean;
  end;

  kind_t: enum { HOST, COPY_READ, COPY_WRITE, REPAIR };
  physical_t: enum { OLD_ROW, SPARE_ROW };
  remap_t: enum { MAP_NONE, MAP_COPYING, MAP_MOVED };

  request_t: record
    kind: kind_t;
    write: boolean;
    line: line_t;
    data: cell_t;
  end;

  entry_t: record
    request: request_t;
    behind: boolean;
    looked_up: boolean;
    lookup: remap_t;
    ghost: cell_t;
  end;

  queue_index_t: 0..QUEUE_SIZE-1;
  queue_count_t: 0..QUEUE_SIZE;
  choice_t: 0..QUEUE_SIZE;

  event_t: enum { EVT_NONE, EVT_LINE_DONE, EVT_PPR_DONE };
  host_state_t: enum { H_IDLE, H_SENT, H_RESEND };
  job_kind_t: enum { SPARE_JOB, REPAIR_JOB };
  controller_t: enum { C_IDLE, C_BLOCK, C_OPEN, C_MAP_COPYING, C_SPARE, C_MAP_MOVED, C_CLOSE, C_SAVE,
                       C_PPR_START, C_PPR, C_WRITE_BACK,
                       C_RETIRE, C_REBUILD_MAP, C_REBUILD_JOB, C_REBUILD_DONE, C_DONE };
  buffer_state_t: enum { B_EMPTY, B_READING, B_FULL, B_WRITING, B_DONE };
  phase_t: enum { P_NONE, P_SPARE, P_SAVE, P_PPR, P_WRITE_BACK };
  host_action_t: enum { ACT_NONE, ACT_WRITE, ACT_READ };
  command_t: enum { CMD_NONE, CMD_REMAP, CMD_WINDOW_OPEN, CMD_WINDOW_CLOSE, CMD_BLOCK_SET,
                    CMD_BLOCK_CLEAR, CMD_PPR_RUN, CMD_REBUILD_DONE };

var
  -- clocking
  half_phase: 0..1;

  -- partition registers and tables
  ready: boolean;
  port_valid: boolean;
  port: request_t;
  queue: array [queue_index_t] of entry_t;
  queue_count: queue_count_t;
  remap_table: remap_t;
  window_open: boolean;
  copied: count_t;
  issued: count_t;
  block: boolean;
  ppr_running: boolean;
  event_reg: event_t;
  event_line: line_t;
  memory: array [physical_t] of array [line_t] of cell_t;

  -- command stage beside the partition
  stage_command: command_t;
  stage_remap: remap_t;
  stage_index: count_t;
  command_taken: boolean;

  -- sparing controller, memories survive a warm reset
  controller: controller_t;
  job_kind: job_kind_t;
  job_queued: boolean;
  next_read: count_t;
  next_write: count_t;
  buffer: array [line_t] of record
    state: buffer_state_t;
    data: cell_t;
  end;
  log_entry: remap_t;
  progress_phase: phase_t;
  progress_index: count_t;
  event_delay: event_t;
  event_delay_line: line_t;
  command_pending: boolean;

  -- host
  write_state: host_state_t;
  write_line: line_t;
  write_value: value_t;
  writes_sent: 0..WRITES;
  read_state: host_state_t;
  read_line: line_t;
  reads_sent: 0..READS;
  expected: array [line_t] of cell_t;
  resets_left: 0..1;


-- Entry state, from this cycle's registers

function window_held(i: queue_index_t): boolean;
var line: line_t;
begin
  line := queue[i].request.line;
  if !window_open | queue[i].request.kind != HOST then
    return false;
  endif;
  if VARIANT = 2 then
    return queue[i].request.write & line >= copied & line < issued;
  endif;
  return queue[i].request.write & queue[i].behind & line >= copied;
end;

function block_held(i: queue_index_t): boolean;
begin
  if queue[i].request.kind != HOST then
    return false;
  endif;
  return block;
end;

function held(i: queue_index_t): boolean;
begin
  return window_held(i) | block_held(i);
end;

-- Copy writes and repair accesses join no line order, because the copy read
-- or the repair block has already ordered them against host traffic.
function same_line_older(i: queue_index_t): boolean;
var kind: kind_t;
begin
  kind := queue[i].request.kind;
  if VARIANT != 2 & (kind = COPY_WRITE | kind = REPAIR) then
    return false;
  endif;
  for j: queue_index_t do
    if j < i & queue[j].request.line = queue[i].request.line
       & (VARIANT = 2 | queue[j].request.kind = HOST | queue[j].request.kind = COPY_READ) then
      return true;
    endif;
  endfor;
  return false;
end;

function eligible(i: queue_index_t): boolean;
begin
  return i < queue_count & !ppr_running & queue[i].looked_up & !held(i) & !same_line_older(i);
end;

function route(i: queue_index_t): physical_t;
begin
  switch queue[i].request.kind
  case COPY_READ, REPAIR:
    return OLD_ROW;
  case COPY_WRITE:
    return SPARE_ROW;
  else
    if window_open then
      if queue[i].request.line < copied then
        return SPARE_ROW;
      endif;
      return OLD_ROW;
    endif;
    switch queue[i].lookup
    case MAP_MOVED:
      return SPARE_ROW;
    case MAP_COPYING:
      -- The window closes only after the entry is moved, so a copying
      -- lookup held past the close is a moved row.
      if VARIANT = 6 then
        return OLD_ROW;
      endif;
      return SPARE_ROW;
    else
      return OLD_ROW;
    endswitch;
  endswitch;
end;


-- Credits, counted at the top against entries in use

function entries_in_use(host: boolean): 0..QUEUE_SIZE+1;
var count: 0..QUEUE_SIZE+1;
begin
  count := 0;
  for j: queue_index_t do
    if j < queue_count & (queue[j].request.kind = HOST) = host then
      count := count + 1;
    endif;
  endfor;
  if port_valid & (port.kind = HOST) = host then
    count := count + 1;
  endif;
  return count;
end;

function credit(host: boolean): boolean;
begin
  if VARIANT = 3 then
    return entries_in_use(true) + entries_in_use(false) < HOST_ENTRIES;
  endif;
  if host then
    return entries_in_use(true) < HOST_ENTRIES;
  endif;
  return entries_in_use(false) < CTL_ENTRIES;
end;


-- What the controller presents at the request port this cycle

function controller_wants(): boolean;
begin
  -- a stream waits until the partition has taken the last command
  if command_pending then
    return false;
  endif;
  switch controller
  case C_SPARE:
    if next_read < LINES then
      return true;
    endif;
    return next_write < LINES & buffer[next_write].state = B_FULL
           & (next_write = 0 | buffer[next_write - 1].state = B_DONE);
  case C_SAVE:
    return next_read < LINES;
  case C_WRITE_BACK:
    return next_write < LINES & buffer[next_write].state = B_FULL;
  else
    return false;
  endswitch;
end;

function host_wants(action: host_action_t): boolean;
begin
  switch action
  case ACT_WRITE:
    return write_state = H_RESEND | (write_state = H_IDLE & writes_sent < WRITES);
  case ACT_READ:
    return read_state = H_RESEND | (read_state = H_IDLE & reads_sent < READS);
  else
    return false;
  endswitch;
end;

function contiguous(state: buffer_state_t): count_t;
var count: count_t;
var stop: boolean;
begin
  count := 0;
  stop := false;
  for l: line_t do
    if !stop & buffer[l].state = state then
      count := count + 1;
    else
      stop := true;
    endif;
  endfor;
  return count;
end;


-- Cycle pieces

procedure remove_entry(i: queue_index_t);
begin
  for j: queue_index_t do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure issue(i: queue_index_t);
var entry: entry_t;
var where: physical_t;
var data: cell_t;
begin
  entry := queue[i];
  where := route(i);
  remove_entry(i);

  switch entry.request.kind
  case HOST:
    if entry.request.write then
      memory[where][entry.request.line] := entry.request.data;
      write_state := H_IDLE;
      undefine write_line;
      undefine write_value;
    else
      data := memory[where][entry.request.line];
      if entry.ghost.poison then
        assert data.poison "poisoned line read back as good";
      else
        assert !data.poison & data.value = entry.ghost.value "host read a stale value";
      endif;
      read_state := H_IDLE;
      undefine read_line;
    endif;
  case COPY_READ:
    if buffer[entry.request.line].state != B_READING then
      error "copy buffer line taken by a second read";
    endif;
    buffer[entry.request.line].state := B_FULL;
    buffer[entry.request.line].data := memory[OLD_ROW][entry.request.line];
  case COPY_WRITE:
    if VARIANT != 1 then
      if entry.request.line != copied then
        error "copy write out of line order";
      endif;
      copied := copied + 1;
    endif;
    memory[SPARE_ROW][entry.request.line] := entry.request.data;
    event_reg := EVT_LINE_DONE;
    event_line := entry.request.line;
  case REPAIR:
    if entry.request.write then
      memory[OLD_ROW][entry.request.line] := entry.request.data;
      buffer[entry.request.line].state := B_DONE;
      progress_index := contiguous(B_DONE);
    else
      if buffer[entry.request.line].state != B_READING then
        error "copy buffer line taken by a second read";
      endif;
      buffer[entry.request.line].state := B_FULL;
      buffer[entry.request.line].data := memory[OLD_ROW][entry.request.line];
      progress_index := contiguous(B_FULL);
    endif;
  endswitch;
end;

procedure enter(request: request_t);
var entry: entry_t;
begin
  undefine entry;
  entry.request := request;
  entry.looked_up := false;
  entry.lookup := remap_table;
  entry.behind := false;

  switch request.kind
  case HOST:
    entry.behind := window_open & request.line >= copied & request.line < issued;
    entry.ghost := expected[request.line];
    if request.write then
      expected[request.line] := request.data;
    endif;
  case COPY_READ:
    if !window_open | request.line != issued then
      error "copy read out of line order";
    endif;
    issued := issued + 1;
  case COPY_WRITE:
    if !window_open then
      error "copy write without a window";
    endif;
    if VARIANT = 1 then
      copied := copied + 1;
    endif;
  endswitch;

  queue[queue_count] := entry;
  queue_count := queue_count + 1;
end;

procedure take_event(event: event_t; line: line_t);
begin
  switch event
  case EVT_LINE_DONE:
    if controller != C_SPARE | buffer[line].state != B_WRITING then
      error "unexpected COPY_LINE_DONE";
    endif;
    buffer[line].state := B_DONE;
    progress_index := line + 1;
  case EVT_PPR_DONE:
    if controller != C_PPR then
      error "unexpected PPR_DONE";
    endif;
    progress_phase := P_WRITE_BACK;
    progress_index := 0;
    next_write := 0;
    controller := C_WRITE_BACK;
  else
  endswitch;
end;

procedure controller_present();
var request: request_t;
begin
  undefine request;
  switch controller
  case C_SPARE:
    if next_read < LINES then
      request.kind := COPY_READ;
      request.write := false;
      request.line := next_read;
      buffer[next_read].state := B_READING;
      next_read := next_read + 1;
    else
      request.kind := COPY_WRITE;
      request.write := true;
      request.line := next_write;
      request.data := buffer[next_write].data;
      buffer[next_write].state := B_WRITING;
      next_write := next_write + 1;
    endif;
  case C_SAVE:
    request.kind := REPAIR;
    request.write := false;
    request.line := next_read;
    buffer[next_read].state := B_READING;
    next_read := next_read + 1;
  case C_WRITE_BACK:
    request.kind := REPAIR;
    request.write := true;
    request.line := next_write;
    request.data := buffer[next_write].data;
    buffer[next_write].state := B_WRITING;
    next_write := next_write + 1;
  endswitch;
  port := request;
  port_valid := true;
end;

procedure host_present(action: host_action_t; line: line_t);
begin
  undefine port;
  port.kind := HOST;
  if action = ACT_WRITE then
    if write_state = H_IDLE then
      writes_sent := writes_sent + 1;
      write_line := line;
      write_value := writes_sent;
    endif;
    port.write := true;
    port.line := write_line;
    port.data.value := write_value;
    port.data.poison := false;
    write_state := H_SENT;
  else
    if read_state = H_IDLE then
      reads_sent := reads_sent + 1;
      read_line := line;
    endif;
    port.write := false;
    port.line := read_line;
    read_state := H_SENT;
  endif;
  port_valid := true;
end;

-- Sparing commands pass a register stage beside the partition
-- The partition takes a command at the end of the cycle after it was sent, and the controller
-- sends the next one only after it has seen that take, one cycle later again.
procedure send(command: command_t);
begin
  stage_command := command;
  command_pending := true;
end;

procedure take_command();
begin
  switch stage_command
  case CMD_REMAP:
    remap_table := stage_remap;
  case CMD_WINDOW_OPEN:
    window_open := true;
    copied := stage_index;
    issued := stage_index;
  case CMD_WINDOW_CLOSE:
    window_open := false;
    undefine copied;
    undefine issued;
  case CMD_BLOCK_SET:
    block := true;
  case CMD_BLOCK_CLEAR:
    block := false;
  case CMD_PPR_RUN:
    ppr_running := true;
  case CMD_REBUILD_DONE:
    ready := true;
  else
  endswitch;
  command_taken := stage_command != CMD_NONE;
  stage_command := CMD_NONE;
  undefine stage_remap;
  undefine stage_index;
end;

-- One controller step per cycle, and a command only once the last one was taken
procedure controller_step();
begin
  if command_pending & controller != C_IDLE & controller != C_SPARE & controller != C_SAVE
     & controller != C_PPR & controller != C_WRITE_BACK & controller != C_DONE then
    return;
  endif;
  switch controller
  case C_IDLE:
    if job_queued then
      job_queued := false;
      for l: line_t do
        buffer[l].state := B_EMPTY;
        undefine buffer[l].data;
      endfor;
      next_read := 0;
      next_write := 0;
      if job_kind = SPARE_JOB then
        -- Write the log entry with the progress word. A warm reset between
        -- them would rebuild an open window over a row with no remap entry.
        progress_phase := P_SPARE;
        progress_index := 0;
        log_entry := MAP_COPYING;
        controller := C_OPEN;
      else
        progress_phase := P_SAVE;
        progress_index := 0;
        controller := (VARIANT != 4 ? C_BLOCK : C_SAVE);
      endif;
    endif;
  case C_BLOCK:
    send(CMD_BLOCK_SET);
    controller := C_SAVE;
  case C_OPEN:
    stage_index := progress_index;
    send(CMD_WINDOW_OPEN);
    controller := C_MAP_COPYING;
  case C_MAP_COPYING:
    stage_remap := MAP_COPYING;
    send(CMD_REMAP);
    controller := C_SPARE;
  case C_SPARE:
    if contiguous(B_DONE) = LINES then
      log_entry := MAP_MOVED;
      controller := C_MAP_MOVED;
    endif;
  case C_MAP_MOVED:
    stage_remap := MAP_MOVED;
    send(CMD_REMAP);
    controller := C_CLOSE;
  case C_CLOSE:
    send(CMD_WINDOW_CLOSE);
    progress_phase := P_NONE;
    undefine progress_index;
    controller := C_DONE;
  case C_SAVE:
    if contiguous(B_FULL) = LINES then
      progress_phase := P_PPR;
      undefine progress_index;
      controller := C_PPR_START;
    endif;
  case C_PPR_START:
    -- the weaker variant installs its block here, in the cycle the repair starts
    if VARIANT = 4 then
      block := true;
    endif;
    send(CMD_PPR_RUN);
    controller := C_PPR;
  case C_WRITE_BACK:
    if contiguous(B_DONE) = LINES then
      progress_phase := P_NONE;
      undefine progress_index;
      controller := C_RETIRE;
    endif;
  case C_RETIRE:
    send(CMD_BLOCK_CLEAR);
    controller := C_DONE;
  case C_REBUILD_MAP:
    stage_remap := log_entry;
    send(CMD_REMAP);
    controller := C_REBUILD_JOB;
  case C_REBUILD_JOB:
    switch progress_phase
    case P_SPARE:
      stage_index := progress_index;
      send(CMD_WINDOW_OPEN);
      for l: line_t do
        if l < progress_index then
          buffer[l].state := B_DONE;
        else
          buffer[l].state := B_EMPTY;
          undefine buffer[l].data;
        endif;
      endfor;
      next_read := progress_index;
      next_write := progress_index;
    case P_SAVE:
      if VARIANT != 4 then
        send(CMD_BLOCK_SET);
      endif;
      for l: line_t do
        if l >= progress_index then
          buffer[l].state := B_EMPTY;
          undefine buffer[l].data;
        endif;
      endfor;
      next_read := progress_index;
    case P_PPR:
      send(CMD_BLOCK_SET);
    case P_WRITE_BACK:
      -- Start the write-back again at line 0, because a burst cut by the
      -- reset may already have been counted.
      send(CMD_BLOCK_SET);
      for l: line_t do
        buffer[l].state := B_FULL;
      endfor;
      next_write := 0;
    else
    endswitch;
    controller := C_REBUILD_DONE;
  case C_REBUILD_DONE:
    send(CMD_REBUILD_DONE);
    switch progress_phase
    case P_SPARE:
      controller := (log_entry = MAP_MOVED ? C_CLOSE : C_SPARE);
    case P_SAVE:
      controller := C_SAVE;
    case P_PPR:
      controller := C_PPR_START;
    case P_WRITE_BACK:
      controller := C_WRITE_BACK;
    else
      controller := (job_queued ? C_IDLE : C_DONE);
    endswitch;
  else
  endswitch;
end;


-- The clock

ruleset pick: choice_t; action: host_action_t; host_line: line_t; host_first: boolean;
        ppr_ends: boolean do
  rule "ck_core cycle"
    (pick = QUEUE_SIZE | eligible(pick))
    & (action != ACT_NONE | (host_line = 0 & !host_first))
    & (action = ACT_NONE | host_wants(action))
    & (ppr_ends -> ppr_running)
  ==>
  var slot: boolean;
  var use_host: boolean;
  var use_controller: boolean;
  var arriving: request_t;
  var arriving_valid: boolean;
  begin
    -- sample the port, the request enters the queue this cycle
    arriving_valid := port_valid & ready;
    if arriving_valid then
      arriving := port;
    else
      undefine arriving;
    endif;
    port_valid := false;
    undefine port;

    -- controller sees last cycle's take
    if command_taken then
      command_pending := false;
      command_taken := false;
    endif;

    -- mark last cycle's lookups as returned
    for j: queue_index_t do
      if j < queue_count then
        queue[j].looked_up := true;
      endif;
    endfor;

    -- controller sees last cycle's event
    if VARIANT = 5 then
      if event_delay != EVT_NONE then
        take_event(event_delay, event_delay_line);
      endif;
      event_delay := event_reg;
      if event_reg = EVT_LINE_DONE then
        event_delay_line := event_line;
      else
        undefine event_delay_line;
      endif;
    elsif event_reg != EVT_NONE then
      take_event(event_reg, event_line);
    endif;
    event_reg := EVT_NONE;
    undefine event_line;

    -- issue one request
    if pick < QUEUE_SIZE then
      issue(pick);
    endif;

    -- finish the repair sequence
    if ppr_ends then
      for l: line_t do
        memory[OLD_ROW][l].value := JUNK;
        memory[OLD_ROW][l].poison := false;
      endfor;
      ppr_running := false;
      event_reg := EVT_PPR_DONE;
      event_line := 0;
    endif;

    if arriving_valid then
      enter(arriving);
    endif;

    -- one request per ck_half cycle at the port
    slot := half_phase = 0 & ready;
    use_host := slot & action != ACT_NONE & credit(true);
    use_controller := slot & controller_wants() & credit(false);
    if use_host & use_controller then
      if host_first then
        use_controller := false;
      else
        use_host := false;
      endif;
    endif;
    if use_controller then
      controller_present();
    elsif use_host then
      host_present(action, host_line);
    endif;

    -- partition takes the staged command at the end of the cycle
    take_command();

    controller_step();
    half_phase := 1 - half_phase;
  end;
endruleset;


-- Warm reset between any two cycles

rule "warm reset"
  resets_left > 0
==>
begin
  resets_left := 0;

  -- a host write that entered but never reached the DRAM did not happen
  for j: queue_index_t do
    if j < queue_count & queue[j].request.kind = HOST & queue[j].request.write then
      expected[queue[j].request.line] := queue[j].ghost;
    endif;
  endfor;
  if write_state = H_SENT then
    write_state := H_RESEND;
  endif;
  if read_state = H_SENT then
    read_state := H_RESEND;
  endif;

  ready := false;
  port_valid := false;
  undefine port;
  undefine queue;
  queue_count := 0;
  remap_table := MAP_NONE;
  window_open := false;
  undefine copied;
  undefine issued;
  block := false;
  ppr_running := false;
  event_reg := EVT_NONE;
  undefine event_line;
  event_delay := EVT_NONE;
  undefine event_delay_line;
  stage_command := CMD_NONE;
  undefine stage_remap;
  undefine stage_index;
  command_taken := false;
  command_pending := false;
  undefine next_read;
  undefine next_write;
  controller := C_REBUILD_MAP;
end;


ruleset kind: job_kind_t; bad: boolean; resets: 0..1 do
  startstate
  begin
    half_phase := 0;
    ready := true;
    port_valid := false;
    undefine port;
    undefine queue;
    queue_count := 0;
    remap_table := MAP_NONE;
    window_open := false;
    undefine copied;
    undefine issued;
    block := false;
    ppr_running := false;
    event_reg := EVT_NONE;
    undefine event_line;
    stage_command := CMD_NONE;
    undefine stage_remap;
    undefine stage_index;
    command_taken := false;
    command_pending := false;
    for p: physical_t do
      for l: line_t do
        memory[p][l].value := 0;
        memory[p][l].poison := false;
      endfor;
    endfor;
    memory[OLD_ROW][0].poison := bad;

    controller := C_IDLE;
    job_kind := kind;
    job_queued := true;
    undefine next_read;
    undefine next_write;
    undefine buffer;
    log_entry := MAP_NONE;
    progress_phase := P_NONE;
    undefine progress_index;
    event_delay := EVT_NONE;
    undefine event_delay_line;

    write_state := H_IDLE;
    undefine write_line;
    undefine write_value;
    writes_sent := 0;
    read_state := H_IDLE;
    undefine read_line;
    reads_sent := 0;
    for l: line_t do
      expected[l] := memory[OLD_ROW][l];
    endfor;
    resets_left := resets;
  end;
endruleset;


-- Properties

invariant "one job open in the partition"
  !(window_open & block);

invariant "controller entries within the reserved ones"
  VARIANT = 3 | entries_in_use(false) <= CTL_ENTRIES;

invariant "host entries within their credits"
  VARIANT = 3 | entries_in_use(true) <= HOST_ENTRIES;

invariant "copy window indices ordered"
  window_open -> (copied <= issued);

liveness "every request and the job finish"
  controller = C_DONE & queue_count = 0 & !port_valid
  & writes_sent = WRITES & reads_sent = READS & write_state = H_IDLE & read_state = H_IDLE;
