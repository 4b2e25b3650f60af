-- =============================================================================
-- bank_pipeline.m : cycle model of the descriptor bank pipeline
-- =============================================================================
--
-- One rule is one clock cycle of one bank, with the inputs of that cycle
-- chosen freely within the host and scoreboard rules: an append offered
-- while app_ready is high, a wakeup per port (port 0 wakes slot 0, port 1
-- slot 1, as the two register files do), a pop while rel_valid is high, and a
-- re-arm of a slot whose use has been woken.
--
-- Left out: payload bits (a chunk number stands for them), priorities, the
-- clock gate, and the first two registers of the group scan (the candidate
-- register reads the live woken bits). Sizes are scaled down: 2 slots, 2
-- entries, 4 chunks, 3 uses of each slot and a free queue of 2, with the spill
-- and pop thresholds scaled with it. The held stack rule (case 1) needs three
-- entries to matter; with ENTRIES set to 3 the check runs about ten minutes on
-- two threads, and it fails there when that rule is removed.

const
  SLOTS    : 2;
  ENTRIES  : 2;
  CHUNKS   : 4;
  USES     : 3;
  FQ_CAP   : 2;
  SPILL_AT : 2;
  QUIET    : 4;
  RQ_CAP   : 4;
  RL_BURST : 2;

type
  slot_t   : 0 .. SLOTS - 1;
  gen_t    : 0 .. 1;
  entry_t  : 0 .. ENTRIES - 1;
  count_t  : 0 .. ENTRIES;
  chunk_t  : 0 .. CHUNKS;
  id_t     : 1 .. CHUNKS;
  fq_t     : 0 .. FQ_CAP - 1;
  fqn_t    : 0 .. FQ_CAP;
  use_t    : 0 .. USES;

  half_t : record
    head : entry_t;
    cnt  : entry_t;
  end;

  word_t : array [gen_t] of half_t;

  place_t : record
    v     : boolean;
    id    : id_t;
    entry : entry_t;
  end;

  chunk_rec_t : record
    state : 0 .. 2;
    slot  : slot_t;
    waits : boolean;
    use   : use_t;
    rl    : boolean;
  end;

var
  -- slot bits
  last_gen : array [slot_t] of gen_t;
  seen     : array [slot_t] of boolean;
  stk      : array [slot_t] of array [gen_t] of boolean;
  wkn      : array [slot_t] of array [gen_t] of boolean;

  -- wakeup registers
  wk_v     : array [0 .. 1] of boolean;
  wk_gen   : array [0 .. 1] of gen_t;

  -- entry register and push
  e_v      : boolean;
  e_wait   : boolean;
  e_slot   : slot_t;
  e_gen    : gen_t;
  e_id     : id_t;
  e_entry  : entry_t;
  p_v      : boolean;
  p_stk    : array [gen_t] of boolean;
  app_ready : boolean;

  -- held wait write
  h_v      : boolean;
  h_slot   : slot_t;
  h_word   : word_t;

  -- ready list
  t_v      : boolean;
  t_id     : id_t;
  t_entry  : entry_t;
  rl_count : count_t;
  rh       : entry_t;

  -- walker
  tk_v     : boolean;
  tk_slot  : slot_t;
  tk_gen   : gen_t;
  sw_count : count_t;
  sw_ptr   : entry_t;
  sw_wait  : boolean;
  rl_run   : 0 .. RL_BURST;
  rd_v     : boolean;
  rd_rl    : boolean;
  rd_entry : entry_t;
  cand_v   : boolean;
  cand_slot : slot_t;
  cand_gen : gen_t;
  rq       : array [0 .. RQ_CAP - 1] of place_t;

  -- free entries
  rf_v     : boolean;
  rf_entry : entry_t;
  fq       : array [fq_t] of record v : boolean; entry : entry_t; end;
  nu       : count_t;
  flh      : entry_t;
  fl_count : count_t;
  pp_v     : boolean;
  pp_entry : entry_t;
  free_count : count_t;

  -- memories
  d_link   : array [entry_t] of entry_t;
  d_id     : array [entry_t] of id_t;
  w_mem    : array [slot_t] of word_t;

  -- environment
  env_gen   : array [slot_t] of gen_t;
  env_woken : array [slot_t] of boolean;
  env_use   : array [slot_t] of use_t;
  chunks    : array [id_t] of chunk_rec_t;
  born      : chunk_t;
  quiet     : 0 .. QUIET;

-- ---------------------------------------------------------------- functions

function fq_count() : fqn_t;
var n : fqn_t;
begin
  n := 0;
  for i : fq_t do
    if fq[i].v then n := n + 1; endif;
  endfor;
  return n;
end;

function rq_count() : 0 .. RQ_CAP;
var n : 0 .. RQ_CAP;
begin
  n := 0;
  for i : 0 .. RQ_CAP - 1 do
    if rq[i].v then n := n + 1; endif;
  endfor;
  return n;
end;

function b2i(b : boolean) : 0 .. 1;
begin
  if b then return 1; else return 0; endif;
end;

-- the chunk number that stands for an entry's payload
function wake_hit(s : slot_t; g : gen_t) : boolean;
begin
  return (s = 0 & wk_v[0] & wk_gen[0] = g) | (s = 1 & wk_v[1] & wk_gen[1] = g);
end;

-- ---------------------------------------------------------------- reset

startstate "reset"
begin
  for s : slot_t do
    seen[s] := false;
    for g : gen_t do
      stk[s][g] := false;
      wkn[s][g] := false;
    endfor;
    env_gen[s] := 0;
    env_woken[s] := false;
    env_use[s] := 1;
  endfor;
  for s : slot_t do
    last_gen[s] := 0;
  endfor;
  wk_v[0] := false;
  wk_v[1] := false;
  e_v := false;
  p_v := false;
  app_ready := true;
  h_v := false;
  t_v := false;
  rl_count := 0;
  tk_v := false;
  sw_count := 0;
  sw_wait := false;
  rl_run := 0;
  rd_v := false;
  rd_rl := false;
  cand_v := false;
  for i : 0 .. RQ_CAP - 1 do
    rq[i].v := false;
  endfor;
  rf_v := false;
  for i : fq_t do
    fq[i].v := false;
  endfor;
  nu := 0;
  flh := 0;
  fl_count := 0;
  pp_v := false;
  free_count := ENTRIES;
  for c : id_t do
    chunks[c].state := 0;
  endfor;
  born := 0;
  quiet := 0;
end;

-- ---------------------------------------------------------------- one cycle

ruleset app : 0 .. 3; w0 : boolean; w1 : boolean; pop : boolean do
rule "cycle"
  (app = 0 | (app_ready & born < CHUNKS)) &
  (!w0 | !env_woken[0]) &
  (!w1 | !env_woken[1]) &
  (!pop | rq[0].v)
==>
var
  ready      : boolean;
  take       : boolean;
  take_slot  : slot_t;
  take_gen   : gen_t;
  port_free  : boolean;
  rq_room    : boolean;
  reserve    : 0 .. 16;
  head_read  : boolean;
  rl_read    : boolean;
  sw_read    : boolean;
  t_move     : boolean;
  pop_issue  : boolean;
  spill      : boolean;
  spill_slot : fq_t;
  ready_commit : boolean;
  push_commit  : boolean;
  wait_port_walker : boolean;
  take_word  : word_t;
  new_word   : word_t;
  in_v       : boolean;
  in_id      : id_t;
  in_entry   : entry_t;
  in_rl      : boolean;
  accept     : boolean;
  alloc      : entry_t;
  alloc_done : boolean;
  e_leaves   : boolean;
  moved      : boolean;
  c          : id_t;
  n_fq       : fqn_t;
  rl_any     : boolean;
  sw_any     : boolean;
  pick_rl    : boolean;
  old_rq0_entry : entry_t;
  nw_slot    : slot_t;
  avail      : boolean;
  placed     : boolean;
begin
  moved := false;

  -- pop from the release queue
  if pop then
    c := rq[0].id;
    if chunks[c].waits then
      assert (chunks[c].use < env_use[chunks[c].slot] | env_woken[chunks[c].slot])
        "chunk released before its wakeup";
    endif;
    if chunks[c].rl then
      for i : id_t do
        if i < c then
          assert !(chunks[i].state = 1 & chunks[i].rl) "ready list out of order";
        endif;
      endfor;
    endif;
    chunks[c].state := 2;
    undefine chunks[c].slot;
    undefine chunks[c].waits;
    undefine chunks[c].use;
    undefine chunks[c].rl;
    moved := true;
  endif;

  -- ready test of the entry register
  ready := false;
  if e_v & !p_v then
    ready := !e_wait | wake_hit(e_slot, e_gen)
             | (seen[e_slot] & last_gen[e_slot] = e_gen);
  endif;

  -- take
  take := false;
  if !tk_v & sw_count = 0 & !sw_wait then
    if cand_v then
      take := true;
      take_slot := cand_slot;
      take_gen := cand_gen;
    elsif wk_v[0] & stk[0][wk_gen[0]] then
      take := true;
      take_slot := 0;
      take_gen := wk_gen[0];
    elsif wk_v[1] & stk[1][wk_gen[1]] then
      take := true;
      take_slot := 1;
      take_gen := wk_gen[1];
    endif;
  endif;

  -- walker deliveries
  port_free := !p_v & !(ready & t_v);
  rq_room := rq_count() + b2i(rd_v) < RQ_CAP;
  reserve := fq_count() + b2i(rf_v) + b2i(pp_v) + rq_count() + b2i(rd_v);
  head_read := false;
  rl_read := false;
  sw_read := false;
  t_move := false;
  if tk_v then
    take_word := w_mem[tk_slot];
    if h_v & h_slot = tk_slot then
      take_word := h_word;
      undefine h_word[tk_gen];
    endif;
    undefine w_mem[tk_slot][tk_gen];
  endif;
  if tk_v & port_free & rq_room & reserve < FQ_CAP then
    head_read := true;
  elsif !tk_v & rq_room & reserve < FQ_CAP then
    -- a list whose read returns this cycle reads again from the returned link
    rl_any := (rl_count > 0 & port_free) |
              (rl_count = 0 & t_v & !rd_v);
    sw_any := sw_count > 0 & port_free;
    pick_rl := rl_any & (!sw_any | rl_run < RL_BURST);
    if pick_rl then
      if rl_count > 0 then
        rl_read := true;
      else
        t_move := true;
      endif;
    elsif sw_any then
      sw_read := true;
    endif;
  endif;

  -- entry register commit
  ready_commit := ready;
  wait_port_walker := take;
  push_commit := e_v & !p_v & !ready & !wkn[e_slot][e_gen] & !h_v & !wait_port_walker;

  -- pop and spill of the free list
  pop_issue := false;
  spill := false;
  if port_free & !(ready_commit & t_v & !t_move) & !head_read & !rl_read & !sw_read then
    if fq_count() + b2i(pp_v) <= 0 & nu = ENTRIES & fl_count > 0 & !pp_v &
       reserve + 1 < FQ_CAP then
      pop_issue := true;
    elsif fq_count() >= SPILL_AT & !pp_v then
      spill := true;
      for i : fq_t do
        if fq[i].v then spill_slot := i; endif;
      endfor;
    endif;
  endif;

  -- descriptor memory reads this cycle (captured before any write)
  -- read data of the cycle before: delivery into the release queue
  in_v := false;
  if rd_v then
    in_v := true;
    in_id := d_id[rd_entry];
    in_entry := rd_entry;
    in_rl := rd_rl;
    if rd_rl then
      if rl_count > 0 then
        rh := d_link[rd_entry];
      endif;
    else
      if sw_count > 0 then
        sw_ptr := d_link[rd_entry];
      endif;
      sw_wait := false;
    endif;
    undefine d_id[rd_entry];
    undefine d_link[rd_entry];
  endif;
  if t_move then
    in_v := true;
    in_id := t_id;
    in_entry := t_entry;
    in_rl := true;
  endif;

  -- free-list pop data
  if pp_v then
    n_fq := 0;
    for i : fq_t do
      if !fq[i].v & n_fq = 0 then
        n_fq := 1;
      endif;
    endfor;
    assert n_fq = 1 "free queue overflow on pop";
    for i : fq_t do
      if !fq[i].v & n_fq = 1 then
        fq[i].v := true;
        fq[i].entry := pp_entry;
        n_fq := 0;
      endif;
    endfor;
    if fl_count > 0 then
      flh := d_link[pp_entry];
    endif;
    undefine d_link[pp_entry];
    pp_v := false;
  endif;

  -- new reads
  rd_v := false;
  if head_read then
    rd_v := true;
    rd_rl := false;
    rd_entry := take_word[tk_gen].head;
    sw_count := take_word[tk_gen].cnt;
    sw_wait := true;
    moved := true;
  elsif tk_v then
    sw_ptr := take_word[tk_gen].head;
    sw_count := take_word[tk_gen].cnt + 1;
    sw_wait := false;
  endif;
  tk_v := false;
  if rl_read then
    rd_v := true;
    rd_rl := true;
    rd_entry := rh;
    rl_count := rl_count - 1;
    if rl_run < RL_BURST then rl_run := rl_run + 1; endif;
    moved := true;
  endif;
  if sw_read then
    rd_v := true;
    rd_rl := false;
    rd_entry := sw_ptr;
    sw_count := sw_count - 1;
    sw_wait := true;
    rl_run := 0;
    moved := true;
  endif;
  if t_move then
    if rl_run < RL_BURST then rl_run := rl_run + 1; endif;
    moved := true;
  endif;
  if pop_issue then
    pp_v := true;
    pp_entry := flh;
    fl_count := fl_count - 1;
  endif;

  -- release queue
  if pop then
    old_rq0_entry := rq[0].entry;
    for i : 0 .. RQ_CAP - 2 do
      rq[i] := rq[i + 1];
    endfor;
    undefine rq[RQ_CAP - 1];
    rq[RQ_CAP - 1].v := false;
  endif;
  if in_v then
    assert !rq[RQ_CAP - 1].v "release queue overflow";
    placed := false;
    for i : 0 .. RQ_CAP - 1 do
      if !rq[i].v & !placed then
        rq[i].v := true;
        rq[i].id := in_id;
        rq[i].entry := in_entry;
        placed := true;
      endif;
    endfor;
  endif;

  -- push write of the chunk committed in the cycle before
  e_leaves := false;
  if p_v then
    for g : gen_t do
      if g = e_gen then
        new_word[g].head := e_entry;
        if p_stk[g] then
          new_word[g].cnt := w_mem[e_slot][g].cnt + 1;
        else
          new_word[g].cnt := 0;
        endif;
      elsif p_stk[g] then
        new_word[g] := w_mem[e_slot][g];
      else
        undefine new_word[g];
      endif;
    endfor;
    d_id[e_entry] := e_id;
    if p_stk[e_gen] then
      d_link[e_entry] := w_mem[e_slot][e_gen].head;
    else
      undefine d_link[e_entry];
    endif;
    if take then
      assert !h_v "held write register busy";
      h_v := true;
      h_slot := e_slot;
      h_word := new_word;
    else
      w_mem[e_slot] := new_word;
    endif;
    p_v := false;
    e_leaves := true;
    moved := true;
  elsif h_v & !take then
    w_mem[h_slot] := h_word;
    h_v := false;
    undefine h_word;
  endif;

  -- ready append
  if ready_commit then
    chunks[e_id].rl := true;
    if t_v & !t_move then
      d_id[t_entry] := t_id;
      d_link[t_entry] := e_entry;
      if rl_count = 0 then
        rh := t_entry;
      endif;
      rl_count := rl_count + 1;
    endif;
    t_v := true;
    t_id := e_id;
    t_entry := e_entry;
    e_leaves := true;
    moved := true;
  elsif t_move then
    t_v := false;
  endif;

  -- push commit
  if push_commit then
    p_v := true;
    p_stk[0] := stk[e_slot][0];
    p_stk[1] := stk[e_slot][1];
    moved := true;
  endif;

  -- spill
  if spill then
    d_link[fq[spill_slot].entry] := flh;
    undefine d_id[fq[spill_slot].entry];
    flh := fq[spill_slot].entry;
    fl_count := fl_count + 1;
    fq[spill_slot].v := false;
    undefine fq[spill_slot].entry;
  endif;

  -- append acceptance and entry allocation
  accept := app != 0;
  alloc_done := false;
  if accept then
    if rf_v then
      alloc := rf_entry;
      alloc_done := true;
    else
      for i : fq_t do
        if fq[i].v & !alloc_done & (!spill | i != spill_slot) then
          alloc := fq[i].entry;
          fq[i].v := false;
          undefine fq[i].entry;
          alloc_done := true;
        endif;
      endfor;
      if !alloc_done then
        assert nu < ENTRIES "append accepted without a free entry";
        alloc := nu;
        nu := nu + 1;
        alloc_done := true;
      endif;
    endif;
    free_count := free_count - 1;
  endif;
  if rf_v & !(accept & alloc = rf_entry) then
    n_fq := 0;
    for i : fq_t do
      if !fq[i].v & n_fq = 0 then
        fq[i].v := true;
        fq[i].entry := rf_entry;
        n_fq := 1;
      endif;
    endfor;
    assert n_fq = 1 "free queue overflow";
  endif;
  if pop then
    free_count := free_count + 1;
  endif;
  rf_v := false;
  if pop then
    rf_v := true;
    rf_entry := old_rq0_entry;
  else
    undefine rf_entry;
  endif;

  if e_leaves then
    e_v := false;
  endif;
  if accept then
    assert !e_v "entry register overwritten";
    born := born + 1;
    e_v := true;
    e_id := born;
    e_entry := alloc;
    e_wait := app >= 2;
    e_slot := 0;
    if app = 3 then e_slot := 1; endif;
    e_gen := env_gen[e_slot];
    chunks[born].state := 1;
    chunks[born].slot := e_slot;
    chunks[born].waits := e_wait;
    chunks[born].use := env_use[e_slot];
    chunks[born].rl := false;
    moved := true;
  endif;
  if !e_v then
    undefine e_wait;
    undefine e_slot;
    undefine e_gen;
    undefine e_id;
    undefine e_entry;
  endif;
  if !p_v then
    undefine p_stk;
  endif;

  -- app_ready for the next cycle
  avail := rf_v | fq_count() > 0 | nu < ENTRIES;
  app_ready := avail & (!e_v | p_v) & born < CHUNKS;

  -- slot bits
  if take then
    moved := true;
  endif;
  for s : slot_t do
    if wk_v[s] then
      seen[s] := true;
      last_gen[s] := wk_gen[s];
      if stk[s][wk_gen[s]] then
        wkn[s][wk_gen[s]] := true;
      endif;
    endif;
  endfor;
  if take then
    stk[take_slot][take_gen] := false;
    wkn[take_slot][take_gen] := false;
    tk_v := true;
    tk_slot := take_slot;
    tk_gen := take_gen;
  endif;
  if push_commit then
    stk[e_slot][e_gen] := true;
  endif;

  -- group scan candidate, cleared by any take
  cand_v := false;
  if !take then
    for s : slot_t do
      for g : gen_t do
        if wkn[s][g] & !cand_v then
          cand_v := true;
          cand_slot := s;
          cand_gen := g;
        endif;
      endfor;
    endfor;
  endif;
  if !cand_v then
    undefine cand_slot;
    undefine cand_gen;
  endif;
  if !tk_v then
    undefine tk_slot;
    undefine tk_gen;
  endif;
  if !rd_v then
    undefine rd_entry;
    undefine rd_rl;
  endif;
  if !t_v then
    undefine t_id;
    undefine t_entry;
  endif;
  if rl_count = 0 then
    undefine rh;
  endif;
  if sw_count = 0 | sw_wait then
    undefine sw_ptr;
  endif;
  if !pp_v then
    undefine pp_entry;
  endif;

  -- wakeup registers and environment
  wk_v[0] := w0;
  wk_v[1] := w1;
  if w0 then
    wk_gen[0] := env_gen[0];
    env_woken[0] := true;
  else
    undefine wk_gen[0];
  endif;
  if w1 then
    wk_gen[1] := env_gen[1];
    env_woken[1] := true;
  else
    undefine wk_gen[1];
  endif;

  -- progress bound while a woken chunk waits
  if moved | rq[0].v then
    quiet := 0;
  else
    avail := false;
    for i : id_t do
      if chunks[i].state = 1 &
         (!chunks[i].waits | chunks[i].use < env_use[chunks[i].slot] | env_woken[chunks[i].slot]) then
        avail := true;
      endif;
    endfor;
    if avail then
      assert quiet < QUIET - 1 "no progress with a woken chunk in the bank";
      quiet := quiet + 1;
    else
      quiet := 0;
    endif;
  endif;
end;
endruleset;

-- ---------------------------------------------------------------- re-arm

ruleset s : slot_t do
rule "re-arm"
  env_woken[s] & env_use[s] < USES
==>
begin
  env_gen[s] := 1 - env_gen[s];
  env_woken[s] := false;
  env_use[s] := env_use[s] + 1;
end;
endruleset;

-- ---------------------------------------------------------------- ownership

-- Places that hold entry x (c = 0) or chunk c (c > 0) along a list in memory
function in_list(head : entry_t; n : count_t; x : entry_t; c : chunk_t) : count_t;
var p : entry_t; k : count_t;
begin
  k := 0;
  if n > 0 then
    p := head;
    for i : 1 .. ENTRIES do
      if i <= n then
        if (c = 0 & p = x) | (c != 0 & d_id[p] = c) then
          k := k + 1;
        endif;
        if i < n then
          p := d_link[p];
        endif;
      endif;
    endfor;
  endif;
  return k;
end;

function in_reg(v : boolean; entry : entry_t; id : chunk_t; x : entry_t; c : chunk_t) : 0 .. 1;
begin
  if !v then return 0; endif;
  if c = 0 then return b2i(entry = x); endif;
  return b2i(id = c);
end;

function owners(x : entry_t; c : chunk_t) : 0 .. 64;
var k : 0 .. 64; w : word_t;
begin
  k := 0;
  if c = 0 then
    k := k + b2i(rf_v & rf_entry = x) + b2i(pp_v & pp_entry = x) + b2i(x >= nu);
    for i : fq_t do
      k := k + b2i(fq[i].v & fq[i].entry = x);
    endfor;
    if pp_v then
      k := k + in_list(d_link[pp_entry], fl_count, x, 0);
    else
      k := k + in_list(flh, fl_count, x, 0);
    endif;
  endif;
  k := k + in_reg(e_v, e_entry, e_id, x, c);
  k := k + in_reg(t_v, t_entry, t_id, x, c);
  if rd_v then
    k := k + in_reg(true, rd_entry, d_id[rd_entry], x, c);
  endif;
  for i : 0 .. RQ_CAP - 1 do
    k := k + in_reg(rq[i].v, rq[i].entry, rq[i].id, x, c);
  endfor;
  -- ready list
  if rd_v & rd_rl then
    k := k + in_list(d_link[rd_entry], rl_count, x, c);
  else
    k := k + in_list(rh, rl_count, x, c);
  endif;
  -- stack walk and take in flight
  if sw_count > 0 then
    if sw_wait then
      k := k + in_list(d_link[rd_entry], sw_count, x, c);
    else
      k := k + in_list(sw_ptr, sw_count, x, c);
    endif;
  endif;
  if tk_v then
    if h_v & h_slot = tk_slot then
      w := h_word;
    else
      w := w_mem[tk_slot];
    endif;
    k := k + in_list(w[tk_gen].head, w[tk_gen].cnt + 1, x, c);
  endif;
  -- stacks
  for s : slot_t do
    for g : gen_t do
      if stk[s][g] & !(p_v & s = e_slot & g = e_gen & !p_stk[g]) then
        if h_v & h_slot = s then
          w := h_word;
        else
          w := w_mem[s];
        endif;
        k := k + in_list(w[g].head, w[g].cnt + 1, x, c);
      endif;
    endfor;
  endfor;
  return k;
end;

invariant "every entry has exactly one owner"
  forall x : entry_t do owners(x, 0) = 1 endforall;

invariant "every chunk in the bank is held exactly once"
  forall c : id_t do chunks[c].state = 1 -> owners(0, c) = 1 endforall;

invariant "free count"
  free_count = b2i(rf_v) + b2i(pp_v) + (ENTRIES - nu) + fq_count() + fl_count;
