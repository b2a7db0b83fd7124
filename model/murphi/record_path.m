-- ============================================================================
-- record_path.m : record path messages, dispatcher to host
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  FRAMES       : 2;
  KEYPOINTS    : 2;
  JOB_BUDGET   : 2;
  QUEUE_DEPTH  : 2;
  INPUT_DEPTH  : 2;
  OUTPUT_DEPTH : 1;
  SLOTS        : 3;
  RESERVE      : 2;
  RESETS       : 1;
  COUNT_MAX    : 4;
  WRAP         : 4;

type
  camera_t   : scalarset(2);
  builder_t  : scalarset(2);
  frame_t    : 0..FRAMES-1;
  slot_t     : 0..SLOTS-1;
  count_t    : 0..COUNT_MAX;
  wrapped_t  : 0..WRAP-1;
  kind_t     : enum { KEYPOINT, FRAME_END };

  -- kept and issued are defined for tokens only, expires for keypoint jobs
  job_t : record
    token   : boolean;
    camera  : camera_t;
    frame   : frame_t;
    kept    : 0..KEYPOINTS;
    issued  : 0..JOB_BUDGET;
    expires : boolean;
  end;

  -- the fields after frame are defined for frame-end records only
  record_t : record
    kind        : kind_t;
    camera      : camera_t;
    frame       : frame_t;
    dropped     : count_t;
    lost        : count_t;
    kept        : 0..KEYPOINTS;
    passed      : wrapped_t;
    frames_lost : 0..FRAMES;
    destroyed   : wrapped_t;
    expired     : wrapped_t;
  end;

  builder_state_t    : enum { B_IDLE, B_READY };
  burst_t            : enum { NO_BURST, WRITE_BURST, READ_BURST };
  controller_state_t : enum { C_IDLE, C_WRITING, C_READING };
  slot_state_t       : enum { FREE, WRITING, FULL, READING };

  response_t : record
    valid  : boolean;
    write  : boolean;
    data   : record_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- compactor side
  next_frame       : array [camera_t] of 0..FRAMES;
  frame_keypoints  : array [camera_t] of 0..KEYPOINTS;
  issued_count     : array [camera_t] of 0..JOB_BUDGET;

  -- job queue and dispatcher
  queue            : array [0..QUEUE_DEPTH-1] of job_t;
  queue_count      : 0..QUEUE_DEPTH;
  builder_busy     : array [builder_t] of boolean;
  outstanding      : 0..2;
  job_channel      : array [builder_t] of job_t;
  done_channel     : array [builder_t] of boolean;
  token_valid      : boolean;
  token            : job_t;

  -- builders
  builder_state    : array [builder_t] of builder_state_t;
  builder_job      : array [builder_t] of job_t;

  -- merger, whose counts, marks and next start number survive its reset
  passed_count     : array [camera_t] of 0..JOB_BUDGET;
  expired_count    : array [camera_t] of 0..JOB_BUDGET;
  next_start       : array [camera_t] of 0..FRAMES;
  written_passed   : array [camera_t] of wrapped_t;
  written_expired  : array [camera_t] of wrapped_t;
  written_balance  : array [camera_t] of wrapped_t;
  closing_valid    : boolean;
  closing          : record_t;

  -- record FIFO from the merger to the stager, kept across a reset of
  -- either side
  input_fifo       : array [0..INPUT_DEPTH-1] of record_t;
  input_count      : 0..INPUT_DEPTH;

  -- resets, one of the engine, descriptor or HyperRAM domain
  in_reset         : boolean;
  descriptor_reset : boolean;
  resets_left      : 0..RESETS;

  -- stager
  alloc_ptr        : slot_t;
  read_ptr         : slot_t;
  used             : 0..SLOTS;
  readable         : 0..SLOTS;
  pending_valid    : boolean;
  pending_slot     : slot_t;
  pending          : record_t;
  burst            : burst_t;
  dropped_count    : array [camera_t] of count_t;
  lost_count       : array [camera_t] of count_t;
  carried_passed   : array [camera_t] of wrapped_t;
  carried_expired  : array [camera_t] of wrapped_t;
  carried_jobs     : array [camera_t] of wrapped_t;

  -- HyperRAM controller
  response         : response_t;
  controller_state : controller_state_t;
  controller_slot  : slot_t;
  controller_data  : record_t;
  memory           : array [slot_t] of record_t;
  slot_state       : array [slot_t] of slot_state_t;

  -- output FIFO and host
  output_fifo      : array [0..OUTPUT_DEPTH-1] of record_t;
  output_count     : 0..OUTPUT_DEPTH;
  host_next_frame  : array [camera_t] of 0..FRAMES;

  -- bookkeeping for the properties
  delivered_kp     : array [camera_t] of 0..FRAMES*KEYPOINTS;
  delivered_fe     : array [camera_t] of 0..FRAMES;
  destroyed_kp     : array [camera_t] of 0..FRAMES*KEYPOINTS;
  destroyed_fe     : array [camera_t] of 0..FRAMES;
  reported_dropped : array [camera_t] of count_t;
  reported_lost    : array [camera_t] of count_t;
  jobs_destroyed   : array [camera_t] of 0..JOB_BUDGET;
  reported_jobs    : array [camera_t] of 0..16;
  reported_expired : array [camera_t] of 0..16;
  frame_jobs       : array [camera_t] of array [0..FRAMES-2] of 0..KEYPOINTS;
  frames_destroyed : array [camera_t] of 0..FRAMES;
  frame_lost       : array [camera_t] of array [frame_t] of boolean;
  reported_frames  : array [camera_t] of 0..FRAMES;
  frames_carried   : array [camera_t] of 0..FRAMES;

-- ============================================================================
-- Helpers
-- ============================================================================

-- The job queue is emptied by a reset of either side. Its tokens are charged
-- to the frames lost and its jobs to the jobs destroyed.
procedure flush_queue();
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].token then
        frames_destroyed[queue[i].camera]  := frames_destroyed[queue[i].camera] + 1;
        frame_lost[queue[i].camera][queue[i].frame] := true;
      else
        jobs_destroyed[queue[i].camera] := jobs_destroyed[queue[i].camera] + 1;
      end;
    end;
  end;
  undefine queue;
  queue_count := 0;
end;

function next_slot(s : slot_t) : slot_t;
begin
  if s = SLOTS-1 then return 0; else return s+1; end;
end;

procedure count_destroyed(r : record_t);
begin
  if r.kind = KEYPOINT then
    dropped_count[r.camera] := dropped_count[r.camera] + 1;
    destroyed_kp[r.camera]  := destroyed_kp[r.camera] + 1;
  else
    dropped_count[r.camera]    := dropped_count[r.camera] + r.dropped;
    lost_count[r.camera]       := lost_count[r.camera] + r.lost + 1 + r.frames_lost;
    destroyed_fe[r.camera]     := destroyed_fe[r.camera] + 1;
    frames_carried[r.camera]   := frames_carried[r.camera] + r.frames_lost;
    carried_passed[r.camera]   := (carried_passed[r.camera] + r.passed) % WRAP;
    carried_expired[r.camera]  := (carried_expired[r.camera] + r.expired) % WRAP;
    carried_jobs[r.camera]     := (carried_jobs[r.camera] + r.destroyed) % WRAP;
  end;
end;

procedure push_input(r : record_t);
begin
  input_fifo[input_count] := r;
  input_count := input_count + 1;
end;

-- field 0 counts keypoint records, 1 frame-end records, 2 and 3 the
-- dropped and lost counts that frame-end records carry, 4 their frames
-- lost, 5 their jobs destroyed and 6 their expired jobs. Field 7 counts the
-- jobs that a record delivers or reports, other than its passed count.
function share(r : record_t; c : camera_t; field : 0..7) : 0..16;
begin
  if r.camera != c then return 0; end;
  if r.kind = KEYPOINT then
    if field = 0 | field = 7 then return 1; else return 0; end;
  end;
  switch field
  case 0: return 0;
  case 1: return 1;
  case 2: return r.dropped;
  case 3: return r.lost;
  case 4: return r.frames_lost;
  case 5: return r.destroyed;
  case 6: return r.expired;
  else    return r.dropped + r.destroyed + r.expired;
  end;
end;

function before_merger(c : camera_t; field : 0..7) : 0..16;
var n : 0..16;
begin
  n := 0;
  if field > 1 then return 0; end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].camera = c & queue[i].token = (field = 1) then n := n + 1; end;
    end;
  end;
  if field = 0 then
    for b : builder_t do
      if !isundefined(job_channel[b].camera) then
        if job_channel[b].camera = c then n := n + 1; end;
      end;
      if builder_state[b] = B_READY then
        if builder_job[b].camera = c then n := n + 1; end;
      end;
    end;
  else
    if token_valid then
      if token.camera = c then n := n + 1; end;
    end;
    if closing_valid then
      if closing.camera = c then n := n + 1; end;
    end;
  end;
  return n;
end;

function after_merger(c : camera_t; field : 0..7) : 0..16;
var n : 0..16;
begin
  n := 0;
  for i := 0 to INPUT_DEPTH-1 do
    if i < input_count then n := n + share(input_fifo[i], c, field); end;
  end;
  if pending_valid then n := n + share(pending, c, field); end;
  if controller_state = C_WRITING then n := n + share(controller_data, c, field); end;
  if controller_state = C_READING then n := n + share(memory[controller_slot], c, field); end;
  if response.valid & !response.write then n := n + share(response.data, c, field); end;
  for s : slot_t do
    if slot_state[s] = FULL then n := n + share(memory[s], c, field); end;
  end;
  for i := 0 to OUTPUT_DEPTH-1 do
    if i < output_count then n := n + share(output_fifo[i], c, field); end;
  end;
  return n;
end;

-- frames lost with a start number from first up to before last
function lost_between(c : camera_t; first : 0..FRAMES; last : 0..FRAMES) : 0..FRAMES;
var n : 0..FRAMES;
begin
  n := 0;
  for f : frame_t do
    if frame_lost[c][f] & f >= first & f < last then n := n + 1; end;
  end;
  return n;
end;

-- jobs destroyed that no frame-end record written has reported yet
function unwritten_jobs(c : camera_t) : -8..8;
begin
  return issued_count[c] - passed_count[c] - expired_count[c] - before_merger(c, 0)
         - written_balance[c];
end;

-- WRAP stands for 65,536 and exceeds every count that the model reaches,
-- so only a wrong count wraps
function difference(a : -8..8; b : -8..8) : wrapped_t;
begin
  return (a - b + 4*WRAP) % WRAP;
end;

-- Jobs in flight are those in the job queue, the dispatcher and the
-- builders, keypoint records behind the merger, ring drops and expiries that
-- no frame-end record has reported yet, jobs destroyed that no frame-end
-- record written or on its way has reported yet, and the expired and jobs
-- destroyed counts that the stager carries from dropped or destroyed
-- frame-end records.
function jobs_in_flight(c : camera_t) : -16..32;
begin
  return before_merger(c, 0) + after_merger(c, 7) + dropped_count[c]
         + expired_count[c] - written_expired[c] + unwritten_jobs(c)
         + carried_expired[c] + carried_jobs[c];
end;

-- slots allocated and not yet freed, counted from where the records are
function ring_held(keypoints_only : boolean) : 0..SLOTS+2;
var n : 0..SLOTS+2;
begin
  n := 0;
  if pending_valid & (!keypoints_only | pending.kind = KEYPOINT) then n := n + 1; end;
  if controller_state = C_WRITING & (!keypoints_only | controller_data.kind = KEYPOINT) then
    n := n + 1;
  end;
  if controller_state = C_READING & (!keypoints_only | memory[controller_slot].kind = KEYPOINT) then
    n := n + 1;
  end;
  if response.valid & !response.write & (!keypoints_only | response.data.kind = KEYPOINT) then
    n := n + 1;
  end;
  for s : slot_t do
    if slot_state[s] = FULL & (!keypoints_only | memory[s].kind = KEYPOINT) then n := n + 1; end;
  end;
  return n;
end;

-- ============================================================================
-- Compactor, dispatcher, builders and merger
-- ============================================================================

function jobs_queued() : 0..2*FRAMES*KEYPOINTS;
var n : 0..2*FRAMES*KEYPOINTS;
begin
  n := 0;
  for c : camera_t do n := n + issued_count[c]; end;
  return n;
end;

ruleset c : camera_t do

  rule "compactor queues a keypoint job"
    next_frame[c] < FRAMES & frame_keypoints[c] < KEYPOINTS & jobs_queued() < JOB_BUDGET
    & queue_count < QUEUE_DEPTH & !descriptor_reset
  ==>
  begin
    queue[queue_count].token  := false;
    queue[queue_count].camera := c;
    queue[queue_count].frame  := next_frame[c];
    undefine queue[queue_count].kept;
    undefine queue[queue_count].issued;
    queue[queue_count].expires := false;
    queue_count := queue_count + 1;
    frame_keypoints[c] := frame_keypoints[c] + 1;
    issued_count[c] := issued_count[c] + 1;
  end;

  rule "compactor queues a frame-end token"
    next_frame[c] < FRAMES & queue_count < QUEUE_DEPTH & !descriptor_reset
  ==>
  begin
    queue[queue_count].token  := true;
    queue[queue_count].camera := c;
    queue[queue_count].frame  := next_frame[c];
    queue[queue_count].kept   := frame_keypoints[c];
    queue[queue_count].issued := issued_count[c];
    undefine queue[queue_count].expires;
    queue_count := queue_count + 1;
    if next_frame[c] < FRAMES-1 then frame_jobs[c][next_frame[c]] := frame_keypoints[c]; end;
    next_frame[c] := next_frame[c] + 1;
    frame_keypoints[c] := 0;
  end;

end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then queue[i] := queue[i+1]; end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

ruleset b : builder_t do

  -- the token goes to the merger word by word from the queue head, so the
  -- next job leaves the queue only once the merger has the whole token
  rule "dispatcher hands a job to a builder"
    !descriptor_reset & queue_count > 0 & !queue[0].token & !builder_busy[b] & !token_valid
  ==>
  begin
    assert isundefined(job_channel[b].camera) "job channel overrun";
    job_channel[b] := queue[0];
    builder_busy[b] := true;
    outstanding := outstanding + 1;
    pop_queue();
  end;

  rule "builder receives a job"
    !descriptor_reset & !isundefined(job_channel[b].camera) & !job_channel[b].expires
  ==>
  begin
    if builder_state[b] != B_IDLE then
      error "builder received a job while busy";
    end;
    builder_state[b] := B_READY;
    builder_job[b] := job_channel[b];
    undefine job_channel[b];
  end;

  -- the expiry reaches the dispatcher and the merger in the same step
  rule "builder reports an expired job"
    !descriptor_reset & !isundefined(job_channel[b].camera) & job_channel[b].expires
  ==>
  begin
    expired_count[job_channel[b].camera] := expired_count[job_channel[b].camera] + 1;
    done_channel[b] := true;
    undefine job_channel[b];
  end;

  rule "dispatcher receives a job completion"
    !descriptor_reset & done_channel[b]
  ==>
  begin
    if !builder_busy[b] then
      error "completion from a builder without a job";
    end;
    done_channel[b] := false;
    builder_busy[b] := false;
    outstanding := outstanding - 1;
  end;

  -- the job completes only when the merger has taken the whole record,
  -- and the record FIFO keeps taking records while the stager is in reset
  rule "merger takes a keypoint record"
    builder_state[b] = B_READY & !descriptor_reset & !closing_valid & input_count < INPUT_DEPTH
  ==>
  var r : record_t;
  begin
    undefine r;
    r.kind   := KEYPOINT;
    r.camera := builder_job[b].camera;
    r.frame  := builder_job[b].frame;
    push_input(r);
    passed_count[r.camera] := passed_count[r.camera] + 1;
    builder_state[b] := B_IDLE;
    undefine builder_job[b];
    done_channel[b] := true;
  end;

end;

rule "dispatcher passes a frame-end token"
  !descriptor_reset & queue_count > 0 & queue[0].token & outstanding = 0 & !token_valid
  & !closing_valid
==>
begin
  token := queue[0];
  token_valid := true;
  pop_queue();
end;

-- The frames lost since the last frame-end record written follow from the
-- frame numbers, which stand for start numbers here. Builder records wait
-- while the frame-end record does, but the dispatcher is free again.
rule "merger completes a frame-end token"
  token_valid & !descriptor_reset
==>
var c : camera_t;
begin
  c := token.camera;
  closing.kind        := FRAME_END;
  closing.camera      := c;
  closing.frame       := token.frame;
  closing.dropped     := 0;
  closing.lost        := 0;
  closing.kept        := token.kept;
  closing.passed      := difference(passed_count[c], written_passed[c]);
  closing.expired     := difference(expired_count[c], written_expired[c]);
  closing.frames_lost := token.frame - next_start[c];
  closing.destroyed   := difference(token.issued - passed_count[c] - expired_count[c],
                                    written_balance[c]);
  if closing.frames_lost != lost_between(c, next_start[c], token.frame) then
    error "frames lost do not match the tokens destroyed";
  end;
  closing_valid := true;
  token_valid := false;
  undefine token;
end;

-- The marks move only once the record is whole in the record FIFO, because
-- a record cut by a reset leaves its frame and its jobs to the next record.
rule "merger writes the frame-end record"
  closing_valid & !descriptor_reset & input_count < INPUT_DEPTH
==>
var c : camera_t;
begin
  c := closing.camera;
  written_passed[c]  := (written_passed[c] + closing.passed) % WRAP;
  written_expired[c] := (written_expired[c] + closing.expired) % WRAP;
  written_balance[c] := (written_balance[c] + closing.destroyed) % WRAP;
  next_start[c] := closing.frame + 1;
  push_input(closing);
  closing_valid := false;
  undefine closing;
end;

-- ============================================================================
-- Stager
-- ============================================================================

-- a command reaches the controller on the cycle that the stager issues it
procedure controller_command(write : boolean; slot : slot_t; data : record_t);
begin
  if controller_state != C_IDLE then
    error "command while a burst is in flight";
  end;
  if write then
    if slot_state[slot] != FREE then
      error "overwrite of an unread slot";
    end;
    slot_state[slot] := WRITING;
    controller_state := C_WRITING;
    controller_data  := data;
  else
    if slot_state[slot] != FULL then
      error "read of a slot before its write completed";
    end;
    slot_state[slot] := READING;
    controller_state := C_READING;
  end;
  controller_slot := slot;
end;


rule "stager decides the head record"
  !in_reset & input_count > 0 & !pending_valid
==>
var r      : record_t;
var free   : 0..SLOTS;
var accept : boolean;
begin
  r := input_fifo[0];
  for i := 0 to INPUT_DEPTH-1 do
    if i < INPUT_DEPTH-1 then input_fifo[i] := input_fifo[i+1]; end;
  end;
  undefine input_fifo[INPUT_DEPTH-1];
  input_count := input_count - 1;

  free := SLOTS - used;
  accept := (r.kind = KEYPOINT & free > RESERVE) | (r.kind = FRAME_END & free >= 1);
  if accept & r.kind = KEYPOINT then
    pending := r;
  elsif accept then
    pending := r;
    pending.dropped := dropped_count[r.camera];
    pending.lost    := lost_count[r.camera];
    pending.passed    := (r.passed + carried_passed[r.camera]) % WRAP;
    pending.expired   := (r.expired + carried_expired[r.camera]) % WRAP;
    pending.destroyed := (r.destroyed + carried_jobs[r.camera]) % WRAP;
    dropped_count[r.camera] := 0;
    lost_count[r.camera]    := 0;
    carried_passed[r.camera]  := 0;
    carried_expired[r.camera] := 0;
    carried_jobs[r.camera]    := 0;
  else
    if r.kind = KEYPOINT then
      assert ring_held(false) >= SLOTS - RESERVE "keypoint record dropped with space outside the reserve";
    else
      assert ring_held(false) = SLOTS "frame-end record dropped with a free slot";
    end;
    count_destroyed(r);
  end;

  if accept then
    pending_valid := true;
    pending_slot  := alloc_ptr;
    alloc_ptr     := next_slot(alloc_ptr);
    used          := used + 1;
  end;
end;

rule "stager starts a write burst"
  !in_reset & pending_valid & burst = NO_BURST
==>
begin
  controller_command(true, pending_slot, pending);
  burst := WRITE_BURST;
  pending_valid := false;
  undefine pending;
  undefine pending_slot;
end;

-- a read starts only with room for the whole record in the output FIFO
rule "stager starts a read burst"
  !in_reset & burst = NO_BURST & readable > 0 & output_count < OUTPUT_DEPTH
==>
var none : record_t;
begin
  undefine none;
  controller_command(false, read_ptr, none);
  readable := readable - 1;
  burst := READ_BURST;
end;

rule "stager receives a burst completion"
  !in_reset & response.valid
==>
begin
  if burst = WRITE_BURST & response.write then
    readable := readable + 1;
  elsif burst = READ_BURST & !response.write then
    output_fifo[output_count] := response.data;
    output_count := output_count + 1;
    slot_state[read_ptr] := FREE;
    undefine memory[read_ptr];
    read_ptr := next_slot(read_ptr);
    used := used - 1;
  else
    error "burst completion that the stager did not expect";
  end;
  burst := NO_BURST;
  response.valid := false;
  undefine response.write;
  undefine response.data;
end;

-- ============================================================================
-- HyperRAM controller
-- ============================================================================

rule "controller completes a burst"
  !in_reset & controller_state != C_IDLE & !response.valid
==>
begin
  response.valid := true;
  if controller_state = C_WRITING then
    memory[controller_slot] := controller_data;
    slot_state[controller_slot] := FULL;
    response.write := true;
    undefine controller_data;
  else
    response.write := false;
    response.data  := memory[controller_slot];
  end;
  controller_state := C_IDLE;
  undefine controller_slot;
end;

-- ============================================================================
-- Host
-- ============================================================================

rule "host takes a record"
  !in_reset & output_count > 0
==>
var r         : record_t;
var lost_jobs : 0..FRAMES*KEYPOINTS;
begin
  r := output_fifo[0];
  for i := 0 to OUTPUT_DEPTH-1 do
    if i < OUTPUT_DEPTH-1 then output_fifo[i] := output_fifo[i+1]; end;
  end;
  undefine output_fifo[OUTPUT_DEPTH-1];
  output_count := output_count - 1;

  if r.frame < host_next_frame[r.camera] then
    error "record delivered after a later frame-end record of its camera";
  end;
  if r.kind = KEYPOINT then
    delivered_kp[r.camera] := delivered_kp[r.camera] + 1;
  else
    -- A frame is missing at the host if the merger lost its record or
    -- the ring dropped or destroyed it, and the counts of the record carry
    -- the jobs of every missing frame since the last record delivered.
    if r.frames_lost = 0 & r.lost = 0 & r.kept != r.passed + r.expired + r.destroyed then
      error "kept less passed is not the jobs destroyed";
    end;

    lost_jobs := 0;
    for f : frame_t do
      if f >= host_next_frame[r.camera] & f < r.frame then
        lost_jobs := lost_jobs + frame_jobs[r.camera][f];
      end;
    end;
    if (r.frames_lost > 0 | r.lost > 0) & r.passed + r.expired + r.destroyed != r.kept + lost_jobs then
      error "passed and jobs destroyed miss the jobs of the frames lost";
    end;

    host_next_frame[r.camera]  := r.frame + 1;
    delivered_fe[r.camera]     := delivered_fe[r.camera] + 1;
    reported_dropped[r.camera] := reported_dropped[r.camera] + r.dropped;
    reported_lost[r.camera]    := reported_lost[r.camera] + r.lost;
    reported_frames[r.camera]  := reported_frames[r.camera] + r.frames_lost;
    reported_jobs[r.camera]    := reported_jobs[r.camera] + r.destroyed;
    reported_expired[r.camera] := reported_expired[r.camera] + r.expired;
  end;
end;

-- ============================================================================
-- Reset of the HyperRAM domain alone
-- ============================================================================

-- The counts and the record FIFO survive the domain reset, which empties
-- everything else of the stager.
rule "HyperRAM domain reset asserted"
  !in_reset & !descriptor_reset & resets_left > 0
==>
begin
  in_reset := true;
  resets_left := resets_left - 1;

  if pending_valid then count_destroyed(pending); end;
  if controller_state = C_WRITING then count_destroyed(controller_data); end;
  if controller_state = C_READING then count_destroyed(memory[controller_slot]); end;
  if response.valid & !response.write then count_destroyed(response.data); end;
  for s : slot_t do
    if slot_state[s] = FULL then count_destroyed(memory[s]); end;
  end;
  for i := 0 to OUTPUT_DEPTH-1 do
    if i < output_count then count_destroyed(output_fifo[i]); end;
  end;

  alloc_ptr := 0;
  read_ptr := 0;
  used := 0;
  readable := 0;
  pending_valid := false;
  undefine pending;
  undefine pending_slot;
  burst := NO_BURST;
  response.valid := false;
  undefine response.write;
  undefine response.data;
  controller_state := C_IDLE;
  undefine controller_slot;
  undefine controller_data;
  undefine memory;
  for s : slot_t do slot_state[s] := FREE; end;
  undefine output_fifo;
  output_count := 0;
end;

rule "HyperRAM domain reset released"
  in_reset
==>
begin
  in_reset := false;
end;

-- ============================================================================
-- Reset of the descriptor domain alone
-- ============================================================================

-- The job queue, the dispatcher, the builders and the token or frame-end
-- record in the merger are lost. The merger's counts, marks and next start
-- number and the record FIFO survive. A token lost here is charged to the
-- frames that the next frame-end record of its camera must report.
rule "descriptor domain reset asserted"
  !in_reset & !descriptor_reset & resets_left > 0
==>
begin
  descriptor_reset := true;
  resets_left := resets_left - 1;

  flush_queue();
  for b : builder_t do
    if !isundefined(job_channel[b].camera) then
      jobs_destroyed[job_channel[b].camera] := jobs_destroyed[job_channel[b].camera] + 1;
    end;
    if builder_state[b] = B_READY then
      jobs_destroyed[builder_job[b].camera] := jobs_destroyed[builder_job[b].camera] + 1;
    end;
  end;
  if token_valid then
    frames_destroyed[token.camera]  := frames_destroyed[token.camera] + 1;
    frame_lost[token.camera][token.frame] := true;
  end;
  if closing_valid then
    frames_destroyed[closing.camera]  := frames_destroyed[closing.camera] + 1;
    frame_lost[closing.camera][closing.frame] := true;
  end;

  for b : builder_t do
    builder_busy[b]  := false;
    done_channel[b]  := false;
    builder_state[b] := B_IDLE;
  end;
  undefine job_channel;
  undefine builder_job;
  outstanding := 0;
  token_valid := false;
  undefine token;
  closing_valid := false;
  undefine closing;
end;

rule "descriptor domain reset released"
  descriptor_reset
==>
begin
  descriptor_reset := false;
end;

-- ============================================================================
-- Reset of the engine domain alone
-- ============================================================================

-- The job queue is flushed and a job still in a job channel expires, since
-- its rows never arrive. A frame with jobs issued is taken to be in progress
-- and ends without a token, and a camera with none between frames. The
-- reset is one step, so the issued count cannot move during it.
rule "engine domain reset"
  !in_reset & !descriptor_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  flush_queue();

  for c : camera_t do
    if frame_keypoints[c] > 0 then
      frames_destroyed[c]  := frames_destroyed[c] + 1;
      frame_lost[c][next_frame[c]] := true;
      if next_frame[c] < FRAMES-1 then frame_jobs[c][next_frame[c]] := frame_keypoints[c]; end;
      next_frame[c] := next_frame[c] + 1;
      frame_keypoints[c] := 0;
    end;
  end;

  for b : builder_t do
    if !isundefined(job_channel[b].camera) then job_channel[b].expires := true; end;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for c : camera_t do
    next_frame[c]       := 0;
    frame_keypoints[c]  := 0;
    dropped_count[c]    := 0;
    lost_count[c]       := 0;
    host_next_frame[c]  := 0;
    issued_count[c]     := 0;
    delivered_kp[c]     := 0;
    delivered_fe[c]     := 0;
    destroyed_kp[c]     := 0;
    destroyed_fe[c]     := 0;
    reported_dropped[c] := 0;
    reported_lost[c]    := 0;
    passed_count[c]     := 0;
    next_start[c]       := 0;
    frames_destroyed[c] := 0;
    for f : frame_t do frame_lost[c][f] := false; end;
    reported_frames[c]  := 0;
    frames_carried[c]   := 0;
    written_passed[c]   := 0;
    written_balance[c]  := 0;
    jobs_destroyed[c]   := 0;
    reported_jobs[c]    := 0;
    reported_expired[c] := 0;
    expired_count[c]    := 0;
    written_expired[c]  := 0;
    carried_passed[c]   := 0;
    carried_expired[c]  := 0;
    carried_jobs[c]     := 0;
    undefine frame_jobs[c];
  end;
  undefine queue;
  queue_count := 0;
  for b : builder_t do
    builder_busy[b]  := false;
    done_channel[b]  := false;
    builder_state[b] := B_IDLE;
  end;
  undefine job_channel;
  undefine builder_job;
  outstanding := 0;
  token_valid := false;
  undefine token;
  closing_valid := false;
  undefine closing;
  undefine input_fifo;
  input_count := 0;
  in_reset := false;
  descriptor_reset := false;
  resets_left := RESETS;
  alloc_ptr := 0;
  read_ptr := 0;
  used := 0;
  readable := 0;
  pending_valid := false;
  undefine pending;
  undefine pending_slot;
  burst := NO_BURST;
  response.valid := false;
  undefine response.write;
  undefine response.data;
  controller_state := C_IDLE;
  undefine controller_slot;
  undefine controller_data;
  undefine memory;
  for s : slot_t do slot_state[s] := FREE; end;
  undefine output_fifo;
  output_count := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no keypoint record in the reserve"
  ring_held(true) <= SLOTS - RESERVE;

invariant "ring pointers match the slots held"
  used = ring_held(false);

invariant "no record vanishes"
  forall c : camera_t do
    issued_count[c] = before_merger(c, 0) + after_merger(c, 0) + delivered_kp[c] + destroyed_kp[c]
                      + jobs_destroyed[c] + expired_count[c]
    & next_frame[c] = before_merger(c, 1) + after_merger(c, 1) + delivered_fe[c] + destroyed_fe[c]
                      + frames_destroyed[c]
  end;

invariant "every destroyed record is counted"
  forall c : camera_t do
    destroyed_kp[c] = dropped_count[c] + after_merger(c, 2) + reported_dropped[c]
    & destroyed_fe[c] + frames_carried[c] = lost_count[c] + after_merger(c, 3) + reported_lost[c]
  end;

-- A frame-end record that the ring drops or destroys hands the frames lost
-- that it carries to the lost-frame count of its camera.
invariant "every lost frame is counted"
  forall c : camera_t do
    frames_destroyed[c] = lost_between(c, next_start[c], FRAMES) + after_merger(c, 4)
                          + reported_frames[c] + frames_carried[c]
  end;

invariant "every issued job is received, counted or in flight"
  forall c : camera_t do
    unwritten_jobs(c) >= 0
    & issued_count[c] = delivered_kp[c] + reported_dropped[c] + reported_expired[c]
                        + reported_jobs[c] + jobs_in_flight(c)
  end;

liveness "every record is delivered or counted"
  forall c : camera_t do
    next_frame[c] = FRAMES & issued_count[c] = delivered_kp[c] + destroyed_kp[c] + jobs_destroyed[c]
                                               + expired_count[c]
                  & next_frame[c] = delivered_fe[c] + destroyed_fe[c] + frames_destroyed[c]
  end;

-- ============================================================================
-- Coverage
-- ============================================================================

cover "ring full"
  used = SLOTS;

cover "token waits for both builders"
  queue_count > 0 & queue[0].token & outstanding = 2;

cover "keypoint record dropped before any reset"
  resets_left = RESETS & exists c : camera_t do destroyed_kp[c] > 0 end;

cover "frame-end record dropped before any reset"
  resets_left = RESETS & exists c : camera_t do destroyed_fe[c] > 0 end;

cover "host receives a dropped count"
  exists c : camera_t do reported_dropped[c] > 0 end;

cover "host receives a lost count"
  exists c : camera_t do reported_lost[c] > 0 end;

cover "records destroyed by the time a reset is released"
  in_reset & exists c : camera_t do destroyed_kp[c] + destroyed_fe[c] > 0 end;

cover "record FIFO holds a record through a HyperRAM reset"
  in_reset & input_count > 0;

cover "host receives a frames lost count"
  exists c : camera_t do reported_frames[c] > 0 end;

cover "host receives a jobs destroyed count"
  exists c : camera_t do reported_jobs[c] > 0 end;

cover "host receives a jobs destroyed count with a frame lost"
  exists c : camera_t do reported_jobs[c] > 0 & reported_frames[c] > 0 end;

cover "job dispatched while a frame-end record waits"
  closing_valid & exists b : builder_t do builder_busy[b] end;

cover "host receives an expired count"
  exists c : camera_t do reported_expired[c] > 0 end;

cover "stager carries the job counts of a lost frame-end record"
  exists c : camera_t do carried_expired[c] + carried_jobs[c] > 0 end;
