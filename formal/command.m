-- CTRL command crossing

const
  CORE_RESET_EDGES: 4;
  CFG_RESET_EDGES: 2;
  -- flip_draining is set from the FLIP edge F until edge F+5
  DRAIN_EDGES: 5;
  EPOCHS: 4;

type
  address: enum { CTRL, ERRORS, LOCAL };
  data: 0..7;
  response: enum { OKAY, SLVERR };
  slave_state: enum { IDLE, WAIT, RESPONSE };
  scan_state: enum { SCAN_IDLE, SCAN_WAIT, SCAN_OPEN, SCAN_CLOSING };
  epoch: 0..EPOCHS-1;

  -- step 1 presents the first beat or accepts the last, step 2 closes an aborted packet with the zero beat
  scan_step: 0..2;
  address_offer: 0..3;
  data_offer: 0..8;

  master_flops: record
    aw_valid: boolean;
    w_valid: boolean;
    aw_done: boolean;
    w_done: boolean;
    address: address;
    data: data;
  end;

  slave_flops: record
    state: slave_state;
    aw_held: boolean;
    w_held: boolean;
    address: address;
    data: data;
    request: boolean;
    bvalid: boolean;
    bresp: response;
  end;

  core_flops: record
    request_delayed: boolean;
    outcome_valid: boolean;
    outcome: response;
    epoch: epoch;
    scan: scan_state;
    drain: 0..DRAIN_EDGES;
    refused: boolean;
    aborted: boolean;
    running: boolean;
  end;

  ghost_write: record
    pending: boolean;
    address: address;
    data: data;
    handled: 0..1;
    performed: boolean;
    reset_seen: boolean;
    responded: boolean;
    age: 0..1;
  end;

var
  cfg_edge_next: boolean;
  core_reset_run: 0..CORE_RESET_EDGES;
  cfg_reset_run: 0..CFG_RESET_EDGES;
  master: master_flops;
  slave: slave_flops;
  core: core_flops;
  ghost: ghost_write;
  ghost_flips: epoch;
  ghost_since_flip: 0..7;

function flip_bit(value: data): boolean;
begin
  return value % 2 = 1;
end;

function scan_bit(value: data): boolean;
begin
  return value / 2 % 2 = 1;
end;

function abort_bit(value: data): boolean;
begin
  return value >= 4;
end;

function offered_address(offer: address_offer): address;
begin
  switch offer
  case 1: return CTRL;
  case 2: return ERRORS;
  else return LOCAL;
  endswitch;
end;

function scan_busy(state: scan_state): boolean;
begin
  return state = SCAN_WAIT | state = SCAN_OPEN;
end;

function packet_open(state: scan_state): boolean;
begin
  return state = SCAN_OPEN | state = SCAN_CLOSING;
end;

procedure reset_core();
begin
  core.request_delayed := false;
  core.outcome_valid := false;
  undefine core.outcome;
  core.epoch := 0;
  core.scan := SCAN_IDLE;
  core.drain := 0;
  core.refused := false;
  core.aborted := false;
end;

procedure reset_slave();
begin
  slave.state := IDLE;
  slave.aw_held := false;
  slave.w_held := false;
  undefine slave.address;
  undefine slave.data;
  slave.request := false;
  slave.bvalid := false;
  undefine slave.bresp;
end;

procedure reset_master();
begin
  master.aw_valid := false;
  master.w_valid := false;
  master.aw_done := false;
  master.w_done := false;
  undefine master.address;
  undefine master.data;
end;

procedure drop_ghost();
begin
  undefine ghost;
  ghost.pending := false;
end;

-- Check a response against the ghost write
procedure respond(answer: response);
begin
  assert ghost.pending "response with no write outstanding";
  assert !ghost.responded "second response to one write";
  assert ghost.handled = 1 "response to a write that was not handled";
  assert (answer = OKAY) = ghost.performed "OKAY differs from performed";
  ghost.responded := true;
  undefine ghost.age;
  slave.bvalid := true;
  slave.bresp := answer;
end;

-- Record the single handling of the ghost write
procedure handle(performed: boolean);
begin
  assert ghost.pending "command handled with no write outstanding";
  assert ghost.handled = 0 "write handled twice";
  ghost.handled := 1;
  ghost.performed := performed;
end;

-- Advance one clk_core edge, and clk_cfg too when its edge coincides
procedure edge(core_reset: boolean; step: scan_step; cfg_reset: boolean;
               aw_offer: address_offer; w_offer: data_offer; bready: boolean);
var
  cfg_edge: boolean;
  old_slave: slave_flops;
  old_core: core_flops;
  old_master: master_flops;
  request_edge: boolean;
  refused: boolean;
  flip, scan, abort: boolean;
  clear_refused, clear_aborted: boolean;
  aborted_event: boolean;
  aw_handshake, w_handshake, b_handshake: boolean;
  core_down: boolean;
  created: boolean;
begin
  cfg_edge := cfg_edge_next;
  created := false;
  old_slave := slave;
  old_core := core;
  old_master := master;

  -- clk_core domain
  if core_reset then
    reset_core();
    if ghost.pending & ghost.handled = 0 then
      ghost.reset_seen := true;
    endif;
    ghost_flips := 0;
    ghost_since_flip := 7;
  else
    request_edge := old_slave.request & !old_core.request_delayed;
    core.request_delayed := old_slave.request;
    aborted_event := false;

    -- Move the scan engine
    switch old_core.scan
    case SCAN_WAIT:
      if step = 1 & old_core.drain = 0 then core.scan := SCAN_OPEN; endif;
    case SCAN_OPEN:
      if step = 1 then core.scan := SCAN_IDLE; endif;
    case SCAN_CLOSING:
      if step != 0 then
        core.scan := SCAN_IDLE;
        aborted_event := step = 2;
      endif;
    endswitch;

    if old_core.drain > 0 then
      core.drain := old_core.drain - 1;
    endif;
    if ghost_since_flip < 7 then
      ghost_since_flip := ghost_since_flip + 1;
    endif;

    -- Judge a command on the state before this edge
    clear_refused := false;
    clear_aborted := false;
    if request_edge then
      assert !old_core.outcome_valid "request edge while an outcome is pending";
      assert ghost.pending & !ghost.reset_seen "command performed after a core reset";
      assert old_slave.address = ghost.address & old_slave.data = ghost.data "command changed in transfer";

      if old_slave.address = CTRL then
        flip := flip_bit(old_slave.data);
        scan := scan_bit(old_slave.data);
        abort := abort_bit(old_slave.data);
        refused := (flip & (scan_busy(old_core.scan) | old_core.drain > 0))
                 | (scan & (scan_busy(old_core.scan) | packet_open(old_core.scan)));
      else
        refused := false;
        clear_refused := flip_bit(old_slave.data);
        clear_aborted := scan_bit(old_slave.data);
      endif;

      cover "SCAN refused with a packet closing" old_slave.address = CTRL & scan & old_core.scan = SCAN_CLOSING;
      cover "ABORT of an open packet" old_slave.address = CTRL & abort & !refused & old_core.scan = SCAN_OPEN;
      cover "ABORT of a waiting scan" old_slave.address = CTRL & abort & !refused & old_core.scan = SCAN_WAIT;
      cover "ERRORS clear with an abort event" old_slave.address = ERRORS & clear_aborted & aborted_event;
      handle(!refused);
      core.outcome_valid := true;
      if refused then
        core.outcome := SLVERR;
      else
        core.outcome := OKAY;
      endif;

      if old_slave.address = CTRL & !refused then
        -- ABORT suppresses a first beat at this edge, but a tlast already accepted stands
        if abort & old_core.scan = SCAN_WAIT then
          core.scan := SCAN_IDLE;
          aborted_event := true;
        elsif abort & old_core.scan = SCAN_OPEN & step = 0 then
          core.scan := SCAN_CLOSING;
        endif;

        if flip then
          cover "FLIP six edges after the previous FLIP" ghost_since_flip = 6;
          cover "FLIP with SCAN" scan;
          ghost_since_flip := 0;
          core.epoch := (old_core.epoch + 1) % EPOCHS;
          core.drain := DRAIN_EDGES;
          ghost_flips := (ghost_flips + 1) % EPOCHS;
        endif;

        if scan then
          core.scan := SCAN_WAIT;
        endif;
      endif;
    elsif !old_slave.request then
      core.outcome_valid := false;
      undefine core.outcome;
    endif;

    -- Update sticky errors, set wins over clear
    if clear_refused then core.refused := false; endif;
    if clear_aborted then core.aborted := false; endif;
    if request_edge & refused then core.refused := true; endif;
    if aborted_event then core.aborted := true; endif;

    -- Check the effect of the command
    if request_edge & !refused & old_slave.address = CTRL then
      if scan_bit(old_slave.data) then assert scan_busy(core.scan) "SCAN accepted but not busy"; endif;
      if abort_bit(old_slave.data) & !scan_bit(old_slave.data) then
        assert !scan_busy(core.scan) "ABORT accepted but scan still busy";
      endif;
    endif;
    if request_edge & refused then
      assert core.epoch = old_core.epoch "refused write moved EPOCH";
    endif;
    if request_edge & refused then assert core.refused "refusal not recorded"; endif;
    if aborted_event then assert core.aborted "abort event lost"; endif;
  endif;

  -- Sample rst_core_n into its registered copy, which has no reset
  core.running := !core_reset;

  if core_reset then
    if core_reset_run < CORE_RESET_EDGES then core_reset_run := core_reset_run + 1; endif;
  else
    core_reset_run := 0;
  endif;

  -- clk_cfg domain
  if cfg_edge then
    if cfg_reset then
      if ghost.pending & !ghost.responded then
        assert ghost.handled = 1 | ghost.reset_seen "accepted write lost by a clk_cfg reset";
        cover "performed write loses its response to a clk_cfg reset" ghost.performed;
      endif;
      drop_ghost();
      reset_slave();
      reset_master();
      if cfg_reset_run < CFG_RESET_EDGES then cfg_reset_run := cfg_reset_run + 1; endif;
    else
      cfg_reset_run := 0;
      core_down := core_reset | !old_core.running;

      -- Take the response
      b_handshake := old_slave.bvalid & bready;
      if b_handshake then
        assert ghost.pending & ghost.responded "response with no write outstanding";
        slave.bvalid := false;
        undefine slave.bresp;
        slave.state := IDLE;
        drop_ghost();
        reset_master();
      endif;

      -- Accept address and data
      aw_handshake := old_master.aw_valid & old_slave.state = IDLE & !old_slave.aw_held;
      w_handshake := old_master.w_valid & old_slave.state = IDLE & !old_slave.w_held;
      if aw_handshake then
        slave.aw_held := true;
        slave.address := old_master.address;
        master.aw_valid := false;
        master.aw_done := true;
      endif;
      if w_handshake then
        slave.w_held := true;
        slave.data := old_master.data;
        master.w_valid := false;
        master.w_done := true;
      endif;

      -- Complete the write at the later handshake
      cover "W before AW" aw_handshake & !w_handshake & master.w_done;
      cover "AW before W" w_handshake & !aw_handshake & master.aw_done;
      if (aw_handshake | w_handshake) & master.aw_done & master.w_done then
        assert !ghost.pending "second write outstanding";
        created := true;
        ghost.pending := true;
        ghost.address := old_master.address;
        ghost.data := old_master.data;
        ghost.handled := 0;
        ghost.performed := false;
        ghost.reset_seen := core_reset;
        ghost.responded := false;
        ghost.age := 0;
        undefine master.address;
        undefine master.data;
      endif;

      switch old_slave.state
      case IDLE:
        if slave.aw_held & slave.w_held then
          slave.aw_held := false;
          slave.w_held := false;
          if slave.address = LOCAL then
            handle(true);
            respond(OKAY);
            slave.state := RESPONSE;
            undefine slave.address;
            undefine slave.data;
          elsif core_down then
            cover "SLVERR from the registered copy alone" !core_reset & slave.address = CTRL;
            handle(false);
            respond(SLVERR);
            slave.state := RESPONSE;
            undefine slave.address;
            undefine slave.data;
          else
            slave.request := true;
            slave.state := WAIT;
          endif;
        endif;
        assert !old_core.outcome_valid "outcome while idle";
      case WAIT:
        if old_core.outcome_valid then
          cover "OKAY as the core enters reset" core_reset & old_core.outcome = OKAY;
          respond(old_core.outcome);
        elsif core_down then
          cover "request dropped by a core reset" true;
          handle(false);
          respond(SLVERR);
        else
          error "no outcome for a request";
        endif;
        slave.request := false;
        slave.state := RESPONSE;
        undefine slave.address;
        undefine slave.data;
      case RESPONSE:
        assert !old_core.outcome_valid "outcome while responding";
      endswitch;

      -- Raise new transfers
      if aw_offer != 0 then
        master.aw_valid := true;
        master.address := offered_address(aw_offer);
      endif;
      if w_offer != 0 then
        master.w_valid := true;
        master.data := w_offer - 1;
      endif;
    endif;
  endif;

  -- Enforce the response deadline
  if ghost.pending & !ghost.responded & !created then
    assert ghost.age = 0 "no response two clk_core cycles after the write";
    ghost.age := 1;
  endif;

  cfg_edge_next := !cfg_edge;
end;

ruleset core_reset: boolean; step: scan_step; cfg_reset: boolean;
        aw_offer: address_offer; w_offer: data_offer; bready: boolean do
  rule "edge"
    (!core_reset -> core_reset_run = 0 | core_reset_run = CORE_RESET_EDGES)
    & (cfg_edge_next | !cfg_reset & aw_offer = 0 & w_offer = 0 & !bready)
    & (!cfg_reset | aw_offer = 0 & w_offer = 0 & !bready)
    & (cfg_edge_next & !cfg_reset -> cfg_reset_run = 0 | cfg_reset_run = CFG_RESET_EDGES)
    & (aw_offer != 0 -> !master.aw_valid & !master.aw_done & !ghost.pending | ghost.pending & bready)
    & (w_offer != 0 -> !master.w_valid & !master.w_done & !ghost.pending | ghost.pending & bready)
    & (bready -> slave.bvalid)
    & (core_reset -> step = 0)
    & (step = 2 -> core.scan = SCAN_CLOSING)
    & (step = 1 -> core.scan != SCAN_IDLE & (core.scan = SCAN_WAIT -> core.drain = 0))
  ==>
    edge(core_reset, step, cfg_reset, aw_offer, w_offer, bready);
  endrule;
endruleset;

-- Start in both resets
ruleset phase: boolean; running: boolean do
  startstate "power up"
    cfg_edge_next := phase;
    core_reset_run := CORE_RESET_EDGES;
    cfg_reset_run := CFG_RESET_EDGES;
    reset_core();
    reset_slave();
    reset_master();
    core.running := running;
    drop_ghost();
    ghost_flips := 0;
    ghost_since_flip := 7;
  endstartstate;
endruleset;

invariant "EPOCH counts performed flips"
  core.epoch = ghost_flips;

invariant "request only while waiting"
  slave.request = (slave.state = WAIT);

liveness "every write completes"
  !ghost.pending & !master.aw_valid & !master.w_valid & !master.aw_done & !master.w_done;
