-- Configuration write pipeline

const
  PIPES: 4;
  TUNNELS: 2;
  OFFSET_MODULO: 8;

  DECODE_CYCLE: 6;
  HELD_LIMIT: 8;
  REQUEST_CYCLE: 8;
  SESSION_READ_CYCLE: 4;
  POINT_WINDOW: 24;
  SAFE_SPACING: 12;
  READ_SPACING: 4;
  LAST_CYCLE: 40;
  COMMAND_BUDGET: 5;
  SESSION_TARGETS: 2;

  -- A template or counter write taken in cycle X is carried out in cycle X+8
  SPINE_DELAY: 8;

  -- Cycles from a write to the first beat of the first frame that sees it. The
  -- lookup registers the SRAM inputs, so an entry accepted in cycle Z is in the
  -- table for reads from cycle Z+2.
  SPINE_LAG: REQUEST_CYCLE - 1;
  SESSION_LAG: SESSION_READ_CYCLE - 2;

  WRITTEN_TUNNEL: 0;
  TEMPLATE_WRITE: 0;
  COUNTER_WRITE: 1;
  SESSION_WRITE: 2;

  IDLE: 0;
  COMMAND: TUNNELS + 1;
  FIRST_COMMAND: TUNNELS + 2;
  SECOND_COMMAND: TUNNELS + 3;

  UNTAGGED: 0;
  FIRST: 1;
  SECOND: 2;

  NOT_DECODED: 0;
  HOLDING: 1;
  TAKEN: 2;
  IN_EFFECT: 3;

type
  pipe_t: 0..PIPES-1;
  tunnel_t: 0..TUNNELS-1;
  offset_t: 0..OFFSET_MODULO-1;
  cycle_t: 0..LAST_CYCLE;
  rank_t: 0..PIPES-1;
  gap_t: 1..READ_SPACING-1;
  target_t: 0..SESSION_TARGETS-1;
  age_t: 1..SPINE_DELAY;
  tag_t: UNTAGGED..SECOND;
  order_t: FIRST..SECOND;
  progress_t: NOT_DECODED..IN_EFFECT;
  point_age_t: 0..SPINE_LAG;

  -- Input of one pipe in one cycle: idle, a request for tunnel input-1, or a decoded
  -- command, which may be chosen as the first or the second one to follow
  input_t: 0..SECOND_COMMAND;

  -- Command content, chosen when it is taken: a template write, a counter write,
  -- then a session write for pipe 0 or 1 on a free or a busy response link.
  -- Spine writes name tunnel 0 and frames read both tunnels.
  command_t: 0..2*SESSION_TARGETS+1;

  session_write_t: record
    valid: boolean;
    target: target_t;
    rank: rank_t;
    tag: tag_t;
  end;

  spine_write_t: record
    valid: boolean;
    counter: boolean;
    tag: tag_t;
  end;

var
  -- Ns file, held as each counter's offset from the reference numbering
  counter_offset: array [tunnel_t] of offset_t;

  -- Template copies, each word marked whether it holds the value of the latest write
  copy_current: array [pipe_t] of array [tunnel_t] of boolean;
  deferred_valid: array [pipe_t] of boolean;
  deferred_tunnel: array [pipe_t] of tunnel_t;

  -- Held commands and the issuer
  commands_left: 0..COMMAND_BUDGET;
  held: array [pipe_t] of boolean;
  last_issued: pipe_t;
  issue_idle: boolean;

  -- Template and counter writes, indexed by cycles since their take
  spine_queue: array [age_t] of spine_write_t;

  -- Session write path: spine register, link and lookup of the target pipe
  spine_wait: session_write_t;
  spine_send: session_write_t;
  link: array [target_t] of session_write_t;
  lookup_input: array [target_t] of session_write_t;
  lookup_pending: array [target_t] of session_write_t;
  read_gap: array [target_t] of gap_t;
  writes_in_flight: array [target_t] of 0..PIPES;

  -- Two commands of one pipe followed from their decode. The first is counted in
  -- the cycles of its frame until it takes effect. A point age is the current
  -- cycle less the first beat of the first frame that sees the command.
  progress: array [order_t] of progress_t;
  followed_pipe: pipe_t;
  first_cycle: cycle_t;
  point_age: array [order_t] of point_age_t;

  -- Choices for the coming cycle, made before its inputs
  requests_open: boolean;
  offered: array [pipe_t] of array [input_t] of boolean;
  choice_needed: boolean;
  choice_made: boolean;
  chosen_command: command_t;
  chosen_read: boolean;


function next_pipe(p: pipe_t): pipe_t;
begin
  if p = PIPES-1 then
    return 0;
  end;
  return p + 1;
end;

function is_request(i: input_t): boolean;
begin
  return i != IDLE & i < COMMAND;
end;

function is_command(i: input_t): boolean;
begin
  return i >= COMMAND;
end;

function issue_due(): boolean;
begin
  return issue_idle & exists p: pipe_t do held[p] endexists;
end;

-- The held command that the issuer takes next, if it takes one
function next_taken(): pipe_t;
var p: pipe_t;
begin
  p := last_issued;
  for k: 1..PIPES do
    p := next_pipe(p);
    if held[p] then
      return p;
    end;
  end;
  return p;
end;

-- Whether the issuer takes a followed command in the coming cycle
function followed_due(): boolean;
begin
  return issue_due() & progress[FIRST] != NOT_DECODED &
         followed_pipe = next_taken() &
         (progress[FIRST] = HOLDING | progress[SECOND] = HOLDING);
end;

procedure clear_session(var w: session_write_t);
begin
  w.valid := false;
  undefine w.target;
  undefine w.rank;
  undefine w.tag;
end;

procedure clear_spine(var w: spine_write_t);
begin
  w.valid := false;
  undefine w.counter;
  undefine w.tag;
end;

procedure untag_session(var w: session_write_t);
begin
  if w.valid then
    w.tag := UNTAGGED;
  end;
end;

procedure end_observation();
begin
  -- Untag the writes still in flight
  for a: age_t do
    if spine_queue[a].valid then
      spine_queue[a].tag := UNTAGGED;
    end;
  end;
  untag_session(spine_wait);
  untag_session(spine_send);
  for q: target_t do
    untag_session(link[q]);
    untag_session(lookup_input[q]);
    untag_session(lookup_pending[q]);
  end;

  for k: order_t do
    progress[k] := NOT_DECODED;
    undefine point_age[k];
  end;
  undefine followed_pipe;
  undefine first_cycle;
end;

-- Record that a followed command takes effect in this cycle, with its point lag
-- cycles back, and compare it with the other command of the pipe
procedure take_effect(tag: order_t; lag: point_age_t);
var other: order_t;
begin
  if tag = FIRST then
    assert first_cycle >= lag "change seen by a frame older than its configuration frame";
    assert first_cycle - lag <= POINT_WINDOW "change later than the configuration window";
    undefine first_cycle;
  end;
  progress[tag] := IN_EFFECT;

  other := FIRST + SECOND - tag;
  if progress[other] = IN_EFFECT then
    if tag = SECOND then
      assert point_age[FIRST] >= lag "later command of a pipe takes effect before the earlier one";
    else
      assert point_age[SECOND] <= lag "later command of a pipe takes effect before the earlier one";
    end;
    end_observation();
  else
    point_age[tag] := lag;
  end;
end;

procedure move_up(var w: session_write_t; target: target_t);
begin
  if w.valid & w.target = target & w.rank > 0 then
    w.rank := w.rank - 1;
  end;
end;

-- Accept a session entry into the table of pipe q in the current cycle
procedure apply_session_write(q: target_t; w: session_write_t);
begin
  assert w.target = q "session write reached a pipe other than its owner";
  assert w.rank = 0 "session writes applied out of order or one was lost";
  writes_in_flight[q] := writes_in_flight[q] - 1;

  move_up(spine_wait, q);
  move_up(spine_send, q);
  for r: target_t do
    move_up(link[r], q);
    move_up(lookup_input[r], q);
    move_up(lookup_pending[r], q);
  end;

  if w.tag != UNTAGGED then
    take_effect(w.tag, SESSION_LAG);
  end;
end;

function arrivals(): 0..SESSION_TARGETS;
var count: 0..SESSION_TARGETS;
begin
  count := 0;
  for q: target_t do
    if lookup_input[q].valid & isundefined(read_gap[q]) then
      count := count + 1;
    end;
  end;
  return count;
end;


-- Offer each pipe the inputs that can change the state or fail a check. Requests
-- change nothing unless a spine write is carried out in the cycle or some word is
-- stale, and a command that meets a held one is dropped without effect.
procedure update_offers();
begin
  for p: pipe_t do
    offered[p][IDLE] := true;
    for t: tunnel_t do
      offered[p][t + 1] := requests_open & !deferred_valid[p];
    end;
    if held[p] then
      offered[p][COMMAND] := progress[FIRST] = HOLDING & followed_pipe = p;
    else
      offered[p][COMMAND] := commands_left > 0;
    end;
    offered[p][FIRST_COMMAND] := !held[p] & progress[FIRST] = NOT_DECODED & commands_left > 0;
    offered[p][SECOND_COMMAND] := !held[p] & commands_left > 0 &
                                  (progress[FIRST] = TAKEN | progress[FIRST] = IN_EFFECT) &
                                  progress[SECOND] = NOT_DECODED & followed_pipe = p;
  end;
end;


startstate "reset"
begin
  for t: tunnel_t do
    counter_offset[t] := 0;
  end;

  for p: pipe_t do
    for t: tunnel_t do
      copy_current[p][t] := true;
    end;
    deferred_valid[p] := false;
    undefine deferred_tunnel[p];
    held[p] := false;
  end;

  for a: age_t do
    clear_spine(spine_queue[a]);
  end;
  clear_session(spine_wait);
  clear_session(spine_send);
  for q: target_t do
    clear_session(link[q]);
    clear_session(lookup_input[q]);
    clear_session(lookup_pending[q]);
    undefine read_gap[q];
    writes_in_flight[q] := 0;
  end;

  commands_left := COMMAND_BUDGET;
  last_issued := PIPES - 1;
  issue_idle := true;
  end_observation();
  requests_open := false;
  update_offers();
  choice_needed := false;
  choice_made := false;
  undefine chosen_command;
  undefine chosen_read;
end;


ruleset command: command_t; read: boolean do
rule "choose"
  choice_needed & !choice_made &
  (command = 0 | followed_due()) &
  (!read | arrivals() = 1)
==>
begin
  choice_made := true;
  if followed_due() then
    chosen_command := command;
  end;
  chosen_read := read;
end;
end;


procedure clock(i0: input_t; i1: input_t; i2: input_t; i3: input_t);
var
  input: array [pipe_t] of input_t;
  held_before: array [pipe_t] of boolean;
  written: array [pipe_t] of boolean;
  read_now: boolean;
  issuing: boolean;
  issue_pipe: pipe_t;
  tag: tag_t;
  command: command_t;
  read: boolean;
  t: tunnel_t;
  q: target_t;
  w: session_write_t;
  s: spine_write_t;
  queue_before: array [age_t] of spine_write_t;
begin
  command := 0;
  read := false;
  if choice_made then
    if !isundefined(chosen_command) then
      command := chosen_command;
    end;
    read := chosen_read;
  end;
  choice_made := false;
  undefine chosen_command;
  undefine chosen_read;

  input[0] := i0;
  input[1] := i1;
  input[2] := i2;
  input[3] := i3;
  held_before := held;

  -- Pick the next held command in turn
  issuing := false;
  issue_pipe := last_issued;
  if issue_idle then
    for k: 1..PIPES do
      if !issuing then
        issue_pipe := next_pipe(issue_pipe);
        if held_before[issue_pipe] then
          issuing := true;
        end;
      end;
    end;
  end;
  tag := UNTAGGED;
  if issuing & progress[FIRST] != NOT_DECODED & followed_pipe = issue_pipe then
    if progress[FIRST] = HOLDING then
      tag := FIRST;
    elsif progress[SECOND] = HOLDING then
      tag := SECOND;
    end;
  end;

  -- Read the template copies and number the frames
  for p: pipe_t do
    if is_request(input[p]) then
      t := input[p] - 1;
      assert !deferred_valid[p] "template copy read while its write is deferred";
      assert copy_current[p][t] "frame sees a template that is not the latest written";
      assert counter_offset[t] = 0 "frame numbered off the counter rule";
    end;
  end;

  -- Write the deferred template words
  for p: pipe_t do
    written[p] := false;
    if deferred_valid[p] then
      copy_current[p][deferred_tunnel[p]] := true;
      written[p] := true;
      deferred_valid[p] := false;
      undefine deferred_tunnel[p];
    end;
  end;

  -- Carry out the template or counter write that leaves the queue
  s := spine_queue[SPINE_DELAY];
  if s.valid then
    t := WRITTEN_TUNNEL;
    if s.counter then
      -- Load the written value behind this cycle's frames, which keep the old count
      counter_offset[t] := 0;
    else
      -- Defer the write on every copy that is read in this cycle
      for p: pipe_t do
        copy_current[p][t] := false;
      end;
      for p: pipe_t do
        if is_request(input[p]) then
          deferred_valid[p] := true;
          deferred_tunnel[p] := t;
        else
          assert !written[p] "template copy written twice in one cycle";
          copy_current[p][t] := true;
        end;
      end;
    end;
    if s.tag != UNTAGGED then
      take_effect(s.tag, SPINE_LAG);
    end;
  end;

  -- Serve the session tables and move the links on
  for r: target_t do
    read_now := read & lookup_input[r].valid & isundefined(read_gap[r]);
    if read_now then
      assert !lookup_pending[r].valid "session write lost behind a pending one";
      lookup_pending[r] := lookup_input[r];
    elsif lookup_pending[r].valid then
      apply_session_write(r, lookup_pending[r]);
      lookup_pending[r] := lookup_input[r];
    elsif lookup_input[r].valid then
      apply_session_write(r, lookup_input[r]);
    end;

    if !isundefined(read_gap[r]) then
      if read_gap[r] = READ_SPACING - 1 then
        undefine read_gap[r];
      else
        read_gap[r] := read_gap[r] + 1;
      end;
    end;
    if read_now then
      read_gap[r] := 1;
    end;

    lookup_input[r] := link[r];
    clear_session(link[r]);
  end;

  -- Send the spine's session write on the target's link
  if spine_send.valid then
    link[spine_send.target] := spine_send;
  end;
  spine_send := spine_wait;
  clear_session(spine_wait);

  -- Check drops against the held command's age
  for p: pipe_t do
    if is_command(input[p]) & held_before[p] & progress[FIRST] = HOLDING & followed_pipe = p then
      assert first_cycle - DECODE_CYCLE < SAFE_SPACING "command dropped although its frame came 12 cycles after the held one";
    end;
  end;

  -- Age the queued template and counter writes
  queue_before := spine_queue;
  for a: age_t do
    if a = 1 then
      clear_spine(spine_queue[a]);
    else
      spine_queue[a] := queue_before[a - 1];
    end;
  end;

  -- Carry out the taken command. Commands that are not followed only
  -- occupy the issuer.
  if issuing & tag = UNTAGGED then
    held[issue_pipe] := false;
    last_issued := issue_pipe;
    issue_idle := false;

  elsif issuing then
    if command < SESSION_WRITE then
      spine_queue[1].valid := true;
      spine_queue[1].counter := command = COUNTER_WRITE;
      spine_queue[1].tag := tag;

    else
      q := (command - SESSION_WRITE) / 2;
      w.valid := true;
      w.target := q;
      w.rank := writes_in_flight[q];
      w.tag := tag;
      writes_in_flight[q] := writes_in_flight[q] + 1;

      -- Wait one cycle when a response holds the link
      if (command - SESSION_WRITE) % 2 = 1 then
        assert !spine_wait.valid "session write overwrites a waiting one";
        spine_wait := w;
      else
        assert !spine_send.valid "session write meets another in the spine";
        spine_send := w;
      end;
    end;
    progress[tag] := TAKEN;

    held[issue_pipe] := false;
    last_issued := issue_pipe;
    issue_idle := false;
  else
    issue_idle := true;
  end;

  -- Load decoded commands into empty held registers
  for p: pipe_t do
    if is_command(input[p]) & !held_before[p] then
      assert commands_left > 0 "command budget exceeded";
      held[p] := true;
      commands_left := commands_left - 1;
    end;
    if input[p] = FIRST_COMMAND then
      progress[FIRST] := HOLDING;
      followed_pipe := p;
      first_cycle := DECODE_CYCLE;
    end;
    if input[p] = SECOND_COMMAND then
      progress[SECOND] := HOLDING;
    end;
  end;

  -- Count the cycles of the first command's frame
  if progress[FIRST] = HOLDING | progress[FIRST] = TAKEN then
    first_cycle := first_cycle + 1;
  end;

  -- Age the points already reached. Every later write has its point after
  -- the first command's once that point is SPINE_LAG cycles old.
  if progress[FIRST] = IN_EFFECT then
    if point_age[FIRST] = SPINE_LAG then
      end_observation();
    else
      point_age[FIRST] := point_age[FIRST] + 1;
    end;
  elsif progress[SECOND] = IN_EFFECT then
    assert point_age[SECOND] < SPINE_LAG "later command of a pipe takes effect before the earlier one";
    point_age[SECOND] := point_age[SECOND] + 1;
  end;

  choice_needed := followed_due() | arrivals() = 1;
  requests_open := spine_queue[SPINE_DELAY].valid |
                   exists p: pipe_t do
                       deferred_valid[p] |
                       exists u: tunnel_t do !copy_current[p][u] endexists
                     endexists |
                   exists u: tunnel_t do counter_offset[u] != 0 endexists;
  update_offers();
end;


ruleset i0: input_t; i1: input_t; i2: input_t; i3: input_t do
rule "cycle"
  offered[0][i0] & offered[1][i1] & offered[2][i2] & offered[3][i3] &
  choice_made = choice_needed &
  (i0 >= COMMAND & !held[0] ? 1 : 0) + (i1 >= COMMAND & !held[1] ? 1 : 0) +
  (i2 >= COMMAND & !held[2] ? 1 : 0) + (i3 >= COMMAND & !held[3] ? 1 : 0) <= commands_left &
  (i1 != FIRST_COMMAND | i0 != FIRST_COMMAND) &
  (i2 != FIRST_COMMAND | (i0 != FIRST_COMMAND & i1 != FIRST_COMMAND)) &
  (i3 != FIRST_COMMAND | (i0 != FIRST_COMMAND & i1 != FIRST_COMMAND & i2 != FIRST_COMMAND))
==>
begin
  clock(i0, i1, i2, i3);
end;
end;


invariant "command held for at most eight cycles"
  progress[FIRST] = HOLDING -> first_cycle <= DECODE_CYCLE + HELD_LIMIT;

invariant "change takes effect inside the configuration window"
  progress[FIRST] = TAKEN -> first_cycle - SPINE_LAG <= POINT_WINDOW;

invariant "session writes in flight stay bounded"
  forall q: target_t do writes_in_flight[q] < PIPES endforall;
