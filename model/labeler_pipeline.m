-- ============================================================================
-- labeler_pipeline.m : labeler, merge table and feature pipeline
-- ============================================================================

-- One rule is one core cycle. Two lanes of three columns, four labels and a
-- two-entry feature cache are the smallest size at which a run overlaps two
-- previous runs, a seam union meets an overlap union and labels run out.
-- Feature values are voxel counts modulo FMOD, enough to see a lost update
-- of an odd run.

const
  LANES   : 2;
  COLS    : 3;
  LABELS  : 3;
  CACHE   : 2;
  FMOD    : 2;
  MAXRUNS : 2;
  MAX_PLANES : 4;
  FORWARD : true;
  FRESH_FILL : true;

type
  lane_t  : 0..LANES-1;
  col_t   : 0..COLS-1;
  label_t : 0..LABELS-1;
  slot_t  : 0..MAXRUNS-1;
  feat_t  : 0..FMOD-1;
  way_t   : 0..CACHE-1;
  mask_t  : 0..31;

  entry_t : record
              valid : boolean;
              first : col_t;
              last  : col_t;
              label : label_t;
            end;

  run_t   : record
              lane  : lane_t;
              first : col_t;
              last  : col_t;
            end;

  phase_t : enum { L_IDLE, L_FIND_A, L_FIND_B, L_MERGE, L_UPDATE, L_CLOSE };

  way_st  : record
              valid : boolean;
              label : label_t;
              value : feat_t;
              dirty : boolean;
            end;

var
  -- tables
  parent    : array [label_t] of label_t;
  allocated : array [label_t] of boolean;
  merged    : array [label_t] of boolean;
  touched   : array [label_t] of boolean;
  pending   : array [label_t] of boolean;
  reset_due : array [label_t] of boolean;
  feature   : array [label_t] of feat_t;
  cache     : array [way_t] of way_st;
  prev_list : array [lane_t] of array [slot_t] of entry_t;
  cur_list  : array [lane_t] of array [slot_t] of entry_t;

  -- plane input
  planes    : 0..MAX_PLANES;
  runs      : array [0..LANES*MAXRUNS-1] of run_t;
  run_count : 0..LANES*MAXRUNS;
  next_run  : 0..LANES*MAXRUNS;

  -- labeler pipeline
  phase     : phase_t;
  run       : run_t;
  overlap   : array [0..1] of label_t;
  overlaps  : 0..2;
  find_addr : label_t;
  root_a    : label_t;
  root_b    : label_t;
  seam_west : label_t;
  seam_east : label_t;
  seam_due  : boolean;
  closing   : label_t;
  fresh     : boolean;

  -- port B write in this cycle (link or reset)
  link_due  : boolean;

  -- record queue of one record
  record_full : boolean;

  -- ghost totals, modulo FMOD
  voxels_in   : feat_t;
  voxels_out  : feat_t;

-- port A lookup, with a port-B write in the same cycle forwarded
function lookup(addr : label_t; b_valid : boolean; b_addr : label_t; b_data : label_t) : label_t;
begin
  if FORWARD & b_valid & b_addr = addr then
    return b_data;
  endif;
  return parent[addr];
end;

function cached(l : label_t) : boolean;
begin
  for w : way_t do
    if cache[w].valid & cache[w].label = l then return true; endif;
  endfor;
  return false;
end;

function way_of(l : label_t) : way_t;
begin
  for w : way_t do
    if cache[w].valid & cache[w].label = l then return w; endif;
  endfor;
  error "label not cached";
end;

-- one macro access a cycle: write back a victim or fill, returns true when l is cached
function fill(l : label_t; keep : label_t; fresh : boolean) : boolean;
var victim : way_t;
var found : boolean;
begin
  if cached(l) then return true; endif;
  found := false;
  for w : way_t do
    if !found & !cache[w].valid then
      victim := w;
      found := true;
    endif;
  endfor;
  for w : way_t do
    if !found & cache[w].label != keep then
      victim := w;
      found := true;
    endif;
  endfor;
  assert found "no cache way to evict";
  if cache[victim].valid & cache[victim].dirty then
    feature[cache[victim].label] := cache[victim].value;
    cache[victim].dirty := false;
    return false;
  endif;
  cache[victim].valid := true;
  cache[victim].label := l;
  if fresh then
    cache[victim].value := 0;
    cache[victim].dirty := true;
  else
    cache[victim].value := feature[l];
    cache[victim].dirty := false;
  endif;
  return false;
end;

procedure drop_way(w : way_t);
begin
  cache[w].valid := false;
  undefine cache[w].label;
  undefine cache[w].value;
  cache[w].dirty := false;
end;

function feature_of(l : label_t) : feat_t;
begin
  if cached(l) then return cache[way_of(l)].value; endif;
  return feature[l];
end;

function live_voxels() : feat_t;
var total : feat_t;
begin
  total := 0;
  for l : label_t do
    if allocated[l] & !merged[l] then
      total := (total + feature_of(l)) % FMOD;
    endif;
  endfor;
  return total;
end;

procedure load_plane(mask : mask_t);
var bit : array [lane_t] of array [col_t] of boolean;
var m : 0..63;
var order : 0..LANES*MAXRUNS;
var in_run : boolean;
var lane_runs : array [lane_t] of array [slot_t] of run_t;
var lane_count : array [lane_t] of 0..MAXRUNS;
begin
  m := mask;
  for l : lane_t do
    for c : col_t do
      if l = 0 | c < COLS-1 then
        bit[l][c] := (m % 2 = 1);
        m := m / 2;
      else
        bit[l][c] := false;
      endif;
    endfor;
  endfor;
  for l : lane_t do
    lane_count[l] := 0;
    in_run := false;
    for c : col_t do
      if bit[l][c] & !in_run then
        lane_runs[l][lane_count[l]].lane := l;
        lane_runs[l][lane_count[l]].first := c;
        in_run := true;
      endif;
      if in_run & (c = COLS-1 | !bit[l][c]) then
        lane_runs[l][lane_count[l]].last := (bit[l][c]) ? c : c - 1;
        lane_count[l] := lane_count[l] + 1;
        in_run := false;
      endif;
    endfor;
  endfor;
  -- round robin over the lanes
  order := 0;
  for s : slot_t do
    for l : lane_t do
      if s < lane_count[l] then
        runs[order] := lane_runs[l][s];
        order := order + 1;
      endif;
    endfor;
  endfor;
  run_count := order;
  next_run := 0;
  for l : lane_t do
    for s : slot_t do
      cur_list[l][s].valid := false;
      undefine cur_list[l][s].first;
      undefine cur_list[l][s].last;
      undefine cur_list[l][s].label;
    endfor;
  endfor;
end;

procedure write_current(root : label_t);
var placed : boolean;
begin
  placed := false;
  for s : slot_t do
    if !placed & !cur_list[run.lane][s].valid then
      cur_list[run.lane][s].valid := true;
      cur_list[run.lane][s].first := run.first;
      cur_list[run.lane][s].last := run.last;
      cur_list[run.lane][s].label := root;
      placed := true;
    endif;
  endfor;
  assert placed "run list region full";
  touched[root] := true;
  -- seam between lane 0's last column and lane 1's first
  if run.lane = 0 & run.last = COLS-1 then
    seam_west := root;
    if !isundefined(seam_east) then seam_due := true; endif;
  endif;
  if run.lane = 1 & run.first = 0 then
    seam_east := root;
    if !isundefined(seam_west) then seam_due := true; endif;
  endif;
end;

-- plane end: close roots that did not continue, free merged labels no list names
procedure end_plane();
var named : boolean;
begin
  for l : label_t do
    if pending[l] then
      -- still pending a plane later: dropped, counted
      voxels_out := (voxels_out + feature_of(l)) % FMOD;
      pending[l] := false;
      allocated[l] := false;
      reset_due[l] := true;
      if cached(l) then drop_way(way_of(l)); endif;
    endif;
  endfor;
  for l : label_t do
    named := false;
    for ln : lane_t do
      for s : slot_t do
        if cur_list[ln][s].valid & cur_list[ln][s].label = l then named := true; endif;
      endfor;
    endfor;
    if allocated[l] & !merged[l] & !touched[l] then
      pending[l] := true;
    endif;
    if allocated[l] & merged[l] & !named then
      allocated[l] := false;
      merged[l] := false;
      reset_due[l] := true;
      if cached(l) then drop_way(way_of(l)); endif;
    endif;
    touched[l] := false;
  endfor;
  prev_list := cur_list;
  undefine seam_west;
  undefine seam_east;
  seam_due := false;
end;

procedure go_idle();
begin
  phase := L_IDLE;
  undefine run;
  undefine overlap;
  overlaps := 0;
  undefine find_addr;
  undefine root_a;
  undefine root_b;
  undefine closing;
  fresh := false;
end;

procedure start_union(a : label_t; b : label_t);
begin
  overlap[0] := a;
  overlap[1] := b;
  overlaps := 2;
  find_addr := a;
  phase := L_FIND_A;
end;

startstate
begin
  for l : label_t do
    parent[l] := l;
    allocated[l] := false;
    merged[l] := false;
    touched[l] := false;
    pending[l] := false;
    reset_due[l] := false;
    feature[l] := 0;
  endfor;
  for w : way_t do
    cache[w].valid := false;
    undefine cache[w].label;
    undefine cache[w].value;
    cache[w].dirty := false;
  endfor;
  for l : lane_t do
    for s : slot_t do
      prev_list[l][s].valid := false;
      cur_list[l][s].valid := false;
    endfor;
  endfor;
  run_count := 0;
  next_run := 0;
  planes := 0;
  phase := L_IDLE;
  overlaps := 0;
  fresh := false;
  seam_due := false;
  link_due := false;
  record_full := false;
  voxels_in := 0;
  voxels_out := 0;
end;

-- a new plane arrives once the previous one is labeled and no union is due
ruleset mask : mask_t do
  rule "plane"
    phase = L_IDLE & next_run = run_count & !seam_due & planes < MAX_PLANES
  ==>
    planes := planes + 1;
    end_plane();
    load_plane(mask);
  endrule;
endruleset;

ruleset ready : boolean do
  rule "cycle"
    !(phase = L_IDLE & next_run = run_count & !seam_due) | ready
  ==>
  var b_valid : boolean;
  var b_addr : label_t;
  var b_data : label_t;
  var data : label_t;
  var free : boolean;
  var new_label : label_t;
  var closable : boolean;
  begin
    -- host side of the record queue
    if ready then record_full := false; endif;

    -- port B this cycle: a link from the merge step, else one reset
    b_valid := false;
    undefine b_addr;
    undefine b_data;
    if link_due then
      b_valid := true;
      b_addr := root_b;
      b_data := root_a;
      link_due := false;
    else
      for l : label_t do
        if !b_valid & reset_due[l] then
          b_valid := true;
          b_addr := l;
          b_data := l;
          reset_due[l] := false;
        endif;
      endfor;
    endif;

    switch phase
    case L_IDLE:
      if seam_due then
        seam_due := false;
        start_union(seam_west, seam_east);
      elsif next_run < run_count then
        run := runs[next_run];
        next_run := next_run + 1;
        overlaps := 0;
        undefine overlap;
        for s : slot_t do
          if prev_list[run.lane][s].valid & prev_list[run.lane][s].first <= run.last & prev_list[run.lane][s].last >= run.first then
            overlap[overlaps] := prev_list[run.lane][s].label;
            overlaps := overlaps + 1;
          endif;
        endfor;
        if overlaps = 0 then
          free := false;
          for l : label_t do
            if !free & !allocated[l] & !reset_due[l] & !(b_valid & b_addr = l) then
              free := true;
              new_label := l;
            endif;
          endfor;
          if free then
            allocated[new_label] := true;
            root_a := new_label;
            fresh := true;
            phase := L_UPDATE;
          endif;
          -- no free label: the run is dropped and counted
        else
          find_addr := overlap[0];
          phase := L_FIND_A;
        endif;
      else
        -- pending closes go out while the record queue has room
        closable := false;
        for l : label_t do
          if !closable & pending[l] then
            closable := true;
            closing := l;
          endif;
        endfor;
        if closable & !record_full then
          phase := L_CLOSE;
        endif;
      endif;

    case L_FIND_A:
      data := lookup(find_addr, b_valid, b_addr, b_data);
      if data = find_addr then
        root_a := data;
        if overlaps = 2 then
          find_addr := overlap[1];
          phase := L_FIND_B;
        else
          phase := L_UPDATE;
        endif;
      else
        find_addr := data;
      endif;

    case L_FIND_B:
      data := lookup(find_addr, b_valid, b_addr, b_data);
      if data = find_addr then
        root_b := data;
        if root_b = root_a then
          if isundefined(run.lane) then go_idle(); else phase := L_UPDATE; endif;
        else
          link_due := true;
          merged[root_b] := true;
          phase := L_MERGE;
        endif;
      else
        find_addr := data;
      endif;

    case L_MERGE:
      -- the loser's features join the winner's
      if !link_due & fill(root_a, root_b, false) & fill(root_b, root_a, false) then
        cache[way_of(root_a)].value := (cache[way_of(root_a)].value + cache[way_of(root_b)].value) % FMOD;
        cache[way_of(root_a)].dirty := true;
        drop_way(way_of(root_b));
        touched[root_a] := true;
        undefine root_b;
        if isundefined(run.lane) then go_idle(); else phase := L_UPDATE; endif;
      endif;

    case L_UPDATE:
      -- a new label starts from zero, not from the macro's old contents
      if fill(root_a, root_a, FRESH_FILL & fresh) then
        fresh := false;
        cache[way_of(root_a)].value := (cache[way_of(root_a)].value + run.last - run.first + 1) % FMOD;
        cache[way_of(root_a)].dirty := true;
        voxels_in := (voxels_in + run.last - run.first + 1) % FMOD;
        write_current(root_a);
        go_idle();
      endif;

    case L_CLOSE:
      voxels_out := (voxels_out + feature_of(closing)) % FMOD;
      if cached(closing) then drop_way(way_of(closing)); endif;
      feature[closing] := 0;
      pending[closing] := false;
      allocated[closing] := false;
      reset_due[closing] := true;
      record_full := true;
      go_idle();
    endswitch;

    -- port B write lands at the end of the cycle
    if b_valid then
      parent[b_addr] := b_data;
    endif;
  endrule;
endruleset;

-- ownership: every label a list names is allocated
invariant "no free label is named by a run list"
  forall l : lane_t do forall s : slot_t do
    (prev_list[l][s].valid -> allocated[prev_list[l][s].label] | merged[prev_list[l][s].label] | pending[prev_list[l][s].label])
  endforall endforall;

invariant "a merged label points to an allocated label"
  forall l : label_t do
    (merged[l] -> (parent[l] != l | link_due) & (allocated[parent[l]] | link_due))
  endforall;

invariant "a label is cached once"
  forall a : way_t do forall b : way_t do
    (a != b & cache[a].valid & cache[b].valid) -> cache[a].label != cache[b].label
  endforall endforall;

-- data: with the pipeline idle, every counted voxel is in a root or has left
invariant "no voxel is lost or counted twice"
  (phase = L_IDLE & !link_due) -> ((voxels_out + live_voxels()) % FMOD = voxels_in);

liveness "the labeler returns to idle with nothing pending"
  phase = L_IDLE & next_run = run_count & !seam_due & (forall l : label_t do !pending[l] endforall);
