const
  tone_count: 2;
  word_count: 3;
  request_budget: 3;
  value_top: 7;
  write_value: 4;
  free_bound: 8;

  -- run.sh sets fault to 1..9 to check that each property can fail
  fault: 0;

type
  tone_t: 0..tone_count - 1;
  word_t: 0..word_count - 1;
  macro_t: 0..1;
  address_t: 0..((tone_count + 1) / 2) * word_count - 1;
  value_t: 0..value_top;
  version_t: 0..request_budget;
  order_t: 0..request_budget;
  position_t: 0..5;
  coef_t: array [word_t] of value_t;

  source_t: enum { from_memory, from_buffer, from_zero };
  op_t: enum { op_lms, op_read, op_write, op_clear };
  state_t: enum { idle, lms_read, lms_tail, read_wait, write_wait, clear_wait, clear_sweep };
  tail_t: enum { tail_idle, tail_calc, tail_write, tail_hold };

  symbol_t: record
    valid: boolean;
    tone: tone_t;
    source: array [word_t] of source_t;
    coef: coef_t;
    floor: version_t;
  end;

  request_t: record
    valid: boolean;
    op: op_t;
    tone: tone_t;
    word: word_t;
    order: order_t;
    version: array [tone_t] of version_t;
  end;

var
  memory: array [macro_t] of array [address_t] of value_t;
  pipe: array [position_t] of symbol_t;

  err_slot: request_t;
  cmd_slot: request_t;
  job: request_t;
  state: state_t;
  step: 0..((tone_count + 1) / 2) * word_count;
  old: coef_t;

  -- write sequencer for the lms result
  tail: tail_t;
  tail_tone: tone_t;
  tail_version: version_t;
  tail_step: word_t;
  buffer: coef_t;
  buffer_valid: boolean;
  buffer_tone: tone_t;
  written: boolean;
  zero_mode: boolean;
  waited: 0..free_bound;

  -- reference in arrival order
  arrived: order_t;
  served: order_t;
  history: array [tone_t] of array [version_t] of coef_t;
  latest: array [tone_t] of version_t;
  finished: array [tone_t] of version_t;
  seen: array [tone_t] of version_t;

function macro_of(t: tone_t): macro_t;
begin
  return t % 2;
end;

function address_of(t: tone_t; k: word_t): address_t;
begin
  return (t / 2) * word_count + k;
end;

function tone_at(m: macro_t; a: address_t): tone_t;
begin
  return (a / word_count) * 2 + m;
end;

function bump(v: value_t): value_t;
begin
  if v = value_top then
    return v;
  end;
  return v + 1;
end;

function offered(t: tone_t): boolean;
begin
  if !buffer_valid | written then
    return false;
  end;
  return buffer_tone = t;
end;

function choose(t: tone_t): source_t;
begin
  if offered(t) then
    return from_buffer;
  end;
  if zero_mode then
    return from_zero;
  end;
  return from_memory;
end;

-- a symbol at position p is in its read slot for word p - 2
function memory_reader(t: tone_t; any_tone: boolean): boolean;
begin
  for p: 2..4 do
    if pipe[p].valid then
      if pipe[p].source[p - 2] = from_memory & (any_tone | pipe[p].tone = t) then
        return true;
      end;
    end;
  end;
  return false;
end;

function buffer_user(): boolean;
begin
  for p: 2..4 do
    if pipe[p].valid then
      for k: word_t do
        if k >= p - 2 then
          if !isundefined(pipe[p].source[k]) then
            if pipe[p].source[k] = from_buffer then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function tone_matches(t: tone_t; v: version_t): boolean;
begin
  for k: word_t do
    if memory[macro_of(t)][address_of(t, k)] != history[t][v][k] then
      return false;
    end;
  end;
  return true;
end;

procedure drop_symbol(var s: symbol_t);
begin
  undefine s;
  s.valid := false;
end;

procedure drop_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure finish_job();
begin
  drop_request(job);
  undefine step;
  state := idle;
  waited := 0;
end;

procedure check_symbol(s: symbol_t);
var
  lower: version_t;
  found: boolean;
begin
  lower := seen[s.tone];
  if s.floor > lower then
    lower := s.floor;
  end;

  found := false;
  for v := lower to latest[s.tone] do
    if !found & history[s.tone][v] = s.coef then
      found := true;
      seen[s.tone] := v;
    end;
  end;
  if found then
    return;
  end;

  for v := 0 to latest[s.tone] do
    if history[s.tone][v] = s.coef then
      if v < s.floor then
        error "symbol missed an update that had finished before it was accepted";
      end;
      error "symbol used an older coefficient set than an earlier symbol of its tone";
    end;
  end;
  error "symbol used a mix of coefficient sets";
end;

startstate "reset"
begin
  for m: macro_t do
    for a: address_t do
      memory[m][a] := 0;
    end;
  end;
  for p: position_t do
    drop_symbol(pipe[p]);
  end;
  drop_request(err_slot);
  drop_request(cmd_slot);
  drop_request(job);
  state := idle;
  undefine step;
  undefine old;
  tail := tail_idle;
  undefine tail_tone;
  undefine tail_version;
  undefine tail_step;
  undefine buffer;
  buffer_valid := false;
  undefine buffer_tone;
  undefine written;
  zero_mode := false;
  waited := 0;

  arrived := 0;
  served := 0;
  undefine history;
  for t: tone_t do
    for k: word_t do
      history[t][0][k] := 0;
    end;
    latest[t] := 0;
    finished[t] := 0;
    seen[t] := 0;
  end;
end;

ruleset sym_choice: 0..tone_count;
        err_choice: 0..tone_count;
        cmd_choice: 0..2 * tone_count * word_count + 1 do
rule "cycle"
  (sym_choice = tone_count | (!pipe[0].valid & !pipe[1].valid)) &
  (err_choice = tone_count | (!err_slot.valid & arrived < request_budget)) &
  (cmd_choice = 0 |
    (!cmd_slot.valid & (state = idle | job.op = op_lms) &
     arrived + (err_choice < tone_count ? 1 : 0) < request_budget))
==>
var
  reads: array [macro_t] of array [address_t] of boolean;
  writes: array [macro_t] of array [address_t] of boolean;
  slot_taken: boolean;
  picked: request_t;
  t: tone_t;
  k: word_t;
  op: op_t;
begin
  for m: macro_t do
    for a: address_t do
      reads[m][a] := false;
      writes[m][a] := false;
    end;
  end;
  slot_taken := pipe[2].valid | pipe[3].valid | pipe[4].valid;

  -- symbol slots and captures
  for p: 2..5 do
    if pipe[p].valid then
      alias s: pipe[p] do
        t := s.tone;
        if p <= 4 then
          k := p - 2;
          if fault = 3 then
            s.source[k] := choose(t);
          elsif p = 2 then
            for j: word_t do
              s.source[j] := choose(t);
            end;
            cover s.source[0] = from_buffer "symbol takes the forward buffer";
            cover s.source[0] = from_zero "symbol takes zero during a clear";
            cover s.source[0] = from_memory & state = lms_read & job.tone = t
              "symbol reads memory while its tone is read for an update";
          end;
          if s.source[k] = from_memory then
            s.coef[k] := memory[macro_of(t)][address_of(t, k)];
            reads[macro_of(t)][address_of(t, k)] := true;
            if fault = 2 then
              reads[1 - macro_of(t)][address_of(t, k)] := true;
            end;
          elsif s.source[k] = from_zero then
            s.coef[k] := 0;
          end;
        end;

        -- forward buffer words are taken one edge after their slot
        if p >= 3 then
          k := p - 3;
          if s.source[k] = from_buffer then
            assert buffer_valid "symbol captured a released forward buffer";
            assert buffer_tone = t "symbol captured another tone's forward buffer";
            s.coef[k] := buffer[k];
          end;
        end;

        if p = 5 then
          check_symbol(s);
        end;
      end;
    end;
  end;

  -- progress bound
  if state != idle & !slot_taken then
    if waited = free_bound then
      error "request not finished within the free-cycle bound";
    end;
    waited := waited + 1;
  end;

  -- lms write sequencer
  switch tail
  case tail_idle:

  case tail_calc:
    for j: word_t do
      buffer[j] := bump(old[j]);
    end;
    undefine old;
    buffer_valid := true;
    buffer_tone := tail_tone;
    written := false;
    tail_step := 0;
    tail := tail_write;

  -- the three writes go out back to back once no symbol of the tone reads memory
  case tail_write:
    t := tail_tone;
    cover tail_step = 0 & memory_reader(t, false) "write burst held back by a symbol";
    if tail_step > 0 | fault = 1 | !memory_reader(t, false) then
      memory[macro_of(t)][address_of(t, tail_step)] := buffer[tail_step];
      writes[macro_of(t)][address_of(t, tail_step)] := true;
      if tail_step = word_count - 1 then
        written := true;
        finished[t] := tail_version;
        assert tone_matches(t, tail_version) "memory after an lms burst differs from the reference";
        undefine tail_step;
        tail := tail_hold;
      else
        tail_step := tail_step + 1;
      end;
    end;

  case tail_hold:
    if !buffer_user() then
      buffer_valid := false;
      undefine buffer;
      undefine buffer_tone;
      undefine written;
      undefine tail_tone;
      undefine tail_version;
      tail := tail_idle;
    end;
  end;

  -- update engine
  switch state
  case idle:
    if (err_slot.valid | cmd_slot.valid) &
       !(fault = 9 & err_slot.valid & cmd_slot.valid & cmd_slot.order < err_slot.order) then
      if !cmd_slot.valid then
        picked := err_slot;
        drop_request(err_slot);
      elsif !err_slot.valid then
        picked := cmd_slot;
        drop_request(cmd_slot);
      elsif fault = 5 | err_slot.order < cmd_slot.order then
        picked := err_slot;
        drop_request(err_slot);
      else
        picked := cmd_slot;
        drop_request(cmd_slot);
      end;
      assert picked.order = served "request served out of arrival order";
      served := served + 1;
      job := picked;
      step := 0;
      switch job.op
      case op_lms:
        state := lms_read;
      case op_read:
        state := read_wait;
      case op_write:
        state := write_wait;
      case op_clear:
        state := clear_wait;
        zero_mode := true;
      end;
    end;

  case lms_read:
    if !slot_taken & step < word_count &
       (fault != 7 | step > 0 | !(pipe[0].valid | pipe[1].valid)) then
      t := job.tone;
      old[step] := memory[macro_of(t)][address_of(t, step)];
      reads[macro_of(t)][address_of(t, step)] := true;
      step := step + 1;
    end;
    if step = word_count & tail = tail_idle then
      tail := tail_calc;
      tail_tone := job.tone;
      tail_version := job.version[job.tone];
      undefine step;
      if fault = 4 then
        finish_job();
      else
        state := lms_tail;
      end;
    end;

  case lms_tail:
    if tail = tail_idle then
      finish_job();
    end;

  case read_wait:
    if !slot_taken then
      t := job.tone;
      reads[macro_of(t)][address_of(t, job.word)] := true;
      assert memory[macro_of(t)][address_of(t, job.word)] = history[t][job.version[t]][job.word]
        "indirect read returned a value out of order";
      finish_job();
    end;

  case write_wait:
    t := job.tone;
    cover memory_reader(t, false) "indirect write held back by a symbol";
    if !memory_reader(t, false) then
      memory[macro_of(t)][address_of(t, job.word)] := write_value;
      writes[macro_of(t)][address_of(t, job.word)] := true;
      finished[t] := job.version[t];
      finish_job();
    end;

  -- the sweep writes one address of every macro, so it waits for readers of any tone
  case clear_wait:
    if !memory_reader(0, true) then
      state := clear_sweep;
    end;

  case clear_sweep:
    for m: macro_t do
      memory[m][step] := 0;
      writes[m][step] := true;
    end;
    if step = ((tone_count + 1) / 2) * word_count - 1 then
      zero_mode := false;
      for u: tone_t do
        finished[u] := job.version[u];
      end;
      finish_job();
    else
      step := step + 1;
    end;
  end;

  -- memory ports
  for m: macro_t do
    for a: address_t do
      if reads[m][a] & writes[m][a] then
        error "read and write of one word in one cycle";
      end;
      if writes[m][a] then
        for p: 2..4 do
          if pipe[p].valid then
            if pipe[p].tone = tone_at(m, a) & pipe[p].source[p - 2] = from_memory then
              error "write to a tone while a symbol reads it from memory";
            end;
          end;
        end;
      end;
    end;
  end;

  -- err beat arrives
  if err_choice < tone_count then
    t := err_choice;
    cover state != idle & job.op = op_lms & job.tone = t "lms beat behind an lms beat of its tone";
    err_slot.valid := true;
    err_slot.op := op_lms;
    err_slot.tone := t;
    err_slot.order := arrived;
    latest[t] := latest[t] + 1;
    for j: word_t do
      history[t][latest[t]][j] := bump(history[t][latest[t] - 1][j]);
    end;
    err_slot.version[t] := latest[t];
    arrived := arrived + 1;
  end;

  -- command arrives, after an err beat of the same cycle
  if cmd_choice > 0 then
    if cmd_choice = 2 * tone_count * word_count + 1 then
      op := op_clear;
    elsif cmd_choice > tone_count * word_count then
      op := op_write;
    else
      op := op_read;
    end;
    cmd_slot.valid := true;
    cmd_slot.op := op;
    cmd_slot.order := arrived;
    if op = op_clear & fault = 6 then
      zero_mode := true;
    end;
    if op = op_clear then
      for u: tone_t do
        latest[u] := latest[u] + 1;
        for j: word_t do
          history[u][latest[u]][j] := 0;
        end;
        cmd_slot.version[u] := latest[u];
      end;
    else
      t := ((cmd_choice - 1) % (tone_count * word_count)) / word_count;
      k := (cmd_choice - 1) % word_count;
      cmd_slot.tone := t;
      cmd_slot.word := k;
      if op = op_write then
        latest[t] := latest[t] + 1;
        history[t][latest[t]] := history[t][latest[t] - 1];
        history[t][latest[t]][k] := write_value;
      end;
      cmd_slot.version[t] := latest[t];
    end;
    arrived := arrived + 1;
    cover op = op_write & state != idle & job.op = op_lms & job.tone = t
      "indirect write behind an lms beat of its tone";
    cover op = op_clear & state != idle & job.op = op_lms "clear behind an lms beat";

    -- a direct write path that does not queue behind the engine
    if fault = 8 & op = op_write & tail = tail_write & !err_slot.valid then
      if !memory_reader(t, false) then
        memory[macro_of(t)][address_of(t, k)] := write_value;
        finished[t] := latest[t];
        served := served + 1;
        drop_request(cmd_slot);
      end;
    end;
  end;

  -- symbol pipeline
  for p := 5 to 1 by -1 do
    pipe[p] := pipe[p - 1];
  end;
  drop_symbol(pipe[0]);
  if sym_choice < tone_count then
    pipe[0].valid := true;
    pipe[0].tone := sym_choice;
    pipe[0].floor := finished[sym_choice];
  end;
end;
end;

invariant "memory matches the reference once the engine is empty"
  (state = idle & tail = tail_idle & !err_slot.valid & !cmd_slot.valid) ->
  forall t: tone_t do tone_matches(t, latest[t]) end;

liveness "engine drains"
  state = idle & !err_slot.valid & !cmd_slot.valid;
