-- Message-level model of one page swap with fabric traffic to both pages.
-- Pages S (slow, at Ls in LPDDR5X) and F (fast, at Lf in HBM3) exchange
-- places. One line and one chunk is the smallest size at which a fabric
-- request, the chunk release, the swap reads and writes and the commit can
-- all collide. Every message that its receiver does not expect is an error.
-- The two switches re-create the faults of design-review findings DR-2 and
-- DR-3 so that make model can show that the model finds them.

const
  FABRIC_REQUESTS : 3;
  QUEUE_DEPTH : 2;
  RELEASE_WAITS_FOR_ACCEPTED : true;
  WRITE_WAITS_FOR_READ : true;

type
  Tier : enum { HBM, LP };
  Page : enum { PS, PF };
  Op : enum { RD, WR };
  Value : 0..FABRIC_REQUESTS;
  Count : 0..FABRIC_REQUESTS;

  Line : record
    owner : Page;
    value : Value;
  end;

  Request : record
    page : Page;
    op : Op;
    value : Value;
  end;

  SequencerState : enum { SEQ_IDLE, SEQ_CLOSED, SEQ_REQUESTED, SEQ_COPIED, SEQ_COMMITTED };

var
  memory : array [Tier] of Line;
  shadow : array [Page] of Value;
  issued : Count;

  -- lookup pipeline, in order
  pipe : array [0..QUEUE_DEPTH-1] of Request;
  pipe_count : 0..QUEUE_DEPTH;

  -- merge queue per tier and the requests counted at the check stage
  req_queue : array [Tier] of array [0..QUEUE_DEPTH-1] of Request;
  req_count : array [Tier] of 0..QUEUE_DEPTH;
  sent : array [Tier] of Count;
  accepted : array [Tier] of Count;
  recorded : array [Tier] of Count;

  -- mid-swap pointers for the single line
  committed_lines : 0..1;
  closed_lines : 0..1;
  remapped : boolean;
  sequencer : SequencerState;

  -- copy engine
  copy_request : boolean;
  copy_busy : boolean;
  read_issued : array [Tier] of boolean;
  read_accepted : array [Tier] of boolean;
  data_in_flight : array [Tier] of boolean;
  data_payload : array [Tier] of Line;
  buffer_valid : array [Tier] of boolean;
  buffer : array [Tier] of Line;
  write_issued : array [Tier] of boolean;
  write_accepted : array [Tier] of boolean;
  commit_pulse : boolean;

function other (t : Tier) : Tier;
begin
  if t = HBM then return LP; else return HBM; endif;
end;

function home (p : Page; new_place : boolean) : Tier;
begin
  if (p = PS) = new_place then return HBM; else return LP; endif;
end;

procedure push_request (t : Tier; r : Request);
begin
  req_queue[t][req_count[t]] := r;
  req_count[t] := req_count[t] + 1;
end;

procedure pop_pipe ();
begin
  for i : 0..QUEUE_DEPTH-2 do
    pipe[i] := pipe[i+1];
  endfor;
  undefine pipe[QUEUE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

procedure pop_request (t : Tier);
begin
  for i : 0..QUEUE_DEPTH-2 do
    req_queue[t][i] := req_queue[t][i+1];
  endfor;
  undefine req_queue[t][QUEUE_DEPTH-1];
  req_count[t] := req_count[t] - 1;
end;

startstate "identity mapping"
  memory[HBM].owner := PF;
  memory[HBM].value := 0;
  memory[LP].owner := PS;
  memory[LP].value := 0;
  for p : Page do shadow[p] := 0; endfor;
  issued := 0;
  undefine pipe;
  pipe_count := 0;
  undefine req_queue;
  for t : Tier do
    req_count[t] := 0;
    sent[t] := 0;
    accepted[t] := 0;
    recorded[t] := 0;
    read_issued[t] := false;
    read_accepted[t] := false;
    data_in_flight[t] := false;
    buffer_valid[t] := false;
    write_issued[t] := false;
    write_accepted[t] := false;
  endfor;
  undefine data_payload;
  undefine buffer;
  committed_lines := 0;
  closed_lines := 0;
  remapped := false;
  sequencer := SEQ_IDLE;
  copy_request := false;
  copy_busy := false;
  commit_pulse := false;
endstartstate;

-- fabric requests
ruleset p : Page; o : Op do
  rule "fabric request"
    issued < FABRIC_REQUESTS & pipe_count < QUEUE_DEPTH
  ==>
  var r : Request;
  begin
    issued := issued + 1;
    r.page := p;
    r.op := o;
    if o = WR then
      shadow[p] := issued;
    endif;
    r.value := shadow[p];
    pipe[pipe_count] := r;
    pipe_count := pipe_count + 1;
  endrule;
endruleset;

-- check stage: route by the tables and the line pointers
function uses_new_place () : boolean;
begin
  return remapped | committed_lines = 1;
end;

-- a closed but uncommitted line makes the lookup wait
function must_wait () : boolean;
begin
  return !uses_new_place() & closed_lines = 1;
end;

rule "check stage"
  pipe_count > 0 & !must_wait() &
  req_count[home(pipe[0].page, uses_new_place())] < QUEUE_DEPTH
==>
var t : Tier;
begin
  t := home(pipe[0].page, uses_new_place());
  push_request(t, pipe[0]);
  sent[t] := sent[t] + 1;
  pop_pipe();
endrule;

-- tier controllers accept a fabric request
ruleset t : Tier do
  rule "tier accepts request"
    req_count[t] > 0
  ==>
  var r : Request;
  begin
    r := req_queue[t][0];
    if r.op = RD then
      assert memory[t].owner = r.page "read finds another page's line";
      assert memory[t].value = r.value "read finds stale data";
    else
      assert memory[t].owner = r.page "write lands on another page's line";
      memory[t].value := r.value;
    endif;
    accepted[t] := accepted[t] + 1;
    pop_request(t);
  endrule;
endruleset;

-- sequencer: close the chunk and record what was sent
rule "close chunk"
  sequencer = SEQ_IDLE
==>
begin
  closed_lines := 1;
  for t : Tier do recorded[t] := sent[t]; endfor;
  sequencer := SEQ_CLOSED;
endrule;

rule "release chunk"
  sequencer = SEQ_CLOSED &
  (!RELEASE_WAITS_FOR_ACCEPTED | (accepted[HBM] >= recorded[HBM] & accepted[LP] >= recorded[LP]))
==>
begin
  assert !copy_request "second chunk request before the grant";
  copy_request := true;
  sequencer := SEQ_REQUESTED;
endrule;

rule "sequencer takes commit"
  commit_pulse
==>
begin
  assert sequencer = SEQ_REQUESTED "commit with no chunk requested";
  commit_pulse := false;
  committed_lines := 1;
  sequencer := SEQ_COPIED;
endrule;

rule "table commit"
  sequencer = SEQ_COPIED
==>
begin
  remapped := true;
  sequencer := SEQ_COMMITTED;
endrule;

-- copy engine
rule "copy grant"
  copy_request & !copy_busy
==>
begin
  copy_request := false;
  copy_busy := true;
  for t : Tier do read_issued[t] := true; endfor;
endrule;

ruleset t : Tier do
  rule "tier accepts swap read"
    read_issued[t] & !read_accepted[t]
  ==>
  begin
    read_accepted[t] := true;
    data_in_flight[t] := true;
    data_payload[t] := memory[t];
  endrule;

  rule "swap read data"
    data_in_flight[t]
  ==>
  begin
    assert copy_busy & read_accepted[t] & !buffer_valid[t] "read data with no read outstanding";
    data_in_flight[t] := false;
    buffer[t] := data_payload[t];
    buffer_valid[t] := true;
    undefine data_payload[t];
  endrule;

  -- data read from t drains as the swap write to the other tier
  rule "issue swap write"
    buffer_valid[t] & !write_issued[other(t)] &
    (!WRITE_WAITS_FOR_READ | read_accepted[other(t)])
  ==>
  begin
    write_issued[other(t)] := true;
  endrule;

  rule "tier accepts swap write"
    write_issued[t] & !write_accepted[t]
  ==>
  begin
    memory[t] := buffer[other(t)];
    write_accepted[t] := true;
  endrule;
endruleset;

rule "line commit"
  copy_busy & write_accepted[HBM] & write_accepted[LP]
==>
begin
  assert !commit_pulse "commit while the previous one is pending";
  commit_pulse := true;
  copy_busy := false;
  for t : Tier do
    read_issued[t] := false;
    read_accepted[t] := false;
    buffer_valid[t] := false;
    write_issued[t] := false;
    write_accepted[t] := false;
  endfor;
  undefine buffer;
endrule;

rule "finished"
  sequencer = SEQ_COMMITTED & issued = FABRIC_REQUESTS & pipe_count = 0 &
  req_count[HBM] = 0 & req_count[LP] = 0
==>
begin
endrule;

invariant "swapped contents"
  (sequencer = SEQ_COMMITTED & issued = FABRIC_REQUESTS & pipe_count = 0 &
   req_count[HBM] = 0 & req_count[LP] = 0)
  ->
  (memory[HBM].owner = PS & memory[HBM].value = shadow[PS] &
   memory[LP].owner = PF & memory[LP].value = shadow[PF]);
