const
  write_budget: 2;
  command_budget: 2;

  -- edges of each clock that a reset lasts at least
  reset_edges: 3;

  -- run.sh sets fault to 1..10 to check that each property can fail
  fault: 0;

type
  set_t: 0..write_budget;
  command_t: 0..command_budget;
  count_t: 0..reset_edges;
  sync_t: array [1..2] of boolean;

  fabric_hs_t: enum { f_idle, f_req, f_drop };
  core_cfg_t: enum { c_idle, c_ack };
  core_cmd_t: enum { x_idle, x_exec, x_ack };

var
  -- fabric domain
  fab_reset: boolean;
  fab_reset_fab_edges: count_t;
  fab_reset_core_edges: count_t;
  core_reset_seen: sync_t;
  settled: 0..2;

  regs: set_t;
  dirty: boolean;
  cfg_pending: boolean;
  need_send: boolean;
  fab_cfg: fabric_hs_t;
  cfg_ack_seen: sync_t;
  transfer: set_t;

  cmd_busy: boolean;
  cmd_error: boolean;
  cmd_waiting: boolean;
  fab_cmd: fabric_hs_t;
  cmd_ack_seen: sync_t;
  payload: command_t;
  coef_data: command_t;

  -- core domain
  core_reset: boolean;
  core_reset_core_edges: count_t;
  core_reset_fab_edges: count_t;
  fab_reset_seen: sync_t;

  core_cfg_state: core_cfg_t;
  cfg_req_seen: sync_t;
  cfg_valid: boolean;
  core_cfg: set_t;

  core_cmd: core_cmd_t;
  cmd_req_seen: sync_t;
  orphan: boolean;
  core_payload: command_t;
  engine_busy: boolean;
  engine_command: command_t;
  response: command_t;

  -- reference
  issued: command_t;
  in_flight: command_t;
  executed: array [1..command_budget] of 0..2;
  reset_during: array [1..command_budget] of boolean;
  transfer_stale: boolean;
  transfer_old: boolean;
  old_seen: sync_t;
  landed: set_t;
  resets_over: boolean;

  -- a register loaded at an edge of one clock can still be changing at the next edge of the other
  transfer_fresh: boolean;
  payload_fresh: boolean;
  response_fresh: boolean;

procedure clear_sync(var s: sync_t);
begin
  s[1] := false;
  s[2] := false;
end;

procedure shift(var s: sync_t; level: boolean);
begin
  s[2] := s[1];
  s[1] := level;
end;

function bump(c: count_t): count_t;
begin
  if c = reset_edges then
    return c;
  end;
  return c + 1;
end;

procedure reset_fabric();
begin
  clear_sync(core_reset_seen);
  settled := 0;
  regs := 0;
  dirty := false;
  cfg_pending := false;
  need_send := true;
  fab_cfg := f_idle;
  clear_sync(cfg_ack_seen);
  cmd_busy := false;
  cmd_error := false;
  cmd_waiting := false;
  fab_cmd := f_idle;
  clear_sync(cmd_ack_seen);
  coef_data := 0;
  in_flight := 0;
  transfer_old := true;
end;

procedure reset_core();
begin
  clear_sync(fab_reset_seen);
  core_cfg_state := c_idle;
  clear_sync(cfg_req_seen);
  cfg_valid := false;
  undefine core_cfg;
  core_cmd := x_idle;
  clear_sync(cmd_req_seen);
  orphan := false;
end;

procedure execute();
begin
  assert engine_command != 0 "core executed a command that was never issued";
  assert engine_command <= issued "core executed a command that was never issued";
  assert executed[engine_command] = 0 "command executed twice";
  executed[engine_command] := executed[engine_command] + 1;
  engine_busy := false;
  undefine engine_command;
end;

-- the fabric side ends a command with an error when it sees the core in reset
procedure abort_command();
begin
  if cmd_busy & (cmd_waiting | fab_cmd = f_req) then
    assert reset_during[in_flight] "command error without a core reset";
    cmd_busy := false;
    if fault != 7 then
      cmd_error := true;
    end;
    in_flight := 0;
  end;
  cmd_waiting := false;
  fab_cmd := f_idle;
end;

startstate "power up"
begin
  fab_reset := true;
  fab_reset_fab_edges := 0;
  fab_reset_core_edges := 0;
  core_reset := true;
  core_reset_core_edges := 0;
  core_reset_fab_edges := 0;
  reset_fabric();
  reset_core();
  undefine transfer;
  undefine payload;
  undefine core_payload;
  undefine response;
  engine_busy := false;
  undefine engine_command;

  issued := 0;
  for c: 1..command_budget do
    executed[c] := 0;
    reset_during[c] := false;
  end;
  transfer_fresh := false;
  transfer_stale := true;
  clear_sync(old_seen);
  payload_fresh := false;
  response_fresh := false;
  landed := 0;
  resets_over := false;
end;

ruleset action: 0..2 do
rule "fabric edge"
  action = 0 |
  (!fab_reset & action = 1 & regs < write_budget) |
  (!fab_reset & action = 2 & !cmd_busy & !core_reset_seen[2] & issued < command_budget)
==>
var
  core_down: boolean;
  cfg_ack: boolean;
  cmd_ack: boolean;
  was_busy: boolean;
  acknowledged: boolean;
  waiting: boolean;
begin
  if core_reset then
    core_reset_fab_edges := bump(core_reset_fab_edges);
  end;
  response_fresh := false;
  if fab_reset then
    fab_reset_fab_edges := bump(fab_reset_fab_edges);
    return;
  end;

  core_down := core_reset_seen[2];
  cfg_ack := cfg_ack_seen[2];
  cmd_ack := cmd_ack_seen[2];
  was_busy := cmd_busy;
  acknowledged := false;

  -- the core reset synchronizer shows 0 for two edges after a fabric reset, whatever the core does
  waiting := settled < 2 & fault != 5;
  if settled < 2 then
    settled := settled + 1;
  end;

  -- both handshakes restart while the core is in reset
  if !waiting & core_down then
    fab_cfg := f_idle;
    if fault != 9 then
      need_send := true;
    end;
    if fault != 3 then
      cover cmd_busy "command ends with an error after a core reset";
      abort_command();
    end;
  end;

  -- configuration
  if !waiting & !core_down then
    switch fab_cfg
    case f_idle:
      if cfg_ack then
        error "fabric saw a configuration acknowledge it did not expect";
      end;
      if need_send | dirty then
        transfer := regs;
        transfer_fresh := true;
        transfer_stale := false;
        transfer_old := false;
        clear_sync(old_seen);
        dirty := false;
        need_send := false;
        fab_cfg := f_req;
      end;
    case f_req:
      if cfg_ack then
        if !dirty | fault = 8 then
          assert landed = regs "cfg_pending cleared before the last write landed";
          cfg_pending := false;
        end;
        fab_cfg := f_drop;
      end;
    case f_drop:
      if !cfg_ack then
        fab_cfg := f_idle;
      end;
    end;
  end;

  -- command
  if !waiting & (!core_down | fault = 3) then
    switch fab_cmd
    case f_idle:
      if cmd_ack then
        error "fabric saw a command acknowledge it did not expect";
      end;
      if cmd_waiting then
        cmd_waiting := false;
        fab_cmd := f_req;
      end;
    case f_req:
      if cmd_ack then
        assert !response_fresh "fabric took read data while it changed";
        assert response = in_flight "fabric took another command's read data";
        assert executed[in_flight] = 1 "command reported complete but not executed";
        coef_data := response;
        acknowledged := true;
        cmd_busy := false;
        in_flight := 0;
        fab_cmd := f_drop;
      end;
    case f_drop:
      if !cmd_ack then
        fab_cmd := f_idle;
      end;
    end;
  end;

  if was_busy & !cmd_busy & !acknowledged then
    assert cmd_error "command ended without an acknowledge and without cmd_error";
  end;

  -- register writes
  if action = 1 then
    cover fab_cfg = f_req "register write while a transfer is in flight";
    regs := regs + 1;
    dirty := true;
    cfg_pending := true;
    if fault = 6 then
      transfer := regs;
      transfer_fresh := true;
    end;
  end;
  if action = 2 then
    issued := issued + 1;
    in_flight := issued;
    reset_during[issued] := core_reset | core_reset_seen[1] | settled < 2;
    payload := issued;
    payload_fresh := true;
    cmd_busy := true;
    cmd_waiting := true;
  end;

  -- synchronizers
  shift(core_reset_seen, core_reset);
  shift(cfg_ack_seen, core_cfg_state = c_ack);
  shift(cmd_ack_seen, core_cmd = x_ack);
end;
end;

ruleset engine_step: 0..1 do
rule "core edge"
var
  fab_down: boolean;
  cfg_req: boolean;
  cmd_req: boolean;
begin
  if fab_reset then
    fab_reset_core_edges := bump(fab_reset_core_edges);
  end;
  if core_reset then
    core_reset_core_edges := bump(core_reset_core_edges);
    transfer_fresh := false;
    payload_fresh := false;
    return;
  end;

  fab_down := fab_reset_seen[2];
  cfg_req := cfg_req_seen[2];
  cmd_req := cmd_req_seen[2];

  if old_seen[2] then
    transfer_stale := true;
  end;

  -- a fabric reset drops the configuration and lets a taken command finish without an acknowledge
  if fab_down then
    core_cfg_state := c_idle;
    if fault != 10 then
      cfg_valid := false;
      undefine core_cfg;
    end;
  else
    switch core_cfg_state
    case c_idle:
      if cfg_req then
        cover fab_reset "configuration lands while the fabric is in reset";
        assert !transfer_fresh "core sampled the configuration while it changed";
        assert !transfer_stale "core took a configuration sent before a reset";
        core_cfg := transfer;
        landed := transfer;
        cfg_valid := true;
        core_cfg_state := c_ack;
      end;
    case c_ack:
      if !cfg_req then
        core_cfg_state := c_idle;
      end;
    end;
  end;

  -- command
  if fab_down & fault != 2 then
    if core_cmd = x_ack then
      core_cmd := x_idle;
    elsif core_cmd = x_exec then
      if fault = 4 then
        core_cmd := x_idle;
      else
        orphan := true;
      end;
    end;
  else
    switch core_cmd
    case x_idle:
      if cmd_req & !fab_down then
        cover fab_reset "command taken while the fabric is in reset";
        assert !payload_fresh "core sampled a command payload while it changed";
        core_payload := payload;
        orphan := false;
        core_cmd := x_exec;
      end;
    case x_exec:
      if !cmd_req & !orphan then
        error "command request withdrawn before the core acknowledged it";
      end;
    case x_ack:
      if !cmd_req then
        core_cmd := x_idle;
      end;
    end;
  end;

  -- update engine
  if engine_busy then
    if engine_step = 1 then
      if fault = 1 then
        assert engine_command = payload "command executed with another command's payload";
      else
        assert engine_command = core_payload "command executed with another command's payload";
      end;
      execute();
      if core_cmd = x_exec then
        if orphan then
          cover true "command finished for a fabric that was reset";
          core_cmd := x_idle;
          orphan := false;
        else
          response := core_payload;
          response_fresh := true;
          core_cmd := x_ack;
        end;
      end;
    end;
  elsif core_cmd = x_exec & engine_step = 1 then
    engine_busy := true;
    if fault = 1 then
      engine_command := payload;
    else
      engine_command := core_payload;
    end;
  end;

  -- synchronizers
  shift(fab_reset_seen, fab_reset);
  shift(old_seen, fab_reset & transfer_old);
  shift(cfg_req_seen, fab_cfg = f_req);
  shift(cmd_req_seen, fab_cmd = f_req);
  transfer_fresh := false;
  payload_fresh := false;
end;
end;

rule "fabric reset"
  !fab_reset & !resets_over
==>
begin
  fab_reset := true;
  fab_reset_fab_edges := 0;
  fab_reset_core_edges := 0;
  reset_fabric();
end;

rule "fabric reset release"
  fab_reset &
  fab_reset_fab_edges >= reset_edges & fab_reset_core_edges >= reset_edges
==>
begin
  assert core_reset | !cfg_valid "core still holds a configuration at the end of a fabric reset";
  fab_reset := false;
end;

-- a write burst that has started finishes in reset, anything else is dropped
ruleset finish: 0..1 do
rule "core reset"
  !core_reset & !resets_over
==>
begin
  core_reset := true;
  core_reset_core_edges := 0;
  core_reset_fab_edges := 0;
  transfer_stale := true;
  if in_flight != 0 then
    reset_during[in_flight] := true;
  end;
  if engine_busy then
    if finish = 1 then
      cover true "write burst finishes inside a core reset";
      execute();
    else
      engine_busy := false;
      undefine engine_command;
    end;
  end;
  reset_core();
end;
end;

rule "core reset release"
  core_reset &
  core_reset_core_edges >= reset_edges & core_reset_fab_edges >= reset_edges
==>
begin
  core_reset := false;
end;

rule "last reset"
  !resets_over
==>
begin
  resets_over := true;
end;

liveness "crossings settle after the last reset"
  resets_over & !fab_reset & !core_reset & !cmd_busy & !cfg_pending & !need_send &
  fab_cfg = f_idle & fab_cmd = f_idle & core_cmd = x_idle & !engine_busy &
  cfg_valid & core_cfg = regs;
